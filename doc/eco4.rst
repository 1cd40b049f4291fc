ECO 4: one register decides each commit
=======================================

A write of 1 to ``CONTROL.COMMIT`` must commit whole or not at all, whenever ``axi_rst_n`` falls, and a write whose response the AXI reset drops must make no commit. Release 1.4 gates every committed register and the commit toggle with the synchronized AXI reset at the edge that raises the response. That reset falls at once through its synchronizer's clear pin and reaches the 528 registers through the inverter and buffer tree, the gate and the enable tree, each at its own time, the last of them 830.8 ps after the pin at SS (run 115). A fall within about 531 ps before the edge therefore leaves some registers with the new configuration and others with the old one, and a register can go metastable. ECO 4 lets one register decide. Release 1.5 is release 1.4 with this ECO.

We make the change on release 1.4's routed top, as ECOs 1 to 3 were made, so that the partitions, the floorplan, the clock tree and every other route stay as they were signed off. Releases 1.1 to 1.4 stay as they are, and make still rebuilds their databases.

Logic
-----

The RTL change (``eco/commit_decider_rtl.patch``) adds one register, ``commit_go``, on ``axi_clk``:

.. code-block:: systemverilog

   always_ff @(posedge axi_clk) begin
     commit_go <= commit_write & axi_rst_n;
   end

It takes the decoded write of ``CONTROL`` at the edge that raises the response, unless the AXI reset is asserted. The committed configuration and the toggle load when ``commit_go`` is set, at the next edge, so all of them see one value that has had a whole ``axi_clk`` period to settle. That next edge still finds the write's configuration in the shadows: no other write can complete between the two edges, because the response holds ``s_axi_awready`` and ``s_axi_wready`` low, and a shadow can take the reset at the deciding edge only where the decider takes it too (Commit against the AXI reset). ``commit_go`` has no reset of its own, so a commit decided before the reset falls is still made. With both resets asserted the clear of the committed configuration wins, as before.

The commit is made one ``axi_clk`` edge later than in release 1.4. A read whose address is taken at that edge would see ``COMMIT_PENDING`` still clear, since the core raises it only from the toggle. STATUS bit 0 therefore reads ``commit_pending | commit_go``, so a read taken after the response edge shows the commit as pending, as in every earlier release. *Interface of greywacke-cae* (Registers) states when a commit is in force for a frame in terms of the edge that makes it, and the rule is otherwise unchanged.

``make eco4-sources`` applies the patches of ECOs 1 to 4 in turn to a copy of the released RTL, bench and cases in ``build/eco4/src``, and ``make eco4-synth`` synthesizes the patched RTL with the released script, settings and constraints, for the reference netlist of the ECO's equivalence check.

Netlist edit
------------

The ECO stage (``flow/eco_commit_decider.tcl``, ``make eco4-layout``) reads release 1.4's final database and finds each object by query:

- release 1.4's AND2 ``u_eco3_commit_fire``, its input ``commit_write`` (``_18720_``, which an AND5 drives) and the four enable loads of its output (the AO21 enable and three AO32),
- the OA21 that makes the AXI in-reset net from the synchronizer's second stage, in_reset = (A1 | A2) & QN, where A1 and A2 carry the test bypass (``_35077_``),
- the net of ``commit_pending``'s buffered QN at the gate of the read multiplexer whose fanout ends at ``rdata[0]`` alone (``net84045`` at ``_34437_`` A2 and A3).

It adds four cells and reconnects one:

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - cell
     - type
     - function
   * - ``u_eco4_commit_write_n``
     - INVx1
     - ``commit_write`` inverted, at the AND5
   * - ``u_eco4_commit_decide``
     - O2A1O1Ixp5
     - D of the decider, ``commit_write`` and not in reset, from the synchronizer's QN and the OA21's bypass inputs in one gate
   * - ``u_register_block.commit_go$_DFF_P_``
     - SDFHx1
     - the decider, on ``clknet_leaf_19_axi_clk`` (23 sinks before, under the fanout limit of 24), in scan chain 19 ahead of ``box_lo[44]``
   * - ``u_eco4_commit_go``
     - INVx3
     - ``commit_go`` from the flop's QN, to the four enable loads
   * - ``u_eco3_commit_fire``
     - AND2x2, kept in place
     - ``commit_pending``'s QN and ``commit_go``'s QN, whose output replaces ``commit_pending``'s QN at the read multiplexer, so STATUS bit 0 reads ``commit_pending | commit_go``

