Run 12: release run of both revisions
=====================================

This is the release run of version 1.0: one ``make signoff`` in a fresh clone of 86d7da4 with an empty build folder, followed by ``signoff run --release`` on each revision's final database.
Since run 11 only two things changed.
The ECO's four bench cases became phases of one run, ``eco_threshold``, because the sign-off takes at most twelve bench runs and the ECO revision had fifteen.
The antenna rounds and net records of the ECO scripts moved into ``eco_common.tcl`` (290f009), which changes the content stamps of the timing ECO stage and the ECO stages, so both were built again.
No input of synthesis through the route repair changed.

Reproduction
------------

Synthesis took 2 minutes, placement 12, the clock tree 6, global route 12, the detailed route and route repair 1 h 57 min and the timing ECO stage 42 min; ``final.gds`` was written 3 h 17 min after the start.
Every database of both revisions equals run 11's, byte for byte, from ``synth.v`` to ``final.odb``, and the ECO's stage reports are the same:

.. code-block:: text

    sha256 (first 12)      run 12         run 11
    9_global_route.odb     f7a993215424   f7a993215424
    11_route_repair.odb    eabb78179cbc   eabb78179cbc
    12_timing_eco.odb      d346df230eb1   d346df230eb1
    final.odb              d346df230eb1   d346df230eb1
    final.v                724bcb4494c1   724bcb4494c1
    chdec_eco/final.odb    ad5dfc5716e7   ad5dfc5716e7

The GDS files differ only in the date fields of their library and structure records; with those left out both read the same (10,652,374 records).
The timing ECO stage again put in 5 buffers and 2 delay cells, and the ECO copied the same 124 cells and added 143.

.. image:: img/run12_final.png

Base revision
-------------

``make signoff`` ran ``signoff run signoff/chdec.toml --record`` with the project's own checks beside it:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 640 s
    PASS  slack        42 of 42 items passed, 649 s
    PASS  mutants      2 of 2 items passed, 1968 s
    PASS  drc          3 of 3 items passed, 5524 s
    SIGNOFF PASS chdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

This is the first ``make signoff`` whose own verdict is SIGNOFF PASS for the base.
Run 11's had failed on stale pending rows only, and those were removed before this run.
The figures are run 11's: setup +0.0795 ns at slow (``u_lvu0.u_traceback.predecessor[2]`` to ``offer_penalty_q[5]``), hold +0.0043 ns at fast (``scan_in[3]`` to ``u_rx.frame_confidence[2]``), no slew, capacitance or fanout miss, 80.53 mW on the workload, IR drop 0.191% (2.29 mV), 4.394 m of wire, 90,566 cells at 50.1%, mutants 90% of all and 90% of control.
The five survivors are the equivalent mutants listed in ``signoff/pending`` (13, 17, 26, 108 and 109), whose reasons ``doc/plan.rst`` gives from the RTL.

The project's own checks passed: ``tools/xcheck`` 12 of 12 on RTL and netlist, ``tools/check_floorplan`` 0 failed (band densities 40.9%, 44.9% and 42.7%), ``tools/check_scan`` 0 failed (chains of 889 and 43 flip-flops, all 7,155 in a chain), ``tools/check_clocks`` all passed (word registers 0.509 to 0.908 ns late, ``reg_clk`` 0.346 ns and 0.014 ns), ``tools/scan_shift`` PASS on every chain.
The ``--record`` run left ``runs/signoff.csv`` unchanged.

ECO revision
------------

The ECO on the base's final database repeated run 11's exactly: 124 cells copied, 10 registers and 2 port buffers added, 68 dead cells removed, 136 cells placed, 294 nets routed again with no router violation, 6 antenna diodes, ``eco_cells`` 143 (143 added, 0 moved).
Setup is met by +0.077 ns at slow and hold by +0.0043 ns at fast (the base's worst paths), 80.55 mW on the workload, IR drop 0.191% (2.30 mV), mutants 90% of all and 95% of control, whose four survivors are the equivalent mutants listed as ``survivor-13``, ``-17``, ``-26`` and ``-108`` (the ECO's draw numbers the last one 109).
The bench now has 12 runs, and the design group passes (14 of 14).

