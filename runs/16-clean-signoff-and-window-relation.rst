Sign-off from a clean clone, the window relation and the end-of-life gap
=======================================================================

Run 108 is ``make signoff`` as one command on a fresh clone of commit 692e47b, with an empty build folder: both levels from their sources to GDS, the sign-off command on each level, and the project's own checks. Run 109 decides the ghost unit's survivor 92 with a new check, ``make ghost-relation``. The section on end-of-life timing finds where the top's -2.6 ps at ``scan_out[7]`` in ``make eol-timing`` comes from. No RTL, constraint, flow or layout file changed in these runs.

Run 108: make signoff from a clean clone
----------------------------------------

The clone was made from the working repository at 692e47b, its ``build`` a link to an empty folder, and ``make signoff`` ran alone at the flow's eight threads and the sign-off command's four jobs. It ended with exit status 0 after 7,402 s (123 minutes), with work beside it for part of that time (run 109's checks, one thread each). Lines from its log::

    SIGNOFF PASS deposit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS greywacke: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FOURSTATE PASS: ready and valid known in reset, 9 control outputs for 400 cycles after release
    LATENCY PASS: 16 cycles, limit 18
    SCAN PASS: 4 chains shift 16-bit patterns through 1003 to 1004 flops
    SCAN PASS: 20 chains shift 16-bit patterns through 1003 to 3032 flops
    flat func SS  setup WNS 1.1 ps TNS 0.0 ps  hold WNS 22.6 ps TNS 0.0 ps
    flat func FF  setup WNS 131.4 ps TNS 0.0 ps  hold WNS 7.0 ps TNS 0.0 ps
    flat shift SS  setup WNS 1765.6 ps TNS 0.0 ps  hold WNS 22.6 ps TNS 0.0 ps
    flat shift FF  setup WNS 2073.1 ps TNS 0.0 ps  hold WNS 7.0 ps TNS 0.0 ps
    CLOCK LAYERS PASS
    LAYOUT FIGURES PASS
    SOURCES PASS: signoff/greywacke.sources.toml matches the routed DEF
    VDD both levels 1.840% against 2.5%: pass
    VSS both levels 1.946% against 2.5%: pass
    IR SPLIT PASS

Both levels count one check more than runs 97 and 107 did: in the clone the lock check compares the project's limits, which it could not in the earlier clean folder. ``record`` passes at both levels against ``runs/signoff.csv``. The clone's DEFs and the top's GDS are those of the working build byte for byte (sha256 247f6de5 for the partition's DEF, 454685ca for the top's, d0141761 for the top's GDS), so runs 97 and 107 are the layouts signed off here.

.. list-table:: Run 108, the sign-off command's figures
   :header-rows: 1

   * - figure
     - ``deposit``
     - ``greywacke``
   * - setup at SS, func and shift
     - +15.1 ps and +1,634.3 ps, TNS 0
     - +10.0 ps and +1,779.8 ps, TNS 0
   * - setup at FF, func and shift
     - +149.2 ps and +1,768.4 ps
     - +134.7 ps and +2,082.1 ps
   * - hold at SS and FF, both modes
     - +24.1 ps and +8.1 ps
     - +25.7 ps and +5.3 ps
   * - routing
     - 0 of 47,950 signal nets open, 0 shorts
     - 0 of 70,467 signal nets open, 0 shorts
   * - DRC
     - pass on 36 of 144 windows; 32,912 markers in 11 rules that stock blocks break too, not judged
     - pass on 190 of 950 windows; 228,082 markers in 17 such rules, not judged
   * - LVS
     - pass (metal and vias traced to the cells' pins; the kit has no device deck)
     - pass, the partitions traced to their pins
   * - IR drop, VDD and VSS
     - 0.249% and 0.222% (share 0.5%)
     - 1.590% and 1.725% (share 2.0%)
   * - power
     - 33.8 mW
     - 155.5 mW

Sign-off's own time was about 17 minutes for the partition and 76 minutes for the top, whose deck check took the longest (4,528 s from the run's start).

The partition's timing views
----------------------------

