Run 18: release 1.2
===================

This run is one ``make signoff`` in a fresh clone of 9087126 with an empty build folder, and the release run of each revision (``signoff run --release``) on the same databases, started by a script as soon as each revision's own sign-off had begun.
Against run 17 only the hand-off step changed: the timing models' output tables and the chip-level session of ``make handoff_check`` (9087126), with the check's allowance cut from 0.06 to 0.01 ns.

Both revisions give SIGNOFF PASS, from ``make signoff`` (``--record``) and from their release runs, and the project's own checks, the hand-off check among them, pass on both.
``make signoff`` ended with exit code 0 after 2 h 57 min (run 17: 2 h 37 min, with no other run on the machine; here a rebuild of af11189 shared it for the first 90 minutes).
This is release 1.2.

Hand-off models mended
----------------------

Run 17's ECO revision failed ``make handoff_check`` by 0.0001 ns at ``out_data[14]``. Two probes on copies of run 17's databases, with the views written again, found two separate faults, one in the check and one in the models:

- The chip-level session put the constraints' ``sg13g2_buf_8`` in front of each clock pin. OpenSTA timed it on the model's lumped pin capacitance (0.253 pF on ``clk``) instead of the routed clock net, about 0.033 ns later at slow than the flat timing's 0.117 ns, which moved every ``clk`` input one way and every output the other. The models' clock-tree arcs are scalar and take no input slew, so the cause given in run 17's record was not right in its detail. The session now lets a sharp edge reach each clock pin the driving cell's nominal delay after the source, the edge that the models count from.
- ``write_timing_model`` gave each clock-to-output table at load C the block's arrival at C plus the constraints' port load. Flat timing of ``out_data[14]`` reads 4.782 ns from the ``clk`` port at its 20 fF (nominal, slow), and the raw model gave 4.781 ns at its first table point of 1 fF and 4.808 ns at the 21.7 fF that the chip puts on the pin. A ``set_load 0`` on the outputs before writing the model left both the arrivals and the tables as they were. The hand-off step now moves each output's delay and transition tables back along their load axis by the constraints' load (``flow/scripts/handoff_ocv.py``).

Port by port at slow on run 17's ECO views, before and after:

.. list-table::
   :header-rows: 1

   * - Ports
     - Run 17 views, chip minus flat (ns)
     - Check only mended (ns)
     - Check and models mended (ns)
   * - inputs on ``clk``
     - +0.033
     - 0.0000 to +0.0001
     - 0.0000 to +0.0001
   * - ``in_ready``, ``reg_ack``, ``reg_rdata`` (10 fF)
     - -0.047 and -0.004 to -0.009
     - -0.013
     - -0.0001
   * - ``out_valid``, ``out_first``, ``out_data`` (20 fF)
     - -0.059 to -0.060
     - -0.026 to -0.027
     - -0.0001 to +0.0001
   * - ``scan_out`` (10 fF)
     - -0.055 and up
     - -0.011 to -0.022
     - -0.0001 to +0.0013

At fast the largest figure went from +0.0274 to +0.0100 and then to -0.0006 ns.
What remains is the port net's wire, which flat timing takes from the parasitics and the model lumps into its pin capacitance. "Chlef-CHDEC plan", section Hand-off views, derives the new allowance of 0.01 ns from it.

The check is seen to fail on a bad view. On a copy of run 17's base views, the fast model was written again with the slow corner also loaded (``define_corners slow fast``, both corners' Liberty and parasitics, ``write_timing_model -scene slow``) and given its shares by ``handoff_ocv.py``, and the check's flat and chip sessions were run at fast with the committed scripts:

.. code-block:: text

    handoff_chip: fast, 162 ports (36 untimed in both), worst disagreement +2.8254 ns at out_valid, tolerance 0.01 ns, 126 failed
    in_data[0]         0.2734    -0.7955  -1.0689 FAIL
    Error: handoff_chip.tcl, 213 handoff_chip: 126 ports disagree with flat timing at fast

Flow
----

Every database of the base revision up to ``final.odb`` is byte for byte run 17's (compared with ``cmp`` for every stage), and so are the abstract, netlists, constraints and the layout's picture. The layout and parasitics differ only in their date stamps.
The ECO revision's databases, ``1_eco_patch.odb`` to ``final.odb``, are run 17's too.
The base reached ``final.gds`` after 89 minutes and the ECO revision after 126.

.. image:: img/run18_final.png

Base sign-off
-------------

.. code-block:: text

    SIGNOFF PASS chdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record      (make signoff, --record)
    SIGNOFF PASS chdec: 30 passed; not applicable: frozen, rebuilt, levels, faults              (--release, 1596 s)
    figures: ... wire_length_um=4.397e+06 power_mw=81.001 period_ns=7.518 setup_slack_ns=0.032861 hold_slack_ns=0.041155

Every figure equals run 17's: setup +0.033 ns at slow (``u_lvu1.u_traceback.predecessor[0]`` to ``bits_q[0]``), hold +0.041 ns at fast (``in_data[12]`` to ``u_rx.write_data[12]``), IR drop 0.268% (3.21 mV, VSS), clock slew 134.4 ps at typical, power 81.00 mW, 90,651 cells at 50.2%.

The project's own checks all passed: ``tools/xcheck`` on RTL and netlist, ``check_floorplan``, ``check_scan``, ``scan_shift``, ``check_clocks`` and ``make handoff_check``:

