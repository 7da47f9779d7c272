Run 08: port buffers at placement, route repair in the routing session
=====================================================================

A clean checkout of commit 6478daa was built through scan stitching (``make scan_chains place_report``). The checkout then moved forward, and ``make signoff`` reran only the stages whose inputs had changed: the clock tree and the global route from the scripts of 16b06f5, and the routing session, the final database, the hand-off views and the sign-off from 10ece4a.
The clock tree and global route scripts are the same in 10ece4a, and the stamps of the earlier stages matched its files, so a clean build of 10ece4a runs every stage on the same inputs.
Build folder ``run08_build`` under the build cache.

What changed against run 07
---------------------------

- Every switching port gets its buffer (``sg13g2_buf_4``) at detailed placement, before the first electrical repair, and the ``rst_n`` delay cell follows it there (do-not-touch). In run 07 the port buffers were added after routing as ``sg13g2_buf_1``, and the one on ``in_valid`` drove 352.7 fF.
- Each scan chain ends on a flip-flop with a reset, so that every ``scan_out`` is known after reset.
- The route repair runs in the session of the detailed route, routes again only the nets that it changed, and repeats while setup is missed (two rounds at most). It also puts a repeater on clock nets whose extracted slew at the slow corner is over 0.17 ns.

Trials that were not adopted
----------------------------

Both were judged at the clock tree on the placement of this run (same scan chains, stamps equal).

Scripted trunk. A root buffer at the ``clk`` pin drove one branch buffer per unit band and one for the west column, each at the middle of its sinks.
Given the branch nets and the gated nets as its net list, the tree builder does not balance the gated nets against their parents. Given no net list, it buffers the trunk again and balances the three branches by adding delay at the root.

.. list-table::
   :header-rows: 1

   * - Clock tree, slow corner, placement estimates
     - Stock builder (adopted)
     - Trunk, builder given the nets
     - Trunk, builder below it
   * - Register latency min / mean / max (ns)
     - 3.466 / 3.939 / 4.739
     - 1.571 / 3.286 / 5.035
     - 4.519 / 5.178 / 5.875
   * - Mean latency, west column / unit 0 / unit 1 (ns)
     - 3.985 / 3.997 / 3.844
     - 2.253 / 3.713 / 3.680
     - 5.247 / 5.084 / 5.217
   * - Word clock delay cells, hold buffers
     - 123, 1,464
     - 0, 2,180
     - 123, 2,502
   * - Setup after repair, TNS (ns)
     - -0.039, -0.119
     - -0.399, -108.0
     - -0.185, -0.280

The stock tree stays: the trunk either left the gated trees 3.5 ns apart or added 1.2 ns of latency and 1,000 hold buffers.

Route repair in a new session. Run 07's routed database was opened in a new session, repaired (1,398 nets changed) and only the changed nets and 1,686 nets with extension points at SRAM and port pins were routed again.
The router's first pass ended with 758,096 markers (Metal3 shorts 433,765, Metal2 minimum area 214,814) on a route that the sign-off DRC had found clean, so the stored wires are read back wrongly; the run was stopped.
The repair now runs in the routing session, where the antenna rounds of run 07 had already routed incrementally (2,034 markers to 0 in four passes).

First pass of the routing session
---------------------------------

The first pass (commit 10ebde5) routed and repaired as planned, then stopped in its second repair round.

.. code-block:: text

    route_repair: before slow max -0.370, slow min 0.015, fast max 2.371, fast min -0.070
    [INFO RSZ-0038] Inserted 10 buffers in 21 nets.
    [INFO RSZ-0032] Inserted 187 hold buffers.
    [INFO RSZ-0051] Resized 20 instances: 20 up, 0 up match, 0 down, 0 VT
    [INFO DRT-0199]   Number of violations = 3774.     (first pass of the incremental route)
    [INFO DRT-0199]   Number of violations = 0.        (fourth pass)
    route_repair: round 0 slow max -1.808, slow min 0.178, fast max 2.285, fast min 0.019
    Error: detail_route.tcl, 36 invalid command name "NULL"

