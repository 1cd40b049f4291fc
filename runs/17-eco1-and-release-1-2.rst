ECO 1 signed off, and release 1.2
=================================

Run 111 is ``make signoff ECO_RECORD=--record`` as one command on a fresh clone of commit 241f62e with an empty build folder: release 1.1 rebuilt from its sources, ECO 1 (*ECO 1: SLVERR for unlisted register addresses*) applied to its routed top, the sign-off command on ``deposit``, then on ``greywacke`` and ``greywacke-eco1`` side by side, and the own checks on both tops. The ECO's figures were written to ``runs/signoff.csv`` (commit 88fb24e). Run 112 is release 1.2's run, ``make signoff`` and then ``make handoff`` on a fresh clone of 88fb24e. No RTL, bench, constraint, flow or layout file changed in these runs.

Run 111: the ECO's first whole sign-off
---------------------------------------

The clone stood in a folder with no lock beside it, so ``lock`` had nothing to compare in this run (N/A at all three configurations, with the reason that no lock stood beside the clone); run 112 stood beside it. ``make signoff`` exited 0 after 8,501 s (142 minutes), with CI's run beside it for its first 22 minutes, and ``make handoff`` on the same clone took 93 s (VIEWS PASS and GDS PASS for both levels of release 1.1 and for the ECO's top). Lines from its log::

    SIGNOFF PASS deposit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS greywacke: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS greywacke-eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    N/A   record       19 figures were written to runs/signoff.csv, not compared

The ECO's own checks (``make eco-own-checks``)::

    FOURSTATE PASS: ready and valid known in reset, 9 control outputs for 400 cycles after release
    SCAN PASS: 20 chains shift 16-bit patterns through 1003 to 3032 flops
    flat func SS  setup WNS 0.7 ps TNS 0.0 ps  hold WNS 24.6 ps TNS 0.0 ps
    flat func FF  setup WNS 131.1 ps TNS 0.0 ps  hold WNS 5.8 ps TNS 0.0 ps
    flat shift SS  setup WNS 1763.1 ps TNS 0.0 ps  hold WNS 24.6 ps TNS 0.0 ps
    flat shift FF  setup WNS 2073.0 ps TNS 0.0 ps  hold WNS 5.8 ps TNS 0.0 ps
    CLOCK LAYERS PASS
    cells 68374, SLVT 7062 (10.3%, at most 35%)
    LAYOUT FIGURES PASS
    VDD both levels 1.839% against 2.5%: pass
    VSS both levels 1.946% against 2.5%: pass
    IR SPLIT PASS

Release 1.1's layouts came out byte for byte as in run 110 (DEF sha256 247f6de5 for the partition, 454685ca for the top, top GDS d0141761), and the ECO stage's from them: the ECO's DEF 47f3a04c, its GDS 450ee29b.

The ECO stage
-------------

The stage's log in run 111 (``build/eco/greywacke/eco.log``)::

    eco: read_unlisted on clknet_leaf_20_axi_clk, 12.5 um from rvalid
    eco: read_unlisted in chain 19 ahead of u_register_block.box_hi\[183\]$_DFFE_PP_
    eco: u_register_block.read_unlisted$_DFFE_PP_ SDFHx1_ASAP7_75t_L at 24.246 209.790
    eco: 31 net(s) routed again: _10128_ _10129_ ...
    eco: every path through the 31 touched nets meets its margins
    router markers 0
    wiring faults 0
    cells added 11

The sign-off command's ``frozen`` check against release 1.1's final DEF passed all five kept items (ports, pins, pin order, outline, placement: 0 changes each), and its goals gave:

.. list-table:: Run 111, the ECO's targets
   :header-rows: 1

   * - figure
     - target
     - run 111
   * - cells added
     - at most 12
     - 11
   * - cells removed
     - (not a goal)
     - 0
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - at most 240
     - 214: the 31 that the ECO touches and 183 neighbours whose wires the router moved to clear its markers

The design check's synthesized count for the ECO is 30,036 cells (the patched RTL synthesized; release 1.1's is 30,208), and the layout holds 68,374 cells against release 1.1's 68,363 in the layout figures (fill, taps and decaps included), 11 more.

Sign-off figures, release 1.1's top and the ECO's
-------------------------------------------------

