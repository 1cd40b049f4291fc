Ghost unit redesign
===================

The bench's ``sparse`` run (one particle per interior cell) measured 0.8131 particles a cycle against its floor of 0.93 (*First bench runs*, design review R14). The ghost unit summed halo, restriction and mirror values in its banks under tags local to the open tile, so the store had to be swept after every tile record. A dense tile brings 904 to 1,700 values into 512 entries, and no scatter record may leave while a tile record is open, so the record was cut and the drain held for 180 to 300 cycles at each cut and each change of record.

Fix
---

The ghost banks now hold a ring of 128 drained beats, word k of a beat in bank k. The formatter writes every beat it takes into the ring and never waits on the ghost unit while the ring has room. A processor reads one word a cycle behind it and sends every value with its absolute address: halo cells and shell children as they come, and restriction summed in a window of two parent rows of 32-bit slots for the even and the odd cells of the slab. Three record builders (halo, parent, shell) feed an outbox of two records. The formatter cuts a tile record once both outbox entries are full, but not in a tile's first 72 beats. The old decoder, pickers, banks' update and eviction queues, sweep and packer are gone.

We traced the formatter and the processor with counters added for these runs and removed afterwards (cycle of beats 0, 72 and 287 of each tile, cycles in which the ring was full, cuts, and the processor's cycles and stalls for each tile).

- The first version reached 0.9285. The first 72 beats of a tile take about 170 cycles to drain, not 72, and the processor stood still for most of them with its outbox full. The fine tiles then filled the ring (about 220 cycles with the ring full during the third tile).
- Cutting also while no beat waits in those 72 beats gave 0.9604, but left the processor slow on fine tiles: 1,608 cycles for a tile against about 1,470 between tiles, so the ring was still full when the last tile began (324 cycles for its first 72 beats).
- Most of the processor's stalls came from the builders, not from the port. A full builder closed in one cycle and moved to the outbox in the next, two cycles for every record. With the hand-over in the step that needs the room, the cuts in the first 72 beats only delayed the next tile, so they went again.

The counters run over the whole run, so a tile's figure is the difference between two lines. Before and after the hand-over, at the end of the third tile and at the start of the fourth:

::

    GU tile done level 1 run 4964 starved 0 halo 743 parent 253 mirror 438 outboxfull 166
    GT cycle 6232 beat 0 level 1 ringstall 254 notready 1588 cuts 232
    GT cycle 6556 beat 72 level 1 ringstall 334 notready 1836 cuts 266
    FIGURE sparse_particles_per_cycle 0.9604

    GT cycle 6222 beat 0 level 1 ringstall 0 notready 1254 cuts 162
    GT cycle 6325 beat 72 level 1 ringstall 0 notready 1262 cuts 163
    GU tile done level 1 run 4404 starved 0 halo 459 parent 65 mirror 317 outboxfull 815
    FIGURE sparse_particles_per_cycle 0.9620

With the hand-over the processor takes 1,200 to 1,330 cycles for a tile, and 1,770 for the coarse tile beside patch 0.

An outbox of one record instead of two, tried before the clock gates to save 441 registers, dropped ``sparse`` to 0.8507. The outbox stays at two.

The first synthesis of the new unit gave 35,653 cells, still over the limit, because every held register of the builders, the outbox, the window and the queues had a select in front of each bit. A clock gate for each lane, slot pair and entry, as the partitions and the skid buffers already have, brings the top to about 30,200 cells with the same registers.

The synthesis estimate first had the restriction window's add behind the position adds (-7.5 ps from ``bx`` to ``window_odd``). The cell position, its parent, the window slot (one-hot) and the slot's restart are now registered with the word counters. A timing of the synthesized netlist without wires still ends the window's add at -4.8 ps, because its last adder drives the fourteen slot registers unbuffered (208 ps in that stage). The synthesis estimate, which counts the buffers of layout, has no ghost path among its worst. The latest path of the top in the estimate is still the port path that the design had before, from ``axi_rst_n`` to the AXI ready outputs at -78 to -94 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``sparse_particles_per_cycle`` (floor 0.93)
     - 0.8131
     - 0.9620
   * - ``particles_per_cycle`` (``workload``, floor 0.985)
     - 0.9935
     - 0.9965
   * - top cells in synthesis (limit 34,000)
     - 44,452
     - 30,184
   * - top registers in synthesis
     - 11,822
     - 10,236
   * - bench runs passing
     - 10 of 11
     - 11 of 11

All eleven bench runs pass at 0.952 ns (``workload``, ``sparse``, ``order`` with seeds 1 and 2, ``bounds``, ``stall`` with seeds 1 and 2, ``registers``, ``core_reset``, ``axi_reset``, ``both_reset``), and so do the four-state check and the latency check (16 cycles). ``order`` and ``stall`` also pass with seeds 3 to 5, and ``sparse``, ``workload``, ``registers``, ``core_reset`` and ``both_reset`` from random start states (seeds 1 to 4). The cell counts are the synthesis tool's own (``synth_cells.txt``), both made with the flow's script on the same partition views, the earlier one from the RTL before this change.

Three cases were written with the reference model outside the bench's cases and run once with the bench:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - result
   * - six fine tiles of patch 0, one particle a cell
     - ``sparse``
     - 0.9591, pass
   * - six coarse tiles beside patch 0, one particle a cell
     - ``sparse``
     - 0.9586, pass
   * - coarse tiles beside two and three patches, sorted and reversed
     - ``bounds``
     - pass

Not checked
-----------

- No placement or sign-off run of the top was made on the new RTL, so its timing rests on the synthesis estimate and the timing without wires above. The mutant and coverage checks were not run, nor gate-level runs of the bench.
- The cases above are not in the bench, so no committed run holds a coarse tile beside two patches, where the mirror passes change their bounds from step to step.