- Extracted before the repair, setup was -0.370 ns, against -0.783 ns on run 07's route.
- The incremental route in the session worked: 3,774 markers in its first pass, none after four.
- The second repair round gave its clock repeaters the names of the first round's, so ``dbInst_create`` returned nothing. make then deleted ``10_detail_route.odb`` together with the repair's database, because both were one grouped target.
- The round's own extraction read -1.808 ns. It was the session's second extraction, and a second extraction reads wrongly: run 07's final database, extracted twice in one new session, gave -0.551 ns and then -1.599 ns of setup at the slow corner (sign-off: -0.636 ns). So that figure says nothing about the route, and the repair was cut to one round, judged by the final stage in a session of its own.
- The clock repeater had also taken 28 nets whose slow loads were tree buffers, while sign-off judges only the 7,155 register and clock-gate pins.

Commit 10ece4a made those changes, and the stage ran again from the global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 07
     - Run 08
   * - Placed setup, ideal clocks
     - +0.015 ns (run 06 placement)
     - +0.011 ns, 84,743 cells, 49.7%
   * - Band density at placement (west, unit 0, middle, unit 1), densest 50 um bin
     - 42.8 / 36.7 / 38.9 / 38.4%, 62.1%
     - 43.0 / 36.7 / 38.9 / 38.4%, 63.4%
   * - Clock tree: latency min / mean / max at slow, delay cells, hold buffers
     - 3.466 / 3.939 / 4.739 ns, 123, 1,464
     - the same, 123, 1,464; setup -0.039 ns, TNS -0.119 ns (run 07: -0.139 ns)
   * - Global route after repair (estimates)
     - -0.357 ns, TNS -3.0 ns
     - -0.600 ns, TNS -17.0 ns, no overflow, 5.72 m of wire
   * - Detailed route markers, first pass and last
     - 31,111 and 0
     - 31,420 and 0
   * - Extracted before the route repair (slow setup, slow hold, fast hold)
     - -0.783, -0.254, -0.173 ns
     - -0.370, +0.015, -0.070 ns
   * - Route repair
     - 267 hold buffers, 53 resized, every net routed again
     - 7 clock repeaters, 195 hold buffers, 10 repair buffers, 15 resized, 7 pin swaps; 1,022 nets changed and routed again (3,774 markers in the first pass, 0 after four)
   * - Antenna diodes after the repair
     - 178 and 14 in two rounds
     - 182 and 2 in two rounds, 0 nets left
   * - Flow's extracted timing of the final database (new session)
     - -0.551 ns, hold +0.156 slow, +0.029 fast
     - -0.865 ns, TNS -80.8 ns, hold +0.019 slow, +0.018 fast

.. image:: img/run08_final.png

Congestion of the global routes (``make congestion_map``):

.. image:: img/run08_congestion.png

Sign-off
--------

``signoff run signoff/chdec.toml --record`` on the final database, both modes, three corners, with extracted parasitics (``make signoff``, about 71 minutes of it the KLayout deck).

