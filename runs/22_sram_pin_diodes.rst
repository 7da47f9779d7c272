Run 22: antenna diodes at the SRAM pins
=======================================

The layouts of release 1.3 break the antenna ratio at SRAM inputs once the SRAMs' own metal and gates are counted in the GDS.
``check_antennas`` and the sign-off's antenna check read the SRAM side of a pin only from the LEF, and the kit's ``antenna.drc`` exempts a net with a diode or driver anywhere on it, so all three passed.
This run adds a diode beside every SRAM input and every gate that an SRAM output drives (37b4aaf), and checks each revision's GDS layer by layer with ``tools/check_antenna_gds``.

The run started with an empty build folder. ``make clock_tree`` ran first; those stages' inputs are the same as release 1.3's.
``make global_route`` then ran twice, first with a reach of 35 um for a diode beside its pin and then with 50 um, the setting of 37b4aaf, and ``make signoff`` went on from that global route with the inputs of 37b4aaf.
A second build of release 1.3's commit (8e7e671) started from a copy of those databases and went to ``final.gds`` beside it, so that the new check could be run on the old layout.

Antennas in the GDS
-------------------

``tools/check_antenna_gds`` writes a copy of the kit's deck into the build folder in which a diode or driver counts only from the layer at which its wire joins the gate, and runs it on the streamed layout with the SRAM layouts in it.
A cumulative metal ratio up to 220 stands, as the sign-off command's closing notes for the kit allow, and any other item fails.
On the base layout of release 1.3's commit it fails (20 minutes):

.. code-block:: text

    miss: Ant.b_Metal2 at (962.655, 84.41) ratio 239.3
    miss: Ant.b_Metal3 at (92.94, 913.85) ratio 258.0
    miss: Ant.b_Metal3 at (92.94, 886.82) ratio 256.7
    miss: Ant.b_Metal3 at (97.175, 886.82) ratio 244.0
    154 items, 112 of them cumulative metal ratios up to 220
    FAIL: 42 antenna items in /var/cache/chdec/r22b/build/chdec/final.gds

The 42 misses are 8 gates inside ``u_inbuf.u_macro`` and ``u_lvu0.u_survivor.u_bank0.u_macro``, on four input nets, each from Metal2 or Metal3 up to TopMetal2.
The 112 standing items are 22 more gates between 200.1 and 216.6, 20 of them inside the input buffer and 2 in ``u_lvu0.u_acs.g_butterfly[28].low[3]``.

On run 22's layouts the check passes on both revisions:

.. code-block:: text

    stands: Ant.b_Metal3 at (1746.4, 1196.93) ratio 200.0
    stands: Ant.b_Metal4 at (1204.91, 943.28) ratio 200.2
    18 items, 18 of them cumulative metal ratios up to 220
    pass: no antenna item over 220 in /work/main/build/chdec/final.gds

The 18 items are 4 gates of two standard cells, ``_103805_`` (``sg13g2_nand2_1``) and ``_098317_`` (``sg13g2_nor2b_1``), at 200.0 and 200.2. No SRAM gate is reported.
The ECO revision's GDS gives the same 18 items.
In ``make signoff`` the base's check first failed with ``klayout wrote no report``: KLayout took the relative report path from the layout's folder and still ended with status 0. The tool now passes absolute paths (3ddd5fe), and the base's check was run again with ``make antenna_gds`` on the same GDS.

Diodes
------

``flow/scripts/diodes.tcl`` puts an ``sg13g2_antennanp`` beside each of the 3,106 anchors (2,564 SRAM inputs, tied and clock pins included, and 542 gates driven by SRAM outputs) that has none within 50 um.
The global route stage inserts them before its repairs, and every later stage that buffers such a net adds one for the new net:

.. code-block:: text

    global_route: 3103 SRAM pin diodes
    global_route: 25 SRAM pin diodes after the repairs
    route_repair: 2 clock repeaters, 14 SRAM pin diodes, 2517 nets changed, 2049 wires taken out
    timing_eco: round 1, ... 9 slew buffers, 8 load buffers ...   34 SRAM pin diodes
    timing_eco: round 2, ...                                      6 SRAM pin diodes
    SRAM pin diodes: 3106 pins, farthest diode 49.8 um, 6 without one within 50 um      (final)

The SRAM rows have a 20 um halo, and the rows in front of the pin edges hold the write registers and hold buffers, so the first legalization moved diodes up to 44.5 um and a diode seldom lands closer than 20 um.
With a reach of 35 um, 237 pins were left without a diode at the global route; with 50 um, 12.
A diode that a stage adds for a pin whose diode was pushed past the reach is pushed as far again, so six pins of ``u_lvu0`` banks 1 and 2 end with their nearest diode beyond 50 um, and each later stage adds another for them. The GDS check passes on those pins.

