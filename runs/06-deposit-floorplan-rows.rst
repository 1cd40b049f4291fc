Partition floorplan in rows
===========================

The first full pass of ``deposit`` (run 5) did not route: the four two-high bank columns against the north edge closed M1 to M4 over 67 um of the core's height at x 48 to 98 um, and left each pair of facing columns a pocket of rows open only to the south. Everything that flows west to east (the drain datapath, the read data of nine banks and the remainder's buses) crossed the columns on M6 or squeezed past their south ends. This run replaces the columns by rows of banks along the north and south core edges, judges each arrangement at global routing, and takes the best through detailed routing and the layout checks of sign-off.

Arrangement
-----------

The core keeps its size (121.6 x 97.7 um) and aspect. ``bank_rows`` in the settings lists each row from west to east: the edge that each bank's pins face, and the channels of rows between them. Back-to-back banks abut, and a bank at a row's end without a channel is flush with the core edge. The chosen arrangement has six banks along the north edge in three back-to-back pairs and three in the south-east corner:

- north: a 22.8 um channel at the west edge, then pair, 16.2 um, pair, 16.2 um, pair, and 16.2 um of rows at the east edge
- south: 80.3 um of rows, a back-to-back pair at x 80.3 to 97.0 um, 16.2 um of rows, and one bank flush with the east edge facing west

Every pin edge faces a channel of at least 14 um of rows between the halos. The south-west quarter, including the clock and test pins at the middle of the south edge, holds no bank, and a corridor of rows 29 um high runs the whole width between the rows. Banks that share the remainder's bus for their x index are still neighbours, with slots now sorted by their place from west to east. The floorplan check passes unchanged.

The drain pins moved into the corridor. They used to fill the east edge from the south-east bank to the top of the core, so about half of the 258 drain_in and drain_out wires entered beside the north row and had to cross it. They now fill the corridor (y 35.2 to 63.6 um) at a pitch of two M4 tracks, still at matching heights on the two edges, and the particle pins stay below them on the west edge. The top reads these positions from the partition's abstract, so its placement has to follow.

Placement now puts a buffer on every port (``buffer_ports``, and ``insert_buffer`` for ``scan_en``, which the constraints hold at 0). The buffers and their port nets are kept from repair, which otherwise folded the drain input buffers into inverters. Placement density and repair settings are unchanged.

Global routing of each arrangement
----------------------------------

Each arrangement was placed, given its clock tree, and globally routed alone from ``cts.odb`` with the flow's layer settings. The figures are the total overflow of the final congestion report, the share of the die asking for more than detailed routing can fill and the worst gcell.

.. list-table::
   :header-rows: 1

   * - arrangement
     - drain pins
     - overflow
     - die over capacity
     - worst
   * - run 5: four columns of two against the north edge, one bank in the south-east corner
     - y 35 to 97 um
     - 32,323
     - 51%
     - 309%
   * - five north (channels of 21.2 um), four south (pair in the west, two singles in the east)
     - y 35 to 97 um
     - 7,649
     - 45%
     - 293%
   * - the same north row, south banks staggered under the north channels
     - y 35 to 97 um
     - 13,425
     - 46%
     - 286%
   * - five north, four south, as the first
     - corridor
     - 7,033
     - 45%
     - 288%
   * - six north, three in the south-east corner
     - corridor
     - 251
     - 47%
     - 156%
   * - the same, with port buffers (chosen)
     - corridor
     - 292
     - 48%
     - 157%
   * - the same, with port buffers
     - y 35 to 97 um
     - 402
     - 47%
     - 157%
   * - six north with a wider channel at x 66 to 89 um, three in the south-east
     - y 35 to 97 um
     - 555
     - 47%
     - 163%
   * - six north, south pair moved west to x 72.9 um under the north channel
     - y 35 to 97 um
     - 6,389
     - 47%
     - 230%
   * - five north pushed east, one south bank in the west and three in the east
     - y 35 to 97 um
     - 8,142
     - 47%
     - 258%
   * - six north, south pair in the west at x 22.8 um
     - y 35 to 97 um
     - 28
     - 53%
     - 150%

Every arrangement that put banks across the middle of the core, where the columns, the remainder and the drain meet, overflowed by thousands of tracks on M6 over those banks. The six-north arrangements keep x 40 to 80 um of the south half and the corridor free. In them the remaining overflow is horizontal, in the corridor at x 85 to 95 um, where the drain and the remainder sit between the north row and the south-east pair.

Detailed routing
----------------

Three of the arrangements went through ``deposit-route``. Repair on the global routes adds 4,500 to 8,600 cells, and the overflow that the router then meets is several times that of the first global route.