.. code-block:: text

    OPEN  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst _097645_/A 2.566 ns (at most 2.507), _097573_/Y 2.564 ns (at most 2.507)
                       fail slew/shift/slow_1p08V_125C: the same two pins
                       fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[8]
    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.85495 ns, u_lvu0.u_traceback.predecessor[1]/Q to u_lvu0.u_traceback.bits_q[0]/D; 53 of 14971 endpoints miss, by 4.004 ns in all
    FAIL  clocks       fail pending/*: nothing fails under the pending row chdec:clocks:*: remove the row
    FAIL  record       fail pending/*: nothing fails under the pending row chdec:record: remove the row
    SIGNOFF FAIL chdec (not signed off): 26 passed; failed: clocks, record; open: slack, electrical

Clocks and record failed only on their stale pending rows: every clock item passed (clock-pin slew 121.7 ps at the typical corner against 150 ps, port skew 0.251 ns in ``func`` at slow), and ``--record`` wrote ``runs/signoff.csv``. Both rows are now removed.
Passed: lock, design, size, structure, placement, bench, grid, antenna, equiv, parasitics, corners, coverage (100% of lines and branches, two listed exclusions), crossings, constrained, exceptions, sdc, macros, gatesim, power (83.0 mW on the workload), routing, ir (0.17% on VDD, 0.27% on VSS), rtl, mutants (26 of 30, 17 of 20), lvs, drc and goals.

Worst path of each group, by mode and corner (slack in ns, from the sign-off's ``setup.rpt`` and ``hold.rpt``):

.. code-block:: text

    func slow setup   clk      -0.8549  u_lvu0.u_traceback.predecessor[1] -> u_lvu0.u_traceback.bits_q[0]
                      async     1.8292  u_core_reset_sync.stage2 -> u_lvu0.u_acs.g_butterfly[5].low[1]
                      reg_clk  18.7344  reg_req -> u_regs.hold_wdata[11]
    func typ setup    clk       1.5353  out_ready -> u_tx.out_data[28]
    func fast setup   clk       2.2576  out_ready -> u_tx.out_data[14]
    shift slow setup  clk      19.3480  rst_n -> u_regs.u_bank_gate.u_cell
    shift fast setup  clk      21.9375  rst_n -> u_regs.u_bank_gate.u_cell
    func slow hold    clk       0.0034  u_lvu0.u_survivor.read_word[253] -> u_lvu0.u_acs.word[231]
                      async     0.7363  u_reg_reset_sync.stage2 -> u_regs.port_request
    func fast hold    clk       0.0220  u_lvu1.u_acs.word_index[1] -> u_lvu1.u_survivor.u_bank2.u_macro
                      reg_clk   0.1293  reg_addr[4] -> u_regs.hold_address[4]
    shift slow hold   clk       0.0036  u_lvu0.u_survivor.read_word[253] -> u_lvu0.u_acs.word[231]
    shift fast hold   clk       0.0221  u_lvu1.u_acs.word_index[1] -> u_lvu1.u_survivor.u_bank2.u_macro
                      async     0.0560  rst_n -> u_core_reset_sync.stage2

The project's own checks ran beside it on the final netlist and database, and all passed: ``tools/xcheck`` 12 of 12 on RTL and on the netlist (every ``scan_out`` now known after reset), ``tools/scan_shift`` on all nine chains, ``tools/check_scan``, and ``tools/check_floorplan`` (routed utilization 53.5% of the core less the keep-out, band densities 41.1 to 49.2%).
The hand-off views were written from this database.

Diagnosis
---------

- The route repair met setup only in its own view (+0.020 ns), which timed every net that it changed without wires. A net whose driver is resized or whose pins are swapped loses its extracted parasitics until the next extraction, and the new route put them back. The worst path runs through ``_097573_``, a ``sg13g2_nand3_1`` on the traceback's state-selected read, whose net has 2.56 ns of slew at the slow corner and 2.04 ns of delay. The same cell was on run 07's worst traceback path at 1.54 ns.
- The two pins over the Liberty slew limit are that net's driver and load. Why the repair's slew fix left that net is not established: its log has 34 ``RSZ-0075 makeBufferedNet failed`` warnings, but on other drivers (the soft-input path), none on ``_097573_``.
- Compared with run 07, the misses fell from 1,401 endpoints (TNS -471.9 ns) to 53 (TNS -4.0 ns), and the worst path no longer starts at a port. Hold, the clocks, the antennas and every check outside timing and electrical pass.
- ``scan_in[8]`` has no buffer, because the ports are buffered at detailed placement and the scan inputs get their load only at scan stitching.

Next
----

- Give the nets that the route repair changes estimated wires (from their global routes) instead of none, or repair them again after a new extraction, and size the drivers of the traceback's select nets before routing.
- Route the scan-input buffers of commit d89d094.
- The ECO revision.
