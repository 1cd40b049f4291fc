Integration of greywacke-cae
============================

greywacke-cae is placed on the chip as a hard block, eight times. Each copy is the top level ``greywacke`` with its four partitions ``deposit`` and 40 register-file macros inside, fed from its own microbumps over M9, clocked by ``clk`` and by ``axi_clk`` divided from it, and built for the long-life grade of 1.05 GHz at SS, 0.63 V and 100 C. These notes give what the chip team needs to place and connect a copy. The ports and records are in *Interface of greywacke-cae*, and the budgets behind them in *greywacke-cae specification*.

The latest release is 1.6 (commit cbcf754). A chip integrates the latest release. Earlier releases are kept so that make rebuilds them.

Release 1.6 adds ECO 5 to release 1.5 (*ECO 5: clock transitions within the clock-path limit*): every clock-path pin of the top is within the constraints' 50 ps limit on clock paths, which the tops of releases 1.1 to 1.5 break at SS and TT at the ends of the roots behind the top's clock gates. Its ports, outline, partitions, constraints, RTL and function are those of release 1.5; clock cells are swapped to SLVT or a larger size, five roots get a level of buffers under them, and hold cells are added on paths from the partitions' drain ports. It gave SIGNOFF PASS at both levels in its release run (run 121). Its top keeps release 1.5's figures, except setup +12.3 ps at SS and hold +1.4 ps at FF at sign-off, +1.6 ps of setup at SS and +5.5 ps of hold at FF in flat timing, 10.5% SLVT, and the clock arrival at its flops (Clocks). Its top's views are in ``build/eco5/handoff/`` after ``make handoff`` (with the skew budget in the functional SDC), and the partition's views are release 1.1's.

Release 1.5 adds ECO 4 to release 1.4 (*ECO 4: one register decides each commit*): a write to ``CONTROL`` commits whole or not at all whenever ``axi_rst_n`` falls, one ``axi_clk`` edge after the edge that raises its response (Resets). Its ports, outline, partitions and constraints are those of release 1.4, with one flop and three gates added, and the flop joins an ``axi_clk`` leaf. It gave SIGNOFF PASS at both levels in its release run (run 118). Its top's views are in ``build/eco4/handoff/`` after ``make handoff`` (with the skew budget in the functional SDC), and the partition's views are release 1.1's. Its top keeps release 1.4's figures, except setup +10.1 ps at SS at sign-off and +0.4 ps in flat timing.

Release 1.4 adds ECO 3 to release 1.3 (*ECO 3: no commit from a write whose response the AXI reset drops*): a write to ``CONTROL`` whose response ``axi_rst_n`` drops makes no commit, but a fall less than 531 ps before the response edge can leave the commit made in part. Its ports, outline, partitions, clock tree and constraints are those of release 1.3, with one gate added. It gave SIGNOFF PASS at both levels in its release run (run 116). Its top's views are in ``build/eco3/handoff/`` after ``make handoff`` (with the skew budget in the functional SDC), and the partition's views are release 1.1's. Its top keeps release 1.3's figures.

Release 1.3 (commit e4e6cce) adds ECO 2 to release 1.2 (*ECO 2: FRAME_DONE through a core reset, and the clock pin skew budget*): ``FRAME_DONE`` is kept through a core reset asserted in the cycle after a frame-end record's transfer, and the functional constraints carry the skew budget between the clock pins (Clocks). Its ports, outline, partitions and clock tree are those of release 1.2, with one buffer added. It gave SIGNOFF PASS at both levels in its release run (run 114). Its top's views are in ``build/eco2/handoff/`` after ``make handoff`` (with the budget in the functional SDC), and the partition's views are release 1.1's. Its top keeps release 1.2's figures except hold at FF at sign-off, +2.6 ps on a crossing under the budget.

