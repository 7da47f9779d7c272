Run 17: route repair in rounds, ECO paths straightened
======================================================

This run is one ``make signoff`` in a fresh clone of 1be171c with an empty build folder, and the release run of each revision (``signoff run --release``) on the same databases, started by a script as soon as each revision's own sign-off had begun.
It is the first full run of the route repair's clock repeaters in rounds (463302e) and of the ECO repair stage's path straightening (1be171c).

Both revisions give SIGNOFF PASS, from ``make signoff`` (``--record``) and from their release runs.
The project's own checks pass on the base revision. On the ECO revision ``make handoff_check`` fails at one port: the chip-level timing of ``out_data[14]`` at slow disagrees with flat timing by -0.0601 ns, against the allowance of 0.06 ns, so ``make signoff`` ended with exit code 2 after 2 h 37 min.
Release 1.2 is therefore not made from this run.

Flow
----

Synthesis, placement, the clock tree and the global route gave the same reports as run 16 (``synth_total.txt``, ``clock_tree.txt`` and ``global_route_timing.txt`` compared byte for byte).
The base reached ``final.gds`` after 81 minutes and the ECO revision after 114 (run 16: 113 for the base).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 16
     - Run 17
   * - Global route, slow setup (flow mode)
     - +0.157 ns, no overflow
     - the same
   * - Route repair, clock repeaters
     - 10, in one round
     - 16: 10 in the first round and 6 on the nets that the first round made, none in the third
   * - Final stage, slow setup / fast hold (flow mode)
     - +0.061 / +0.049 ns
     - +0.031 / +0.052 ns

The route repair's log of this run:

.. code-block:: text

    route_repair: clknet_7_125_0_clk_regs at 0.217 ns, 5 far loads behind clock_repeater_9
    route_repair: clock_repeated_730474 at 0.177 ns, 6 far loads behind clock_repeater_13
    route_repair: 16 clock repeaters, 2772 nets changed, 2257 wires taken out

.. image:: img/run17_final.png

Base sign-off
-------------

.. code-block:: text

    SIGNOFF PASS chdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record      (make signoff, --record)
    SIGNOFF PASS chdec: 30 passed; not applicable: frozen, rebuilt, levels, faults              (--release, 1359 s)
    figures: ... wire_length_um=4.397e+06 power_mw=81.001 period_ns=7.518 setup_slack_ns=0.032861 hold_slack_ns=0.041155

Worst slack by mode and corner (``sta.tsv`` of the sign-off):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), path
     - Hold (ns), path
   * - ``func`` slow
     - +0.033, ``u_lvu1.u_traceback.predecessor[0]`` to ``bits_q[0]``
     - +0.239
   * - ``func`` typical
     - +1.802
     - +0.129
   * - ``func`` fast
     - +2.425
     - +0.041, ``in_data[12]`` to ``u_rx.write_data[12]``
   * - ``shift`` fast
     - +5.598
     - +0.041

.. list-table:: Base revision, runs 14, 16 and 17
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 16
     - Run 17
   * - Setup at slow, worst path
     - +0.153 ns
     - +0.064 ns
     - +0.033 ns, the same path as run 16
   * - Hold at fast
     - +0.0354 ns
     - +0.0378 ns
     - +0.0412 ns
   * - Wire
     - 4.395 m
     - 4.398 m
     - 4.397 m
   * - Power
     - 80.58 mW
     - 80.85 mW
     - 81.00 mW
   * - IR drop, worst rail
     - 0.191% (2.29 mV)
     - 0.269% (3.23 mV)
     - 0.268% (3.21 mV), VSS
   * - Clock slew, worst pin at typical
     - within 150 ps
     - 164.4 ps at ``u_lvu0.u_traceback.crc_q[5]``
     - 134.4 ps at ``u_lvu1.u_survivor.read_word[225]``

