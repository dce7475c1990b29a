# Alligator-UOC micro-op cache

The dual-ported micro-op cache of a server core's front end, in ASAP7 at
900 MHz. It holds 4,096 decoded uops in eight banks and delivers up to two
fetch windows (eight uops) per cycle to the uop queue, steered by a next-line
predictor whose pointers live beside each line. The bank partition
`uop_bank` (four 64x256 and two 64x64 SRAM macros, a fill write buffer and
BIST collars) is hardened once and placed eight times in the top `uop_cache`,
whose spine holds the issue loop, the check stage, the crossbars, the
AHB-Lite registers, the memory BIST sequencer and the test access port.

![The routed top, eight banks about the spine (run T50)](runs/uop_cache_routed.png)

The design is not signed off: the bank is, the top is not.

The RTL was frozen at 40121d2. Four changes since then keep what the ports
see and are each proven equal to the frozen copy: 0e6e257 (the fetch-target
queue) and ecec20b (the credit unit) by `make equiv-change`, 5c1da21 (the
fill register's load, checked by `make lockstep-fill`, and the issue unit's
sets) and bd94afb (the pointer select in a module of its own) by `make
equiv-reach`. Two more mend defects and make the block do what the
interface manual and the specification state: 38bc752 (ready during the
fabric reset, the conflict counter, the check stage's gate for redirects and
fills, a held-back miss request, the register request's fields across a
fabric reset, and BIST_RESULT after a new start) and 1284458 (four gates
open in every cycle of the core reset). Each mend has a testbench case that
failed before it (`runs/defect_mends.rst`), and the proofs above run with
the mends applied to the frozen copies.

The bank, rebuilt by `make` from an empty build folder with the RTL of
1284458 (B14, equal to B13), is routed to GDS and its whole sign-off run ends
SIGNOFF PASS (S16, 27 minutes on three jobs).

The top, built by `make` on B14 with the same RTL and the flow of 2c84a23
(T50), is routed to GDS but not clean or closed. It places at -86.9 ps
against the placement target of -56 ps and reads -233.9 ps after the clock
tree and -444.6 ps after the global route's repair, with no overflow. The
global route removes the rail-to-M7 via stacks where the issue unit's pins
are densest (1,208 of 48,833 stacks). The detailed route was written after
eleven passes with 2 shorts, one at the east edge's uop slot pins and one
against a rail stack at (303.9, 153.4) um. On extracted parasitics it reads
setup -451.3 ps at SS (TNS -223.4 ns), worst on the pointer loop and the
fill inputs, and hold -17.1 ps at FF. `make metal-gaps` finds no gap below
18 nm on M1, M2 or M3 over the whole GDS of either level. The flat pointer
loop misses by 198.2 ps on both placed levels (F18, whose placement T50
repeats) and by 327.3 ps on both routed levels (F20). Judged in groups on
T50, sign-off's drc passes on the windows that `--seed 1` draws, grid,
power and ir pass (top drop 1.121 %, as with every stack), and routing,
lvs, slack, electrical and port skew stay open (S17 to S20).
`signoff/pending` lists every known miss with its figure and cause.

The ECO stage can also repair slew and hold on the routed top's extracted
parasitics (`ECO_REPAIR = 1` in `flow/uop_cache/backend.mk`). On T47 it
gave a clean route, but the nets that it routed again took detours and setup
fell to -1,645.4 ps (T49, `runs/top_backend.rst`), so it is off and this
layout does not use it. It was last run at 2b3a2d6's ECO stage.

The ECO stage's move of cells out of route marker spots
(`flow/scripts/marker_spots.tcl`, `ECO_MARKER_SPOTS = 1`) is not used by
this layout. It stays in the tree, off by default, and was last run at
c47ac74 on T24 (T27).

## Targets and results

