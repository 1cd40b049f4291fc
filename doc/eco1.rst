ECO 1: SLVERR for unlisted register addresses
=============================================

Release 1.1 answers every AXI4-Lite access with OKAY. The chip's bus error handling catches a wrong address only if the block answers it with an error, so with ECO 1 an access to an unlisted address (word index 24 and above, byte address 0x060 to 0xFFC) answers SLVERR (``2'b10``) on ``s_axi_bresp`` or ``s_axi_rresp``. The read still returns zero, the write is still ignored, and every listed address keeps OKAY. Nothing else changes. Release 1.2 is release 1.1 with this ECO.

We make the change as an ECO on release 1.1's routed top, so that the partitions, the floorplan, the clock tree and every other route stay as they were signed off. The released RTL, bench and scripts stay as they are, and make still rebuilds release 1.1's databases from them.

Logic
-----

The register block already decodes unlisted reads, which return zero. Two signals are added.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal
     - source
   * - ``bresp[1]``
     - The held write index is 24 or more. The index register loads only while ``awready`` is high, and ``awready`` stays low from the moment the address is held until the response has been taken, so the index holds for the whole response. No new flop is needed.
   * - ``rresp[1]``
     - A new flop ``read_unlisted`` beside ``rdata``, loaded with "the read index is 24 or more" on the same ``arvalid && arready`` as ``rdata``. It has no reset, like ``rdata``: ``rresp`` is read only with ``rvalid``, which is reset.

Bit 0 of both responses stays tied low. Neither bit 1 is gated with its valid, so both can be unknown after reset until the first access sets the index or the flop, as ``rdata`` can. AXI4-Lite defines a response only while its valid is high, and the four-state check watches the ready and valid ports. *Interface of greywacke-cae* says so. The RTL change is ``eco/slverr_rtl.patch`` (register block and top), the bench change ``eco/slverr_bench.patch``. ``make eco-sources`` applies both to a copy of the released RTL, bench and cases in ``build/eco/src``, and ``make eco-synth`` synthesizes the patched RTL with the released script and settings. That netlist is the reference of the ECO's equivalence check.

Cells and placement
-------------------

The ECO stage (``flow/eco_slverr.tcl``, ``make eco-layout``) reads release 1.1's final database, finds every net it needs by query (the write index flops' QN outputs, ``rvalid``'s QN, the input buffers of ``s_axi_araddr[11:5]`` and ``s_axi_arvalid``, and the port buffers of the response bits), and inserts eleven cells, all of them LVT like the rest of the top's own logic.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - cell
     - type
     - function
   * - ``u_eco1_write_upper``
     - AND5x1
     - write index bits 9:5 all zero
   * - ``u_eco1_write_unlisted``
     - OAI21x1
     - write index of 24 or more
   * - ``u_eco1_write_response``
     - BUFx4
     - drives the 48 um to the ``s_axi_bresp[1]`` port buffer
   * - ``u_eco1_read_upper``
     - OR5x1
     - ``s_axi_araddr[11:7]`` not all zero
   * - ``u_eco1_read_unlisted``
     - AO21x1
     - read index of 24 or more
   * - ``u_eco1_read_hold``, ``u_eco1_read_load``
     - NAND2x1, INVx1
     - ``arvalid && arready`` and its inverse
   * - ``u_eco1_read_next``
     - AO22x1
     - next state of the flop
   * - ``u_eco1_read_delay``
     - HB4xp67
     - hold delay in front of D
   * - ``u_register_block.read_unlisted$_DFFE_PP_``
     - SDFHx1
     - the new flop, a scan flop as every other register of the top, named as synthesis names the RTL's register
   * - ``u_eco1_read_response``
     - INVx2
     - the flop's QN turned to ``rresp[1]``, driving the port buffer

