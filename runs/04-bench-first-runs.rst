First bench runs
================

The top-level bench (eleven runs, ``tb/greywacke_tb.sv``) was written from the specification while the RTL was written, and first met the RTL as a whole. These runs decided four changes.

Tile records split. The first runs compared every cell of every frame with the model and all sums matched, but five runs failed on the record count: a frame closed with 8 to 12 tile records where the model expected 4. The ghost store holds 512 values, a dense tile brings 904 to 1,700, and no scatter record may leave while a tile record is open, so the formatter padded the open record with zero beats to beat 287, sent the scatter records, and opened the tile again. The interface now allows a tile to arrive as several tile records, and a cut record ends with one zero beat instead of being padded, the next one starting at the waiting beat (lane 4 of its header). The bench checks that no frame has fewer tile records than closed tiles.

.. list-table::
   :header-rows: 1

   * - figure
     - padded records
     - records cut short
     - after the top's timing changes
   * - ``particles_per_cycle`` (workload, 8 a cell)
     - 0.9930
     - 0.9930
     - 0.9935
   * - ``sparse_particles_per_cycle`` (1 a cell)
     - 0.6415
     - 0.7991
     - 0.8131

The sparse run still fails against its floor of 0.93 and stays in as a listed miss (design review R14). A trace of its ingress stalls shows where the time goes: each cut record and each change of record holds the drain for 180 to 300 cycles while the store is swept, and the stalls add up to about 1,100 of the 1,300 cycles that the run loses.

::

    STALL 221 cycles from 3706
    STALL 120 cycles from 4527
    STALL 301 cycles from 5220
    FIGURE sparse_particles_per_cycle 0.8132

FRAME_DONE after the frame-end record. Once the ghost pipeline changed, ``axi_reset`` failed: frame 1's end record arrived 63 cycles earlier, on the other ``axi_clk`` phase, where the event takes up to five core cycles to cross, and the bench read STATUS after two. The interface now says that FRAME_DONE shows within 8 core cycles of the record, and the bench waits that long.

Starts of all ones. The whole sign-off run of the partition simulates from random starts and from all ones. From all ones, the ghost banks' assertions fired at the first clock edge, for two reasons: the ghost unit took the registered reset copy meant for the partitions, which is still high at that edge, and the bench held the resets low from time zero, so the synchronizers' asynchronous clears saw no edge. The ghost unit now takes a synchronizer's output, and the benches drop both resets just after time zero. Five random starts of ``workload``, ``both_reset`` and ``registers`` pass since.

Not run here: the mutant and coverage checks, which need every run to pass.
