Noise cures, bump sources and channels
======================================

Run 89 left the top at -278.0 ps of setup, -96.0 ps of hold, 6,843 router markers and 6.46% of IR drop. Runs 90 to 94 found three causes that lay in the flow and its inputs rather than in the floorplan, and judged one more attempt at the partition's bank pins. Trials ran in scratch copies of the repository at four threads; run 94 is the flow at eight.

Buffers against crosstalk (runs 90 and 92)
------------------------------------------

At the top, repair on global routes of run 89 took the worst setup slack from -190.2 to -514.6 ps and hold from -3.4 to -219.6 ps before timing repair won part of it back. The path of run 89's setup miss, from ``u_working_config.box_lo[202]`` to ``u_ghost_formatter.frame_box_lo[202]``, ran through 29 buffers, most of them BUFx2 and BUFx3, about 10 um apart: 0.91 ns of data delay for some 300 um. The layout tool's messages at that repair name the cause: it buffers nets that it judges open to crosstalk, nets into or over hardened blocks (RSZ-9972, 1,585 nets) and nets that neighbours could throw (RSZ-9976), besides the slew and capacitance repairs (997 and 505 nets). Sign-off times without crosstalk, and no limit asks for these buffers. The layout tool's own setting for them is off from run 90 on, at every stage (``tools/layout_tool.tcl``).

.. list-table::
   :header-rows: 1

   * - figure (layout tool, SS unless named)
     - run 89
     - run 90 (cures off)
   * - placed WNS
     - -30.0 ps
     - +28.9 ps
   * - buffers of repair on global routes
     - 8,511 in 8,202 nets
     - 6,151 in 6,052 nets
   * - after repair on global routes: setup, hold SS, hold FF
     - -514.6, -219.6, -217.7 ps
     - -121.9, -93.1, -79.0 ps
   * - gcell edges short after repair
     - 115
     - 0
   * - routed: router markers
     - 5,710 (6,843 in sign-off)
     - 1,837
   * - routed: setup, hold SS, hold FF
     - -353.7, -81.4, -92.6 ps
     - -68.2, -118.1, -104.0 ps

The partition is unchanged by the setting: its repairs had made no such buffers, and the rebuilt partition of run 94 is run 83's layout to the byte (the DEF's content matches).

Run 90's routed hold misses are port paths into the ingress skid, whose clock came 185 ps after the mean arrival that the port budgets count from. The tree there runs from the root at the south edge up to (225, 117) um, back to (156, 201) and down to (34, 132): single nets of 220 and 277 um on M6 and M7 between the tree's own levels, where the tree was balanced to 25 ps on estimates and spread 136 ps once routed. The layout tool's own repair of a routed tree (run 92) changed 570 clock cells and connections in its one round, spread the flops over 169 ps, and was undone by the tool; it is not in the flow. The tree's topology is the open item: the plan's trunk up the vertical channel and along the horizontal channel was not built by hand in this session.

Bump sources (run 91)
---------------------

Sign-off's IR drop at the top feeds the grid at the points that ``signoff/greywacke.sources.toml`` names. That file had been written once, for the first outline, and its bumps covered 294 x 185 um of today's 373 x 249 um die: the north-east corner, with the ghost banks, had no bump within 70 um, which is where run 89 read 6.46% on VSS. The file is now written from the routed DEF by ``make greywacke-sources`` and held to it by ``make greywacke-sources-check`` in the own checks, which failed on the old copy and passes on run 94. ``signoff run --only ir`` on run 89's layout with the die's bumps (run 91):

.. list-table::
   :header-rows: 1

   * - rail
     - old sources (run 89)
     - the die's sources (run 91)
   * - VDD
     - 3.60%
     - 1.97%
   * - VSS
     - 6.46% at ghost bank 3
     - 4.31%, 30.2 mV at ``u_deposit2`` (96.6, 57.3) um

VSS now drops about twice as far as VDD everywhere, 10 to 30 mV against 1 to 14 mV, also in the west band, although both rails have the same straps (26 M6 pin shapes each at the partitions, 1,771 and 1,821 vias between M6 and M7, 216 and 228 between M8 and M9) and 162 source points each. The cause was not found in this session.

Top channels (run 94)
---------------------

