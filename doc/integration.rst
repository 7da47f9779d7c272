Chlef-CHDEC integration notes
=============================

``chdec`` goes into the chip as one hard block with its own clock trees, power grid and scan chains.
It is 2364.00 um wide and 1818.18 um high, with its origin at the lower left corner.
Soft frames from the equalizers enter at the west edge and decoded frames leave for the framer at the north edge, with the register port, clocks, resets and scan pins on the west edge too. The block is placed in R0, so that these edges face their partners.
The chip feeds the block's supply from TopMetal2, which is otherwise left to the chip.

Every figure below names the run whose database it comes from.
The figures are those of run 22, whose layouts have an antenna diode (``sg13g2_antennanp``) beside every SRAM input and every gate that an SRAM output drives ("Chlef-CHDEC plan", section Memories).
Run 22 built the base revision with the flow inputs of commit 37b4aaf from an empty build folder, through ``make signoff``, which also made the ECO revision on the base's final database.
A figure given for one revision only says which.

The base revision gives SIGNOFF PASS from ``make signoff`` in run 22.
Setup is met by 0.154 ns at the slow corner and hold by 0.064 ns at the fast corner, and IR drop, DRC and LVS pass.
The ECO revision gives SIGNOFF PASS from the same ``make signoff``, with setup met by 0.157 ns at the slow corner and hold by 0.064 ns at the fast corner, and IR drop, DRC and LVS pass.
Both revisions also give SIGNOFF PASS from their release runs on the same databases.

Hand-off views
--------------

The figures below are those of the views written in run 22. Four points of the views matter at the chip:

- The abstract obstructs Metal1 to Metal5 over the whole outline, except 0.60 um round each pin of the layer and the keep-out on Metal1 to Metal4, so the chip router can reach every pin.
- The timing models carry the block's on-chip variation. OpenSTA writes them without the 5% derates, and the hand-off step adds each port's share of them to its arcs ("Chlef-CHDEC plan", section Hand-off views). A clock-to-output arc carries the late share in the slow and typical models and the early share in the fast model, so output setup is taken from the slow model and output hold from the fast one.
- The models count from the edge at the clock pin, with the tree inside them and the slew of the ``sg13g2_buf_8`` that the constraints assume at the pin.
- A clock-to-output table gives the delay at the load on the pin.

``make handoff_check`` reads each revision's views back as chip integration will: the abstract from its file (``tools/check_abstract``), each mode's constraints on the netlist and slow parasitics, which must resolve without a warning, and for each corner a chip-level netlist built from the abstract, the timing model and the port budgets, timed against the block's flat timing port by port.
In run 22 the two agree within 0.0003 ns at slow and 0.0001 ns at fast in both revisions, against an allowance of 0.01 ns ("Chlef-CHDEC plan", section Hand-off views).
A fast model written with the slow corner loaded is off by more than 0.5 ns and fails the check.

