Bump mesh, scan ports and the ECO stage's last repairs
======================================================

Runs 102 to 107 took the top from run 101, which missed the IR drop limit on both rails, three slew pins on one reset net and flat timing at ``scan_out[3]``, to a layout that the sign-off command passes whole (run 107, SIGNOFF PASS greywacke, 29 checks passed), with the project's own checks passing on both levels. The partition is run 97's throughout: every flow change below leaves its ECO stage with nothing to do, and it rebuilds to the same DEF (sha256 247f6de5). Trials ran in scratch folders at four threads; the runs are the flow at eight.

The bump mesh (trial on run 101, run 102)
-----------------------------------------

Run 101's M8 and M9 straps were 1.6 um wide with one strap of each rail every 20 um. Each partition's current enters the top along a column at its centre, where its M6 pins meet the top's M7 straps, and the sign-off's currents showed VSS taking the longer way on both layers:

- no VSS strap on M8 ran under any VSS bump. The rows of VSS bumps stand at y = 40 + 40k um and the VSS straps at 31.1 and 51.1 um, so the current of each VSS pad ran 4 to 6 um along M9 from a strap to the pad's source points (in the trial with 2.8 um straps, 10.2 mA in one such run, about 7 mV);
- the VSS bump columns stood 12 to 18 um from the partitions' centre columns, against 2 to 5 um for VDD, and that current ran along the M8 straps at 0.25 ohm/um.

The new mesh has straps of 2 um, the widest that the deck allows, and the rails alternate every 4 um on both layers, each rail every 8 um. Since 40 um is five of those pitches and the VSS array stands 20 um from the VDD array, a strap of each bump's own rail runs through its middle both ways, and the middle source point of every pad lies on a crossing of two straps of its rail. The first VDD column moves to x = 8 um, which puts the partitions' centre columns 8.5 to 11.5 um from the nearest bump column of either rail.

.. list-table::
   :header-rows: 1

   * - sign-off, ir only
     - VDD
     - VSS
   * - run 101, 1.6 um straps every 20 um a rail
     - 2.01%
     - 4.38%
   * - trial on run 101's DEF, straps of 2.8 um (over the deck's 2 um)
     - 1.78%
     - 3.18%
   * - trial on run 101's DEF, the new mesh
     - 1.59%
     - 1.72%
   * - run 105, the new mesh routed
     - 1.59%
     - 1.72%

The top's limit is 2.0% on each rail. Both worst points are still at the partitions' centres (u_deposit3 for VDD, u_deposit2 for VSS).

The reset bypass under case analysis (run 102)
----------------------------------------------

The three slew pins of run 101 sat on ``rst_n AND test_mode`` and its inverse, the reset synchronizers' bypass. In the functional constraints ``test_mode`` is 0, so the net is constant, and the layout tool computed no slew on it (0 ps at the INVx1's output), while sign-off times every net. The ECO stage now repairs with ``test_mode`` free as well as ``scan_en`` (``repair_free_ports`` in the top's settings). No pin of that net is over the limit since.

Scan ports of the west partitions (run 102)
-------------------------------------------

Chain 3 of each partition ends at a register of its drain, about 200 ps of buffered wire from its ``scan_out`` pin. From the vertical channel's south mouth, where all scan ports stood, the top added 185 um and 105 ps for ``u_deposit0``, and its ``scan_out[3]`` missed by 7.3 ps in the layout tool's timing and by 5.9 ps in flat timing; the other three chain-3 ports were at -1.2, +0.3 and +2.1 ps in the layout tool's timing. The partitions' scan pins face the horizontal channel, so the chains of ``u_deposit0`` and ``u_deposit2`` (bits 0 to 3 and 8 to 11) now leave on the west edge at that channel's mouth, about 90 um from their pins. In run 107 sign-off's worst output path is ``scan_out[7]`` of ``u_deposit1`` at +55.4 ps, and flat timing's worst path is an ingress port (+1.1 ps).

Router markers at a ghost bank (runs 102 to 105)
------------------------------------------------

Run 102's route stage left 51 router violations and its ECO stage 25, all within 1 um of the west (pin) edge of ghost bank 0 at x = 345.3 um, y = 153 to 175 um, nearly all shorts on M6 between signal nets. A build of the same commit with the old scan ports (trial) left 13 at the same place, so the pins are not the cause; run 101 had routed that edge clean. Three ways of routing again were tried on the ECO stage:

.. list-table::
   :header-rows: 1

   * - what is routed again, three rounds at most
     - markers left
   * - run 103: the markers' nets and every net with a pin over a slew limit (clock gates' outputs among them)
     - 5, after 75 and 43 in between
   * - run 104: the markers' nets alone
     - 12
   * - trial on run 104: every net of the bank and of the cells up to 7 um in front of it (2,241 nets)
     - 0 in one round
   * - run 105: every net of the cells and macros within 5 um of a marker, and the markers' nets
     - 0 in one round (1,421 nets)

The ECO stage keeps the last of these.

Slew at sign-off (runs 105 to 107)
----------------------------------

