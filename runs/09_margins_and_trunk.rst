Run 09: repair margins from placement on, a data-slew limit in the flow, trunk buffers 200 um apart
====================================================================================================

A clean checkout (build folder ``run09_build`` under the build cache) was built by make in steps, pulling the checkout forward between them, as the fixes below were judged at each stage.
Synthesis through global placement ran at 5b51b1c, detailed placement and scan stitching at 6908003, and the clock tree and global route at 94a4125.
The detailed route, the route repair, the final database, the hand-off views and the sign-off ran from dba05c6 on.
Every stage before the one that changed kept its content stamp, so a clean build of the last commit runs every stage on the same inputs.

What changed against run 08
---------------------------

- The outline is frozen at RTL freeze (2364.00 x 1818.18 um) and no longer solved from the synthesized area. The floorplan came out identical to run 08's.
- Every flow session holds data nets to 1.0 ns of slew (``REPAIR_MAX_SLEW``), against the 2.5 ns that Liberty allows at the slow corner. Run 08's worst path had a ``sg13g2_nand3_1`` on a 470 um select net of the traceback, which no repair touched because its slew stayed under Liberty's limit until extraction.
- The repairs keep setup in hand from placement on: 0.4 ns at detailed placement, 0.3 ns at the clock tree and at global route (0.0 in run 08). The hold repairs keep the same setup margin, and the global route repairs setup once more after the hold buffers and diodes.
- The clock tree's trunk buffers stand 200 um apart (100 um in run 08).
- The route repair times the nets that it changes on their placement estimates instead of on no wire.
- The flow's fast-corner extraction takes the rules 11% down. It had taken 0.802 of them, because ``adjust_rc`` scales the extraction and not the last adjustment.
- Each scan input has its own port buffer (commit d89d094, routed here for the first time).

Trials
------

Detailed placement with the data-slew limit and 0.4 ns of margin, on run 08's global placement: worst slack +0.353 ns with ideal clocks (run 08: +0.011 ns), 84,865 cells against 84,743, 49.8% utilization, 2 min 15 s.
The same database continued with the stock tree to global route at +0.015 ns (run 08: -0.600 ns) and was stopped in detailed routing once the new tree was adopted.

Clock trees on run 08's placement, placement estimates at the slow corner, after the stage's own repair ("non-word" leaves out the 512 late word registers):

.. list-table::
   :header-rows: 1

   * - Trunk spacing, leaf diameter (um)
     - Latency min / mean / max (ns)
     - Non-word spread (ns)
     - Delay buffers, clock buffers, hold buffers
     - Setup WNS / TNS (ns)
   * - 100, 50 (run 08)
     - 3.466 / 3.939 / 4.739
     - 0.939
     - 73, 2,056, 1,464
     - -0.039 / -0.119
   * - 200, 50 (adopted)
     - 3.059 / 3.398 / 4.246
     - 0.745
     - 62, 1,852, 1,302
     - -0.013 / -0.029
   * - 250, 50
     - 2.967 / 3.292 / 4.099
     - 0.739
     - 61, 1,812, 1,190
     - -0.073 / -0.210, two leaf drivers at fanout 16
   * - 300, 50
     - 2.819 / 3.255 / 4.062
     - 1.084
     - 60, 1,782, 1,491
     - -0.161 / -1.115, two leaf drivers at fanout 16
   * - 200, 100
     - 3.067 / 3.385 / 4.274
     - 0.730
     - 62, 1,467, 1,387
     - -0.064 / -0.376
   * - 200, 50, a buffer at each clock gate's output
     - 2.834 / 3.199 / 3.926
     - 0.812
     - 62, 1,861, 1,380
     - -0.110 / -0.184

- Each ``buf_16`` stage costs about 0.11 ns at slow. At 100 um the register tree was 15 to 16 stages deep, at 200 um 10 to 11.
- The tree builder pads every branch to the latest one, which is the add-compare-select step clock behind two ``sg13g2_slgcp_1`` gates in series. Hence the 10 to 25 ``delaybuf`` cells at the roots of the other branches.
- The register tree and the gated trees split at the clock port, so the derates act on the whole latency. Less insertion lowers that part of the skew only in proportion, and on run 08's worst pair the estimate read 0.397 ns with the new tree against 0.330 ns with the stock one.
- Moving the clock gates to the middle of their registers changed nothing, because the builder already does so.

Route repair on placement estimates, on run 08's detailed route (``10_detail_route.odb``) in a new session without routing: with the estimates loaded before the extraction, the extraction read -0.370 ns as in run 08, and the repair ended at -0.332 ns in its own view, where run 08's repair had read +0.020 ns with the changed nets unwired. Estimates from the global routes stopped the resizer:

.. code-block:: text

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place20626/X' and net 'net20626' at grid (2286000, 234000): found route to 7 pins, expected 8

