Top placement
=============

Runs 4 to 11 placed ``greywacke`` around four copies of the placed partition, read by its abstract and slow-corner view, at the slow corner with the long-life derates and ideal clocks. Each run changed one thing that the paths of the run before pointed to.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - slew violations
     - placed utilization
   * - 4
     - plan's bands, 18 and 20 um
     - -8,561
     - -14,200
     - thousands
     - 97.8%
   * - 5
     - bands 22 and 34 um, partition 0.80 high
     - -2,733
     - -4,012
     - 19,387
     - 98%
   * - 6
     - reset assertion bounded to four periods
     - -2,162
     - -3,797
     - 10,827
     - 98%
   * - 7
     - repair stops at 94% of the core
     - -2,131
     - -3,371
     - 16,638
     - 94%
   * - 8
     - soft blockages over both channels
     - -1,872
     - -611
     - 117
     - 94%
   * - 9
     - RTL: landing registers in the drain merge, ghost pick and decode re-pipelined
     - -460
     - -227
     - 238
     - 94%
   * - 10
     - global placement density 0.85 instead of 0.60
     - -616
     - -211
     - 260
     - 94%
   * - 11
     - density back at 0.60 (run 9 again)
     - -460
     - -227
     - 238
     - 94%

The partitions take 77% of the core, so the utilization figures are over the whole core. The top's own cells fill about half of the bands and channels.

Runs 4 to 6. In the plan's bands, the 37,700 cells of the top filled the rows, and repair added about 19,000 buffers on paths that missed by nanoseconds. Two causes stood out. The reset ports were bounded to one core period to every synchronous reset behind the synchronizers' clear pins, a tree to 9,000 flops across the die:

::

    Startpoint: rst_n (input port)
    Endpoint: u_ghost_formatter.u_formatter.frame_count[22]$_DFFE_PP_
    -1096.5   slack (VIOLATED)

Every reset is held for eight core cycles, so that path is now bounded to four periods, and the ready and valid ports keep their bound of one period inside the die (*greywacke-cae specification*, Clocks and resets). The top also needed its bands widened (review entry R13).

Runs 7 and 8. With repair capped, the slew violations showed where the cells were: weak full adders of the drain merge at (77, 107) um, in the horizontal channel, driving loads in the vertical channel at (148, 186) um, 900 ps of slew. The placer had spread band logic into the channels. Soft blockages over the channels keep it in the bands while repair may still put repeaters there, and the slew violations fell from 16,638 to 117.

Run 9. The worst paths of run 8 were RTL faults. The drain merge added the two chains straight from the partitions' output pins (-1,872 ps from ``u_deposit1/drain_out_data[131]``), although every partition port is meant to land in a register. The ghost unit had about 20 gates between its pick and decode stages, because decode's advance depended on the pick's slot state. Both are fixed, with landing skid buffers and a registered handshake, and the top grew to 44,047 cells and 11,141 registers.

Run 10 tested whether denser packing shortens the wires; it made WNS worse, and the density went back.

Where run 9 stands. The remaining misses are wires, not depth. The worst path has about ten gates and twenty repeaters:

::

    Startpoint: u_ghost_formatter.u_ghost.u_decode.inside_z[11]$_DFF_P_
    Endpoint: u_ghost_formatter.u_ghost.u_decode.staged_pair_children[9]$_DFFE_PP_
    -460   slack (VIOLATED)

The same holds for the landing buffers' select nets (``u_drain_merge.u_north_landing.skid_valid`` to 257 data bits, -416 ps), the pick's ``pass_ready`` to its lane registers (-457 ps) and the lane adds after the landing registers (-433 ps). The east band is 34 um wide and 212 um tall, and the ghost unit's wide beat registers spread along its height. The next step is physical: placement regions for the drain merge and the ghost unit at the middle of the east band, landing registers placed at the partitions' pins with one more register before the adds, and buffer trees on the wide enables. The SLVT share at the top is 42.8%, over the limit of 35%, because repair uses SLVT freely.

Not run at the top: clock tree, routing, the partition's routed views, and every check after placement.
