Run 21: release 1.3, the power revision
=======================================

This run is one ``make signoff`` in a fresh clone of 3b7ce7f with an empty build folder, on a new machine with no build from earlier runs.
Against run 20 it copies the locked limits, whose power table now names the bench's ``test=workload`` run, writes the hand-off constraints without the flow's false path from the test controls (54942c3), and buffers SRAM read data whose extracted load passes 54 fF in the timing ECO stage (3b7ce7f).

The base revision gives SIGNOFF PASS from ``make signoff`` (``--record``) and from its release run on the same databases, and the project's own checks all pass on it.
Its ECO revision failed one SRAM input slew, exactly as in run 20. The ECO flow gained a stage that reads the SRAM pins again on the ECO's routed extraction (ccfc20f), the top-level ``make signoff`` was stopped, the clone was moved on to ccfc20f, and ``make eco_signoff`` built the ECO again from that stage. None of the base's stages ran again: their content stamps are the same at 3b7ce7f and ccfc20f. The ECO revision then gives SIGNOFF PASS from ``make eco_signoff`` (``--record``) and from its release run, with its own checks passing, and ``tools/check_record`` passes on ``runs/signoff.csv`` with the figures of both revisions.
The base reached ``final.gds`` 96 minutes after the start, with nothing else running on the machine but a CI run for the first 11 minutes.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 20
     - Run 21
   * - power check (sign-off, locked limits)
     - stopped on the workload name
     - pass, 48.89 mW (base), 48.91 mW (ECO)
   * - static drop check
     - stopped with the power check
     - pass, 0.133%
   * - largest SRAM output load, base
     - 65.57 fF at ``u_inbuf.u_macro/B_DOUT[11]`` (fail)
     - 52.89 fF at ``B_DOUT[3]``
   * - slew at ``u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[0]``, ECO
     - 0.6247 ns (fail)
     - passes after ``5_eco_pins`` (the pin is buffered)
   * - setup / hold, base (ns)
     - +0.066 / +0.064
     - +0.066 / +0.064
   * - setup / hold, ECO (ns)
     - slack check passed, layout checks unfinished
     - +0.079 / +0.064
   * - delivered SDC
     - flow's false path from ``scan_en`` and ``test_mode`` in both modes
     - signed-off exceptions only, compared by ``make handoff_check``

Flow
----

Every stage up to the route repair read the same inputs as run 20 and gave the same figures (1,133 hold buffers at the tree, setup +0.048 ns and hold -0.014 ns on the extracted route before the route repair, one clock repeater).
The timing ECO stage then mended, in its first round on the extracted route:

.. code-block:: text

    SRAM output load at slow above 54 fF, before:
      u_inbuf.u_macro/B_DOUT[11]                                     65.02
      u_inbuf.u_macro/B_DOUT[8]                                      61.14
      u_inbuf.u_macro/B_DOUT[10]                                     59.72
      u_lvu0.u_survivor.u_bank3.u_macro/A_DOUT[47]                   58.53
      ... (10 pins)
    timing_eco: round 1, 1 cells resized, 12 slew buffers, 10 load buffers, 1 delay cells, 48 nets changed, 0 wires taken out
    timing_eco: round 2, 0 cells resized, 0 slew buffers, 1 load buffers, 0 delay cells, 2 nets changed, 1 wires taken out

Nine of the ten read-data pins of round 1 belong to the input buffer, whose read data runs from the west column to the dispatcher's gated read-data register. The second round found ``B_DOUT[18]`` at 54.02 fF, moved over the bound by the first round's routes.
On the new net each of these pins carries 4.3 to 7.7 fF on placement estimates.

.. image:: img/run21_final.png

Base sign-off
-------------

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 268 s
    PASS  power        4 of 4 items passed, 504 s
    PASS  ir           2 of 2 items passed, 891 s
    PASS  drc          3 of 3 items passed, 2471 s
    SIGNOFF PASS chdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record      (make signoff, --record)
    SIGNOFF PASS chdec: 30 passed; not applicable: frozen, rebuilt, levels, faults              (--release)
    figures: ... wire_length_um=4.455e+06 power_mw=48.889 period_ns=7.518 setup_slack_ns=0.06649 hold_slack_ns=0.063872

