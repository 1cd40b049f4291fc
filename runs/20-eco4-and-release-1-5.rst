ECO 4 signed off, and release 1.5
=================================

Run 117 is ECO 4's first whole build (*ECO 4: one register decides each commit*): ``make signoff ECO_RECORD=--record`` on a fresh clone of b8ac253 beside the lock, whose figures went into ``runs/signoff.csv``. Run 118 is release 1.5's run, ``make signoff`` and then ``make handoff`` on a fresh clone of the release commit, 6f799f2.

The fault
---------

Release 1.4 gates the committed configuration and the commit toggle with the synchronized AXI reset at the edge that raises the write response. On release 1.4's top the commit check (``make eco4-commit-check COMMIT_TOP=build/eco3/greywacke``) fails at once::

    commit registers 528, reached by the assertion of axi_rst_n 528
    COMMIT FAIL: axi_rst_n reaches 528 of the 528 commit registers, not one

On release 1.3's top the same check finds no register of the commit reached at all, since release 1.3 commits whatever the reset does. Each of the 528 registers thus decides for itself when the reset falls near the edge.

The fix
-------

One flop, ``commit_go``, takes ``commit_write`` and the released AXI reset at the response edge, and every committed register and the toggle load from it at the next edge. The decider must see the reset before any shadow register can be disturbed by it at the deciding edge, or a commit decided on could copy a shadow that the reset has already changed. The shadows' earliest reset path leaves the synchronizer's QN through the in-reset OA21 and at least three more gates (235.8 ps after the pin at SS, early, on release 1.4's top), so the decider's D is made from that QN in one O2A1O1I, with the OA21's two bypass inputs, rather than from the released reset's buffer tree that release 1.4's AND2 uses (455 ps). A first placement of that gate at the synchronizer drove 17 um of wire to the flop and broke the slew limit on D (trial on the working build), so the stage places it beside the flop.

Moving the commit one edge later would let a read of STATUS taken at that edge miss ``COMMIT_PENDING``. STATUS bit 0 reads ``commit_pending | commit_go``, and release 1.4's AND2, whose gating is no longer needed, makes that term in place, so no start cell moves.

The test
--------

The commit check times the fall of ``axi_rst_n`` on the routed top through the clear pins. Its first form compared each data register's earliest disturbance with the decider's bounds as sign-off's timer gives them, derates and uncertainty on the whole of both paths, and failed by 71.5 ps at SS and 66.0 ps at FF. Both paths share the reset's way to the synchronizer's QN, which is one arrival, and most of the clock tree, so the check takes those parts out by hand from the timer's reports and keeps the derates on the rest. On ECO 4's top, from the check in run 117::

    commit registers 529, reached by the assertion of axi_rst_n 1
    SS: u_register_block.origin[57]$_DFFE_PP_ against the decider, from the synchronizer's QN and with 57.2 ps of common clock path: 58.5 ps to spare
    SS: commit and response can differ for a fall from 104.3 to 393.6 ps
    FF: u_register_block.fine_offset[20]$_DFFE_PP_ against the decider, from the synchronizer's QN and with 33.0 ps of common clock path: 24.7 ps to spare
    FF: commit and response can differ for a fall from 65.8 to 234.5 ps
    COMMIT PASS: one register decides each commit, and the commit follows s_axi_bvalid outside 60 400 ps

``commit_status`` is the new bench test: it reads STATUS at the edge after the response edge. It fails on the ECO 4 RTL with STATUS bit 0 reading ``commit_pending`` alone::

    ERROR cycle 17853: STATUS read at axi_clk edge 8924, 1 after the commit response, reads 00000002, expected 00000003
    BENCH FAIL

It passes on the ECO 4 RTL and on release 1.4's. All twelve bench runs pass on the ECO 4 RTL with release 1.4's cycle counts.

Run 117
-------

The stage placed the four cells, put the flop on ``clknet_leaf_19_axi_clk`` and in chain 19, routed the 14 touched nets and ended with no router marker::

    eco: commit_go on clknet_leaf_19_axi_clk, 3.1 um from the enable loads
    eco: commit_go in chain 19 ahead of u_register_block.box_lo\[44\]$_DFFE_PP_
    eco: every path through the 14 touched nets and between the clocks meets its margins
    eco: one register decides each commit

``make signoff`` exited 0 after 7,107 s. Every layout of releases 1.1 to 1.4 came out byte for byte as in run 116 (DEF sha256 247f6de5, 454685ca, 47f3a04c, 37602540 and 375a58bd), and ECO 4's DEF is f74b8cf1::

    SIGNOFF PASS deposit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 309 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS greywacke-eco4: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4 (run 116)
     - release 1.5 (run 117)
   * - setup at SS, FF
     - +9.3 ps, +134.6 ps
     - +10.1 ps, +134.6 ps
   * - hold at SS, FF
     - +25.7 ps, +2.6 ps
     - +25.7 ps, +2.6 ps
   * - flat setup at SS, hold at FF
     - +0.7 ps, +5.8 ps
     - +0.4 ps, +5.8 ps
   * - cells added, nets rerouted
     - 1, 98
     - 4, 220
   * - IR drop VDD, VSS; power
     - 1.59%, 1.72%; 155.5 mW
     - 1.59%, 1.72%; 155.5 mW
   * - SLVT share, utilization
     - 10.3%, 65.5%
     - 10.3%, 65.5%
   * - the asserting reset reaches
     - 528 commit registers
     - the decider alone

Every own check passed on release 1.1's top and on ECO 4's, the commit check among them. The mutant check kept its two survivors with written reasons (23 and 92).

Run 118: release 1.5
--------------------

``make signoff`` as one command on a fresh clone of 6f799f2 beside the lock, with an empty build folder linked under ``/var/cache`` and CI's run on the same commit beside it for its first 28 minutes (CI passed in 1,683 s with an empty HOME). It exited 0 after 8,798 s. Every layout came out byte for byte as in run 117 (ECO 4's DEF f74b8cf1), and the stage, which now also times both resets through the clear pins, found the functional constraints' bounds met with 278.8 ps (``rst_n``) and 658.9 ps (``axi_rst_n``) to spare at SS::

    SIGNOFF PASS deposit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS greywacke-eco4: 31 passed; not applicable: antenna, rebuilt, faults
    COMMIT PASS: one register decides each commit, and the commit follows s_axi_bvalid outside 60 400 ps
    IR SPLIT PASS

Every own check passed on release 1.1's top and on ECO 4's, with run 117's figures. ``make handoff`` on the clone took 423 s: VIEWS PASS and GDS PASS for both levels and for the tops of all four ECOs, the GDS of releases 1.1 to 1.4 byte for byte as before (d0141761, 450ee29b, 162263d0, 25c72dc0) and ECO 4's 25663288.

Not run or not checked
----------------------

- No timed simulation of the routed top. The commit check is static timing, and its comparison with the data registers leaves the clock uncertainty out.
- No mean time between failures for the decider; it has 1,378 ps at SS to settle.
- No picture of the edit: with every other net's wires dropped, OpenROAD's windowed picture of the final DEF still hid the ECO's wires among the cells' layers.
- ``make signoff-releases`` (the tops of releases 1.1 to 1.4).
