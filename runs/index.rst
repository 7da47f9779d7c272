Runs
====

Each row is one flow run, with the commit it built and its record.
Timing is at slow_1p08V_125C in ``func``; before the clock tree, clocks are ideal and wires are estimated from placement.
From run 06 on, a routed run's figures are the sign-off command's, with extracted parasitics.
Pictures in ``img/`` are the flow's own, scaled by ``tools/picture.py`` (``klayout -b -r tools/picture.py -rd src=IN -rd dst=OUT``).

Releases
--------

A release is named by its commit. The repository carries no tags, so no text relies on one.
The release commit differs from the built commit only in the README, ``doc/`` and ``runs/``, which are no input of the flow.

.. list-table::
   :header-rows: 1

   * - Release
     - Release commit
     - Built commit and run
     - Base ``chdec``
     - ECO ``chdec_eco``
   * - 1.0
     - cf482d6
     - 86d7da4, run 12
     - SIGNOFF PASS, ``make signoff`` and release run
     - SIGNOFF PASS, ``make signoff`` and release run
   * - 1.1
     - a3e89ca
     - af11189, run 14
     - SIGNOFF PASS, ``make signoff`` and release run
     - SIGNOFF PASS, ``make signoff`` and release run
   * - 1.2
     - fc844f5
     - 9087126, run 18
     - SIGNOFF PASS, ``make signoff`` and release run
     - SIGNOFF PASS, ``make signoff`` and release run
   * - 1.3
     - f13c03c
     - ccfc20f, run 21 (the base's stages read the same inputs at 3b7ce7f, where the run started)
     - SIGNOFF PASS, ``make signoff`` and release run
     - SIGNOFF PASS, ``make eco_signoff`` and release run
   * - 1.4
     - 97a0cd2
     - 37b4aaf, run 22
     - SIGNOFF PASS, ``make signoff`` and release run
     - SIGNOFF PASS, ``make signoff`` and release run

Flow runs
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells / utilization
     - Record
   * - 01
     - 9bdd531
     - detailed placement
     - -1.498
     - -83.8
     - -0.659
     - not run
     - not run
     - 81,281 / 50.5%
     - ``01_first_placement.rst``
   * - 02
     - c897243
     - detailed placement
     - -0.520
     - -1.0
     - -0.649
     - not run
     - not run
     - 86,403 / 50.2%
     - ``02_placement_repair.rst``
   * - 03
     - 7f705c5
     - detailed placement
     - +0.021
     - 0
     - -0.649
     - not run
     - not run
     - 85,195 / 49.8%
     - ``03_scaling_restructure.rst``
   * - 04
     - 1461439 with the stages of eb8e683
     - global route
     - -7.43
     - -3,289
     - -0.70
     - 0
     - not run
     - not measured
     - ``04_clock_tree_global_route.rst``
   * - 05
     - 72632aa with the stages of 7822879
     - global route
     - -1.994
     - -1,415
     - -0.495
     - 0
     - not run
     - not measured
     - ``05_late_word_clock.rst``
   * - 06
     - ada6e1e (clean checkout)
     - GDS, full sign-off
     - -0.958
     - -4.62
     - -0.193 slow, -0.187 fast
     - 0
     - 0 router markers; KLayout deck in the record
     - 84,629 placed / 49.7%
     - ``06_middle_banks.rst``
   * - 06r
     - 31442dd route repair on the run-06 route
     - route repair, partial sign-off
     - -0.765
     - -74.8
     - -0.048 fast
     - 0
     - 0 router markers; deck not rerun
     - 90,167 routed before repair
     - ``06_middle_banks.rst``
   * - 07
     - 23e2eea tree, 31442dd route repair (clean checkout of run 06)
     - GDS, hand-off views, partial sign-off
     - -0.636
     - -471.9
     - +0.034
     - 0
     - 0 router markers; deck not run
     - 90,102 routed / 50.0%
     - ``07_one_delay_cell.rst``
   * - 08
     - 6478daa through scan stitching, 10ece4a from the clock tree on (clean checkout)
     - GDS, hand-off views, full sign-off
     - -0.855
     - -4.0
     - met
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 84,743 placed / 49.7%; 90,368 routed / 50.2%
     - ``08_route_repair_in_session.rst``
   * - 09
     - 5b51b1c to 6908003 through scan stitching, 94a4125 tree and global route, 2229bf2 routing with the route repair of c69c836 (clean checkout)
     - GDS, hand-off views, full sign-off (DRC, LVS and mutants pass; IR drop, verdict line and own checks not read)
     - +0.210
     - 0
     - -0.019 fast (2 endpoints)
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 84,865 placed / 49.8%
     - ``09_margins_and_trunk.rst``
   * - 10
     - e1019a7 to global route, e1c8a62 from the detailed route on (clean checkout)
     - GDS, hand-off views and full sign-off of both revisions (base SIGNOFF OPEN, ECO SIGNOFF FAIL at -0.174 ns setup and 15 bench runs)
     - +0.102
     - 0
     - -0.0196 fast (2 endpoints)
     - 0
     - 0 router markers, 0 in the KLayout deck
     - as run 09 at placement
     - ``10_route_hold_margin.rst``
   * - 11
     - ae5e003 to the route repair, 71e8c25 from the timing ECO stage on (fresh build folder)
     - GDS, hand-off views and sign-off of both revisions; base SIGNOFF PASS in its release run after stale pending rows were removed; ECO open on its bench count
     - +0.079 (ECO +0.077)
     - 0
     - +0.0043 fast
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 90,566 placed / 50.1% (sign-off)
     - ``11_timing_eco.rst``
   * - 12
     - 86d7da4 (fresh clone, empty build folder; release 1.0)
     - GDS, hand-off views and sign-off of both revisions, then release runs; SIGNOFF PASS for both revisions in both
     - +0.079 (ECO +0.077)
     - 0
     - +0.0043 fast
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 90,566 placed / 50.1% (sign-off); every database identical to run 11's
     - ``12_release.rst``
   * - 13
     - 6c44bd8 (fresh clone, empty build folder)
     - GDS, hand-off views and sign-off of both revisions; base SIGNOFF FAIL on one hold endpoint, everything else passes
     - +0.165
     - 0
     - -0.0006 fast
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 90,642 placed / 50.2% (sign-off)
     - ``13_room_and_port_hold.rst``
   * - 14
     - af11189 (fresh clone, empty build folder)
     - GDS, hand-off views and sign-off of both revisions, then release runs; SIGNOFF PASS for both revisions in both
     - +0.153
     - 0
     - +0.0354 fast
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 90,647 placed / 50.2% (sign-off)
     - ``14_clean_signoff.rst``
   * - 15
     - c23b37b (fresh clone, empty build folder)
     - GDS, hand-off views and sign-off of both revisions; SIGNOFF FAIL for both (hold at an SRAM input, ``reg_rst_n`` removal in shift, ``reg_clk`` slew; ECO setup at ``accept_q`` and its frozen placement)
     - +0.0023
     - 0
     - -0.0374 shift fast
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 90,942 placed / 50.4% (sign-off)
     - ``15_room_full_run.rst``
   * - 16
     - d3bf51a (fresh clone, empty build folder)
     - GDS, hand-off views and sign-off of both revisions; SIGNOFF FAIL for both: one clock pin's slew (164 ps at typical, route repair's repeater), and in the ECO setup at ``accept_q`` by 0.232 ns
     - +0.064
     - 0
     - +0.038 fast
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 90,698 placed / 50.2% (sign-off)
     - ``16_room_moved_out.rst``
   * - 17
     - 1be171c (fresh clone, empty build folder)
     - GDS, hand-off views and sign-off of both revisions, and the release run of each; SIGNOFF PASS for both from ``make signoff`` and from the release runs; the ECO's ``make handoff_check`` fails by 0.0001 ns at ``out_data[14]`` (slow), so ``make signoff`` exits 2 and no release is made
     - +0.033
     - 0
     - +0.041 fast
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 90,651 placed / 50.2% (sign-off)
     - ``17_eco_straightened.rst``
   * - 18
     - 9087126 (fresh clone, empty build folder; release 1.2)
     - GDS, hand-off views and sign-off of both revisions, and the release run of each; SIGNOFF PASS for both from ``make signoff`` and from the release runs, own checks and the hand-off check pass on both; every database identical to run 17's
     - +0.033
     - 0
     - +0.041 fast
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 90,651 placed / 50.2% (sign-off)
     - ``18_release_1_2.rst``
   * - 19
     - cb060b2 (fresh clone, empty build folder; power revision)
     - GDS, hand-off views and sign-off of both revisions; SIGNOFF FAIL for both: fanout of four gated clock roots, the power and IR checks stopped by the locked workload name (48.90 mW measured with a copy of the limits), the ECO's setup at ``u_lvu0.u_traceback.accept_q`` (-0.158 ns), and ``tools/check_clocks`` on the release 1.2 budget (spread 0.973 ns at slow)
     - +0.128
     - 0
     - +0.064 fast
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 90,150 placed / 49.9% (sign-off)
     - ``19_power_revision.rst``
   * - 20
     - d4a210f, ECO stages from b110452 (fresh clone, empty build folder; power revision)
     - GDS, hand-off views and the base's sign-off; fanout passes; SIGNOFF FAIL for the base on one SRAM read-data pin's capacitance (65.57 fF against 64); power 48.89 mW and IR drop 0.133% with a copy of the limits; own checks pass; the ECO's acceptance registers +0.395 and +0.368 ns on the flow's extraction; its sign-off stopped on a pending row's short reason and was started again
     - +0.066
     - 0
     - +0.064 fast
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 90,056 placed / 49.9% (sign-off)
     - ``20_power_revision_fanout.rst``

   * - 21
     - 3b7ce7f, ECO from its pin stage on at ccfc20f (fresh clone, empty build folder, new machine; power revision)
     - GDS, hand-off views and sign-off of both revisions; SIGNOFF PASS for the base from ``make signoff`` and its release run, and for the ECO from ``make eco_signoff`` and its release run after its first route failed one SRAM input slew (0.6247 ns against 0.5952); release 1.3; power 48.89 and 48.91 mW, IR drop 0.133%; own checks and the hand-off check, with the constraints' exceptions, pass on both
     - +0.066
     - 0
     - +0.064 fast
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 90,067 placed / 49.9% (sign-off)
     - ``21_power_revision_signed_off.rst``

   * - 22
     - 37b4aaf (empty build folder; SRAM pin diodes)
     - GDS, hand-off views and sign-off of both revisions; SIGNOFF PASS for both from ``make signoff`` and their release runs, release 1.4, with 3,182 SRAM pin diodes in the base; ``tools/check_antenna_gds`` passes on both GDS (4 gates at 200.0 and 200.2) and fails on a rebuild of release 1.3's commit (8 SRAM gates over 220); power 48.92 and 48.93 mW, IR drop 0.134%; the ECO adds 143 cells
     - +0.154
     - 0
     - +0.064 fast
     - 0
     - 0 router markers, 0 in the KLayout deck
     - 93,197 placed / 50.3% (sign-off)
     - ``22_sram_pin_diodes.rst``