- Power on the whole workload run, functional mode, typical corner: 48.89 mW against 68.8 mW. ``tools/power_split`` splits it into the ``clk`` network 18.23 mW, ``reg_clk`` 0.05, flip-flops 12.25 and other cells 18.36, of which the SRAMs take 12.40.
- Static drop 0.133% (1.595 mV) on VSS and 0.083% (0.996 mV) on VDD, both at ``clkbuf_4_13_0_clk_regs``.
- Setup +0.066 ns at slow (``u_lvu1.u_traceback.predecessor[0]`` to ``offer_penalty_q[5]``), hold +0.064 ns at fast in ``shift`` (``reg_rst_n`` to ``u_reg_reset_sync.stage1``) and +0.102 ns in ``func`` (``u_lvu0.u_acs.word[160]`` to an SRAM of ``u_lvu0``).
- Largest SRAM output load 52.89 fF at ``u_inbuf.u_macro/B_DOUT[3]`` against 64. Clock slew 122.4 ps at typical. 90,067 placed cells at 49.9%.
- Mutants: 27 of 30 caught (90%) and 18 of 20 of control (90%). The five survivors are the equivalent ones listed in ``signoff/pending``.

The project's own checks all passed: ``tools/xcheck`` on RTL and netlist, ``check_floorplan``, ``check_scan`` (chains of 888 and 889 flip-flops, and 43 on ``reg_clk``), ``scan_shift``, ``check_clocks`` and ``make handoff_check``:

.. code-block:: text

    pass: clk mean latency at slow 2.146 ns (at most 2.75)
    pass: clk skew at slow 0.958 ns over 6594 registers (at most 1.0)
    pass: clk skew at fast 0.387 ns over 6594 registers (at most 0.45)
    handoff_exceptions: chdec_func.sdc has the 8 exceptions of the signed-off constraints and no other
    handoff_exceptions: chdec_shift.sdc has the 6 exceptions of the signed-off constraints and no other
    handoff_chip: slow, 162 ports (36 untimed in both), worst disagreement +0.0003 ns at scan_out[0], tolerance 0.01 ns, 0 failed
    handoff_chip: fast, 162 ports (36 untimed in both), worst disagreement -0.0004 ns at scan_out[1], tolerance 0.01 ns, 0 failed

Metal5 inside the keep-out is 44.2 mm on 87 nets, 10 of them clock nets, counted from the routed shapes of the final database by a script outside the project, as in runs 19 and 20.

Hand-off constraints
--------------------

The delivered ``chdec_func.sdc`` and ``chdec_shift.sdc`` of earlier runs held ``set_false_path -from [list [get_ports {scan_en}] [get_ports {test_mode}]]``, which the flow's sessions add from the clock tree on and which the signed-off constraints do not have. The hand-off session now reads the constraints without it, and ``make handoff_check`` compares the exceptions and case analysis of each delivered file with the signed-off constraints written back on the same netlist.
The comparison was seen to fail on constraints written from the synthesized netlist with the flow's false path, in both modes:

.. code-block:: text

    extra set_false_path -from [list [get_ports {scan_en}] [get_ports {test_mode}]]
    Error: handoff_exceptions.tcl, 64 handoff_exceptions: chdec_func.sdc has 1 exceptions that the signed-off constraints lack and lacks 0 of theirs

The delivered files of run 21 carry the false paths and maximum delays of the register-port crossing and the resets, and case analysis on both test pins, and nothing else.

ECO revision
------------

The first ECO of run 21 repeated run 20's result. Its sign-off passed slack (42 of 42) and failed electrical:

.. code-block:: text

    FAIL  electrical   17 of 19 items passed, 292 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[0] 0.6247 ns (at most 0.5952)

