Chlef-CHDEC integration notes
=============================

``chdec`` goes into the chip as one hard block with its own clock trees, power grid and scan chains.
It is 2364.00 um wide and 1818.18 um high, with its origin at the lower left corner.
Soft frames from the equalizers enter at the west edge and decoded frames leave for the framer at the north edge, with the register port, clocks, resets and scan pins on the west edge too. The block is placed in R0, so that these edges face their partners.
The chip feeds the block's supply from TopMetal2, which is otherwise left to the chip.

Every figure below names the run whose database it comes from.
Run 08 is the current routed database of the base revision.
It is not signed off. Setup at the slow corner misses by 0.855 ns on 53 endpoints, and two pins of one net are over the Liberty slew limit.
Its timing views therefore describe a block that misses setup, and every figure will be taken again from the database that signs off.

Hand-off views
--------------

``make handoff`` writes the views of a revision into the ``handoff`` folder of its build folder, from the final database and layout found there.
The base revision uses the default build folder, and the ECO revision is handed off by the same rule with ``FLOW_BUILD`` set to its own build folder.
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
     - outline, signal and supply pins, obstructions (see Layers and Process-monitor keep-out)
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
     - functional mode, each written in a session that holds only that corner's Liberty and parasitics
   * - Constraints
     - ``chdec_func.sdc``, ``chdec_shift.sdc``
     - the constraints of each mode as the timer resolved them on the routed block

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

The port delays in the constraints refer to one register clock pin of each clock whose latency lies nearest the mean (``u_lvu0.u_survivor.read_word[217]/CLK`` for ``clk`` and ``u_regs.hold_address[0]/CLK`` for ``reg_clk`` in run 08), so they are read with the block's netlist and parasitics.
The models carry the functional mode only. Scan shift is timed at the chip on the netlist, parasitics and ``chdec_shift.sdc``.

The views of run 08 were written by ``make handoff`` on a copy of its final database and checked as follows.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Run 08
   * - Layout
     - read in KLayout
     - one top cell ``chdec``, 2364.00 x 1818.18 um, the same bytes as the final layout
   * - Abstract
     - read in OpenROAD with the technology LEF
     - 2364.00 x 1818.18 um, 170 pins (91 inputs, 77 outputs, VDD and VSS)
   * - Timing models
     - read in OpenSTA
     - each 168 signal pins (7 buses), VDD and VSS as supply pins at 1.08, 1.20 and 1.32 V
   * - Netlists
     - instances counted by master
     - 90,377 instances (90,368 cells, 9 SRAMs) of 50 masters in both, VDD and VSS ports in ``chdec_pg.v`` only
   * - Parasitics
     - headers, and every net's capacitance and every resistance compared with typical
     - 89,826 nets in ns, pF and ohm. Slow is 1.110 and fast 0.890 times typical on every value, 790.7, 712.4 and 634.0 pF in all.
   * - Constraints
     - read in OpenSTA with ``chdec.v`` and ``chdec_slow.spef``
     - setup -0.865 ns, TNS -80.8 ns and hold +0.019 ns in ``func``, as in the flow's final timing, and setup +2.444 ns and hold +0.020 ns in ``shift``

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
     - Run 08 (um)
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
     - Run 08, left edges (um)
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
     - Use in the block, run 08
     - Abstract
   * - Metal1
     - standard-cell rails and pins
     - obstructed, except over the keep-out
   * - Metal2
     - signals (1,649.6 mm), north pins and SRAM signal pins
     - obstructed, except over the keep-out
   * - Metal3
     - signals (2,221.3 mm) and west pins
     - obstructed, except over the keep-out
   * - Metal4
     - signals (243.3 mm) and SRAM supply pins
     - obstructed, except over the keep-out
   * - Metal5
     - signals (284.8 mm) and supply straps across the survivor SRAMs
     - obstructed over the whole block
   * - TopMetal1
     - supply straps, which are the supply pins
     - obstructed, with the VDD and VSS pins
   * - TopMetal2
     - nothing
     - free for the chip

