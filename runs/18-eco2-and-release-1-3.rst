ECO 2 signed off, and release 1.3
=================================

Run 113 is the working build of ECO 2 (*ECO 2: FRAME_DONE through a core reset, and the clock pin skew budget*): release 1.2 rebuilt from an empty build folder, the bench test on the old and the patched RTL, the ECO stage on release 1.2's routed top, the crossings with and without the skew budget, and the sign-off command on ``deposit`` and on ``greywacke-eco2`` with ``--record``, whose figures went into ``runs/signoff.csv``. Run 114 is release 1.3's run, ``make signoff`` and then ``make handoff`` on a fresh clone of the release commit beside the lock.

Run 113: the fault, the test and the fix
----------------------------------------

The formatter raises ``frame_done`` one cycle after a frame-end record's transfer, and the working configuration flipped the frame toggle only while the core reset was released. A core reset asserted between the transfer edge T and edge T + 1 cleared the pulse and kept the toggle, so ``FRAME_DONE`` never rose although the ports had shown the record. The bench's ``core_reset`` test asserts the reset at the falling edge before the transfer, so it never reached that cycle.

The new test ``frame_done_reset`` sweeps the assertion of ``rst_n`` from 1 ps after edge T - 2 to 1 ps after edge T + 3, on both ``axi_clk`` phases and both toggle parities. On release 1.2's RTL it fails at the four T + 0 points and nowhere else::

    ERROR cycle 4713: rst_n after edge T+0 (T between rising axi_clk edges, even toggles), read from T + 8 on: STATUS reads 00000000, expected 00000004 (mask ffffffff): FRAME_DONE 0, the record transferred before rst_n fell
    NOTE frame_done_reset: 16 points with the frame-end record transferred, 8 without
    13 errors
    BENCH FAIL

With the RTL patch, which drops ``rst_n`` from the toggle's enable, it passes (``BENCH PASS``, 35,731 cycles, seeds 1 to 3), as do ``core_reset`` and ``registers +then=unlisted``. A broken copy of the RTL that delays the frame event by 7 cycles also fails it (27 errors). In the sign-off configuration the test runs after ``core_reset`` in one bench run, which keeps the design's runs at twelve, the command's limit.

Run 113: the ECO stage
----------------------

In release 1.2's routed netlist the toggle's next state is XNOR(P, Q), with P = NOR(``frame_done_n``, core in reset) and Q = AO21(AXI in reset, core in reset, ``toggle_n``). Moving the NOR's core reset input to the existing AND2 of both resets gives the patched function with no new logic. The first layout did just that: it routed 17 nets again (the 2 touched and 15 neighbours) with no router marker in 12 s, passed equivalence and ``frozen`` with base layers kept, and failed ``electrical`` at sign-off::

    FAIL  electrical   17 of 19 items passed, 1271 s
            fail slew/func/SS: 1 pins over; worst _51497_/B 0.09166 ns (at most 0.09)
            fail slew/shift/SS: 1 pins over; worst _51497_/B 0.09166 ns (at most 0.09)

The AND2x2 drives an INVx8 beside it, and with the 28 um to the NOR it reached the NOR's input at 91.7 ps. The layout tool's own slew report, which the stage did not yet check, did not show it. That sign-off run was stopped. The stage now places a BUFx4 (``u_eco2_both_reset``) at the AND2, legalized with every start cell locked, to drive the new branch, and stops on a slew miss at a touched pin. Its log::

    eco: toggle enable _51497_ NOR2x2_ASAP7_75t_L, frame_done on A, core reset net93723; both resets _18753_ from _39061_, 28.0 um away
    eco: _51497_/B moved from net93723 to eco2_both_reset, which u_eco2_both_reset drives from _18753_
    eco: u_eco2_both_reset at 20.412 199.530
    eco: 3 net(s) routed again: net93723 _18753_ eco2_both_reset
    eco: every path through the 3 touched nets and between the clocks meets its margins
    router markers 0
    wiring faults 0
    cells added 1

