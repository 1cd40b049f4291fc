Bank pins, clock trunk and the configuration's way
==================================================

Runs 95 to 101 started from the layouts of runs 83 and 94, rebuilt on a new machine from commit bcbafdf to the same results (the top's route again left 1,466 router violations, the partition's 1,717). They took out the cause of the partition's router markers, gave the top the clock trunk of the plan, moved the committed configuration off the horizontal channel, and added two steps to the ECO stage. Trials ran in scratch folders at six to eight threads; the runs are the flow at eight.

Bank pins and the tracks across them (run 95)
---------------------------------------------

Of the partition's 1,659 markers in the layout tool's check of run 83's route, 1,272 were on M4, and all of these lay at four of the nine banks, along their pin edges. A bank's signal pins are 24 nm squares on M4 at the bank's edge, and its M4 supply stripes begin 24 nm further in. The marked wires were the M4 landings of vias that reach a pin from M5 (or M3), for example net ``_04018_`` at (101.532, 1.452) um, whose landing runs 24 nm into the bank and meets the corner of a VDD stripe. Where a vertical track crosses the pin column near its outer edge, the router takes that track; where none does, or one crosses near the inner edge, it reaches the pin on M4 from outside. The nine banks of run 83 sorted exactly by that rule:

.. list-table::
   :header-rows: 1

   * - bank origin (um), orientation
     - tracks crossing the pins (nm from the outer edge)
     - markers at its pins
   * - 37.350 MY, 76.970 MY, 101.530 R0 (two)
     - M5 at 2, M3 at 1, M5 at 2
     - yes
   * - 1.080 MY, 28.990 R0, 65.260 R0, 68.610 R0, 73.620 MY
     - M5 at 20, M5 at 14, M3 at 7 from the inner edge, M3 at 9 from the inner edge, none
     - none

Each group of abutting banks now moves a few nm along its row until no M3 or M5 track crosses its pins within 15 nm of the outer edge (``flow/bank_tracks.tcl``, in the floorplan of both levels): two groups of the north row by -26 nm each and the two of the south row by -46 and -26 nm; the top's eastern ghost column by -13 nm. The partition's route then ended with no router violation, and the sign-off command passed routing, DRC and LVS for the first time (no marker, no deck marker, no short). Its figures: setup -4.5 ps at SS on one endpoint, hold +8.1 ps at FF, and 68 pins over the 90 ps slew limit, all on the scan enable's tree.

The scan enable under case analysis (run 96)
--------------------------------------------

The constraints hold ``scan_en`` at 0, and under that case analysis the layout tool computes no slew on its tree, so no repair saw the 68 pins (201 ps at worst). The ECO stage now repairs with the enable free and sets the case again afterwards. The tool then saw 84 pins over its limits and mended them in its first round. Sign-off: 26 checks passed, electrical passes, setup -0.9 ps on one endpoint.

The last setup miss of the partition (run 97)
---------------------------------------------

The miss is the enable of the drain output skid buffer's main clock gate: ``drain_out_ready`` enters 571 ps after the mean clock arrival that its budget counts from, and the gate is clocked 130 ps before the registers, as its gated tree needs. The path ended in two buffers in a row with one load each (``load_slew59363`` BUFx6f, 28 ps, and ``load_slew63394`` BUFx12f, 26 ps). The layout tool's repair undid its rounds there for too little gain, also with only unbuffering and sizing allowed, and also at high effort (trials). The ECO stage now takes the second of such a pair out on every path that still fails and routes the changed nets again: the flow's slack went from -8.0 to +7.8 ps with no router marker. The whole sign-off, run with ``--record``, gave ``SIGNOFF PASS deposit``, 28 checks passed, the first level of the project signed off; its figures stand in ``runs/signoff.csv``:

::

    pass setup/func/SS: 0.015066 ns (at least 0), drain_out_ready to u_drain_out_buffer.u_main_gate.u_icg/ENA
    pass hold/func/SS: 0.024068 ns (at least 0)
    pass slew/func/SS: 0 pins over; worst load_slew64758/A 0.0881 ns (at most 0.09)
    pass port_skew/func/SS/clk: 0.0087778 ns (at most 0.0476)
    pass drop/VDD: 0.24871 % (at most 0.5); drop/VSS: 0.22157 %
    pass rules: 0 violations; shorts: 0 shorts; deck: ran 258 rules
    SIGNOFF PASS deposit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is +8.1 ps at its worst corner, FF; power 33.8 mW; 437,929 um of signal wire.

The clock trunk (trials, runs 98 to 101)
----------------------------------------

Run 94's tree ran from the root to the east band's edge and back west over the partitions on single nets of 220 and 277 um; balanced to 23 ps on estimates, it spread over 104 to 136 ps routed. ``flow/clock_trunk.tcl`` now builds the plan's trunk: a root buffer at the clock port, repeaters up the vertical channel to the crossing, and from there along the horizontal channel a buffer at each column's partition clock pins and repeaters to the channel's mouths at both bands, no two trunk cells more than 60 um apart. The tree builder then makes each band's tree from its tap.

