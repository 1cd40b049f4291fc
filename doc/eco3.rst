ECO 3: no commit from a write whose response the AXI reset drops
=================================================================

A commit is made at the ``axi_clk`` edge that raises the write response of a write of 1 to ``CONTROL.COMMIT``, and ``axi_rst_n`` alone must leave the committed configuration and the core's copy unchanged. In release 1.3 the committed registers and the commit toggle take the shadows whenever the write's address and data are both held, whatever ``axi_rst_n`` is. When ``axi_rst_n`` is asserted after the edge that takes the write's address and data and before the next ``axi_clk`` edge, that next edge clears ``s_axi_bvalid``, the held flags and the shadows, and still commits the shadows that it clears. The core then loads the new configuration, and the response that would announce it never rises. ECO 3 gates the commit with the synchronized AXI reset. Release 1.4 is release 1.3 with this ECO.

We make the change on release 1.3's routed top, as ECOs 1 and 2 were made, so that the partitions, the floorplan, the clock tree and every other route stay as they were signed off. Releases 1.1, 1.2 and 1.3 stay as they are, and make still rebuilds their databases.

Logic
-----

The RTL change (``eco/commit_reset_rtl.patch``) commits only where the decoded write of ``CONTROL`` and the released AXI reset are both true at the edge:

.. code-block:: systemverilog

   assign commit_fire = commit_write & axi_rst_n;

Nothing else of a dropped write outlasts the reset. The shadow registers, ``FRAME_DONE``, the held flags and ``s_axi_bvalid`` are all cleared by the same reset, and a read has no effect on the registers. A write whose response rose before the reset keeps its commit, as the commit rule says. ``make eco3-sources`` applies the patches of ECOs 1, 2 and 3 in turn to a copy of the released RTL, bench and cases in ``build/eco3/src``, and ``make eco3-synth`` synthesizes the patched RTL with the released script, settings and constraints. That netlist is the reference of the ECO's equivalence check.

In release 1.3's routed netlist every committed register and the toggle take D = AO32(enable, not both in reset, next value; Q, not enable), with the enable AO21(AXI in reset, core in reset, ``commit_write``). ``commit_write`` is the output of an AND5 of the write decode. It drives that AO21 and, directly, the AO32 of three registers (``committed_box_enable[3]``, ``committed_box_hi[106]`` and ``committed_box_hi[178]``). The ECO puts one AND2x2 (``u_eco3_commit_fire``) after the AND5, fed by ``commit_write`` and by the released AXI reset, and moves all four loads to its output. The released AXI reset is the inverter of the AXI in-reset net and its buffer tree, which the response and held flags already use. The enable becomes both in reset or (``commit_write`` and released), which is the patched RTL's function. No start cell is removed, moved or resized.

Netlist edit
------------

The ECO stage (``flow/eco_commit_reset.tcl``, ``make eco3-layout``) reads release 1.3's final database and finds each object by query. It follows the commit toggle's D back to its AO32 and the AO21 enable, checks that one input of the AO21 is the net that the AXI reset synchronizer's second stage reaches through one gate, takes ``commit_write`` from the AO21's third input, and checks that every load of ``commit_write`` ends at a committed register or the toggle. Of the inverter's buffer tree it takes the net whose driver lies nearest the AND5. In run 115 these were the AO21 ``_39029_``, ``commit_write`` ``_18720_`` from the AND5x2 ``_39028_``, and the released reset ``net94314`` from ``load_slew94318``, 7.0 um away. The stage takes the fill out, places the gate at the AND5 and legalizes it with every start cell locked (it stands at 20.95, 203.85 um), routes the three touched nets again and puts the fill back. It stops if any path through a touched net, or the worst path each way between the clocks under ECO 2's skew budget, misses the flow's margins (10 ps setup, 8 ps hold), if a pin of a touched net passes its slew limit, or if a reset misses the bounds below.

Reset assertion
---------------

``axi_rst_n`` reaches the commit enable at once through the synchronizer's clear pin, so whether an edge commits depends on when the reset falls before it. Timing leaves the clear pins' arcs out by default, and the sign-off command times the reset ports only up to those pins. The ECO stage times the assertion through them:

