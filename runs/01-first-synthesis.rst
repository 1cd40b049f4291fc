First synthesis of both levels
==============================

Run 1 synthesized the whole RTL at the slow corner with registers kept, instantiated clock gates held and LVT and SLVT cells, against the functional constraints. The partition is synthesized alone and the top reads it as a hardened block, by the view of the placed partition.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (um2)
     - estimate in the plan
   * - ``deposit`` (``COLUMNS`` = 9)
     - 28,324
     - 4,015
     - 6,336 with the nine banks
     - 27,000
   * - ``greywacke``, own logic
     - 37,707
     - 8,956
     - 5,413 of cells, 1,101 of banks
     - 17,000
   * - engine
     - 151,003
     - 25,016
     - 
     - 125,000

From the synthesis report of ``deposit``::

    [FLOW-040] 28324 cells, 4015 of them registers, area 6336.5; the clock of 952 ps is met
    with 1 ps to spare, by an estimate of the layout

``COLUMNS`` was built at 9 only. The RTL stops at elaboration for any other value, because at 7 and 8 the products of one cycle span two z-planes and meet in one bank, which this design does not arbitrate, and 3 would need its own schedule. So no other count was tried, and 9 stays, 5% above the partition's estimate.

The top is more than twice its estimate. The ghost unit and formatter are 23,700 cells and 5,060 registers of it: four bank pipelines with queues, the beat decoder with its mirror tests, and the scatter packer. The router, the AXI4-Lite block with three copies of the configuration, the dispatch buffers and the drain merge make the other 14,000. We do not pad or cut function to reach the estimate. The top's bands were widened for it (run 5, *Top placement*), and a new entry in the design review covers the change.

The top's worst estimated path at this run was the reset input to the AXI4-Lite ready outputs, bounded by one core period in the first constraints. Internal register paths met by 24 ps or more.
