# Alligator-UOC micro-op cache

The dual-ported micro-op cache of a server core's front end, in ASAP7 at
900 MHz. It holds 4,096 decoded uops in eight banks and delivers up to two
fetch windows (eight uops) per cycle to the uop queue, steered by a next-line
predictor whose pointers live beside each line. The bank partition
`uop_bank` (four 64x256 and two 64x64 SRAM macros, a fill write buffer and
BIST collars) is hardened once and placed eight times in the top `uop_cache`,
whose spine holds the issue loop, the check stage, the crossbars, the
AHB-Lite registers, the memory BIST sequencer and the test access port.

![The routed top, eight banks about the spine (run T24)](runs/uop_cache_routed.png)

The design is not signed off: the bank is, the top is not. The RTL was
frozen at 40121d2 and changed four times since, each time for a report's
reason and without changing what the ports see: 0e6e257 (the fetch-target
queue, proven equal by `make equiv-change`), 5c1da21 (the fill register
loads whenever it is free, and the issue unit forms each bank's set in one
AND-OR; `make equiv-reach` proves the issue unit equal over every
reachable state, and `make lockstep-fill` compares the fill register with
its frozen copy on random traffic) and ecec20b (the credit unit counts the
windows in flight as thermometer codes, proven equal by `make
equiv-change`) and bd94afb (the issue unit's select from the banks'
pointers, with the request's yield, in a module of its own kept through
synthesis; `make equiv-reach` proves the unit equal again). The bank is routed to GDS and signed off: its whole
sign-off run, rebuilt from an empty build folder, ends SIGNOFF PASS (S9 on
B9, 586eef1; again S12 on B9 with the RTL of 8933061; S7 on B8 before it).

