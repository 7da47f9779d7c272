Chlef-CHDEC integration notes
=============================

``chdec`` goes into the chip as one hard block with its own clock trees, power grid and scan chains.
It is 2364.00 um wide and 1818.18 um high, with its origin at the lower left corner.
Soft frames from the equalizers enter at the west edge and decoded frames leave for the framer at the north edge, with the register port, clocks, resets and scan pins on the west edge too. The block is placed in R0, so that these edges face their partners.
The chip feeds the block's supply from TopMetal2, which is otherwise left to the chip.

Every figure below names the run whose database it comes from.
The figures are those of run 21, the run of the power revision.
Run 21 built the base revision from commit 3b7ce7f in a clean checkout with an empty build folder, in one ``make signoff``, which also made the ECO revision on the base's final database.
That ECO revision failed one slew limit at an SRAM input. Commit ccfc20f adds a stage after the ECO's route (``5_eco_pins``) for such pins, and the ECO revision was rebuilt from that stage in the same checkout and signed off by ``make eco_signoff``.
The base revision's layout is the same at both commits.
A figure given for one revision only says which.

The base revision is signed off in run 21, by ``make signoff`` and by its release run on the same databases.
Setup is met by 0.066 ns at the slow corner and hold by 0.064 ns at the fast corner, and IR drop, DRC and LVS pass.
The ECO revision is signed off in run 21 by ``make eco_signoff`` and by its release run, with setup met by 0.079 ns at the slow corner and hold by 0.064 ns at the fast corner, and IR drop, DRC and LVS pass.

Hand-off views
--------------

The figures below are those of the views written in run 21. Four points of the views matter at the chip:

- The abstract obstructs Metal1 to Metal5 over the whole outline, except 0.60 um round each pin of the layer and the keep-out on Metal1 to Metal4, so the chip router can reach every pin.
- The timing models carry the block's on-chip variation. OpenSTA writes them without the 5% derates, and the hand-off step adds each port's share of them to its arcs ("Chlef-CHDEC plan", section Hand-off views). A clock-to-output arc carries the late share in the slow and typical models and the early share in the fast model, so output setup is taken from the slow model and output hold from the fast one.
- The models count from the edge at the clock pin, with the tree inside them and the slew of the ``sg13g2_buf_8`` that the constraints assume at the pin.
- A clock-to-output table gives the delay at the load on the pin.

``make handoff_check`` reads each revision's views back as chip integration will: the abstract from its file (``tools/check_abstract``), each mode's constraints on the netlist and slow parasitics, which must resolve without a warning, and for each corner a chip-level netlist built from the abstract, the timing model and the port budgets, timed against the block's flat timing port by port.
In run 21 the two agree within 0.0003 ns at slow and 0.0004 ns at fast in the base revision, and within 0.0003 ns at both corners in the ECO revision, against an allowance of 0.01 ns ("Chlef-CHDEC plan", section Hand-off views).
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
In run 21 this is ``u_dispatch.start_base[6]/CLK`` for ``clk`` and ``u_regs.hold_wdata[13]/CLK`` for ``reg_clk`` in the base revision, and ``u_dispatch.start_base[3]/CLK`` and ``u_regs.hold_address[5]/CLK`` in the ECO revision.
The models carry the functional mode only. Scan shift is timed at the chip on the netlist, parasitics and ``chdec_shift.sdc``.

The views of run 21 were written from each revision's final database by the hand-off step of ``make signoff`` for the base revision and of ``make eco_signoff`` for the ECO revision.
``tools/view_figures`` reads the figures in the table from each revision's hand-off folder. It parses every view as text, except the layout, which it reads through KLayout's Python module.
``make handoff_check`` then reads the abstract, the constraints and the timing models back into OpenROAD and OpenSTA, as given above.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Run 21, base revision
     - Run 21, ECO revision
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
     - 90,076 instances (90,067 cells, 9 SRAMs) of 51 masters in both, VDD and VSS ports in ``chdec_pg.v`` only, where every supply pin of every instance is connected
     - 90,202 instances (90,193 cells, 9 SRAMs) of 51 masters, otherwise the same
   * - Parasitics
     - headers, and every capacitance and resistance compared with typical
     - 89,668 nets in ns, pF and ohm. Slow is 1.110 and fast 0.890 times typical on every value, 798.4, 719.3 and 640.2 pF in all.
     - 89,761 nets, the same units and factors, 804.5, 724.7 and 645.0 pF in all
   * - Constraints
     - parsed, and read in OpenSTA on the netlist and slow parasitics
     - the clocks, budgets, drivers and loads given under Clocks and Port budgets, in ``func`` and ``shift``, both resolved without a warning
     - the same, with its own reference pins

