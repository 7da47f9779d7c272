# Chlef-CHDEC

Chlef-CHDEC is the AMR speech-channel decoder of a 24-carrier GSM base-station baseband chip.
It takes deinterleaved soft frames on a 32-bit stream, decodes them in two list-Viterbi units with CRC screening (16- and 64-state recursive systematic codes of 3GPP TS 45.003, eight candidates in order of metric penalty), and sends status and speech bits to the framer on a second 32-bit stream.
It is one flat level, `chdec`, on IHP SG13G2 at 133 MHz, with nine SRAMs, and is to be taken through one functional ECO on its routed database.

![Routed layout, run 07](runs/img/run07_final.png)

**Status: routed, through the full sign-off once, not signed off.** Run 06 (commit ada6e1e, `make signoff` from a clean checkout) is the last full sign-off run. Run 07 (the same checkout, with the clock tree of 23e2eea and the route repair of 31442dd) is the current routed database and has had the timing, clock, electrical, antenna, routing and placement checks of the sign-off. The testbench figures come from run 06. RTL is frozen at tag `rtl-freeze`; the RTL has not changed since commit 7f705c5.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, slow 1.08 V 125 C, 5% OCV, extracted | 133 MHz (7.518 ns) | setup -0.636 ns on 1,401 endpoints (run 07); -0.958 ns on 15 (run 06) | sign-off |
| Hold, every corner, both modes | 0 | met (run 07); -0.193 ns slow, -0.428 ns removal in `shift` (run 06) | sign-off |
| Register port clock | 25 MHz | met in both modes | run 06 sign-off |
| First-candidate latency, 12.2 kbit/s | at most 525 cycles | 523 | `test=latency` |
| Eight-candidate latency | at most 2,340 cycles | 2,308 | `test=latency` |
| 48 frames of a timeslot, eight candidates each | at most 76,700 cycles | 55,647 | `test=workload` |
| Utilization at start | 48% | 48% at sizing, 49.7% placed (cells and macros over the core less the keep-out); 50.0% routed over the whole core, sign-off's measure | runs 06, 07 |
| Aspect | 1.3:1 | 1.30:1 (2364.0 x 1818.2 um die) | run 06 |
| Keep-out | 6% square, 40% in, halfway up, Metal1 to Metal4 blocked | 507.8 x 510.3 um, 6.03%, centre at 0.400 and 0.500 | `tools/check_floorplan` |
| Band density at placement | below about 55% | 36.7 to 42.8% | run 06 |
| Static IR drop | within 3% per rail | 0.26% (3.2 mV), fed at the TopMetal1 pins | run 06 sign-off |
| DRC, LVS | no violation | DRC 0 (main and extra rules), LVS clean | run 06 sign-off |
| Clock-pin slew, port skew | 150 ps at typical, 1.2 ns in `shift` | 179 ps on 6 pins, port skew met (run 07); 211 ps on 226 pins, 1.60 ns (run 06) | sign-off |
| Antennas, port buffers | none over the ratio, a buffer at each port | 0 nets, every port buffered, 3 port buffers over 300 fF (run 07); 79 nets, 82 ports (run 06) | sign-off |
| Cells | about 31,000 planned | 76,534 after synthesis, 90,102 routed | runs 06, 07 |
| Clock `clk`, slow corner (reported, no limit of its own) | | mean latency 3.74 ns, skew 1.06 ns, port-register skew 0.63 ns | run 07 sign-off |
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
- in run 06: equivalence, crossings, LVS, DRC, IR drop, power, routing, placement, grid, gate-level simulation, coverage and mutants pass at sign-off; in run 07 hold at every corner, antennas, structure, port skew and the port-buffer rule pass as well;
- `tools/scan_shift` shifts all nine chains of the route-repaired netlist (run 06r), and `tools/check_scan` and `tools/check_floorplan` pass on it;

Open (the sign-off misses and the own check's miss stand in `signoff/pending` with their figures):
- setup at the slow corner: -0.636 ns on 1,401 endpoints in run 07. The route repair stage (`11_route_repair`) met setup on the extracted route (-0.042 ns on one endpoint) and lost it when it routed every net again. The worst paths start at soft-input ports whose `sg13g2_buf_1` port buffers drive up to 352.7 fF. Routing only the changed nets and stronger port buffers are the next steps (`runs/07_one_delay_cell.rst`);
- clock-pin slew over 150 ps on six read registers, and one SRAM data input at 0.638 ns of slew against 0.595 ns (run 07);
- no full sign-off run since run 06: DRC, LVS, gate-level simulation, power and IR drop passed there and were not rerun on the repaired route, and `runs/signoff.csv` has no recorded row;
- the four-state check on the final netlist fails one of its twelve items: five scan outputs stay unknown after reset, because their chains end on flip-flops without a reset;
- the clock tree is the stock builder's, not the scripted trunk of the plan;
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
