greywacke-cae specification
===========================

greywacke-cae is a triangular-shaped-cloud (TSC) charge assignment engine for a particle-mesh accelerator. It takes a sorted particle stream, deposits each particle's 3 x 3 x 3 footprint on the finest of two mesh levels that contains it, and sends finished charge tiles and halo sums to the Poisson solver's mesh buffer. The chip carries eight engines. We close the engine on ASAP7 at the long-life grade, with a 1.05 GHz core clock at SS, 0.63 V, 100 C.

The ports, the record formats and the register map are in *Interface of greywacke-cae*. This note gives the rules that decide every output value, the structure that implements them, and the budgets behind the floorplan, the clocks and the power grid.

Structure
---------

The engine is a top level, ``greywacke``, and four hardened copies of one partition, ``deposit`` (``u_deposit0`` north-west, ``u_deposit1`` north-east, ``u_deposit2`` south-west, ``u_deposit3`` south-east).

- The top holds the ingress skid buffer, the level router, the AXI4-Lite register block, the drain merge, the ghost unit with four ghost banks and the drain formatter.
- Each partition holds the weight unit, ``COLUMNS`` multiplier columns, the rotation, nine grid banks with their accumulators, and the drain.

All four partitions accumulate the same open tile. The router deals the open tile's particles to them round robin, skipping a partition that has no credit, and the partitions' copies of the tile are summed on the way out. Every sum is 32-bit addition modulo 2^32, so the result does not depend on which partition took a particle or in what order.

``COLUMNS`` is 9. A particle then takes three cycles in its partition, one z-plane a cycle, and the four partitions together take one particle a cycle. The architects accept 3 to 9, and the plan allows 3, 7, 8 and 9, the values at which a particle's ceil(27/``COLUMNS``) cycles meet the rated throughput. The released RTL builds 9 only, and stops at elaboration at 3, 7 and 8: at 7 and 8 one cycle's products span two z-planes and meet in one bank, which this design does not arbitrate, and 3 was not built. This is a limitation of releases 1.1 and 1.2.

Particles and levels
--------------------

Positions are unsigned Q20.12 in coarse-cell units. For each axis a,

- the coarse cell is i_a = floor(p_a) - ``ORIGIN_a`` and the coarse fraction is bits 11:2 of p_a,
- the particle lies on the mesh when 0 <= i_a <= 510 on every axis, and is dropped otherwise.

Patch *p* contains the particle when ``BOX_LO(p)_a`` <= i_a < ``BOX_HI(p)_a`` on every axis and its ``ENABLE`` bit is set. The lowest such *p* wins. Software must not let enabled boxes overlap. A disabled box contains no particle and takes no part, whatever bounds it holds.

- A particle in no patch is on level 0 (coarse), patch 0, at cell c = i, with fraction F = bits 11:2 of p.
- A particle in patch *p* is on level 1 (fine), patch *p*, at cell c_a = 2 (i_a - ``FINE_OFFSET_a``) + bit 11 of p_a, with fraction F = bits 10:1 of p_a. It is dropped unless 0 <= c_a <= 510 on every axis.

Level-local cells are therefore 0 to 510 on both levels, and a footprint reaches cells -1 to 511. The fine level's cell 0 lies at the low corner of coarse level-local cell ``FINE_OFFSET``. Software keeps every box inside the fine range, that is ``FINE_OFFSET_a`` <= ``BOX_LO_a`` and ``BOX_HI_a`` - ``FINE_OFFSET_a`` <= 255.

A frame-end marker (tag bit 7) deposits nothing. It closes the open tile and ends the frame.

Weights and deposits
--------------------

All values below are integers. ``>>`` is a shift that rounds toward minus infinity, for signed values too.

For each axis, from the 10-bit fraction F,

- w(+1) = (F^2 + 16) >> 5
- w(-1) = ((1024 - F)^2 + 16) >> 5
- w(0) = 65536 - w(+1) - w(-1)

Each weight is an unsigned fraction of 2^16, and the three weights of an axis sum to exactly 2^16. They are the quadratic TSC weights 0.5 (1 - f)^2, 0.75 - (f - 0.5)^2 and 0.5 f^2 for the cell that holds the particle and its two neighbours.

