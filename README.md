# Alligator-UOC micro-op cache

The dual-ported micro-op cache of a server core's front end, in ASAP7 at
900 MHz. It holds 4,096 decoded uops in eight banks and delivers up to two
fetch windows (eight uops) per cycle to the uop queue, steered by a next-line
predictor whose pointers live beside each line. The bank partition
`uop_bank` (four 64x256 and two 64x64 SRAM macros, a fill write buffer and
BIST collars) is hardened once and placed eight times in the top `uop_cache`,
whose spine holds the issue loop, the check stage, the crossbars, the
AHB-Lite registers, the memory BIST sequencer and the test access port.

![The placed top, eight banks about the spine (run T4)](runs/uop_cache_placed.png)

The design is not signed off. The bank is routed to GDS and its whole
sign-off run (S1) failed on 30 ps of setup and 1.01 % of IR drop, besides a
testbench fault in gate-level simulation and the control mutants, which have
been fixed and rerun on their own since. The top is placed and
misses setup by 227 ps on the pointer loop and the check stage; its
routing, GDS and sign-off run are open. `signoff/pending` lists every known
miss with its figure.

## Targets and results

Figures at SS rest on the SRAMs' typical-only views, derated by 10 %, and
are estimates. Each names the run (see `runs/runs.rst`) and the commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, bank | 1.111 ns at SS, 5 % OCV | routed, signoff: setup -30.0 ps at `nl_valid`, -13.7 ps at 19 `lk_*` paths; hold +0.7 ps | S1 on B5, 7dd0757 |
| core clock, top | 1.111 ns at SS, 5 % OCV | placed: WNS -226.8 ps, TNS -322 ns (loop and check stage) | T4, aed434e |
| next-line pointer loop | one cycle | flat, placed: -255.6 ps (wires 470 ps against 328) | F4, aed434e |
| throughput | 2 windows per cycle, pair in different banks | 2.000 | testbench run workload, 5a37872 |
| bank conflict | at most 1 window lost | 1.000 | testbench run conflict, 5a37872 |
| redirect latency | at most 6 cycles | 5 | testbench run redirect, 5a37872 |
| partition utilisation | 54 % | 53.99 % at the floorplan, 58 % placed | B4, c8cbbe1 |
| partition outline | 3:2, pins on the spine edge | 160.7 x 107.5 um (1.50:1), all 1,270 pins on one long edge | B4, c8cbbe1 |
| SLVT cells | at most 35 % at each level | bank 14.8 %, top 26.7 % placed | B4, T4 |
| partition size | about 21,000 cells | 16,307 synthesised, 18,307 placed (`FILL_DEPTH` 6) | B4, c8cbbe1 |
| top's own size | about 17,000 cells | 33,655 synthesised, 46,485 placed | T4, aed434e |
| block size | about 185,000 instances | about 164,000 synthesised, 193,000 placed | B4, T4 |
| top outline | about 2.5:1 | 693.8 x 302.9 um (2.29:1) | T4, aed434e |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | signoff mutants, 08147ac |
| mutants, bank | 26 of 30 and 14 of 20 | 27 of 30 and 14 of 20 | signoff mutants on the bank, e14b235 |
| gate-level simulation | every run on both netlists | 96 of 96 pass on the bank's netlists | signoff gatesim on the bank, e14b235 |
| coverage | 90 % of lines and branches | 99.2 % of lines, 95.2 % of branches | signoff coverage, 7dd0757 |
| static IR drop, bank | 0.8 % at full load (its share of 3 %) | 1.01 % VDD, 0.96 % VSS (open) | S1, 7dd0757 |
| bank DRC and LVS | none beyond a stock block's | pass | S1, 7dd0757 |
| bank power | reported beside the limits | 43.0 mW for bank 0 in the full-load run, 39.2 mW of it the macros at the specification's access power (an estimate) | S1, 7dd0757 |
| idle power | at most 15 % of full load | not measured | |
| one-window power | at most 60 % of full load | not measured | |
| flops behind clock gates | at least 95 % | 97.81 % over both placed levels (bank 98.4 %, top 93.6 %) | `make check-gating` on B4 and T3 |
| static IR drop, both levels | at most 3 % per rail | not measured (the top has no routed grid) | |
| top channels | at most 10 um | 9.792 um | T4, aed434e |
| top routing | no overflow | trial global route: 64,533, over the north row (fill bus) | T4, aed434e |
| sign-off | SIGNOFF PASS at both levels | bank: SIGNOFF FAIL (S1); top: not run | S1, 7dd0757 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS at both levels signs the design off. It also uses
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Yosys, Verilator, Icarus Verilog, KLayout and, outside CI, Rumur (Debian
package `rumur`) for the protocol models.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs signoff's lock, design, bench and mutant checks on the top and the
bank's configuration, the bank's flow through placement with its constraint
checks in every mode, `signoff run --early` on the placed bank and the
synthesised top, and the floorplan and scan check (which must also fail on a
copy with a turned macro). It takes about 20 minutes on 8 cores.

| target | what it builds |
|---|---|
| `make bank-place` | the bank from RTL through synthesis, floorplan, macros, taps, grid, scan swap, placement, scan stitch and repair |
| `make bank-views` | the bank's LEF and Liberty for slow, typical and fast, one corner a session |
| `make cache-synth` | the top's synthesis with the bank as a hardened block |
| `make cache-place` | the top's floorplan, grid, scan, placement, stitch, repair and reports |
| `make cache-flat-timing` | both placed levels timed flat, with the loop stage by stage |
| `make check-gating` | the share of flops behind clock gates over both levels |
| `make bank-gds`, `make bank-views-routed` | the bank's clock tree, routing, fill, GDS and routed views |
| `make bank-signoff` | the bank's whole sign-off run |
| `make model` | the two Murphi models of the window order and the pipeline |
| `tb/run.sh` | the twelve testbench runs in Verilator, outside signoff |

`build/` is a link to a scratch folder and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `uop_pkg.sv` holds the sizes |
| `sim/` | behavioural models of the two SRAM macros and the clock gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `models/` | Murphi models of the window-order protocol and the pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | ORFS configurations and the project's own Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | signoff configurations, the locked limits and the pending list |
| `doc/` | specification, interface manual, design review, test plan, models |
| `runs/` | the table of runs, records of the runs that decided something, layout pictures |