.. list-table::
   :header-rows: 1

   * - trial on run 94's placement
     - flops' arrival spread at SS (estimates)
   * - run 94's tree
     - 22.6 ps
   * - trunk, taps given to the builder as nets (``-clk_nets``)
     - 192.9 ps: each gated net is built apart, and 66 clock gates are not balanced against their branches
   * - trunk, each band tap the source of a clock of its own while the builder runs
     - 19.0 ps

The partitions' registers come 208 ps (the slow view's insertion delay) after their clock pins. The branches are then balanced by delay buffers ahead of each tap's buffer: 5 to 6 of them, leaving the four branches within 11 to 21 ps. On run 94's placement the trunk ended global routing with 247 and 106 gcell edges short before and after repair, against 241 and 76 for run 94's tree: the trunk's wires are not what crowds the channel.

The configuration's way (runs 98 to 100)
----------------------------------------

Run 98 (trunk, a buffer on every port, run 95's partition) ended global routing with 471 and 1,072 edges short, and detailed routing stopped at 14,640 violations, nearly all in the horizontal channel west of the crossing. The nets that cross the channel at x = 130 um were traced through their buffers to the registers and ports that they join: 469 of 663 ran from the working configuration in the west band to the ghost unit's frame copy in the east band (355 of 509 in run 94), beside 133 of the particle buses for which the channel is there. Both ends of the configuration had been placed at the channel's height. The plan gives the configuration the north band; regions now hold the working configuration and the frame copy at the north ends of their bands (``flow/greywacke_regions.tcl``). Run 99 then ended global routing with 0 and 1 edges short, the channel was free of markers, and the route left 4,921 violations, 4,000 of them in a blob of the ghost unit's logic west of the ghost banks (312 to 342 um, 150 to 176 um), where global routes had asked for 144% of the tracks.

Run 100 lowered the top's placement density from 0.70 to 0.60 and sized the east units' region for 32% instead of 40%. Global routes ended with 0 edges short and 12,596 tracks over 115% (28,545 in run 99), and detailed routing ended with no violation. The flow's figures on the routed, extracted layout: setup -8.3 ps at SS, hold +27.7 ps at SS and +8.3 ps at FF, the flops' arrivals spread over 35.5 ps at SS (95.2 ps in run 98), one clock pin at 57 ps of slew. Its ECO stage was not run, since the partition changed under it (run 97).

Run 101, whole top
------------------

The flow of run 100 on run 97's partition, at eight threads: the trunk's branches within 14 ps of each other (six delay buffers), global routes with 0 gcell edges short, detailed routing with no violation, and the ECO stage's repair with the scan enable free took the pins over the layout tool's limits from 215 to 77; it found no repeater pair on a failing path. The whole sign-off:

::

    pass setup/func/SS 0.022218 ns, hold/func/SS 0.025231 ns, hold/func/FF 0.007567 ns (from the timing reports)
    FAIL  lvs, slack, clocks, routing: only their pending rows, which nothing fails any more
    fail slew/func/SS: 3 pins over; worst load_slew120445/A 0.3131 ns (at most 0.09)
    fail drop/VDD: 2.0093 % (at most 2), 14.1 mV at u_deposit3 (219.501, 56.88)
    fail drop/VSS: 4.3766 % (at most 2), 30.6 mV at u_deposit2 (96.573, 57.264)
    FAIL  drc: only its pending row; the deck ran on 190 of the die's 950 windows
    SIGNOFF FAIL greywacke (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, levels; open: ir, electrical, record

The six failed checks fail only on their pending rows, which were then removed; the verdict with the new rows would be open on ir, electrical and record, but the whole sign-off was not run again.

The three slew pins are one net: an INVx1 (``_32063_``) drives 70 um of wire to two buffers on the core reset's way, where ``rst_n`` is gated by ``test_mode``. Flat timing (``make flat-timing``) misses by 5.9 ps at SS from ``u_deposit0/u_drain.read_start_bank[2]`` to ``scan_out[3]``; hold is +24.6 ps at SS and +8.1 ps at FF flat.

The IR drop is read from sign-off's voltage and current files: each partition's current enters the top's grid at the middle of each of its M6 pin stripes, a column at the partition's centre x. The VDD bump columns stand 2.3 and 5.2 um from the west and east partitions' columns, the VSS columns 11.6 to 17.7 um, so VSS current runs 12 to 18 um further along the M8 straps (1.6 um wide, 0.25 ohm/um) before it reaches an M9 strap under a bump. With the M8 and M9 straps widened to 2.8 um in a copy of run 101's DEF, ``signoff run --only ir`` read VDD 1.78% (pass) and VSS 3.18% (trial). The grid is not changed yet.

Not checked
-----------

- The marker maps, the channel crossings and the bank track table come from short scripts that read the router's reports and the DEF; they are not part of the project.
- Runs 98 to 100 were judged by the layout tool's own figures; only runs 95, 96, 97 and 101 went through the sign-off command.