.. list-table::
   :header-rows: 1

   * - figure
     - six north, pins kept
     - six north, south pair in the west
     - six north, pins in the corridor
   * - overflow after repair
     - 3,528 edges, up to 196%
     - 8,052 edges, up to 279%
     - 408 edges, up to 159%
   * - buffers from repair (slew, setup, hold)
     - 3,825, 1,990, 1,430
     - 3,923, 2,784, 1,903
     - 3,425, 0, 1,134
   * - utilization
     - 75.0%
     - 76.3%
     - 73.6%
   * - router violations
     - 102,902
     - 119,519
     - 67,280
   * - setup WNS at SS, extracted (ps)
     - -84.7
     - -74.7
     - -62.8

The global router's count misleads here: the arrangement with 28 tracks of overflow routed worst, because its longer wires took the most repair. With the drain pins in the corridor the router stops at 67,280 violations, a third of run 5's 205,138::

    Violations left: 9439 Short on M6, 9015 Lef58EolKeepOut on M4, 6732 Lef58EolKeepOut on M2,
    5653 Short on M2, 4780 Short on M4, 3559 Lef58SpacingEndOfLine on M4, ...
      283 at ( 91.62 83.52 ) - ( 97.52 84.90 ): more nets than tracks

The violations lie in the corridor and at the mouths of the north channels, at x 40 to 110 um. The densest spots are at x 85 to 100 um, beside the remainder and the drain, where the cells fill 75 to 89% of the rows.

Sign-off
--------

The layout checks (``--only placement,macros,grid,routing,drc,lvs,slack,clocks,electrical,ir,power,corners,parasitics``) ran on this layout in 13 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - run 5
     - this run
   * - routing
     - 67,371 markers, 102,692 shorts
     - 49,896 markers in 32 rules, 22,191 shorts
   * - drc (36 of 130 windows)
     - 7,645 markers
     - 5,780 markers (M4.S.2 3,064, V5.S.1-2-3 1,132, M5.S.2 844)
   * - lvs
     - 356 shorts
     - 382 shorts, VDD to VSS among them, no open
   * - setup WNS, SS / TT / FF (ps)
     - -16.6 / / +135.5
     - -57.5 (7 endpoints) / +49.6 / +109.1
   * - hold WNS, SS / TT / FF (ps)
     - -63.6 / -59.0 / -55.1
     - +12.0 / +7.8 / +4.1
   * - port skew at SS
     - 78.5 ps
     - 28.5 ps against 47.6 ps
   * - clock slew at TT
     - 94.3 ps
     - 54.9 ps against 50 ps (7 pins)
   * - data slew at SS
     - 726 pins over 90 ps
     - 820 pins over, worst 501 ps
   * - port buffers
     - 133 ports without
     - pass
   * - IR drop, VDD / VSS
     - 0.862% / 0.569%
     - 0.916% / 0.688% against 0.5%
   * - placement, macros, grid, power, corners, parasitics
     - pass
     - pass, power 34.2 mW at TT

The only setup miss is a port path. ``drain_in_valid`` reaches the enable of the drain input buffer's clock gate through five buffers, and that gate is clocked at the root of the tree, 177 ps before the registers whose mean arrival sets the port budget. The verdict is ``SIGNOFF FAIL`` only because three pending rows (hold, port skew, port buffers) no longer fail; they are removed, and the other rows carry the new figures.

Open and unchecked
------------------

- Detailed routing does not finish. The corridor carries the remainder, the drain and the whole west-to-east traffic at 75 to 89% cell use, and the next step is to lower that, for example with a partial placement blockage along the corridor or fewer repair buffers on global routes. Every layout figure above rests on an unfinished route.
- The drain and particle pins moved, so the top's placement and its drain hops must be redone on the new abstract. Neither the abstract nor the top was rebuilt in this run.
- The clock gate of the drain input buffer needs its enable timed against its own early clock, or a register in front of it.
- DRC ran on 36 of the die's 130 windows, LVS traces metal to the cells' pins and extracts no device, and the register file is a black box with a typical view only.

Thinning the corridor
---------------------

Every gcell edge that global routing left short was horizontal, and all but a few lay at x 80 to 100 um and y 30 to 70 um. There the south-east pair and the third north pair close M1 to M4 below and above the corridor, so all that runs from west to east has 29 um of rows on M2 and M4, or M6 over the banks. Global placement had filled the corridor as evenly as the rest of the core (59% against the target of 62%), and the clock tree, hold buffers and repair on global routes then brought its rows to 75 to 89%. Those cells take the lower layers that the through routes need, which the global router does not count.

Global placement now sees two partial blockages between y 34 and 65 um: it may fill 60% of x 40 to 76 um and 40% of x 76 to 108 um. The cells that leave go to the south-west quarter and the rows beside the north banks. The blockages are removed right after global placement, because the legalizer and the placement check read them as hard blockages over the taps. Nothing else in the flow changed, and the top's settings do not name any blockage.

Each variant was judged first by global routing from its own clock tree, before and after repair on global routes. The figures are the gcell edges left short, the tracks asked for beyond 115% of what detailed routing can fill, and the utilization after repair.