Figures at SS rest on the SRAMs' typical-only views, derated by 10 %, and
are estimates. Each names the run (see `runs/runs.rst`) and the commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, bank | 1.111 ns at SS, 5 % OCV | routed, sign-off: setup +2.9 ps, hold +3.1 ps, every mode and corner | S16 on B14 and S13 on B13 (1284458) |
| core clock, top | 1.111 ns at SS, 5 % OCV | T50: routed, extracted -451.3 ps, TNS -223.4 ns, hold -17.1 ps at FF; placed -86.9 ps, TNS -3.1 ns, hold +8.0 ps at FF; after the tree -233.9 ps, hold +9.9 ps; global route -444.6 ps after repair, TNS -139.6 ns, hold -1.6 ps at FF. T47, the same placement and tree routed with every rail stack: extracted -511.6 ps, hold -10.6 ps at FF | T50 (2c84a23, `make`); T47 (1284458) |
| next-line pointer loop | one cycle | flat, both levels placed: -198.2 ps, bank 3 into bank 3 (wire and repeaters in the top 459.6 ps against 328, select 181.6 against 135, drive into the bank 73.1 against 25, bank mux 199.6 against 60). Flat, both levels routed: -327.3 ps, bank 3 into bank 7 (wire and repeaters 482.0 ps, select 223.9, drive 64.7, bank mux 149.3), func setup -471.3 ps at SS, hold -44.5 ps at FF on a fill input. T47 and B13 routed read -361.9 ps | F18 on B13 and T47 placed, which T50 repeats (`make cache-flat-timing`, 1284458); F20, `make flat-timing` on T50 and B14 (2c84a23) |
| throughput | 2 windows per cycle, pair in different banks | 2.000 | testbench run workload, signoff bench, 40121d2 |
| bank conflict | at most 1 window lost | 1.000 | testbench run conflict, 40121d2 |
| redirect latency | at most 6 cycles | 5 | testbench run redirect, 40121d2 |
| partition utilisation | 54 % | 53.99 % at the floorplan | B7, d515d46 |
| partition outline | 3:2, pins on the spine edge | die 160.704 x 107.460 um (17,269 um2), core 16,695 um2, 1.50:1, all 1,270 pins on one long edge | B7, d515d46 |
| top outline | about 2.5:1 | die 693.792 x 302.940 um (210,178 um2), 2.29:1 | T7, d515d46 |
| SLVT cells | at most 35 % at each level | final netlists: bank 11.6 % (2,856 of 24,563), top 30.1 % (16,084 of 53,379); top placed 29.6 % | `make slvt-share` on B14 and T50 (2c84a23); T47 placed |
| partition size | about 21,000 cells | 16,301 synthesised, 24,563 routed (`FILL_DEPTH` 6) | B8, b1cbf46 |
| top's own size | about 17,000 cells | 32,105 synthesised, 43,492 placed | T7, 40121d2 |
| block size | about 185,000 instances | about 162,500 synthesised, about 196,500 with the top placed and the banks routed | B7, T7 |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20. The two survivors change no port: the AHB-Lite read data's clock gate enable held at 1 only reloads `hrdata` in cycles where AHB-Lite leaves it undefined, and the acknowledge synchroniser's first stage without its reset could only pass a stale acknowledge with a core clock slower than about 1.67 ns (a sweep of fabric resets in a scratch bench found none at 1.111 ns) | signoff mutants on 0f9f8e8 (CI on a clean clone, `build/signoff/ci_cache`), the same two survivors as on 87f8d65 and c7540ef |
| mutants, bank | 26 of 30 and 14 of 20 | 27 of 30 and 14 of 20 | S16 on B14 (1284458), as S13 |
| gate-level simulation | every run on both netlists | 24 of 24 on the bank's synthesised and routed netlists, and 24 of 24 on the top's | S4, d515d46; S5 on T8 |
| coverage | 90 % of lines and branches | 99.3 % of lines, 95.2 % of branches | signoff coverage on 0f9f8e8 (CI on a clean clone) |
| static IR drop, bank | 0.8 % at full load (its share of 3 %) | 0.545 % (3.8 mV), an estimate | S16 on B14 (1284458) |
| bank DRC, LVS, routing | none beyond a stock block's | pass. Gaps below 18 nm on M1 to M3 over the whole GDS (own check, since the deck misses them at short edges): 0 | S16 on B14 (1284458); `make metal-gaps` on B14 |
| bank power | reported beside the limits | 43.0 mW for bank 0 in the full-load run, 39.2 mW of it the macros at the specification's access power; estimates | S16 on B14 (1284458), as S13 |
| flops behind clock gates | at least 95 % | 97.74 % over both routed levels (bank 98.4 %, top 91.9 %) | `make check-gating` on T47 and B13 (1284458) |
| top channels | at most 10 um | 9.792 um | T7 |
| top routing | no overflow, clean detailed route | T50: global route no overflow (2,157,623 um) with 1,208 rail stacks removed under the densest pins; detailed route written after eleven passes in 1 h 48 min on twelve threads (peak 23.4 GB) with 2 shorts (M4 at the east edge's uop slot pins, M3 against a rail stack at (303.9, 153.4) um). Gaps below 18 nm on M1 to M3 over the whole GDS: 0. T47, with every rail stack: 64 markers in the issue unit's spot at (263, 141) to (272, 147) um | T50 (2c84a23, `make`; `make metal-gaps`); T47 (1284458) |
| scan chains | 16 core chains within 10 %, one fabric chain | bank 2,136 and 2,137 flops; top 2,372 to 2,374 (1.001), fabric 57; every chain shifts as traced on the routed top T50 with eight copies of B14 (3,013 s in Icarus) | `make scan-shift-bank` on B13 and `make scan-shift` on T50 and B14 (2c84a23) |
| four-state after reset | no unknown control output, also with `tck` stopped | pass on the routed top T50 with the routed bank B14, with `tck` running and stopped; pass on the RTL | `make four-state-netlist` on T50 and B14 (2c84a23); `make four-state` in CI |
| idle power | at most 15 % of full load (standard cells) | 8.6 % (5.33 of 61.98 mW) on T50 and B14, an estimate. T47 and B13 read 8.6 % | `make power-ratios` on T50 and B14 routed (2c84a23) |
| one-window power | at most 60 % of full load (standard cells) | 45.5 % (28.19 mW) on T50 and B14; total with macros 47.2 mW against 109.5 mW at full load (estimates). T47 and B13 read 45.4 % | `make power-ratios` on T50 and B14 routed (2c84a23) |
| static IR drop, both levels | at most 3 % per rail at 1.25 times full load | 2.083 % combined (top 1.121 % with 1,208 rail stacks removed, bank 0.545 %), estimates on the SRAMs' typical-only power | `make ir-combined` on S16 and S20 (T50, 2c84a23) |
| sign-off | SIGNOFF PASS at both levels | Bank: SIGNOFF PASS, 28 checks pass and six do not apply (S16 on B14, as S13 on B13). Top: no whole run on T50. Run in groups on T50: drc passes on the 434 of 2,170 windows that `--seed 1` draws (S17); routing and lvs are open on the route's 2 shorts (S18); slack (setup -451.3 ps at SS, hold -17.1 ps at FF), electrical (932 slew pins at SS) and port skew (73.1 ps against 55.6) are open and the clock slew now passes (S19); grid, power and ir pass (S20, top drop 1.121 %). The other checks last ran on T47 (S14, S15), where all of them passed | S16 on B14 (1284458, `build/signoff/bank_full`); S17 to S20 on T50 (2c84a23, `build/signoff/cache_*`); S14 and S15 on T47 (1284458) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS at both levels signs the design off. It also uses
OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout, Tcl with tcllib,
Python 3 and, outside CI, Rumur (Debian package `rumur`) for the protocol
models and SymbiYosys with ABC for `make equiv-reach`.

On ASAP7 the sign-off's drc check runs the flow's KLayout deck, whose
M1.S.1, M2.S.1 and M3.S.1 rules drop every marker that touches an edge of
36 nm or less, so a gap below the kit's 18 nm at a line end or a jog is not
reported (the deck finds none of the three gaps in the fault case of `make
metal-gaps-fault`). The check also reads only a sample of the top's 10 um
windows. This stays open as a pending row whose reason starts with `tool:`,
and `make metal-gaps` stands in for it: it measures every gap below 18 nm
on M1, M2 and M3 over the whole GDS of each level, the top with its banks
merged in.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs signoff's lock, design, bench, mutant and coverage checks on the
top and the bench checks on the bank's configuration, the bank's flow
through placement with its constraint checks in every mode, `signoff run
--early` on the placed bank and the synthesised top, the floorplan and scan
check (which must also fail on a copy with a turned macro), the four-state
simulation on the RTL, the register crossing bench, and the fault cases of
the four-state, combined IR, SLVT share and metal gap checks. It takes about 20 minutes on 8 cores.

| target | what it builds or runs |
|---|---|
| `make bank-place` | the bank from RTL through synthesis, floorplan, macros, taps, grid, scan swap, placement, scan stitch and repair |
| `make bank-gds`, `make bank-views-routed` | the bank's clock tree, routing, ECO, fill, GDS and its LEF and Liberty (slow, typical, fast, one corner a session) |
| `make bank-signoff` | the bank's whole sign-off run |
| `make bank-gds-merge` | the bank's GDS with its via cells renamed `uop_bank_VIA_*`, which the top's GDS merges in |
| `make cache-synth`, `make cache-place` | the top's synthesis, floorplan, grid, scan, placement, stitch, repair and reports, on the routed bank's views |
| `make cache-gds` | the top's clock tree, routing, ECO, fill and GDS with the bank's GDS merged in |
| `make cache-signoff` | the top's whole sign-off run, with the bump feed points written from its grid |
| `make cache-flat-timing` | both placed levels timed flat, with the loop stage by stage |
| `make flat-timing` | both routed levels timed flat in every mode at SS and FF |
| `make scan-shift-bank`, `make scan-shift` | the scan shift simulation through every chain of the bank, and of the top with its banks |
| `make four-state`, `make four-state-netlist` | the four-state simulation after reset on the RTL, and on the final netlists |
| `make power-ratios` | standard-cell power of the idle, one-window and full-load runs on the final netlists |
| `make ir-combined` | the static drop of the top and the bank added, from both sign-off runs |
| `make check-gating` | the share of flops behind clock gates over both levels |
| `make slvt-share` | the share of SLVT cells in each level's final netlist, against 35 % |
| `make metal-gaps` | every M1, M2 and M3 gap below 18 nm over both levels' whole GDS, at any edge length |
| `make bench-probes` | the testbench runs with the checks that read inside the block (conflict count, one-cycle core reset), on the RTL |
| `make crossing-bench` | the AHB-Lite register crossing with skewed wires, against fabric resets during a write |
| `make equiv-change` | the fetch-target queue and the credit unit, changed after the RTL freeze, each proven equal to its frozen copy by induction |
| `make equiv-reach` | the issue unit with its pointer select, changed after the RTL freeze, proven equal to its frozen copy over every state reachable from reset (SymbiYosys) |
| `make lockstep-fill` | the fill register, changed after the RTL freeze, run beside its frozen copy on random traffic (a simulation, not a proof) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC |
| `make signoff` | every level from a clean checkout to GDS with its ECO, both whole sign-off runs, the own checks on the routed levels and the hand-off views; not yet run end to end; summed from its steps' own runs (B9, T24, S9, S11) about 11.5 hours, peak 24.1 GB in the top's detailed route (`runs/top_backend.rst`) |
| `make model` | the two Murphi models of the window order and the pipeline |
| `tb/run.sh` | the twelve testbench runs in Verilator, outside signoff |

Each own check has a `-fault` target that must see it fail on a bad input.
`build/` is a link to a scratch folder and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `uop_pkg.sv` holds the sizes |
| `sim/` | behavioural models of the two SRAM macros and the clock gate cell |
| `tb/` | the self-checking testbench, its reference model, the benches of the four-state, scan shift and fill lockstep checks, and in `tb/formal/` the issue unit's equivalence harness |
| `models/` | Murphi models of the window-order protocol and the pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | ORFS configurations and the project's own Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | signoff configurations, the locked limits, the top's bump feed points and the pending list |
| `tests/cases/` | bad inputs on which the own checks must fail |
| `doc/` | specification, interface manual, design review, test plan, models |
| `runs/` | the table of runs, records of the runs that decided something, layout pictures |
