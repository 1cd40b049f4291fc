Interface of greywacke-cae
==========================

This note gives what is seen at the ports and registers of the engine, ``greywacke``, and of its partition, ``deposit``. The arithmetic and the mesh rules that decide every value are in the specification (*greywacke-cae specification*). A testbench that drives the ports as below and adds the output records as the mesh buffer does can check the engine completely.

Clocks and handshakes
---------------------

All ports except the AXI4-Lite group are sampled and driven on the rising edge of ``clk``. The AXI4-Lite group uses ``axi_clk``, which rises with every other rising edge of ``clk``.

Every stream uses valid and ready. A beat is transferred on a rising edge where both are high. Once valid is high, the sender holds valid and data unchanged until the transfer. Ready may rise and fall at any time. The engine's ``in_ready`` comes from a register, so it never depends on ``in_valid`` in the same cycle.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, 952 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - particle stream handshake (west edge)
   * - ``in_data``
     - in
     - 128
     - one particle, format below
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - record stream handshake (east edge)
   * - ``out_data``
     - out
     - 256
     - eight 32-bit lanes, lane *i* in bits 32i+31 to 32i
   * - ``out_first``, ``out_last``
     - out
     - 1
     - first beat (the header) and last beat of a record
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, 1904 ps, divided from ``clk`` outside the engine
   * - ``axi_rst_n``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous assertion
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``wstrb`` honoured, ``awprot`` and ``arprot`` ignored
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - scan chains: bits 0 to 15 are the partitions' chains (four each, ``u_deposit0`` first), 16 to 18 the top's ``clk`` chains, 19 the top's ``axi_clk`` chain

Particle format
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 31:0
     - ``x``
     - position, unsigned Q20.12 in coarse-cell units
   * - 63:32
     - ``y``
     - as ``x``
   * - 95:64
     - ``z``
     - as ``x``
   * - 119:96
     - ``charge``
     - signed, two's complement, in charge units
   * - 127:120
     - ``tag``
     - bit 7 set marks the end of a frame; bits 6:0 are ignored

A particle whose tag has bit 7 set is a frame-end marker. It deposits nothing, and its other fields are ignored.

Output records
~~~~~~~~~~~~~~

Every record starts with a header beat (``out_first`` high) and ends with a beat that has ``out_last`` high. Lane 0 of the header gives the record type in bits 31:30, the level in bit 29 (0 coarse, 1 fine) and the patch in bits 28:26. Other bits of lane 0 are zero. Header lanes and bits that the table does not name are zero.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - type
     - record
     - content
   * - 0
     - tile
     - header lanes 1, 2 and 3: the signed level-local cell address (x, y, z) of the tile's first interior cell; lane 4: the index f of the record's first data beat (0 to 287). Then data beats f, f + 1 and so on of the tile's 12 x 12 x 16 cells in drain order (below). ``out_last`` is on beat 287, or on the zero beat where the record is cut short, which can be beat 287.
   * - 1
     - scatter
     - header lanes 1 to 7: a cell address each, with bit 31 set when the lane is used, x in bits 29:20, y in 19:10 and z in 9:0, each signed 10-bit. One data beat follows (``out_last``), whose lane *i* holds the value for header lane *i*. Unused lanes and lane 0 are zero.
   * - 2
     - frame end
     - header only, with ``out_first`` and ``out_last`` both high. Lane 1 holds the number of frames completed since the core reset, this one included.

Beat *n* of a tile (n = 0 to 287) holds, in lane *s*, the cell at tile-local position (lx, ly, lz) where

- w = 4n + floor(s/2), b = w mod 9, a = floor(w/9),
- lx = 3 (a mod 4) + (b mod 3), ly = 3 (floor(a/4) mod 4) + floor(b/3), lz = 2 floor(a/16) + (s mod 2).

The tile-local position (0, 0, 0) is the cell one step below the first interior cell on every axis, so the level-local address is the header's address plus (lx - 1, ly - 1, lz - 1). Positions with lx or ly equal to 0 or 11, or lz equal to 0 or 15, are halo cells and always hold zero in a tile record. Their charge reaches the output only through scatter records.

The receiver adds every data lane into its store at the cell that the record gives, with 32-bit wrap-around. The engine's result is the sum that the store holds after the frame-end record, for each level, patch and cell. The order of records, the number of scatter records and the grouping of values into them are free. A tile may also arrive as more than one tile record. The first starts at beat 0, and each later one starts at the beat where the one before was cut short, so one beat index can appear in two records. The beats of all of them add up to the tile. A scatter record may hold a value of zero, and may name one cell in more than one lane.