Placement displacement, the diodes' own nets and the extra load cost setup at the global route: +0.212 ns against +0.273 ns without the diodes, on ACS and receive paths, not at the SRAMs.
The route repair started from +0.013 ns (release 1.3's build: +0.048 ns) and ended on +0.141 ns on its estimates.

.. image:: img/run22_final.png

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (run 21)
     - Run 22, base
     - Run 22, ECO
   * - ``tools/check_antenna_gds``
     - fails, 42 items over 220 on 8 SRAM gates (rebuild of 8e7e671)
     - passes, 18 items at 200.0 to 200.2
     - passes, 18 items at 200.0 to 200.2
   * - setup at slow / hold (ns)
     - +0.066 / +0.064
     - +0.154 / +0.064
     - +0.157 / +0.064
   * - placed cells, utilization
     - 90,067, 49.9%
     - 93,197, 50.3%
     - 93,316, 50.4%; 143 cells added, none moved (at most 200)
   * - power on the workload (mW)
     - 48.89
     - 48.92
     - 48.93
   * - static drop
     - 0.133%
     - 0.134% (1.612 mV)
     - 0.134% (1.612 mV)
   * - signal wire (m)
     - 4.455
     - 4.469
     - 4.500

.. code-block:: text

    SIGNOFF PASS chdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record      (make signoff, --record)
    SIGNOFF PASS chdec: 30 passed; not applicable: frozen, rebuilt, levels, faults              (--release)
    figures: ... wire_length_um=4.4687e+06 power_mw=48.919 period_ns=7.518 setup_slack_ns=0.15368 hold_slack_ns=0.063939

The base's worst setup path at slow is the one of run 21 (``u_lvu1.u_traceback.predecessor[0]`` to ``offer_penalty_q[5]``), now at +0.154 ns, and hold is worst in ``shift`` at fast. The largest SRAM output load is 54.05 fF at ``u_inbuf.u_macro/B_DOUT[21]`` (at most 64), and the largest SRAM input slew 0.5126 ns at ``u_lvu0.u_survivor.u_bank2.u_macro/A_ADDR[7]`` (at most 0.5952), one of the six pins whose nearest diode is beyond 50 um.
The project's own checks pass on the base: ``tools/xcheck`` on RTL and netlist, ``check_floorplan`` (bands at 41.7, 46.4 and 42.6%), ``check_scan``, ``scan_shift``, ``check_clocks`` (mean ``clk`` latency 2.122 ns, spread 0.946 ns at slow and 0.382 ns at fast) and ``make handoff_check`` (chip-level timing within 0.0003 ns of flat). ``antenna_gds`` passes on its second run, as above.

The ECO revision gives SIGNOFF PASS from ``make signoff``, with every own check passing, ``antenna_gds`` included:

.. code-block:: text

    SIGNOFF PASS chdec_eco: 30 passed; not applicable: rebuilt, levels, faults, record         (make signoff, --record)
    SIGNOFF PASS chdec_eco: 31 passed; not applicable: rebuilt, levels, faults                  (--release)
    figures: ... wire_length_um=4.5004e+06 power_mw=48.934 period_ns=7.518 setup_slack_ns=0.15743 hold_slack_ns=0.063869 ... eco_cells=143

Its ECO repair added 6 SRAM pin diodes among its 143 cells, and its pin stage found no SRAM pin over its bounds and kept the route.
Its worst setup path at slow is ``u_lvu1.u_traceback.state_q[0]`` to ``bits_q[0]``, and ``check_clocks`` gives a mean ``clk`` latency of 2.123 ns with a spread of 0.941 ns at slow and 0.378 ns at fast.
``make signoff`` ended with status 1 because of the base's first ``antenna_gds`` run, and ``tools/check_record`` passed on ``runs/signoff.csv`` with the figures of both revisions.
After both ``--record`` runs had ended, the release runs of both revisions (``signoff run --release``, each with its own output folder) gave SIGNOFF PASS on the same databases, with the same figures. This is release 1.4.

Counted by a script outside the project, the base's final database has 43.2 mm of Metal5 inside the keep-out on 85 nets (10 of them clock nets), and the ECO's 46.7 mm on 92 nets.
Not done in this run: the standing items at 200.0 and 200.2 were not traced to their wires.
In the ECO's placement six of its eight threshold registers went on ``clknet_0_u_regs.bank_clk``, the bank gate's net above its two leaves, once the two leaves were full; the late change asks for new flip-flops on existing clock leaves. This was not changed.
