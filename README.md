# Chlef-CHDEC

Chlef-CHDEC is the AMR speech-channel decoder of a 24-carrier GSM base-station baseband chip.
It takes deinterleaved soft frames on a 32-bit stream, decodes them in two list-Viterbi units with CRC screening (16- and 64-state recursive systematic codes of 3GPP TS 45.003, eight candidates in order of metric penalty), and sends status and speech bits to the framer on a second 32-bit stream.
It is one flat level, `chdec`, on IHP SG13G2 at 133 MHz, with nine SRAMs, and is to be taken through one functional ECO on its routed database.

<img src="runs/img/run18_final.png" alt="Routed layout, run 18" width="360">

**Status: release 1.2, commit fc844f5, is the last release (run 18, built commit 9087126: SIGNOFF PASS for `chdec` and `chdec_eco` from `make signoff` and from their release runs, with the project's own checks and the hand-off check passing on both). The power revision (release 1.3) is in progress and not signed off: runs 19 and 20 (built commits cb060b2 and d4a210f) draw 48.90 and 48.89 mW against the 68.8 mW budget, but the sign-off's power check cannot run on the locked workload name, and run 20's base still fails one capacitance limit (see Open).**

| Release | Commit | Built commit, run | Base `chdec` | ECO `chdec_eco` |
|---|---|---|---|---|
| 1.0 | cf482d6 | 86d7da4, run 12 | SIGNOFF PASS (`make signoff` and release run) | SIGNOFF PASS (both) |
| 1.1 | a3e89ca | af11189, run 14 | SIGNOFF PASS (both) | SIGNOFF PASS (both) |
| 1.2 | fc844f5 | 9087126, run 18 | SIGNOFF PASS (both) | SIGNOFF PASS (both) |

The repository carries no tags: a release is named by its commit, here and in `runs/index.rst`. Run 18 (`runs/18_release_1_2.rst`) is one `make signoff` in a fresh clone of 9087126 with an empty build folder, with `signoff run --release` for each revision on the same final databases, started as each revision's own sign-off began. Release 1.2's commit differs from 9087126 only in this README, `doc/` and `runs/`, none of which is an input of the flow. The figures in the table below are run 18's, and `runs/signoff.csv` holds that run's figures of both revisions. Against release 1.1 the flow moves the cells round the late change's registers out along their rows (d3bf51a), runs the timing ECO stage in two rounds (d88463a), writes and reads back the hand-off views (0c7b02d, 9087126), places the route repair's clock repeaters in rounds (463302e) and straightens the ECO's late paths (1be171c). Release 1.2's RTL had not changed since commit 7f705c5. After the release, d6520d3 rewrote two hand-off scripts in form only: on a copy of run 18's base database they write the same timing models, byte for byte.

The power revision gates 23 more register groups (2,571 bits) that take a new value on few cycles, each behind a clock gate of its own, and moves each array's step gate onto the unit clock (cddd5f3, `doc/restructuring.rst`). The workload trace still matches beat for beat and every bench figure is unchanged. `runs/19_power_revision.rst` records the measurement of release 1.2 (`tools/power_split`, `tools/activity`), the estimate before routing and run 19. The power revision's figures are in the third column of the table below; the release 1.2 columns stay until release 1.3 is made.

## Targets and results

| Target | Specification | Base `chdec`, run 18 | ECO `chdec_eco`, run 18 | Power revision, base `chdec`, run 19 | Where |
|---|---|---|---|---|---|
| Core clock, slow 1.08 V 125 C, 5% OCV, extracted | 133 MHz (7.518 ns) | met, +0.033 ns | met, +0.035 ns | met, +0.128 ns | sign-off |
| Hold, every corner, both modes | 0 | met, +0.0412 ns at fast | met, +0.0415 ns at fast | met, +0.064 ns (`shift`, fast) | sign-off |
| Register port clock | 25 MHz | met in both modes | met | met | sign-off |
| First-candidate latency, 12.2 kbit/s | at most 525 cycles | 523 | 523 | 523 | `test=latency` at sign-off |
| Eight-candidate latency | at most 2,340 cycles | 2,308 | 2,308 | 2,308 | `test=latency` at sign-off |
| 48 frames of a timeslot, eight candidates each | at most 76,700 cycles | 55,647 | 55,647 | 55,647 | `test=workload` at sign-off |
| Die area (outline frozen at RTL freeze) | at most 4,298,300 um2 | 4,298,178 um2, 2364.00 x 1818.18 um | the same | the same | sign-off, `tools/check_floorplan` |
| Utilization | 48% at start | 50.2% routed (cells and macros over the core less the keep-out) | 50.2% routed | 49.9% routed | sign-off |
| Keep-out | 6% square, 40% in, halfway up, Metal1 to Metal4 blocked | 507.8 x 510.3 um, 6.03%, centre at 0.400 and 0.500 | the same | the same | `tools/check_floorplan` |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | met; every port buffered | met | fails: four gated clock roots drive 32 and 16 leaves (split from d4a210f on; run 20 passes fanout and misses one SRAM pin's capacitance by 1.6 fF) | sign-off |
| Clock budget (`doc/plan.rst`) | `clk` mean at most 3.75 ns, skew 0.9 ns, word registers within 1.2 ns; `reg_clk` at most 1.0 ns, skew 0.1 ns | met; word registers 0.628 to 0.894 ns; `reg_clk` 0.343 ns, 0.007 ns | met | derived again (d4a210f): mean at most 2.75 ns, skew 1.0 ns at slow and 0.45 ns at fast; 2.179, 0.973 and 0.389 ns | `tools/check_clocks` |
| DRC, LVS, antennas | no violation | pass | pass | pass | sign-off |
| Static IR drop | 3% per rail | 0.268% (3.21 mV) | 0.269% (3.23 mV) | not measured: the check takes the power check's current | sign-off |
| Power, workload run, typical corner | at most 68.8 mW (from the power revision on) | 81.00 mW | 81.02 mW | 48.90 mW by the sign-off command with a copy of the limits that names the bench's workload run; the locked table stops the check | sign-off |
| Cells | about 31,000 planned | 76,534 after synthesis, 90,651 placed | 145 added, 0 moved (at most 200) | 76,262 after synthesis, 90,150 placed | sign-off |
| Mutants caught | 85% of all, 70% of control | 90%, 90% | 90%, 95% | 90%, 90% | sign-off |
| Hand-off views read back (`make handoff_check`) | chip-level timing within 0.01 ns of flat, per port (`doc/plan.rst`, Hand-off views) | pass, +0.0013 ns at slow, -0.0005 ns at fast | pass, +0.0012 ns at slow, -0.0006 ns at fast | pass | own check |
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
- release 1.2: the sign-off of both revisions from a clean checkout in run 18, from `make signoff` and from their release runs, with the project's own checks on both. The room target is met on the final database (the bank's registers at most 47.5% local density, the acceptance registers 15.9%, a free slot on every leaf), so `room-bank` has left `signoff/pending`; the clock slew (134 ps) and the ECO's setup at `accept_q` (+0.214 ns) are mended. The hand-off views are read back as chip integration reads them: the abstract from its file, each mode's constraints on the netlist and parasitics, and a chip-level netlist of the abstract and timing models timed against flat timing port by port, which agree within 0.0013 ns. `doc/integration.rst` gives run 18's figures.

- the power revision's RTL (cddd5f3): every bench run passes on RTL and on both of run 19's netlists with the workload trace matched, `tools/xcheck` passes, coverage passes and the mutant draw catches 27 of 30 and 18 of 20; its one new survivor is equivalent and listed. `make eco_room` passes on run 19's base (bank at most 50.7%, acceptance 27.5% and 15.9%, a free slot on every leaf).

Open:
- the power revision (release 1.3) is not signed off. The locked limits name the power workload `workload`, which is no run of the bench (its runs are named `test=workload` and so on), so the sign-off's power check stops, and the IR check with it; `signoff/pending` lists both for both revisions with the figure measured by the same command on a copy of the limits that names `test=workload` (48.90 mW, run 19). This needs the locked limit to name the run;
- run 19's sign-off failed the fanout check on four gated clock roots, which the clock tree stage now splits (d4a210f); run 20 (`runs/20_power_revision_fanout.rst`) passes fanout. Run 19's own clock check failed on the release 1.2 budget, which `doc/plan.rst` has derived again from the new tree; runs 19 and 20 pass the new one with a slow spread of 0.973 and 0.962 ns against 1.0;
- run 20's base fails the sign-off's capacitance check by 1.6 fF at one read-data pin of the input buffer (`u_inbuf.u_macro/B_DOUT[11]`, 65.57 fF against the platform Liberty's 64), which placement estimates read lower than the extracted route; not mended yet. Its power is 48.89 mW and its static drop 0.133%, from the sign-off command run with the copy of the limits;
- run 19's ECO missed setup at `u_lvu0.u_traceback.accept_q` by 0.158 ns: the path passed the ECO repair's 0.15 ns margin on placement estimates, lost 0.08 ns in the later hold and legalization steps and 0.21 ns more in extraction. The margin is now 0.35 ns (b110452), and run 20's ECO reads +0.395 and +0.368 ns at the two acceptance registers on the flow's extraction; its sign-off stopped at once on a pending row whose reason was too short (mended in d688d3d) and was started again: setup and hold pass, and it fails the base's capacitance miss and a slew of 0.625 ns against 0.595 at `u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[0]`, which the base passes; its layout checks (DRC, LVS, the frozen check) were stopped unfinished at the end of the session, so the ECO revision has no verdict;
- setup at slow is +0.128 ns in run 19 and +0.066 ns in run 20 on the same traceback path of `u_lvu1`, with the same placement before the clock tree; where the 0.06 ns went between the two routes was not traced;
- the signal wire of run 19 is 1.3% above release 1.2's (4.454 against 4.397 m), beyond the 1% run-to-run allowance, and the Metal5 wiring over the keep-out rose from 24.9 mm on 49 nets (run 18) to 44.2 mm on 87 nets; neither traced;
- the five equivalent mutants stay listed in `signoff/pending` with their reasons from the RTL;
- setup at slow has fallen from +0.153 ns (release 1.1) to +0.033 ns (release 1.2) on a traceback path of `u_lvu1`; run 18's record traces it to the global route stage's repair, which upsized a select-line buffer in run 14 and not in run 18, and to heavier routed nets on the path, while the placement of the path is unchanged. Why the route is heavier there was not examined. The `clk` skew on the project's check rose from 0.742 to 0.796 ns with twice as many route-repair clock repeaters, not traced further;
- the hand-off models' output tables are moved back by the constraints' port load because `write_timing_model` counts it twice; the moved tables below the first table point are extrapolated, so a chip load well under the budget load reads a slew that is slightly low. The Metal5 wiring over the keep-out was not counted for run 18;
- weaknesses found by reasoning and not tested: the ECO repair's straightening and cell-repair steps lock and legalize with two copies of one block of code, and its path walk would hand the top instance to the database lookup if an ECO endpoint's worst path started at a port (none did); the ECO placement still starts a new gate beside the drivers of the base nets it reads, and only failing paths are straightened afterwards; the route repair scans every net for each clock repeater;
- the size is more than twice the planned 31,000 cells (`runs/01_first_placement.rst` gives the reason for keeping two units).

## Using it

The project needs the machine's `signoff` command (the sign-off; only its verdict SIGNOFF PASS signs a revision off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest, GNU patch, and the IHP SG13G2 kit in `$PDK_ROOT`.

- Test command (what CI runs): `make ci`. It runs the model tests, `tools/xcheck`, `signoff run signoff/chdec.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database and `tools/check_floorplan`.
- Testbench alone: `tb/run.sh [RUN ...]`; the ECO revision's bench on its patched copy: `make -f eco/eco.mk eco_bench`.
- Flow: `make synth`, `floorplan`, `scan`, `grid`, `global_place`, `detail_place`, `place_report`, `scan_chains`, `clock_tree`, `global_route`, `detail_route`, `route_repair`, `timing_eco`, `final` (GDS) and `congestion_map`; databases and reports go to `build/chdec/`. The detailed route and the route repair run in one session, so either target builds both databases. The timing ECO stage mends the last hold and SRAM-input slew misses on a fresh extraction of the repaired route.
- ECO revision: `make eco` makes it on the base's final database in `build/chdec_eco/` (patched synthesis, cone copy, placement, repair, incremental route, GDS); `make eco_room` reports the room around the registers that it changes.
- Hand-off: `make handoff` writes GDS, LEF, both netlists, SPEF and Liberty at slow, typical and fast, and the SDC of each mode for both revisions; `make final eco` must have run first. `make handoff_check` (with `FLOW_BUILD` set to the ECO's build folder for that revision) reads them back as chip integration will: `tools/check_abstract` on the abstract, each mode's SDC on the netlist and parasitics and against the exceptions and case analysis of the signed-off constraints, and a chip-level netlist built from the abstract, the timing model and the port budgets, timed at slow and fast against the block's flat timing port by port (`doc/plan.rst`, Hand-off views).
- `make signoff` builds the base to GDS, makes the ECO on it, and then signs off both revisions side by side: `signoff run signoff/chdec.toml --record` and `signoff run signoff/chdec_eco.toml --record` (which write `runs/signoff.csv`), each with the hand-off views and the project's own checks in `build/chdec/own/` and `build/chdec_eco/own/`: `tools/xcheck` (no control output unknown after reset), `tools/check_floorplan` (outline, utilization, keep-out, pins, macros, band density), `tools/check_clocks` (the clock budget of `doc/plan.rst`), `tools/check_scan` and `tools/scan_shift` (every chain shifted in simulation on the final netlist) and `make handoff_check`. At the end `tools/check_record` confirms that `runs/signoff.csv` holds each figure of both revisions once. Logs: `build/chdec/logs/base_signoff.log` and `eco_signoff.log`.
- Vectors: `cd model && python3 gen_vectors.py`.
- Power: `tools/power_split DATABASE INSTANCES_TSV` splits the sign-off's per-instance power (`power/instances.tsv` of a sign-off run) by clock tree level, clock gate, module and cell class; `tools/activity [FOLDER]` counts, on the RTL's workload run, how often each register group takes a new value and each clock gate opens.

Only a `signoff` verdict of SIGNOFF PASS signs a revision off.
