# Chlef-CHDEC

Chlef-CHDEC is the AMR speech-channel decoder of a 24-carrier GSM base-station baseband chip.
It takes deinterleaved soft frames on a 32-bit stream, decodes them in two list-Viterbi units with CRC screening (16- and 64-state recursive systematic codes of 3GPP TS 45.003, eight candidates in order of metric penalty), and sends status and speech bits to the framer on a second 32-bit stream.
It is one flat level, `chdec`, on IHP SG13G2 at 133 MHz, with nine SRAMs, and is to be taken through one functional ECO on its routed database.

<img src="runs/img/run22_final.png" alt="Routed layout, run 22" width="360">

**Status: run 22 (`runs/22_sram_pin_diodes.rst`) gives SIGNOFF PASS for `chdec` and `chdec_eco` from `make signoff` at commit 37b4aaf, with an antenna diode at every SRAM input and every gate that an SRAM output drives. The project's own checks pass on both revisions, the new layout antenna check (`tools/check_antenna_gds`) among them; on the base it passed on its second run, after a path fault in the tool (3ddd5fe). Both revisions also give SIGNOFF PASS from their release runs on the same databases. This is release 1.4, commit 97a0cd2. The layouts of release 1.3 break the antenna ratio in the GDS at four SRAM input nets (up to 258.0 against 200, counted with the SRAMs' own layouts), which neither the flow's check nor the sign-off sees, so the layouts of release 1.3 must not be used for tape-out.**

| Release | Commit | Built commit, run | Base `chdec` | ECO `chdec_eco` |
|---|---|---|---|---|
| 1.0 | cf482d6 | 86d7da4, run 12 | SIGNOFF PASS (`make signoff` and release run) | SIGNOFF PASS (both) |
| 1.1 | a3e89ca | af11189, run 14 | SIGNOFF PASS (both) | SIGNOFF PASS (both) |
| 1.2 | fc844f5 | 9087126, run 18 | SIGNOFF PASS (both) | SIGNOFF PASS (both) |
| 1.3 | f13c03c | ccfc20f (base stages from 3b7ce7f, same inputs), run 21 | SIGNOFF PASS (both); antenna ratio over 220 at 8 SRAM gates in the GDS | SIGNOFF PASS (both); the same antenna faults |
| 1.4 | 97a0cd2 | 37b4aaf, run 22 | SIGNOFF PASS (both) | SIGNOFF PASS (both) |

The repository carries no tags: a release is named by its commit, here and in `runs/index.rst`. Run 22 started from an empty build folder and ran `make clock_tree`, `make global_route` and then `make signoff`, all stages with the inputs of 37b4aaf. The commits after 37b4aaf change only `tools/check_antenna_gds`, the `antenna_gds` target in `flow/flow.mk`, this README, `doc/`, `runs/` and `signoff/pending`, none of which is an input of a flow stage. Release 1.4's commit comes before the change to the `antenna_gds` target (2f2559b). `runs/signoff.csv` holds run 22's figures of both revisions.

The power revision gates 23 more register groups (2,571 bits) that take a new value on few cycles, each behind a clock gate of its own, and moves each array's step gate onto the unit clock (cddd5f3, `doc/restructuring.rst`). The workload trace still matches beat for beat and every bench figure is unchanged. Against release 1.2 the flow also splits clock nets of more than eight sinks (d4a210f), buffers SRAM read data whose extracted load passes 54 fF (3b7ce7f), writes the hand-off constraints without the flow's own false path from `scan_en` and `test_mode` and checks their exceptions against the signed-off constraints (54942c3), reads the SRAM pins again after the ECO's route (ccfc20f), and puts the SRAM pin diodes in (37b4aaf). The locked limits name the power workload `test=workload`.

## Targets and results