.. code-block:: text

    check_abstract: 0 failed
    handoff_sdc: chdec_func.sdc resolves without a warning
    handoff_sdc: chdec_shift.sdc resolves without a warning
    handoff_chip: fast, 162 ports (36 untimed in both), worst disagreement -0.0005 ns at scan_out[1], tolerance 0.01 ns, 0 failed
    handoff_chip: slow, 162 ports (36 untimed in both), worst disagreement +0.0013 ns at scan_out[1], tolerance 0.01 ns, 0 failed

The 36 ports untimed in both sessions are the base revision's unread ``reg_wdata`` bits (3, 7 and 14 to 31) and the constant ``reg_rdata[31:16]``.

Against release 1.1
-------------------

.. list-table:: Base revision, runs 14 and 18
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 18
   * - Setup at slow, worst path
     - +0.153 ns, ``u_lvu0.u_traceback.predecessor[2]`` to ``offer_penalty_q[5]``
     - +0.033 ns, ``u_lvu1.u_traceback.predecessor[0]`` to ``bits_q[0]``
   * - Hold at fast
     - +0.0354 ns
     - +0.0412 ns
   * - Wire
     - 4.395 m
     - 4.397 m
   * - Power
     - 80.58 mW
     - 81.00 mW
   * - Hold buffers of the flow, and cells of the timing ECO stage
     - 2,168 and 47
     - 2,188 and 19
   * - Clock repeaters of the route repair
     - 8
     - 16, in two rounds
   * - ``clk`` skew, sign-off / project's clock check without the word registers
     - 1.069 / 0.742 ns
     - 1.160 / 0.796 ns
   * - ``clk`` mean latency at slow, project's clock check
     - 3.265 ns
     - 3.274 ns

Hold, wire and power moved by less than run-to-run noise (20 ps on setup or hold, 1% on wire or power).
Setup lost 0.120 ns. To find where, we built af11189 again to its final database in a separate folder (``make final``; it gave run 14's 47 timing ECO cells) and timed the run 18 path in both final databases with the flow's extraction, in one OpenSTA session each (``report_checks -through u_lvu1.u_traceback.predecessor[0]/Q -to bits_q[0]/D``). The path reads +0.330 ns in the rebuilt run 14 and +0.031 ns in run 17's database, which is run 18's:

- At the clock tree stage every cell of the path stands where it stood in run 14, except ``_127533_`` beside ``bits_q[0]``, which the room step moved 3.8 um, and the path has +0.402 and +0.403 ns on placement estimates.
- The global route stage's setup repair made ``place25811``, a buffer of the state's select lines 365 um east of the one that drives it, a ``sg13g2_buf_16`` in run 14 and left it a ``sg13g2_buf_8`` in run 18. That costs 0.088 ns in the buffer and 0.027 ns in the next stage through its slew.
- After detailed routing the path's nets are heavier in run 18: 196 against 133 fF behind ``place26410`` (+0.05 ns over two stages), 152 against 143 fF on the 550 um wire behind ``place21653`` (+0.09 ns over three stages, most of it through the slew), and 68 against 48 fF behind ``place20889`` (+0.04 ns over two). The launch clock is 0.019 ns earlier.

So the loss comes from the route-based repair and routing, not from the placement. The repair of run 18 acts on wires estimated from global routes, where the path stood above the setup margin, so it was not upsized. Why the route came out heavier on these nets was not examined.

The clock skew rose by 0.054 ns on our own check. The route repair of run 18 put 16 repeaters on clock nets, in two rounds, against 8 in run 14; which leaves they delay was not traced.

Room for the late change
------------------------

``make eco_room`` on the final base database gives run 17's figures: the bank's registers at most 47.5% (``u_regs.weak_rank[1]``), both acceptance registers 15.9%, and a free slot on every leaf (bank 1 and 1, acceptance 4 and 3). ``room-bank`` stays closed.

ECO revision
------------

The ECO removed the same 68 dead cells as before and added 145 cells, within the 200 allowed, and the frozen check passed. The repair stage straightened the same path as in run 17 (``u_lvu0`` ``accept_q``, -0.159 to +0.186 ns on placement estimates).

.. code-block:: text

    SIGNOFF PASS chdec_eco: 30 passed; not applicable: rebuilt, levels, faults, record          (make signoff, --record)
    SIGNOFF PASS chdec_eco: 31 passed; not applicable: rebuilt, levels, faults                  (--release, 1734 s)
    figures: ... wire_length_um=4.4262e+06 power_mw=81.024 period_ns=7.518 setup_slack_ns=0.034739 hold_slack_ns=0.041457 eco_cells=145

Setup +0.035 ns at slow, hold +0.041 ns at fast, IR drop 0.269%, clock slew 134.4 ps, as in run 17. Its own checks all passed, with chains of 897 (chain 6) and 45 (chain 8) flip-flops, ``reg_clk`` mean 0.346 ns and skew 0.012 ns, and:

.. code-block:: text

    handoff_chip: fast, 162 ports (34 untimed in both), worst disagreement -0.0006 ns at scan_out[1], tolerance 0.01 ns, 0 failed
    handoff_chip: slow, 162 ports (34 untimed in both), worst disagreement +0.0012 ns at scan_out[1], tolerance 0.01 ns, 0 failed

``tools/view_figures`` read both revisions' views of this run (base and ECO), and ``doc/integration.rst`` gives its figures. The abstracts of the two revisions are identical, byte for byte.

Record and CI
-------------

At the end of ``make signoff`` ``tools/check_record`` found each of the 16 base and 17 ECO figures once in ``runs/signoff.csv``. The two ``--record`` runs wrote the same file as run 17, byte for byte, because every figure is the same.
``.ci/run`` passed on 9087126 in a clean clone with an empty ``HOME`` in 628 s.