The net into that pin (``net25300``, driven by ``place25300``, a ``sg13g2_buf_1``) keeps its pins through the ECO, so the ECO's incremental route never released its wire. On the flow's extraction it carries 53.6 fF and a slew of 0.4585 ns in the base and 73.1 fF and 0.6196 ns after the ECO: the detailed router moved it while routing the ECO's changed nets.
The sign-off was stopped, and the ECO's sign-off of this configuration has no DRC, LVS or frozen verdict.

The new stage ``5_eco_pins`` reads every SRAM pin on a fresh extraction of the ECO's route with the timing ECO's bounds, puts a buffer beside each pin over them, and routes only the changed nets. On run 21's ECO route:

.. code-block:: text

    SRAM input slew at slow above 0.50 ns:
      u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[0]                    0.6196
    eco_pins: 1 buffers, 2 nets changed, 1 wires taken out
    router violations: 0
    antenna diodes added: 0

The ECO's sign-off of the mended database:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 265 s
    PASS  frozen       9 of 9 items passed, 351 s
    PASS  power        4 of 4 items passed, 637 s
    PASS  drc          3 of 3 items passed, 2434 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS chdec_eco: 30 passed; not applicable: rebuilt, levels, faults, record          (make eco_signoff, --record)
    figures: ... wire_length_um=4.4864e+06 power_mw=48.907 period_ns=7.518 setup_slack_ns=0.078729 hold_slack_ns=0.064204 eco_cells=144

- The ECO adds 144 cells and moves none (at most 200), the pin buffer among them, and removes the 53 cells that the frozen table lists. The frozen check finds no change to ports, clock tree, placement, pins or outline, and none on TopMetal1 or TopMetal2.
- Setup +0.079 ns at slow on the base's path (``u_lvu1.u_traceback.predecessor[0]`` to ``offer_penalty_q[5]``), hold +0.064 ns at fast in ``shift``. The acceptance registers read +0.370 ns (``u_lvu0``) and +0.360 ns (``u_lvu1``) on the flow's extraction.
- Power 48.91 mW, static drop 0.133% (1.595 mV). Mutants 27 of 30 and 19 of 20 of control.
- Own checks: ``tools/xcheck`` on the netlist, ``check_floorplan``, ``check_scan`` (7,159 flip-flops, 45 on ``reg_clk``), ``scan_shift``, ``check_clocks`` (mean 2.149 ns, spread 0.947 ns at slow and 0.381 ns at fast) and ``make handoff_check`` (both modes' constraints with exactly the signed-off exceptions, chip against flat within 0.0003 ns) all pass.

Release runs
------------

The base's release run (``signoff run --release``) was started once the base's ``--record`` run had written its figures, and gives SIGNOFF PASS (30 passed).
The ECO's release run was first started together with its ``--record`` run, as in run 18. It compared its figures with the ones that release 1.2 had recorded for the ECO revision and failed only there:

.. code-block:: text

    fail power_mw: 48.907, recorded as 81.024 (within 1.62)
    SIGNOFF FAIL chdec_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

It was started again after the ``--record`` run had written run 21's figures, and gives SIGNOFF PASS:

.. code-block:: text

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chdec_eco: 31 passed; not applicable: rebuilt, levels, faults                  (--release, second start)

Both revisions are therefore signed off from ``make signoff`` and from their release runs, with the project's own checks on both. This is release 1.3.

Not done or not traced
----------------------

- Where setup went between runs 19 and 20 (+0.128 to +0.066 ns on the same path) is still not traced; run 21 reads the same +0.066 ns.
- The ECO's detailed router moved a base wire that it had not released. The new stage mends the SRAM pins that this pushes over their bounds, but no other pin is read again after the ECO's route, beyond the sign-off's own checks.
- The timing ECO stage and the ECO pin stage each carry their own copy of the procedures that find SRAM pins over a bound and of the steps that buffer, legalize and route them again (``duplicates`` finds about 20 shared lines). Moving them into ``eco_common.tcl`` would change the timing ECO stage's inputs and the base layout's stamps, so it waits for the next full run.