| Target | Specification | Base `chdec`, run 22 | ECO `chdec_eco`, run 22 | Release 1.3 base, run 21 | Where |
|---|---|---|---|---|---|
| Core clock, slow 1.08 V 125 C, 5% OCV, extracted | 133 MHz (7.518 ns) | met, +0.154 ns | met, +0.157 ns | met, +0.066 ns | sign-off |
| Hold, every corner, both modes | 0 | met, +0.064 ns (`shift`, fast) | met, +0.064 ns (`shift`, fast) | met, +0.064 ns (`shift`, fast) | sign-off |
| Register port clock | 25 MHz | met in both modes | met | met | sign-off |
| First-candidate latency, 12.2 kbit/s | at most 525 cycles | 523 | 523 | 523 | `test=latency` at sign-off |
| Eight-candidate latency | at most 2,340 cycles | 2,308 | 2,308 | 2,308 | `test=latency` at sign-off |
| 48 frames of a timeslot, eight candidates each | at most 76,700 cycles | 55,647 | 55,647 | 55,647 | `test=workload` at sign-off |
| Die area (outline frozen at RTL freeze) | at most 4,298,300 um2 | 4,298,178 um2, 2364.00 x 1818.18 um | the same | the same | sign-off, `tools/check_floorplan` |
| Utilization | 48% at start | 50.3% routed (cells and macros over the core less the keep-out) | 50.4% routed | 49.9% routed | sign-off |
| Keep-out | 6% square, 40% in, halfway up, Metal1 to Metal4 blocked | 507.8 x 510.3 um, 6.03%, centre at 0.400 and 0.500 | the same | the same | `tools/check_floorplan` |
| Slew, capacitance, fanout, port buffers | Liberty limits, a buffer at each port | met; largest SRAM output load 54.05 fF of 64, largest SRAM input slew 0.513 ns of 0.595; every port buffered | met | met | sign-off |
| Clock budget (`doc/plan.rst`) | power revision: `clk` mean at most 2.75 ns, spread 1.0 ns at slow and 0.45 ns at fast, word registers within 1.2 ns; `reg_clk` at most 1.0 ns, spread 0.1 ns | met: 2.122 ns, 0.946 and 0.382 ns, word registers 0.506 to 0.871 ns; `reg_clk` 0.339 ns, 0.008 ns | met: 2.123 ns, 0.941 and 0.378 ns | met: 2.146 ns, 0.958 and 0.387 ns | `tools/check_clocks` |
| DRC, LVS, antennas (`check_antennas`) | no violation | pass | pass | pass | sign-off |
| Antennas in the GDS, SRAM layouts included | no cumulative ratio over 200 (a ratio up to 220 stands with this deck) | 4 gates of two standard cells at 200.0 and 200.2, none over 220 | the same 4 gates | fails: 8 SRAM gates over 220 (up to 258.0) and 22 gates between 200.1 and 216.6, on a rebuild of its commit | `tools/check_antenna_gds` |
| Static IR drop | 3% per rail | 0.134% (1.612 mV) | 0.134% (1.612 mV) | 0.133% (1.595 mV, VSS) | sign-off |
| Power, workload run, typical corner | at most 68.8 mW (from the power revision on) | 48.92 mW | 48.93 mW | 48.89 mW | sign-off |
| Cells | about 31,000 planned | 76,262 after synthesis, 93,197 placed (3,182 of them SRAM pin diodes) | 143 added, 0 moved (at most 200) | 76,262 after synthesis, 90,067 placed | sign-off |
| Mutants caught | 85% of all, 70% of control | 90%, 90% | 90%, 95% | 90%, 90% | sign-off |
| Hand-off views read back (`make handoff_check`) | chip-level timing within 0.01 ns of flat, per port; constraints with exactly the signed-off exceptions (`doc/plan.rst`, Hand-off views) | pass, +0.0003 ns at slow, +0.0001 ns at fast | pass, +0.0003 ns at slow, +0.0001 ns at fast | pass | own check |
| Bench runs | at most 12 (sign-off's bench rule) | 11 | 12 | 11 | sign-off |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`, both with the ECO revision's ACCEPT_THRESHOLD), the review table (`doc/design_review.rst`, rows 1 to 36, rows 32 to 36 from the review of the power revision's plan) and the integration notes (`doc/integration.rst`);
- the bit-exact model with its 3GPP tables and tests, the threshold rule under a switch (`model/`), and the vectors it generates (`tests/cases/`);
- the full RTL with two units, passing every testbench run on RTL and on both netlists, with the workload trace matched against the recording from commit 9bdd531; the ECO's RTL and testbench patches (`eco/`), whose four cases are phases of one run (`eco_threshold`), so that the ECO revision has the 12 runs that the sign-off takes at most;
- the outline, frozen at RTL freeze, and the flow from synthesis to GDS with a content stamp on every stage; `make handoff` writes the views of both revisions;
- setup at the slow corner, the select tree's slew, the scan inputs' port buffers and the clock budget (runs 09 and 10), and hold and slew at the SRAM inputs with the timing ECO stage (run 11);
- release 1.0: the sign-off of both revisions in run 12, from `make signoff` and from their release runs, with the project's own checks on both; the ECO adds 143 cells and moves none, with the SRAMs, clock tree, grid, ports and outline unchanged.
- release 1.1: the sign-off of both revisions from a clean checkout in run 14, from `make signoff` and from their release runs, with the project's own checks on both; hold at fast is met by 0.0354 ns (`u_lvu1.u_acs.word_index[4]` to an SRAM address pin), and the timing ECO stage skipped no endpoint. The ECO adds 145 cells and moves none.
- release 1.2: the sign-off of both revisions from a clean checkout in run 18, from `make signoff` and from their release runs, with the project's own checks on both. The room target is met on the final database (the bank's registers at most 47.5% local density, the acceptance registers 15.9%, a free slot on every leaf), so `room-bank` has left `signoff/pending`; the clock slew (134 ps) and the ECO's setup at `accept_q` (+0.214 ns) are mended. The hand-off views are read back as chip integration reads them: the abstract from its file, each mode's constraints on the netlist and parasitics, and a chip-level netlist of the abstract and timing models timed against flat timing port by port, which agree within 0.0013 ns.
- the power revision's RTL (cddd5f3): every bench run passes on RTL and on both netlists with the workload trace matched, `tools/xcheck` passes, coverage passes and the mutant draw catches 27 of 30 and 18 of 20; its one new survivor is equivalent and listed.
- the power revision's layout, run 21: SIGNOFF PASS for both revisions from `make signoff` and from their release runs, with the project's own checks and the hand-off check on both. Power 48.89 and 48.91 mW against 68.8, static drop 0.133%. The clock tree splits the gated roots that failed fanout in run 19; the timing ECO stage buffers the input buffer's read data that failed capacitance in run 20; the ECO's setup margin of 0.35 ns leaves `accept_q` at +0.370 and +0.360 ns on the flow's extraction (run 19 failed by 0.158 ns); and the ECO's new pin stage mends the SRAM input slew that its route pushed over the limit in runs 20 and 21. The delivered constraints of both revisions carry exactly the signed-off exceptions. `doc/integration.rst` gives run 21's figures.
- the SRAM pin diodes, run 22: an `sg13g2_antennanp` beside each of the 2,564 SRAM inputs and the 542 gates that SRAM outputs drive, put in by the global route stage and again by every later stage that splits such a net. On both revisions' GDS no cumulative antenna ratio passes 220 and no SRAM gate passes 200 (`tools/check_antenna_gds`, which fails on the base layout built from release 1.3's commit). Both revisions give SIGNOFF PASS from `make signoff` and from their release runs (release 1.4), with setup +0.154 and +0.157 ns.

