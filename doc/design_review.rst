Design review
=============

The plan was reviewed against the requirements before any RTL was written, by working concrete cases through it: area and pin counts, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second round took four more cases. Each finding below gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Runs are named as the testbench names them (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Each tile change stopped all four partitions for a whole drain of 288 beats. At one particle per interior cell (1,400 a tile) the sustained rate was 1400/1689 = 0.83, while a figure measured inside open tiles read 1.0.
     - Drain overlapped with the next tile behind a drain pointer; drained words are written to zero and belong to the next tile; the stream is sorted so the next tile needs only the first two z-pairs. The rate is measured over the whole workload, tile changes included.
     - ``workload`` (8 particles a cell, several tiles of both levels) and ``sparse`` (one a cell)
   * - R2
     - high
     - Halo charge had two owners: the partitions drained the halo and the receiver added it, and the ghost unit summed it as well. A particle at x = 39.7 with q = 1000 gave cell 40 twice its share.
     - Tile records carry zero in every halo cell; the ghost unit is the only path for halo values and sends each exactly once.
     - ``bounds`` (footprints across tile faces, edges and corners)
   * - R3
     - medium
     - Sharing a coarse cell among its fine children by floor and remainder is not linear: deposits of 1 and 2 drained together and drained apart gave different fine values.
     - Restriction adds each fine value to its parent; the mirror copies a coarse value unchanged into each shell child. Both are sums, so partial drains give the same result.
     - ``order`` (fine and coarse particles interleaved so one coarse tile drains several times, and shuffled)
   * - R4
     - low
     - ``COLUMNS`` of 4, 5 or 6 falls short of min(1, 4N/27), because a particle takes ceil(27/N) cycles.
     - Legal values are 3, 7, 8 and 9. This design builds 9 only and fails elaboration otherwise, because at 7 and 8 one cycle's products meet in one bank.
     - elaboration; ``workload`` figure against the rated figure (goal ``throughput_ratio``)
   * - R5
     - medium
     - Registers behind a clock gate whose enable resets to 0 never saw their synchronous reset, so a stale stage valid wrote a random product once the gate opened.
     - The clock gate wrapper is held open while its domain is in reset.
     - gate-level runs of the bench from random starts (sign-off ``gatesim``); four-state check after reset
   * - R6
     - medium
     - With asynchronous assertion into synchronous resets, ``in_ready`` stayed high for one edge after ``rst_n`` fell and a particle was lost; AXI ready and valid outputs did the same; a reset inside a record left the receiver waiting for ``out_last``.
     - Every ready and valid port is gated directly by its synchronized reset; records are framed by ``out_first``; a core reset aborts the frame and resets the mesh buffer with it.
     - ``core_reset``, ``axi_reset``, ``both_reset`` (reset asserted in each cycle of a transfer on each port)
   * - R7
     - medium
     - ``clk`` and ``axi_clk`` are synchronous, but a one-cycle core event can fall between two ``axi_clk`` edges, and a one-cycle AXI strobe spans two core edges and acts twice. Static timing passes both.
     - Events cross as toggles with an edge detector on the receiving side; configuration crosses as levels.
     - ``registers`` (commits and frame ends counted, in both core phases)
   * - R8
     - medium
     - Copying the configuration at a frame boundary was not atomic: a box moved by two 32-bit writes could be copied half-written, giving an empty box.
     - Shadow registers with a commit; the core loads only a committed set, at core reset release and at the first frame boundary after a commit.
     - ``registers`` (commit while a frame is in flight)
   * - R9
     - high
     - The top's drop share of 1.75% could not be met with bumps at 40 um and the rails alternating; scaled from a reference grid the drop was about 3.9% with point sources.
     - A bump every 40 um for each rail, sources spread over each 15 um pad, an M8 and M9 mesh, and the split changed to 0.5% in the partition and 2.0% at the top.
     - sign-off ``ir``: the partition's run 62 misses its 0.5% share on VDD (0.917%, listed); the top's run 71 could not run it (listed); the IR split check fails for want of the top's figure
   * - R10
     - high
     - The register file's Liberty charges 1.345 pJ on every edge of both clocks, about 5.7 mW free-running, on top of the specification's 1.8 mW, so the drop runs would see about 3.5 W/mm2.
     - Power and drop use a run-time copy of the view without its power groups, made by a committed script, so each macro counts exactly 1.8 mW.
     - sign-off ``power``: the partition's run 62 (33.6 mW at TT, each macro at 1.8 mW); the top's run 71 could not run it (listed)
   * - R11
     - medium
     - A 12 um west band held about 3,350 flip-flops plus comparators, about 73% utilization before routing growth.
     - West band widened to 18 um; partitions and die sized to match.
     - utilization of each region at placement
   * - R12
     - low
     - A register file derate of 1.166 left out the 5% OCV; with it the clock-to-output is 267 ps, not 254 ps.
     - Late 1.224 and early 0.855 on the macro's library cell.
     - sign-off ``sdc`` and ``slack``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A frame ends with a coarse tile beside patch 0 while a commit that moves patch 0 is pending. The router loads the new boxes at the boundary, but the last tile still has to drain and the ghost unit still has to mirror its charge, so the old frame's boundary charge lands at the new patch position. A test that lets the engine go idle before the commit passes.
     - At a frame end the router holds the next frame's particles until the frame-end record has been sent, and loads a pending commit only then. The ghost unit therefore works only with the boxes of its own frame.
     - ``registers`` (commit that moves a patch, pending across a frame end with a coarse tile next to the patch)
   * - S2
     - high
     - Software commits configuration A, then starts writing configuration B before the frame boundary. The router copied the live shadows and saw A with one bound of B. An AXI reset between commit and boundary, or a core reset during uncommitted writes, also loaded a half-written set.
     - ``COMMIT`` copies the shadows into a committed set at once. The core loads only from that set, also after a core reset, and an AXI reset alone leaves it unchanged.
     - ``registers`` (shadow writes after a commit); ``axi_reset`` and ``core_reset`` (configuration kept)
   * - S3
     - medium
     - After one commit the commit toggle is 1. An AXI reset alone cleared it to 0, the core's detector saw a change and recorded a false commit of reset values. A core reset alone did the opposite. After an even number of commits neither showed.
     - The sending toggles are cleared only when both resets are asserted, and a detector copies its toggle while its own domain is in reset.
     - ``core_reset`` and ``axi_reset``, each after an odd and an even number of commits and frames
   * - S4
     - medium
     - A coarse particle at x = 0.0 puts half its charge in cell -1. Positions are unsigned and no register gave the mesh size, so a 20-bit address wrapped to 1,048,575, which the mesh buffer does not have.
     - Level-local cells are 0 to 510 for particles, so footprints reach -1 to 511, and record addresses are signed 10-bit. The mesh buffer stores or folds the outer cells. Particles outside are dropped and counted.
     - ``bounds`` (particles at both ends of each axis, and outside)

Changes after the first synthesis
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R13
     - high
     - The top synthesized to 37,700 cells of its own against the estimate of 17,000 (the ghost unit alone is 23,700). In the planned 18 and 20 um bands the top placed at 97.8% utilization with a worst slack of -8.6 ns, and the placer spread band logic into the 10 um channels.
     - Bands widened to 22 um (west) and 50 um (east), partitions drawn 0.80 high over wide so that the die stays near 1.5:1 (332 x 212 um, 1.56:1), soft blockages over the channels, and a placement region over the east band for the drain merge, ghost unit and formatter. No function was cut.
     - runs 4 to 42 (*Top placement*, *Top placement regions*); the floorplan check holds the outline ratio between 1.4 and 1.6
   * - R14
     - high
     - The ghost store holds 512 values, and a dense tile brings 904 to 1,700, while no scatter record may leave during an open tile record. The tile record is then cut short and the drain waits for the store to empty, so at one particle per interior cell the rate is 0.80, below the review's own failing case for R1 (0.83).
     - The ghost banks hold a ring of whole drained beats, and a processor behind it sends halo cells and shell children as they come, with absolute addresses, and sums restriction in a register window. Nothing depends on the open record, so the store is never swept. Tile records are cut for scatter records once two are ready, but not in a tile's first 72 beats. The rate at one particle a cell is 0.9620.
     - ``sparse`` (floor 0.93); ``workload``

Ghost unit redesign
-------------------

The ring and processor of R14 change the architecture of the ghost unit, so its own hazards were worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - Tiles drained back to back (short tiles, a frame end, or a held output port) fill the ring faster than the processor reads it. With the output held low the processor stops on full builders, the ring fills, and the formatter cannot take the waiting beat while its open tile record keeps the records in.
     - The formatter takes a beat only while the ring has room. A full ring cuts the tile record at once when a record is ready. The processor stops only on a closed builder, which the outbox takes as soon as a record leaves, so the cut always lets it go on.
     - ``order`` (shuffled frames of short tiles), ``stall`` (output held low until the input stalls)
   * - G2
     - high
     - The restriction window has no reset, and after a fine tile it still holds that tile's last rows. The next fine tile would send them again, or send values from before a core reset, as parents of its own slab 0.
     - The window is flushed after the last word of every fine tile, and the first children of rows 0 and 1 in slab 0 restart their slots without sending them.
     - ``sparse`` (two fine tiles back to back), ``core_reset`` and ``both_reset`` (fine particles after a reset in mid-frame)
   * - G3
     - medium
     - A window slot is reused for the parent two rows further on. If that parent's first child arrived before the last child of the slot's parent, a share would be sent incomplete and the rest added to the wrong parent.
     - Rows py - 2 and py are three cell rows apart, so they fall in different 3-row blocks of the drain order, and every child of the earlier parent comes first. The first child is the one at the lowest lx and ly, which the drain order reads first.
     - ``sparse`` and ``workload`` (every parent of four dense fine tiles compared with the model)
   * - G4
     - high
     - Cutting a tile record costs the port two beats and delays the beats behind it. A cut in the first 72 beats delays the next tile's deposits, and so does a ring still full of the last tile. A builder that first closed and then moved its record cost the processor two cycles a record, about 250 cycles a tile, which left the ring full at the start of the next fine tile (its first 72 beats took 324 cycles instead of about 160).
     - Cuts wait for two ready records, send up to four, and never fall in the first 72 beats unless the ring is full. A builder hands its record over in the step that needs the room, so a tile takes 1,200 to 1,330 cycles of processing at one particle a cell (1,770 beside a patch) against about 1,470 between tiles.
     - ``sparse`` (0.9620), ``workload`` (0.9965); ``stall`` (output held in a dense tile until the ghost unit stops, then at least three scatter records after the cut); cases written outside the bench's cases with six fine tiles and six coarse tiles beside a patch at one particle a cell (0.9591 and 0.9586)
   * - G5
     - low
     - A restriction parent is sent as two shares (the odd cells of one slab and the even cells of the next), 784 values for a dense fine tile instead of 441.
     - Accepted: the receiver adds every value, and the port has room for it (about 480 scatter beats a fine tile against 1,400 cycles). Summing the shares would need 49 more slots.
     - ``sparse`` and ``workload`` (sums compared with the model)
   * - G6
     - low
     - A coarse tile next to several patches changes the shell patch from step to step. Its bounds come from an 8-way select, and each change closes the mirror builder's record.
     - The bounds of a new candidate are loaded in a cycle of their own. With several candidates the mirror records are short and the tile slower, which is correct and rare.
     - no committed run: a case written outside the bench's cases, with coarse tiles beside two and three patches in sorted and in reversed order, passed the ``bounds`` run once

Checked and found sound: the latency budget (16 of 18 cycles), the bank map (any 3 x 3 plane of a footprint hits nine banks), the centre-cell remainder, order-free wrap-around sums, the accumulate loop at SS (about 780 of 952 ps), the port budgets, pin counts on the partition and top edges, the particle buses in a 10 um channel, the clock trunk layers against the layer directions, and the derates bounding fresh and aged hold.

Floorplan review
----------------

The floorplan was drawn again from the top's real content (a square partition, a north band, wider bands and a sized east region), and that plan was reviewed once more from the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - medium
     - The specification placed ``clk`` at the middle of the south edge, x = 186.6 um, which lies under ``u_deposit3`` 22.5 um east of the vertical channel (x 152.1 to 164.1 um), where the top has neither a horizontal layer nor a row for a buffer.
     - Text corrected: the flow places ``clk`` at the foot of the vertical channel, and the trunk rises in the channel to its crossing with the horizontal channel.
     - floorplan check (pins on their edges) on run 84
   * - F2
     - medium
     - The north band (12 um) has 250 M4 and 187 M6 tracks, 437 in all, for 467 configuration bits that run about 235 um, so some bits need M2 among the band's rails and repeaters.
     - Accepted for now: global routes of the band show no overflow (runs 81 and 84). A 16 um band (die 1.48:1) is the fallback if detailed routing fails there.
     - congestion report of run 84
   * - F3
     - low
     - The ``out_`` pins (y 88 to 148 um) were said to stand where both drain streams land. The streams land at the corridor heights, y 159 to 201 um for ``u_deposit1`` and y 36 to 78 um for ``u_deposit3``, and the second lies below the east region.
     - Text corrected. The south stream's 259 nets run about 40 to 70 um up through the soft-blocked part of the band, where repair may buffer them.
     - run 84 (route and setup of the merge's south landing)
   * - F4
     - low
     - The strap pair 0.3 um outside a bank's pin edge sets a via stack on every rail, next to the pins that leave on M4.
     - Measured: without the edge straps the router left the same markers at the same pin edges (1,514 against 1,717 with them, on different placements), while the IR drop rose from 0.25% to 1.02%. The straps stay; the markers at the banks' pin edges are listed as open.
     - runs 76 and 83
   * - F5
     - low
     - ``axi_clk`` is matched to ``clk`` within 20 ps at SS, but the two trees share no path, so the derates leave about 65 ps of skew at the crossing into the working configuration that pessimism removal cannot take back.
     - Hold on that crossing is repaired like any other path; the flat and sign-off timing at FF and SS judge it. Run 81 showed it as the top's worst hold path once its clock tree was routed badly.
     - runs 81 and 84, flat timing
   * - F6
     - low
     - With 40 um per rail and the VSS array offset by half a pitch, opposite bumps are 20 to 28 um apart.
     - Text corrected: the bump pitch of 40 um is per rail. No assembly rule of the kit is cited, because the kit has none.
     - IR check of the top
   * - F7
     - low
     - The north band was said to carry the committed configuration, which changes at any COMMIT in the AXI domain; the ghost unit must see boxes that are in force until the frame's end.
     - Text corrected: the band carries the working configuration, the core's copy that is loaded only at a frame end.
     - ``registers`` (a commit in mid-frame)

Checked and found sound: the partition's area (53.8% of its core), six banks and three channels in its width, the 259 drain pins in the 41.9 um corridor, the die of 373.1 x 248.9 um at 1.50:1 with 12 um channels, the partition port budget with 220 ps for a hop, the configuration bus delay along the north band (about 335 ps derated), the clock layers against the layer directions, and the IR split.

ECO 1 review
------------

The plan of ECO 1 (*ECO 1: SLVERR for unlisted register addresses*) was reviewed from the requirements, the interface and the plan with its RTL patch. The cases worked through were writes to unlisted addresses while another write is held, in each order of address and data, a read in the first cycle after ``axi_rst_n`` ends, the response ports' output budget, room for the cells, the scan chains, and the frozen list and targets.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The new flop was left out of scan, while the top is full scan. The stated costs were also wrong. Scanning it touches three nets, not two (the scan enable gains a sink). Control from the ports assumes a tester on the AXI ports, which the chip's bus fabric drives. The six cells in front of D would be observed only through this flop.
     - The flop is an SDFHx1 in chain 19, ahead of a flop on its own clock leaf, with that flop's scan enable. The ECO stage writes the scan lines with chain 19 one flop longer.
     - ECO's scan shift check (20 chains, chain 19 at 1,136), which fails against release 1.1's lines
   * - E2
     - medium
     - ``[frozen]`` listed filler cells under ``except``, but the check never counts fill among the start cells, and an entry that matches no change fails the check.
     - The entry is dropped. Fill is taken out and put back with ``placement`` kept.
     - ``frozen`` of greywacke-eco1 (it failed with the entry, on the ECO's first layout)
   * - E3
     - medium
     - Neither response bit is reset or gated with its valid, so ``s_axi_rresp[1]`` is unknown after reset until the first read, and ``s_axi_bresp[1]`` until an address has been sampled. Release 1.1 drove both to 0.
     - No gate: AXI4-Lite defines a response only while its valid is high, as ``rdata`` already is. The interface states it for release 1.2, and the four-state check watches ready and valid ports only.
     - four-state check of the patched RTL
   * - E4
     - low
     - The plan gave the cells' summed width as their area (4.4 um² against 1.25 um² for the cells then planned), and judged room by area instead of free sites.
     - Restated as 91 sites (4.91 um, 1.33 um²), the flop at 25 sites, and placed by the legalizer with every start cell locked.
     - ECO stage's placement check, ``placement`` of greywacke-eco1
   * - E5
     - low
     - The ECO's own checks left out the SLVT share and utilization, and the plan named no threshold voltage for the new cells.
     - The new cells are LVT, and the layout figures run on the ECO's layout.
     - ``make eco-own-checks``

Checked and found sound: the write response code in every order of address and data (the index holds from the address until the response is taken), the read response in the first cycle after reset and the bubble as ``rvalid`` falls, the bresp path at about 250 ps against 952 ps of output budget, the hold cell at FF (about +12 ps estimated), the clock leaf at 24 sinks after the ECO, a read and a write of one unlisted address in one cycle, resets of one domain, and the names that equivalence pairs.