Release 1.2 (commit 88fb24e) adds ECO 1, which answers SLVERR for unlisted register addresses (*ECO 1: SLVERR for unlisted register addresses*). Its outline, pins, partitions and every start cell are those of release 1.1, and only ``s_axi_bresp[1]`` and ``s_axi_rresp[1]`` change at the ports. Its release run (run 112) rebuilt release 1.1's layouts byte for byte from a clean clone, applied the ECO, and gave SIGNOFF PASS at both levels and for the ECO's top (``greywacke-eco1``), with every own check passing on both tops. Its top keeps release 1.1's figures below except where *ECO 1 signed off, and release 1.2* gives its own: setup +9.3 ps at SS and hold +5.8 ps at FF at sign-off, and the response ports' slack.

Release 1.1 (commit f4b831b) is the engine on which the ECOs are made. Its release run (run 110) rebuilt the partition to run 97's layout and the top to run 107's, byte for byte, and gave SIGNOFF PASS at both levels with every own check passing, so the figures below, which name runs 97 and 107, are release 1.1's. ``make handoff`` prints the outline of each level and its pins on each edge, and writes a pin list with the edge, layer and centre of every pin.

Outline and pins
----------------

The engine is a rectangle of about 1.5:1. Run 107 measures 373.1 x 248.9 um (1.50:1), with partitions of 110.97 x 111.24 um (run 97). The die is the block's boundary.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - edge
     - layer
     - pins
     - ports and position
   * - west
     - M4
     - 146
     - ``in_valid``, ``in_ready``, ``in_data``, spread over the whole height of the edge, and the ``scan_in`` and ``scan_out`` bits 0 to 3 and 8 to 11 (the chains of ``u_deposit0`` and ``u_deposit2``) in the horizontal channel's mouth
   * - east
     - M4
     - 260
     - ``out_*``, together over 60 um of the edge centred on the horizontal channel, below the ghost banks
   * - north
     - M5
     - 114
     - ``s_axi_*``, ``axi_clk`` and ``axi_rst_n``, above the west band, where the AXI4-Lite block sits
   * - south
     - M5
     - 28
     - ``clk`` at the middle of the vertical channel between the partitions, and ``rst_n``, ``scan_en``, ``test_mode`` and the ``scan_in`` and ``scan_out`` bits 4 to 7 and 12 to 19 in the channel's mouth (11.96 um wide)
   * - top face
     - M9
     - 
     - ``VDD`` and ``VSS`` as the straps under the bumps (the straps of the run's grid)

The pin counts follow from the ports and do not change with the floorplan. Positions do, and the pin list of ``make handoff`` gives them.

Clocks
------

``clk`` is the core clock, 952 ps. ``axi_clk`` is made from ``clk`` by the chip's clock generator, divided by two, and rises with every other rising edge of ``clk``. Only the AXI4-Lite register block runs on it. The constraints declare ``axi_clk`` as a clock generated from the ``clk`` pin, so the two domains are timed together and the crossings between them have no synchronizer. The chip must therefore deliver both clocks to the engine's pins in phase: ``axi_clk`` must reach its pin within 20 ps of ``clk``, early or late, at every corner. The functional constraints carry that budget as uncertainty between the two clocks, in both directions, so sign-off times the crossings with it and the hand-off SDC holds it. In release 1.6 the worst crossing keeps 1.4 ps of hold at FF at sign-off (run 121) and 8.5 ps in flat timing (run 122), so the budget cannot grow without hold delay on the crossings (*ECO 2: FRAME_DONE through a core reset, and the clock pin skew budget*). Releases 1.3 to 1.6 carry the budget. The constraints of releases 1.1 and 1.2 give the two pins no skew, and release 1.2's top meets the same budget in flat timing.

Inside the engine, ``axi_clk`` is delayed at its pin until it reaches the register block together with ``clk`` at the working configuration. Every port budget counts from the mean clock arrival at the engine's own registers. The chip's registers at the engine's ports must be clocked at that arrival, so the engine's clock pins are reached earlier than those registers by the engine's insertion delay. The summary of ECO 5's stage (``make eco5-layout``, ``eco_summary.txt``) gives it. On release 1.6's top (run 121) the mean arrival at the top's flops is 385.8 ps at SS and 241.6 ps at FF, with a spread of 43.5 ps and 36.2 ps, in the layout tool's timing.

Port budgets
------------

All delays are in ps, relative to the mean clock arrival at the engine's registers. The chip owns the rest of the period on each path. Minimum delays are 0. The chip must hold each input until the clock edge reaches the engine's registers, and each output keeps its value until that edge.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 18 30

   * - ports
     - clock
     - input delay, max
     - output delay, max
     - note
   * - ``in_*``
     - ``clk``
     - 620
     - 620
     - particle stream, west edge
   * - ``out_*``
     - ``clk``
     - 430
     - 430
     - drain to the mesh buffer, east edge
   * - ``s_axi_*``
     - ``axi_clk``
     - 952
     - 952
     - half of the 1904 ps period
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 476
     - 476
     - half the period in ``func``
   * - every port in ``shift``
     - ``clk``, ``axi_clk``
     - 2500
     - 2500
     - half of the 5 ns shift period

Every input is budgeted for an LVT ``BUFx4`` driving it, and every output for 4 fF of load, which is about 20 um of wire at 0.17 fF/um and one buffer input. The chip's driver of each input should therefore be at least as strong as a ``BUFx4``, and its first gate behind each output should stand within about 20 um of the pin.

``rst_n`` and ``axi_rst_n`` are asynchronous inputs with no hold requirement. Inside the engine their assertion reaches every synchronous reset within four core periods (3,808 ps), and each ready or valid output within one core period past that output's own delay (1,572 ps to ``in_ready``, 1,382 ps to the ``out_*`` outputs, 1,904 ps to the AXI4-Lite outputs), all counted from the pin without clock latency.

Resets
------

Each reset is asserted asynchronously and released inside the engine through a two-stage synchronizer of its own domain, so the chip may release them in any order and at any time. Any low pulse on either pin acts at once, so the chip must drive both free of glitches and hold each for its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - reset
     - minimum length
     - use
   * - both together
     - 4 ``axi_clk`` cycles, overlapping
     - at power-on, because only this clears the committed configuration
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - aborts the frame in progress and cuts a record short, so the mesh buffer is reset with it
   * - ``axi_rst_n`` alone
     - 4 ``axi_clk`` cycles
     - clears the shadow registers and ``FRAME_DONE`` and keeps the committed configuration

After ``rst_n`` is released, the engine clears its banks within 160 cycles and holds ``in_ready`` low until it is done, and ``STATUS.READY`` tells software the same. Neither reset alone creates a commit or a frame event. The effects are listed in *Interface of greywacke-cae*, Resets.

A write to ``CONTROL`` commits whole or not at all, whenever ``axi_rst_n`` falls. One register decides the commit at the ``axi_clk`` edge that raises the write response, and the committed configuration and the commit toggle load from it together at the next edge. *Interface of greywacke-cae* (Registers) gives the rule, and the short window after the deciding edge in which the commit does not follow ``s_axi_bvalid``. ``axi_rst_n`` needs no timing against either clock.

The mesh buffer
---------------

The mesh buffer behind ``out_*`` must take every record as *Interface of greywacke-cae*, Output records gives it:

- Add every data lane into its store at the cell that the record names, with 32-bit wrap-around. The result of a frame is what the store holds after the frame's end record.
- Read cell addresses as signed. Level-local cells run from -1 to 511, because a footprint reaches one cell past the mesh on each side. Tile headers give the signed address of the tile's first interior cell, and scatter lanes carry signed 10-bit x, y and z, with bit 31 set on a used lane.
- Add every beat, including a beat index that arrives twice. A tile may come as several tile records, each later one starting at the beat where the one before was cut short, and the cut record ends in a zero beat.
- Add values that name the same cell more than once, in one scatter record or in several. A restricted parent arrives as two shares, and a scatter value may be zero.
- Take records in any order within a frame. Every record of a frame comes before its end record, and no record of the next frame comes before it.
- Accept ``out_ready`` low at any time. The engine holds ``out_valid`` and the data until the transfer.

A tile record holds zero in every halo cell. Halo, restriction and mirror values reach the mesh buffer only in scatter records.

Power
-----

Each rail is fed from microbumps over M9, a bump every 40 um in both directions. The VSS array sits half a pitch (20 um) from the VDD array in both directions, and each bump is a 15 um pad. The first VDD column stands over the westmost M9 VDD strap that leaves room for a pad (x = 8 um), and the centres of the first row 20 um above the south edge. Only pads that lie wholly on the die count, 54 a rail. The engine's M8 and M9 straps are 2 um wide, with the rails alternating every 4 um, so a strap of each bump's own rail runs through the middle of the bump in both directions; the chip's bump grid must keep that position. ``make greywacke-sources`` writes the sign-off's source points from the routed layout by these rules, three on the M9 strap under each pad.

The static drop budget counts from the bumps, where sign-off holds each rail at its nominal voltage. The chip's own drop ahead of the bumps is not part of it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - share
     - budget
     - at 0.63 V
     - measured
   * - inside a partition
     - 0.5%
     - 3.2 mV
     - VDD 0.249%, VSS 0.222% (run 97)
   * - the top, from the bumps to the partitions' pins and the top's cells
     - 2.0%
     - 12.6 mV
     - VDD 1.59%, VSS 1.72% (run 107)
   * - both together, each rail
     - 2.5%
     - 15.8 mV
     - VDD 1.84%, VSS 1.95% (``ir_split``, runs 97 and 107)

The expected power density is about 2 W/mm2.

Placement on the chip
---------------------

The engine needs its whole outline on every layer. Its rows and rails use M1 and M2, its signals M2 to M7, and its power mesh M8 and M9 up to the bumps. The chip must place no cell inside the outline, route no wire across it, and run none of its own power straps over it. The engine's M9 straps connect only to its bumps.

Outside the outline the specification asks for no halo. The chip must leave room along each pin edge for its routing to the pins on M4 and M5, and for its own buffers next to the pins, since the port budgets assume a ``BUFx4`` at each input and about 20 um of wire at each output. The west and east edges carry 146 and 260 pins, so those two edges need the widest routing room.

Test
----

In functional operation ``scan_en`` and ``test_mode`` are held low. In ``shift`` the tester holds both high for the whole shift and drives ``clk`` and ``axi_clk`` from one source, in phase, at 200 MHz. ``scan_en`` opens every clock gate, and ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``axi_rst_n`` act directly. Only shift is constrained. The specification defines no capture mode, and no timing figure covers one.

The engine has 20 chains, kept inside each level and stitched by placement, so their lengths move with the floorplan. ``make greywacke-scan`` traces each chain's length and inversion from the placed netlist and shifts a pattern through it. A chain may invert, since the kit's scan flops have only an inverted output and repair puts inverters on some chains, so the tester takes each chain's inversion from that trace.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - clock
     - length in flops
   * - 0 to 15
     - four in each partition, ``u_deposit0`` first
     - ``clk``
     - 1,003 to 1,004 (run 97)
   * - 16 to 18
     - the top
     - ``clk``
     - 3,031, 3,032 and 3,032 (run 107)
   * - 19
     - the top's register block
     - ``axi_clk``
     - 1,137 from release 1.5, with ECO 4's decider (run 117)

Hand-off views
--------------

``make handoff`` writes the views of each routed level and reads every view back: the LEF and Liberty by the layout tool, the GDS by KLayout, and each netlist with its SPEF and SDCs by the timer. A missing or unreadable view fails the target.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - content
   * - ``deposit.lef``
     - abstract of the routed partition, every layer that it uses blocked over the whole die
   * - ``deposit_ss.lib``, ``deposit_tt.lib``, ``deposit_ff.lib``
     - timing views of the routed partition with its extracted wires, each corner written in a session of its own from constraints without driving cells, so that no driver's delay is counted into the arcs
   * - ``LEVEL.gds``
     - the routed level. The top's holds the four partitions merged under their own cell names. The register-file macros stay black boxes, since the kit has no layout for them.
   * - ``LEVEL.v``
     - the routed netlist of the level, with the partitions as instances of ``deposit`` in the top's
   * - ``greywacke_hier.v``
     - the top's netlist with the partition's module, the whole hierarchy
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the routed level
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - each mode's constraints, written by the layout tool against the routed layout, in ps and fF
   * - ``LEVEL_pins.txt``
     - the die size, and each pin's edge, layer and centre in um

The kit has one set of RC rules, and the flow extracts each level once and times every corner on that extraction. The three SPEF files of a level are therefore one file under three names. A chip flow that scales wire RC by corner must apply its own factors.

The hand-off holds no abstract or timing view of the engine itself yet. Until it does, the chip's floorplan takes the outline and pins from the pin list and the GDS.

Timing at end of life
---------------------

``make eol-timing`` times the hand-off views at the long-life grade, in both modes, each level alone and the top flat with the partitions' netlists and parasitics. Setup is checked at SS, and hold at SS and FF. Each report states the derates, uncertainty and libraries in force and lists the worst paths of each path group. The figures below are on run 97's partition and run 107's top.

.. list-table::
   :header-rows: 1
   :widths: 20 10 20 25 25

   * - level
     - mode
     - setup WNS at SS, ps
     - hold WNS at SS, ps
     - hold WNS at FF, ps
   * - ``deposit``
     - ``func``
     - +8.4
     - +24.6
     - +8.3
   * - ``greywacke``
     - ``func``
     - -2.6
     - +25.5
     - +6.9
   * - flat
     - ``func``
     - +1.1
     - +22.6
     - +7.0
   * - ``deposit``
     - ``shift``
     - +1,627.6
     - +24.6
     - +8.3
   * - ``greywacke``
     - ``shift``
     - +1,765.6
     - +25.5
     - +6.9
   * - flat
     - ``shift``
     - +1,765.6
     - +22.6
     - +7.0

The top's miss alone is at ``scan_out[7]``, which sign-off passes at +55.4 ps and flat timing passes too. The hand-off SDC names a register of the ghost unit as the budget's reference, but the reference is not the cause: with sign-off's reference and parasitics the layout tool's timer still gives -2.7 ps. That timer captures an output budget at the reference register's early clock arrival (351.8 ps at SS, with 17.2 ps of pessimism removed), and sign-off's timer at its late arrival (427.0 ps). The budget counts from the register's mean arrival, midway between the two (389.4 ps), where the path has +17.7 ps by hand calculation. A chip team's timer may take either side, so every output budget of the top is read with that spread in mind.

``make clock-report`` lists every clock net of each level upstream of the leaf buffers by layer, against M5 and M6 in the partition and M6 and M7 at the top, and the largest transitions at SS, TT and FF on the hand-off views. On run 97's partition every trunk stays on its layers, and the largest transitions at SS are 48.0 ps on a clock pin and 88.1 ps on data, none over its limit. On run 107's top every trunk stays on its layers too. Its largest data transition at SS is 89.8 ps, and on clock pins it reads 57.9 ps at SS (62 pins over 50 ps, at leaf buffers behind clock gates), 50.7 ps at TT (one pin) and 49.0 ps at FF. These break the constraints' 50 ps limit on clock paths, which the sign-off command's electrical check does not judge; its clocks check judges the registers' clock pins at TT, where the worst is at 32.0 ps. The tops of releases 1.1 to 1.5 keep these misses. Release 1.6's top (ECO 5) has every clock-path pin within 46 ps at SS and FF on its own extraction (``make eco5-clock-slew-check``, *ECO 5: clock transitions within the clock-path limit*); ``make clock-report`` has not been run on its views.

Estimates
---------

The register-file macros have only a typical timing view, which every corner reads with a late derate of 1.224 and an early derate of 0.855 in place of slow and fast views. The slack of every path that starts or ends at a macro is therefore an estimate, at every corner, in the partitions' grid banks and in the top's ghost banks alike.

The macro's own power figures are placeholders, so power and static drop count exactly 1.8 mW a macro. The power density of about 2 W/mm2 and every drop figure above are estimates for that reason. The port arcs of the partition's timing views start and end at flip-flops, because every partition port has a register on both sides, so they do not rest on the macro's view.