Open:
- the sign-off's antenna check reads an SRAM pin's own metal and gate from its LEF only, and passed the faulty layouts of release 1.3. It stays open in `signoff/pending` (`antenna-layout`, a `tool:` row), and `tools/check_antenna_gds` stands in for it on each revision's GDS;
- four gates of two standard cells (`_103805_`, `_098317_`) stand at cumulative ratios of 200.0 and 200.2 in the layout check of both revisions, above the LEF's 200 and within the 220 that stands with this deck; they pass `check_antennas` and were not traced to their wires;
- six SRAM inputs of `u_lvu0` banks 1 and 2 have their nearest diode 50 to 60 um away, beyond the 50 um that the flow counts as beside the pin, because the rows in front of those pin edges are full. Each stage after the global route adds another diode for them, which lands as far, and a diode left on the driver side of a net that a later buffer split serves no pin. The layout check passes on these pins;
- setup at slow is +0.128 ns in run 19, +0.066 ns in runs 20 and 21 and +0.154 ns in run 22 on the same traceback path of `u_lvu1` (`predecessor[0]` to `offer_penalty_q[5]`), with the same placement before the clock tree; where the slack went between the routes of runs 19 and 20, and came back in run 22, was not traced;
- the signal wire of the power revision is 1.3% above release 1.2's (4.455 against 4.397 m in run 21, 4.469 m in run 22 with the diodes), beyond the 1% run-to-run allowance, and the Metal5 wiring over the keep-out rose from 24.9 mm on 49 nets (run 18) to 44.2 mm on 87 nets (runs 19 to 21) and 43.2 mm on 85 nets in run 22 (counted by a script outside the project); neither traced;
- the ECO's detailed router moves base wires that the ECO did not release. The ECO pin stage reads the SRAM pins again afterwards, but no other base net is compared with the base after the ECO's route beyond the sign-off's own checks;
- the comment in `flow/scripts/diodes.tcl` puts an SRAM's own wire at up to 41% of the antenna ratio; by the LEFs it is up to 42% (84.8 against 200 at `A_ADDR[3]` of the two-port macro, `doc/plan.rst`). The file is an input of the signed-off stages, so it is left as built;
- six of the ECO's eight threshold registers (`accept_threshold[0]` and `[3]` to `[7]`) go on `clknet_0_u_regs.bank_clk`, the bank gate's net above its two leaf buffers, because the two leaves are full once the other two are placed (run 22's ECO placement report). The late change asks for new flip-flops on existing clock leaves, and the plan counts eight slots on the bank clock. Not changed; release 1.3's ECO was not checked for it;
- the five equivalent mutants stay listed in `signoff/pending` with their reasons from the RTL;
- setup at slow fell from +0.153 ns (release 1.1) to +0.033 ns (release 1.2) on a traceback path of `u_lvu1`; run 18's record traces it to the global route stage's repair and to heavier routed nets on the path. Why the route is heavier there was not examined;
- the hand-off models' output tables are moved back by the constraints' port load because `write_timing_model` counts it twice; the moved tables below the first table point are extrapolated, so a chip load well under the budget load reads a slew that is slightly low;
- weaknesses found by reasoning and not tested: the ECO repair's straightening and cell-repair steps lock and legalize with two copies of one block of code, and its path walk would hand the top instance to the database lookup if an ECO endpoint's worst path started at a port (none did); the ECO placement still starts a new gate beside the drivers of the base nets it reads, and only failing paths are straightened afterwards; the route repair scans every net for each clock repeater; the timing ECO stage and the ECO pin stage each carry a copy of the procedures that find SRAM pins over a bound and of the steps that buffer, legalize and route them; the clock tree stage creates a buffer and its net with the same few commands in three places;
- the size is more than twice the planned 31,000 cells (`runs/01_first_placement.rst` gives the reason for keeping two units).

## Using it

The project needs the machine's `signoff` command (the sign-off; only its verdict SIGNOFF PASS signs a revision off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest, GNU patch, and the IHP SG13G2 kit in `$PDK_ROOT`.

- Test command (what CI runs): `make ci`. It runs the model tests, `tools/xcheck`, `signoff run signoff/chdec.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database and `tools/check_floorplan`.
- Testbench alone: `tb/run.sh [RUN ...]`; the ECO revision's bench on its patched copy: `make -f eco/eco.mk eco_bench`.
- Flow: `make synth`, `floorplan`, `scan`, `grid`, `global_place`, `detail_place`, `place_report`, `scan_chains`, `clock_tree`, `global_route`, `detail_route`, `route_repair`, `timing_eco`, `final` (GDS) and `congestion_map`; databases and reports go to `build/chdec/`. The detailed route and the route repair run in one session, so either target builds both databases. The global route stage puts an antenna diode at every SRAM input and every gate that an SRAM output drives, and each later stage at the nets that it splits there. The timing ECO stage mends the last hold misses, SRAM input slews and SRAM output loads on a fresh extraction of the repaired route.
- ECO revision: `make eco` makes it on the base's final database in `build/chdec_eco/` (patched synthesis, cone copy, placement, repair, incremental route, SRAM pins read again on its extraction, GDS); `make eco_room` reports the room around the registers that it changes.
- Hand-off: `make handoff` writes GDS, LEF, both netlists, SPEF and Liberty at slow, typical and fast, and the SDC of each mode for both revisions; `make final eco` must have run first. `make handoff_check` (with `FLOW_BUILD` set to the ECO's build folder for that revision) reads them back as chip integration will: `tools/check_abstract` on the abstract, each mode's SDC on the netlist and parasitics and against the exceptions and case analysis of the signed-off constraints, and a chip-level netlist built from the abstract, the timing model and the port budgets, timed at slow and fast against the block's flat timing port by port (`doc/plan.rst`, Hand-off views).
- `make signoff` builds the base to GDS, makes the ECO on it, and then signs off both revisions side by side: `signoff run signoff/chdec.toml --record` and `signoff run signoff/chdec_eco.toml --record` (which write `runs/signoff.csv`), each with the hand-off views and the project's own checks in `build/chdec/own/` and `build/chdec_eco/own/`: `tools/xcheck` (no control output unknown after reset), `tools/check_floorplan` (outline, utilization, keep-out, pins, macros, band density), `tools/check_clocks` (the clock budget of `doc/plan.rst`), `tools/check_scan` and `tools/scan_shift` (every chain shifted in simulation on the final netlist), `tools/check_antenna_gds` (the antenna ratio in the GDS, layer by layer, with the SRAM layouts; also `make antenna_gds`, with `FLOW_BUILD` set to the ECO's build folder for that revision) and `make handoff_check`. At the end `tools/check_record` confirms that `runs/signoff.csv` holds each figure of both revisions once. Logs: `build/chdec/logs/base_signoff.log` and `eco_signoff.log`.
- Vectors: `cd model && python3 gen_vectors.py`.
- Power: `tools/power_split DATABASE INSTANCES_TSV` splits the sign-off's per-instance power (`power/instances.tsv` of a sign-off run) by clock tree level, clock gate, module and cell class; `tools/activity [FOLDER]` counts, on the RTL's workload run, how often each register group takes a new value and each clock gate opens.

Only a `signoff` verdict of SIGNOFF PASS signs a revision off.
