Chlef-CHDEC integration notes
=============================

``chdec`` goes into the chip as one hard block with its own clock trees, power grid and scan chains.
It is 2364.00 um wide and 1818.18 um high, with its origin at the lower left corner.
Soft frames from the equalizers enter at the west edge and decoded frames leave for the framer at the north edge, with the register port, clocks, resets and scan pins on the west edge too. The block is placed in R0, so that these edges face their partners.
The chip feeds the block's supply from TopMetal2, which is otherwise left to the chip.

Every figure below names the run whose database it comes from.
Run 11 built the routed databases of both revisions, and run 12, the release run of version 1.0, built them again from a clean checkout, identical to run 11's.
Run 14 (commit af11189), the release run of version 1.1, built both revisions again from a clean checkout with the flow as it stands after version 1.0, so its databases differ from run 11's.
Run 18 (commit 9087126), the release run of version 1.2, built them again from a clean checkout with the flow as it stands after version 1.1, so its databases differ from run 14's.
Each run's ``make signoff`` built the base revision, made the ECO revision on the base's final database, wrote the views of both and signed both off side by side.
Run 18's figures are those of version 1.2, and runs 11 and 14 are named only where a figure is compared with version 1.0 or 1.1.
A figure given for one revision only says which.

Both revisions are signed off in run 18, by ``make signoff`` and by their release runs, as version 1.1 was in run 14.
Setup is met by 0.033 ns at the slow corner in the base revision and by 0.035 ns in the ECO revision, hold by 0.041 ns at the fast corner in both revisions, and IR drop, DRC and LVS pass.

Hand-off views
--------------

Release 1.2 changes the views in four ways, and the figures below are those of its views, written in run 18:

- The abstract obstructs Metal1 to Metal5 over the whole outline, except 0.60 um round each pin of the layer and the keep-out on Metal1 to Metal4. The views of run 14 obstructed only the extent of each layer's shapes (to x = 2355.68 um) and covered the pins too, which can block the chip router's access to them.
- The timing models carry the block's on-chip variation. OpenSTA writes them without the 5% derates, and the hand-off step adds each port's share of them to its arcs ("Chlef-CHDEC plan", section Hand-off views). A clock-to-output arc carries the late share in the slow and typical models and the early share in the fast model, so output setup is taken from the slow model and output hold from the fast one.
- The models count from the edge at the clock pin, with the tree inside them and the slew of the ``sg13g2_buf_8`` that the constraints assume at the pin. The views of run 14 were written from a sharp edge at the pin.
- A clock-to-output table gives the delay at the load on the pin. The models of run 14 counted the constraints' port load a second time, so their output arcs were late by the table's slope times that load (about 0.027 ns at 20 fF at slow), which made output setup look worse and output hold better than the block's own timing.

``make handoff_check`` reads each revision's views back as chip integration will: the abstract from its file (``tools/check_abstract``), each mode's constraints on the netlist and slow parasitics, which must resolve without a warning, and for each corner a chip-level netlist built from the abstract, the timing model and the port budgets, timed against the block's flat timing port by port.
In run 18 the two agree within 0.0013 ns at slow and 0.0006 ns at fast in both revisions, against an allowance of 0.01 ns ("Chlef-CHDEC plan", section Hand-off views).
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
From release 1.2 on, the hand-off step picks that register after reading the final parasitics. Before, it picked it on wires estimated from placement.
In run 18 this is ``u_lvu0.u_survivor.read_word[67]/CLK`` for ``clk`` in both revisions, and for ``reg_clk`` it is ``u_regs.hold_wdata[1]/CLK`` in the base revision and ``u_regs.hold_address[0]/CLK`` in the ECO revision.
The constraints of runs 11 and 14 named ``u_lvu0.u_survivor.read_word[217]/CLK`` for ``clk``, and ``u_regs.hold_address[0]/CLK`` (base) and ``u_reg_reset_sync.stage1/CLK`` (ECO) for ``reg_clk``.
The models carry the functional mode only. Scan shift is timed at the chip on the netlist, parasitics and ``chdec_shift.sdc``.