Every record of a frame precedes that frame's end record, and no record of the next frame comes before it.

Registers
---------

All registers are 32 bits wide at word addresses. The table lists words 0 to 23 (0x000 to 0x05C), and every address from 0x060 to 0xFFC is unlisted. Reads of unlisted addresses return zero and writes to them are ignored. Fields that the table does not list read as zero. Address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - register
     - access
     - fields
   * - 0x000
     - ``CONTROL``
     - W
     - bit 0 ``COMMIT``: writing 1 copies every shadow register into the committed configuration. Reads as zero.
   * - 0x004
     - ``STATUS``
     - R, W1C
     - bit 0 ``COMMIT_PENDING``: a commit has not yet been loaded by the core. Bit 1 ``READY``: the core is out of reset and its banks are clear. Bit 2 ``FRAME_DONE``: set when a frame-end record has been sent, at most 8 ``clk`` cycles after its transfer, and cleared by writing 1. A frame end and a clear in the same ``axi_clk`` cycle leave ``FRAME_DONE`` set.
   * - 0x008
     - ``FRAME_COUNT``
     - R
     - frames whose frame-end record has been transferred since the core reset
   * - 0x00C
     - ``DROP_COUNT``
     - R
     - particles dropped since the core reset, wrapping at 2^32
   * - 0x010, 0x014, 0x018
     - ``ORIGIN_X``, ``_Y``, ``_Z``
     - RW
     - bits 19:0: the coarse mesh origin, in whole coarse cells
   * - 0x01C
     - ``FINE_OFFSET``
     - RW
     - x in bits 8:0, y in 17:9, z in 26:18: the coarse level-local cell at which the fine level's cell 0 starts
   * - 0x020 + 8p
     - ``BOX_LO`` of patch p
     - RW
     - x in bits 8:0, y in 17:9, z in 26:18 (coarse level-local cells, inclusive), bit 31 ``ENABLE``
   * - 0x024 + 8p
     - ``BOX_HI`` of patch p
     - RW
     - x in bits 8:0, y in 17:9, z in 26:18 (exclusive)

``ORIGIN``, ``FINE_OFFSET`` and the boxes are shadow registers. Reading them returns the shadow. The core works from a copy of the committed configuration, which it loads when the core reset ends and at the first frame boundary after a commit. From release 1.5 on, a commit is decided at the ``axi_clk`` edge that raises its write response and made whole at the next ``axi_clk`` edge, even if ``axi_rst_n`` is asserted in between, and a write whose response ``axi_rst_n`` drops makes no commit, except that a fall of ``axi_rst_n`` from 60 ps to 400 ps after the deciding edge, both counted at the pins, can make the commit or not, whether or not ``s_axi_bvalid`` rises. Release 1.4 makes a commit at the edge that raises its response and none if ``axi_rst_n`` falls 531 ps or more before that edge, but a fall less than 531 ps before it can make the commit in part. Releases 1.1 to 1.3 make it at that edge whatever ``axi_rst_n`` does. A commit is in force for a frame when the edge that makes it is at or before the edge that transfers the previous frame's end record, or before the edge that transfers the frame's own first particle, dropped or not. Otherwise it is loaded when that frame's end record has been sent. A read of ``STATUS`` whose address is taken after the edge that raises the commit's response shows ``COMMIT_PENDING`` until the core has loaded the commit. All shadow and committed fields reset to zero, so after both resets no patch is enabled.

