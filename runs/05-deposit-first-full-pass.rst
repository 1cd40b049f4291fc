Partition first full pass
=========================

This run took ``deposit`` from its placed database (run 3) through the clock tree, global and detailed routing, fill and GDS, wrote the views of the routed partition, and ran the whole sign-off on it (``signoff run signoff/deposit.toml -j 4``). From the clock tree on, the slow and fast corners are timed in one session with the long-life derates. The aim was to see every class of violation at full size, not to close them, and the run does not close: the floorplan leaves too few tracks around the bank columns.

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - wall time
   * - clock tree, repair, trunk rules
     - ``deposit-cts``
     - 21 to 25 s
   * - global route, repair on global routes, detailed route, fill
     - ``deposit-route``
     - 4 min 20 s (repair 3 min 4 s, detailed route 53 s)
   * - GDS
     - ``deposit-gds``
     - 8 s
   * - routed abstract and three timing views
     - ``deposit-abstract-routed``
     - 10 s
   * - sign-off
     - 
     - 15 min 32 s to 16 min 9 s

Clock tree
----------

The tree has 311 buffers in six levels from the clock pin at the middle of the south edge, with trunk wires estimated on M5 and a skew bound of 30 ps. The builder put every clock pin of the nine banks on a BUFx16f leaf of its own inside the register tree, so the banks are clocked with their flops and need no tree of their own. The sign-off command's notes on closing (``signoff help closing``) suggest taking the macro clock pins off the net before the tree and hanging them on the register tree after it. We tried that first, on the register leaf nearest to each pin. Each bank clock pin loads 25 fF, so two of them on one leaf slowed that leaf's registers badly:

.. list-table::
   :header-rows: 1

   * - after the tree and its repair, estimated wires
     - pins on the nearest register leaf
     - builder's own leaves (kept)
   * - clock arrival at SS, banks and registers (ps)
     - mean 276 and 213, registers up to 281
     - mean 213 and 216, registers up to 225
   * - largest slew at a clock pin (ps)
     - 196
     - 38
   * - hold buffers
     - 4,884
     - 2,916
   * - setup WNS at SS (ps)
     - -13.9
     - +14.5
   * - hold WNS at FF (ps)
     - +8.1
     - +8.4
   * - utilization
     - 72.3%
     - 71.0%

With the kept tree, the register clock pins arrive at a mean of 216 ps at SS (209 to 225 ps) and 129 ps at FF (125 to 136 ps), all within 38 ps of slew. 103 clock nets that drive no register or bank got a rule of double width and spacing on M5 and M6.

Routing
-------

Global routing found 51% of the die over capacity, up to 303%, around the 16.2 um channel between the second and third bank columns::

    [WARNING GRT-1285] 3565 nets must cross the edge of the area from (64.4, 31.9) to (81.5, 99.9) um,
    but at these settings the router counts 2557 tracks across it, so the route can't finish.

The banks close M1 to M4 over 67 um of the core's height, so everything that runs from the columns in the west to the banks and the drain in the east crosses the bank columns on M5 and M6, or passes south of them. Repair on the global routes then met 1,548 slew violations from detoured nets. It added 8,199 buffers for slew and 3,566 for setup and hold, took setup at SS from -109.6 to -62.6 ps, raised utilization from 71.0% to 77.5% and made the overflow worse (55% of the die, up to 354%). The detailed router stopped after two starts at 205,138 violations, and the repair on extracted wires then did nothing. The router's own count by kind:

.. list-table::
   :header-rows: 1

   * - kind
     - violations
   * - short (M6 46,012, M5 19,089, M2 15,975)
     - 108,849
   * - end-of-line keep-out
     - 43,668
   * - cut spacing
     - 21,134
   * - end-of-line spacing
     - 16,726
   * - metal spacing
     - 8,840
   * - corner spacing
     - 3,386
   * - cut short
     - 2,534

Of sign-off's 67,371 router markers, 39% lie between x = 60 and 80 um (the channel) and 24% between 30 and 50 um (in front of the first bank column). The 103 trunk nets keep 3,090 of their 3,438 um of wire on M5 and M6. The rest is pin access and detours on M2 to M4. Their rule is not realised, though: the global router set it aside on 24 congested trunk nets, and the detailed router wrote 3,106 um of the double-width wire as taper, without the rule's spacing.

