Top clock tree and first route
==============================

The top had not been taken past placement. With the redesigned ghost unit (30,184 cells in synthesis) it places at 87% of the core, 77 points of which are the partitions' outlines, with a placed WNS of +34.8 to +54.5 ps at SS. These trials took it through the clock tree and into routing, each from the placed database of the one before, and found four faults of the flow and one of the floorplan.

Clock tree
----------

The first tree spread the flops' clock arrivals over 372 ps at SS, with clock slews up to 276 ps at registers, 66.8 mm of clock wire, and hold misses of 268 ns in total. Sorting the flops by place and arrival showed the east band's flops at 430 to 612 ps and the west band's at 445 to 483 ps, with the register block on ``axi_clk`` at 204 ps.

.. list-table::
   :header-rows: 1

   * - cause
     - change
     - flops' spread at SS
     - largest clock slew
   * - none (first tree)
     - 
     - 372 ps
     - 270.6 ps
   * - the clock gates' ``ICGx1`` drove each gated tree's root buffer at 155 ps slew; ``axi_clk`` had its own tree, 260 ps ahead of ``clk``
     - clock gates sized to ``ICGx4`` before the tree; buffers at the ``axi_clk`` port until its registers are within one buffer of ``clk`` at the working configuration (eight buffers)
     - 129 ps
     - 309.9 ps
   * - the east band's placement region closed its box to every cell outside it, the tree's buffers included, so the leaf buffers of 5,000 flops stood in the channel at x 263 to 279 um
     - the regions are released before the tree
     - 25 ps
     - 38.9 ps

The partitions' clock pins then arrive at 123 to 145 ps, ahead of the top's flops (333 to 353 ps) by about the partitions' own insertion delay, as the plan has it.

Repair behind the tree
----------------------

The stock sequence of slew repair, timing repair and slew repair again ruined the tree it followed: slew repair took 15,257 to 48,204 nets as meeting their limits too narrowly for what routing may add, inserted 44,000 to 95,000 buffers, filled the core to 95 to 97%, and left clock slews of 691 to 1,348 ps. Only 111 pins broke the slew limit after placement. The top now leaves slew and load repair to the repair on extracted wires (``tree_repair_limits``). Behind the tree, timing repair alone then gives setup -98.8 ps at SS (TNS -0.49 ns, worst from the last scan flop of ``u_deposit0`` to the ``scan_out[2]`` port), hold +20.4 ps at SS and +8.0 ps at FF, at 88% of the core (run 70).

Scan chains
-----------

Global routing of the first trials overflowed by hundreds of thousands of gcell edges. Of the 3,594 nets crossing x = 90 um, where only the horizontal channel is open, 2,894 were scan connections: the chains ran in bands from west to east, as in the partition, so every band's chain went from the west band to the east band round the partitions and back. The top's bands now run from south to north (``scan_band_axis x``), and 6 scan nets cross there.

Routing
-------

Global routing still ends far short. On run 70, 38% of the die asks for more than detailed routing can fill, 177,767 gcell edges are short, and the worst gcell is at 2,414% next to the east partitions' east edges. The final report of one trial gives the reason by layer:

::

    Layer         Resource        Demand        Usage (%)
    M2              644842        321503           49.86%
    M3              900569        780271           86.64%
    M4              686126        345133           50.30%
    M5              666621        594212           89.14%
    M6              474452        234347           49.39%
    M7             1616807        648048           40.08%

The vertical layers are full in the bands, while the horizontal layers are half used. The placed top's nets span 1,135 mm in y against 406 mm in x; in the bands (82 um of width, 212 um high) M3, M5 and M7 together offer about 1,110 mm of vertical track. Most of the vertical length lies in nets driven by repair buffers, 578 mm in the east band alone: the east band's units, 6,400 um2 of cells and 5,100 of the ghost unit's registers, spread over the band's full height, and so do their long nets. Wider bands and 12 um channels (west 20 um, east 60 um) changed little (174,092 edges short), so the next step is the east units' placement, not the outline.

Detailed routing
----------------

Run 70 took the flow to GDS. Detailed routing gives up after its first pass, since 83,860 nets meet in far more places than its rounds can part:

::

    [WARNING DRT-9910] 901242 violations are left after 0 rounds; this layout does not close.
    Violations left: 311389 Short on M7, 83029 DeadEnd, 76711 Short on M6, 73208 Short on M5,
    49716 Short on M3, 32119 Lef58EolKeepOut on M6, 26998 Lef58EolKeepOut on M5, ...

The top now stops detailed routing after 20 minutes and runs no repair on the extracted wires, which would route again on top of it (``route_time_limit``, ``routed_repair``). Its sign-off was stopped after three faults of the run's own making had shown:

- The crossing check found the raw ``axi_rst_n`` reaching 1,070 registers of the register block. Synthesis builds the reset synchronizer's test bypass, ``test_mode ? reset_n_in : second``, as an AO222 with the consensus term ``reset_n_in & second``, so with ``test_mode`` held low the raw reset still reaches the logic behind it. Keeping the bypass as a net of its own (run 71) kept the net but not the mux, and was taken out again. The fault stays open; the bypass needs a gate that synthesis keeps, such as the kit's AO22 and inverter behind the wrapper.
- The GDS merge looked for the partition's abstract LEF relative to the DEF's folder, did not find it, and drew each partition as a dummy macro without a size, so the mirrored south partitions stood one partition height too low. LEF paths are now absolute, and a missing LEF stops the merge.
- The structure check listed 18 inputs that the design does not read and 4 constant outputs, each explained by the interface specification; they are now listed in the configuration with their reasons.

Run 71 is run 70 with these changes. Its route gives up at 800,502 violations, and the whole sign-off ran on it. The partition is drawn in the top's GDS at its places, but its via cells carried the top's names and were merged with the top's, so LVS found the partition not drawn as in its own GDS; the merge now renames a block's own cells (not yet run through the sign-off).

Sign-off of run 71
------------------

The whole sign-off ran on run 71 (``signoff run signoff/greywacke.toml -j 4``, 56 minutes) and gave ``SIGNOFF FAIL``: 14 checks pass (lock, placement, size, structure, design, grid, macros, equiv, rtl, coverage, bench, gatesim, mutants, goals).

::

    FAIL  crossings    fail reset/rst_n: axi_rst_n to u_register_block.address_held: stage 1 of 2 ...
    FAIL  routing      fail opens: 2569 of 65025 signal nets open; 108,569 router markers
    FAIL  drc          40,987 markers (M5.S.2 8,080, M4.S.2 5,198, ...); gds/cells: deposit is not drawn as in its library
    FAIL  lvs          the connections were not traced, since the cells differ
    ERROR slack        [ERROR STA-1670] parasitics/SS.spef line 1040045, syntax error

The sign-off's extraction of the unfinished route wrote a D_NET with an empty ``*CONN`` section, for a net from ``u_deposit1``'s ``drain_out_data[71]`` to two hold buffers, and its timer stopped there, so slack, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, power and IR did not run. This stands in ``signoff/pending`` as a fault of the command, with flat timing in its place.

.. list-table::
   :header-rows: 1

   * - figure
     - run 71
   * - placed WNS at SS (ideal clocks)
     - +63.1 ps
   * - flow's timing on extracted wires, setup / hold at SS
     - -74.8 ps / -37.5 ps
   * - flow's timing, hold at FF
     - -26.2 ps
   * - flat timing, setup and hold at SS (``make flat-timing``)
     - -56.8 ps (TNS -3.38 ns) and -37.5 ps
   * - flat timing, setup and hold at FF
     - +99.8 ps and -26.2 ps (TNS -1.51 ns)
   * - clock spread at SS among the top's flops, largest clock slew
     - 97.7 ps, 85.0 ps (the flow's report)
   * - router violations / markers
     - 800,502 / 108,569, and 2,569 open nets
   * - drc markers
     - 40,987
   * - SLVT share, utilization (``make layout-figures``)
     - 22.1% of cells; 87.7% of the core, 54.3% of the core outside the partitions and banks
   * - clock layer check (``make clock-layers``)
     - fails on 3 trunk nets left short or unrouted
   * - scan shift (``make greywacke-scan``)
     - pass, 20 chains of 1,003 to 3,032 flops

The GDS was then merged again with the partition's own cells renamed, and ``signoff run --only lvs,drc -j 8`` ran on it: the partition now stands in the top's GDS as in its own, and LVS traces the unfinished route to 95 shorts (VDD to VSS among them) and 2,465 of 65,027 nets open.

Not run or not known: the top's IR drop and so the IR split between the levels (``scripts/ir_split.py`` fails for want of it). Run 71 was built with the kept bypass net in the reset synchronizer, which was then taken out again, so the repository now builds the top without it.

Run 73
------

A low ``reset_n_in`` clears both stages of the synchronizer at once, so the bypass ``test_mode ? reset_n_in : second`` equals ``second | (test_mode & reset_n_in)`` in every mode. Written so, it synthesizes without a consensus term: the raw reset meets only the two stages' clears and gates that have ``test_mode`` as an input. Run 73 is run 71 with that RTL change, through GDS, and ``signoff run --only structure,crossings,equiv,rtl,placement,lvs -j 8`` passes structure, placement, equiv, rtl and the crossing check (its only failure was the pending row of the old fault, since removed). LVS traces 143 shorts and 2,405 of 82,414 nets open on its route. Its route gives up at 825,635 violations; the layout tool's own timing gives setup -130.9 ps at SS and hold -36.1 ps at SS and -60.3 ps at FF, on that unfinished route. The whole sign-off was not run again on run 73.