The views of run 18 were written by the hand-off step of ``make signoff`` from each revision's final database.
``tools/view_figures`` reads the figures in the table from each revision's hand-off folder. It parses every view as text, except the layout, which it reads through KLayout's Python module.
``make handoff_check`` then reads the abstract, the constraints and the timing models back into OpenROAD and OpenSTA, as given above.
The views of runs 11 and 14 were checked only by short scripts, not kept, that read each file as text and the layout as a stream, through KLayout for run 14. No view of either run was read into OpenROAD or OpenSTA.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Run 18, base revision
     - Run 18, ECO revision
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
     - 90,660 instances (90,651 cells, 9 SRAMs) of 53 masters in both, VDD and VSS ports in ``chdec_pg.v`` only, where every supply pin of every instance is connected
     - 90,746 instances (90,737 cells, 9 SRAMs) of 53 masters, otherwise the same
   * - Parasitics
     - headers, and every capacitance and resistance compared with typical
     - 90,095 nets in ns, pF and ohm. Slow is 1.110 and fast 0.890 times typical on every value, 787.6, 709.5 and 631.5 pF in all.
     - 90,174 nets, the same units and factors, 793.6, 715.0 and 636.3 pF in all
   * - Constraints
     - parsed, and read in OpenSTA on the netlist and slow parasitics
     - the clocks, budgets, drivers and loads given under Clocks and Port budgets, in ``func`` and ``shift``, both resolved without a warning
     - the same, with its own reference pin for ``reg_clk``

In run 18 the flow's ``timing_eco`` stage added 19 cells in two rounds after the route repair, and both revisions have them.
A ``sg13g2_buf_4`` drives each of nine SRAM inputs.
A ``sg13g2_dlygate4sd3_1`` drives each of three other SRAM inputs and of five inputs of ``u_rx`` registers, one of them the scan input of ``u_rx.frame_confidence[2]``.
The shorter ``sg13g2_dlygate4sd1_1`` drives the other two, the data inputs of ``u_rx.write_data`` bits 24 and 25.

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
     - Run 18 (um)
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

The final layouts of both revisions in run 18 have exactly these pins, as those of runs 11 and 14 had.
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
     - Run 18, left edges (um)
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
     - Use in the block, run 18, base revision
     - Abstract
   * - Metal1
     - standard-cell rails and pins
     - obstructed, except over the keep-out
   * - Metal2
     - signals (1,645.7 mm), north pins and SRAM signal pins
     - obstructed, except over the keep-out
   * - Metal3
     - signals (2,225.7 mm) and west pins
     - obstructed, except over the keep-out
   * - Metal4
     - signals (244.7 mm) and SRAM supply pins
     - obstructed, except over the keep-out
   * - Metal5
     - signals (280.8 mm) and supply straps across the survivor SRAMs
     - obstructed over the whole block
   * - TopMetal1
     - supply straps, which are the supply pins
     - obstructed, with the VDD and VSS pins
   * - TopMetal2
     - nothing, and no shape in the layout of either revision
     - free for the chip

The wire lengths are those of the base revision's sign-off in run 18.
The ECO revision's sign-off in run 18 gives 1,648.2, 2,238.9, 257.8 and 281.3 mm on Metal2 to Metal5.
In the views of run 18 Metal1 to Metal5 are obstructed up to the east edge. The TopMetal1 obstruction ends at x = 2355.68 um, the east side of the last VDD strap, so a strip of 8.32 um along the east edge is open on TopMetal1. Nothing of the block lies there.
In the views of run 14 that strip was open on every layer.

Process-monitor keep-out
------------------------

The keep-out for the chip's process monitor is a square hole in the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
   * - Position
     - x 691.68 to 1199.52 um, y 653.94 to 1164.24 um
   * - Size
     - 507.84 x 510.30 um, 6.03% of the block
   * - Centre
     - 0.400 of the width from the west edge, 0.500 of the height
   * - Blocked for the block
     - placement, Metal1 to Metal4
   * - Block layers above it
     - TopMetal1 supply straps every 37.8 um, and Metal5 wires. Runs 11 and 14 had 46 such nets (23 of them clock nets) with 23.4 mm of Metal5 inside the keep-out. Run 18's were not counted.

