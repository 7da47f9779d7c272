Run 13: room at the configuration bank, and the port budgets' reference after extraction
========================================================================================

This run is one ``make signoff`` in a fresh clone of 6c44bd8 with an empty build folder.
It is the first full run of the two flow changes made after release 1.0:

- The final and timing ECO stages read the constraints after the extraction, so that the port budgets refer to the register picked on extracted wires (b3eee20).
- The placement and tree legalizations keep 4 sites free beside the acceptance registers and the configuration bank's registers, and the clock tree stage gives the bank clock ``sg13g2_buf_4`` buffers and puts them with the bank's clock gate 14 um north of the registers. An acceptance register on a full clock leaf moves to the nearest leaf of its tree with room (510a980, with its procedures shared in 6c44bd8).

No input of synthesis through global placement changed, and ``synth.v`` and ``5_global_place.odb`` are identical to run 12's.

The base revision fails the sign-off on one hold endpoint, by 0.0006 ns.
The room at the bank is better than in release 1.0 but still above 60% at three registers.

Flow
----

Synthesis took 3 minutes, placement 10, the clock tree 5, global route 13, the detailed route 63 and the route repair 52, and the timing ECO stage 31 minutes. ``final.gds`` was written 3 h 01 min after the start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12 (release 1.0)
     - Run 13
   * - Clock tree, ``clk`` latency at slow, min / mean / max
     - 3.059 / 3.398 / 4.246 ns
     - the same
   * - Clock tree, hold buffers
     - 1,312
     - 1,311
   * - Global route, slow setup / fast hold (flow mode)
     - +0.180 / -0.045 ns
     - +0.178 / -0.045 ns, no overflow
   * - Route repair, before, slow setup / fast hold
     - -0.165 / -0.034 ns
     - -0.039 / -0.051 ns
   * - Route repair, clock repeaters and nets changed
     - 7, 2,430
     - 8, 2,426
   * - Timing ECO stage, cells
     - 5 buffers, 2 delay cells
     - 8 buffers, 34 delay cells, 5 endpoints skipped
   * - Final stage, slow setup / fast hold (flow mode)
     - +0.093 / +0.055 ns
     - +0.177 / +0.007 ns

.. image:: img/run13_final.png

Base sign-off
-------------

``make signoff`` ran ``signoff run signoff/chdec.toml --record`` with the project's own checks beside it:

.. code-block:: text

    FAIL  slack        40 of 42 items passed, 480 s
            fail hold/func/fast_1p32V_m40C: -0.000609 ns (at least 0), in_data[27] to u_rx.write_data[27]/D; 1 of 14967 endpoints miss, by 0.000609 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.000609 ns (at least 0), in_data[27] to u_rx.write_data[27]/D; 1 of 14967 endpoints miss, by 0.000609 ns in all
    PASS  mutants      2 of 2 items passed, 2032 s
    PASS  drc          3 of 3 items passed, 5606 s
    SIGNOFF FAIL chdec (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed.
Setup is met by +0.165 ns at slow (run 12: +0.079 ns), IR drop is 0.191% (2.29 mV), power 80.58 mW on the workload, 90,642 cells at 50.2%, 4.395 m of wire, mutants 90% of all and 90% of control.
The five surviving mutants are the equivalent ones listed in ``signoff/pending``.

The project's own checks passed: ``tools/xcheck`` 12 of 12 on RTL and netlist, ``tools/check_floorplan`` 0 failed (band densities 40.9%, 44.9% and 42.8%), ``tools/check_scan`` 0 failed, ``tools/check_clocks`` all passed (``clk`` mean 3.265 ns, skew 0.742 ns, word registers 0.469 to 0.814 ns late; ``reg_clk`` 0.347 ns and 0.015 ns), ``tools/scan_shift`` PASS on every chain.
The ``--record`` run wrote the base's figures to ``runs/signoff.csv``.

Hold at the soft input
----------------------

With the constraints read after the extraction, the timing ECO stage saw 39 hold endpoints under its 0.05 ns margin, 31 of them at ``u_rx`` registers behind ``in_data``, ``scan_in`` and the codec-set inputs (run 12: 2, because the port budgets then referred to a register picked on placement estimates, 0.046 ns late at fast).
It put a delay cell in front of 34 of them, and skipped five ``in_data`` endpoints whose setup slack at slow was below the 1.0 ns that ``sg13g2_dlygate4sd3_1`` needs:

.. code-block:: text

      skipped u_rx.write_data[27]/D: setup slack 0.622 ns
      skipped u_rx.write_data[24]/D: setup slack 0.706 ns
      skipped u_rx.write_data[25]/D: setup slack 0.719 ns
      skipped u_rx.write_data[28]/D: setup slack 0.656 ns
      skipped u_rx.write_data[29]/D: setup slack 0.704 ns

The flow read hold at ``u_rx.write_data[27]`` at +0.0066 ns, and the sign-off read -0.0006 ns at fast in both modes, the only endpoint of 14,967 that misses.
The stage knew the endpoint was short and left it, so this is a fault of the stage's rule, not of the extraction.

Fix (after this run): the stage now has a second, shorter delay cell, ``sg13g2_dlygate4sd1_1``, for endpoints with between 0.5 and 1.0 ns of setup slack. It costs at most 0.4 ns at slow and gives about 0.1 ns at fast (Liberty, 0.001 to 0.039 pF).
We reran the timing ECO and final stages with it on a copy of this run's route repair (the earlier stages' content stamps matched, so nothing else was built).
The stage put ``sg13g2_dlygate4sd1_1`` at the five skipped endpoints and nothing else changed: 8 buffers and 39 delay cells, no router violation, and the final stage read +0.166 ns of setup at slow and +0.041 ns of hold at fast.
``signoff run signoff/chdec.toml --only parasitics,corners,slack,electrical,clocks`` on that database passed, with setup at +0.153 ns and hold at +0.0354 ns (``u_lvu1.u_acs.word_index[4]`` to ``u_lvu1.u_survivor.u_bank0.u_macro/A_ADDR[4]``), so ``in_data[27]`` is no longer the worst hold path.
DRC, LVS, the bench and the rest of the sign-off were not run on it, and the ECO revision was not made on it.