Global route, first pass (19280a7): -0.054 ns. The setup repair reached +0.089 ns in its own view, and then the hold repair put a delay cell on the output of ``u_lvu1.u_bmu.metric[146]`` for one scan input, ahead of the array loads of the worst path:

.. code-block:: text

       0.628    3.865 ^ u_lvu1.u_bmu.metric[146]/Q (sg13g2_sdfrbpq_2)
       0.773    4.638 ^ hold30394/X (sg13g2_dlygate4sd3_1)
       0.186    4.824 ^ load_slew28458/X (sg13g2_buf_8)

The hold repairs now keep the stage's setup margin, and setup is repaired once more at the end of the global route. The second pass met setup.

Route repair, first pass (dba05c6). The detailed route ended with no router violation, and the extraction before the repair read -0.165 ns on one endpoint (``u_lvu1.u_traceback.bits_q[0]``, the next at +0.190 ns) and -0.034 ns of hold at the fast corner. The repair then stopped:

.. code-block:: text

    route_repair: before slow max -0.165, slow min 0.053, fast max 2.331, fast min -0.034
    [ERROR EST-0104] inconsistent parasitics state
    Error: detail_route.tcl, 36 EST-0104

The fill had been removed after the placement estimates were loaded, and the clock repeaters were made through the database. A scratch session on the saved ``10_detail_route.odb`` (no routing) failed the same way with the repeaters made by ``insert_buffer`` (2229bf2), and ran through once the fill came out before the estimates (c69c836): 112 nets repaired for slew, 52 hold buffers, one cell resized for setup, +0.194 ns of setup and +0.051 ns of hold at fast in the repair's own view.
The routing session was started again at 2229bf2, and it sourced the route repair of the fix, copied into the checkout before the session reached it. Its stamp therefore names the route repair of 2229bf2, and a later make in that folder would route again.

The same repair in a new session on the saved detailed route, as a fallback, stopped as run 07's had: its incremental route read the stored wires back with 61 ``DRT-1010`` errors, on port nets and on nets at the SRAM pin edges.

.. code-block:: text

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 144.48) end=(36, 144.9), layer Metal4 on net scan_out[3]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(146.92, 595.095) end=(150.72, 518.4), layer Metal3 on net _001486_

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 08
     - Run 09
   * - Detailed placement, ideal clocks: worst slack, cells, utilization
     - +0.011 ns, 84,743, 49.7%
     - +0.353 ns, 84,865, 49.8%
   * - Band density at placement (west, unit 0, middle, unit 1), densest 50 um bin
     - 43.0 / 36.7 / 38.9 / 38.4%, 63.4%
     - 43.1 / 36.8 / 39.0 / 38.5%, 63.4%
   * - Clock tree: latency min / mean / max at slow, delay cells, hold buffers
     - 3.466 / 3.939 / 4.739 ns, 123, 1,464
     - 3.059 / 3.398 / 4.246 ns, 123, 1,312
   * - ``tools/check_clocks`` at the tree (estimates)
     - fails: mean 3.896 ns, skew 0.939 ns
     - passes: mean 3.347 ns, skew 0.745 ns, word registers 0.539 to 0.899 ns late
   * - Global route (estimates): setup, hold slow / fast, overflow, wire
     - -0.600 ns, +0.046 / +0.022 ns, 0, 5.72 m
     - +0.180 ns, +0.060 / -0.045 ns, 0, 5.71 m
   * - Extracted before the route repair (slow setup, slow hold, fast hold)
     - -0.370, +0.015, -0.070 ns
     - -0.165 ns on 1 endpoint, +0.053, -0.034 ns
   * - Route repair
     - 7 clock repeaters, 195 hold buffers, 10 repair buffers, 15 resized; 1,022 nets routed again
     - 7 clock repeaters; 1,086 nets changed, 961 wires taken out; its own view +0.194 / +0.237 / +0.051 ns with the changed nets on placement estimates
   * - Incremental route markers, first pass and last; antenna rounds
     - 3,774 and 0; two rounds
     - 704 and 0 (four passes); two rounds, 72 and 4 nets, 0 left
   * - Flow's extracted timing of the final database (new session)
     - -0.865 ns, hold +0.019 slow, +0.018 fast
     - +0.209 ns, hold +0.225 slow, -0.010 fast
   * - Sign-off setup at slow in ``func``
     - -0.855 ns, 53 endpoints
     - +0.210 ns

Traceback loop
--------------