The sign-off command's notes on closing now warn that a partition's views written with several corners loaded give the fast view the slow corner's clock-to-output, which hides hold misses at the top. ``flow/abstract.tcl`` already writes each corner's view in a session of its own (the make rule runs it once per corner, with that corner's Liberty alone), from an SDC without a driving cell. The routed views agree: ``drain_out_data[0]`` rises 308.7 ps after ``clk`` at SS, 226.7 ps at TT and 180.2 ps at FF, at the smallest slew and load. With the grade's derates in force, the partition timed alone from its netlist gives 512.0 ps from ``clk`` to ``scan_out[3]`` at SS and 462.7 ps without them, against 460 to 468 ps in the slow view's falling arc at the slews and loads near that path's, so the views carry no derate and the top applies it once.

Run 109: the window relation (survivor 92)
------------------------------------------

Survivor 92 loads the ghost unit's window position (``px``, ``py``, ``restart_step``, ``slot_select``) also on a commit that does not pop the word. The proof on the whole unit (*Mutant survivors*) stopped undecided at its hour, with and without reset. Two first attempts in run 109 tried that miter's k-induction with a relation between the copies written as assertions (yices, every register of the two copies asserted equal but the window position): each induction step took 17 minutes, and each of the two ended on a counterexample to induction that showed a gap in the relation, not a difference at a port.

``make ghost-relation`` does the induction step by hand. Both copies, read and reduced as for the proof (banks cut out, clock gates as enables), have every flip-flop turned into an input for its present value and an output for its next value. A harness (``scripts/ghost_relation.py``) feeds both copies the same inputs and the same present value of every flip-flop outside the window position, gives each copy its own window position, assumes a relation R on the present state, and asserts that every output of the unit and every next flip-flop value agree, and that R holds on the next state. R says that the window positions are equal, or that the unit is running a coarse tile (state RUN, level 0), waiting for a tile (WAIT) or starting one (START) while the changed copy holds the position of the step after the current word, and that the flush flag is set only in FLUSH. The harness has no flip-flop, so ABC's structural hashing merges the logic that both copies share, and what is left is the window position's cone. Since a start with both copies in one state and the flush flag clear satisfies R, the check shows that the changed copy's outputs equal the unit's in every cycle, under any inputs, as long as neither ``rst_n`` nor ``scan_en`` is asserted while the two window positions differ.

::

    ghost_relation: 152 flip-flops, 669 outputs, 179 compared in one step; window of 4 flip-flops related
    ghost-relation: Elapsed clock time [H:MM:SS (secs)]: 0:08:44 (524)
    GHOST RELATION PASS: tests/cases/ghost_window_commit.sed changes no output while reset and scan enable stay low with the window positions apart

The first two forms of R, in the two-copy miter, failed, each with a counterexample that named the gap:

- R with RUN alone: a reset in the cycle of an extra step, with the positions equal before it, leaves the changed copy one step ahead in WAIT. WAIT was added: nothing reads the position there, and the word counters that give the step after the word are not reset.
- R with RUN and WAIT: the positions still differ in START, which loads them in both copies at its clock edge. START was added, and the expected position is now formed from the word counters in the harness, the same formula on both states, since START's own step value is zero.

The first harness with turned flip-flops also compared the clock wires of the turned copies, which nothing drives there, and ABC failed it on them in 67 s. It now compares the unit's own outputs and the next values only.

A wrong edit fails the check. With ``ghost_idle_ring.sed``, which drops the ring from ``idle``, it ends in 83 s::

    GHOST RELATION FAIL: tests/cases/ghost_idle_ring.sed breaks the relation or an output in one step, model in .../ghost_relation/engine_0

The remaining case is the one that *Mutant survivors* describes: a reset or a scan enable while a coarse word has taken an extra step. Every slot's clock gate is open then, and the slots load from the differing position. The design restarts those slots before it sends them, which no check here shows, so the survivor keeps that written reason for that case alone. ``make ci`` now runs ``ghost-relation``.

End-of-life timing at ``scan_out[7]``
-------------------------------------

``make eol-timing`` times the top alone on its hand-off views at -2.6 ps at ``scan_out[7]`` (SS, func), which sign-off passes at +55.4 ps. Three sessions, each on the hand-off netlist and the partition's slow view (scratch scripts, not committed), took the difference apart:

- the reference register is not the cause. The hand-off SDC counts the budget from ``u_ghost_formatter.u_ghost.bounds[36]``, sign-off from ``u_level_router.b1_cell_copy[93]``. With sign-off's own SPEF and each of the two references in turn, the layout tool's timer gives -4.6 ps and -2.7 ps. The mean clock arrival over every register of the top, the partitions' included (timed flat), is 391.7 ps at SS, against 387.9 ps over the top's own registers, so the mean moves by 3.8 ps when the partitions count;
- the parasitics are not the cause either: the flow's SPEF gives -2.6 ps with the hand-off SDC, sign-off's -4.6 ps;
- the two timers take the reference register's clock arrival from different sides. With the same netlist, views, SPEF and SDC, the layout tool's timer captures at the reference's early arrival, 351.8 ps, plus 17.2 ps of reconvergence pessimism removed, and gives -2.7 ps; the timer of the sign-off command captures at its late arrival, 427.0 ps, with none removed, and gives +55.4 ps, sign-off's own figure.

The port budget counts from the register's mean arrival, midway between early and late (the sign-off command's SDC helpers define it so). Counted from there, 389.4 ps for ``b1_cell_copy[93]``, the path has +17.7 ps. The layout tool's figure is the pessimistic one and sign-off's the optimistic one, and the path passes at the budget's own reference. The same difference reaches every output budget at the top, and the layout tool's stage reports (``eco_summary.txt``: SS setup -1.1 ps at ``in_data[39]``) are read with it in mind.

Not checked
-----------

- ``make ghost-relation`` leaves out a reset or a scan enable while the window positions differ, as above. It also takes the clock gates as enables, as the proof does, and cuts the banks out with their read data shared.
- The midway figure for ``scan_out[7]`` (+17.7 ps) is a hand calculation from the two timers' arrivals, not a timer's report.
- CI (``.ci/run`` with an empty HOME) passed on a fresh clone of commit 3c83194 in 1,222 s, ``ghost-relation`` included (465 s of it).