.. list-table:: Run 111, the sign-off command's figures
   :header-rows: 1

   * - figure
     - ``greywacke``
     - ``greywacke-eco1``
   * - setup at SS, func (worst path)
     - +10.0 ps, ``in_data[39]`` into the ingress buffer
     - +9.3 ps, the same path
   * - setup at FF, func
     - +134.7 ps
     - +135.2 ps
   * - setup at SS and FF, shift
     - +1,779.8 ps and +2,082.1 ps
     - +1,772.9 ps and +2,082.1 ps
   * - hold at SS and FF, both modes
     - +25.7 ps and +5.3 ps
     - +25.7 ps and +5.8 ps
   * - output setup at SS, func
     - +55.4 ps at ``scan_out[7]``
     - +56.1 ps at ``scan_out[7]``
   * - IR drop, VDD and VSS
     - 1.590% and 1.725%
     - 1.590% and 1.725%
   * - power
     - 155.5 mW
     - 155.5 mW
   * - die
     - 92,889 um² (1.50:1)
     - 92,889 um² (1.50:1)
   * - wire length
     - 1,089,960 um
     - 1,090,221 um
   * - router violations, DRC violations
     - 0 and 0
     - 0 and 0
   * - timed endpoints
     - 43,969
     - 43,977

The ingress path's 0.7 ps loss at SS comes with the router's moves of neighbouring wires: the ECO touches no cell or net of that path. Flat timing moves the same way, from +1.1 ps to +0.7 ps.

The AXI4-Lite side before and after
-----------------------------------

``make eco-axi-timing`` times release 1.1's top and the ECO's flat, with the partitions' netlists and parasitics, in ``func`` at SS and FF, with the layout tool's timer (``build/eco/checks/axi/``, run 111). Slack in ps, setup and hold; ``unconstrained`` where the port is tied and no path reaches it.

.. list-table:: Run 111, the response ports and the register block's paths
   :header-rows: 1

   * - group
     - release 1.1, SS
     - ECO 1, SS
     - release 1.1, FF
     - ECO 1, FF
   * - to ``s_axi_bresp[1]``
     - unconstrained
     - 610.3 / 162.6
     - unconstrained
     - 754.3 / 83.1
   * - to ``s_axi_rresp[1]``
     - unconstrained
     - 722.6 / 121.5
     - unconstrained
     - 816.4 / 61.0
   * - to ``s_axi_bresp[0]``, ``s_axi_rresp[0]``
     - unconstrained
     - unconstrained
     - unconstrained
     - unconstrained
   * - to ``s_axi_bvalid``
     - 703.5 / 116.3
     - 703.4 / 116.4
     - 801.9 / 59.0
     - 801.8 / 58.9
   * - to ``s_axi_rvalid``
     - 707.8 / 115.5
     - 690.0 / 119.1
     - 804.7 / 58.3
     - 796.3 / 61.1
   * - to every ``s_axi`` output
     - 675.4 / 88.5
     - 610.3 / 88.5
     - 789.6 / 42.9
     - 754.3 / 42.8
   * - from every ``s_axi`` input
     - 217.6 / 45.8
     - 215.1 / 45.8
     - 525.1 / 14.5
     - 525.0 / 14.5
   * - ``axi_clk`` register to ``axi_clk`` register
     - 1,187.2 / 30.4
     - 1,186.2 / 30.4
     - 1,504.6 / 9.1
     - 1,504.4 / 9.1
   * - ``axi_clk`` register to ``clk`` register
     - 449.1 / 93.6
     - 449.0 / 93.5
     - 675.7 / 29.8
     - 675.7 / 29.8
   * - ``clk`` register to ``axi_clk`` register
     - 76.4 / 51.7
     - 76.1 / 51.6
     - 455.1 / 29.0
     - 455.0 / 29.0

``s_axi_bresp[1]`` is now the worst ``s_axi`` output at both corners, with 610.3 ps of setup slack at SS against the output budget of half the ``axi_clk`` period. ``s_axi_rvalid`` loses 17.8 ps of setup at SS; the ECO's read-hold gate hangs on the QN of the ``rvalid`` flop (*ECO 1: SLVERR for unlisted register addresses*, Cells and placement), the likely cause, but the path itself was not read. The register block's paths within ``axi_clk`` and across to ``clk`` move by 1 ps or less.

End-of-life timing and the clock report on release 1.2's views
--------------------------------------------------------------

``make eco-eol-timing`` and ``make eco-clock-report`` (commit 8dae1ff) run ``make eol-timing`` and ``make clock-report`` on the ECO's hand-off views, the partition's views with them. On run 111's build (its Makefile replaced by 8dae1ff's) they took 47 s and 21 s; ``make eol-timing`` ran there on release 1.1's views too, for the comparison. The layout tool's timer, slack in ps:

.. list-table:: Run 111, end-of-life timing, release 1.1's views and release 1.2's
   :header-rows: 1

   * - session
     - release 1.1
     - release 1.2
   * - ``greywacke`` alone, func, SS, setup / hold
     - -2.6 / +25.5
     - -2.6 / +25.5
   * - flat, func, SS, setup / hold
     - +1.1 / +22.6
     - +0.7 / +24.6
   * - ``greywacke`` alone, func, FF, hold
     - +6.9
     - +6.9
   * - flat, func, FF, hold
     - +7.0
     - +5.8
   * - ``greywacke`` alone and flat, shift, SS, setup
     - +1,765.6
     - +1,763.1
   * - ``deposit`` alone, every session
     - as release 1.2
     - +8.4 setup, +24.6 hold at SS; +8.3 hold at FF; +1,627.6 setup in shift

The top alone misses at ``scan_out[7]`` by 2.6 ps in both, the gap between the two timers that *Sign-off from a clean clone, the window relation and the end-of-life gap* explains. Flat hold at FF falls from +7.0 to +5.8 ps, and the worst path moves to the output port ``out_data[36]`` (+20.5 ps in release 1.1). Two scratch sessions on the flat tops (not committed) show why: the launch is the same, but the SDC's output budget now counts from another reference register, a flop in ``u_deposit0`` where release 1.1's was one in the ghost formatter. The SDC's helper (``at_mean_arrival``) picks the ``clk`` register whose arrival is nearest the mean at every corner, and the choice moved between the two tops. The new flop is on ``axi_clk`` and is no sink of ``clk``, so the arrivals moved with the nets that the ECO routed again; which of them tipped the choice was not traced. The new reference shares less of the clock tree with the launching flop, so the timer removes 10.5 ps of reconvergence pessimism in place of 24.9 ps, and the required time rises by 14.7 ps. Sign-off's figure for that output, +39.8 ps at FF against +40.3 ps, hardly moves.

The clock report gives release 1.1's figures on the ECO's top: every trunk on M6 and M7 (219 nets); the largest clock transition at SS 57.9 ps on the hand-off views (62 pins over 50 ps), 50.7 ps at TT (one pin) and 49.0 ps at FF, and data 89.8 ps at SS, as *Integration of greywacke-cae* gives them for release 1.1. With ``CLOCK_EDIT=tests/cases/clock_trunk_low.sed`` ``make eco-clock-report`` fails (exit 2, ``CLOCK LAYERS FAIL: 1 trunk nets with more than 1.0 um a pin below M5``) on the partition's edited DEF; the script matches no net of the top, of either release.

Memory of the two top sign-offs side by side
--------------------------------------------

A sampler read the machine's used memory (``free -m``) every 20 s through run 111. It peaked at 43.6 GB (01:26, the tops' power and timing checks), with the ECO's and the release's top sign-offs side by side and nothing else running; the machine has 47 GB. The two fit, with about 4 GB to spare, so ``make signoff`` keeps them side by side.

Run 112: release 1.2
--------------------

Run 112 is release 1.2's run: ``make signoff`` as one command on a fresh clone of 88fb24e beside the lock, with an empty build folder linked under ``/var/cache``, then ``make handoff``. ``make signoff`` exited 0 after 8,063 s (134 minutes), with CI's run beside it for its first 21 minutes; ``make handoff`` took 96 s. Lines from its log::

    SIGNOFF PASS deposit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS greywacke: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS greywacke-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 334 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

The last four are the ECO's. Every own check passed on both tops with run 111's figures (release 1.1's flat timing +1.1 ps setup at SS and +7.0 ps hold at FF, the ECO's +0.7 and +5.8 ps; IR split 1.839% and 1.946% for both), and the hand-off read back VIEWS PASS and GDS PASS for both levels and the ECO's top. All five layouts came out byte for byte as in run 111 (247f6de5, 454685ca, d0141761, 47f3a04c, 450ee29b), so the sign-off figures of run 111 above are release 1.2's. The used-memory sampler peaked at 38.8 GB in this run.

Not checked
-----------

- ``lock`` did not run in run 111, whose clone had no lock beside it; it passed in run 112 at all three configurations.
- The AXI table is the layout tool's timer on the flat top, not the sign-off command's. The sign-off command timed both tops with the partitions' views, and the response ports are among its output paths, which pass.
- The sampler's figure is the whole machine's used memory, read every 20 s, so a shorter peak can be missed.