``make handoff_views`` writes the views of a revision into the ``handoff`` folder of its build folder, from the final database and layout found there.
The base revision uses the default build folder, and the ECO revision is handed off by the same rule with ``FLOW_BUILD`` set to its own build folder. ``make handoff`` runs it for both.
The rule does not build the database, so ``make final`` (or the ECO's flow) comes first, and a missing database stops it.
The views are written again whenever the content of the database, the layout, the scripts, the kit views or the extraction settings changes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``chdec.gds``
     - the final layout with the kit's cell and SRAM layouts, a copy of the flow's stream
   * - Abstract
     - ``chdec.lef``
     - outline, signal and supply pins, obstructions over the whole outline on Metal1 to Metal5 except 0.60 um round each pin and the keep-out on Metal1 to Metal4 (see Layers and Process-monitor keep-out)
   * - Netlist
     - ``chdec.v``
     - every cell and SRAM, without supply pins and without fill cells
   * - Netlist with supplies
     - ``chdec_pg.v``
     - the same instances with VDD and VSS ports and every supply pin connected, for LVS and power analysis at the chip
   * - Parasitics
     - ``chdec_slow.spef``, ``chdec_typ.spef``, ``chdec_fast.spef``
     - one OpenRCX extraction with the platform's rules, resistance and capacitance scaled for each corner
   * - Timing models
     - ``chdec_slow.lib``, ``chdec_typ.lib``, ``chdec_fast.lib``
     - functional mode, each written in a session that holds only that corner's Liberty and parasitics, with each port's share of the block's on-chip variation added to its arcs, counted from the edge at the clock pin
   * - Constraints
     - ``chdec_func.sdc``, ``chdec_shift.sdc``
     - the signed-off constraints of each mode as the timer resolved them on the routed block, with the same exceptions and case analysis and nothing else

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - RC factor
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.11
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - 1.00
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.89

The port delays in the constraints refer to one register clock pin of each clock whose latency lies nearest the mean, so they are read with the block's netlist and parasitics.
The hand-off step picks that register after reading the final parasitics.
In run 22 this is ``u_rx.beat_slots[3]/CLK`` for ``clk`` and ``u_regs.hold_address[0]/CLK`` for ``reg_clk`` in the base revision, and ``u_rx.write_data[18]/CLK`` and ``u_regs.hold_address[3]/CLK`` in the ECO revision.
The models carry the functional mode only. Scan shift is timed at the chip on the netlist, parasitics and ``chdec_shift.sdc``.

The views of run 22 were written from each revision's final database by the hand-off steps of ``make signoff``.
``tools/view_figures`` reads the figures in the table from each revision's hand-off folder. It parses every view as text, except the layout, which it reads through KLayout's Python module.
``make handoff_check`` then reads the abstract, the constraints and the timing models back into OpenROAD and OpenSTA, as given above.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Run 22, base revision
     - Run 22, ECO revision
   * - Layout
     - stream read, top cells and the extent of every shape
     - one top cell ``chdec``, every shape within 2364.00 x 1818.18 um, the same bytes as the final layout
     - the same
   * - Abstract
     - parsed, and judged by ``tools/check_abstract``
     - 2364.00 x 1818.18 um, 170 pins (91 inputs, 77 outputs, VDD and VSS), no failure
     - the same file, byte for byte
   * - Timing models
     - parsed
     - each 168 signal pins (7 buses), VDD and VSS as supply pins at 1.08, 1.20 and 1.32 V
     - the same
   * - Netlists
     - instances counted by master, supply connections counted
     - 93,206 instances (93,197 cells, 3,274 of them ``sg13g2_antennanp``, and 9 SRAMs) of 51 masters in both, VDD and VSS ports in ``chdec_pg.v`` only, where every supply pin of every instance is connected
     - 93,325 instances (93,316 cells, 3,303 of them ``sg13g2_antennanp``, and 9 SRAMs) of 51 masters, otherwise the same
   * - Parasitics
     - headers, and every capacitance and resistance compared with typical
     - 89,680 nets in ns, pF and ohm. Slow is 1.110 and fast 0.890 times typical on every value, 801.6, 722.2 and 642.8 pF in all.
     - 89,772 nets, the same units and factors, 807.4, 727.4 and 647.4 pF in all
   * - Constraints
     - parsed, and read in OpenSTA on the netlist and slow parasitics
     - the clocks, budgets, drivers and loads given under Clocks and Port budgets, in ``func`` and ``shift``, both resolved without a warning
     - the same, with its own reference pins

In run 22 the flow's ``timing_eco`` stage added 59 cells in two rounds after the route repair and resized none. Both revisions have these cells.
A ``sg13g2_buf_4`` drives each of nine SRAM inputs.
Eight more ``sg13g2_buf_4`` stand in front of the loads of SRAM outputs that drove more than 54 fF, all of them on outputs of ``u_inbuf``.
A ``sg13g2_dlygate4sd3_1`` drives each of the scan inputs of ``u_lvu1.u_fetch.fifo[28]`` and ``u_lvu1.u_fetch.fifo[67]``.
The other 40 are ``sg13g2_antennanp`` diodes on the nets of SRAM pins, 34 from the first round and 6 from the second.
The ECO revision's ``5_eco_pins`` stage buffers an SRAM input whose slew at the slow corner is above 0.50 ns after the ECO's route, or an SRAM output loaded with more than 54 fF. In run 22 it found no such pin and kept the route.

Outline and pins
----------------

Signal pins are 0.20 um by 0.72 um, on Metal3 at the west edge with a pitch of 2.10 um and on Metal2 at the north edge with a pitch of 2.40 um.
No pin lies on the south or east edge.
The table gives pin centres along the edge in the order of the pins, from the lower coordinate up, and each bus starts with its most significant bit.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Ports, in order
     - Pins
     - Run 22 (um)
   * - west, Metal3
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 20
     - y 110.88 to 150.78
   * - west, Metal3
     - ``in_valid``, ``in_ready``, ``in_data[31:0]``
     - 34
     - y 438.48 to 507.78
   * - west, Metal3
     - ``clk``, ``rst_n``
     - 2
     - y 545.58 and 547.68
   * - west, Metal3
     - ``reg_clk``, ``reg_rst_n``
     - 2
     - y 1274.28 and 1276.38
   * - west, Metal3
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_ack``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 75
     - y 1452.78 to 1608.18
   * - north, Metal2
     - ``out_valid``, ``out_ready``, ``out_first``, ``out_data[31:0]``
     - 35
     - x 462.72 to 544.32

The abstracts of both revisions in run 22 are the same file and have exactly these pins.
The ports themselves are specified in "Chlef-CHDEC interface", section Ports.

Supply
------

The block has one supply, VDD at 1.20 V nominal, and its ground VSS.
The SRAMs' VDD, VDDARRAY and VSS are joined to them inside the block.
The supply pins are the block's TopMetal1 straps, 4.0 um wide and running the full height of the block, so the chip can drop TopVia2 onto them anywhere over the block.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Run 22, left edges (um)
   * - VSS
     - TopMetal1
     - 31 at a 75.6 um pitch
     - x 45.88 to 2313.88
   * - VDD
     - TopMetal1
     - 31 at a 75.6 um pitch
     - x 83.68 to 2351.68

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block, run 22, base revision
     - Abstract
   * - Metal1
     - standard-cell rails and pins
     - obstructed, except over the keep-out
   * - Metal2
     - signals (1,654.4 mm), north pins and SRAM signal pins
     - obstructed, except over the keep-out
   * - Metal3
     - signals (2,195.7 mm) and west pins
     - obstructed, except over the keep-out
   * - Metal4
     - signals (276.2 mm) and SRAM supply pins
     - obstructed, except over the keep-out
   * - Metal5
     - signals (342.3 mm) and supply straps across the survivor SRAMs
     - obstructed over the whole block
   * - TopMetal1
     - supply straps, which are the supply pins
     - obstructed, with the VDD and VSS pins
   * - TopMetal2
     - nothing, and no shape in the layout of either revision
     - free for the chip

The wire lengths are those of the base revision's sign-off in run 22.
The ECO revision's sign-off in run 22 gives 1,656.2, 2,208.0, 287.1 and 349.2 mm on Metal2 to Metal5.
In the views of run 22 Metal1 to Metal5 are obstructed up to the east edge. The TopMetal1 obstruction ends at x = 2355.68 um, the east side of the last VDD strap, so a strip of 8.32 um along the east edge is open on TopMetal1. Nothing of the block lies there.

Process-monitor keep-out
------------------------

The keep-out for the chip's process monitor is a square hole in the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
   * - Position
     - x 691.68 to 1199.52 um, y 653.94 to 1164.24 um
   * - Size
     - 507.84 x 510.30 um, 6.03% of the block
   * - Centre
     - 0.400 of the width from the west edge, 0.500 of the height
   * - Blocked for the block
     - placement, Metal1 to Metal4
   * - Block layers above it
     - TopMetal1 supply straps every 37.8 um, and Metal5 wires. In the base revision's final database of run 22, 85 nets (10 of them clock nets) have 43.2 mm of Metal5 inside the keep-out, as counted by a script outside the project.

The position and size hold for both revisions, whose abstracts are the same file.
The abstract leaves the keep-out open on Metal1 to Metal4, so the monitor's shapes and wires there meet no obstruction of the block.
The outline of the abstract still covers the keep-out, so the chip's placement must let the monitor overlap it.
The monitor can take its supply from the VDD and VSS straps that cross it.
How its signals leave the keep-out is not settled yet. The block's Metal5 wires and TopMetal1 straps cross it, and the abstract obstructs both layers over it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Uncertainty, setup / hold
     - Mean arrival at the registers, slow / typ / fast, run 22 sign-off
     - Insertion at the pin, rising edge, min to max, slow / typ / fast, run 22 models
   * - ``clk``
     - 7.518 ns (133 MHz)
     - 40 ns
     - 0.225 / 0.05 ns
     - 2.059 / 1.320 / 0.907 ns
     - 1.521 to 2.748 / 0.976 to 1.767 / 0.663 to 1.203 ns
   * - ``reg_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - 1.2 / 0.05 ns
     - 0.323 / 0.204 / 0.137 ns
     - 0.285 to 0.293 / 0.179 to 0.186 / 0.119 to 0.125 ns

The arrivals are the base revision's. The ECO revision's from the run 22 sign-off are 2.061 / 1.321 / 0.907 ns for ``clk`` and 0.325 / 0.205 / 0.138 ns for ``reg_clk``.
Its models of run 22 give the same insertion as the base's to within 0.005 ns. The project's clock check (``tools/check_clocks``) of run 22 gives a mean ``clk`` latency at the slow corner of 2.122 ns in the base revision and 2.123 ns in the ECO revision, over the registers other than the survivor word registers. For ``reg_clk`` it gives 0.339 ns in the base revision and 0.342 ns in the ECO revision.

- The two clocks are asynchronous. The register port's handshake needs a ``reg_clk`` period between 1.5 and 31 ``clk`` periods, which is 233 ns at 133 MHz ("Chlef-CHDEC interface", section Access time).
- Every register, clock gate and SRAM of the block is on one of the two trees, which start at the pins. The base revision's sign-off in run 22 gives 1.217 ns of skew on ``clk`` across its registers. Without the 512 survivor word registers, which are clocked late by design, the project's clock check gives 0.946 ns at the slow corner and 0.382 ns at the fast corner in run 22.
- The constraints assume a ``sg13g2_buf_8`` driving each clock pin. The models leave that driver out, and their arcs count from the edge at the clock pin, with the tree inside them.
- The chip's tree must take ``clk`` and ``reg_clk`` as sinks with the insertion above, so that the chip's registers on either side of a port are clocked together with the block's registers.
- The port budgets count from the reference register that the constraints name. Its late arrival counts for setup and its early arrival for hold, so the chip's registers at the ports must see their clock at those times, with the chip's own variation on its tree. The hand-off check clocks them so.

Port budgets
------------

Each budget is the time outside the block, counted from the mean arrival of the port's clock at the block's registers.
An input must arrive no earlier than the minimum and no later than the maximum after that edge, and an output must be captured outside within the maximum before the next edge, with the minimum as its hold.
The budgets therefore hold when the chip's registers at the far end see their clock at the block's mean arrival.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input, max / min
     - Output, max / min
     - Load
   * - Soft input, west
     - ``in_valid``, ``in_data``
     - ``clk``
     - 3.0 / 0.0 ns
     -
     -
   * - Soft input, west
     - ``in_ready``
     - ``clk``
     -
     - 3.0 / 0.0 ns
     - 10 fF
   * - Framer, north
     - ``out_ready``
     - ``clk``
     - 3.75 / 0.0 ns
     -
     -
   * - Framer, north
     - ``out_valid``, ``out_first``, ``out_data``
     - ``clk``
     -
     - 3.75 / 0.0 ns
     - 20 fF
   * - Register port, west
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 18.0 / 0.0 ns
     -
     -
   * - Register port, west
     - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 18.0 / 0.0 ns
     - 10 fF
   * - Core scan chains
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 3.0 / 0.0 ns
     - 3.0 / 0.0 ns
     - 10 fF
   * - Register-port scan chain
     - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 3.0 / 0.0 ns
     - 3.0 / 0.0 ns
     - 10 fF
   * - Test controls
     - ``scan_en``, ``test_mode``
     - both
     - 3.0 / 0.0 ns
     -
     -
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - none
     - at most 7.5 ns from the pin to every register, no hold check
     -
     -

In ``shift`` every budget is 16.0 / 0.0 ns, and ``rst_n`` and ``reg_rst_n`` are timed against ``clk`` and ``reg_clk`` like inputs.
Inputs are driven by a ``sg13g2_buf_4`` in the constraints.
``scan_en`` and ``test_mode`` are held constant in both modes, so they have no arcs in the models.
In the base revision ``reg_wdata`` bits 3, 7 and 14 to 31 are not read, and ``reg_rdata`` bits 16 to 31 are always 0, so they have no arcs either.
The ECO revision also reads bits 3 and 7 into ACCEPT_THRESHOLD, and its models of run 22 have arcs on them.

The models give the block's side of these budgets at the clock pin.
Because the tree inside takes 1.521 to 2.748 ns at the slow corner in the run 22 models, the inputs on ``clk`` need up to 1.331 ns of hold at the pin, which is met when the chip clocks its side at the block's mean arrival.

.. list-table::
   :header-rows: 1

   * - Interface, run 22 models, base revision
     - Setup at the pin, slow / typ / fast (ns)
     - Hold at the pin, slow / typ / fast (ns)
     - Clock to output at the load, slow / typ / fast (ns)
   * - Soft input
     - 1.819 / 1.054 / 0.614
     - 1.331 / 0.864 / 0.616
     - 3.182 to 3.328 / 1.965 to 2.067 / 1.173 to 1.230
   * - Framer
     - 0.952 / 0.477 / 0.246
     - 1.074 / 0.720 / 0.519
     - 2.712 to 3.322 / 1.705 to 2.067 / 1.032 to 1.235
   * - Register port
     - 1.829 / 1.094 / 0.700
     - -0.199 / -0.116 / -0.077
     - 0.838 to 1.006 / 0.527 to 0.623 / 0.314 to 0.369
   * - Core scan chains
     - -0.414 / -0.302 / -0.215
     - 1.217 / 0.786 / 0.553
     - 2.510 to 3.022 / 1.618 to 1.932 / 0.978 to 1.171
   * - Register-port scan chain
     - 0.585 / 0.334 / 0.211
     - -0.349 / -0.205 / -0.122
     - 0.991 to 1.039 / 0.632 to 0.658 / 0.373 to 0.390

Setup and hold are the largest over the interface's inputs and both edges. Clock to output is the range over its outputs and both edges at the load in the budget table.
The ECO revision's models of run 22 lie within 0.013 ns of these figures with two exceptions. At the register port setup is 2.057 / 1.233 / 0.799 ns, and hold on the core scan chains is 1.297 / 0.835 / 0.583 ns.

Resets
------

Both resets are active low.
Each is asserted asynchronously and released through a two-stage synchronizer on its own clock, so the chip needs no timing on the release, but the clock must run for the release to take effect.
From power-up:

1. Hold ``rst_n`` and ``reg_rst_n`` low while the supply and both clocks come up, with ``scan_en`` and ``test_mode`` at 0.
2. Release both, in either order.
3. ``in_ready`` rises at the third ``clk`` edge after ``rst_n`` rises, and input beats are taken from then on.
4. A register request is acknowledged once 64 ``clk`` cycles have passed since the core reset ended. A request raised earlier is held and then carried out once.

Either reset can also be used alone. ``rst_n`` alone returns the core, the configuration and the counters to their reset values. ``reg_rst_n`` alone drops the register transfer in progress while decoding goes on.
The effects of each reset and of an access right after it are specified in "Chlef-CHDEC interface", sections Resets and Requests that meet.
With ``test_mode`` at 1 the synchronizers are bypassed and the tester drives both resets from the pins.

Scan
----

Every flip-flop is a scan flip-flop on one of nine chains, stitched in placement order.
The chains of the ECO revision differ from the base's, because its new flip-flops joined two of them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each, run 22, base revision
     - Flip-flops each, run 22, ECO revision
     - In, out
   * - 0 to 7
     - ``clk``
     - 888, but 889 on chains 3 and 7
     - 888, but 889 on chains 3 and 7 and 896 on chain 6
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
   * - 8
     - ``reg_clk``
     - 43
     - 45
     - ``scan_in[8]``, ``scan_out[8]``

- Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 25 MHz. A full load takes 889 shift cycles in the base revision and 896 in the ECO revision.
- The chains hold all 7,149 flip-flops of the base revision and all 7,159 of the ECO revision. The shift simulation through every chain passed on both netlists of run 22.
- In shift the clock gates are open, the reset synchronizers are bypassed, and ``rst_n`` and ``reg_rst_n`` must be held high.
- Each chain ends on a flip-flop with a reset, so every ``scan_out`` is known once a reset has been asserted.
- The nine SRAMs are not on the chains. Their test pins are tied off inside the block.
- Only ``func`` and ``shift`` are timed. Capture (``scan_en`` at 0, ``test_mode`` at 1) has no constraints of its own.
- Every scan input drives a ``sg13g2_buf_4`` port buffer ahead of its chain. In the netlists of run 22 of both revisions ``scan_in[6]``, ``scan_in[7]`` and ``scan_in[8]`` drive their buffers directly, while ``scan_in[0]`` to ``scan_in[5]`` pass a hold delay cell (``sg13g2_dlygate4sd3_1``) first.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 sign-off, base revision
     - Run 22 sign-off, ECO revision
   * - Power on the workload run, typical corner (1.20 V, 25 C)
     - 48.9 mW
     - 48.9 mW
   * - Internal, switching, leakage
     - 38.1, 10.8, 0.02 mW
     - 38.1, 10.8, 0.02 mW
   * - Clock network, registers, logic, SRAMs
     - 18.3, 12.3, 6.0, 12.4 mW
     - 18.3, 12.3, 6.0, 12.4 mW
   * - Mean supply current at 1.20 V (power divided by the voltage)
     - 40.8 mA
     - 40.8 mA
   * - Workload length and energy
     - 423.2 us, 20.7 uJ
     - 423.2 us, 20.7 uJ
   * - Static IR drop, worst, VDD
     - 1.05 mV (0.09%)
     - 1.05 mV (0.09%)
   * - Static IR drop, worst, VSS
     - 1.61 mV (0.13%)
     - 1.61 mV (0.13%)

The workload is the testbench's sustained run of 48 full-rate frames with eight candidates each, and its activity is annotated on the routed netlist with typical parasitics.
The activity comes from a simulation without cell delays, so glitch power is left out.
The drop was computed at that power with the supply held ideal at the TopMetal1 pins.
The specification allows 3% per rail, and the chip's drop up to these pins adds to the block's.
With the run 22 figures the chip's grid has 2.91% on VDD and 2.87% on VSS left at the block's pins (34.95 and 34.39 mV at 1.20 V), in either revision.

Registers
---------

The register port, the register map and the outcome of accesses that meet decoding or a reset are specified in "Chlef-CHDEC interface", sections Register port, Registers and Requests that meet.
The chip's master must keep to the four-phase handshake given there and rely only on the order of its steps.

Base and ECO revisions
----------------------

Both revisions are delivered. The ECO revision adds the stricter candidate rule as a script on the routed database of the base revision ("Chlef-CHDEC plan", section Late change).

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - Address 0x02
     - reserved, reads 0, writes ignored
     - ACCEPT_THRESHOLD, read and write, bits [7:0], reset 255
   * - Candidate acceptance
     - the first candidate that passes the CRC
     - rank 0 when it passes the CRC, any other candidate that passes only if its penalty is at most ACCEPT_THRESHOLD
   * - Output stream with ACCEPT_THRESHOLD at 255
     -
     - that of the base revision, beat for beat, because a penalty is 6 bits wide
   * - Outline, pins, supply pins, keep-out, SRAMs, clock tree, grid
     - as above
     - the same, as the ECO adds or moves at most 200 cells (143 in run 22 as the sign-off counts them, with 29 antenna diodes besides). In run 22 the two abstracts are identical. The ECO's sign-off finds no change to the base's outline, pins, clock tree, placement, TopMetal1 or TopMetal2 other than the ECO's own cells and registers, and the project's floorplan check passes on both revisions.
   * - Instances in the netlist, run 22
     - 93,206
     - 93,325
   * - Scan chains, run 22
     - as above
     - the 10 new flip-flops join existing chains, so chain 6 has 896 and chain 8 has 45. Four of them sit on existing clock leaves; the other six (``accept_threshold[0]`` and ``[3]`` to ``[7]``) sit on ``clknet_0_u_regs.bank_clk``, the configuration bank gate's net above its two leaf buffers, where no leaf had room
   * - Timing models, run 22
     - as in Port budgets
     - arcs on ``reg_wdata`` bits 3 and 7 too, setup at the register port 2.057 / 1.233 / 0.799 ns, and budgets referred to ``u_rx.write_data[18]/CLK`` and ``u_regs.hold_address[3]/CLK``
   * - Views and figures
     - ``make handoff_views``, run 22
     - ``make handoff_views`` with the ECO's build folder, run 22

A chip laid out for one revision takes the other without a change to its floorplan, pins, supply or clocking.
The layout, netlists, parasitics, timing models and constraints are exchanged together, because they describe one database.
