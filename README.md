# Chlef-CHDEC

Chlef-CHDEC is the AMR speech-channel decoder of a 24-carrier GSM base-station baseband chip.
It takes deinterleaved soft frames on a 32-bit stream, decodes them in two list-Viterbi units with CRC screening (16- and 64-state recursive systematic codes of 3GPP TS 45.003, eight candidates in order of metric penalty), and sends status and speech bits to the framer on a second 32-bit stream.
It is one flat level, `chdec`, on IHP SG13G2 at 133 MHz, with nine SRAMs, and is to be taken through one functional ECO on its routed database.

<img src="runs/img/run10_final.png" alt="Routed layout, run 10" width="360">

**Status: neither revision is signed off.** Run 10 (`runs/10_route_hold_margin.rst`) is the last full `make signoff`: a clean checkout built to global route at e1019a7 and from the detailed route on at e1c8a62, with both revisions signed off side by side. The base `chdec` is SIGNOFF OPEN: setup is met, and two hold endpoints at the fast corner and one SRAM input's slew are open. The ECO revision `chdec_eco` is SIGNOFF FAIL: its threshold compare misses setup by 0.174 ns, it has 15 bench runs against the locked 12, and it inherits the base's misses. The figures below come from run 10 unless a row says otherwise. RTL is frozen at tag `rtl-freeze`; the RTL has not changed since commit 7f705c5.

## Targets and results