The own floorplan check had failed on channels of 12.01 and 12.26 um: the outline rounds to whole sites and rows, and the north row was placed down from the core's top. The east column and the north row now start on the track at or below one channel from the west column and the south row, read back after placement: 11.958 and 11.976 um, with 12.300 um of north band.

Bank pins on their tracks (run 93)
----------------------------------

A fourth attempt at the partition's router markers at the banks' pin edges. The banks' signal pins are 24 nm squares on M4, and the origin that the macro placer gives a bank leaves each pin centre 9 nm from an M4 track of the technology LEF. Moving every bank up 39 nm to put the centres on those tracks stopped detailed routing at once: 1,653 pins had no access point (DRT-0073), since the router's tracks are those that the macro placer aligns the pins with. The placer's origin stays.

Run 94, whole top
-----------------

The flow with the three changes, at eight threads, on run 83's partition (rebuilt by the same flow to the same DEF). Global routes ended 241 gcell edges short before repair and 76 after it, and detailed routing left 1,466 violations after its rounds, so the ECO stage again repaired nothing (RCX-0943). The whole sign-off gives SIGNOFF OPEN, 21 checks passed, every failing item listed in ``signoff/pending``; open: routing, ir, drc, lvs, slack, clocks, electrical, levels, record.

::

    fail output_setup/func/SS: -0.14777 ns, u_deposit0/scan_out[1] to scan_out[1]; 3 of 317 endpoints miss
    fail setup/func/SS: -0.13095 ns, u_working_config.box_lo[69]$_DFFE_PP_/QN to u_ghost_formatter.frame_box_lo[69]$_DFF_P_/D; 33 of 21663 endpoints miss
    fail hold/func/FF: -0.057081 ns, in_data[58] to u_ingress_buffer.out_data[58]$_DFF_P_/D; 543 of 21658 endpoints miss
    fail port_skew/func/SS/clk: 0.061983 ns (at most 0.0476), u_ingress_buffer.out_data[62]$_DFF_P_/CLK at 0.4808, mean 0.4188
    fail drop/VSS: 4.3203 % (at most 2), 30.2 mV at u_deposit2 (96.573, 57.264)
    fail shorts: 169 shorts

.. list-table::
   :header-rows: 1

   * - figure
     - run 89
     - run 94
   * - checks passed (sign-off)
     - 16, SIGNOFF FAIL
     - 21, SIGNOFF OPEN
   * - setup at SS, inside and at ports
     - -278.0 ps (254 endpoints)
     - -131.0 ps (33), -147.8 ps at a scan output
   * - setup at FF
     - -38.1 ps
     - +0.5 ps
   * - hold at SS and FF
     - -74.6 ps, -96.0 ps
     - -61.3 ps, -57.1 ps
   * - port skew at SS
     - 102.6 ps
     - 62.0 ps
   * - clock slew at TT
     - 210 ps
     - 44.8 ps
   * - data pins over 90 ps at SS
     - 612
     - 839, worst 748 ps
   * - routing markers (sign-off), of them shorts
     - 6,843, 1,157 traced
     - 1,671, 391
   * - deck markers
     - 1,068 in 8 rules
     - 233 in 8 rules
   * - LVS shorts
     - 437
     - 169
   * - IR drop VDD, VSS
     - 3.60%, 6.46% (old sources)
     - 1.97%, 4.32%
   * - flat timing: setup SS and FF, hold SS and FF (func)
     - -300.9, -32.8, -42.4, -80.6 ps
     - -149.1, +19.4, -41.8, -41.6 ps
   * - own floorplan check
     - fails on the channels
     - passes

More data pins miss the slew limit than in run 89, most of them by far (up to 748 ps) at buffers on the nets that the route leaves shorted or detoured in the west band and by the ghost banks; they were not traced one by one. ``make handoff`` rebuilt every view from a clean clone of commit 6e6ea63 in 29.6 minutes (all read-back checks pass), and ``make signoff`` from that clone gave the verdicts and figures of runs 83 and 94 (SIGNOFF OPEN at both levels; 20 checks passed at the top, where the lock comparison does not run outside the working build; 105.8 minutes), with every own check passing but the IR split.

Not checked
-----------

- Runs 90 to 93 were judged by the layout tool's own figures; only runs 91 (IR drop alone) and 94 went through the sign-off command.
- The marker maps are binned counts of the router's reports, read by short scripts that are not part of the project.
