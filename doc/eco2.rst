ECO 2: FRAME_DONE through a core reset, and the clock pin skew budget
=====================================================================

Release 1.2 loses ``FRAME_DONE`` when ``rst_n`` is asserted in the cycle after a frame-end record's transfer. The formatter raises ``frame_done`` one cycle after the transfer, and the working configuration flipped the frame toggle only while the core reset was released. A core reset that falls between the transfer at edge T and edge T + 1 therefore cleared the pulse and kept the toggle, and the AXI4-Lite domain never saw the event, although the record had left the engine. ECO 2 lets ``frame_done`` flip the toggle whatever ``rst_n`` is. The same ECO gives the chip a budget for the skew between the ``clk`` and ``axi_clk`` pins and carries it in the functional constraints. Release 1.3 is release 1.2 with this ECO.

We make both changes on release 1.2's routed top, as ECO 1 was made on release 1.1's, so that the partitions, the floorplan, the clock tree and every other route stay as they were signed off. Releases 1.1 and 1.2 stay as they are, and make still rebuilds their databases.

Logic
-----

The RTL change (``eco/frame_done_rtl.patch``) drops ``rst_n`` from the frame toggle's enable in the working configuration. ``frame_done`` is set only by a transfer at the record port, and the core reset clears it at the next edge, so a reset still creates no event and the toggle still clears while both resets are asserted. No other event reaches a crossing through a pulse. The commit toggle flips on the ``axi_clk`` edge that raises the write response, and ``STATUS``, ``FRAME_COUNT`` and ``DROP_COUNT`` cross as levels. ``make eco2-sources`` applies ECO 1's patches and then ECO 2's to a copy of the released RTL, bench and cases in ``build/eco2/src``, and ``make eco2-synth`` synthesizes the patched RTL with the released script, settings and constraints. That netlist is the reference of the ECO's equivalence check.

In release 1.2's routed netlist the toggle's next state is D = XNOR(P, Q), with the enable P = NOR(``frame_done_n``, core in reset) and Q = AO21(AXI in reset, core in reset, ``toggle_n``), which clears the toggle while both resets are asserted and holds it otherwise. The register block already has the AND2 of the same two reset nets, for the clear of the committed configuration. The ECO moves the NOR's core reset input to that AND2's output, so P = ``frame_done`` and not both in reset:

- while both resets are asserted, Q = 1 and D = P = 0, as before,
- otherwise Q = ``toggle_n`` and D = toggle XOR ``frame_done``, with or without the core reset.

That is the patched RTL's function. The AND2 (an AND2x2) already drives an INVx8 beside it, and with the 28 um to the NOR as well, sign-off read 91.7 ps at the NOR's input at SS against the 90 ps limit in a first layout, so a BUFx4 next to the AND2 (``u_eco2_both_reset``) drives the new branch. No start cell is removed, moved or resized.

The ECO stage (``flow/eco_frame_done.tcl``, ``make eco2-layout``) reads release 1.2's final database and finds each object by query. It follows the toggle's D back to the XNOR, takes the NOR that the ``frame_done`` flop reaches and the AO21 that the toggle's QN reaches, checks that both take the same core reset net, and takes the nearest AND2 of the AO21's two reset nets. In run 113 these were ``_51497_`` (NOR2x2), the core reset net ``net93723`` and ``_18753_`` from ``_39061_``, 28.0 um from the NOR. It takes the fill out, places the buffer at the AND2 and legalizes it with every start cell locked (it stands at 20.41, 199.53 um), routes the three touched nets again and puts the fill back. It stops if any path through a touched net, or the worst path each way between the clocks, misses the flow's margins (10 ps setup, 8 ps hold), or if a pin of a touched net passes its slew limit.

Skew budget between the clock pins
----------------------------------

The crossings between ``clk`` and ``axi_clk`` are timed as synchronous paths, so a skew between the two pins comes straight out of their slack. When ``axi_clk`` arrives s late, the paths from ``clk`` to ``axi_clk`` lose s of hold and those from ``axi_clk`` to ``clk`` lose s of setup. When it arrives early, the other two checks lose it. The worst crossings of release 1.2's top in flat timing (``make eco2-crossings``, the layout tool's timer, run 113) are:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - crossing
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``clk`` to ``axi_clk``
     - 76.1 ps
     - 51.6 ps
     - 455.0 ps
     - 29.0 ps
   * - ``axi_clk`` to ``clk``
     - 449.0 ps
     - 93.5 ps
     - 675.7 ps
     - 29.8 ps