``make signoff`` ran ``signoff run signoff/chdec_eco.toml --record`` beside the base's, with the ECO's own checks:

.. code-block:: text

    PASS  frozen       9 of 9 items passed, 751 s
    PASS  drc          3 of 3 items passed, 5306 s
    SIGNOFF PASS chdec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's own checks passed: ``tools/xcheck`` 12 of 12 on the netlist, ``tools/check_floorplan`` and ``tools/check_scan`` 0 failed (chain 6 of 897 and chain 8 of 45 flip-flops, all 7,165 in a chain), ``tools/check_clocks`` all passed (word registers 0.509 to 0.907 ns late, ``reg_clk`` 0.348 ns and 0.015 ns), ``tools/scan_shift`` PASS on every chain.
``make signoff`` ended with exit code 0, and ``runs/signoff.csv`` came out unchanged from both ``--record`` runs.
A later ``make handoff`` in the same checkout rebuilt nothing: every stamp matched, and both revisions' 12 views were in place, equal to run 11's but for the date records of the GDS and SPEF files.

Release runs
------------

``signoff run signoff/chdec.toml --release -j 4 -D flow_build=build/chdec --out build/signoff/chdec_release`` started as soon as the base's final database and views were written, beside the ECO's flow and the base's ``--record`` run, on the same files:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2630 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2998 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/chdec_eco.toml --release -j 4 -D base_build=build/chdec -D eco_build=build/chdec_eco --out build/signoff/chdec_eco_release`` started when the ECO's final database was written:

.. code-block:: text

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 820 s
    PASS  frozen       9 of 9 items passed, 1073 s
    PASS  drc          3 of 3 items passed, 2367 s
    PASS  gatesim      24 of 24 items passed, 2502 s
    PASS  mutants      2 of 2 items passed, 2953 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chdec_eco: 31 passed; not applicable: rebuilt, levels, faults

Both release runs judged the final databases of this run while the ``--record`` runs of ``make signoff`` were still going, so they ran beside them, not after them.

Hold at the scan input port
---------------------------

Run 11 left open why the flow's final view read hold at +0.055 ns where the sign-off read +0.0043 ns, on the path from ``scan_in[3]`` to the scan input of ``u_rx.frame_confidence[2]``.
The port budgets of ``flow/sdc/chdec.sdc`` refer to the register nearest the mean clock arrival (``at_mean_arrival``), and that register is picked when the constraints are read.
The final stage and the timing ECO stage read the constraints before the extraction, so the pick rested on placement estimates.
We read run 11's final database in a fresh session both ways:

.. list-table::
   :header-rows: 1

   * - Constraints read
     - Reference register for ``clk``
     - Its fast-corner arrival
     - Hold at ``scan_in[3]``
   * - before the extraction (final and timing ECO stages)
     - ``u_lvu0.u_survivor.read_word[217]``
     - 1.353 ns
     - +0.0547 ns
   * - after the extraction
     - ``u_lvu1.u_traceback.entry_ancestors[37]``
     - 1.308 ns
     - +0.0090 ns
   * - sign-off, fast corner alone, its own extraction
     - ``u_lvu0.u_bmu.central_index[4]``
     - 1.330 ns
     - +0.0043 ns

The stages therefore judged hold at every input port 0.046 ns better than they would on the extracted wires, and the timing ECO's hold pass never saw these paths under its 0.05 ns margin.
The sign-off picks the register at each corner alone, while the flow loads both corners and picks the one nearest the mean at both, so a few picoseconds remain between the two.

