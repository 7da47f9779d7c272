# Chlef-CHDEC

Chlef-CHDEC is the AMR speech-channel decoder of a 24-carrier GSM base-station baseband chip.
It takes deinterleaved soft frames on a 32-bit stream, decodes them in two list-Viterbi units with CRC screening (16- and 64-state recursive systematic codes of 3GPP TS 45.003, eight candidates in order of metric penalty), and sends status and speech bits to the framer on a second 32-bit stream.
It is one flat level, `chdec`, on IHP SG13G2 at 133 MHz, with nine SRAMs, and is to be taken through one functional ECO on its routed database.

<img src="runs/img/run09_final.png" alt="Routed layout, run 09" width="360">

**Status: the base revision `chdec` is routed and through the full sign-off, not signed off; the ECO revision `chdec_eco` is not built on it yet.** Run 09 (`runs/09_margins_and_trunk.rst`) is the last full sign-off: a clean checkout built by make, with synthesis to global placement at 5b51b1c, the clock tree and global route at 94a4125, the detailed route and its repair from 2229bf2 and c69c836, and `make signoff` at c69c836. Setup is met; two hold endpoints at the fast corner and one SRAM input's slew are open. Run 10 (`runs/10_route_hold_margin.rst`) repeats run 09 to global route with identical figures and routes with the route repair's new hold margin; it had not reached sign-off when these figures were written. The figures below come from run 09 unless a row says otherwise. RTL is frozen at tag `rtl-freeze`; the RTL has not changed since commit 7f705c5.

## Targets and results

| Target | Specification | Base `chdec`, run 09 | ECO `chdec_eco` | Where |
|---|---|---|---|---|
| Core clock, slow 1.08 V 125 C, 5% OCV, extracted | 133 MHz (7.518 ns) | met, +0.210 ns (traceback loop of `u_lvu1`) | not built on a closed base | sign-off |
| Hold, every corner, both modes | 0 | -0.019 ns at fast on 2 of 14,967 endpoints (word registers into SRAM data inputs) | not built | sign-off |
| Register port clock | 25 MHz | met in both modes | not built | sign-off |
| First-candidate latency, 12.2 kbit/s | at most 525 cycles | 523 | same RTL path; ECO bench passes on RTL | `test=latency` |
| Eight-candidate latency | at most 2,340 cycles | 2,308 | as left | `test=latency` |
| 48 frames of a timeslot, eight candidates each | at most 76,700 cycles | 55,647 | as left | `test=workload` |
| Die area (outline frozen at RTL freeze) | at most 4,298,300 um2 | 4,298,180 um2, 2364.00 x 1818.18 um | unchanged by construction | sign-off, `tools/check_floorplan` |
| Utilization | 48% at start | 49.8% placed (cells and macros over the rows less the keep-out) | | run 09 |
| Keep-out | 6% square, 40% in, halfway up, Metal1 to Metal4 blocked | 507.8 x 510.3 um, 6.03%, centre at 0.400 and 0.500 | | `tools/check_floorplan` |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | 1 pin at 0.602 ns against the SRAM's 0.595 ns; every port buffered | not built | sign-off |
| Clock `clk` budget | mean at most 3.75 ns at slow, non-word skew 0.9 ns | 3.347 ns, 0.745 ns at the tree (estimates) | | `tools/check_clocks` |
| DRC, LVS, antennas | no violation | pass | not built | sign-off |
| Static IR drop | within 3% per rail | not read in run 09 (run 08: 0.17% VDD, 0.27% VSS) | | sign-off |
| Power, workload run | | 80.46 mW | | sign-off |
| Cells | about 31,000 planned | 76,534 after synthesis | ECO limit: 200 added or moved | sign-off |
| Mutants caught | 85% of all, 70% of control | 27 of 30, 18 of 20 | | sign-off |
| RTL coverage | 90% of lines and branches | pass (run 08: 100% and 100% with two exclusions) | | sign-off |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`, both with the ECO revision's ACCEPT_THRESHOLD), the review table (`doc/design_review.rst`, rows 1 to 31) and the integration notes (`doc/integration.rst`);
- the bit-exact model with its 3GPP tables and tests, the threshold rule under a switch (`model/`), and the vectors it generates (`tests/cases/`);
- the full RTL with two units, passing every testbench run on RTL and on both netlists, with the workload trace matched against the recording from commit 9bdd531; the ECO's RTL and testbench patches (`eco/`) pass all 15 runs on the patched RTL (`make -f eco/eco.mk eco_bench`);
- the outline, frozen at RTL freeze, and the flow from synthesis to GDS with a content stamp on every stage; `make handoff` writes the views of both revisions;
- setup at the slow corner (run 09: +0.210 ns, from -0.855 ns in run 08), the select tree's slew, the scan inputs' port buffers, the clock budget and its check, and the surviving mutants: two caught by new tests, five shown equivalent in `doc/plan.rst` (Mutants);
- in run 09: every sign-off group but slack and electrical passes, DRC and LVS among them.

Open (each stands in `signoff/pending` with its figure):
- hold at the fast corner, -0.019 ns on two SRAM data inputs, and one SRAM input's slew (0.602 against 0.595 ns). The route repair now keeps 0.12 ns of hold and repairs slew again after its timing repairs (commit 224749f); run 10 carries that change and has not been signed off yet;
- the ECO revision: its scripts (`flow/eco.mk`, `signoff/chdec_eco.toml`) ran on run 08's database in trial, whose results were not read before that build was lost, and have not run on a closed base. `signoff/chdec_eco.toml`'s frozen exceptions name run 08's dead gates and must be checked against the base they run on;
- the five equivalent mutants stay listed in `signoff/pending` with their reasons;
- the size is more than twice the planned 31,000 cells (`runs/01_first_placement.rst` gives the reason for keeping two units);
- `doc/integration.rst` still gives run 08's figures (clock insertion, power, IR drop, pins); run 09's views were lost before they were read;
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