With charge q (signed 24-bit) and i, j, k in {-1, 0, +1},

- wxy(i, j) = (wx(i) wy(j) + 2^15) >> 16, at most 36,864, unsigned 16-bit
- wzq(k) = (wz(k) q + 2^15) >> 16, signed 24-bit
- d(i, j, k) = (wxy(i, j) wzq(k) + 2^15) >> 16, signed 24-bit, for every (i, j, k) other than (0, 0, 0)
- d(0, 0, 0) = q minus the sum of the other 26

The particle adds d(i, j, k) to cell (c_x + i, c_y + j, c_z + k) of its level and patch. The 27 deposits sum exactly to q. Cells are signed 32-bit and every addition wraps modulo 2^32. Software scales charges so that each cell's final sum lies within 32 bits. Intermediate overflow then does no harm, because addition modulo 2^32 is exact.

Conservation and the levels
---------------------------

The result of a frame is, for each level, patch and cell, the sum of all values that the frame's records carry for that cell. It is defined by three contributions. Every one is a sum of integers, so it is exact and linear, and a tile drained in several parts gives the same result as one drain.

Deposit
    Each particle's 27 deposits on its own level and patch.

Restriction
    Every deposit on the fine level, into any cell of patch *p*, interior or not, is also added to the coarse parent cell of level 0, patch 0. The parent of fine cell c is (c_a >> 1) + ``FINE_OFFSET_a`` on each axis.

Mirror
    The ghost shell of patch *p* is the set of fine cells c with 2 (``BOX_LO_a`` - ``FINE_OFFSET_a``) - 1 <= c_a <= 2 (``BOX_HI_a`` - ``FINE_OFFSET_a``) on every axis and outside the box's fine range, [2 (``BOX_LO_a`` - ``FINE_OFFSET_a``), 2 (``BOX_HI_a`` - ``FINE_OFFSET_a``)), on at least one axis. Every deposit of a coarse particle is also added, unchanged, to each shell cell of each enabled patch whose parent is the deposit's cell. A coarse cell on a face of the expanded box has four such children, on an edge two and at a corner one.

So the coarse level holds the whole frame's charge: its sum over all cells equals the sum of all particle charges. The fine level of patch *p* holds the charge of its own particles, and its shell also holds a copy of the coarse charge around the patch as the solver's boundary values. The copy is a mirror, not a share, because no integer share of a coarse cell among its children is both exact and linear. Mirrors are made only from coarse particles' deposits, never from restricted charge, so nothing is counted twice.

The boxes, origins and offsets that decide a frame's levels, restriction and mirrors are those of the commit in force for the frame, as *Interface of greywacke-cae* (Registers) defines it. They stay in force until the frame's end record has been sent.

Tiles
-----

A tile is 10 x 10 x 14 interior cells of one level and patch. The tile of cell c is (floor(c_x / 10), floor(c_y / 10), floor(c_z / 14)), and its first interior cell is 10 t_x, 10 t_y, 14 t_z. The tile key is the level, the patch and the three tile indices. The router splits each coordinate with a reciprocal multiply: floor(c / 10) is (205 c) >> 11 and floor(c / 14) is (293 c) >> 12, both exact for 0 <= c <= 510.

A tile is held with a halo of one cell on every side, 12 x 12 x 16 cells, at tile-local positions lx = c_x - 10 t_x + 1 and so on. A particle whose cell lies in the tile deposits only inside that block.

Grid banks
~~~~~~~~~~

Each partition has nine banks, one for each (lx mod 3, ly mod 3), numbered b = (lx mod 3) + 3 (ly mod 3). A 64-bit word holds the cells at an even lz (bits 31:0) and the next odd lz (bits 63:32). The word address is a = 16 floor(lz / 2) + 4 floor(ly / 3) + floor(lx / 3), so a bank covers 4 x 4 x 8 words, all 128 of its words. The nine cells of one z-plane of a footprint always fall in nine different banks.

Drain order
~~~~~~~~~~~