The fix, the constraints read after the extraction in both stages, is not part of version 1.0.
We tried it on a copy of run 11's route repair (commit b3eee20, on a line from 86d7da4 that joins the main line after the release).
The timing ECO stage then put 19 delay cells (17 of them at soft-input and scan-input registers of ``u_rx``) and 5 buffers in, and skipped five ``in_data`` endpoints whose setup slack (0.60 to 0.70 ns) is below its 1.0 ns of room.
The same stage also failed at first on the bracketed instance names of those endpoints, which the database stores escaped, and now takes each pin through the timing graph.
``signoff run --only parasitics,corners,slack,electrical,clocks`` on that copy passed, with hold at +0.0158 ns (``in_data[27]`` to ``u_rx.write_data[27]``) and setup at +0.0781 ns. DRC, LVS and the rest of the sign-off were not run on it.

Room for the late change
------------------------

Run 11's room report read the configuration bank at up to 79.2% local density and ``u_lvu1``'s acceptance register on a full clock leaf.
The room report on each stage's database of run 11 shows where the density comes from:

.. list-table::
   :header-rows: 1

   * - Register (20 um window)
     - After scan stitching (``7_scan_chains``)
     - After the clock tree (``8_clock_tree``)
   * - ``u_regs.max_rank[1]``
     - 54.6%
     - 79.2%
   * - ``u_regs.weak_rank[2]``
     - 62.4%
     - 76.6%
   * - ``u_regs.max_rank[0]``
     - 51.6%
     - 72.9%
   * - ``u_regs.unit_enable[1]``
     - 57.3%
     - 72.1%
   * - ``u_regs.conf_min[4]``
     - 58.2%
     - 67.9%

The figures do not change after the clock tree.
In the window of ``max_rank[1]`` the tree builder had placed two of the bank clock's three ``sg13g2_buf_16`` (45.4 um2 each) and moved the bank's clock gate there from the corner of the register group, at the centroid of the 14 registers.
The full leaf of ``u_lvu1.u_traceback.accept_q`` comes from the builder's clusters of eight sinks, the kit's fanout limit.

The changes below are not part of version 1.0. They were tried from the detailed placement to the clock tree on a copy of run 11 (commit 510a980, after b3eee20):

.. list-table::
   :header-rows: 1

   * - Try
     - Bank, most dense register
     - Bank registers above 60%
     - ``u_lvu1`` acceptance leaf
     - Clock tree report
   * - run 11
     - 79.2% (``max_rank[1]``)
     - 7 of 16
     - 8 sinks, 0 free
     - 
   * - bank clock buffers ``sg13g2_buf_4``, 4 sites of padding beside the room registers, acceptance register moved to the nearest leaf with room
     - 71.5% (``max_rank[1]``)
     - 6
     - 6 sinks, 2 free (moved 37.3 um)
     - ``clk`` figures equal to run 11's
   * - the same, with the gate and its buffers put 14 um north of the registers
     - 62.0% (``conf_min[4]``)
     - 3 (60.5 to 62.0%)
     - 6 sinks, 2 free
     - ``clk`` figures equal to run 11's
   * - the same with 8 sites of padding
     - 79.9% (``conf_min[3]``)
     - 2
     - 6 sinks, 2 free
     - SRAM taps and 25 more hold buffers

With the gate and buffers moved, the bank's own flip-flops make up most of each window still above 60% (186.9 of 248.1 um2 around ``conf_min[4]``), so the last few points need the registers spread over more rows.
Wider padding only pushed the group into a denser shape.
These tries were judged at the clock tree and have not been routed.

Not done
--------

- Neither fix above is in version 1.0, and neither has been through a full run. The hold fix was checked for timing only, and the room change only up to the clock tree.
- Both revisions' hold at fast stays at +0.0043 ns, met but thin, at a port whose budget the chip's own timing also sets.
- The room for the late change stays short of the plan in version 1.0 (run 11's figures above). The ECO fitted all the same, with 143 cells added and none moved.
- The two ``--record`` runs of ``make signoff`` still write ``runs/signoff.csv`` side by side. In this run both revisions' rows came out unchanged.
