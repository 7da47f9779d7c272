Run 10: run 09 rebuilt, with 0.12 ns of hold kept by the route repair and a second slew repair
=============================================================================================

Run 09 left two hold endpoints at the fast corner (-0.019 ns, ``u_lvu1.u_acs.word[184]`` into ``u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[56]``) and one SRAM input's slew (0.602 ns against 0.595 ns at ``A_DIN[40]`` of the same SRAM) open at sign-off.
Its build folder was lost with its machine, so this run rebuilds it from a clean checkout (build folder ``run10_build`` under the build cache), and carries the route repair's fix for both misses.

``make signoff`` ran to its end: the base revision is SIGNOFF OPEN (slack and electrical open under their pending rows), the ECO revision SIGNOFF FAIL (design, slack, electrical). Neither fix changed the base's two misses.

What changed against run 09
---------------------------

Only the route repair (commit 224749f):

- It keeps 0.12 ns of hold at the fast corner (``ROUTE_REPAIR_HOLD_MARGIN``), where it kept the flow's 0.05 ns. In run 09 the SRAM data inputs read +0.051 ns in the repair's own view, -0.010 ns in the final extraction and -0.019 ns at sign-off: 0.061 ns lost to the route of the changed nets and 9 ps more to the sign-off's extraction.
- It repairs slew and capacitance once more after its hold and setup repairs, at the same 15% margin. The delay cells and buffers of the timing repairs come after the first slew repair, and the SRAM data inputs have a slew limit of their own (0.595 ns), well below the 1.0 ns that the flow holds data nets to.

The cause of the hold loss on the route was not traced to single nets: run 09's database was gone before its paths were read. The margin is taken from the measured drift instead.

How it was built
----------------

Synthesis to global route ran at e1019a7 (``make global_route place_report``); the checkout was then brought to e1c8a62 and ``make signoff`` started from the same folder.
The stages up to global route kept their content stamps, since nothing they read changed between the two commits, and the detailed route's stamp changed with the route repair.

Results so far
--------------

Every figure up to global route equals run 09's, as the unchanged inputs should give:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 09
     - Run 10
   * - Detailed placement, ideal clocks: worst slack, cells, utilization
     - +0.353 ns, 84,865, 49.8%
     - +0.353 ns, 84,865, 49.8%
   * - Clock tree at slow: register latency min / mean / max
     - 3.059 / 3.398 / 4.246 ns
     - 3.059 / 3.398 / 4.246 ns
   * - Global route (estimates): setup at slow, overflow, wire
     - +0.180 ns, 0, 5.71 m
     - +0.180 ns, 0, 5.71 m (5,705,899 um)

Global route usage, from the stage's log:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          546573        226037           41.36%             0 /  0 /  0
    Metal3          680214        297516           43.74%             0 /  0 /  0
    Metal4          549797         22356            4.07%             0 /  0 /  0
    Metal5          727510         36818            5.06%             0 /  0 /  0
    Total          2504094        582727           23.27%             0 /  0 /  0

