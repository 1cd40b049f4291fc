ECO 5: clock transitions within the clock-path limit
====================================================

The functional constraints limit every transition on a clock path to 50 ps (``set_max_transition -clock_path``, *greywacke-cae specification*, Timing grade), at every corner. Release 1.5's routed top breaks that limit at SS on 67 clock-path pins, the worst ``clkbuf_leaf_1__11548_/A`` at 58.7 ps, by the project's clock-transition check on the sign-off command's own SS parasitics (run 119). The issue that reported them counts 69 at SS, and 2 at TT, the worst the same pin at 51.65 ps; TT was not timed here. The sign-off command's electrical check does not judge the clock-path limit. They are inputs of leaf buffers at the far ends of the roots behind the top's clock gates, the outputs of clock gates whose leaves lie far apart, and pins of three trunk nets. The cause is the wire: each root behind a gate drives 5 to 13 leaf buffers along a column of up to 85 um, and every clock wire at the top is at the least width of its layer. The clock tree assigns the trunk nets a rule of double width and spacing, but the layers' tables of widths have no such width (M6 and M7 allow 32 nm and then 160 nm and up), so the router keeps each wire at 32 nm and writes it as taper. ECO 5 brings every clock-path pin within the limit. Release 1.6 is release 1.5 with this ECO.

We make the change on release 1.5's routed top, as ECOs 1 to 4 were made, so that the partitions, the floorplan, the trunk and every other route stay as they were signed off. The RTL, the bench and the logic are release 1.5's. Releases 1.1 to 1.5 stay as they are, and make still rebuilds their databases.

The stage
---------

The ECO stage (``flow/eco_clock_slew.tcl``, ``make eco5-layout``) reads release 1.5's final database under ECO 2's functional constraints and extracts its wires with the fill in place. It finds each clock-path pin over ``CLOCK_SLEW_TARGET`` (46 ps, in ``eco/eco5.mk``) by the timer's own slew check, with the limit on clock paths set to the target, and takes each pin's driver. For each driver it takes the first of these that brings every clock pin of its nets within the target:

- the same cell at the lowest threshold voltage (SLVT), which has the same footprint and pins, so no wire changes;
- a larger size at that voltage (``ICGx4`` to ``ICGx5``; ``BUFx12f`` and ``BUFx16f`` up to ``BUFx24``), where it stands if the sites it grows into are free, or else at the nearest free sites;
- for a root buffer, a level of buffers under it: one ``BUFx24`` at SLVT at the centre of each run of at most ``CLOCK_SPLIT_LOADS`` (4) of its loads, sorted along the column, all driven by the root. The root and the leaf buffers below it take SLVT too, which takes back the added level's delay at SS.

Trials in run 119 first cloned each root beside itself, or at its loads' centre, driven by the clock gate. Beside the gate, a clone driving even one leaf 45 um away was still over the target, since the wire, not the driver, sets the transition there. At the loads' centre, the gate's own output net ran 70 um to the clones and read 80 ps, since an ``ICGx4`` is far weaker than a ``BUFx24``. A level under the root keeps each long wire on a strong driver with few loads. The stage takes out the fill, legalizes the new and grown cells with every other cell locked, routes the changed nets again, puts the fill back and extracts again. It repeats while a clock-path pin is over the target, at most three times.

