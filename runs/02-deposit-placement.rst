Partition placement
===================

Runs 2 and 3 took ``deposit`` from its netlist through the floorplan, power grid, scan flop swap, global placement, scan stitching, repair and detailed placement, at the slow corner with the long-life derates.

The core is drawn at 54% starting utilization from the synthesized cells and the nine banks. The banks stand in four columns of two against the north edge, back to back in pairs so that each pair's pin edges face a 16.2 um channel of rows, and one bank sits in the south-east corner. Every pin edge faces rows of logic, with room for about five hold buffers per input. Run 2 drew the core at 0.74 height over width; run 3 at 0.80, so that the top comes out at 1.5:1 once its bands were widened.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - core (um)
     - 125.8 x 93.4
     - 121.6 x 97.7
   * - placed utilization
     - 68.3%
     - 68.0%
   * - WNS / TNS (ps)
     - +37.9 / 0
     - +43.0 / 0
   * - hold, ideal clock (ps)
     - -8.0
     - -3.8
   * - slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - SLVT share of cells
     - 9%
     - 16.0%
   * - scan chains
     - 4 of about 1,004 flops
     - 4 of 1,003 to 1,004 flops

The longest placed path runs from a drain input register through the 32-bit lane add to the drain output register (860 ps of 898 ps allowed). Placement added 6,459 repair buffers and 10,359 repair inverters, many of them at the scan flops, whose only output is inverted.

Run 3 also found a fault of the flow: ``place_macro`` moves a macro up onto the 48 nm tracks of its pin layer, so banks flush with the north edge overhung the core by 12 nm. The flow's own check after global placement stopped the run on it::

    check: macro g_bank_row\[0\].g_bank\[0\].u_bank.u_regfile.u_macro reaches outside the core
    flow checks: 9 macros, 5 misses

The banks now start on the track below the edge. The same check first also reported every scan-in pin as unconstrained, because it ran before the chains were stitched; it now runs after stitching, where ``check_setup`` reports none.

The stitched netlist after global placement is proved equal to the RTL in functional mode, with ``scan_en`` held at 0 and the scan outputs left out, in 13 s. The floorplan check passes on run 3 (utilization, halos, rows beside banks, pin sides, drain pins at matching heights, clock pin centred, four chains of all 4,015 flops, signal layers up to M6).

Not run: clock tree, routing and anything measured on them. Hold is on ideal clocks and means little here.
