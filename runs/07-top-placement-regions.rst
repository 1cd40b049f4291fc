Top placement with an east band region
======================================

Runs 13 to 42 placed ``greywacke`` as in runs 4 to 11, around the partition views that were current (abstract and slow-corner view of the placed partition), at the slow corner with the long-life derates and ideal clocks. Run 13 repeats run 11 on the present RTL, in which the ghost unit takes the core reset straight from its synchronizer. The best run, 24, meets with 10.9 ps to spare. The result depends strongly on the placement seed, and the settings were compared over several seeds.

Cause
-----

In run 13 the east band was full. Its rows held 5,294 um2 of cells in about 5,860 um2 beside the ghost banks and their halos (90%), and repair stopped at the cap of 94% of the core with 0 to 87 um2 left ("Room is short" at each step). Two things followed from that:

- The ghost unit and the drain merge spread over the whole 212 um of the band, and every wide select or enable became a chain of 10 to 20 repeaters (decode -554 ps, pick, landing buffers, lane adds).
- Registers of the ghost unit were drawn into the west band, towards the working configuration. ``u_scan`` had its median at x = 10 um, and once the band was widened the worst path ran from a ghost bank's eviction queue to the west band and back to the formatter, 1,170 ps for a dozen gates.

Repair took SLVT wherever it could not add area, which gave 45.9% SLVT cells.

Fix
---

- The east band is 50 um instead of 34 um. The die is 331.7 x 212.2 um, 1.56:1, inside the floorplan check's 1.4 to 1.6. The partitions, channels and west band are unchanged.
- An inclusive region over the whole east band holds the drain merge, the ghost unit and the formatter (``flow/greywacke_regions.tcl``, after the scan swap, which replaces the flops). The netlist is flat, so a gate joins the region when every register, macro and output port that it drives belongs to these units. That adds 24,151 gates to the 7,832 named cells.
- The placer closes a region to every cell outside it, whatever the region's type (GPL-9040). The region therefore takes the whole band, and the west band and the channels hold the rest. Before each legalization, repair buffers that stand in the region's box join it, so that they are not pushed out.
- The drain merge's closed-tile queue (``entry``, ``count``, ``write_pointer``, ``read_pointer``) stays out of the region. The level router pushes it from the west band and ``count`` goes back to it as ``queue_room``, so inside the region that loop crossed the die twice in a cycle (run 18, -371 ps from ``u_drain_merge.count`` to ``u_drain_merge.entry``).
- Global placement runs at a density of 0.70 instead of 0.60, which packs the east units closer together than the band's height. Placement seed 2.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - slew violations
     - placed utilization
     - SLVT share
   * - 13
     - run 11 again on the present RTL, bands 22 and 34 um
     - -554.5
     - -225.1
     - 296
     - 94%
     - 45.9%
   * - 14
     - east band 50 um
     - -275.2
     - -77.2
     - 5
     - 92%
     - 6.0%
   * - 15
     - region for the east units, 6 um of the band left outside it
     - -141.3
     - -0.41
     - 26
     - 92%
     - 4.9%
   * - 16
     - region over the whole east band
     - -51.8
     - -0.11
     - 28
     - 94%
     - 24.1%
   * - 17
     - repair cap 96% instead of 94%
     - -506.9
     - -143.1
     - 634
     - 96%
     - not measured
   * - 18
     - cap back at 94%, east band 54 um
     - -371.4
     - -62.1
     - 659
     - 94%
     - 18.3%
   * - 19
     - east band 50 um, closed-tile queue left out of the region
     - -21.9
     - -0.03
     - 28
     - 94%
     - 30.0%
   * - 24
     - density 0.70, seed 2 (best)
     - +10.9
     - 0
     - 15
     - 93%
     - 6.4%

The SLVT share counts every standard cell at the top, taps and ties included. Utilization is over the whole core, partitions included.

In run 15 the router's cells spread into the 6 um strip that the region left free, and its worst path ran from the west band to x = 283 um and back (-141 ps from ``u_level_router.b1_cell_copy``). Run 17 gave repair 2% more of the core and ended far worse, with 634 slew violations. We did not find out why, so the cap stays at 94%.

Seeds
-----

Run 19 gave -148.5 ps with seed 2 (run 20), so every setting from then on was placed with several seeds. WNS in ps:

.. list-table::
   :header-rows: 1

   * - setting
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
   * - density 0.60 (runs 19, 20, 32, 41, 42)
     - -21.9
     - -148.5
     - -162.0
     - stopped
     - -91.9
   * - density 0.65 (runs 33 to 35)
     - -136.1
     - -123.4
     - +9.6
     -
     -
   * - density 0.70 (runs 23 to 25, 39, 40)
     - -11.3
     - +10.9
     - -190.0
     - -118.2
     - -8.9
   * - density 0.80 (runs 26 to 28)
     - -116.7
     - -299.4
     - -160.2
     -
     -
   * - east band 54 um, density 0.60 (runs 21, 22)
     - -184.7
     - -271.1
     -
     -
     -
   * - density 0.70, gates with loads on both sides but inputs from the east units also in the region (runs 29 to 31)
     - -34.7
     - -276.8
     - -154.0
     -
     -
   * - density 0.70, setup repair capped at 93% (runs 36 to 38)
     - -141.4
     - -150.0
     - -43.4
     -
     -

The runs mostly fall into two groups. Where repair finishes below the cap, WNS is mostly between -44 and +11 ps with 14 to 36 slew violations. Where it reaches the cap, WNS is mostly between -92 and -300 ps with hundreds of slew violations, and the repair after legalization reports no room left. Run 19 (at the cap, -21.9 ps) and run 30 (below it, -276.8 ps) are the exceptions. Density 0.70 gave the best median and three of five seeds within 5% of the period, so it stays. Run 41 stopped in setup repair with RSZ-0050 (max utilization reached), which ends the flow. A wider band did not help (runs 21 and 22), nor did the larger region of runs 29 to 31. Holding setup repair at 93% left room for the slew repair (14 to 25 violations) but took too much from setup.

