Run 06: banks 3 at mid height, first routed database and first full sign-off
============================================================================

Commit ada6e1e from a clean checkout by ``make signoff`` (synthesis through placement at the content of 7822879, which ada6e1e did not change).
Build folder ``clean_build`` under the build cache. The flow's stages are timed in its own mode (``scan_en`` and ``test_mode`` free), with two corners in one session.
The full ``signoff run signoff/chdec.toml`` ran on the routed database and its GDS, both modes, slow, typical and fast corners.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 05 (first floorplan)
     - Run 06
   * - Cells placed, utilization
     - 85,195, 49.8% (run 03 placement)
     - 84,629, 49.7%
   * - Band density (west, unit 0, middle, unit 1), densest 50 um bin
     - 42.8 / 39.1 / 35.6 / 39.7%, 67.1%
     - 42.8 / 36.7 / 38.9 / 38.4%, 62.1%
   * - Placed setup, ideal clocks
     - +0.021 ns (run 03)
     - +0.015 ns
   * - Word clock delay cells, hold buffers at the tree
     - 329, 1,736
     - 283, 1,764
   * - Global route wire length, overflow
     - 6.88 m, 0
     - 5.73 m, 0
   * - Nets over 3 times their half-perimeter
     - 113
     - 0
   * - Setup at global route, before and after repair (estimates)
     - -4.732 and -0.781 ns
     - -0.966 and -0.387 ns
   * - After antenna repair (estimates)
     - -1.994 ns, TNS -1,415 ns
     - -0.436 ns, TNS -10.8 ns, hold +0.088 / +0.021 ns

.. image:: img/run06_placed.png

.. image:: img/run06_congestion.png

The congestion map (``make congestion_map``) shows the global routes at 60 to 80% of the derated capacity across both unit bands, with the highest use along the SRAM pin edges and at the corners of the banks 2 beside the keep-out, and no overflow.

Detailed route
--------------

The router cleared 31,834 markers of its first pass in four more passes and ended with none.
``check_antennas`` then still found 79 nets over the ratio, because the antenna repair had been run on the global routes only.

Sign-off
--------

``SIGNOFF FAIL``. The checks that failed, with the command's own lines:

.. code-block:: text

    FAIL  structure    fail constant_output: 16 constant outputs not listed ... reg_rdata[16] ...
                       fail unread_input: 20 unread inputs not listed ... reg_wdata[14] ...
    FAIL  antenna      fail nets: 79 nets break an antenna rule: _000472_ on Metal2 at _068955_/C (ratio 222.34, at most 200.00) ...
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 7 pins over; worst place25986/A 2.664 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _100365_/Y 302.9 fF (at most 300)
                       fail port_buffers: 82 ports meet logic with no buffer or pad between: in_data[31], in_ready, ...
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.95793 ns, u_lvu1.u_traceback.state_q[0]/Q to u_lvu1.u_traceback.bits_q[0]/D; 15 of 14971 endpoints miss
                       fail hold/func/fast_1p32V_m40C: -0.18717 ns, u_lvu0.u_acs.word[178]/Q to u_lvu0.u_survivor.u_bank2.u_macro/A_DIN[50]; 190 of 14967 endpoints miss
                       fail removal/shift/slow_1p08V_125C: -0.42765 ns, rst_n to u_core_reset_sync.stage2/RESET_B; 10 of 5850 endpoints miss
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 210.6 ps (at most 150), u_lvu0.u_acs.word[141]/CLK; 226 of 7155 pins over
                       fail port_skew/shift/slow_1p08V_125C/clk: 1.597 ns (at most 1.2), u_lvu1.u_acs.word[50]/CLK at 5.338, mean 3.741

Passed: lock, design, size, placement, grid, equiv, bench, crossings, parasitics, corners, coverage (with the two listed exclusions), power, macros, constrained, exceptions, sdc, routing, ir, gatesim (every run on both netlists from four starts), lvs, rtl and mutants.

