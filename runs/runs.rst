Runs
====

One row for each run that reached a stage. Timing is at the slow corner (SS, 0.63 V, 100 C) with the long-life derates and 30 ps of setup uncertainty, on ideal clocks and placement parasitics. Hold before the clock tree is shown for completeness only. Overflow and DRC are not measured before routing. From run 12 on, timing is the sign-off command's, on extracted parasitics with the built clock tree, and hold is given at SS and FF. Rows 51 to 61 and 63 to 70 are trials or stopped runs, whose timing is the layout tool's own (after the tree, or on extracted wires after routing), and a blank cell is a figure that the trial did not reach. Area is the placed cell and macro area reported by the layout tool; for the top it includes the four partitions' outlines.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 9 10 9 8 8 10 18

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - deposit
     - synthesis
     - -38.8
     - -0.59
     - 
     - 
     - 
     - 6,336
     - `First synthesis <01-first-synthesis.rst>`_
   * - 1
     - greywacke
     - synthesis
     - -101.7
     - -27.0
     - 
     - 
     - 
     - 38,413
     - `First synthesis <01-first-synthesis.rst>`_
   * - 1
     - both
     - bench: eleven runs on the RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - `First bench runs <04-bench-first-runs.rst>`_
   * - 2
     - deposit
     - placement, core 0.74 high
     - +37.9
     - 0
     - -8.0
     - n/a
     - n/a
     - 8,113
     - `Partition placement <02-deposit-placement.rst>`_
   * - 3
     - deposit
     - placement, core 0.80 high
     - +43.0
     - 0
     - -3.8
     - n/a
     - n/a
     - 8,087
     - `Partition placement <02-deposit-placement.rst>`_
   * - 4
     - greywacke
     - placement, bands 18 and 20 um
     - -8,561
     - -14,200
     - 
     - n/a
     - n/a
     - 60,454
     - `Top placement <03-top-placement.rst>`_
   * - 5
     - greywacke
     - placement, bands 22 and 34 um
     - -2,733
     - -4,012
     - +0.8
     - n/a
     - n/a
     - 64,488
     - `Top placement <03-top-placement.rst>`_
   * - 6
     - greywacke
     - placement, reset bound four periods
     - -2,162
     - -3,797
     - -9.6
     - n/a
     - n/a
     - 64,420
     - `Top placement <03-top-placement.rst>`_
   * - 7
     - greywacke
     - placement, repair capped at 94%
     - -2,131
     - -3,371
     - -8.9
     - n/a
     - n/a
     - 61,918
     - `Top placement <03-top-placement.rst>`_
   * - 8
     - greywacke
     - placement, soft blockages on channels
     - -1,872
     - -611
     - -7.3
     - n/a
     - n/a
     - 61,679
     - `Top placement <03-top-placement.rst>`_
   * - 9
     - greywacke
     - placement, RTL fixes in merge and ghost unit
     - -460
     - -227
     - -6.8
     - n/a
     - n/a
     - 61,909
     - `Top placement <03-top-placement.rst>`_
   * - 10
     - greywacke
     - placement, density 0.85
     - -616
     - -211
     - -7.0
     - n/a
     - n/a
     - 61,918
     - `Top placement <03-top-placement.rst>`_
   * - 11
     - greywacke
     - placement, density 0.60 again
     - -460
     - -227
     - -6.8
     - n/a
     - n/a
     - 61,909
     - `Top placement <03-top-placement.rst>`_
   * - 12
     - deposit
     - first full pass: clock tree, route, GDS, whole sign-off (SIGNOFF OPEN)
     - -16.6 (SS)
     - -0.05 (SS)
     - -63.6 (SS), -55.1 (FF)
     - 51% of the die, up to 303%
     - 67,371 router markers, 7,645 deck markers, 356 LVS shorts
     - 9,149
     - `Partition first full pass <05-deposit-first-full-pass.rst>`_
   * - 13
     - greywacke
     - placement, run 11 on the present RTL
     - -554.5
     - -225.1
     - -6.9
     - n/a
     - n/a
     - 61,903
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 14
     - greywacke
     - placement, east band 50 um
     - -275.2
     - -77.2
     - -4.9
     - n/a
     - n/a
     - 63,820
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 15
     - greywacke
     - placement, east units region, 6 um strip free
     - -141.3
     - -0.41
     - -6.7
     - n/a
     - n/a
     - 63,984
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 16
     - greywacke
     - placement, region over the whole east band
     - -51.8
     - -0.11
     - +2.4
     - n/a
     - n/a
     - 64,988
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 17
     - greywacke
     - placement, repair cap 96%
     - -506.9
     - -143.1
     - +2.2
     - n/a
     - n/a
     - 66,459
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 18
     - greywacke
     - placement, east band 54 um
     - -371.4
     - -62.1
     - -3.0
     - n/a
     - n/a
     - 65,863
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 19
     - greywacke
     - placement, band 50 um, closed-tile queue outside the region
     - -21.9
     - -0.03
     - +1.4
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 20
     - greywacke
     - placement, run 19 with seed 2
     - -148.5
     - -4.45
     - -6.8
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 21
     - greywacke
     - placement, band 54 um with the queue outside, seed 1
     - -184.7
     - -4.72
     - +0.4
     - n/a
     - n/a
     - 65,863
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 22
     - greywacke
     - placement, as run 21, seed 2
     - -271.1
     - -6.32
     - +4.3
     - n/a
     - n/a
     - 65,863
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 23
     - greywacke
     - placement, band 50 um, density 0.70, seed 1
     - -11.3
     - -0.01
     - +8.5
     - n/a
     - n/a
     - 64,803
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 24
     - greywacke
     - placement, density 0.70, seed 2 (best)
     - +10.9
     - 0
     - -6.7
     - n/a
     - n/a
     - 64,113
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 25
     - greywacke
     - placement, density 0.70, seed 3
     - -190.0
     - -24.9
     - +0.3
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 26
     - greywacke
     - placement, density 0.80, seed 1
     - -116.7
     - -3.97
     - -5.6
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 27
     - greywacke
     - placement, density 0.80, seed 2
     - -299.4
     - -50.7
     - -7.3
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 28
     - greywacke
     - placement, density 0.80, seed 3
     - -160.2
     - -3.74
     - -3.4
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 29
     - greywacke
     - placement, density 0.70, larger region, seed 1
     - -34.7
     - -0.03
     - +3.9
     - n/a
     - n/a
     - 64,071
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 30
     - greywacke
     - placement, density 0.70, larger region, seed 2
     - -276.8
     - -0.29
     - +1.7
     - n/a
     - n/a
     - 64,998
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 31
     - greywacke
     - placement, density 0.70, larger region, seed 3
     - -154.0
     - -33.2
     - -0.6
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 32
     - greywacke
     - placement, density 0.60, seed 3
     - -162.0
     - -5.21
     - +1.5
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 33
     - greywacke
     - placement, density 0.65, seed 1
     - -136.1
     - -1.85
     - -7.0
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 34
     - greywacke
     - placement, density 0.65, seed 2
     - -123.4
     - -2.23
     - +0.2
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 35
     - greywacke
     - placement, density 0.65, seed 3
     - +9.6
     - 0
     - -7.1
     - n/a
     - n/a
     - 64,867
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 36
     - greywacke
     - placement, density 0.70, setup repair cap 93%, seed 1
     - -141.4
     - -0.57
     - +8.7
     - n/a
     - n/a
     - 64,373
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 37
     - greywacke
     - placement, density 0.70, setup repair cap 93%, seed 2
     - -150.0
     - -0.19
     - -7.1
     - n/a
     - n/a
     - 63,238
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 38
     - greywacke
     - placement, density 0.70, setup repair cap 93%, seed 3
     - -43.4
     - -0.07
     - -0.9
     - n/a
     - n/a
     - 64,327
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 39
     - greywacke
     - placement, density 0.70, seed 4
     - -118.2
     - -2.52
     - +0.4
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 40
     - greywacke
     - placement, density 0.70, seed 5
     - -8.9
     - -0.04
     - -7.0
     - n/a
     - n/a
     - 64,973
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 41
     - greywacke
     - placement, density 0.60, seed 4: stopped in setup repair (RSZ-0050)
     - 
     - 
     - 
     - n/a
     - n/a
     - 
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 42
     - greywacke
     - placement, density 0.60, seed 5
     - -91.9
     - -1.55
     - +2.8
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 43
     - deposit
     - banks in rows, corridor pins, port buffers; route and layout sign-off
     - -57.5 (SS)
     - 
     - +12.0 (SS), +4.1 (FF)
     - 292 (48% of the die)
     - 49,896 router markers, 5,780 deck markers, 382 LVS shorts
     - 
     - `Partition floorplan in rows <06-deposit-floorplan-rows.rst>`_
   * - 44
     - greywacke
     - placement on the views of run 43's partition, settings of run 24
     - -150.1
     - -12.4
     - -6.1
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 45
     - greywacke
     - placement, configuration registered at the ghost unit, frame number in a register
     - -172.7
     - -3.19
     - -7.2
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 46
     - greywacke
     - placement, closed-tile queue through a landing register, queue in the east region
     - -116.5
     - -12.2
     - -7.1
     - n/a
     - n/a
     - 65,074
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 47
     - greywacke
     - placement, reset synchronizer of its own for the east band
     - +25.2
     - 0
     - -5.0
     - n/a
     - n/a
     - 64,134
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 48
     - deposit
     - partial placement blockages over the corridor; route and layout sign-off
     - -85.1 (SS)
     - 
     - +8.9 (SS), -1.8 (FF)
     - 91 edges (47% of the die)
     - 29,886 router markers, 2,633 deck markers, 565 LVS shorts
     - 
     - `Partition floorplan in rows <06-deposit-floorplan-rows.rst>`_
   * - 49
     - greywacke
     - placement on the views of run 48's partition, settings of run 47
     - -112.1
     - -10.5
     - +5.5
     - n/a
     - n/a
     - 64,344
     - `Top placement with an east band region <07-top-placement-regions.rst>`_
   * - 50
     - both
     - bench: eleven runs on the RTL with the ghost unit redesign
     - 
     - 
     - 
     - 
     - 
     - 
     - `Ghost unit redesign <08-ghost-unit-redesign.rst>`_
   * - 51
     - deposit
     - route, trial A: routability-driven placement (stopped)
     - 
     - 
     - 
     - 497 edges after repair
     - 111,972 router violations at stop
     - 
     - `Partition placement without the placer's buffering <09-partition-placement-repair.rst>`_
   * - 52
     - deposit
     - route, trial B: routability, no buffering in the placer (flow's timing)
     - +8.7 (SS)
     - 0
     - +17.1 (SS), +4.4 (FF)
     - 1 edge
     - 8,944 router violations
     - 8,738
     - `Partition placement without the placer's buffering <09-partition-placement-repair.rst>`_
   * - 53
     - deposit
     - route, trial C: synthesis without FAx1 (stopped)
     - 
     - 
     - 
     - 0 edges
     - 23,956 router violations at stop
     - 
     - `Partition placement without the placer's buffering <09-partition-placement-repair.rst>`_
   * - 54
     - deposit
     - route, trial D: C and B (stopped)
     - 
     - 
     - 
     - 0 edges
     - 22,103 router violations at stop
     - 
     - `Partition placement without the placer's buffering <09-partition-placement-repair.rst>`_
   * - 55
     - deposit
     - route, trial E: no buffering in the placer, no routability (stopped)
     - 
     - 
     - 
     - 0 edges
     - 13,818 router violations at stop
     - 
     - `Partition placement without the placer's buffering <09-partition-placement-repair.rst>`_
   * - 56
     - deposit
     - route, trial F: B and repair of failing paths only (flow's timing)
     - -46.6 (SS)
     - -0.19
     - +16.7 (SS), -2.6 (FF)
     - 0 edges
     - 7,977 router violations
     - 8,131
     - `Partition placement without the placer's buffering <09-partition-placement-repair.rst>`_
   * - 57
     - deposit
     - route, trial G: F without partial blockages
     - 
     - 
     - 
     - 7,672 edges
     - 160,440 router violations
     - 
     - `Partition placement without the placer's buffering <09-partition-placement-repair.rst>`_
   * - 58
     - deposit
     - route, trial H: F at density 0.56 (stopped)
     - 
     - 
     - 
     - 30 edges
     - 16,533 router violations at stop
     - 
     - `Partition placement without the placer's buffering <09-partition-placement-repair.rst>`_
   * - 59
     - deposit
     - route, trial I: F without register spreading (stopped, placement equal to F)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Partition placement without the placer's buffering <09-partition-placement-repair.rst>`_
   * - 60
     - deposit
     - route, trial J: F with drain regions (stopped)
     - 
     - 
     - 
     - 26 edges
     - 95,880 router violations at stop
     - 
     - `Partition placement without the placer's buffering <09-partition-placement-repair.rst>`_
   * - 61
     - deposit
     - detailed route of F's global routes with wires off the tracks
     - 
     - 
     - 
     - 
     - 12,379 router violations
     - 
     - `Partition placement without the placer's buffering <09-partition-placement-repair.rst>`_
   * - 62
     - deposit
     - F with trunk layers; route, GDS and whole sign-off
     - -52.1 (SS)
     - -0.19
     - +25.8 (SS), +4.8 (FF)
     - 0 edges
     - 10,143 router markers, 782 deck markers, 519 LVS shorts
     - 8,104
     - `Partition placement without the placer's buffering <09-partition-placement-repair.rst>`_
   * - 63
     - greywacke
     - clock tree on the redesigned ghost unit, as before
     - -132.7 (SS)
     - -14.4
     - -224.9 (SS)
     - n/a
     - n/a
     - 
     - `Top clock tree and first route <10-top-clock-tree-and-route.rst>`_
   * - 64
     - greywacke
     - clock tree, clock gates ICGx4, axi_clk matched
     - -64.4 (SS)
     - -0.39
     - -67.5 (SS), -73.8 (FF)
     - n/a
     - n/a
     - 
     - `Top clock tree and first route <10-top-clock-tree-and-route.rst>`_
   * - 65
     - greywacke
     - clock tree, bands 20 and 59 um
     - -65.7 (SS)
     - -2.37
     - -89.2 (SS)
     - n/a
     - n/a
     - 
     - `Top clock tree and first route <10-top-clock-tree-and-route.rst>`_
   * - 66
     - greywacke
     - clock tree, bands 20 and 59 um, leaf clusters of 25 um
     - -52.3 (SS)
     - -1.27
     - -94.1 (SS)
     - n/a
     - n/a
     - 
     - `Top clock tree and first route <10-top-clock-tree-and-route.rst>`_
   * - 67
     - greywacke
     - clock tree, regions released, no slew repair behind it
     - -145.6 (SS)
     - -0.64
     - +22.6 (SS), +4.4 (FF)
     - n/a
     - n/a
     - 60,824
     - `Top clock tree and first route <10-top-clock-tree-and-route.rst>`_
   * - 68
     - greywacke
     - placement with scan bands from south to north; clock tree
     - -9.3 (SS)
     - -0.01
     - +23.4 (SS), +8.0 (FF)
     - 184,758 edges
     - n/a
     - 59,988
     - `Top clock tree and first route <10-top-clock-tree-and-route.rst>`_
   * - 69
     - greywacke
     - as 68, bands 20 and 60 um, channels 12 um; global route only
     - -31.0 (SS)
     - -0.16
     - +23.2 (SS), +2.9 (FF)
     - 174,092 edges
     - n/a
     - 60,974
     - `Top clock tree and first route <10-top-clock-tree-and-route.rst>`_
   * - 70
     - greywacke
     - as 68 with the flow's settings; route stopped by the router, GDS; sign-off stopped after LVS found the GDS fault
     - -95.6 (SS)
     - -3.18
     - -60.0 (SS), -79.4 (FF)
     - 177,767 edges
     - 901,242 router violations
     - 62,560
     - `Top clock tree and first route <10-top-clock-tree-and-route.rst>`_
   * - 71
     - greywacke
     - the synchronizer's bypass kept, absolute LEF paths in the GDS merge; route, GDS and whole sign-off
     - -74.8 (SS, the layout tool's; the sign-off's timing did not run)
     - -6.46
     - -37.5 (SS), -26.2 (FF)
     - 190,460 edges
     - 108,569 router markers, 40,987 deck markers, LVS not traced
     - 60,856
     - `Top clock tree and first route <10-top-clock-tree-and-route.rst>`_
   * - 72
     - both
     - bench: output held in a dense tile in ``stall``; mutants 30 of 30 and 19 of 20 at the top, 28 of 30 and 20 of 20 in the partition
     - 
     - 
     - 
     - 
     - 
     - 
     - `Mutant survivors <11-mutant-survivors.rst>`_
   * - 73
     - greywacke
     - run 71 with the synchronizer's bypass as an OR; route, GDS; sign-off of structure, crossings, equiv, rtl, placement and LVS
     - -130.9 (SS, the layout tool's)
     - -10.39
     - -36.1 (SS), -60.3 (FF)
     - 
     - 825,635 router violations
     - 
     - `Top clock tree and first route <10-top-clock-tree-and-route.rst>`_
   * - 74
     - both
     - bench: ``bypass`` run in test mode; mutants 29 of 30 and 19 of 20 at the top (survivors 23 and 92), 28 of 30 and 20 of 20 in the partition; ghost unit proof of survivor 92 undecided after an hour
     - 
     - 
     - 
     - 
     - 
     - 
     - `Mutant survivors <11-mutant-survivors.rst>`_
   * - 75
     - deposit
     - floorplan trials at global route: square core, five banks north and four south or six and three, drain pins in the corridor or from the south edge
     - +35.1 (placed, six and three)
     - 
     - 
     - 0 edges (none over capacity)
     - 
     - 7,524
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 76
     - deposit
     - route trials: straps beside the banks, the banks' own straps at half density, ICGx4 gates, capped channels, drain pins on M4 and M6
     - -17.5 (capped channels, layout tool)
     - -0.02
     - +24.7 (SS), +8.4 (FF)
     - 
     - 1,503 to 3,218 router violations
     - 7,966
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 77
     - greywacke
     - floorplan trials at global route: bands, 12 um channels, strap density, a north band
     - -22.9 (placed, north band)
     - 
     - 
     - 190,460 to 2 edges
     - 
     - 
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 78
     - greywacke
     - north band with the east region over the whole band; route
     - 
     - 
     - 
     - 2,080 edges after repair
     - 177,865 router violations
     - 
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 79
     - greywacke
     - east region trials: configuration region, compact regions centred or below the ghost banks, soft blockages round them
     - -9.4 (global route, 40% below the banks)
     - 
     - 
     - 82 edges
     - 
     - 
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 80
     - deposit
     - new floorplan with the bank straps; route, GDS and whole sign-off
     - -71.1
     - -1.16
     - +23.9 (SS), +7.7 (FF)
     - 
     - 2,738 router markers, 51 deck markers, 194 LVS shorts
     - 8,245
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 81
     - greywacke
     - new floorplan on run 80's partition; route and GDS
     - -138.8 (layout tool)
     - -8.00
     - -262.4 (SS), -253.0 (FF)
     - 
     - 7,140 router violations
     - 61,221
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 82
     - deposit
     - run 80 with ICGx4 gates, capped channels and drain pins on M4 and M6; route
     - +18.9 (layout tool)
     - 0.00
     - +23.3 (SS), +7.6 (FF)
     - 
     - 1,503 router violations
     - 8,408
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 83
     - deposit
     - run 82 with the drain pins on M4 alone (the top could not place the M6 pins); route, GDS and whole sign-off
     - -19.2
     - -0.02
     - +24.5 (SS), +7.9 (FF)
     - 
     - 1,794 router markers, 24 deck markers, 111 LVS shorts
     - 7,966
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 84
     - greywacke
     - run 81 on run 83's partition, clock tree of BUFx12f and BUFx16f buffered every 60 um; route and GDS
     - -353.7 (layout tool)
     - -13.87
     - -81.4 (SS), -92.6 (FF)
     - 
     - 5,710 router violations
     - 60,702
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 85
     - deposit
     - ECO round by hand on run 83's route: repair between incremental global routes, then detailed routing
     - -20.8 (layout tool)
     - -0.02
     - +28.2 (SS), +11.9 (FF)
     - 
     - 2,153 router violations
     - 
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 86
     - greywacke
     - band trials at global route: west band 40, 50 and 60 um
     - -45.2 (global route, west 50 um)
     - 
     - 
     - 10 edges
     - 
     - 
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 88
     - greywacke
     - bands of 50 and 87 um on run 87's partition; stopped in detailed routing
     - 
     - 
     - 
     - 43 edges after repair
     - 171,994 router violations at iteration 7, stopped
     - 
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 87
     - deposit
     - run 83 through the new ECO stage, which repaired nothing (RCX-0943); GDS and views for the top
     - -17.5 (layout tool)
     - -0.02
     - +24.7 (SS), +8.4 (FF)
     - 
     - 1,710 router markers
     - 7,966
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 89
     - greywacke
     - bands of 40 and 97 um again, on run 87's partition; route, ECO stage, GDS and whole sign-off
     - -278.0
     - -9.19
     - -74.6 (SS), -96.0 (FF)
     - 43 edges after repair
     - 6,843 router markers, 1,068 deck markers, 437 LVS shorts
     - 60,702
     - `Floorplan redesign <12-floorplan-redesign.rst>`_
   * - 90
     - greywacke
     - trial: run 89's flow with the layout tool's noise cures off, from placement to detailed routing
     - -68.2 (layout tool)
     - -0.44
     - -118.1 (SS), -104.0 (FF)
     - 0 edges after repair
     - 1,837 router markers
     - 60,669
     - `Noise cures, bump sources and channels <13-noise-cures-and-bumps.rst>`_
   * - 91
     - greywacke
     - IR drop of run 89's layout with bump sources written from its DEF (sign-off, ir only)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Noise cures, bump sources and channels <13-noise-cures-and-bumps.rst>`_
   * - 92
     - greywacke
     - trial: the layout tool's repair of the routed clock tree on run 90; its round was undone
     - -64.9 (layout tool, undone)
     - 
     - -103.8 (layout tool, undone)
     - 
     - 1,837 router markers
     - 
     - `Noise cures, bump sources and channels <13-noise-cures-and-bumps.rst>`_
   * - 93
     - deposit
     - trial: banks moved 39 nm to put their pin centres on the LEF's M4 tracks; detailed routing stopped (DRT-0073)
     - 
     - 
     - 
     - 
     - no access point for 1,653 pins
     - 
     - `Noise cures, bump sources and channels <13-noise-cures-and-bumps.rst>`_
   * - 94
     - greywacke
     - the layout tool's noise cures off, channels under 12 um, bump sources from the die; route, ECO stage, GDS and whole sign-off on run 83's partition
     - -147.8
     - -0.17 (func SS, output ports), -1.56 (inside)
     - -61.3 (SS), -57.1 (FF)
     - 76 edges after repair
     - 1,671 routing markers, 233 deck markers, 169 LVS shorts
     - 60,400
     - `Noise cures, bump sources and channels <13-noise-cures-and-bumps.rst>`_
   * - 95
     - greywacke
     - run 94 rebuilt from commit bcbafdf on a new machine, through the ECO stage; the same route as run 94, read for its marker map
     - 
     - 
     - 
     - 
     - 1,466 router violations, as in run 94
     - 
     - `Bank pins, clock trunk and the configuration's way <14-bank-pins-trunk-and-regions.rst>`_
   * - 95
     - deposit
     - banks moved a few nm so that no via track crosses their pins near the outer edge; route, ECO stage, GDS and whole sign-off
     - -4.5
     - -0.00
     - +8.1 (FF)
     - 
     - no router, deck or LVS marker; 68 slew pins on the scan enable's tree
     - 8,456
     - `Bank pins, clock trunk and the configuration's way <14-bank-pins-trunk-and-regions.rst>`_
   * - 96
     - deposit
     - ECO stage repairs with the scan enable free of its case analysis; whole sign-off
     - -0.9
     - -0.00
     - +8.1 (FF)
     - 
     - no marker, no slew miss
     - 8,456
     - `Bank pins, clock trunk and the configuration's way <14-bank-pins-trunk-and-regions.rst>`_
   * - 97
     - deposit
     - ECO stage takes out the second of two single-load buffers on failing paths; whole sign-off with --record: SIGNOFF PASS
     - +15.1
     - 0.00
     - +8.1 (FF)
     - 
     - no marker
     - 8,456
     - `Bank pins, clock trunk and the configuration's way <14-bank-pins-trunk-and-regions.rst>`_
   * - 98
     - greywacke
     - clock trunk along the channels, a buffer on every port, run 95's partition; route (layout tool's timing)
     - -111.0
     - -0.40
     - -3.0 (SS), -34.9 (FF)
     - 471 edges before repair, 1,072 after
     - 14,640 router violations, in the horizontal channel
     - 60,044
     - `Bank pins, clock trunk and the configuration's way <14-bank-pins-trunk-and-regions.rst>`_
   * - 99
     - greywacke
     - run 98 with the configuration's two ends held at the north ends of their bands; route (layout tool's timing)
     - -31.1
     - -0.23
     - +16.3 (SS), +1.1 (FF)
     - 0 edges before repair, 1 after
     - 4,921 router violations, in the ghost unit's logic
     - 60,050
     - `Bank pins, clock trunk and the configuration's way <14-bank-pins-trunk-and-regions.rst>`_
   * - 100
     - greywacke
     - run 99 at placement density 0.60, east units' region at 32%; route (layout tool's timing)
     - -8.3
     - -0.01
     - +27.7 (SS), +8.3 (FF)
     - 0 edges before and after repair
     - no router violation
     - 60,050
     - `Bank pins, clock trunk and the configuration's way <14-bank-pins-trunk-and-regions.rst>`_
   * - 101
     - greywacke
     - run 100's flow on run 97's partition; route, ECO stage, GDS and whole sign-off
     - +22.2
     - 0.00
     - +25.2 (SS), +7.6 (FF)
     - 0 edges before and after repair
     - no routing marker, no LVS short, deck passes on 190 sampled windows
     - 60,080
     - `Bank pins, clock trunk and the configuration's way <14-bank-pins-trunk-and-regions.rst>`_
   * - 102
     - greywacke
     - bump mesh of 2 um straps, test_mode free in the ECO, west partitions' scan ports on the west edge; floorplan to GDS (layout tool's timing)
     - +0.5
     - 0.00
     - +26.1 (SS), +7.2 (FF)
     - route left 51 router violations
     - 25 router markers at ghost bank 0's pin edge
     - 60,201
     - `Bump mesh, scan ports and the ECO stage's last repairs <15-bump-mesh-and-eco-repairs.rst>`_
   * - 103
     - greywacke
     - run 102's ECO stage, markers' nets and over-slew nets routed again, three rounds (layout tool's timing)
     - +0.4
     - 0.00
     - +26.2 (SS), +7.0 (FF)
     - 
     - 5 router markers
     - 60,201
     - `Bump mesh, scan ports and the ECO stage's last repairs <15-bump-mesh-and-eco-repairs.rst>`_
   * - 104
     - greywacke
     - run 102's ECO stage, markers' nets alone routed again, three rounds (layout tool's timing)
     - +0.6
     - 0.00
     - +26.1 (SS), +7.1 (FF)
     - 
     - 12 router markers
     - 60,201
     - `Bump mesh, scan ports and the ECO stage's last repairs <15-bump-mesh-and-eco-repairs.rst>`_
   * - 105
     - greywacke
     - run 102's ECO stage, nets within 5 um of markers routed again; sign-off of ir, electrical and slack
     - +9.3
     - 0.00
     - +26.2 (SS), +5.5 (FF)
     - 
     - no router marker; 68 slew pins at SS; IR VDD 1.59%, VSS 1.72%
     - 60,201
     - `Bump mesh, scan ports and the ECO stage's last repairs <15-bump-mesh-and-eco-repairs.rst>`_
   * - 106
     - greywacke
     - run 105 and over-slew data nets routed again; sign-off of electrical
     - 
     - 
     - 
     - 
     - no router marker; 26 slew pins at SS
     - 60,201
     - `Bump mesh, scan ports and the ECO stage's last repairs <15-bump-mesh-and-eco-repairs.rst>`_
   * - 107
     - greywacke
     - run 106 and a last repair_design with scan_en and test_mode free; GDS and whole sign-off
     - +10.0
     - 0.00
     - +25.7 (SS), +5.3 (FF)
     - 
     - no router marker, short or open; deck passes on 190 sampled windows; SIGNOFF PASS, 29 checks
     - 60,203
     - `Bump mesh, scan ports and the ECO stage's last repairs <15-bump-mesh-and-eco-repairs.rst>`_
   * - 108
     - both
     - ``make signoff`` from a fresh clone of 692e47b with an empty build: both layouts rebuilt byte for byte as runs 97 and 107, whole sign-off of each level, own checks
     - +15.1 (deposit), +10.0 (greywacke)
     - 0.00
     - +24.1 (SS), +8.1 (FF); +25.7 (SS), +5.3 (FF)
     - 
     - no router marker, short or open; deck passes; SIGNOFF PASS, 29 and 30 checks
     - 8,456 (deposit), 60,203 (greywacke)
     - `Sign-off from a clean clone, the window relation and the end-of-life gap <16-clean-signoff-and-window-relation.rst>`_
   * - 109
     - greywacke
     - ``make ghost-relation``: survivor 92 by induction over one cycle, PASS in 524 s; ``ghost_idle_ring.sed`` fails it in 83 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `Sign-off from a clean clone, the window relation and the end-of-life gap <16-clean-signoff-and-window-relation.rst>`_
   * - 110
     - both
     - release 1.1's run: ``make signoff`` from a fresh clone of f4b831b with an empty build, 125 minutes, then ``make handoff`` (VIEWS PASS and GDS PASS at both levels, 31 s); both layouts byte for byte as runs 97 and 107; own checks pass
     - +15.1 (deposit), +10.0 (greywacke)
     - 0.00
     - +24.1 (SS), +8.1 (FF); +25.7 (SS), +5.3 (FF)
     - 
     - no router marker, short or open; deck passes; SIGNOFF PASS, 29 and 30 checks
     - 8,456 (deposit), 60,203 (greywacke)
     - this table; the README's release 1.1
   * - 111
     - all three
     - ``make signoff ECO_RECORD=--record`` from a fresh clone of 241f62e with an empty build, 142 minutes, then ``make handoff`` (93 s, the ECO's top's views included); release 1.1's layouts byte for byte; ECO 1 adds 11 cells, moves none, reroutes 214 nets; own checks pass on both tops; lock N/A (no lock beside the clone)
     - +15.1 (deposit), +10.0 (greywacke), +9.3 (greywacke-eco1)
     - 0.00
     - +24.1 (SS), +8.1 (FF); +25.7 (SS), +5.3 (FF); +25.7 (SS), +5.8 (FF)
     - 
     - no router marker, short or open; deck passes; SIGNOFF PASS, 28, 29 and 29 checks
     - 8,456 (deposit), 60,203 (greywacke), 60,204 (greywacke-eco1)
     - `ECO 1 signed off, and release 1.2 <17-eco1-and-release-1-2.rst>`_
   * - 112
     - all three
     - release 1.2's run: ``make signoff`` from a fresh clone of 88fb24e beside the lock with an empty build, 134 minutes, then ``make handoff`` (96 s); all five layouts byte for byte as run 111; own checks pass on both tops
     - +15.1 (deposit), +10.0 (greywacke), +9.3 (greywacke-eco1)
     - 0.00
     - +24.1 (SS), +8.1 (FF); +25.7 (SS), +5.3 (FF); +25.7 (SS), +5.8 (FF)
     - 
     - no router marker, short or open; deck passes; SIGNOFF PASS, 29, 30 and 31 checks
     - 8,456 (deposit), 60,203 (greywacke), 60,204 (greywacke-eco1)
     - `ECO 1 signed off, and release 1.2 <17-eco1-and-release-1-2.rst>`_; the README's release 1.2
   * - 113
     - greywacke-eco2
     - ECO 2 on release 1.2's top, rebuilt from an empty build: the stage's first layout (no cell, 17 nets rerouted) failed ``electrical`` at 91.7 ps on the toggle's NOR; with one BUFx4 beside the AND2, 66 nets rerouted, ``signoff run`` with ``--record``; ``make eco2-crossings``, flat timing, scan shift and the hand-off pass
     - +9.3
     - 0.00
     - +25.7 (SS), +2.6 (FF)
     - 
     - no router marker, short or open; deck passes; SIGNOFF PASS, 30 checks
     - 60,204
     - `ECO 2 signed off, and release 1.3 <18-eco2-and-release-1-3.rst>`_
   * - 114
     - deposit, greywacke-eco2
     - release 1.3's run: ``make signoff`` from a fresh clone of e4e6cce beside the lock with an empty build, 156 minutes, exit 2 from release 1.1's IR split, which read a report that ``make signoff`` no longer writes (recipe mended in 806abf9, whose checks then passed on the same clone); ``make handoff`` 236 s; all layouts byte for byte as runs 112 and 113; every other own check passes
     - +15.1 (deposit), +9.3 (greywacke-eco2)
     - 0.00
     - +24.1 (SS), +8.1 (FF); +25.7 (SS), +2.6 (FF)
     - 
     - no router marker, short or open; deck passes; SIGNOFF PASS, 29 and 31 checks
     - 8,456 (deposit), 60,204 (greywacke-eco2)
     - `ECO 2 signed off, and release 1.3 <18-eco2-and-release-1-3.rst>`_; the README's release 1.3
   * - 115
     - greywacke-eco3
     - ECO 3 on release 1.3's top: the bench test fails on release 1.3's RTL at A + 0 and A + 1 and passes patched; one AND2 after the commit decode, 98 nets rerouted; ``signoff run`` with ``--record`` passed every check but ``goals`` (98 nets rerouted against a target of 80 carried over from ECO 2, now 120); flat timing, scan shift and the hand-off pass
     - +9.3
     - 0.00
     - +25.7 (SS), +2.6 (FF)
     - 
     - no router marker, short or open; deck passes; SIGNOFF FAIL on goals alone, 29 checks passed
     - 60,204
     - `ECO 3 signed off, and release 1.4 <19-eco3-and-release-1-4.rst>`_
   * - 116
     - deposit, greywacke-eco3
     - release 1.4's run: ``make signoff`` from a fresh clone of f4c112d beside the lock with an empty build, 122 minutes, exit 0; ``make handoff`` 246 s; all layouts byte for byte as runs 114 and 115; every own check passes
     - +15.1 (deposit), +9.3 (greywacke-eco3)
     - 0.00
     - +24.1 (SS), +8.1 (FF); +25.7 (SS), +2.6 (FF)
     - 
     - no router marker, short or open; deck passes; SIGNOFF PASS, 29 and 31 checks
     - 8,456 (deposit), 60,204 (greywacke-eco3)
     - `ECO 3 signed off, and release 1.4 <19-eco3-and-release-1-4.rst>`_; the README's release 1.4
   * - 117
     - deposit, greywacke-eco4
     - ECO 4 on release 1.4's top: ``make signoff ECO_RECORD=--record`` from a fresh clone of b8ac253, 7,107 s, exit 0; the commit check fails on release 1.4's top (528 commit registers reached) and passes on ECO 4's (the decider alone); ``commit_status`` fails without the STATUS term; 4 cells added, 220 nets rerouted; every own check passes
     - +15.1 (deposit), +10.1 (greywacke-eco4)
     - 0.00
     - +24.1 (SS), +8.1 (FF); +25.7 (SS), +2.6 (FF)
     - 
     - no router marker, short or open; deck passes; SIGNOFF PASS, 29 and 30 checks
     - 8,456 (deposit), 60,205 (greywacke-eco4)
     - `ECO 4 signed off, and release 1.5 <20-eco4-and-release-1-5.rst>`_
   * - 118
     - deposit, greywacke-eco4
     - release 1.5's run: ``make signoff`` from a fresh clone of 6f799f2 beside the lock with an empty build, 147 minutes, exit 0; ``make handoff`` 423 s; all layouts byte for byte as run 117; every own check passes
     - +15.1 (deposit), +10.1 (greywacke-eco4)
     - 0.00
     - +24.1 (SS), +8.1 (FF); +25.7 (SS), +2.6 (FF)
     - 
     - no router marker, short or open; deck passes; SIGNOFF PASS, 29 and 31 checks
     - 8,456 (deposit), 60,205 (greywacke-eco4)
     - `ECO 4 signed off, and release 1.5 <20-eco4-and-release-1-5.rst>`_; the README's release 1.5
   * - 119
     - greywacke-eco4, greywacke-eco5
     - ECO 5's development on a local build from 0464e4d: release 1.5's top has 67 clock-path pins over 50 ps at SS on the sign-off command's parasitics (worst 58.7 ps); seven trials of the stage; its layout (242c3975) meets the 46 ps target on the layout tool's extraction, and the sign-off command's slack, electrical, clocks, sdc and frozen checks pass on it
     - +12.0 (greywacke-eco5)
     - 0.00
     - +27.2 (SS), +1.4 (FF)
     - 
     - no router marker, short or open
     - 
     - `ECO 5 signed off, and release 1.6 <21-eco5-and-release-1-6.rst>`_
   * - 120
     - deposit, greywacke-eco5
     - ``make signoff ECO_RECORD=--record`` from a fresh clone of 9198191, 6,635 s, exit 2: SIGNOFF PASS at both levels, every earlier layout byte for byte, but the own clock-layers check fails on 14 trunk nets that the stage made
     - +15.1 (deposit), +12.0 (greywacke-eco5)
     - 0.00
     - +24.1 (SS), +8.1 (FF); +27.2 (SS), +1.4 (FF)
     - 
     - no router marker, short or open; deck passes; SIGNOFF PASS, 29 and 30 checks
     - 
     - `ECO 5 signed off, and release 1.6 <21-eco5-and-release-1-6.rst>`_
   * - 121
     - deposit, greywacke-eco5
     - ``make signoff ECO_RECORD=--record`` in run 120's clone, pulled to cbcf754, with run 120's build, 5,589 s, exit 0: only ECO 5's stage (on its own, before) and GDS were rebuilt; SIGNOFF PASS deposit (29 checks) and greywacke-eco5 (30, ``record`` not applicable); every own check passes, the clock layers and the clock-transition check (worst 45.9 ps) among them; 52 cells added, 1,265 nets rerouted
     - +15.1 (deposit), +12.3 (greywacke-eco5)
     - 0.00
     - +24.1 (SS), +8.1 (FF); +26.3 (SS), +1.4 (FF)
     - 
     - no router marker, short or open; deck passes; SIGNOFF PASS, 29 and 30 checks
     - 8,456 (deposit), 60,215 (greywacke-eco5)
     - `ECO 5 signed off, and release 1.6 <21-eco5-and-release-1-6.rst>`_; the README's release 1.6
   * - 122
     - greywacke-eco4, greywacke-eco5
     - the crossings between the clocks, flat, with ECO 2's skew budget, on release 1.5's and release 1.6's routed tops from run 121's build (no layout run): worst hold at FF 8.9 and 8.5 ps
     - +50.8 (``clk`` to ``axi_clk``, release 1.6, flat)
     - 
     - +37.3 (SS), +8.5 (FF), flat
     - 
     - 
     - 
     - `ECO 5 signed off, and release 1.6 <21-eco5-and-release-1-6.rst>`_