Run 24
------

Every path meets. The closest are the reset to the east drain port, the configuration crossing to the ghost unit, and the partitions' scan outputs:

::

    Startpoint: u_core_reset_sync.second$_DFF_PN0_
    Endpoint: out_valid (output port clocked by clk)
      52.7   52.7 v u_core_reset_sync.second$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
       ...          gate, two inverters, ten buffers and a NOR2 across the die
     481.1   data arrival time
     492.0   data required time
      10.9   slack (MET)

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ps)
   * - ``u_core_reset_sync.second``
     - ``out_valid``
     - 10.9
   * - ``u_working_config.fine_offset``
     - ``u_ghost_formatter.u_ghost.parent_base``
     - 12.7
   * - ``u_deposit0/scan_out``
     - ``scan_out``
     - 16.0
   * - ``u_drain_merge.read_pointer``
     - ``u_drain_merge.count``
     - 17.7
   * - ``u_deposit3/scan_out``
     - ``scan_out``
     - 18.4
   * - ``g_bank[].u_bank.u_queue.read_pointer``
     - ``g_bank[].u_bank.read_slot``
     - 22.1

Placement leaves 15 slew violations, hold before the clock tree is -6.7 ps, and the first legalization moved one cell by 90.9 um, which we did not trace. The check passes (``make greywacke-check``: outline 331.7 x 212.2 um, ratio 1.56, 92.6% utilization, chains complete).

What is left
------------

- The seed decides whether repair runs into the cap of 94% of the core. Run 24 is one good draw, and the next change to the netlist or the partition views can land in the other group. A larger core or fewer repair buffers in the channels would give repair room, and each later run should be placed with at least three seeds.
- The paths that miss in the bad draws are the same in most of them. The working configuration crosses about 300 um from the west band to the ghost unit's patch corners and bases in one cycle (-60 to -200 ps), through the 8:1 patch select in ``ghost_scan``. A register at the ghost unit's configuration inputs would make that crossing a bare wire, but it delays every commit by a cycle at the ghost unit, so it needs a proof against the frame rules and the bench first.
- The core reset synchronizer stands in the west band and gates both ``in_ready`` on the west edge and ``out_valid`` on the east edge within one period (-148 to -168 ps in bad draws). A second synchronizer near the east band would need an RTL change at the top.
- The scan outputs of the partitions (216 ps inside the partition, then about 190 um to the scan ports at the mouth of the vertical channel, against half the period) have no more than 16 to 23 ps to spare, and missed by 22 ps in run 19.
- Landing registers placed at the partitions' ``drain_out`` pins and duplicated select registers were not tried, because no drain merge path misses since run 16. The SLVT share is under the limit of 35% in every run since 14, so no second repair pass with SLVT held back was needed.
- The specification's Floorplan section still gives an east band of 34 um and a die of 316 x 212 um.
- Not run at the top: clock tree, routing, the partition's routed views, and every check after placement.

Run 44. The partition's floorplan then changed (*Partition floorplan in rows*): its drain pins moved into a corridor at 35 to 64 um of its height. With the new views and the settings of run 24, the top placed at -150.1 ps and -12.4 ns, with 417 slew violations, because repair reached the utilization cap of 94% and found no room (``Room is short ... 0 um^2 for buffers``). The worst paths are the formatter's record skid buffer and the ghost unit's per-tile patch search and mirror base, fed by the working configuration in the west band. This is the state that the repository builds. The configuration paths need a register at the ghost unit's inputs, whose one-cycle delay is safe only if the configuration never changes within a frame's drain, which needs a proof or an assertion first.

Runs 45 to 47. Four RTL changes removed the paths that crossed the die in one cycle, each read off the worst paths of the run before:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - slew violations
     - worst path after it
   * - 44
     - (on the new partition views)
     - -150.1
     - -12.4
     - 417
     - ``u_formatter.frame_count[23]`` to the record skid buffer, and the working configuration into ``u_scan`` and ``mirror_base``
   * - 45
     - configuration registered at the ghost unit; the next frame number kept in a register
     - -172.7
     - -3.19
     - 35
     - ``u_drain_merge.count``, the closed-tile queue between router and merge
   * - 46
     - queue pushes land in a register and the room is a register that keeps two entries back; the queue joins the east region
     - -116.5
     - -12.2
     - 1,042
     - ``out_valid``, gated by the core reset synchronizer in the west band
   * - 47
     - a reset synchronizer of its own on ``rst_n`` for the drain merge, the ghost unit and the record port
     - +25.2
     - 0
     - 6
     - 

The registered configuration is one cycle late at the ghost unit. It changes only between frames, when the ghost unit has sent its frame-end record and no beat waits, and an assertion in ``ghost_formatter`` checks on every beat that the registered copy equals the input. The bench passes 10 of 11 runs as before (``sparse`` still fails on its rate), and the four-state and latency checks pass. Run 47 is the state that the repository builds: SLVT is 8.6% of the placed cells, and the floorplan check passes. Setup results at the top still move with the placement seed (run 24), so run 47's margin of 25 ps is not a promise for the next change.

Run 49. The partition's placement then changed again (partial blockages over its corridor, *Partition floorplan in rows*), with its pins where they were. On the new views and the settings of run 47 the top placed at -112.1 ps and -10.5 ns with 16 slew violations, which shows how little of run 47's margin is the design's own. This is the state that the repository builds. The next runs at the top should be judged over several seeds before a setting is kept, and repair needs more room than 93% of the core leaves.