Sign-off
--------

``SIGNOFF OPEN``: every failing item stands in ``signoff/pending``. The first whole run ran against a change of the top's RTL that the testbench did not yet follow, and failed ``axi_reset`` and, from the all-ones start of gatesim, an assertion of the ghost unit. Once the testbench's longer wait in the AXI reset run and the ghost unit's reset change were committed, a second whole run on the same layout gave the figures below. The layout figures of the two runs are identical, and of the function checks only the ``sparse`` run fails, as it does at the top.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, size, structure, crossings, placement, macros, grid, equiv, rtl, power, corners, parasitics, sdc, constrained, exceptions
     - pass
     - 57,292 cells placed, 77.5% utilization; power 36.5 mW at TT (banks 17.0 mW)
   * - bench
     - open
     - ``sparse`` only
   * - coverage, mutants
     - open
     - cannot run while ``sparse`` fails
   * - gatesim
     - open
     - ``sparse`` on both netlists; the other 20 runs pass
   * - routing
     - open
     - 67,371 router markers in 32 rules and layers, 102,692 shorts in the trace, no open
   * - drc
     - open
     - 7,645 markers in 7 rules on 36 of 130 windows (M4.S.2 2,372, V5.S.1-2-3 2,363, M5.S.2 1,533)
   * - lvs
     - open
     - 356 shorts, VDD to VSS among them; no open, every port labelled
   * - ir
     - open
     - VDD 0.862%, VSS 0.569%, against 0.5%
   * - slack
     - open
     - setup SS -16.6 ps (6 endpoints), FF +135.5 ps; hold SS -63.6 ps (97), TT -59.0 ps (164), FF -55.1 ps (381)
   * - clocks
     - open
     - port skew 78.5 ps at SS against 47.6 ps; clock slew 94.3 ps at TT against 50 ps; latency 246 ps at SS, skew 96 ps
   * - electrical
     - open
     - 726 pins over 90 ps of slew at SS (worst 319 ps); 133 ports without a buffer
   * - record
     - open
     - ``runs/signoff.csv`` has no row for ``deposit``
   * - antenna, frozen, rebuilt, levels, goals, faults
     - not applicable
     - ASAP7 has no antenna rules

The timing misses follow from the routing. The worst setup path starts at a drain input register whose leaf buffer drives a detoured net, 106 ps for one stage::

    11   17.4336    0.0410    0.1061    0.3260 ^ clkbuf_leaf_10__04594_/Y (BUFx8_ASAP7_75t_L)
                    0.0428    0.0048    0.3308 ^ u_drain_in_buffer.out_data[224]$_DFF_P_/CLK

The same late leaves put the drain input registers 79 ps after the mean arrival, which is the port skew, and leave their ``drain_in_data`` inputs 64 ps short of hold. The spread of register clock arrivals at SS grew from 16 ps at the tree to 93 ps after routing. The largest drop, 6.0 mV on VDD, is at a clock leaf buffer by the north edge beside the fourth bank column, and the largest on VSS, 4.0 mV, in the channel by the north edge.

Open and unchecked
------------------

- The floorplan has to give the east half more tracks before routing can close, for example banks turned so that their pin edges face the data flow, or wider channels. Every layout figure above rests on a route that did not finish.
- 133 ports reach logic with no buffer, because the placement flow puts no buffer on the ports.
- The IR drop is more than the partition's share of 0.5% and is measured on an unfinished route.
- DRC ran on 36 of the die's 130 windows. LVS traces metal to the cells' pins and extracts no device. The register file is a black box with its LEF pins, and every figure that touches it rests on its typical view and is an estimate.
- No timing repair was made on extracted wires, and the routed views in ``build/deposit/routed`` describe this unfinished layout. The top still reads the views of the placed partition.
- Each failing item is listed in ``signoff/pending``, together with the two rows of the ``sparse`` run that stood in ``tb/pending``.