Sign-off of run 105 (ir, electrical and slack only) passed ir and slack and found 68 pins over 90 ps at SS, against one in the layout tool's report. Two causes:

- nets that the router had led round crowded spots in the east band. One scan connection of 62 um ran 235 um (257 ps at ``hold119887/A``); routed again alone it took 71 um and 62 ps (trial). The ECO stage's last rounds now also route again every net with a data pin over its limit (run 106: 26 pins at sign-off).
- the scan enable's tree in the ghost unit, at 110 to 144 ps. The layout tool's timing read the same (within 5 ps) once ``scan_en`` and ``test_mode`` were free, but its rounds had stopped short of them and the stage's reports, under case analysis again, hid them. The stage now ends its repair with ``repair_design`` on what is left with those ports free (88 pins in the layout tool's count, 49 cells changed or added), legalizes the new and resized cells with all others held in place, and routes their nets again. The marker rounds after it routed 3,040 nets around 70 new markers and left none.

Run 107, at sign-off (ir, electrical and slack): no pin over the slew limit at any corner, setup +10.0 ps at SS (``in_data[39]`` into the ingress buffer), hold +5.3 ps at FF (``in_data[89]``).

.. list-table::
   :header-rows: 1

   * - top
     - run 101
     - run 107
   * - IR drop VDD, VSS (sign-off)
     - 2.01%, 4.38%
     - 1.59%, 1.72%
   * - slew pins over 90 ps at SS (sign-off)
     - 3
     - 0
   * - router markers
     - 0
     - 0
   * - setup at SS, hold at FF (sign-off)
     - +22.2 ps, +7.6 ps
     - +10.0 ps, +5.3 ps
   * - sign-off verdict
     - FAIL (ir, electrical, record; six stale pending rows)
     - PASS, 29 checks
   * - flat timing, func: setup at SS, hold at FF
     - -5.9 ps, +8.1 ps
     - +1.1 ps, +7.0 ps

Run 107, whole sign-off
-----------------------

The whole sign-off of run 107's layout ran with ``--record`` (81 minutes at -j 4), and its figures stand in ``runs/signoff.csv``:

::

    pass setup/func/SS: 0.009967 ns (at least 0), in_data[39] to u_ingress_buffer.out_data[39]$_DFF_P_/D
    pass output_setup/func/SS: 0.055387 ns (at least 0), u_deposit1/scan_out[3] to scan_out[7]
    pass hold/func/FF: 0.00533 ns (at least 0), in_data[89] to u_ingress_buffer.out_data[89]$_DFF_P_/D
    pass slew/func/SS: 0 pins over; worst u_ghost_formatter.u_ghost.u_parent_record.g_lane[2].u_gate.u_icg/SE 0.08971 ns (at most 0.09)
    pass port_skew/func/SS/clk: 0.017751 ns (at most 0.0476); 0 of 834 port registers over
    pass drop/VDD: 1.5901 % (at most 2); drop/VSS: 1.7249 % (at most 2)
    pass rules: 0 violations; shorts: 0 shorts; opens: 0 of 70467 signal nets open
    pass deck: ran 258 rules (190 of 950 windows; 228082 markers in 17 rules that stock blocks break too, not judged)
    pass levels/deposit: build/signoff/deposit/report.json says PASS
    SIGNOFF PASS greywacke: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks (``make own-checks``) passed on the same layouts: four-state start, latency (16 cycles), scan shift through all 20 chains, flat timing (func: setup +1.1 ps at SS, hold +7.0 ps at FF; shift: setup +1,765.6 ps, hold +7.0 ps), clock trunk layers (219 trunk nets on M6 and M7), SLVT share 10.3% and 65.5% of the core used, the IR split (VDD 1.84% and VSS 1.95% for both levels together) and the bump sources. ``make handoff`` read back every view of both levels. A clean clone of commit 7d7b597 rebuilt both levels to the same DEF, netlist and GDS byte for byte (sha256 of the top's DEF 454685ca), after a fix to the Makefile: from a clean build the top's clock tree stage had not waited for the partition's fast view.

Left open
---------

- ``make eol-timing`` times the top alone on its hand-off views at -2.6 ps at SS, at ``scan_out[7]``, where the hand-off SDC counts the port budget from a register of the ghost unit; sign-off passes the path at +55.4 ps and flat timing passes it too. Not worked on.
- Little slack is left: +10.0 ps setup at SS and +5.3 ps hold at FF at sign-off, +1.1 ps setup in flat timing, on the ingress ports, and the worst data slew at SS is 89.7 ps against 90 ps.
- The route stage itself still leaves violations at ghost bank 0's pin edge and long detours in the east band; the ECO stage mends them. The cause of the difference from run 101, which routed that edge clean, was not found: the grid near the bank differs only in where the M7 to M8 vias stand.
- ``make signoff`` as one command from a clean clone was not run on these layouts. In the clean clone, ``signoff run signoff/deposit.toml`` gave SIGNOFF PASS deposit (28 passed, the record check passing against ``runs/signoff.csv``, the lock check not applicable in that folder); the top's whole sign-off ran in the working build only, on a layout that the clean clone reproduces byte for byte.