The wire lengths are those of the run 08 sign-off.
The obstructions end at x = 2355.68 um, the east side of the last VDD strap, so a strip of 8.32 um along the east edge is open on every layer. Nothing of the block lies there.

Process-monitor keep-out
------------------------

The keep-out for the chip's process monitor is a square hole in the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
   * - Position
     - x 691.68 to 1199.52 um, y 653.94 to 1164.24 um
   * - Size
     - 507.84 x 510.30 um, 6.03% of the block
   * - Centre
     - 0.400 of the width from the west edge, 0.500 of the height
   * - Blocked for the block
     - placement, Metal1 to Metal4
   * - Block layers above it
     - TopMetal1 supply straps every 37.8 um, Metal5 wires of 48 nets (clock nets among them), 30.6 mm in all

The abstract leaves the keep-out open on Metal1 to Metal4, so the monitor's shapes and wires there meet no obstruction of the block.
The outline of the abstract still covers the keep-out, so the chip's placement must let the monitor overlap it.
The monitor can take its supply from the VDD and VSS straps that cross it.
How its signals leave the keep-out is not settled yet. The block's Metal5 wires and TopMetal1 straps cross it, and the abstract obstructs both layers over the whole block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Uncertainty, setup / hold
     - Mean arrival at the registers, slow / typ / fast, run 08 sign-off
     - Insertion at the pin, rising edge, min to max, slow / typ / fast, run 08 models
   * - ``clk``
     - 7.518 ns (133 MHz)
     - 40 ns
     - 0.225 / 0.05 ns
     - 3.686 / 2.374 / 1.647 ns
     - 3.03 to 4.27 / 1.93 to 2.76 / 1.29 to 1.88 ns
   * - ``reg_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - 1.2 / 0.05 ns
     - 0.399 / 0.253 / 0.173 ns
     - 0.33 to 0.34 / 0.21 to 0.22 / 0.15 ns

- The two clocks are asynchronous, and ``reg_clk`` must be slower than ``clk``, because the register port's handshake assumes it.
- Every register, clock gate and SRAM of the block is on one of the two trees, which start at the pins. The skew of ``clk`` across its registers was 1.215 ns at the slow corner in the run 08 sign-off.
- The constraints assume a ``sg13g2_buf_8`` driving each clock pin. The models leave that driver out, and their arcs count from the edge at the clock pin, with the tree inside them.
- The chip's tree must take ``clk`` and ``reg_clk`` as sinks with the insertion above, so that the chip's registers on either side of a port are clocked together with the block's registers.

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

The models give the block's side of these budgets at the clock pin.
Because the tree inside takes 3.0 to 4.3 ns at the slow corner, the inputs on ``clk`` need about 2.6 ns of hold at the pin, which is met when the chip clocks its side at the block's mean arrival.

.. list-table::
   :header-rows: 1

   * - Interface, run 08 models
     - Setup at the pin, slow / typ / fast (ns)
     - Hold at the pin, slow / typ / fast (ns)
     - Clock to output at the load, slow / typ / fast (ns)
   * - Soft input
     - 0.23 / -0.01 / -0.14
     - 2.60 / 1.72 / 1.24
     - 4.66 to 4.77 / 2.98 to 3.06 / 2.04 to 2.08
   * - Framer
     - -0.67 / -0.59 / -0.50
     - 2.59 / 1.70 / 1.21
     - 4.19 to 4.62 / 2.68 to 2.93 / 1.84 to 1.98
   * - Register port
     - 1.61 / 0.96 / 0.61
     - -0.16 / -0.09 / -0.05
     - 0.81 to 1.04 / 0.52 to 0.65 / 0.35 to 0.43
   * - Core scan chains
     - -1.31 / -0.94 / -0.75
     - 2.46 / 1.67 / 1.21
     - 3.90 to 4.49 / 2.52 to 2.87 / 1.75 to 1.96
   * - Register-port scan chain
     - 0.38 / 0.20 / 0.11
     - -0.23 / -0.12 / -0.06
     - 0.90 to 0.92 / 0.58 to 0.59 / 0.40