Detailed route and route repair (from the session's log)
----------------------------------------------------------

The detailed route ended with no router violation, and the extraction before the repair read exactly run 09's figures:

.. code-block:: text

    detail_route: 0 router violations
    route_repair: before slow max -0.165, slow min 0.053, fast max 2.331, fast min -0.034
    route_repair: 7 clock repeaters, 2430 nets changed, 1959 wires taken out

The repair, against run 09's:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 09 (hold margin 0.05 ns)
     - Run 10 (hold margin 0.12 ns)
   * - First slew repair
     - 112 nets
     - 112 nets (132 resized, 66 buffers)
   * - Hold repair at fast
     - 52 hold buffers
     - 329 hold buffers on 422 endpoints below the margin; worst +0.120 ns in the repair's view
   * - Setup repair
     - one cell resized, +0.194 ns
     - one cell resized, +0.194 ns (``u_lvu1.u_traceback.bits_q[0]`` from +0.010 ns)
   * - Second slew repair (new)
     - not run
     - 8 slew and 2 capacitance violations found on cells that the timing repairs added, 10 nets repaired
   * - Nets changed and routed again
     - 1,086
     - 2,430
   * - Antenna round 0
     - 72 nets
     - 76 nets, 101 diodes

The second slew repair found violations where run 09 had left them unrepaired, which agrees with the slew miss coming from cells added after the first repair.
Whether the 0.12 ns margin holds the SRAM data inputs at sign-off is not known yet: the repair's own view times the changed nets on placement estimates, and only the final extraction and the sign-off judge it.

Sign-off
--------

``make signoff`` (e1c8a62): ``signoff run signoff/chdec.toml --record`` and ``signoff run signoff/chdec_eco.toml --record`` side by side, each with the hand-off views and the project's own checks. ``runs/signoff.csv`` holds both revisions' figures from this run.

.. code-block:: text

    SIGNOFF OPEN chdec (not signed off): 27 passed; open: slack, electrical
            fail hold/func/fast_1p32V_m40C: -0.019594 ns (at least 0), u_lvu1.u_acs.word[188]/Q to
                 u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[60]; 2 of 14967 endpoints miss
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[40]
                 0.6022 ns (at most 0.5952)
    SIGNOFF FAIL chdec_eco (not signed off): 27 passed; failed: design, slack, electrical
            fail bench/runs: 15 runs (at most 12)
            fail setup/func/slow_1p08V_125C: -0.17449 ns (at least 0), u_lvu0.u_traceback.predecessor[2]/Q to
                 u_lvu0.u_traceback.accept_q$_DFFE_PN0P_/D; 1 of 14991 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.020155 ns, the base's path
            fail slew/func/slow_1p08V_125C: the base's pin, 0.6022 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 base
     - Run 10 base
     - Run 10 ECO
   * - Setup at slow
     - +0.210 ns
     - +0.102 ns
     - -0.174 ns (``u_lvu0`` ``accept_q``)
   * - Hold at fast
     - -0.019 ns, 2 endpoints
     - -0.0196 ns, 2 endpoints (``A_DIN[60]``)
     - -0.020 ns, the same 2
   * - Slew over the limit
     - 0.602 ns at ``A_DIN[40]``
     - 0.602 ns at ``A_DIN[40]``
     - the same pin
   * - Power, workload; wire
     - 80.46 mW; 4.389 m
     - 80.53 mW; 4.393 m
     - 80.54 mW; 4.420 m
   * - DRC, LVS, mutants, gate-level simulation
     - pass
     - pass (DRC 2,361 s)
     - pass (DRC 2,123 s)
   * - ECO cells added or moved (goal at most 200)
     -
     -
     - 134; frozen passes (clock tree, placement, ports, pins, outline, TopMetal layers)

The worst hold path at fast, from the sign-off's ``hold.rpt``: the word register's clock passes its delay cell and the data reach the SRAM through one ``buf_1``.

.. code-block:: text

     1    4.4875    0.0262    0.2365    1.4507 ^ word_clock_delay_89/X (sg13g2_dlygate4sd3_1)
     2    9.3850    0.0187    0.0558    1.5066 ^ word_clock_buffer_89/X (sg13g2_buf_4)
     2   45.7839    0.1252    0.1940    1.7012 ^ u_lvu1.u_acs.word[188]/Q (sg13g2_sdfrbpq_1)
     1   42.4309    0.1152    0.1435    1.8446 ^ place22900/X (sg13g2_buf_1)
                    0.1542    0.0052    1.8498 ^ u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[60]

The project's own checks passed on both revisions: ``tools/xcheck`` 12 of 12 (RTL and netlist), ``tools/check_floorplan`` 0 failed, ``tools/check_scan`` 0 failed (base chains 8 x 889 and 43; ECO 889 x 7, 897 and 45), ``tools/check_clocks`` all passed (word registers 0.509 to 0.908 ns late, ``reg_clk`` 0.346 ns mean), ``tools/scan_shift`` PASS on every chain.

The ECO (``flow/eco.mk``): 118 cells, 2 port buffers and 10 registers added, 10 register inputs rewired, 68 dead cells removed; 280 nets changed, 0 router violations, 5 antenna diodes. Its repair, with the base locked, read -0.462 ns before and -0.215 ns after at slow on placement estimates; the sign-off reads -0.174 ns.

.. image:: img/run10_final.png

.. image:: img/run10e_eco_cells.png

Diagnosis
---------

- The route repair held 0.12 ns of hold in its own view and repaired slew a second time, yet the sign-off's two hold endpoints and the slew pin are the same as in run 09, to the picosecond for the slew. Both misses therefore lie outside what the flow's route repair sees, not in its margins. Where they come from (the SRAM's fast Liberty, the flow's extraction against the sign-off's, or how the repair reads the macro pins' limits) was not read in this session.
- The ECO's one setup miss is its own new compare in front of ``accept_q``, which the ECO's repair could not mend with the base's cells locked.

Not yet done
------------

- The cause of the base's two misses; the ECO's setup miss at ``accept_q``.
- The room report around the acceptance registers and the configuration bank (``make eco_room``) on the routed base.