In run 21 the flow's ``timing_eco`` stage added 24 cells in two rounds after the route repair and resized one buffer. Both revisions have these cells.
A ``sg13g2_buf_4`` drives each of twelve SRAM inputs.
Eleven more ``sg13g2_buf_4`` stand in front of the loads of SRAM outputs that drove more than 54 fF, ten of them on outputs of ``u_inbuf`` and one on an output of a survivor SRAM of ``u_lvu0``.
A ``sg13g2_dlygate4sd3_1`` drives the scan input of ``u_lvu1.u_fetch.fifo[28]``.
The ECO revision's ``5_eco_pins`` stage added one more ``sg13g2_buf_4``, at ``u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[0]``, whose slew at the slow corner was 0.620 ns after the ECO's route.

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
     - Run 21 (um)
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

The abstracts of both revisions in run 21 are the same file and have exactly these pins.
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
     - Run 21, left edges (um)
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
     - Use in the block, run 21, base revision
     - Abstract
   * - Metal1
     - standard-cell rails and pins
     - obstructed, except over the keep-out
   * - Metal2
     - signals (1,646.3 mm), north pins and SRAM signal pins
     - obstructed, except over the keep-out
   * - Metal3
     - signals (2,208.0 mm) and west pins
     - obstructed, except over the keep-out
   * - Metal4
     - signals (278.6 mm) and SRAM supply pins
     - obstructed, except over the keep-out
   * - Metal5
     - signals (322.1 mm) and supply straps across the survivor SRAMs
     - obstructed over the whole block
   * - TopMetal1
     - supply straps, which are the supply pins
     - obstructed, with the VDD and VSS pins
   * - TopMetal2
     - nothing, and no shape in the layout of either revision
     - free for the chip

The wire lengths are those of the base revision's sign-off in run 21.
The ECO revision's sign-off in run 21 gives 1,648.6, 2,222.0, 288.9 and 326.8 mm on Metal2 to Metal5.
In the views of run 21 Metal1 to Metal5 are obstructed up to the east edge. The TopMetal1 obstruction ends at x = 2355.68 um, the east side of the last VDD strap, so a strip of 8.32 um along the east edge is open on TopMetal1. Nothing of the block lies there.

Process-monitor keep-out
------------------------

The keep-out for the chip's process monitor is a square hole in the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
   * - Position
     - x 691.68 to 1199.52 um, y 653.94 to 1164.24 um
   * - Size
     - 507.84 x 510.30 um, 6.03% of the block
   * - Centre
     - 0.400 of the width from the west edge, 0.500 of the height
   * - Blocked for the block
     - placement, Metal1 to Metal4
   * - Block layers above it
     - TopMetal1 supply straps every 37.8 um, and Metal5 wires. In the base revision's final database of run 21, 87 nets (10 of them clock nets) have 44.2 mm of Metal5 inside the keep-out.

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
     - Mean arrival at the registers, slow / typ / fast, run 21 sign-off
     - Insertion at the pin, rising edge, min to max, slow / typ / fast, run 21 models
   * - ``clk``
     - 7.518 ns (133 MHz)
     - 40 ns
     - 0.225 / 0.05 ns
     - 2.083 / 1.337 / 0.918 ns
     - 1.520 to 2.783 / 0.980 to 1.799 / 0.666 to 1.228 ns
   * - ``reg_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - 1.2 / 0.05 ns
     - 0.326 / 0.206 / 0.139 ns
     - 0.287 to 0.295 / 0.179 to 0.187 / 0.119 to 0.126 ns

The arrivals are the base revision's. The ECO revision's from the run 21 sign-off are 2.085 / 1.339 / 0.919 ns for ``clk`` and 0.327 / 0.207 / 0.140 ns for ``reg_clk``.
Its models of run 21 give the same insertion as the base's to within 0.012 ns. The project's clock check (``tools/check_clocks``) of run 21 gives a mean ``clk`` latency at the slow corner of 2.146 ns in the base revision and 2.149 ns in the ECO revision, over the registers other than the survivor word registers. For ``reg_clk`` it gives 0.343 ns in the base revision and 0.344 ns in the ECO revision.

- The two clocks are asynchronous. The register port's handshake needs a ``reg_clk`` period between 1.5 and 31 ``clk`` periods, which is 233 ns at 133 MHz ("Chlef-CHDEC interface", section Access time).
- Every register, clock gate and SRAM of the block is on one of the two trees, which start at the pins. The base revision's sign-off in run 21 gives 1.248 ns of skew on ``clk`` across its registers. Without the 512 survivor word registers, which are clocked late by design, the project's clock check gives 0.958 ns at the slow corner and 0.387 ns at the fast corner in run 21.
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
The ECO revision also reads bits 3 and 7 into ACCEPT_THRESHOLD, and its models of run 21 have arcs on them.

The models give the block's side of these budgets at the clock pin.
Because the tree inside takes 1.520 to 2.783 ns at the slow corner in the run 21 models, the inputs on ``clk`` need up to 1.353 ns of hold at the pin, which is met when the chip clocks its side at the block's mean arrival.