The decider takes the reset from the synchronizer's QN through one gate, while the shadow registers take it through the OA21 and at least three more gates, so the decider sees the reset first. Reusing release 1.4's AND2 for STATUS keeps every start cell where it was. Chain 19 grows from 1,136 to 1,137 flops, and the stage writes the scan lines that the scan shift check reads. The stage takes the fill out, legalizes the new cells with every start cell locked, routes the 14 touched nets again (and drops the AND2's old output net), and puts the fill back. It stops if any path through a touched net, or the worst path each way between the clocks under ECO 2's skew budget, misses the flow's margins (10 ps setup, 8 ps hold), if a pin of a touched net passes its slew limit, if either reset's assertion, timed through the synchronizers' clear pins, misses the functional constraints' bounds (the decide gate adds a load to the AXI synchronizer's output), or if the commit check below fails.

Commit against the AXI reset
----------------------------

The commit check (``flow/commit_decider.tcl``) runs at the end of the stage and on its own with ``make eco4-commit-check``. It times the fall of ``axi_rst_n`` through the synchronizers' clear pins, with ``rst_n`` held released and an input delay of zero on ``axi_clk``, so that each slack gives a time of the fall at the pin after an ``axi_clk`` edge at its pin. It uses the grade's derates. The decider's and the response's bounds include the clock uncertainty, and the comparison of the data registers with the decider leaves it out, since one edge clocks both. It fails unless:

- the asserting reset reaches the D pin of one register of the commit alone, the decider, and none of the 528 committed registers and the toggle,
- every register that feeds the committed configuration can be disturbed at the deciding edge only by a fall that the decider surely takes, by at least the hold margin. For this comparison the reset's way to the synchronizer's QN, which is one arrival, and the common part of the two clock paths are taken out,
- the decider reaches the committed registers with at least the setup margin,
- outside ``COMMIT_WINDOW`` (60 to 400 ps) a fall leaves the commit and ``s_axi_bvalid`` in step. The response rises at the port only if ``bvalid``'s rise reaches the port gate before the reset's fall at its other input.

On ECO 4's top (run 117):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - fall of ``axi_rst_n`` after the edge at the pin
     - SS
     - FF
   * - no commit before, a commit after
     - 104.3 ps, 294.8 ps
     - 65.8 ps, 190.0 ps
   * - no rise of ``s_axi_bvalid`` before, a rise after
     - 244.0 ps, 393.6 ps
     - 153.2 ps, 234.5 ps
   * - commit and response can differ
     - 104.3 to 393.6 ps
     - 65.8 to 234.5 ps
   * - worst data register against the decider
     - ``origin[57]``, 58.5 ps to spare
     - ``fine_offset[20]``, 24.7 ps to spare
   * - decider to the committed registers
     - 1,378.0 ps setup slack
     - 1,608.8 ps

A fall before 60 ps makes neither a response nor a commit, and a fall after 400 ps both. In between the commit is made or not, whole, whether or not the response rises. That is the window that the interface states. The decider can go metastable only for a fall near its own edge, and it then has at least 1,378 ps to settle before any committed register samples it. On release 1.4's top the check fails, since the reset reaches all 528 of the commit's registers (``make eco4-commit-check COMMIT_TOP=build/eco3/greywacke``).

Frozen and targets
------------------

The ECO's sign-off configuration (``signoff/greywacke-eco4.toml``) has the same limits as the top, through the locked limits file, and ECO 2's functional constraints with the skew budget. Its ``[frozen]`` table starts from release 1.4's final DEF and keeps ports, pins, pin order, outline and placement. The netlist, logic and clock tree change by design, since the decider joins an ``axi_clk`` leaf, and equivalence against the patched RTL judges the logic. The base layers change only where the new cells take the place of fill.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - target
     - run 117
   * - cells added
     - at most 4
     - 4
   * - cells removed, moved, resized
     - 0
     - 0
   * - nets rerouted
     - at most 240
     - 220: the 14 touched nets (5 of them new), the AND2's old output net, which is gone, and 205 neighbours that the router moved

Verification
------------

The bench patch (``eco/commit_decider_bench.patch``) adds the test ``commit_status``, which runs after ``bypass`` in one bench run. It commits while frame 1 of the registers case is held open after its first particle, so the core cannot load the commit before the frame ends. It holds ``s_axi_bready`` low until ``s_axi_bvalid`` rises, then raises it with ``s_axi_arvalid`` for STATUS, so that the response and the read address are both taken at the edge after the response edge, the earliest read that can follow the commit, and reads STATUS once more. Both reads must show ``COMMIT_PENDING``, and the test checks with the bench's counters that the edges were those planned. It then finishes the frame and checks that the next frame uses the committed set. It passes on the ECO 4 RTL and on release 1.4's, and it fails on the ECO 4 RTL with STATUS bit 0 reading ``commit_pending`` alone (``STATUS read at axi_clk edge 8924, 1 after the commit response, reads 00000002``).

``commit_reset`` from ECO 3 passes unchanged: a fall 1 ps after edge A + 2 (the response edge) or A + 3 now lands between the deciding edge and the edge that makes the commit, and the frame after the reset must use the new set. The twelve bench runs pass on the ECO 4 RTL with the same cycle counts as on release 1.4's.

The bench runs at the cycle level, so it cannot show a partial commit. The commit check above covers the routed timing; no timed simulation of the routed top was run.

``make signoff`` rebuilds releases 1.1 to 1.4, applies ECO 4, and runs the sign-off command on ``deposit`` and then on ``greywacke-eco4``. In run 117 (``make signoff ECO_RECORD=--record`` on a fresh clone of b8ac253) ``greywacke-eco4`` gave SIGNOFF PASS with 30 checks passed (``frozen``, ``equiv``, ``rtl``, ``bench``, ``mutants``, ``electrical``, ``sdc``, ``levels`` and ``goals`` among them, and ``record`` not applicable, since that run wrote the figures that ``runs/signoff.csv`` holds): setup +10.1 ps at SS and +134.6 ps at FF, hold +25.7 ps at SS and +2.6 ps at FF (the crossing of ECO 2's budget), 4 cells added, none moved, resized or removed, 220 nets rerouted, IR drop 1.59% on VDD and 1.72% on VSS, and 155.5 mW. The own checks on ECO 4's top (``make eco4-own-checks``) passed: the four-state start of the patched RTL, the commit check, scan shift through all 20 chains, flat timing (setup +0.4 ps at SS, hold +5.8 ps at FF), clock layers, the SLVT share (10.3%) and utilization (65.5%), and the IR split.

In run 118, release 1.5's run on a fresh clone of 6f799f2, ``greywacke-eco4`` gave SIGNOFF PASS with 31 checks passed, ``record`` among them (21 figures equal to run 117's), and every own check passed with the same figures. The stage there also found the reset bounds met with 278.8 ps (``rst_n``) and 658.9 ps (``axi_rst_n``) to spare at SS. ``make eco4-handoff`` writes the ECO's top views in ``build/eco4/handoff`` and reads them back.
