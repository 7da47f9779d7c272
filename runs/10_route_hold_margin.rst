Run 10: run 09 rebuilt, with 0.12 ns of hold kept by the route repair and a second slew repair
=============================================================================================

Run 09 left two hold endpoints at the fast corner (-0.019 ns, ``u_lvu1.u_acs.word[184]`` into ``u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[56]``) and one SRAM input's slew (0.602 ns against 0.595 ns at ``A_DIN[40]`` of the same SRAM) open at sign-off.
Its build folder was lost with its machine, so this run rebuilds it from a clean checkout (build folder ``run10_build`` under the build cache), and carries the route repair's fix for both misses.

Status when this record was written: the route repair's incremental route was running. Its log is read below up to there; the final database, the ECO and both sign-offs had not been reached.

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

Not yet done
------------

- The end of the route repair, the final database, the ECO revision on it, both revisions' hand-off views and both sign-offs (``make signoff``).
- The room report around the acceptance registers and the configuration bank (``make eco_room``) on the routed base.