.. list-table::
   :header-rows: 1

   * - Interface, run 21 models, base revision
     - Setup at the pin, slow / typ / fast (ns)
     - Hold at the pin, slow / typ / fast (ns)
     - Clock to output at the load, slow / typ / fast (ns)
   * - Soft input
     - 1.659 / 0.951 / 0.558
     - 1.268 / 0.845 / 0.601
     - 2.998 to 3.085 / 1.881 to 1.937 / 1.136 to 1.171
   * - Framer
     - 0.733 / 0.354 / 0.170
     - 1.245 / 0.820 / 0.579
     - 2.667 to 3.338 / 1.683 to 2.083 / 1.020 to 1.246
   * - Register port
     - 1.846 / 1.104 / 0.707
     - -0.193 / -0.112 / -0.074
     - 0.841 to 1.006 / 0.529 to 0.624 / 0.316 to 0.369
   * - Core scan chains
     - -0.424 / -0.308 / -0.217
     - 1.353 / 0.874 / 0.612
     - 2.495 to 2.993 / 1.608 to 1.921 / 0.972 to 1.170
   * - Register-port scan chain
     - 0.396 / 0.225 / 0.144
     - -0.195 / -0.114 / -0.066
     - 0.992 to 1.041 / 0.638 to 0.662 / 0.377 to 0.392

Setup and hold are the largest over the interface's inputs and both edges. Clock to output is the range over its outputs and both edges at the load in the budget table.
The ECO revision's models of run 21 lie within 0.010 ns of these figures with three exceptions. At the register port setup is 2.140 / 1.278 / 0.826 ns and clock to output 0.842 to 1.050 / 0.529 to 0.649 / 0.316 to 0.383 ns, and hold on the core scan chains is 1.431 / 0.922 / 0.641 ns.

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
     - Flip-flops each, run 21, base revision
     - Flip-flops each, run 21, ECO revision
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
- The chains hold all 7,149 flip-flops of the base revision and all 7,159 of the ECO revision. The shift simulation through every chain passed on both netlists of run 21.
- In shift the clock gates are open, the reset synchronizers are bypassed, and ``rst_n`` and ``reg_rst_n`` must be held high.
- Each chain ends on a flip-flop with a reset, so every ``scan_out`` is known once a reset has been asserted.
- The nine SRAMs are not on the chains. Their test pins are tied off inside the block.
- Only ``func`` and ``shift`` are timed. Capture (``scan_en`` at 0, ``test_mode`` at 1) has no constraints of its own.
- Every scan input drives a ``sg13g2_buf_4`` port buffer ahead of its chain. In the netlists of run 21 of both revisions ``scan_in[6]``, ``scan_in[7]`` and ``scan_in[8]`` drive their buffers directly, while ``scan_in[0]`` to ``scan_in[5]`` pass a hold delay cell (``sg13g2_dlygate4sd3_1``) first.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 sign-off, base revision
     - Run 21 sign-off, ECO revision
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
     - 40.7 mA
     - 40.8 mA
   * - Workload length and energy
     - 423.2 us, 20.7 uJ
     - 423.2 us, 20.7 uJ
   * - Static IR drop, worst, VDD
     - 0.996 mV (0.08%)
     - 0.996 mV (0.08%)
   * - Static IR drop, worst, VSS
     - 1.59 mV (0.13%)
     - 1.59 mV (0.13%)

The workload is the testbench's sustained run of 48 full-rate frames with eight candidates each, and its activity is annotated on the routed netlist with typical parasitics.
The activity comes from a simulation without cell delays, so glitch power is left out.
The drop was computed at that power with the supply held ideal at the TopMetal1 pins.
The specification allows 3% per rail, and the chip's drop up to these pins adds to the block's.
With the run 21 figures the chip's grid has 2.92% on VDD and 2.87% on VSS left at the block's pins (35.0 and 34.4 mV at 1.20 V), in either revision.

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
     - the same, as the ECO adds or moves at most 200 cells (144 in run 21). In run 21 the two abstracts are identical. The ECO's sign-off finds no change to the base's outline, pins, clock tree, placement, TopMetal1 or TopMetal2 other than the ECO's own cells and registers, and the project's floorplan check passes on both revisions.
   * - Instances in the netlist, run 21
     - 90,076
     - 90,202
   * - Scan chains, run 21
     - as above
     - the 10 new flip-flops join existing chains on existing clock leaves, so chain 6 has 896 and chain 8 has 45
   * - Timing models, run 21
     - as in Port budgets
     - arcs on ``reg_wdata`` bits 3 and 7 too, setup at the register port 2.140 / 1.278 / 0.826 ns, and budgets referred to ``u_dispatch.start_base[3]/CLK`` and ``u_regs.hold_address[5]/CLK``
   * - Views and figures
     - ``make handoff_views``, run 21
     - ``make handoff_views`` with the ECO's build folder, run 21

A chip laid out for one revision takes the other without a change to its floorplan, pins, supply or clocking.
The layout, netlists, parasitics, timing models and constraints are exchanged together, because they describe one database.
