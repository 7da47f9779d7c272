# Chlef-CHDEC

Chlef-CHDEC is the AMR speech-channel decoder of a 24-carrier GSM base-station baseband chip.
It takes deinterleaved soft frames on a 32-bit stream, decodes them in two list-Viterbi units with CRC screening (16- and 64-state recursive systematic codes of 3GPP TS 45.003, eight candidates in order of metric penalty), and sends status and speech bits to the framer on a second 32-bit stream.
It is one flat level, `chdec`, on IHP SG13G2 at 133 MHz, with nine SRAMs, and is to be taken through one functional ECO on its routed database.

![Routed layout, run 08](runs/img/run08_final.png)

**Status: routed and through the full sign-off, not signed off.** Run 08 is the current routed database and the last full sign-off run: a clean checkout built by `make signoff`, with the clock tree and later stages at commit 10ece4a (`runs/08_route_repair_in_session.rst`). Its verdict was SIGNOFF FAIL: setup and slew are open, and clocks and record failed only on two pending rows under which nothing failed any more (now removed). The figures below come from run 08 unless a row says otherwise. RTL is frozen at tag `rtl-freeze`; the RTL has not changed since commit 7f705c5.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, slow 1.08 V 125 C, 5% OCV, extracted | 133 MHz (7.518 ns) | setup -0.855 ns on 53 of 14,971 endpoints, TNS -4.0 ns | sign-off |
| Hold, every corner, both modes | 0 | met, worst +0.003 ns (slow) | sign-off |
| Register port clock | 25 MHz | met in both modes | sign-off |
| First-candidate latency, 12.2 kbit/s | at most 525 cycles | 523 | `test=latency` at sign-off |
| Eight-candidate latency | at most 2,340 cycles | 2,308 | `test=latency` at sign-off |
| 48 frames of a timeslot, eight candidates each | at most 76,700 cycles | 55,647 | `test=workload` at sign-off |
| Utilization at start | 48% | 48% at sizing, 49.7% placed (cells and macros over the core less the keep-out); 50.2% routed over the whole core, sign-off's measure | run 08 |
| Aspect | 1.3:1 | 1.30:1 (2364.0 x 1818.2 um die) | sign-off |
| Keep-out | 6% square, 40% in, halfway up, Metal1 to Metal4 blocked | 507.8 x 510.3 um, 6.03%, centre at 0.400 and 0.500 | `tools/check_floorplan` |
| Band density at placement | below about 55% | 36.7 to 43.0% | run 08 |
| Static IR drop | within 3% per rail | 0.17% on VDD, 0.27% on VSS (3.2 mV), fed at the TopMetal1 pins | sign-off |
| DRC, LVS | no violation | DRC 0, LVS clean | sign-off |
| Clock-pin slew, port skew | 150 ps at typical, 0.5 ns in `func` and 1.2 ns in `shift` | 121.7 ps; port skew 0.251 ns in `func` at slow | sign-off |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | 2 pins at 2.566 ns against 2.507 ns; `scan_in[8]` unbuffered | sign-off |
| Antennas | none over the ratio | 0 nets (233 diodes) | sign-off |
| Cells | about 31,000 planned | 76,534 after synthesis, 90,368 routed | sign-off |
| Clock `clk`, slow corner (reported, no limit of its own) | | mean latency 3.69 ns, skew 1.21 ns | sign-off |
| Mutants caught | 85% of all, 70% of control | 26 of 30, 17 of 20 | sign-off |
| RTL coverage | 90% of lines and branches | 100% and 100% with two exclusions | sign-off |
| Power, workload run | | 83.0 mW | sign-off |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table (`doc/design_review.rst`);
- the bit-exact model with its 3GPP tables and tests (`model/`), and the vectors it generates (`tests/cases/`);
- the full RTL with two units, passing all eleven testbench runs on RTL and on both netlists (gate-level simulation from four starts), with the workload trace matched against the recording from commit 9bdd531;
- RTL freeze (tag `rtl-freeze`); after it an RTL change needs a reason from a report, a review or a failing test;
- the flow from synthesis to GDS and the hand-off views (`make handoff`), with a content stamp on every stage;
- in run 08: DRC, LVS, equivalence, crossings, IR drop, power, routing, placement, grid, antennas, structure, hold, clocks, gate-level simulation, coverage and mutants pass at sign-off, and `runs/signoff.csv` holds its figures (written by `make signoff` through `--record`);
- the project's own checks on run 08's final netlist and database: `tools/xcheck` (12 of 12, every `scan_out` known after reset), `tools/scan_shift` (all nine chains), `tools/check_scan` and `tools/check_floorplan`;

Open (the sign-off misses and the surviving mutants stand in `signoff/pending`, each with its figure):
- setup at the slow corner: -0.855 ns on 53 endpoints. The route repair meets setup in its own view, which times the nets that it changes without wires, and the new route of those nets loses it; the worst net is a select net of the traceback (`runs/08_route_repair_in_session.rst`);
- slew on that same net (2.566 ns against 2.507 ns), and `scan_in[8]` without a port buffer; commit d89d094 buffers every scan input and has not been routed yet;
- seven surviving mutants of the sign-off's draw, for which no catching test has been written yet;
- the clock tree is the stock builder's: a scripted trunk was tried in two forms in run 08 and gave 2.7 times the latency spread or 1.2 ns more latency and 1,000 more hold buffers;
- the size is more than twice the planned 31,000 cells (`runs/01_first_placement.rst` gives the reason for keeping two units);
- the ECO revision.

## Using it

The project needs the machine's `signoff` command (the sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

- Test command (what CI runs): `make ci`. It runs the model tests, `tools/xcheck`, `signoff run signoff/chdec.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database and `tools/check_floorplan`.
- Testbench alone: `tb/run.sh [RUN ...]`.
- Flow: `make synth`, `floorplan`, `scan`, `grid`, `global_place`, `detail_place`, `place_report`, `scan_chains`, `clock_tree`, `global_route`, `detail_route`, `route_repair`, `final` (GDS), `handoff` and `congestion_map`; databases and reports go to `build/chdec/`. The detailed route and the route repair run in one session, so either target builds both databases.
- `make signoff` rebuilds what changed up to GDS and the hand-off views, runs `signoff run signoff/chdec.toml --record` (which writes `runs/signoff.csv`), and beside it the project's own checks, each into `build/chdec/own/`: `tools/xcheck` on RTL and on the final netlist (no control output unknown after reset), `tools/check_floorplan` (utilization, aspect, keep-out, pin sides, macro orientation, grid layers, band density), `tools/check_scan` and `tools/scan_shift` (every chain shifted in simulation on the final netlist).
- Vectors: `cd model && python3 gen_vectors.py`.

Only a `signoff` verdict of SIGNOFF PASS signs the design off.