The two port buffers of bit 1 are reconnected from the tie cell to the new logic. No start cell is removed, resized or moved. The register block stands in the west band's configuration region, which is 87% used. The new cells take 91 sites of row (4.91 um, 1.33 um²), the widest of them the flop at 25 sites, and the region's fill has gaps of that size near the register block: the stage takes the fill out, places each new cell at the mean of the pins it connects, legalizes with every start cell locked, and puts the fill back after routing. The detailed placer moved three of the cells 3 to 6 um from their first places, because no nearer site was free.

The HB4xp67 is outside the flow's usual cells, which keep the weakest drives out to avoid crowding pins. It drives one D pin next to it, and one cell gives 50 to 55 ps at SS and 28 to 31 ps at FF where two or three buffers would otherwise be used. Without it the path from ``s_axi_arvalid`` to the flop had -18.0 ps of hold at SS and -15.4 ps at FF in a trial. The input budget counts from a port register's early clock, and the flop's leaf is among the latest of the ``axi_clk`` tree. In two more trials the weak outputs drove their long wires at 98 and 99 ps against the 90 ps limit, so the response inverter and buffer now start next to the cells that drive them.

Clock and scan
--------------

The flop joins the ``axi_clk`` leaf that is nearest the read channel's flops and has room under the fanout limit of 24 (``clknet_leaf_20_axi_clk``, 23 sinks before the ECO). No tree buffer is added or moved. The leaf's net is routed again with the data nets.

The flop joins the ``axi_clk`` chain (chain 19), because the top is full scan. It goes in ahead of the chain's flop on the same leaf that is nearest the read channel, so that both of its scan hops run between flops of one leaf, and it takes that flop's scan enable net. That cuts one scan link and routes the link, the new flop's scan output and one branch of the scan enable again. Chain 19 grows from 1,135 to 1,136 flops. The ECO stage finds the chain by following it from the flop to its scan-out port, and writes the scan lines of release 1.1's placement log with that chain one longer. The scan shift check runs on the edited top's netlist against those lines, and fails against release 1.1's own (``chain 19 has 1136 flops, the placement log 1135``).

Frozen and targets
------------------

The ECO's sign-off configuration (``signoff/greywacke-eco1.toml``) has the same limits as the top, through the locked limits file. Its ``[frozen]`` table starts from release 1.1's final DEF.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - item
     - kept
     - reason
   * - ports, pins, pin order, outline
     - yes
     - the interface and abstract of the top do not change
   * - placement
     - yes
     - no start cell moves. Fill is taken out and put back, and the check does not count fill, taps or decaps among the start cells.
   * - netlist, logic
     - no
     - the ECO adds logic, which equivalence against the patched RTL judges
   * - clock tree
     - no
     - one flop joins a leaf
   * - base layers
     - no
     - new cells stand where fill was

The ECO's own targets are goals in that configuration. The plan adds 11 cells and routes the 31 nets that it touches again. The router clears its first markers (158 on release 1.1) by moving the wires of neighbouring nets too, and 180 other nets changed in the trial, 209 nets in all. The same 180 changed with every other net under ``dont_touch``, so the target allows for them. Holding the neighbours would take a scratch session in which they become special nets and a splice of the new wires into the layout, which we have not tried.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - target
     - planned
   * - cells added
     - at most 12
     - 11
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - at most 240
     - 31 touched, about 210 with the router's neighbours

The response ports keep the AXI4-Lite output budget of half the ``axi_clk`` period (952 ps). The ECO stage stops if any path through a touched net misses the flow's margins (10 ps setup, 8 ps hold), or if any pin of those nets passes its slew limit.

Sign-off
--------

``make signoff`` rebuilds release 1.1, applies the ECO, and runs the sign-off command on ``deposit``, ``greywacke`` and ``greywacke-eco1``. The own checks then run on the ECO's layout as well (``make eco-own-checks``): the four-state start of the patched RTL, scan shift through every chain, flat timing, clock layers, the SLVT share and utilization, and the IR split.