The drain reads the words in the order w = 9a + b, four words a beat, so beat *n* holds words 4n to 4n + 3 and lane *s* the half (s mod 2) of word 4n + floor(s/2). One tile is 1152 words and 288 beats. This order is z-major: a beat never holds a word of a later z-pair before every word of the earlier ones.

The drain is overlapped with the next tile. A drained word is written to zero in the cycle after its read, and then belongs to the next tile. A deposit of the next tile waits only while one of its words is at or beyond the drain pointer. The sorted stream fills the next tile in z order, so its first particles need the first two z-pairs, 288 words or 72 beats, before they go ahead.

Partition pipeline
~~~~~~~~~~~~~~~~~~

- Weights: w(-1), w(0) and w(+1) of the three axes from one squarer each, then wxy for the nine (i, j) and wzq for the three k, with each multiply split over two stages.
- Columns: column (i, j) forms d(i, j, k) for one plane k a cycle, in the order k = -1, +1, 0, over two stages. The second stage also makes the rotation on x.
- Remainder: the centre of plane 0 is formed from the sum of the other 26 products.
- Rotation: products go to bank ((c_x + i + 1 - 10 t_x) mod 3, ...) in two 3:1 stages, one on x and one on y.
- Accumulate: each bank reads the word, adds the product to its half, and writes it back. Read data, the forward mux, the 32-bit add and the write select close in one cycle. The forward mux takes the word written in the same cycle as the read (the macro's read of a word being written returns the old value), so back-to-back deposits to one word never stall.
- Drain: reads four words in a cycle that deposits leave free, adds the beat from ``drain_in`` and sends the sum on ``drain_out``.

Ghost unit and formatter
------------------------

The drain merge adds the chain of ``u_deposit1`` (north) and of ``u_deposit3`` (south) beat by beat, so one summed beat stream of each closed tile reaches the east band.

The formatter sends each tile's beats as a tile record, with every halo cell set to zero. The ghost unit is the only path for the rest. From each summed beat it takes

- every non-zero halo cell, for the tile's own level and patch,
- on the fine level, every non-zero cell, halo or interior, for its coarse parent (restriction),
- on the coarse level, every non-zero cell, halo or interior, for each shell cell of each enabled patch that it is the parent of (mirror).

Every beat that the formatter takes is also written to the four ghost banks, which hold a ring of 128 beats: word k of a beat goes to bank k at the beat's ring slot, so a beat needs exactly one write in each bank. The formatter takes a beat only while the ring has room. A processor behind the ring reads one word a cycle and turns it into values, each with its absolute cell address, so nothing in the ghost unit depends on the open tile record. A queue of tile contexts (level, patch, origin) goes with the ring. A tile is 288 beats and the ring 128, so at most two tiles have beats in it.

- Halo cells are sent as they come. Each halo cell appears exactly once in a tile's beats, so nothing needs summing.
- Mirror values are sent as they come, one for each shell child. A coarse tile is first scanned for the patches whose expanded box has a boundary cell in the block (about ten cycles). A word then takes one step for each such patch, and a second step when both of its cells have children in that patch's shell.
- Restriction is summed in a window of registers. Parent plane j of a fine tile (49 parents, tile-local px = (lx + 1) >> 1 and so on) gets the even cells of slab j and the odd cells of slab j - 1, so the window holds two parent rows (py mod 2) of seven slots for the even cells and for the odd cells of the slab being read. A slot is sent and restarted when the first child of its next parent arrives, which is the cell at the lowest lx and ly of that parent. Rows py and py - 2 are three cell rows apart and so in different 3-row blocks of the drain order, which makes every share complete when it is sent. The window is flushed after the last word of a fine tile (14 cycles), and the first children of rows 0 and 1 in slab 0 restart their slots without sending them. A parent thus arrives as two shares, 784 values a dense tile rather than 441, and the receiver adds them.

Three record builders gather these values into scatter records of up to seven cells: one for halo cells (the tile's level and patch), one for parents (level 0, patch 0) and one for shell children (level 1 and the patch). A builder hands its record to an outbox of two records when the record is full, when the next values would not fit or belong to another level or patch, and when the processor has no tile left. The hand-over takes place in the step that needs the room, so the step's values start the next record at once, and the processor waits only while the outbox is full. Every lane of a builder, every window slot pair, every outbox and queue entry and every candidate slot of the scan has a clock gate of its own, so that a held register needs no select in front of it.

Records never interleave, so while a tile record is open no scatter record can leave. The formatter cuts the open tile record once both outbox entries are full: it ends the record with one zero beat, sends the waiting scatter records, at most four once the tile's next beat is there, and opens the same tile again in a new tile record that starts at the waiting beat. It never cuts within the first 72 beats of a tile, which the next tile's deposits wait for, unless the ring is full, because then the waiting beat cannot be taken anyway. Between tile records a new tile opens ahead of waiting scatter records. A tile can therefore arrive as more than one tile record, and the receiver adds every beat, so the result is the same. Within a record the address of a parent assumes even tile origins, which the tile sizes of 10 and 14 give.

The processor needs 1,152 cycles for a tile, plus one step for each coarse word with shell children in both cells, the scan, the flush and the cycles in which the outbox is full. In the ``sparse`` run it takes 1,200 to 1,330 cycles for a tile and about 1,770 for the coarse tile beside patch 0, against about 1,470 cycles between tiles at one particle a cell, so the ring never fills there. A dense tile gives about 890 halo values, 784 parent shares on the fine level and up to about 850 shell children next to a patch, that is at most about 500 scatter beats beside the 289 beats of its tile records.

At a frame end the router holds the next frame's particles until the frame-end record has been sent. A commit made during the frame is loaded at that point, so the ghost unit never sees boxes of another frame.

Sort order
----------

The stream is best sorted by level, patch, tile (t_z, t_y, t_x) and then cell (z, y, x). Each change of tile key closes the open tile, so any other order gives the same result, only more slowly. A particle that is dropped changes nothing.

Latency and throughput
----------------------

From a transfer on the ``in_`` port to the first bank write of that particle, with no contention, the pipeline takes the following core cycles. The limit is 18.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - skid buffer
     - 1
   * - box compare and patch select
     - 2
   * - level-local conversion and tile split
     - 3
   * - router output and partition input registers
     - 2
   * - weights
     - 1
   * - weight products and rounding
     - 2
   * - column multiply, with the rotation on x
     - 2
   * - remainder
     - 1
   * - rotation on y and bank read
     - 1
   * - add and write
     - 1
   * - total
     - 16

The rated throughput is min(1, 4 ``COLUMNS`` / 27) particles a cycle, 1.0 at 9. A tile change costs the drain of the first 72 beats before the next tile's deposits start, about 75 cycles. The ghost unit adds almost nothing to this, because it keeps whole beats in its ring and holds the drain for scatter records only after the first 72 beats. At 8 particles per interior cell (11,200 particles a tile) that is 0.7%, so the sustained rate is about 0.993. At one particle per cell a tile takes 1,400 deposit cycles, so the rate is 1,400 / 1,475, about 0.95, over a long run. The bench's ``sparse`` run has four tiles and three tile changes, 5,600 / (5,600 + 3 x 75), about 0.96, and it measures 0.9620 (*Ghost unit redesign*).

Clocks and resets
-----------------

``clk`` is 952 ps in ``func`` and 5 ns in ``shift``. ``axi_clk`` is made from ``clk`` by the chip's clock generator, divided by two, and rises with every other rising edge of ``clk``. The constraints declare it as a clock generated from ``clk``, so the two domains are timed together and no crossing needs a synchronizer.

- Only the AXI4-Lite register block runs on ``axi_clk``. Configuration reaches the core as levels that are stable for many cycles.
- Events cross as toggles with an edge detector on the receiving side: the commit from the AXI block to the core, and the frame end from the core to the AXI block. A one-cycle core pulse can fall between two ``axi_clk`` edges and a one-cycle ``axi_clk`` pulse spans two core edges, so neither can cross as a pulse.
- A reset of one domain alone creates no event. The sending toggle of each crossing is cleared only when both resets are asserted, and while a domain is in reset its detectors copy the toggle that they watch.
- The committed configuration is copied from the shadows in the AXI domain. One register decides the commit at the edge that raises the response of a write to ``COMMIT``, and not where the AXI reset drops that response, and every committed register and the commit toggle take the copy from it at the next edge. It is cleared only when both resets are asserted. A core reset alone loads it again at release. An AXI reset alone leaves it and the core's copy unchanged.

Each reset is asserted asynchronously and released through a two-stage synchronizer of its own domain. Every ready and valid port is gated directly by its domain's synchronized reset, so no port accepts or offers a transfer from the moment a reset is asserted. Other registers use synchronous reset or none, so that every flip-flop maps to a plain D flip-flop with a scan twin. A clock gate is held open while its domain is in reset, so registers behind it see the reset. The partitions get a registered copy of the synchronized core reset.

The minimum reset lengths (*Interface of greywacke-cae*, Resets) cover the synchronizer's release, the registered copy to the partitions, the longest chain of synchronous resets and, for the AXI domain, two ``axi_clk`` edges for the clear of the committed configuration, which needs both resets seen together in that domain. ``rst_n`` needs 3 cycles for these and is given 8; ``axi_rst_n`` needs 3 ``axi_clk`` cycles and is given 4.

In ``shift`` the tester drives ``clk`` and ``axi_clk`` at 200 MHz with ``test_mode`` and ``scan_en`` high. Clock gates are opened by ``scan_en``, and the reset synchronizers are bypassed by ``test_mode``.

Floorplan
---------

Each partition is drawn at 54% starting utilization of its core, from its synthesized cells and banks: 28,324 cells and 6,387 um2 give a square core of 108.9 x 109.1 um, and an outline of 110.97 x 111.24 um (12,344 um2). A square partition gives the top wider bands within its aspect limit, and the partition's corridor more height for its west-to-east traffic than the first outline (121.6 x 97.7 um).

The top's bands follow from its content. It synthesizes to 30,184 cells of its own, well over the first estimate of 17,000, and about 10,200 of them are registers, most in the ghost unit and the drain merge:

- The four partitions sit in a 2 x 2 grid. The north row is placed R0 and the south row MX, so the two rows mirror about the horizontal channel.
- Channels between partitions are at most 12 um wide, the limit: the west column and the south row are placed first, and the east column and the north row start on the 48 nm track at or below 12 um from them, so the channels are 11.96 and 11.98 um and the north band takes what the outline's rounding leaves (12.30 um, run 94). They carry the particle buses of ``u_deposit1`` and ``u_deposit3`` and their repeaters, and soft placement blockages keep other logic out of them.
- The west band (40 um) holds the skid buffer, the router and the dispatch, with the AXI4-Lite block and the working configuration under the AXI pins. Its corner by the horizontal channel, where the particle buses of all four partitions and the configuration leave, is the worst place at global route. A band of 50 um relieved it there (run 86), but the east band of 87 um left beside it did not route (run 88).
- A north band (12 um, 12.30 um once the outline is rounded) above the north row carries the working configuration (467 bits of boxes, fine offset and enables, the core's copy that is loaded at a frame end) from the west band to the ghost unit. The horizontal channel has about 770 horizontal tracks, which the particle buses, the tile pushes and the configuration together overfilled (run 77).
- The east band (97 um) holds the drain merge, the ghost unit and the formatter. The four ghost banks stand in two columns of two against the east edge, just above the ``out_`` pins, with their pins facing west and a channel of rows between the columns. The ``out_`` pins are together on 60 um of the east edge, centred on the horizontal channel, between the two drain streams, which land at the corridor heights of ``u_deposit1`` (y 159 to 201 um) and ``u_deposit3`` (y 36 to 78 um).
- A placement region across the east band keeps the east units and the gates that feed only them together. It reaches down from the top of the ghost banks far enough to hold their synthesized cells at 40% beside the banks, about 110 um. A region over the whole band spread their registers over its 249 um, and then some 4,800 nets crossed the band's middle against about 5,000 vertical tracks (runs 78 and 79). Soft blockages over the rest of the band keep other logic from gathering round the region, and the region is released before the clock tree.
- The die is then 373.1 x 248.9 um, 1.50:1.
- Nothing of the top is placed over a partition. ``u_deposit0`` and ``u_deposit2`` take particles straight from the west band. Each drain hop crosses only the vertical channel, and two drain streams reach the east band.

Inside a partition the data flows west to east along a corridor of rows that crosses the whole core between the banks: particle pins and the weight unit on the west side, then the columns, the rotation and the drain. Six banks stand along the north edge, the outer two flush with the core's corners, and three in the south-east corner, in back-to-back pairs whose pin edges face channels of rows with their accumulators. The three north channels share what the banks leave, about 19.4 um each. With five banks north and four south the same core left 43% of its area over the router's capacity at global route, against none with six and three (run 75). A first floorplan with the banks in columns across the middle of the core left the west-to-east traffic too few tracks (*Partition first full pass*). Each pin channel leaves room for about five hold buffers per input. Banks sit flush with the core edge or with at least 14 um of rows beside them, so every row gets taps. ``drain_in`` pins are on the west edge and ``drain_out`` pins on the east edge at matching heights, both in the corridor. The clock pin is at the middle of the edge that faces the horizontal channel.

Clock and power
---------------

At the top, ``clk`` enters on the south edge at the foot of the vertical channel. Its trunk runs up the vertical channel on M7 to its crossing with the horizontal channel and along the horizontal channel on M6 to the four partition clock pins and the two bands. Inside a partition the trunk runs on M5 and M6. Every clock net upstream of the leaf buffers stays on those layers, apart from pin access. The clock tree gives those nets a rule of double width and spacing, but the layers' tables of widths have no double width (M5 allows 24 nm and then 120 nm and up, M6 and M7 32 nm and then 160 nm and up), so the router keeps every clock wire at its layer's least width. ``axi_clk`` enters on the north edge beside the AXI pins, and its insertion delay is matched to that of ``clk`` at the AXI block: buffers are added at its port until the mean arrival at the register block is within one buffer (about 20 ps at SS) of ``clk``'s at the working configuration, which takes the committed set across. The top's clock gates are the kit's ``ICGx4``; in release 1.6 the ghost slots' gates are at SLVT, five of them ``ICGx5`` (ECO 5). At the least width, the roots behind the gates left leaf buffers at the far ends of their columns, and a few trunk nets, over the 50 ps limit on clock paths at SS and TT; from release 1.6, ECO 5 brings every clock-path pin within it with lower threshold voltages, larger gates and a level of buffers under five roots (*ECO 5: clock transitions within the clock-path limit*). The partitions' clock pins are reached about their own insertion delay (200 to 300 ps at SS) before the top's flops, so that the registers on both sides of a partition port are clocked together.

M8 and M9 carry the top's power mesh and no signals. M7 straps bridge it to the partitions' M6 supply pins and to the bands. Each partition has M1 and M2 rails with M5 and M6 straps, and M5 straps cross its banks' M4 supply rails at 4.32 um. A row that ends at a bank's halo is fed only from the nearest M5 strap, up to a strap pitch away, so an M5 strap pair stands 0.3 um outside every bank edge that faces rows: a clock buffer at the end of such a row dropped 0.92% of VDD without them (run 62) and 0.25% with them (run 76). The top's own M5 and M6 straps are half as dense as the partition's, since its cells stand only in the bands and channels. The engine is fed from microbumps over M9, a bump every 40 um in both directions for each rail, the VSS array offset by half a pitch, so that bumps of opposite rails stand 20 to 28 um apart, each a 15 um pad. Sign-off names source points spread across each pad on the M9 straps under it, 162 for each rail over the 373 x 249 um die; ``make greywacke-sources`` writes them from the routed DEF, and the own checks fail where the committed list differs (the first list, written for an earlier outline, left the north-east corner without bumps).

The mesh on M8 and M9 is sized from the bump grid. Its straps are 2 um wide, the widest that the deck allows, and the rails alternate every 4 um, so each rail has a strap every 8 um in both directions. Since 40 um is five of those pitches and the VSS array stands 20 um (two and a half pitches) from the VDD array, a strap of each bump's own rail runs through the bump's middle in both directions, and the sign-off's middle source point of each pad lies on a crossing of two straps of its rail. Each partition's current enters the top along a column at the partition's centre, where its M6 pins meet the top's M7 straps. The first VDD column stands at x = 8 um, so those columns lie 8.6 and 11.4 um from the nearest bump columns of the two rails for the west partitions, and 11.5 and 8.5 um for the east ones. The first mesh, 1.6 um straps with each rail every 20 um, had no VSS strap under any VSS bump and dropped 4.38% on VSS and 2.01% on VDD at the top (run 101). On the same routed layout this mesh dropped 1.72% and 1.59% (trial on run 101), and run 107 measures the same, 1.72% on VSS and 1.59% on VDD, at the centres of ``u_deposit2`` and ``u_deposit3``.

The expected power density is about 2 W/mm2: 40 macros at the specification's estimate of 1.8 mW, plus the logic. The static drop limit of 2.5% per rail is shared out as 0.5% inside a partition and 2.0% at the top, because the drops of the two levels add. The register file's own Liberty power figures are placeholders, so power and drop are computed on a run-time copy of the view without its power groups, and each macro counts exactly 1.8 mW. Every figure that rests on that model is an estimate.

Port budgets
------------

Top ports are timed from the mean clock arrival at their registers, with the delays of the specification: 620 ps each way on the ingress (``in_*``), 430 ps each way on the drain (``out_*``), and half of ``axi_clk``'s period, 952 ps, each way on the AXI4-Lite group against ``axi_clk``. Scan ports get half of their clock's period. Minimum delays are 0. Every input is driven by an LVT ``BUFx4`` and every output carries 4 fF, about 20 um of wire at 0.17 fF/um and one buffer input.

The resets are asynchronous inputs. Their assertion reaches the synchronous resets through the synchronizers' clear pins within four core periods, because every reset is held for eight. The ready and valid ports that they gate fall within one core period. Their release is timed as an ordinary clocked path from each synchronizer's second stage.

Every partition port has a register on both sides of the boundary. The budget of a partition port is 60% of the period as input delay and 60% as output delay, so each partition keeps 0.4 T less 30 ps of uncertainty, 351 ps, on its own side. The top then has 0.2 T, 190 ps, for the wire between two pins. Two partitions that each meet their budgets therefore meet together on a hop, since 0.6 T + 0.6 T covers the period with the wire in it. The expected use is far below the budget: about 100 ps from a register to an output pin and 50 ps from an input pin to a register. The longest particle bus, about 150 um with repeaters, takes about 120 ps of the top's 190.

Timing grade
------------

The long-life grade is applied by our constraints at every corner and in both modes.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell derate, data and clock
     - late 1.113 (5% OCV times 6% end of life), early 0.95
   * - net derate
     - late 1.05, early 0.95
   * - register file macros (typical view only)
     - late 1.224 (adds the typical view's 10%), early 0.855
   * - uncertainty
     - setup 30 ps, hold 8 ps
   * - max transition
     - 90 ps on data nets, 50 ps on clock nets
   * - max fanout
     - 24

An early derate of 0.95 with a late one of 1.113 bounds both the fresh and the aged case, for setup and for hold, so the SS and FF runs check hold fresh and aged at once. LVT is the main library, and SLVT is held to 35% of cells.

Sign-off times these corners without crosstalk, and the flow's repairs follow it: they buffer for slew, capacitance, fanout and timing, and not for coupling between neighbouring wires. At the top, repair against coupling had put 8,511 buffers into 8,202 nets on global routes and cost 325 ps of setup (run 89 against run 90).

Test
----

Full scan, with chains kept inside each level: four in each partition, stitched by placement, and at the top three for the ``clk`` domain and one for ``axi_clk``. Chains follow the flops in bands 10 um wide, taken alternately one way and back: from west to east in a partition, and from south to north at the top, where a band from west to east would join the west and east bands round the partitions. No chain ends on a synchronizer's first stage. ``scan_en`` gets its own buffer tree.