The response code depends on the release.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - release
     - listed address
     - unlisted address
   * - 1.1
     - OKAY
     - OKAY
   * - 1.2 and later (ECO 1)
     - OKAY
     - SLVERR (``2'b10`` on ``s_axi_bresp`` or ``s_axi_rresp``). The read still returns zero and the write is still ignored.

A write response gives the code of the address of the write that it answers, and a read response that of the read whose data it carries. An address that waits on the bus while a response is held does not change the response. From release 1.2 on, ``s_axi_bresp`` and ``s_axi_rresp`` are defined only while ``s_axi_bvalid`` or ``s_axi_rvalid`` is high, as AXI4-Lite has it, and can be unknown after reset until the first access, like ``s_axi_rdata``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two deposits to one cell, in any partition, back to back or at once
     - both are added; neither waits for the other
   * - a deposit of the next tile to a word that the drain has not yet read
     - the deposit waits until the word is drained, then adds to zero
   * - a drain read and a deposit on one bank in one cycle
     - the deposit goes first; the drain uses a cycle that deposits leave free, or any cycle while deposits wait for it
   * - halo values of two tiles for one cell
     - summed in the ghost unit or sent in separate scatter records; the order and the split are free
   * - a restriction or mirror value and a halo value for one cell
     - as above
   * - AXI write and read of one register in the same ``axi_clk`` cycle
     - the read returns the value from before the write
   * - AXI write address and write data arriving in different cycles
     - the engine waits for both, then writes and responds
   * - accesses to listed and unlisted addresses back to back, on either channel or both
     - each is answered by its own address, OKAY for a listed one and SLVERR for an unlisted one
   * - a write to an unlisted address waiting on the bus while the response to another write is held
     - the held response keeps the code of its own address. The waiting write is taken after that response and answers SLVERR.
   * - a write to an unlisted address whose address is taken and whose data is late, while a read of a listed register goes through
     - the read returns the register with OKAY. The write answers SLVERR once its data arrives, and no register changes.
   * - a write to a listed register whose data is late, while a read of an unlisted address goes through
     - the read returns zero with SLVERR. The write answers OKAY once its data arrives.
   * - a read or a write of an unlisted address waiting when ``axi_rst_n`` ends
     - taken in the same cycle as an access to a listed address would be, and answered SLVERR. The read returns zero.
   * - a read and a write of the same unlisted address in one ``axi_clk`` cycle
     - both answer SLVERR. The read returns zero and the write is ignored.
   * - a commit while a frame is in flight
     - the frame keeps the configuration it started with; the commit is loaded at the frame's end, after its last record has been sent
   * - two commits before a frame boundary
     - the configuration of the second one is loaded
   * - shadow writes after a commit and before the boundary
     - they do not change what the commit loads
   * - a particle outside the mesh
     - dropped and counted in ``DROP_COUNT``; it does not close the open tile

The outcomes that give SLVERR are those from release 1.2 on. Release 1.1 answers OKAY in those cases, with the same data and the same effect on the registers.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - ``in_ready`` and ``out_valid`` fall at once. The frame in progress is aborted, and a record that was being sent is cut short (the mesh buffer is reset with the engine). After release the banks are cleared, which takes at most 160 cycles, and ``in_ready`` stays low until that is done. The core then loads the committed configuration. ``FRAME_COUNT`` and ``DROP_COUNT`` restart from zero. The AXI4-Lite registers keep their values and no commit or frame event is created.
   * - ``axi_rst_n`` alone
     - 4 ``axi_clk`` cycles
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` fall at once, and a transfer in progress is dropped. Shadow registers and ``FRAME_DONE`` return to zero. The committed configuration and the core's copy are unchanged, apart from a commit that was decided before (Registers), and no commit or frame event is created.
   * - both together
     - 4 ``axi_clk`` cycles, overlapping
     - as both of the above, and the committed configuration returns to zero

In ``shift`` mode (``test_mode`` high) the reset synchronizers are bypassed and the reset ports act directly.

Partition ports
---------------

The partition ``deposit`` is placed four times. Its ports are registered on both sides of the boundary.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous active-low reset, a registered copy of the top's synchronized core reset
   * - ``particle_valid``, ``particle_ready``
     - in, out
     - 1
     - work from the level router
   * - ``particle_data``
     - in
     - 67
     - fractions fx in bits 9:0, fy in 19:10, fz in 29:20; cell offsets in the tile ox in 33:30, oy in 37:34, oz in 41:38; charge in 65:42; ``close`` in bit 66
   * - ``drain_in_valid``, ``drain_in_ready``, ``drain_in_data``, ``drain_in_last``
     - in, out, in, in
     - 1, 1, 256, 1
     - the drain stream of the partition upstream (west)
   * - ``drain_out_valid``, ``drain_out_ready``, ``drain_out_data``, ``drain_out_last``
     - out, in, out, out
     - 1, 1, 256, 1
     - the summed drain stream (east)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

A word with ``close`` set is a close token: its other fields are ignored, and the partition closes its open tile. The router sends each close token to all four partitions, in order with the particles. After a close token each partition sends exactly 288 beats on ``drain_out``. Beat *n* is the lane-wise 32-bit sum of its own beat *n* of the closed tile (in the drain order of a tile record, halo cells included) and beat *n* received on ``drain_in``. ``drain_out_last`` is high on beat 287, and also wherever ``drain_in_last`` is high on the beat it adds. The chain heads, ``u_deposit0`` and ``u_deposit2``, receive a stream of zero beats from the top, with ``drain_in_valid`` high and ``drain_in_last`` low.