| Target | Specification | Base `chdec`, run 10 | ECO `chdec_eco`, run 10 | Where |
|---|---|---|---|---|
| Core clock, slow 1.08 V 125 C, 5% OCV, extracted | 133 MHz (7.518 ns) | met, +0.102 ns | -0.174 ns on 1 endpoint (`u_lvu0` `accept_q`) | sign-off |
| Hold, every corner, both modes | 0 | -0.0196 ns at fast on 2 of 14,967 endpoints (word registers into SRAM data inputs) | -0.020 ns, the same endpoints | sign-off |
| Register port clock | 25 MHz | met in both modes | met | sign-off |
| First-candidate latency, 12.2 kbit/s | at most 525 cycles | 523 | 523 | `test=latency` at sign-off |
| Eight-candidate latency | at most 2,340 cycles | 2,308 | 2,308 | `test=latency` at sign-off |
| 48 frames of a timeslot, eight candidates each | at most 76,700 cycles | 55,647 | 55,647 | `test=workload` at sign-off |
| Die area (outline frozen at RTL freeze) | at most 4,298,300 um2 | 4,298,180 um2, 2364.00 x 1818.18 um | the same | sign-off, `tools/check_floorplan` |
| Utilization | 48% at start | 49.8% placed (cells and macros over the rows less the keep-out) | | run 10 |
| Keep-out | 6% square, 40% in, halfway up, Metal1 to Metal4 blocked | 507.8 x 510.3 um, 6.03%, centre at 0.400 and 0.500 | the same | `tools/check_floorplan` |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | 1 pin at 0.602 ns against the SRAM's 0.595 ns; every port buffered | the same pin | sign-off |
| Clock `clk` budget | word registers within 1.2 ns of the mean; `reg_clk` at most 1.0 ns, skew 0.1 ns | 0.509 to 0.908 ns; 0.346 ns, 0.014 ns | 0.507 to 0.906 ns; 0.348 ns, 0.015 ns | `tools/check_clocks` |
| DRC, LVS, antennas, IR drop | no violation, 3% per rail | pass | pass | sign-off |
| Power, workload run | | 80.53 mW | 80.54 mW | sign-off |
| Cells | about 31,000 planned | 76,534 after synthesis | 76,557; 134 added or moved (at most 200) | sign-off |
| Mutants caught | 85% of all, 70% of control | pass (27 of 30, 18 of 20 at run 09) | pass | sign-off |
| Bench runs | at most 12 (locked) | 12 | 15 | sign-off |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`, both with the ECO revision's ACCEPT_THRESHOLD), the review table (`doc/design_review.rst`, rows 1 to 31) and the integration notes (`doc/integration.rst`);
- the bit-exact model with its 3GPP tables and tests, the threshold rule under a switch (`model/`), and the vectors it generates (`tests/cases/`);
- the full RTL with two units, passing every testbench run on RTL and on both netlists, with the workload trace matched against the recording from commit 9bdd531; the ECO's RTL and testbench patches (`eco/`) pass all 15 runs on the patched RTL and on its final netlist (run 10);
- the outline, frozen at RTL freeze, and the flow from synthesis to GDS with a content stamp on every stage; `make handoff` writes the views of both revisions;
- setup at the slow corner (run 09: +0.210 ns, from -0.855 ns in run 08), the select tree's slew, the scan inputs' port buffers, the clock budget and its check, and the surviving mutants: two caught by new tests, five shown equivalent in `doc/plan.rst` (Mutants);
- in run 10: every sign-off group of the base but slack and electrical passes, DRC and LVS among them, and the project's own checks pass on both revisions.

Open (each stands in `signoff/pending` with its figure):
- hold at the fast corner, -0.0196 ns on two SRAM data inputs, and one SRAM input's slew (0.602 against 0.595 ns). Run 10's route repair kept 0.12 ns of hold and repaired slew twice, and neither figure moved, so the cause lies outside the route repair's view and has not been found;
- the ECO revision: setup -0.174 ns at `u_lvu0.u_traceback.accept_q`, which its repair could not mend with the base locked, and 15 bench runs against the locked 12 (the late change's own runs); it passes frozen, DRC, LVS, equivalence and gate-level simulation with 134 cells added or moved;
- the five equivalent mutants stay listed in `signoff/pending` with their reasons;
- `doc/integration.rst` still gives run 08's figures (clock insertion, power, IR drop, pins);
- the room report around the acceptance registers on the routed base (`make eco_room`);
- the size is more than twice the planned 31,000 cells (`runs/01_first_placement.rst` gives the reason for keeping two units);
- release 1.0 and its tag.

## Using it

The project needs the machine's `signoff` command (the sign-off; only its verdict SIGNOFF PASS signs a revision off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest, GNU patch, and the IHP SG13G2 kit in `$PDK_ROOT`.

- Test command (what CI runs): `make ci`. It runs the model tests, `tools/xcheck`, `signoff run signoff/chdec.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database and `tools/check_floorplan`.
- Testbench alone: `tb/run.sh [RUN ...]`; the ECO revision's bench on its patched copy: `make -f eco/eco.mk eco_bench`.
- Flow: `make synth`, `floorplan`, `scan`, `grid`, `global_place`, `detail_place`, `place_report`, `scan_chains`, `clock_tree`, `global_route`, `detail_route`, `route_repair`, `final` (GDS) and `congestion_map`; databases and reports go to `build/chdec/`. The detailed route and the route repair run in one session, so either target builds both databases.
- ECO revision: `make eco` makes it on the base's final database in `build/chdec_eco/` (patched synthesis, cone copy, placement, repair, incremental route, GDS); `make eco_room` reports the room around the registers that it changes.
- Hand-off: `make handoff` writes GDS, LEF, both netlists, SPEF and Liberty at slow, typical and fast, and the SDC of each mode for both revisions; `make final eco` must have run first.
- `make signoff` builds the base to GDS, makes the ECO on it, and then signs off both revisions side by side: `signoff run signoff/chdec.toml --record` and `signoff run signoff/chdec_eco.toml --record` (which write `runs/signoff.csv`), each with the hand-off views and the project's own checks in `build/chdec/own/` and `build/chdec_eco/own/`: `tools/xcheck` (no control output unknown after reset), `tools/check_floorplan` (outline, utilization, keep-out, pins, macros, band density), `tools/check_clocks` (the clock budget of `doc/plan.rst`), `tools/check_scan` and `tools/scan_shift` (every chain shifted in simulation on the final netlist). Logs: `build/chdec/logs/base_signoff.log` and `eco_signoff.log`.
- Vectors: `cd model && python3 gen_vectors.py`.

Only a `signoff` verdict of SIGNOFF PASS signs a revision off.