By flat timing the engine tolerates 29.0 ps either way at FF and 51.6 ps at SS. Sign-off, which times the top with the partitions' views and its own extraction, reads the hold of the worst crossing at FF (``u_register_block.committed_box_lo[86]`` to ``u_working_config.box_lo[86]``, ``axi_clk`` to ``clk``) 7 ps tighter, 22.6 ps without a budget. We give the chip 20 ps either way at every corner: ``axi_clk`` must reach the engine's pin within 20 ps of ``clk``, early or late. That leaves 9.0 ps of hold at FF in flat timing and 2.6 ps at sign-off (run 113). A larger budget would need hold delay on the crossings, and a hold miss in silicon cannot be cured by slowing the clock.

``constraints/eco2/greywacke_func.sdc`` reads the released functional constraints and adds the budget as uncertainty between the two clocks, in both directions: 50 ps for setup and 28 ps for hold, the grade's 30 ps and 8 ps plus 20 ps. An uncertainty between two clocks replaces that of the clock, so paths inside each domain keep the grade's. The sign-off configuration, the ECO stage, flat timing and the hand-off read it, and the hand-off's functional SDC (``make eco2-handoff``) holds it as ``set_clock_uncertainty -rise_from ... -rise_to ...`` lines. The shift mode keeps its constraints, since the tester drives both clocks from one source.

With the budget, the same flat timing gives:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - crossing, with 20 ps
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``clk`` to ``axi_clk``, release 1.2
     - 56.1 ps
     - 31.6 ps
     - 435.0 ps
     - 9.0 ps
   * - ``axi_clk`` to ``clk``, release 1.2
     - 429.0 ps
     - 73.5 ps
     - 655.7 ps
     - 9.8 ps
   * - ``clk`` to ``axi_clk``, release 1.3
     - 56.0 ps
     - 31.6 ps
     - 435.0 ps
     - 9.0 ps
   * - ``axi_clk`` to ``clk``, release 1.3
     - 367.2 ps
     - 73.5 ps
     - 625.1 ps
     - 9.8 ps

The ECO adds one path from ``axi_clk`` to ``clk``, from the AXI reset synchronizer through the both-resets net to the toggle, which is the worst setup of that direction (367.2 ps at SS).

Frozen and targets
------------------

The ECO's sign-off configuration (``signoff/greywacke-eco2.toml``) has the same limits as the top, through the locked limits file. Its ``[frozen]`` table starts from release 1.2's final DEF and keeps ports, pins, pin order, outline, placement and clock tree. The netlist and logic change by design, and equivalence against the patched RTL judges them. The base layers change only where the buffer takes the place of fill.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - target
     - run 113's stage
   * - cells added
     - at most 1
     - 1
   * - cells moved, resized
     - 0
     - 0
   * - nets rerouted
     - at most 80
     - 66: the 3 touched nets and 63 neighbours that the router moved

Verification
------------

The bench patch (``eco/frame_done_bench.patch``) adds the test ``frame_done_reset``, which runs after ``core_reset`` in one bench run. A frame of one coarse particle waits at its frame-end header with ``out_ready`` low, ``out_ready`` rises so that the record is transferred at edge T, and ``rst_n`` falls 1 ps after edge T + k for k from -2 to 3, held for 8 ``clk`` cycles, on both phases of ``axi_clk`` and both parities of the event toggles (24 points). Where the ports showed the transfer before ``rst_n`` fell, ``FRAME_DONE`` must read 1 from T + 8 on, 16 cycles after the release and when ``in_ready`` rises, and 0 where they did not. ``FRAME_COUNT`` and ``DROP_COUNT`` must restart, and a frame after the reset must count as the first. On release 1.2's RTL the test fails at the four T + 0 points (13 errors), and on the patched RTL it passes in 35,731 cycles. The existing ``core_reset`` test asserts the reset at the falling edge before the transfer, so it never reached T + 0. The particle is the reset case's coarse particle with its charge set to zero, because no case has a one-particle frame, and the tile record is still sent and compared.

``make signoff`` rebuilds releases 1.1 and 1.2, applies ECO 2, and runs the sign-off command on ``deposit`` and then on ``greywacke-eco2``. In run 113 ``greywacke-eco2`` gave SIGNOFF PASS with 30 checks passed (``frozen``, ``equiv``, ``rtl``, ``bench``, ``electrical``, ``sdc``, ``levels`` and ``goals`` among them): setup +9.3 ps at SS and +135.2 ps at FF, hold +25.7 ps at SS and +2.6 ps at FF (the crossing above), one cell added, none moved, resized or removed, and 66 nets rerouted. IR drop, power and outline are release 1.2's. The own checks run on release 1.1's top and on ECO 2's (``make eco2-own-checks``): the four-state start of the patched RTL, scan shift through every chain of the edited top, flat timing under the budget, clock layers, the SLVT share and utilization, and the IR split. ``make eco2-handoff`` writes the ECO's top views in ``build/eco2/handoff`` and reads them back.
