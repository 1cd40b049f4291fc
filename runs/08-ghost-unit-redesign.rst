Ghost unit redesign
===================

The bench's ``sparse`` run (one particle per interior cell) measured 0.8131 particles a cycle against its floor of 0.93 (*First bench runs*, design review R14). The ghost unit summed halo, restriction and mirror values in its banks under tags local to the open tile, so the store had to be swept after every tile record. A dense tile brings 904 to 1,700 values into 512 entries, and no scatter record may leave while a tile record is open, so the record was cut and the drain held for 180 to 300 cycles at each cut and each change of record.

Fix
---

The ghost banks now hold a ring of 128 drained beats, word k of a beat in bank k. The formatter writes every beat it takes into the ring and never waits on the ghost unit while the ring has room. A processor reads one word a cycle behind it and sends every value with its absolute address: halo cells and shell children as they come, and restriction summed in a window of two parent rows of 32-bit slots for the even and the odd cells of the slab. Three record builders (halo, parent, shell) feed an outbox of two records. The formatter cuts a tile record once both outbox entries are full, and in a tile's first 72 beats only while the drain has no beat ready. The old decoder, pickers, banks' update and eviction queues, sweep and packer are gone.

The first version held cuts back for the whole of the first 72 beats. A trace added to the formatter for these runs, and removed afterwards, showed that those beats take about 170 cycles to drain, not 72, and the processor stood still for most of them with its outbox full:

::

    GT cycle 4751 beat 0 level 1 ringstall 185 notready 918 cuts 120
    GT cycle 5105 beat 72 level 1 ringstall 275 notready 1154 cuts 145
    FIGURE sparse_particles_per_cycle 0.9285

Cutting while no beat waits gives, for the same tile:

::

    GT cycle 4760 beat 0 level 1 ringstall 36 notready 688 cuts 100
    GT cycle 4916 beat 72 level 1 ringstall 36 notready 726 cuts 106
    FIGURE sparse_particles_per_cycle 0.9604

An outbox of one record instead of two, tried before the clock gates to save 441 registers, dropped ``sparse`` to 0.8507: the processor then stands still on a closed builder for most of each tile. The outbox stays at two.

The first synthesis of the new unit gave 35,653 cells, still over the limit, because every held register of the builders, the outbox, the window and the queues had a select in front of each bit. A clock gate for each lane, slot pair and entry, as the partitions and the skid buffers already have, brings the top to 30,170 cells with the same registers.

The synthesis estimate first had the restriction window's add behind the position adds (-7.5 ps from ``bx`` to ``window_odd``). The cell position, its parent and the window slot (one-hot) are now registered with the word counters. A timing of the synthesized netlist without wires then puts the window's add at +25.2 ps, the worst path of ``clk``, with its last adder driving the fourteen slot registers unbuffered. The latest path of the top in the estimate is still the port path that the design had before, ``axi_rst_n`` to ``s_axi_wready`` at -78 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``sparse_particles_per_cycle`` (floor 0.93)
     - 0.8131
     - 0.9604
   * - ``particles_per_cycle`` (``workload``, floor 0.985)
     - 0.9935
     - 0.9962
   * - top cells in synthesis (limit 34,000)
     - 44,452
     - 30,170
   * - top registers in synthesis
     - 11,822
     - 10,234
   * - bench runs passing
     - 10 of 11
     - 11 of 11

All eleven bench runs pass at 0.952 ns (``workload``, ``sparse``, ``order`` with seeds 1 and 2, ``bounds``, ``stall`` with seeds 1 and 2, ``registers``, ``core_reset``, ``axi_reset``, ``both_reset``), and so do the four-state check and the latency check (16 cycles). ``order`` and ``stall`` also pass with seeds 3 to 5. The cell counts are the synthesis tool's own (``synth_cells.txt``), both made with the flow's script on the same partition views, the earlier one from the RTL before this change.

Not checked
-----------

- No placement or sign-off run of the top was made on the new RTL, so its timing rests on the synthesis estimate only. The mutant and coverage checks were not run.
- No committed bench run holds a coarse tile next to two patches, where the mirror passes change their bounds from step to step. A case written for this outside the bench's cases (tiles beside two and three patches, sorted and reversed) passed ``bounds`` once.
- The window's add is the ghost unit's tightest path, and only the synthesis estimate and a timing without wires cover it.
- Gate-level runs of the bench from random starts were not made.