At FF the new levels leave their trees a few ps later than before (+5 to +6 ps on the drain landings' trees, where the level adds more than SLVT takes back), and hold from the partitions' drain ports into the north landing fell to -1.1 ps in a trial. The stage then repairs hold on the extracted wires up to the flow's hold margin of 8 ps, moving no cell, legalizes the repair's cells, and routes their nets again. This also mends the three ends that were under the margin in release 1.5 (6.9 ps at FF into ``u_drain_merge.u_north_landing.out_data[165]``, the lowest).

The stage stops if any clock-path pin stays over the target, if the worst setup or hold slack at either corner of the paths between registers, macros and partitions ends under the flow's margins (10 ps setup, 8 ps hold) and under where it started, if a pin of a changed net passes its slew limit with the scan ports free, or if ECO 4's commit check fails on the edited top. Paths from and to ports are left to the sign-off run: their budgets count from a reference register near the mean clock arrival, which the layout tool's timer reads at its early arrival and the sign-off command at its late one (README, Open items), and the constraints are read again on the extracted wires before each of the stage's timing figures.

The target lies 4 ps under the limit. On release 1.5's top the layout tool's extraction with the fill in place reads the worst pin at 57.9 ps, against 58.7 ps from the sign-off command's parasitics, and on the 2,121 clock pins over 30 ps that both list, the sign-off command's reading lies from 2.4 ps under to 3.0 ps over the layout tool's (run 119).

What changed
------------

On release 1.6's layout (run 121, DEF sha256 2c7a5d59) three rounds brought every clock-path pin within the target. By kind:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - cells
   * - level buffers added (``BUFx24`` at SLVT) under the roots of the drain landings', the output buffer's skid and one ghost record lane's gated trees (``_11546_``, ``_11547_``, ``_11548_``, ``_11568_``, ``_11571_``)
     - 15
   * - roots to SLVT (``BUFx24``), with or without a level below
     - 11
   * - leaf buffers under the new levels, and one trunk buffer, to SLVT (``BUFx12f``)
     - 54
   * - trunk buffer to SLVT (``BUFx16f``)
     - 1
   * - clock gates to SLVT (``ICGx4``)
     - 9
   * - clock gates to ``ICGx5`` at SLVT; two of them moved, one to free sites nearby and one a site to the left
     - 5
   * - hold cells added by the hold repair (34 ``BUFx2``, 3 ``BUFx4``)
     - 37
   * - cells resized by the hold repair (``BUFx2`` to ``BUFx4``)
     - 5

The new level's nets are held to the clock layers, M6 and M7, as the other trunk nets are. The stage's own figures on the layout tool's extraction (``build/eco5/greywacke/eco5_clock_slew.txt``): 62 clock-path pins over 50 ps and 113 over the target before; none over the target after, the worst ``clkbuf_leaf_2__11588_/A`` at 45.9 ps; the worst slack of the paths between registers, macros and partitions went from +13.5 to +10.6 ps of setup at SS and from +6.9 to +8.1 ps of hold at FF, and from +25.5 to +27.4 ps of hold at SS; no router marker, short or open. The mean clock arrival at the top's flops moved from 388.4 to 385.8 ps at SS and from 241.7 to 241.6 ps at FF. The flops' arrivals spread over 43.5 ps at SS (36.2 before): the latest are the 62 flops of the ghost record lane's tree (``_11568_``), whose new level leaves them about 10 ps later at SS and 12 ps later at FF. The drain landings' and output buffer's trees move by -2 to +0.4 ps at SS and +5 to +7 ps at FF.

Frozen and targets
------------------

The ECO's sign-off configuration (``signoff/greywacke-eco5.toml``) has the same limits as the top, through the locked limits file, release 1.5's design and bench, and ECO 2's functional constraints with the skew budget. Equivalence takes release 1.5's synthesized netlist as its reference. Its ``[frozen]`` table starts from release 1.5's final DEF and keeps ports, pins, pin order, outline and logic: only sizes, threshold voltages and buffers may differ. The clock tree, netlist and placement change by design. The base layers change where the new and larger cells take the place of fill.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - target
     - run 121
   * - clock-path pins over 50 ps
     - none, at every corner
     - none at SS on the sign-off command's parasitics (worst ``clkbuf_leaf_2__11557_/A`` at 47.6 ps, 12 pins over 46 ps)
   * - cells added
     - at most 52
     - 52: 15 level buffers and 37 hold cells
   * - cells removed
     - 0
     - 0
   * - cells moved
     - at most 3
     - 3: two of the clock gates that grew, and one more cell
   * - cells resized
     - at most 85
     - 85: 80 clock cells, 5 on hold paths
   * - nets rerouted
     - at most 1,300
     - 1,265: the nets of the new and changed cells and the neighbours that the router moved

The targets for cells and nets are the figures of run 121's stage, set after it (the sign-off command's frozen check on its layout).

Test
----

``make eco5-clock-slew-check`` (``flow/clock_slew_check.tcl``) times a routed top at SS and FF on its final parasitics. It fails unless every clock-path pin is within ``CLOCK_SLEW_TARGET``, and lists those over the target and over the limit. On ECO 5's top it passes (11,712 clock-path pins, the worst at 45.9 ps, run 121). On release 1.5's top it fails (``make eco5-clock-slew-check CLOCK_SLEW_TOP=build/eco4/greywacke``: 113 pins over 46 ps, 62 of them over 50 ps, the worst ``clkbuf_leaf_1__11548_/A`` at 57.9 ps). Fed the sign-off command's SS parasitics of release 1.5's top in place of the top's own, it gives that command's figures: 67 pins over 50 ps, the worst at 58.7 ps. It is run by ``make eco5-own-checks`` and so by ``make signoff``.

Verification
------------

``make signoff`` rebuilds releases 1.1 to 1.5, applies ECO 5, and runs the sign-off command on ``deposit`` and then on ``greywacke-eco5``. In run 121 (``make signoff ECO_RECORD=--record`` on cbcf754, with run 120's build) ``greywacke-eco5`` gave SIGNOFF PASS with 30 checks passed (``frozen``, ``equiv``, ``rtl``, ``bench``, ``mutants``, ``electrical``, ``clocks``, ``sdc``, ``levels`` and ``goals`` among them, and ``record`` not applicable, since that run wrote the figures that ``runs/signoff.csv`` holds): setup +12.3 ps at SS and +134.6 ps at FF, hold +26.3 ps at SS and +1.4 ps at FF (release 1.3's crossing, +2.6 ps before), IR drop 1.59% on VDD and 1.72% on VSS, and 155.5 mW. The own checks on ECO 5's top (``make eco5-own-checks``) passed: the four-state start of release 1.5's RTL, the clock-transition check, ECO 4's commit check, scan shift through all 20 chains, flat timing (setup +1.6 ps at SS, hold +5.5 ps at FF), clock layers, the SLVT share (10.5%) and utilization (65.5%), and the IR split. Run 120, on a fresh clone of 9198191, had given SIGNOFF PASS too, and failed the clock layers on the new level's nets before the stage held them to M6 and M7.

The RTL, bench and function are release 1.5's, so no bench test was added.