Setup lost 0.031 ns against run 16 on the same path in ``u_lvu1``'s traceback. The six more clock repeaters of the second round are the only change in the flow up to that stage, and the figure equals the one that the copy of run 16's global route gave with them (+0.033 ns, recorded in run 16); which of the repeaters moves this path was not examined.
Against run 14 setup has lost 0.120 ns on this path, which runs through the cells round ``accept_q`` that the room step moves out (run 16's record); why the path is longer than in run 14 was not examined. Wire and power moved by less than 1% against run 16.
The clock slew at ``crc_q[5]`` is mended, so the pending rows ``chdec:clocks:slew/*`` and ``chdec_eco:clocks:slew/*``, removed in 1be171c ahead of this run, stay removed.

The project's own checks all passed on the base: ``tools/xcheck``, ``check_floorplan``, ``check_scan``, ``scan_shift``, ``check_clocks`` (``reg_clk`` mean 0.343 ns, skew 0.007 ns), and ``make handoff_check``:

.. code-block:: text

    check_abstract: 0 failed
    handoff_sdc: chdec_func.sdc resolves without a warning
    handoff_sdc: chdec_shift.sdc resolves without a warning
    handoff_chip: fast, 162 ports, worst disagreement +0.0274 ns at scan_out[0], tolerance 0.06 ns, 0 failed
    handoff_chip: slow, 162 ports, worst disagreement -0.0600 ns at out_data[14], tolerance 0.06 ns, 0 failed

Room for the late change
------------------------

``make eco_room`` on the final base database gives the figures of run 16: the bank's registers at most 47.5% (``u_regs.weak_rank[1]``), both acceptance registers 15.9%, and a free slot on every leaf (bank 1 and 1, acceptance 4 and 3). ``room-bank`` stays closed.

ECO revision
------------

The ECO removed the same 68 dead cells as in runs 14 and 16 and added 145 cells (124 gates, 2 port buffers, 10 registers, 9 repair cells), within the 200 allowed; the frozen check passed.
The repair stage straightened one path, the one that missed in run 16:

.. code-block:: text

    eco_repair: before slow max -1.223, slow min 0.153, fast max 2.193, fast min 0.006
    eco_repair: after slow max 0.186, slow min 0.153, fast max 2.193, fast min 0.006
      round 1  u_lvu0.u_traceback.accept_q$_DFFE_PN0P_      setup  -0.159  moved eco_cell_58 eco_cell_59 rebuffer31003 eco_cell_62 eco_cell_63

At sign-off, ``accept_q`` of ``u_lvu0`` has +0.214 ns of setup at slow (run 16: -0.232 ns) and that of ``u_lvu1`` +0.094 ns.
Before this run the same scripts were tried on a copy of run 16's ECO build, with run 16's base: the ECO's routed database then passed ``signoff run signoff/chdec_eco.toml --only parasitics,corners,slack`` with +0.066 ns setup and +0.038 ns hold, ``accept_q`` at +0.128 and +0.118 ns.
The pending row ``chdec_eco:slack:setup/*``, removed in 1be171c, stays removed.

.. code-block:: text

    SIGNOFF PASS chdec_eco: 30 passed; not applicable: rebuilt, levels, faults, record          (make signoff, --record)
    SIGNOFF PASS chdec_eco: 31 passed; not applicable: rebuilt, levels, faults                  (--release, 1379 s)
    figures: ... wire_length_um=4.4262e+06 power_mw=81.024 period_ns=7.518 setup_slack_ns=0.034739 hold_slack_ns=0.041457 eco_cells=145

Setup +0.035 ns at slow (``u_lvu1.u_traceback.predecessor[0]`` to ``bits_q[0]``), hold +0.041 ns at fast, IR drop 0.269% (3.23 mV), clock slew 134.4 ps.

Its own checks passed except ``make handoff_check``:

.. code-block:: text

    handoff_chip: fast, 162 ports, worst disagreement +0.0274 ns at scan_out[0], tolerance 0.06 ns, 0 failed
    handoff_chip: slow, 162 ports, worst disagreement -0.0601 ns at out_data[14], tolerance 0.06 ns, 1 failed
    out_data[14]       1.8492     1.7891  -0.0601 FAIL

Hand-off check at the allowance
-------------------------------

The miss is 0.0001 ns, and runs 16 and 17 read -0.0598 to -0.0601 ns on both revisions, so the allowance of 0.06 ns that "Chlef-CHDEC plan", section Hand-off views, derives does not hold as derived.
Read port by port at slow (ECO revision; the base's figures are within 0.0002 ns of these):

.. list-table::
   :header-rows: 1

   * - Ports
     - Chip minus flat (ns)
   * - ``in_valid``, ``in_data``, ``out_ready`` (inputs on ``clk``)
     - +0.033
   * - ``in_ready`` (output on ``clk``, 10 fF)
     - -0.047
   * - ``out_valid``, ``out_first``, ``out_data`` (outputs on ``clk``, 20 fF)
     - -0.059 to -0.060
   * - ``scan_out[7:0]`` (outputs on ``clk``, 10 fF)
     - -0.055 and up
   * - ports on ``reg_clk``
     - -0.009 to -0.004

The disagreement changes sign with the direction on ``clk`` and is small on ``reg_clk``, whose tree is a tenth as deep. So most of it is a term in the model's ``clk`` insertion of about 0.033 ns, which moves inputs one way and outputs the other, with the output load's part (0.013 ns more at 20 fF than at 10 fF) on top.
The derivation allows 0.025 ns for the clock pins' driver and 0.035 ns for the output load; the clock term is larger than the driver alone explains.

Two probes after the run, on copies of the check's scripts run against this run's ECO views at slow (``/tmp`` scripts through the flow's environment, not committed):

- The flat session picks its own reference register (``u_rx.correlation[2][6]``), the views name ``u_lvu0.u_survivor.read_word[67]``. Timed flat with the hand-off SDC and its named registers instead, the disagreement stayed the same (-0.0600 ns at ``out_data[12]``, inputs +0.033 ns). The reference register is not the cause.
- The chip's clock ports driven by a sharp edge (``set_input_transition 0``) with the driver's nominal delay from the hand-off step (0.1165 ns for ``clk``, 0.0348 ns for ``reg_clk``) as source latency, in place of the ``sg13g2_buf_8`` driving cell: every input then agreed within 0.0001 ns, and the outputs read -0.013 ns at 10 fF and -0.026 to -0.027 ns at 20 fF, the output-load term alone:

.. code-block:: text

    handoff_chip: slow, 162 ports, worst disagreement -0.0266 ns at out_data[12], tolerance 0.06 ns, 0 failed

So the clock term comes from the models themselves: they are written with the constraints' driving cell on the clock pins, and the driver's delay is taken out of their arcs, but the chip's own driver puts its slew on the pin again, and the model takes it as the input slew of the driver inside it, which makes the tree about 0.033 ns later at slow.
The mend, for a later change, is to write the models from a pin slew in place of the driving cell, or to state that the chip times the pin from an ideal edge, and then to derive the allowance again from the output-load term. The check and its allowance are left as they are in this run, and the miss stays open.

The cause given above is not right in its detail: the models' clock-tree arcs are scalar and take no input slew. Run 18's record gives the cause as found later, the ``sg13g2_buf_8`` of the check timed on the model's lumped pin capacitance, and the output-load term as the models' own fault.

Record and CI
-------------

At the end of ``make signoff`` ``tools/check_record`` found each of the 16 base and 17 ECO figures once in ``runs/signoff.csv``, which is committed with this record.
``.ci/run`` passed on 1be171c in a clean clone with an empty ``HOME`` in 631 s.