The worst path that starts at a traceback state register (``u_lvuN.u_traceback.state_q``), slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst loop path
     - Slack
     - Largest stage
   * - Detailed placement, ideal clocks
     - ``u_lvu1`` ``state_q[0]`` to ``offer_penalty_q[4]``
     - +0.437 ns
     - 0.55 ns, ``state_q[0]`` clock to output and a ``nand3_1``
   * - Clock tree, estimates
     - ``u_lvu0`` ``state_q[0]`` to ``bits_q[0]``
     - +0.191 ns
     - 0.59 ns, ``state_q[0]`` clock to output
   * - Global route, estimates
     - ``u_lvu0`` ``state_q[0]`` to ``bits_q[0]``
     - +0.296 ns
     - 0.57 ns, ``state_q[0]`` clock to output; the 470 um select net is driven by a ``buf_4`` (0.34 ns)
   * - Detailed route, extracted
     - ``u_lvu1`` ``predecessor[1]`` to ``bits_q[0]``
     - -0.165 ns
     - 0.78 ns, a ``buf_1`` in the select fanout tree, and 0.52 ns of skew against setup
   * - Sign-off, after the route repair
     - ``u_lvu1`` ``state_q[0]`` to ``bits_q[0]``
     - +0.210 ns
     - the worst ``clk`` path of the design

The loop meets the period with its select tree buffered, so the RTL was not restructured.

.. image:: img/run09_final.png

Sign-off
--------

``make signoff`` on the final database (``signoff run signoff/chdec.toml --record``, both modes, three corners, extracted parasitics), with the project's own checks beside it.
The lines below were read from the run's log. The later groups were read there as they ended: lvs, mutants (27 of 30, 18 of 20), goals and drc (3,956 s) passed.
The command then wrote ``runs/signoff.csv`` (``--record``), committed with this record: setup +0.2097 ns, hold -0.0191 ns, power 80.46 mW on the workload, 4.389 m of wire, 1.263 mm2 of cells, 76,534 cells after synthesis.
The verdict line, the IR-drop figures and the logs of the project's own checks (``build/chdec/own/``) were not read before the build folder was lost with its machine, so they are not in this record. With the slack group failing the verdict can only have been SIGNOFF FAIL.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 361 s
    OPEN  electrical   17 of 19 items passed, 431 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[40] 0.6022 ns (at most 0.5952)
    FAIL  slack        40 of 43 items passed, 438 s
            fail hold/func/fast_1p32V_m40C: -0.019096 ns (at least 0), u_lvu1.u_acs.word[184]/Q to u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[56]; 2 of 14967 endpoints miss, by 0.02466 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.019064 ns (at least 0), the same path
            fail pending/setup/*: nothing fails under the pending row chdec:slack:setup/*: remove the row
    PASS  clocks       16 of 16 items passed, 710 s
    PASS  gatesim      22 of 22 items passed, 718 s

Also passed by then: lock, design, size, structure, placement, bench, antenna, grid, crossings, coverage, parasitics, corners, macros, constrained and sdc.
Setup is met in every mode and corner (worst ``clk`` path +0.210 ns at slow, the traceback loop of ``u_lvu1``), and every port has its buffer.
The setup row of ``signoff/pending`` is replaced by the hold row.

Worst paths by group at slow in ``func`` (``setup.rpt``):

.. code-block:: text

    clk           +0.2097  u_lvu1.u_traceback.state_q[0] -> u_lvu1.u_traceback.bits_q[0]
    clk           +0.2305  u_lvu0.u_acs.is64 -> u_lvu0.u_acs.g_butterfly[18].low[5]
    asynchronous  +3.4827  u_core_reset_sync.stage2 -> u_lvu0.u_acs.path_metric[400]
    path delay    +2.4956  u_regs.hold_address[1] -> u_regs.count[114]

Diagnosis
---------

- The setup misses of run 08 came from weak drivers on long nets, which Liberty's slew limit let stand. With data nets held to 1.0 ns and margins kept from placement on, the traceback loop met +0.437 ns at placement, +0.296 ns at global route and +0.210 ns at sign-off, without a change to the RTL.
- The extraction still moved the worst path by -0.46 ns from global route (+0.296 to -0.165 ns), on a select fanout tree of ``buf_1`` and ``buf_2`` cells that the placement repair built under the 1.0 ns limit, and on 0.52 ns of skew between the register tree and the gated bits clock.
- The two hold misses are word-register outputs into SRAM data inputs behind their late clock. The route repair judged hold on the flow's fast parasitics, which were 0.802 of the rules in run 08 and are 0.89 of them here, and its own view read +0.051 ns. The sign-off reads -0.019 ns.
- The slew miss is one SRAM data input with a limit of 0.595 ns, far below the 1.0 ns that the flow holds data nets to.

Next
----

- Mend the two hold endpoints and the SRAM input's slew by a scripted ECO on this routed database: a delay cell at each of the two ``A_DIN`` pins, and the driver of ``A_DIN[40]`` sized up, with the SRAM inputs' Liberty limit held in the flow.
- The ECO revision on this database.