Diagnosis
---------

- The flow's own extraction annotated no corner in its two-corner session (90,783 unannotated drivers), so its final report timed the routed design without wires and read +0.82 ns of setup where sign-off reads -0.96 ns. The clock tree, too, is about 1 ns later at sign-off than that report said. Estimates at global route had been about 0.5 ns optimistic.
- The hold misses at the SRAM data inputs and into the word registers come from the same cause: the repairs before routing judged hold on estimated wires, against clock arrivals that extraction moves.
- The clock-pin slew and the shift port skew are both the word registers' delay cells: their own output slew, and up to three cells (2.2 ns at the slow corner) where the port-skew limit in ``shift`` is 1.2 ns.
- The reset removal misses are paths from the ``rst_n`` pin through the test-mode bypass, which exist only in ``shift``. The flow's mode releases the reset through the synchronizer and has no hold check from the pin.
- The structure findings are the register port's unused bits, which the register map already defines.

Fixes that followed
-------------------

- The register port's constant outputs and unread inputs are listed in the sign-off configuration with the register map's reason.
- ``extract.tcl`` writes one SPEF a corner (the OpenRCX rules 11% up for slow, 11% down for fast) and reads each with ``read_spef -corner``. On this route it gives -0.94 ns slow on sign-off's worst path (-0.96 ns at sign-off).
- A new stage, ``11_route_repair``, repairs on the extracted route: port buffers, fanout, slew and capacitance with 15% margin, hold, setup, a delay cell behind the ``rst_n`` port buffer, rerouting of every net whose pins, cells or places changed, and antenna repair with further detailed routes.
- A word-register leaf takes one delay cell at most, behind a buffer (run 07).

Run 06r: the route repair stage on this route
---------------------------------------------

The route repair stage of commit 31442dd ran on this run's routed database (build folder ``rr_build``, the stage script run directly, because the clock-tree script had since changed and make would have rebuilt from the tree), followed by ``final.tcl``.
Sign-off ran with ``--only structure,placement,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions`` on the result. DRC, LVS, equivalence, gate-level simulation, power and IR drop were not rerun.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 06
     - Run 06r
   * - Extracted timing before the repair (slow setup, slow hold, fast hold)
     - 
     - -0.941, -0.208, -0.171 ns
   * - Repair
     - 
     - 33 input and 61 output port buffers (sg13g2_buf_1), 14 repair buffers, 526 hold buffers, 95 cells resized; setup -0.004 ns before the new route
   * - Antenna nets after routing
     - 79
     - 0 (157 and 4 diodes in two rounds)
   * - Setup, func, slow (sign-off)
     - -0.958 ns, 15 endpoints
     - -0.765 ns, 719 endpoints, TNS -74.8 ns
   * - Hold (sign-off)
     - -0.193 ns slow, 190 endpoints at fast
     - -0.048 ns fast, 3 endpoints
   * - Removal in ``shift``
     - -0.428 ns, 10 endpoints
     - met
   * - Electrical
     - 82 ports unbuffered, 7 slew and 1 capacitance misses
     - 2 capacitance misses at port buffers (351.3 fF against 300 fF)
   * - Clock-pin slew, port skew in ``shift``
     - 210.6 ps, 1.597 ns
     - 203.5 ps, 1.62 ns (same tree)

The repair met setup on the extracted route, and the new detailed route of every net lost it again over 719 endpoints (worst path ``u_lvu1.u_bmu.metric[146]`` to ``u_lvu1.u_acs.path_metric[406]``, with 1.72 ns in one ``o21ai_1`` driving a long route).
Routing every net again was chosen because incremental routing on wires read back from the database stopped with DRT-1010. The next attempt routes only the changed nets, with the stale jogs removed from the nets that DRT-1010 names, or moves the repair on extracted-equivalent parasitics ahead of detailed routing.