The figures hold for both revisions.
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
     - Mean arrival at the registers, slow / typ / fast, run 18 sign-off
     - Insertion at the pin, rising edge, min to max, slow / typ / fast, run 18 models
   * - ``clk``
     - 7.518 ns (133 MHz)
     - 40 ns
     - 0.225 / 0.05 ns
     - 3.153 / 2.024 / 1.393 ns
     - 2.68 to 3.85 / 1.72 to 2.47 / 1.19 to 1.67 ns
   * - ``reg_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - 1.2 / 0.05 ns
     - 0.326 / 0.206 / 0.138 ns
     - 0.288 to 0.295 / 0.181 to 0.186 / 0.120 to 0.125 ns

The arrivals are the base revision's. The ECO revision's from the run 18 sign-off are 3.154 / 2.024 / 1.393 ns for ``clk`` and 0.329 / 0.208 / 0.139 ns for ``reg_clk``.
Its models of run 18 give the same insertion as the base's to within 0.007 ns. The project's clock check (``tools/check_clocks``) of run 18 gives a mean ``clk`` latency at the slow corner of 3.274 ns in the base revision and 3.275 ns in the ECO revision, over the registers other than the survivor word registers. For ``reg_clk`` it gives 0.343 ns in the base revision and 0.346 ns in the ECO revision.

- The two clocks are asynchronous. The register port's handshake needs a ``reg_clk`` period between 1.5 and 31 ``clk`` periods, which is 233 ns at 133 MHz ("Chlef-CHDEC interface", section Access time).
- Every register, clock gate and SRAM of the block is on one of the two trees, which start at the pins. The base revision's sign-off in run 18 gives 1.160 ns of skew on ``clk`` across its registers. Without the 512 survivor word registers, which are clocked late by design, the project's clock check gives 0.796 ns at the slow corner in run 18.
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
The ECO revision also reads bits 3 and 7 into ACCEPT_THRESHOLD, and its models of run 18 have arcs on them.

The models give the block's side of these budgets at the clock pin.
Because the tree inside takes 2.68 to 3.85 ns at the slow corner in the run 18 models, the inputs on ``clk`` need up to 2.58 ns of hold at the pin, which is met when the chip clocks its side at the block's mean arrival.

.. list-table::
   :header-rows: 1

   * - Interface, run 18 models, base revision
     - Setup at the pin, slow / typ / fast (ns)
     - Hold at the pin, slow / typ / fast (ns)
     - Clock to output at the load, slow / typ / fast (ns)
   * - Soft input
     - 0.59 / 0.29 / 0.11
     - 2.58 / 1.68 / 1.17
     - 4.77 to 4.80 / 3.01 to 3.04 / 1.84 to 1.85
   * - Framer
     - -0.33 / -0.32 / -0.28
     - 2.29 / 1.50 / 1.04
     - 4.60 to 5.07 / 2.91 to 3.19 / 1.77 to 1.92
   * - Register port
     - 1.79 / 1.08 / 0.69
     - -0.17 / -0.11 / -0.07
     - 0.81 to 1.09 / 0.51 to 0.67 / 0.30 to 0.39
   * - Core scan chains
     - -1.57 / -1.05 / -0.74
     - 2.48 / 1.61 / 1.13
     - 3.60 to 4.38 / 2.33 to 2.80 / 1.44 to 1.71
   * - Register-port scan chain
     - 0.58 / 0.33 / 0.21
     - -0.34 / -0.20 / -0.12
     - 0.94 to 0.98 / 0.61 to 0.63 / 0.37 to 0.38