.. list-table::
   :header-rows: 1

   * - variant
     - before repair
     - after repair
     - utilization
     - buffers from repair (slew, setup, hold)
   * - run 43 (as committed)
     - 296 edges, 29,250 tracks
     - 408 edges, 51,495 tracks
     - 73.6%
     - 3,425, 0, 1,134
   * - layer adjustments M2 0.3, M3 0.2, M4 to M6 0.1
     - 332 edges, 28,791 tracks
     - 9,152 edges, 64,349 tracks
     - 78.2%
     - 6,544, 4,605, 2,376
   * - repair on global routes capped at 73%
     - 296 edges, 29,250 tracks
     - stopped (RSZ-0050) during hold repair
     - 73%
     - 3,425, 1,847, 50
   * - one partial blockage at 60%, x 40 to 110 um
     - 365 edges, 25,596 tracks
     - 488 edges, 52,307 tracks
     - 75.0%
     - 3,440, 2,349, 1,482
   * - one partial blockage at 40%, x 76 to 108 um
     - 8 edges, 19,911 tracks
     - 148 edges, 54,500 tracks
     - 74.9%
     - 3,797, 1,742, 951
   * - 60% at x 40 to 76 um and 40% at x 76 to 108 um (chosen)
     - 53 edges, 14,333 tracks
     - 91 edges, 39,410 tracks
     - 73.9%
     - 3,185, 133, 656

The layer adjustments made global routing take longer ways, and setup at global route fell to -267 ps, so repair filled the rows with 13,000 cells. The cap on repair is reached by slew repair alone, and hold repair then stops with an error. A global route without any repair gave 49,674 router violations at the end of the router's first start, against 59,907 with it, so the buffers are not the main cause. The single blockage at 40% reached 52,810 violations and was still falling when it was stopped for the chosen variant.

The chosen variant went through ``deposit-route``, the floorplan check (which passes, at 68.7% after placement) and the layout checks of sign-off (``--only routing,drc,lvs,slack,clocks,electrical,ir``). Detailed routing stops at 25,348 violations, against 67,280::

    Violations left: 4189 Short on M6, 3860 Lef58EolKeepOut on M4, 2126 Lef58EolKeepOut on M2,
    1561 Lef58SpacingEndOfLine on M4, 1277 Cut Spacing on V5, ...
      115 at ( 80.63 69.06 ) - ( 82.07 70.49 ): more nets than tracks

.. list-table::
   :header-rows: 1

   * - figure
     - run 43
     - partial blockages
   * - global route before repair
     - 296 edges short, up to 157%
     - 53 edges short, up to 143%
   * - global route after repair
     - 408 edges short, up to 159%
     - 91 edges short, up to 154%
   * - router violations
     - 67,280
     - 25,348
   * - router markers at sign-off
     - 49,896 in 32 rules, 22,191 shorts
     - 29,886 in 32 rules, 6,575 shorts
   * - drc (36 of 130 windows)
     - 5,780 markers
     - 2,633 markers (M4.S.2 1,218, M5.S.2 538, V5.S.1-2-3 480)
   * - lvs
     - 382 shorts, no open
     - 565 shorts, 1 open
   * - setup WNS, SS / TT / FF (ps)
     - -57.5 (7 endpoints) / +49.6 / +109.1
     - -85.1 (41 endpoints) / +37.0 / +98.9
   * - hold WNS, SS / TT / FF (ps)
     - +12.0 / +7.8 / +4.1
     - +8.9 / +4.9 / -1.8 (2 endpoints)
   * - clock slew at TT
     - 54.9 ps (7 pins)
     - 51.8 ps (4 pins)
   * - data slew at SS
     - 820 pins over, worst 501 ps
     - 834 pins over, worst 461 ps
   * - IR drop, VDD / VSS
     - 0.916% / 0.688%
     - 0.821% / under 0.5%

The route is still unfinished. What is left lies mostly at the foot of the channel between the second and third north pairs (x 79 to 85 um, y 67 to 72 um), where the cells that left the corridor now stand. A third partial blockage there (50% over x 72 to 89 um, y 65 to 76 um) made global routing worse (176 edges short after repair, 75.3%) and was not kept.

Timing lost by the move. The drain ports and the paths from the drain input to the drain output registers now run round the thinned corridor through chains of slew buffers, and setup at SS misses by 85.1 ps on 41 endpoints (drain_out_ready by 78.4 ps). Two scan shift paths between the drain skid registers miss hold at FF by 1.8 ps. The LVS count of shorts rose while the router's own shorts fell to a third: the remaining shorts join more distinct nets. Each of these items is in ``signoff/pending`` with its new figure. The flow's repair on extracted wires, the top's placement on the new abstract and a whole sign-off were not run.

The scan shift check then failed on this placement: ``SCAN FAIL: chain 2 of deposit stops after 197 flops, at net _00680_``. Repair had put a ``CKINVDCx16`` clock inverter on the chain, which the check's trace did not count as an inverter. With that fixed in the trace, all four chains shift again, and the cut chain of ``tests/cases/scan_chain_cut.sed`` still fails.
