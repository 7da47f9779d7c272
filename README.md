# Chlef-CHDEC

Chlef-CHDEC is the AMR speech-channel decoder of a 24-carrier GSM base-station baseband chip.
It takes deinterleaved soft frames on a 32-bit stream, decodes them in two list-Viterbi units with CRC screening (16- and 64-state recursive systematic codes of 3GPP TS 45.003, eight candidates in order of metric penalty), and sends status and speech bits to the framer on a second 32-bit stream.
It is one flat level, `chdec`, on IHP SG13G2 at 133 MHz, with nine SRAMs, and is to be taken through one functional ECO on its routed database.

![Placed layout, run 06](runs/img/run06_placed.png)

**Status: routed and through the full sign-off once, not signed off.** The layout and sign-off figures below come from run 06 (commit ada6e1e, built by `make signoff` from a clean checkout) and, where marked 06r, from the route repair stage of commit 31442dd on that route with a partial sign-off run. The testbench figures come from run 06. RTL is frozen at tag `rtl-freeze`; the RTL has not changed since commit 7f705c5.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, slow 1.08 V 125 C, 5% OCV, extracted | 133 MHz (7.518 ns) | setup -0.958 ns on 15 endpoints (run 06); -0.765 ns on 719 endpoints after the route repair (06r) | sign-off |
| Hold, every corner, both modes | 0 | -0.193 ns slow, -0.187 ns fast, -0.428 ns removal in `shift` (run 06); -0.048 ns fast on 3 endpoints, removal met (06r) | sign-off |
| Register port clock | 25 MHz | met in both modes | run 06 sign-off |
| First-candidate latency, 12.2 kbit/s | at most 525 cycles | 523 | `test=latency` |
| Eight-candidate latency | at most 2,340 cycles | 2,308 | `test=latency` |
| 48 frames of a timeslot, eight candidates each | at most 76,700 cycles | 55,647 | `test=workload` |
| Utilization at start | 48% | 48% at sizing, 49.7% placed, 50.1% routed | run 06 |
| Aspect | 1.3:1 | 1.30:1 (2364.0 x 1818.2 um die) | run 06 |
| Keep-out | 6% square, 40% in, halfway up, Metal1 to Metal4 blocked | 507.8 x 510.3 um, 6.03%, centre at 0.400 and 0.500 | `tools/check_floorplan` |
| Band density at placement | below about 55% | 36.7 to 42.8% | run 06 |
| Static IR drop | within 3% per rail | 0.26% (3.2 mV), fed at the TopMetal1 pins | run 06 sign-off |
| DRC, LVS | no violation | DRC 0 (main and extra rules), LVS clean | run 06 sign-off |
| Clock-pin slew, port skew | 150 ps at typical, 1.2 ns in `shift` | 211 ps, 1.60 ns at the word registers (run 06); run 07's tree not yet signed off | sign-off |
| Antennas, port buffers | none over the ratio, a buffer at each port | 79 nets, 82 ports (run 06); 0 nets, all ports buffered, 2 port buffers over 300 fF (06r) | sign-off |
| Cells | about 31,000 planned | 76,534 after synthesis, 90,167 routed | run 06 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | run 06 sign-off |
| RTL coverage | 90% of lines and branches | 100% and 100% with two exclusions | run 06 sign-off |
| Power, workload run | | 82.8 mW | run 06 sign-off |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table (`doc/design_review.rst`);
- the bit-exact model with its 3GPP tables and tests (`model/`), and the vectors it generates (`tests/cases/`);
- the full RTL with two units, passing all eleven testbench runs on RTL and on both netlists (gate-level simulation from four starts), with the workload trace matched against the recording from commit 9bdd531;
- RTL freeze (tag `rtl-freeze`); after it an RTL change needs a reason from a report, a review or a failing test;
- the flow from synthesis to GDS and the hand-off views (`make handoff`), with a content stamp on every stage;
- in run 06: equivalence, crossings, LVS, DRC, IR drop, power, routing, placement, grid, gate-level simulation, coverage and mutants pass at sign-off; in 06r antennas, removal in `shift`, structure and the port-buffer rule pass as well.

Open (each stands in `signoff/pending` with its figure):
- setup at the slow corner: -0.958 ns on 15 endpoints in run 06, whose last repairs had worked without wires because the flow's extraction annotated no corner. The extraction is mended, and the route repair stage (`11_route_repair`) met setup on the extracted route, but then routed every net again and lost it over 719 endpoints (-0.765 ns, run 06r). Routing only the changed nets is the next step;
- hold at the fast corner on 3 endpoints (-0.048 ns) and two port buffers over 300 fF (06r);
- clock-pin slew and port skew in `shift` at the word registers' delay cells: run 07 takes one delay cell per leaf behind a buffer, and has not reached sign-off;
- no full sign-off run since run 06: DRC, LVS, gate-level simulation, power and IR drop passed there and were not rerun on the repaired route, and `runs/signoff.csv` has no recorded row;
- the clock tree is the stock builder's, not the scripted trunk of the plan;
- the size is more than twice the planned 31,000 cells (`runs/01_first_placement.rst` gives the reason for keeping two units);
- the ECO revision.

## Using it

The project needs the machine's `signoff` command (the sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

- Test command (what CI runs): `make ci`. It runs the model tests, `tools/xcheck`, `signoff run signoff/chdec.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database and `tools/check_floorplan`.
- Testbench alone: `tb/run.sh [RUN ...]`.
- Flow: `make synth`, `floorplan`, `scan`, `grid`, `global_place`, `detail_place`, `place_report`, `scan_chains`, `clock_tree`, `global_route`, `detail_route`, `route_repair`, `final` (GDS), `handoff` and `congestion_map`; databases and reports go to `build/chdec/`.
- `make signoff` rebuilds what changed up to GDS and the hand-off views, runs `signoff run signoff/chdec.toml`, and then the project's own checks: `tools/xcheck` on RTL and on the final netlist (no control output unknown after reset), `tools/check_floorplan` (utilization, aspect, keep-out, pin sides, macro orientation, grid layers, band density), `tools/check_scan` and `tools/scan_shift` (every chain shifted in simulation on the final netlist).
- Vectors: `cd model && python3 gen_vectors.py`.

Only a `signoff` verdict of SIGNOFF PASS signs the design off.
