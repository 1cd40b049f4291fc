Mutant survivors
================

The first mutant check of both levels passed its bars, but left four survivors: two in the top's draw and two in the partition's, whose mutants go into all four copies and are tested through the top's bench. Every survivor gets a better test or a written reason. For each one we built the bench against a scratch copy of the RTL with the one change and ran the eleven runs, which all passed. To see what each mutant changes, a probe outside the bench printed every port of the top and the drain ports of the four partitions in every cycle, and we compared the traces with those of the unchanged RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 30 40 18

   * - survivor
     - change
     - seen at the ports
     - outcome
   * - greywacke 31
     - ``formatter.sv:173``: the scatter count of a cut restarts at 2 instead of 0
     - after a cut the tile opens again after two scatter records while more wait; sums unchanged, 357 tile records in ``sparse`` instead of 230, 0.9594 instead of 0.9620
     - caught by ``stall``, both seeds
   * - greywacke 92
     - ``ghost_unit.sv:372``: the window position also loads on a commit that does not pop the word
     - nothing: every top port equal in every cycle of all eleven runs
     - weakness
   * - deposit 4
     - ``skid_buffer.sv:29`` in ``u_drain_out_buffer``: the output register loads whenever it may advance
     - ``drain_out_data`` and ``drain_out_last`` change while ``drain_out_valid`` is low (2,613 cycles in ``sparse``); the top's ports are unchanged
     - weakness
   * - deposit 8
     - ``clock_gate.sv:12`` in ``u_drain_in_buffer.u_main_gate``: the gate is not held open in reset
     - ``drain_out_last`` of ``u_deposit1`` and ``u_deposit3`` stays high with ``drain_out_valid`` low after a core reset (1,147 cycles in ``core_reset``, 1,675 in ``both_reset``); the top's ports are unchanged
     - weakness

The cut after a hold
--------------------

The specification has the formatter cut a tile record once both outbox entries are full, send the waiting scatter records, at most four once the tile's next beat is there, and only then open the tile again. The mutant opens it again after two. No run failed, because the order of records and the number of tile records are free at the port, and the bench could not tell whether a record was waiting when the tile opened again.

The ``stall`` run now makes that known. After its two frames it sends the ``sparse`` frame and holds ``out_ready`` low for 1,000 cycles once beat 64 to 71 of the frame's first tile has left. The ring is empty at the frame's start, because a frame-end record waits for all records of its frame, and the processor reads at most one word a cycle. So the bench can bound the beats still in the ring at the hold (29 to 33 over the seeds), and any 24 beats of a tile hold at least 40 halo cells, more than the outbox and the three builders can take (35 values). The processor must stop, which leaves both outbox records and the full record of the builder that waits for room. After the release the tile record must therefore be cut and must send at least three scatter records before it opens again. A probe outside the bench showed the processor standing through the hold in both seeds, with 64 and 68 beats in the ring, both outbox entries full and the halo builder waiting.

On the RTL and with the mutant, ``stall +seed=1``::

    NOTE cycle 19742: output held after tile beat 64, at least 29 beats in the ring
    NOTE cycle 20758: tile record opens again at beat 72 after 3 scatter records
    BENCH PASS

    ERROR cycle 21414: tile record opens again at beat 72 after 2 scatter records since its cut, fewer than the 3 that waited
    BENCH FAIL

The first version held the output at beat 48 to 64. Seeds 3 to 12, tried beside the committed two, showed a weak draw: held at beat 48 (seed 7), the formatter reached the cut at beat 72 before the drain had that beat, so both designs went on sending records (ten) and the mutant passed. In beats 64 to 71 the drain has queued the next beat behind the formatter by the cut, and all twelve seeds send three records on the RTL and fail with the mutant. The bench judges only the first tile record that opens after the release, and not among the first two transfers, which were queued before the hold.

The check also covers part of design review G4 (a cut sends up to four records).

Survivors without a test
------------------------

- Greywacke 92. The window position (``px``, ``py``, the one-hot slot and its restart) also loads on a commit that does not pop the word. That happens only on a coarse word that takes a second mirror step or a step for another candidate patch. On the coarse level nothing reads the window position, because the window adds and sends only on a fine tile or in its flush. The word's pop loads the same values again, and ``START`` clears them before each tile. No input can show it, which the traces agree with, but the proof did not finish within its time.
- Deposit 4. The drain output register loads the sum whenever it may advance, also with no beat at its input, so ``drain_out_data`` and ``drain_out_last`` change while ``drain_out_valid`` is low. The interface fixes neither port while valid is low, and the next hop (a partition's drain input buffer or the drain merge's landing register) loads only valid beats, so no top port can change. A test would need the interface to fix the drain ports while valid is low, and a bench that sees the partition's ports.
- Deposit 8. The drain input buffer's data register has no reset and is loaded in reset through the clock gate that reset holds open. Without it the register keeps the beat from before a core reset, and its ``last`` bit reaches ``drain_out_last`` while ``drain_out_valid`` is low, until the first beat of the next tile loads it again. The chain heads get a constant zero stream, so only ``u_deposit1`` and ``u_deposit3`` show it. As for deposit 4, the interface fixes nothing there and the top does not see it.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - greywacke mutants, whole draw (at least 26 of 30)
     - 29 of 30, survivor 31
     - 30 of 30
   * - greywacke mutants, control draw (at least 14 of 20)
     - 19 of 20, survivor 92
     - 19 of 20, survivor 92
   * - deposit mutants, whole draw
     - 28 of 30, survivors 4 and 8
     - 28 of 30, survivors 4 and 8
   * - deposit mutants, control draw
     - 20 of 20
     - 20 of 20
   * - ``stall`` run, each seed
     - 0.3 s
     - 0.4 s
   * - eleven bench runs, one after another
     - 6.0 to 8.0 s
     - 6.0 to 8.9 s

The mutant, coverage and bench figures are those of the sign-off command's function checks (lock, design, bench, coverage and mutants) on this bench, the top with the placed partition's views. Coverage passes at both levels. The partition's run ends in FAIL only because its pending rows for coverage and mutants have nothing left under them and must be removed. The times are wall clock on this machine, with other work running beside it, so they vary by about a third from one measurement to the next. The sign-off command's bench check, builds included, took 48 to 81 s.

Not checked
-----------

- Gate-level runs of the bench (sign-off ``gatesim``) were not run with the new hold. ``stall`` passes from four random start states on the RTL, and with seeds 3 to 12.
- The hold's bound rests on the processor reading at most one word a cycle and on the halo cells of the ``sparse`` tiles holding charge. The bench does not count the halo values it receives in the held tile.

After the reset synchronizer's bypass was written as ``second | (test_mode & reset_n_in)`` (run 73), the top's draw holds a new survivor, seen in CI on commit 2a0ed59 (the bars still pass):

::

    note: survivor 23 (all): rtl/common/reset_synchronizer.sv:25: 'test_mode & reset_n_in' stuck at 0,
          in the logic of u_drain_reset_sync.reset_n_out

The term acts only with ``test_mode`` high, which the specification holds low in functional operation and the bench never raises. With it stuck at 0 a domain leaves reset two clock edges late in test mode. A run that raises ``test_mode``, releases a reset and looks at a ready port in the next cycle would catch it; that run is not written yet, so the survivor stays listed.