Room for the late change
------------------------

The room report (``make eco_room``, 20 um windows) on three of this run's databases:

.. list-table::
   :header-rows: 1

   * - Register
     - Run 12, final
     - Run 13, clock tree
     - Run 13, global route
     - Run 13, final
   * - ``u_regs.conf_min[4]``
     - 67.9%
     - 62.0%
     - 62.0%
     - 64.6%
   * - ``u_regs.conf_min[3]``
     - 
     - 60.5%
     - 60.5%
     - 64.5%
   * - ``u_regs.weak_rank[2]``
     - 76.6%
     - 61.5%
     - 61.5%
     - 61.5%
   * - ``u_regs.max_rank[1]``
     - 79.2%
     - 56.6%
     - 56.6%
     - 56.6%
   * - Bank registers above 60%
     - 7 of 14
     - 3
     - 3
     - 3
   * - Acceptance registers
     - 
     - 38.0% and 35.0%
     - the same
     - the same
   * - Free slots on the leaves
     - ``u_lvu1`` acceptance 0
     - bank 1 and 1, acceptance 2 and 2
     - the same
     - the same

Between global route and the final database only the two ``conf_min`` windows changed.
The route repair put a hold delay cell (``hold30973``, ``sg13g2_dlygate4sd3_1``) on the shift path from ``u_regs.settle_count[5]`` to ``u_regs.conf_min[3]/SCD`` inside both windows, and moved a buffer one row down to make room for it.
``conf_min[3]`` is clocked behind the bank's clock gate (``clknet_1_0__leaf_u_regs.bank_clk``) and its chain neighbour on an ungated leaf (``clknet_leaf_333_clk_regs``), so the later capture clock makes this shift path short, and its delay cell sits next to the register.

We tried a fourth arrangement at the clock tree, not kept: the bank's 14 registers on a lattice of 21.12 by 11.34 um around their centroid before the placement legalization, so that no 20 um window holds two of them.
The windows of the inner lattice columns read 26 to 47%, but the west column landed among the register port's own flip-flops (7 flip-flops in the window of ``conf_min[3]``), and the worst window rose to 83.2% (``max_rank[2]``), with 5 of 14 above 60%.
The bank sits in the densest part of the west column, so the room must come from fewer cells around it, not from moving its registers.

Together with the three tries of run 12, four different arrangements have been judged, and the best is this run's: 64.6% at worst and three bank registers above 60% in the final database, with a free slot on every leaf.
It stands in ``signoff/pending`` as ``room-bank``.
The ECO of this run fitted all the same, and its frozen check passed (below).

ECO revision
------------

The ECO on this run's base copied 124 cells, added 10 registers and 2 port buffers, removed 68 dead cells, placed 136 new cells (largest move 32.0 um from the start) with 9 repair cells, and routed 296 nets again with no router violation.
The threshold's eight registers took the free slots on the bank's two leaves and the bank clock's root net, and chain 6 now holds 897 flip-flops and chain 8 45.

``make signoff`` ran ``signoff run signoff/chdec_eco.toml --record`` beside the base's. It fails on the base's hold endpoint, which the ECO leaves as it is:

.. code-block:: text

    FAIL  slack        40 of 42 items passed, 633 s
            fail hold/func/fast_1p32V_m40C: -0.00045 ns (at least 0), in_data[27] to u_rx.write_data[27]/D; 1 of 14987 endpoints miss, by 0.00045 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.00045 ns (at least 0), in_data[27] to u_rx.write_data[27]/D; 1 of 14987 endpoints miss, by 0.00045 ns in all
    PASS  frozen       9 of 9 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 2042 s

Every other check passed, the full DRC deck too (3 of 3 items, 5571 s):

.. code-block:: text

    SIGNOFF FAIL chdec_eco (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The ECO's own checks passed (``tools/xcheck`` 12 of 12 on the netlist, ``check_floorplan`` and ``check_scan`` 0 failed, ``check_clocks`` all passed, ``scan_shift`` PASS).
Both revisions' rows in ``runs/signoff.csv`` are this run's.

Not done
--------

- The base revision is not signed off in this run (hold -0.0006 ns at one input register), and the fix of the timing ECO stage has been through the timing checks of the sign-off only, on a copy of this run's route repair.
- The base's release run (``signoff run --release``) was started beside the record runs and stopped once the record run had shown the hold miss. No release run of the ECO revision was made.
- Room at the configuration bank stays above 60% at three registers, and the ECO's threshold registers fill the bank leaves' free slots (the room report on the ECO's final database reads up to 87.5% around the bank).
- The two ``--record`` runs of ``make signoff`` still write ``runs/signoff.csv`` side by side.