Setup and hold are the largest over the interface's inputs and both edges. Clock to output is the range over its outputs and both edges at the load in the budget table.
The ECO revision's models of run 18 lie within 0.020 ns of these figures, except setup at the register port, which is 1.85 / 1.11 / 0.71 ns.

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
     - Flip-flops each, run 18, base revision
     - Flip-flops each, run 18, ECO revision
     - In, out
   * - 0 to 7
     - ``clk``
     - 889
     - 889, but 897 on chain 6
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
   * - 8
     - ``reg_clk``
     - 43
     - 45
     - ``scan_in[8]``, ``scan_out[8]``

- Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 25 MHz. A full load takes 889 shift cycles in the base revision and 897 in the ECO revision.
- The chains hold all 7,155 flip-flops of the base revision and all 7,165 of the ECO revision. The shift simulation through every chain passed on both netlists of run 18.
- In shift the clock gates are open, the reset synchronizers are bypassed, and ``rst_n`` and ``reg_rst_n`` must be held high.
- Each chain ends on a flip-flop with a reset, so every ``scan_out`` is known once a reset has been asserted.
- The nine SRAMs are not on the chains. Their test pins are tied off inside the block.
- Only ``func`` and ``shift`` are timed. Capture (``scan_en`` at 0, ``test_mode`` at 1) has no constraints of its own.
- Every scan input drives a ``sg13g2_buf_4`` port buffer ahead of its chain. In the netlists of run 18 of both revisions ``scan_in[8]`` drives its buffer (``scan_in_buffer_8``) directly, while ``scan_in[0]``, ``scan_in[1]``, ``scan_in[2]`` and ``scan_in[4]`` pass a hold delay cell (``sg13g2_dlygate4sd3_1``) first.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 sign-off, base revision
     - Run 18 sign-off, ECO revision
   * - Power on the workload run, typical corner (1.20 V, 25 C)
     - 81.0 mW
     - 81.0 mW
   * - Internal, switching, leakage
     - 64.6, 16.4, 0.02 mW
     - 64.6, 16.4, 0.02 mW
   * - Clock network, registers, logic, SRAMs
     - 36.6, 26.0, 6.0, 12.4 mW
     - 36.6, 26.0, 6.0, 12.4 mW
   * - Mean supply current at 1.20 V (power divided by the voltage)
     - 67.5 mA
     - 67.5 mA
   * - Workload length and energy
     - 423.2 us, 34.3 uJ
     - 423.2 us, 34.3 uJ
   * - Static IR drop, worst, VDD
     - 1.82 mV (0.15%)
     - 1.82 mV (0.15%)
   * - Static IR drop, worst, VSS
     - 3.21 mV (0.27%)
     - 3.23 mV (0.27%)

The workload is the testbench's sustained run of 48 full-rate frames with eight candidates each, and its activity is annotated on the routed netlist with typical parasitics.
The activity comes from a simulation without cell delays, so glitch power is left out.
The drop was computed at that power with the supply held ideal at the TopMetal1 pins.
The specification allows 3% per rail, and the chip's drop up to these pins adds to the block's.
With the run 18 figures the chip's grid has 2.85% on VDD and 2.73% on VSS left at the block's pins (34.2 and 32.8 mV at 1.20 V), in either revision.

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
     - the same, as the ECO adds or moves at most 200 cells. In run 18 the two abstracts are identical, and the final layouts have the same pins, keep-out and SRAM placements.
   * - Instances in the netlist, run 18
     - 90,660
     - 90,746
   * - Scan chains, run 18
     - as above
     - the 10 new flip-flops join existing chains on existing clock leaves, so chain 6 has 897 and chain 8 has 45
   * - Timing models, run 18
     - as in Port budgets
     - arcs on ``reg_wdata`` bits 3 and 7 too, setup at the register port 1.85 / 1.11 / 0.71 ns, and ``reg_clk`` budgets referred to ``u_regs.hold_address[0]/CLK``
   * - Views and figures
     - ``make handoff_views``, run 18
     - ``make handoff_views`` with the ECO's build folder, run 18

A chip laid out for one revision takes the other without a change to its floorplan, pins, supply or clocking.
The layout, netlists, parasitics, timing models and constraints are exchanged together, because they describe one database.