The top built by `make` with the RTL of 5c1da21 and the flow of 28e7b68
(T24) is routed to GDS, not clean. Its detailed route was written after
eleven passes with 132 markers, 122 of them in one spot of the issue unit
on an M7 strap's via stack column. On extracted parasitics it reads setup
-426.5 ps at SS (TNS -340.0 ns) and hold -12.8 ps at FF. It placed at
-96.6 ps against the placement target of -56 ps and read -425.0 ps at
global route with no overflow. The credit unit's new form (ecec20b) placed
the top at -63.9 ps (T26, scratch; T36 by `make`). With the cell library's
slew limit of 320 ps set on the whole design, so that the banks' input pins
are held to it too (11ec19f), the top places at -48.1 ps (T39 by `make`,
TNS -2.5 ns), and with the select module and a repair margin of 60 ps
(bd94afb) at -48.4 ps with TNS -0.6 ns (T43 by `make`), within the
placement target. The flat pointer loop of both placed levels still
misses, at -184.1 ps (F15). T24 has not been rebuilt on
these, so the clock tree, route and sign-off figures below are still
T24's. Moving the issue unit to the middle of the spine after
global placement (T29, T34), a placement region for it (T32, T33) and a
select module of its own (T30, T35) all placed worse, at -80.7 to -221.0 ps,
and none is kept: the unit's place is held by the register loop with the
fetch-target queue at the west edge as well as by the pointer loop. The
last top with a clean route and a whole sign-off run is
T14 (S8): slack fails (setup -424.4 ps, output setup -280.3 ps, hold
-12.5 ps at FF), electrical fails on slew (879 pins), drc fails on
M5.AUX.3, and clocks is open on port skew (101.3 ps against 55.6) and
clock slew; the other checks pass. Since then the flow renames the bank's
via cells before the GDS merge (the cause of M5.AUX.3), balances the port
registers' clocks, ends every scan chain beside its pin, keeps the north
and south edge strips for the port buffers alone, moves hold buffers from
outside the spine beside their loads and pads the issue unit's cells.
The pointer loop misses by 240 ps in the flat timing of both placed levels
(F8), on wire in the top and the bank's own address mux, and by 377 ps on
both routed levels (T24, B9). The whole sign-off run of T24 (S11, RTL of
ecec20b beside T24's netlist) ended SIGNOFF FAIL after 2 h 37 min: 22
checks pass; slack, electrical (slew), LVS (21 shorts) and drc (two M4
spacing markers) are open on their pending rows; routing fails on the
route's 132 markers and 34 shorts in the issue unit's spot (pending rows
added since), clocks on the port skew (101.6 ps against 55.6, open) and a
stale pending row (removed since), levels because the bank's last whole
run predates the top's RTL changes (the bank's S12 passes since), and
record on figures last recorded from T8 (T24's are recorded since).
Moving the cells out of the marker spots in the ECO stage (T27) made the
router rework about half the die and was stopped; it stays in the stage,
off by default.
`signoff/pending` lists every known miss with its figure and cause.

## Targets and results

Figures at SS rest on the SRAMs' typical-only views, derated by 10 %, and
are estimates. Each names the run (see `runs/runs.rst`) and the commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, bank | 1.111 ns at SS, 5 % OCV | routed, signoff: setup +2.9 ps (`lk_set[3]` to a valid group register), hold +3.1 ps; before the ECO's buffer removal -4.7 ps on 8 of 9,851 endpoints (S4 on B7) | S12 on B9 (8933061), S9 on B9 (586eef1), S7 on B8 (b1cbf46) |
| core clock, top | 1.111 ns at SS, 5 % OCV | T43 (bd94afb, `make`): placed -48.4 ps, TNS -0.6 ns, hold +7.2 ps at FF, 45,968 own cells, 29.5 % SLVT; after the tree -227.3 ps; global route with no overflow, -395.8 ps after repair (fill inputs), TNS -134.5 ns, hold +2.3 ps at FF; not routed. T39 (11ec19f, `make`): placed -48.1 ps, TNS -2.5 ns. T24 (flow of 28e7b68): placed -96.6 ps, TNS -9.5 ns; after the tree -197.0 ps; global route -425.0 ps after repair, TNS -188.4 ns, hold -21.5 ps at FF; routed, extracted: -426.5 ps, TNS -340.0 ns, hold -12.8 ps at FF. T26 (RTL and flow of ecec20b): placed -63.9 ps, TNS -1.5 ns. T21/T22 (flow of 44f0285): placed -91.4 ps, TNS -1.1 ns; after the tree -197.1 ps; global route -582.1 ps after repair (fill inputs), TNS -248.2 ns, hold -18.2 ps at FF. T19 (flow of 3992406): placed -87.9 ps, TNS -9.4 ns; after the tree -240.0 ps; global route -645.8 ps, TNS -283.4 ns, hold +20.0 ps at FF; detailed route stopped at 73 violations. T14: placed -192.1 ps; global route -382.7 ps; routed, extracted: -424.4 ps, TNS -337.4 ns, hold -13.0 ps at FF | T43 (bd94afb, `make`); T39 (11ec19f, `make`); T24 (5c1da21 RTL, 28e7b68); T26 (ecec20b, scratch); T21, T22 (5c1da21 RTL, scratch runs of the 44f0285 flow); T19 (5c1da21 RTL, 3992406 flow); T14 (5c51c9a, e7ac9f6) |
| next-line pointer loop | one cycle | flat, both levels placed (F15, T43 and B9): -184.1 ps, bank 3 into bank 3 (wire and repeaters in the top 446 ps against 328, select 187 against 135, drive into the bank 67 against 25, bank mux 196 against 60); F11 (T38 and B9): -203.1 ps. Flat, both levels placed (F9, T26 and B9): -225.9 ps, bank 3 into bank 3 (wire and repeaters in the top 418 ps against 328, select 245 against 135, bank mux 202 against 60). Flat, both levels routed (T24, B9): -376.9 ps, bank 2 into bank 3, the capturing macro clocked 206 ps before the launching one; func setup -476.1 ps at SS, -165.9 ps at FF, hold -17.8 ps at FF; bist the same (-476.1 ps, -165.9 ps, hold -17.8 ps); shift +46.4 ps at SS, hold -9.0 ps at FF. flat, both levels placed (F8): -240.4 ps, bank 3 into bank 3 (wire and repeaters in the top 443 ps against 328, select 239 against 135, bank mux 201 against 60); the top alone placed -63.9 ps (T26). Before: flat, both levels placed: -233.8 ps, bank 3 into bank 3 (wire and repeaters in the top 426 ps against 328, select 246 against 135, drive into the bank 76 against 25, bank mux 202 against 60); the top alone, placed: -63.3 ps. Flat, both levels routed: -360.6 ps (wire and repeaters 685 ps against 328), worst setup -436.4 ps in the functional mode at SS, hold -23.6 ps at FF on the fill inputs | F15 on B9 and T43 placed (`make cache-flat-timing`, bd94afb); F11 on B9 and T38 placed (scratch); F9 on B9 and T26 placed (RTL and flow of ecec20b, scratch); `make flat-timing` on T24 and B9 routed (every mode); F8 on B9 and T24 placed; F7 on B9 and T19 placed; `make flat-timing` on T14 and B8 routed |
| throughput | 2 windows per cycle, pair in different banks | 2.000 | testbench run workload, signoff bench, 40121d2 |
| bank conflict | at most 1 window lost | 1.000 | testbench run conflict, 40121d2 |
| redirect latency | at most 6 cycles | 5 | testbench run redirect, 40121d2 |
| partition utilisation | 54 % | 53.99 % at the floorplan | B7, d515d46 |
| partition outline | 3:2, pins on the spine edge | die 160.704 x 107.460 um (17,269 um2), core 16,695 um2, 1.50:1, all 1,270 pins on one long edge | B7, d515d46 |
| top outline | about 2.5:1 | die 693.792 x 302.940 um (210,178 um2), 2.29:1 | T7, d515d46 |
| SLVT cells | at most 35 % at each level | bank 11.6 % routed, top 31.1 % placed (T7), 26.3 % placed (T9), 29.2 % placed (T24) | B7, T7, T9, T24 |
| partition size | about 21,000 cells | 16,301 synthesised, 24,563 routed (`FILL_DEPTH` 6) | B8, b1cbf46 |
| top's own size | about 17,000 cells | 32,105 synthesised, 43,492 placed | T7, 40121d2 |
| block size | about 185,000 instances | about 162,500 synthesised, about 196,500 with the top placed and the banks routed | B7, T7 |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20. The two survivors change no port: the AHB-Lite read data's clock gate enable held at 1 only reloads `hrdata` in cycles where AHB-Lite leaves it undefined, and the acknowledge synchroniser's first stage without its reset could only pass a stale acknowledge with a core clock slower than about 1.67 ns (a sweep of fabric resets in a scratch bench found none at 1.111 ns) | signoff mutants and coverage on 87f8d65 (`build/signoff/func_87f8d65`); again 28 of 30 and 20 of 20 with the same two survivors on c7540ef (CI on a clean clone), after a survivor in the pointer select of bd94afb (the yield compare of one source and one target bank) got a test in the stream run; and on ecec20b, after the credit phase of the stream run caught a survivor in the new credit unit (CI run on a clean clone) |
| mutants, bank | 26 of 30 and 14 of 20 | 27 of 30 and 14 of 20 | S7, b1cbf46 |
| gate-level simulation | every run on both netlists | 24 of 24 on the bank's synthesised and routed netlists, and 24 of 24 on the top's | S4, d515d46; S5 on T8 |
| coverage | 90 % of lines and branches | 99.2 % of lines, 95.2 % of branches | signoff coverage on 87f8d65 |
| static IR drop, bank | 0.8 % at full load (its share of 3 %) | 0.545 % (3.8 mV), an estimate | S7, b1cbf46 |
| bank DRC, LVS, routing | none beyond a stock block's | pass | S7, b1cbf46 |
| bank power | reported beside the limits | 43.0 mW for bank 0 in the full-load run (S7), 39.2 mW of it the macros at the specification's access power (S4); estimates | S7, b1cbf46; S4, d515d46 |
| flops behind clock gates | at least 95 % | 97.75 % over both placed levels (bank 98.4 %, top 91.9 %) | `make check-gating` on B7 and T7 |
| top channels | at most 10 um | 9.792 um | T7 |
| top routing | no overflow, clean detailed route | T27 (the ECO stage's move of 742 cells out of T24's five marker spots): the incremental global route had not ended after 50 minutes; on the stored guides the detailed route's first pass reached 26,458 markers at 90 %, reworking about half the die, and was stopped. T24: global route no overflow (2,195,934 um); detailed route written after eleven passes in 3 h 13 min on twelve threads (peak 24.1 GB) with 132 markers, 122 of them in one spot of the issue unit on an M7 strap via column; 2,104,382 um. T14: global route no overflow (2,214,260 um), detailed route 0 violations after nine passes in 2 h 51 min on twelve threads (peak 23.8 GB), 2,112,156 um. T8: global route no overflow (2,223,839 um); detailed route: 2 spacing markers left at the `hclk` pin on M7, after 64 iterations in 2 h 45 min (peak 34.3 GB). T9: global route no overflow after 24 extra iterations (2,260,800 um, 39 min), 135 short nets detoured to three times their span; detailed route stopped in its twelfth pass (722 violations after eleven) once the grid changed. T10 (split V6 cuts): global route no overflow, setup -552.9 ps after repair; detailed route 76,568, 35,898 and 31,847 violations after three passes (2 h 18 min), stopped. Trials at global route: M7 opened over the banks (T11, -1,822.5 ps), density 0.35 (T12a, 2,170,755 um in 27.7 min, -682.1 ps), critical-net mode (T13, no route changed) | T27 (c47ac74 on T24); T24 (28e7b68); T14 (5c51c9a, e7ac9f6); T8; T9; T10 to T13 (01845e4) |
| scan chains | 16 core chains within 10 %, one fabric chain | bank 2,136 and 2,137 flops; top 2,369 to 2,371 (1.001), fabric 53; every chain shifts as traced on the routed top T24 with eight copies of B9 (3,824 s in Icarus), as on T14 with B8; T19 ends each core chain 13.8 to 41.5 um from its pin | `make scan-shift` on T24 and B9 routed, on T14 and B8 (and on T8 and B7); T19 stitch log |
| four-state after reset | no unknown control output, also with `tck` stopped | pass on the routed top T24 with the routed bank B9. Before: pass on the RTL and on the routed top with the routed bank | `make four-state-netlist` on T24 and B9; `make four-state`, 40121d2; `make four-state-netlist` on T14 and B8 (and on T8 and B7) |
| idle power | at most 15 % of full load (standard cells) | 8.6 % (5.37 of 62.38 mW) on T24 and B9, an estimate. Before: 8.5 % (5.30 of 62.59 mW), an estimate | `make power-ratios` on T24 and B9 routed; `make power-ratios` on T14 and B8 routed |
| one-window power | at most 60 % of full load (standard cells) | 43.4 % (27.06 mW) on T24 and B9; total with macros 46.1 mW against 109.9 mW at full load (estimates). Before: 43.6 % (27.30 mW); total with macros 46.3 mW against 110.1 mW at full load (estimates) | `make power-ratios` on T24 and B9 routed; `make power-ratios` on T14 and B8 routed |
| static IR drop, both levels | at most 3 % per rail at 1.25 times full load | 2.083 % combined (top 1.121 % on T14's grid, bank 0.545 %), estimates on the SRAMs' typical-only power; T8's grid read 5.989 % | `make ir-combined` on S7 (bank) and a sign-off ir run of its own on T14 (`build/signoff/t14_ir`), 0e6e257 |
| sign-off | SIGNOFF PASS at both levels | Top: S11 on T24 (routed with 132 markers), whole, 2 h 37 min on 12 jobs: SIGNOFF FAIL. Pass: lock, size, structure, design, equiv, bench, coverage, gatesim, rtl, mutants, crossings, power, grid, placement, macros, ir, parasitics, corners, exceptions, constrained, sdc, goals. Open: slack (setup -426.5 ps at SS, hold -17.8 ps at FF), electrical (975 slew pins at SS), LVS (21 shorts), drc (2 M4.S.2). Fail: routing (132 rule markers, 34 shorts, pending rows added since), clocks (port skew 101.6 ps, open; a stale row, removed since), levels (the bank's run predates the top's RTL changes; S12 passes since), record (figures of T8; T24's recorded since by S11r). S10 on T24 had not ended. Before: bank: SIGNOFF PASS (S9 on B9, rebuilt from an empty build folder, about 30 minutes at 3 jobs; S7 on B8 before it). Top: S8 on T14 (about two hours at 10 jobs, its last five checks not ended): slack, electrical (slew) and drc (M5.AUX.3, since traced to the GDS merge) fail, clocks is open on port skew and clock slew; lock, size, design, structure, bench, coverage, mutants, gatesim, equiv, rtl, crossings, LVS, grid, placement, parasitics, corners, macros, power, exceptions, constrained, sdc and ir pass. A drc run of its own on T14's GDS streamed with the renamed via cells found no M5.AUX.3 item in 69 of 434 windows (stopped for time) | S11 on T24 (5e6fe6c, `build/signoff/cache_full`); S9 on B9 (586eef1); S8 on T14 (31dbebe); `build/signoff/t14_drc` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS at both levels signs the design off. It also uses
OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout, Tcl with tcllib,
Python 3 and, outside CI, Rumur (Debian package `rumur`) for the protocol
models and SymbiYosys with ABC for `make equiv-reach`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs signoff's lock, design, bench, mutant and coverage checks on the
top and the bench checks on the bank's configuration, the bank's flow
through placement with its constraint checks in every mode, `signoff run
--early` on the placed bank and the synthesised top, the floorplan and scan
check (which must also fail on a copy with a turned macro), the four-state
simulation on the RTL, the register crossing bench, and the fault cases of
the four-state, combined IR and SLVT share checks. It takes about 20 minutes on 8 cores.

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
