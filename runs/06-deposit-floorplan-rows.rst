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
