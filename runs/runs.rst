Runs
====

One row for each run that reached a stage. Timing is at the slow corner (SS, 0.63 V, 100 C) with the long-life derates and 30 ps of setup uncertainty, on ideal clocks and placement parasitics. Hold before the clock tree is shown for completeness only. Overflow and DRC are not measured before routing. From run 12 on, timing is the sign-off command's, on extracted parasitics with the built clock tree, and hold is given at SS and FF. Area is the placed cell and macro area reported by the layout tool; for the top it includes the four partitions' outlines.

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