The router moved 63 neighbouring nets besides the 3 touched ones (66 nets differ from release 1.2's DEF). The stage's summary of the layout tool's timing, clock arrivals and area equals ECO 1's line for line but for the cell count.

Run 113: the crossings and the budget
-------------------------------------

``make eco2-crossings`` times the paths between the clocks flat, with the partitions' netlists and parasitics, in ``func``. Worst slack in ps, setup / hold:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - top, constraints
     - corner
     - ``clk`` to ``axi_clk``
     - ``axi_clk`` to ``clk``
   * - release 1.2, no budget
     - SS
     - 76.1 / 51.6
     - 449.0 / 93.5
   * - release 1.2, no budget
     - FF
     - 455.0 / 29.0
     - 675.7 / 29.8
   * - release 1.2, 20 ps
     - SS
     - 56.1 / 31.6
     - 429.0 / 73.5
   * - release 1.2, 20 ps
     - FF
     - 435.0 / 9.0
     - 655.7 / 9.8
   * - release 1.3, 20 ps
     - SS
     - 56.0 / 31.6
     - 367.2 / 73.5
   * - release 1.3, 20 ps
     - FF
     - 435.0 / 9.0
     - 625.1 / 9.8

The report shows the uncertainty between the clocks in place of the clock's own (``28.0 inter-clock uncertainty`` on a hold path, ``-50.0`` on a setup path), and the hand-off's functional SDC holds it as 20 ``set_clock_uncertainty`` lines, the grade's four among them. Flat timing of release 1.3's top under the budget (``make eco2-own-checks``)::

    flat func SS  setup WNS 0.7 ps TNS 0.0 ps  hold WNS 24.6 ps TNS 0.0 ps
    flat func FF  setup WNS 131.1 ps TNS 0.0 ps  hold WNS 5.8 ps TNS 0.0 ps
    flat shift SS  setup WNS 1763.0 ps TNS 0.0 ps  hold WNS 24.6 ps TNS 0.0 ps
    flat shift FF  setup WNS 2073.0 ps TNS 0.0 ps  hold WNS 5.8 ps TNS 0.0 ps

These equal release 1.2's, whose worst paths are not crossings.

Run 113: sign-off of ECO 2's top
--------------------------------

``make eco2-signoff ECO_RECORD=--record`` after the partition's run (SIGNOFF PASS deposit, 29 checks passed, as release 1.2's). The figures went into ``runs/signoff.csv`` (commit e4e6cce). Lines from its log::

    PASS  frozen       7 of 7 items passed, 402 s
    PASS  electrical   19 of 19 items passed, 806 s
    PASS  drc          3 of 3 items passed, 5098 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS greywacke-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Sign-off of the top, release 1.2 (run 112) and release 1.3 (run 113)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, SS / FF
     - +9.3 / +135.2 ps
     - +9.3 / +135.2 ps
   * - hold, SS / FF (func)
     - +25.7 / +5.8 ps
     - +25.7 / +2.6 ps
   * - hold at FF (shift)
     - +5.8 ps
     - +5.8 ps
   * - worst hold at FF (func)
     - not a crossing
     - ``committed_box_lo[86]`` to ``box_lo[86]``, ``axi_clk`` to ``clk``, under the 20 ps budget
   * - cells added, moved, resized, removed
     - 11, 0, 0, 0 (against release 1.1)
     - 1, 0, 0, 0 (against release 1.2)
   * - nets rerouted
     - 214
     - 66
   * - IR drop, top's share, VSS
     - 1.725%
     - 1.725%
   * - power
     - 155.5 mW
     - 155.5 mW

The crossing's hold at FF is 7 ps tighter at sign-off than in flat timing (+2.6 against +9.8 ps), which sets how far the budget can go. The own checks on ECO 2's top pass: four-state start of the patched RTL, scan shift through 20 chains (``SCAN PASS: 20 chains shift 16-bit patterns through 1003 to 3032 flops``), clock layers, SLVT share and utilization, and the IR split (VDD 1.839% and VSS 1.946% for both levels, against 2.5%).

Run 114: release 1.3
--------------------

``make signoff`` as one command on a fresh clone of e4e6cce beside the lock, with an empty build folder linked under ``/var/cache`` and CI's run on 6db82c6 beside it for its first 31 minutes (CI passed in 1,858 s). The machine's used memory peaked at 27.3 GB. Every layout came out byte for byte as in runs 112 and 113 (DEF sha256 247f6de5, 454685ca and 47f3a04c for the partition, release 1.1's top and ECO 1's; ECO 2's DEF 37602540 and GDS 162263d0). Lines from its log::

    SIGNOFF PASS deposit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS greywacke-eco2: 31 passed; not applicable: antenna, rebuilt, faults
    IR SPLIT FAIL: greywacke: no IR result ([Errno 2] No such file or directory: 'build/signoff/greywacke/report.json')
    IR SPLIT PASS
    make: *** [Makefile:641: signoff] Error 1

``make signoff`` exited 2 after 9,385 s. Every own check passed but the IR split of release 1.1's top, which ``make own-checks`` ran and which reads that top's sign-off report, which ``make signoff`` no longer writes. ECO 2's IR split passed. Commit 806abf9 gives ``make signoff`` the same checks without that split (``make release-checks``); on the same clone at 806abf9, ``make release-checks eco2-own-checks`` passed in 105 s with the same figures. ``make handoff`` on the clone took 236 s: VIEWS PASS and GDS PASS for both levels and for both ECOs' tops, release 1.1's and ECO 1's GDS byte for byte as before (d0141761, 450ee29b), and ECO 2's functional SDC with the 16 lines of the budget beside the grade's 4. A ``make signoff`` on a fresh clone of 806abf9 was not run in this session, nor ``make signoff-releases``.

Not run or open
---------------

- No picture of the edit is committed: at the scale of ``runs/greywacke_routed.png`` the ECO's one buffer and three nets do not show, and the layout tool draws no window of the layout in batch mode here.
- A write to ``CONTROL`` whose address and data have both been taken still commits at the next ``axi_clk`` edge when ``axi_rst_n`` is asserted just before it, although the reset drops its write response, because the commit toggle clears only with both resets. That was found by reading the RTL and was not run. By *Interface of greywacke-cae* (Registers) a commit is made at the edge that raises its write response, so this one has no such edge. ECO 2 leaves it as it is.
