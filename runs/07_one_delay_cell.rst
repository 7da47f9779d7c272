Run 07: one delay cell per word-register leaf, route repair on extracted wires
==============================================================================

Commit 23e2eea for the clock tree through detailed routing and commit 31442dd for the route repair, final database and hand-off views, in the clean checkout of run 06.
Synthesis through scan stitching were not rerun, because their inputs had not changed (content stamps).
Build folder ``clean_build`` under the build cache.

What changed against run 06
---------------------------

- A word-register leaf takes one delay cell at most, and the cell drives its registers through a ``sg13g2_buf_4``.
- ``11_route_repair`` follows detailed routing: extraction at each corner's RC, port buffers, a delay cell behind the ``rst_n`` port buffer, repair of slew, capacitance, fanout, hold and setup, then a new detailed route of every signal net and antenna repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 06
     - Run 07
   * - Word clock delay cells, hold buffers at the tree
     - 283, 1,764
     - 123, 1,464
   * - Register clock latency at slow, minimum, mean, maximum (estimates)
     - 3.466, 3.992, 5.750 ns
     - 3.466, 3.939, 4.739 ns
   * - Setup and hold after the tree (estimates)
     - -0.138 ns, -0.220 ns
     - -0.139 ns, +0.023 ns
   * - Global route after repair and antennas (estimates)
     - -0.436 ns, TNS -10.8 ns
     - -0.357 ns, TNS -3.0 ns, hold +0.062 / +0.049 ns
   * - Detailed route markers, first pass and last
     - 31,834 and 0
     - 31,111 and 0
   * - Extracted, before the route repair (slow setup, slow hold, fast hold)
     - -0.941, -0.208, -0.171 ns (run 06 route)
     - -0.783, -0.254, -0.173 ns
   * - Route repair
     - 526 hold buffers, 95 resized (run 06 route)
     - 267 hold buffers, 53 resized, 10 repair buffers; setup -0.042 ns on 1 endpoint
   * - Extracted after the route repair's new detailed route (flow's report)
     - -1.792 ns setup slow, hold -0.039 ns fast (run 06r)
     - -1.599 ns setup slow, hold +0.108 / +0.055 ns
   * - Antenna nets after the repair
     - 0 (run 06r)
     - 0 (178 and 14 diodes in two rounds)

.. image:: img/run07_final.png

Sign-off
--------

``signoff run signoff/chdec.toml --only structure,placement,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions`` on the final database.
DRC, LVS, equivalence, gate-level simulation, power and IR drop were not run on this route, because a full run takes about 90 minutes, most of it the KLayout deck.

.. code-block:: text

    PASS  placement, structure, antenna, parasitics, corners, routing, sdc, constrained, exceptions
    OPEN  electrical   slew/func/slow_1p08V_125C: 1 pins over; worst u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[48] 0.638 ns (at most 0.5952)
                       capacitance/func/slow_1p08V_125C: 3 pins over; worst input29969/X 352.7 fF (at most 300)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.63625 ns, in_valid to u_rx.stored_id[189][1]/D; 1401 of 14971 endpoints miss, by 471.9 ns in all
                       hold: met at every corner in both modes
    OPEN  clocks       slew/func/typ_1p20V_25C: 179.23 ps (at most 150), u_lvu0.u_survivor.read_word[217]/CLK; 6 of 7155 pins over
                       port skew: met in both modes

The hand-off views (``make handoff``) were written from this database: LEF, netlist, SPEF and timing model for each corner, and the constraints of both modes.
The project's own checks ran on the run-06r database: ``tools/scan_shift`` passed all nine chains, ``tools/check_scan`` and ``tools/check_floorplan`` passed (routed utilization 53.7%, band densities up to 43.9%), and ``tools/xcheck --netlist`` passed 11 of 12 (``scan_out`` unknown after reset, listed as open).

Diagnosis
---------

- Hold is met everywhere, and the antenna, removal and port-buffer findings of run 06 are gone.
- One delay cell per leaf, behind a buffer, brought the word registers within the port-skew limit and below the clock-pin slew limit. Six read registers of one leaf are still over 150 ps.
- Setup is lost in the new detailed route of every net. The repair met it on the extracted route (-0.042 ns on one endpoint), and the new route of 89,000 nets moved the worst slack to -0.64 ns and spread the misses over 1,401 endpoints.
- The worst paths start at soft-input ports. ``buffer_ports`` put a ``sg13g2_buf_1`` behind each port, and on ``in_valid`` it drives 352.7 fF.

Next
----

- Route only the nets that the repair changed, and take the stale pin jogs out of the nets that DRT-1010 names, so that the extracted repair survives routing.
- Give ``buffer_ports`` a stronger buffer and repair the port buffers' loads before routing.
- Sign off the whole run, with ``--record``.
