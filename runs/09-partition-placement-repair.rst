Partition placement without the placer's buffering
===================================================

Run 48 left the partition's route at 25,348 router violations, with global routing reporting that 47% of the die asked for more than detailed routing can fill. The placed partition stood at 69% of the core, although synthesis gives 54%, and the route grew it to 74%. We looked at where that area came from before changing the floorplan again.

Cause
-----

The cell report of run 48's placement has 10,532 inverters that repair put in, besides 7,095 buffers. Tracing the placed netlist, 8,920 of them already stand in the netlist after global placement and before any repair step of the flow, and 6,730 of those drive a single pin. They come from the buffering and sizing that the placer does on the way in timing-driven mode: most sit behind an ``FAx1`` output or behind another inverter. The repair after placement does not need them. Then, behind the clock tree, setup repair met five failing endpoints with a rebuild of cones of logic that added 5.2% to the area.

Trials
------

Each trial started from run 48's synthesis and floorplan and ran the flow through detailed routing, side by side. Router violations are the count at the router's end or, where a run was stopped because it stood well behind B or F at the same pass, the count of the last pass that it finished.

.. list-table::
   :header-rows: 1

   * - trial
     - change from run 48
     - placed
     - after the tree
     - router violations
   * - 48
     - run 48: as built
     - 69%
     - 71%
     - 25,348
   * - A
     - cells swell where global routes crowd (routability-driven placement)
     - 69%
     - 70%
     - 111,972, stopped (global routing 497 gcell edges short after repair)
   * - B
     - A, and no buffering in the placer
     - 64%
     - 70%
     - 8,944
   * - E
     - no buffering in the placer, without routability
     - 67%
     - 70%
     - 13,818, stopped
   * - C
     - synthesis without ``FAx1`` (9% more area, so a larger core)
     - 65%
     - 67%
     - 23,956, stopped
   * - D
     - C and B together
     - 63%
     - 66%
     - 22,103, stopped
   * - F
     - B, and setup repair behind the tree and on global routes on failing paths only (``-few_cells``)
     - 64%
     - 66%
     - 7,977
   * - G
     - F without the partial blockages over the corridor
     - 64%
     - 66%
     - 160,440 (global routing 7,672 gcell edges short)
   * - H
     - F with a placement density of 0.56
     - 64%
     - 67%
     - 16,533, stopped
   * - I
     - F without spreading registers along late paths
     - 64%
     - 66%
     - placement equal to F's, stopped
   * - J
     - F with the drain's input skid buffer in a region at the west edge and its sum and output skid buffer in a region at the east edge
     - 68%
     - 71%
     - 95,880, stopped
   * - K
     - F's global routes, routed with wires off the tracks allowed
     - 64%
     - 66%
     - 12,379

Trial F is the flow now: ``global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0`` and ``repair_timing -few_cells`` from the tree on. Partial blockages stay: without them global routing ends thousands of edges short. The drain regions did not cut the traffic across the middle of the core (3,026 nets crossing x = 60 um against 2,887 without them) and made routing worse, so they were not kept.

What still crowds
-----------------

The remaining violations lie at x 50 to 70 um from the corridor up over the second north pair (M6 shorts over the banks, M2 and M4 in the corridor). A cut at x = 60 um is crossed by 2,600 to 2,900 signals, and the horizontal tracks across it are about 3,600 with M2 at half use, of which only M6 passes over the north pair. The largest groups crossing it, traced through buffers to their registers, are the banks' forward words and write values (an accumulator placed away from its bank), the drain's 257-bit stages (each stage's bits spread over the corridor), the columns' products and the remainder's values. The net of each stage of the drain crosses x = 60 um about once for every stage, where one crossing would do.

Result
------

Run 62 is that flow with the clock trunks given their layers for the routers (``set_net_routing``), which was needed for the clock layer check: without it 15 trunk nets ran up to 39 um below M5.

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing on extracted wires)
     - run 48
     - run 62
   * - utilization placed / after the tree / routed
     - 69% / 71% / 74%
     - 64% / 66% / 68%
   * - router violations
     - 25,348
     - 8,607
   * - setup WNS at SS
     - -98.8 ps
     - -56.5 ps (TNS -0.28 ns)
   * - hold WNS at SS / FF
     - +8.7 / -0.4 ps
     - +26.2 / +6.2 ps
   * - largest clock slew at a register
     - 63.0 ps
     - 48.8 ps
   * - SLVT share
     - 
     - 24.0% of cells
   * - clock layer check (own script)
     - not run
     - pass: 43 um of trunk wire below M5 (M3 and M4), within the allowance at the pins

The route is still not finished.

Sign-off
--------

The whole sign-off ran on run 62 (``signoff run signoff/deposit.toml -j 4``, 20 minutes) and gave ``SIGNOFF FAIL``: 18 checks pass, and the failures were pending rows that no longer fail (coverage, mutants, clock slew, FF hold, the open net) besides the open items below. Those rows are gone from ``signoff/pending``.

::

    FAIL  slack        fail setup/func/SS: -0.052092 ns (at least 0), u_drain_in_buffer.out_data[8]$_DFF_P_/QN
                       to u_drain_out_buffer.out_data[31]$_DFF_P_/D; 11 of 8767 endpoints miss, by 0.1939 ns in all
    OPEN  ir           fail drop/VDD: 0.91671 % (at most 0.5), 6.42 mV at clkbuf_leaf_126_clk (108.27, 96.93)
    OPEN  drc          M4.S.2 492, V5.S.1-2-3 118, M5.S.2 78, M6.S.2 68, V4.S.1-2-3 21, M2.S.6 4, M3.S.6 1
    FAIL  lvs          fail shorts: 519 shorts: VDD to _04083_ to _04099_ to _04141_, VSS to _00555_ ...
    PASS  mutants      (survivors: u_drain_out_buffer.in_valid stuck at 1 in 'skid_valid | in_valid';
                       u_drain_in_buffer.u_main_gate.force_open stuck at 0)

.. list-table::
   :header-rows: 1

   * - check
     - run 48
     - run 62
   * - setup WNS at SS / TT / FF (ps)
     - -85.1 (41 endpoints) / +37.0 / +98.9
     - -52.1 (11 endpoints) / +69.7 / +125.9
   * - hold WNS at SS / TT / FF (ps)
     - +8.9 / +4.9 / -1.8
     - +25.8 / +12.4 / +4.8
   * - router markers
     - 29,886
     - 10,143
   * - drc markers
     - 2,633 (36 of 130 windows)
     - 782
   * - LVS shorts / opens
     - 565 / 1
     - 519 / 0
   * - IR drop VDD / VSS
     - 0.821% / under 0.5%
     - 0.917% / under 0.5%
   * - clock slew, port skew
     - 51.8 ps at TT
     - 36.3 ps, 14.6 ps
   * - data slew at SS
     - 834 pins over 90 ps
     - 362 pins over 90 ps
   * - power at TT
     - 36.5 mW
     - 33.6 mW
   * - coverage, mutants, gatesim
     - not run (the sparse run failed)
     - pass (two surviving mutants, given to the bench)

The IR drop rose as the route changed and is still worst at clock leaf buffers along the north banks, where the M5 and M6 straps are the partition's only supply above the banks. The two mutant survivors need better tests, which are open.