Setup and hold are the largest over the interface's inputs. Clock to output is the range over its outputs at the load in the budget table.

Resets
------

Both resets are active low.
Each is asserted asynchronously and released through a two-stage synchronizer on its own clock, so the chip needs no timing on the release, but the clock must run for the release to take effect.
From power-up:

1. Hold ``rst_n`` and ``reg_rst_n`` low while the supply and both clocks come up, with ``scan_en`` and ``test_mode`` at 0.
2. Release both, in either order.
3. ``in_ready`` rises two ``clk`` cycles after the core reset ends, and input beats are taken from then on.
4. A register request is acknowledged once 64 ``clk`` cycles have passed since the core reset ended. A request raised earlier is held and then carried out once.

Either reset can also be used alone. ``rst_n`` alone returns the core, the configuration and the counters to their reset values. ``reg_rst_n`` alone drops the register transfer in progress while decoding goes on.
The effects of each reset and of an access right after it are specified in "Chlef-CHDEC interface", sections Resets and Requests that meet.
With ``test_mode`` at 1 the synchronizers are bypassed and the tester drives both resets from the pins.

Scan
----

Every flip-flop is a scan flip-flop on one of nine chains, stitched in placement order.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each, run 08
     - In, out
   * - 0 to 7
     - ``clk``
     - 889
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
   * - 8
     - ``reg_clk``
     - 43
     - ``scan_in[8]``, ``scan_out[8]``

- Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 25 MHz. A full load takes 889 shift cycles.
- In shift the clock gates are open, the reset synchronizers are bypassed, and ``rst_n`` and ``reg_rst_n`` must be held high.
- Each chain ends on a flip-flop with a reset, so every ``scan_out`` is known once a reset has been asserted.
- The nine SRAMs are not on the chains. Their test pins are tied off inside the block.
- Only ``func`` and ``shift`` are timed. Capture (``scan_en`` at 0, ``test_mode`` at 1) has no constraints of its own.
- In run 08 ``scan_in[8]`` drives its first flip-flop without a port buffer. A buffer on every scan input is in the flow and not yet routed.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 sign-off
   * - Power on the workload run, typical corner (1.20 V, 25 C)
     - 83.0 mW
   * - Internal, switching, leakage
     - 66.2, 16.8, 0.02 mW
   * - Clock network, registers, logic, SRAMs
     - 38.8, 26.0, 5.8, 12.4 mW
   * - Mean supply current at 1.20 V
     - 69.2 mA
   * - Workload length and energy
     - 423.2 us, 35.1 uJ
   * - Static IR drop, worst, VDD
     - 2.05 mV (0.17%)
   * - Static IR drop, worst, VSS
     - 3.19 mV (0.27%)

The workload is the testbench's sustained run of 48 full-rate frames with eight candidates each, and its activity is annotated on the routed netlist with typical parasitics.
The drop was computed at that power with the supply held ideal at the TopMetal1 pins.
The specification allows 3% per rail, and the chip's drop up to these pins adds to the block's.
With the run 08 figures the chip's grid has 2.83% on VDD and 2.73% on VSS left at the block's pins (33.9 and 32.8 mV at 1.20 V).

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
     - the same, as the ECO adds or moves at most 200 cells
   * - Scan chains
     - as above
     - the new flip-flops join existing chains on existing clock leaves, so some chains grow
   * - Views and figures
     - ``make handoff``, run 08
     - ``make handoff`` with the ECO's build folder, from the ECO's run

A chip laid out for one revision takes the other without a change to its floorplan, pins, supply or clocking.
The layout, netlists, parasitics, timing models and constraints are exchanged together, because they describe one database.