- every path from ``rst_n`` and ``axi_rst_n`` meets the functional constraints' bounds (four core periods to the logic, less to the ready and valid outputs), with 278.8 ps and 702.3 ps to spare at SS in run 115,
- ``axi_rst_n`` reaches the D pin of every committed register and of the toggle 830.8 ps after it falls at the pin, at SS. With the capture clock's latency, uncertainty and setup counted, a reset that falls at least 530.8 ps before an ``axi_clk`` edge at the pin drops that edge's commit whole. The stage holds this lead to 900 ps, below the 952 ps from the ``clk`` edge between two ``axi_clk`` edges.

Nearer the edge than that lead, the commit can be made or dropped register by register, and a register can go metastable, because the reset is asynchronous to ``axi_clk``. Release 1.3 made that commit whole, whenever the reset came. ECO 4 mends this in release 1.5 (*ECO 4: one register decides each commit*). With ``RESET_LEAD=100`` in its environment the stage stops on too short a lead (430.8 ps late).

Frozen and targets
------------------

The ECO's sign-off configuration (``signoff/greywacke-eco3.toml``) has the same limits as the top, through the locked limits file, and ECO 2's functional constraints with the skew budget. Its ``[frozen]`` table starts from release 1.3's final DEF and keeps ports, pins, pin order, outline, placement and clock tree. The netlist and logic change by design, and equivalence against the patched RTL judges them. The base layers change only where the gate takes the place of fill.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - target
     - run 115
   * - cells added
     - at most 1
     - 1
   * - cells moved, resized
     - 0
     - 0
   * - nets rerouted
     - at most 120
     - 98: the 3 touched nets and 95 neighbours that the router moved

Verification
------------

The bench patch (``eco/commit_reset_bench.patch``) adds the test ``commit_reset``, which runs after ``axi_reset`` in one bench run. The reset case models its short frame twice: as frame 2 under set 1, which enables no patch, and as frame 0 under set 0, which places some of its particles on the fine level and drops one. Each point commits and loads set 1, writes set 0 to the shadows, and offers a write of 1 to ``CONTROL`` on both channels at once just after a rising ``axi_clk`` edge, so that its address and data are taken at edge A and its response rises at A + 2. ``axi_rst_n`` falls 1 ps after edge A + k, for k from -1 to 4, and is held for 4 ``axi_clk`` cycles while ``rst_n`` stays high. Odd k falls between rising ``axi_clk`` edges and even k just after one, and the commit count before the write has the parity of k, so each side of the response meets both values of the commit toggle. Where the ports showed ``s_axi_bvalid`` rise before the reset fell, set 0 must place the frame after the release, and again after a following core reset, and set 1 must place both otherwise. Every record is compared with the model, and ``DROP_COUNT`` tells the two sets apart as well.

On release 1.3's RTL the test fails at A + 0 and A + 1 and nowhere else (9 errors, among them ``frame 2: 330 cells differ from the model`` after each reset). On the patched RTL it passes, in 96,165 cycles alone and in 121,761 after ``axi_reset``. The points cover one order of the write's channels, address and data together, with the core idle; a write whose address and data arrive apart, a late ``s_axi_bready`` and a commit that lands during a frame are not swept.

``make signoff`` rebuilds releases 1.1 to 1.3, applies ECO 3, and runs the sign-off command on ``deposit`` and then on ``greywacke-eco3``. In run 116, release 1.4's run, ``greywacke-eco3`` gave SIGNOFF PASS with 31 checks passed (``frozen``, ``equiv``, ``rtl``, ``bench``, ``electrical``, ``sdc``, ``levels``, ``goals`` and ``record`` among them), with the same figures as run 115: setup +9.3 ps at SS and +134.6 ps at FF, hold +25.7 ps at SS and +2.6 ps at FF (the crossing of ECO 2's budget), one cell added, none moved, resized or removed, and 98 nets rerouted. IR drop (VDD 1.59%, VSS 1.72%), power (155.5 mW) and outline are release 1.3's. The own checks run on release 1.1's top and on ECO 3's (``make eco3-own-checks``): the four-state start of the patched RTL, scan shift through every chain of the edited top, flat timing under the budget, clock layers, the SLVT share and utilization, and the IR split. ``make eco3-handoff`` writes the ECO's top views in ``build/eco3/handoff`` and reads them back.
