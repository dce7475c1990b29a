Runs
====

Each row is one run of the flow from a committed or stated state of the
repository. Placement runs time the design at SS with ideal clocks, wires
estimated from placement, the 5 % derates and the 35 ps uncertainty; the
SRAM figures rest on typical-only views and are estimates. Routed runs are
timed with propagated clocks on parasitics extracted from the routed
database, and give the global router's overflow and the detailed router's
DRC count.

===== ========= ============================= ============ ========= ========== ========= ======== ===== ====== ======
run   level     source                        stage        WNS (ps)  TNS (ps)   hold (ps) overflow DRC   cells  area
                                                                                                                (um2)
===== ========= ============================= ============ ========= ========== ========= ======== ===== ====== ======
B1    uop_bank  a488954, FILL_DEPTH 4         placed       -164.5    -3,364.3   -7.7      n/a      n/a   14,845 2,247.5
B2    uop_bank  879f65c, FILL_DEPTH 4         placed       -70.3     -340.4     -6.8      n/a      n/a   15,027 2,293.0
B3    uop_bank  cd316c6 with FILL_DEPTH 6     placed       -72.6     -406.7     +1.0      n/a      n/a   18,255 2,857.6
B4    uop_bank  c8cbbe1                       placed       -24.8     -307.7     -6.5      n/a      n/a   18,307 2,869.5
B5    uop_bank  8314688 with the back end     routed       -30.5     -202.2     -20.6     0        0     23,175 3,328.4
T1    uop_cache 5a37872, earlier bank views   placed       -245      -234,000   n/a       stopped  n/a   n/a    n/a
T2    uop_cache 5a37872, earlier bank views   placed       -397      -306,000   n/a       stopped  n/a   n/a    n/a
T3    uop_cache 5a37872, earlier bank views   placed       -392      -305,000   +5.4      not run  n/a   44,840 5,984
T4    uop_cache aed434e                       placed       -226.8    -322,273   +5.5      64,533   n/a   46,485 6,122.7
F4    both      aed434e, B4 and T4            placed, flat -319.0    -454,316   +5.5      n/a      n/a   n/a    n/a
B6    uop_bank  cca991c                       routed       -14.3     -23.8      -1.5      0        0     22,837 3,303.2
B7    uop_bank  d515d46                       routed       -4.1      -19.2      +3.0      0        0     24,568 3,429.6
T5    uop_cache b23ea92 RTL, d377dbb flow     placed       -226.8    -322,273   +5.5      64,533   n/a   46,485 6,122.7
T6    uop_cache 40121d2, B6's first views     placed       -194.8    -48,044    +6.6      63,618   n/a   43,270 5,425.0
T7    uop_cache d515d46, on B7                placed       -124.2    -4,432     +6.6      63,978   n/a   43,492 5,487.6
T7    uop_cache d515d46, on B7                clock tree   -260.4    -45,145    +9.9      n/a      n/a   n/a    n/a
T7    uop_cache d515d46, on B7                global route -498.9    n/a        -145.3    0        n/a   n/a    n/a
F5    both      d515d46, B7 and T7            placed, flat -295.4    -121,425   +6.0      n/a      n/a   n/a    n/a
T8    uop_cache T7 placed, bank clocks        clock tree   -211.9    -40,897    +10.1     n/a      n/a   n/a    n/a
T8    uop_cache T7 placed, bank clocks        global route -549.9    -477,754   -141.9    0        n/a   n/a    n/a
T8    uop_cache T7 placed, bank clocks        routed       -551.3    -632,037   -126.5    0        2     57,438 7,180.1
T9    uop_cache 79aec03, on B7                placed       -192.1    -97,467    n/a       n/a      n/a   43,173 5,379.7
T9    uop_cache 79aec03, on B7                clock tree   -216.5    -114,050   +10.0     n/a      n/a   48,506 6,539.4
T9    uop_cache 79aec03, on B7                global route -1,282.5  -581,860   +0.7      0        n/a   50,293 6,767.9
T10   uop_cache 01845e4, on B7, scratch       global route -552.9    -408,451   -9.5      0        n/a   50,402 6,781.5
T11   uop_cache T10's tree, M8 as top layer   global route -1,822.5  -723,004   -15.8     0        n/a   n/a    n/a
T12a  uop_cache 01845e4, density 0.35         placed       -158.9    -3,121     n/a       n/a      n/a   44,052 5,571.2
T12a  uop_cache 01845e4, density 0.35         clock tree   -263.2    -115,489   +10.0     n/a      n/a   49,190 6,675.8
T12a  uop_cache 01845e4, density 0.35         global route -682.1    -522,318   +8.9      0        n/a   52,057 6,971.2
B8    uop_bank  5c51c9a, clean build          routed       -4.1      -19.2      +3.0      0        0     24,568 3,429.6
B8    uop_bank  b1cbf46, ECO buffer removal   routed, ECO  +3.0      0.0        +3.0      0        0     24,563 3,428.7
T14   uop_cache 5c51c9a, on B8 before its ECO placed       -192.1    -97,467    n/a       n/a      n/a   43,173 n/a
T14   uop_cache 5c51c9a, on B8 before its ECO clock tree   -216.5    -114,050   n/a       n/a      n/a   n/a    n/a
T14   uop_cache 5c51c9a, on B8 before its ECO global route -382.7    -260,188   -15.1     0        n/a   50,951 n/a
T14   uop_cache 5c51c9a, on B8 before its ECO routed       -424.4    -337,367   -13.0     0        0     50,951 6,828.4
T15   uop_cache 0e6e257, 49614d1, on B8       placed       -103.6    -53,962    +4.0      n/a      n/a   n/a    n/a
T15   uop_cache 0e6e257, 49614d1, on B8       clock tree   -213.6    -104,380   +10.0     n/a      n/a   n/a    n/a
T15a  uop_cache T15's tree                    global route -501.9    -330,692   -16.5     0        n/a   n/a    n/a
T15b  uop_cache T15's tree, 02bd738           global route -501.9    -330,692   -16.5     0        n/a   n/a    n/a
T16   uop_cache T15 stitched, edge buffers    global route -531.1    -534,429   -29.3     0        n/a   n/a    n/a
F6    both      B8 and T15 placed             placed, flat -310.8    n/a        +23.1     n/a      n/a   n/a    n/a
B9    uop_bank  586eef1, new machine          routed, ECO  +3.0      0.0        +3.0      0        0     n/a    3,428.7
T17   uop_cache 586eef1, new flow, on B9      placed       -103.6    -38,284    +4.0      n/a      n/a   n/a    n/a
T17   uop_cache 586eef1, new flow, on B9      clock tree   -213.7    -97,178    +10.0     n/a      n/a   n/a    n/a
T17   uop_cache 586eef1, new flow, on B9      global route -519.7    -305,067   +34.8     0        n/a   n/a    n/a
T18   uop_cache 5c1da21 RTL, scratch          placed       -87.9     -8,113     +3.8      n/a      n/a   n/a    n/a
T18b  uop_cache T18, credit thresholds        placed       -350.3    -68,036    +3.5      n/a      n/a   n/a    n/a
T17b  uop_cache T17's tree, moves by name     global route -497.7    -308,739   +12.9     0        n/a   n/a    n/a
T19   uop_cache 5c1da21 RTL, 3992406 flow     placed       -87.9     -9,410     +3.7      n/a      n/a   n/a    n/a
T19   uop_cache 5c1da21 RTL, 3992406 flow     clock tree   -240.0    -57,546    +9.3      n/a      n/a   n/a    n/a
T19   uop_cache 5c1da21 RTL, 3992406 flow     global route -645.8    -283,351   +20.0     0        n/a   n/a    n/a
T19b  uop_cache T19's tree, all but spine     global route -956.9    -284,491   +20.0     0        n/a   n/a    n/a
T20   uop_cache T19 scanned, strips blocked   placed       -91.7     -1,040     +7.4      n/a      n/a   n/a    n/a
F7    both      B9 and T19 placed             placed, flat -281.6    n/a        +3.7      n/a      n/a   n/a    n/a
T19   uop_cache 5c1da21 RTL, 3992406 flow     routed       n/a       n/a        n/a       0        73    n/a    n/a
T21   uop_cache T19 scanned, strips kept      placed       -91.4     -1,106     +7.4      n/a      n/a   n/a    n/a
T21   uop_cache T19 scanned, strips kept      clock tree   -197.1    -24,987    +10.0     n/a      n/a   n/a    n/a
T21   uop_cache T19 scanned, strips kept      global route -626.2    -251,068   -18.2     0        n/a   n/a    n/a
T22   uop_cache T21's tree, 44f0285 move      global route -582.1    -248,171   -18.2     0        n/a   n/a    n/a
T23   uop_cache T21 stitched, fill buffers    placed       -92.1     -1,434     n/a       n/a      n/a   n/a    n/a
T23   uop_cache T21 stitched, fill buffers    clock tree   -194.6    -24,578    +10.0     n/a      n/a   n/a    n/a
T23   uop_cache T21 stitched, fill buffers    global route -858.7    -150,537   -46.0     0        n/a   n/a    n/a
T24   uop_cache 5c1da21 RTL, 28e7b68 flow     placed       -96.6     -9,464     +7.6      n/a      n/a   43,987 5,533.5
F8    both      B9 and T24 placed             placed, flat -276.3    -121,331   +9.7      n/a      n/a   n/a    n/a
T24   uop_cache 5c1da21 RTL, 28e7b68 flow     clock tree   -197.0    -36,913    +9.8      n/a      n/a   n/a    n/a
T24   uop_cache 5c1da21 RTL, 28e7b68 flow     global route -425.0    -188,384   -21.5     0        n/a   n/a    n/a
T24   uop_cache 5c1da21 RTL, 28e7b68 flow     routed       -426.5    -340,030   -12.8     0        132   52,436 7,030.1
T25   uop_cache ecec20b RTL, 6b3c911 flow     placed       -64.8     -2,658     +7.7      n/a      n/a   42,886 5,410.2
T26   uop_cache ecec20b RTL and flow          placed       -63.9     -1,525     +7.7      n/a      n/a   42,899 5,415.5
T27   uop_cache T24 routed, marker spots      ECO route    n/a       n/a        n/a       n/a      n/a   52,436 n/a
T28   uop_cache ecec20b, via column blocks    placed       -90.4     -1,186     n/a       n/a      n/a   n/a    n/a
T29   uop_cache ecec20b, issue unit moved     placed       -137.0    -18,912    +7.7      n/a      n/a   n/a    n/a
T30   uop_cache ecec20b with a select module  placed       -134.3    -21,875    +6.1      n/a      n/a   n/a    n/a
T31   uop_cache T30, net weight 5             placed       -134.3    -21,875    +6.1      n/a      n/a   n/a    n/a
T32   uop_cache ecec20b, region without group global       -578.5    -483,984   n/a       n/a      n/a   n/a    n/a
T33   uop_cache ecec20b, region with group    global       stopped   n/a        n/a       n/a      n/a   n/a    n/a
T34   uop_cache T29, incremental pass         placed       -221.0    -146,038   -12.6     n/a      n/a   n/a    n/a
T35   uop_cache ecec20b, pointer select       placed       -80.7     -7,102     +7.1      n/a      n/a   n/a    n/a
F9    both      B9 and T26 placed             placed, flat -297.8    -113,577   +33.1     n/a      n/a   n/a    n/a
B10   uop_bank  B9's flow, lookup 850 ps      placed       -43.5     -1,104     +0.7      n/a      n/a   n/a    n/a
T36   uop_cache 680ee88, new machine          placed       -63.9     -1,525     +7.7      n/a      n/a   42,899 5,415.5
F10   both      B9 and T36 placed             placed, flat -297.8    -113,577   +33.1     n/a      n/a   n/a    n/a
T37   uop_cache T36, 320 ps, loop pins 80 ps  placed       -68.2     -844       +8.0      n/a      n/a   46,118 5,761.6
F12   both      B9 and T37 placed             placed, flat -217.9    -108,460   +32.7     n/a      n/a   n/a    n/a
T38   uop_cache T36, slew limit 320 ps        placed       -48.1     -2,538     +8.6      n/a      n/a   45,916 5,720.4
F11   both      B9 and T38 placed             placed, flat -212.2    -119,380   +32.7     n/a      n/a   n/a    n/a
T39   uop_cache 11ec19f, make                 placed       -48.1     -2,538     +8.6      n/a      n/a   45,916 5,720.4
T40   uop_cache T38, setup margin 60 ps       placed       -48.1     -2,207     +8.6      n/a      n/a   45,914 5,720.4
B11   uop_bank  valid bits after the edge     placed       -119.2    -2,897     +6.6      n/a      n/a   17,746 2,813.4
T41   uop_cache T39 with a select module      placed       -62.2     -710       +7.2      n/a      n/a   45,966 5,788.3
F13   both      B9 and T41 placed             placed, flat -198.8    -90,305    +32.0     n/a      n/a   n/a    n/a
T42   uop_cache T41, repair margin 60 ps      placed       -48.4     -578       +7.2      n/a      n/a   45,968 5,791.7
F14   both      B9 and T42 placed             placed, flat -184.1    -78,327    +32.0     n/a      n/a   n/a    n/a
T43   uop_cache bd94afb, make                 placed       -48.4     -578       +7.2      n/a      n/a   45,968 5,791.7
F15   both      B9 and T43 placed             placed, flat -184.1    -78,327    +32.0     n/a      n/a   n/a    n/a
T44   uop_cache T41, copy of redirect_first   placed       -184.2    -18,678    +7.3      n/a      n/a   45,751 5,759.9
T45   uop_cache T43, loop pins 80 ps          placed       -64.1     -1,103     +7.2      n/a      n/a   46,024 5,803.3
F16   both      B9 and T45 placed             placed, flat -184.8    -73,958    +32.0     n/a      n/a   n/a    n/a
B12   uop_bank  lookup 830 ps, slew 80 ps     placed       -24.1     -539       +2.2      n/a      n/a   18,281 2,866.6
T46   uop_cache T43, select moved 75 um east  placed       -94.9     -4,837     +7.2      n/a      n/a   46,066 5,822.6
F17   both      B9 and T46 placed             placed, flat -241.2    -125,256   +32.0     n/a      n/a   n/a    n/a
T43   uop_cache bd94afb, make                 clock tree   -227.3    -27,579    +9.7      n/a      n/a   n/a    n/a
T43   uop_cache bd94afb, make                 global route -395.8    -134,542   +2.3      0        n/a   n/a    n/a
B13   uop_bank  1284458, new machine          routed, ECO  +3.0      0.0        +3.0      0        0     24,563 n/a
T47   uop_cache 1284458, make, on B13         placed       -86.9     -3,101     +8.0      n/a      n/a   46,387 5,854.1
F18   both      B13 and T47 placed            placed, flat -198.2    n/a        n/a       n/a      n/a   n/a    n/a
T47   uop_cache 1284458, make, on B13         clock tree   -233.9    -33,108    +9.9      n/a      n/a   n/a    n/a
T47   uop_cache 1284458, make, on B13         global route -448.0    -135,582   -9.0      0        n/a   n/a    n/a
T47   uop_cache 1284458, make, on B13         routed       -511.6    -235,954   -10.6     0        64    53,701 n/a
F19   both      B13 and T47 routed            routed, flat -450.5    -672,162   -26.6     n/a      n/a   n/a    n/a
T48   uop_cache T47, ECO repair (scratch)     ECO route    n/a       n/a        n/a       0        n/a   n/a    n/a
T49   uop_cache T48 with neighbours rerouted  routed, ECO  -1,645.4  -444,866   -4.3      0        0     55,190 6,919.0
B14   uop_bank  1284458, new machine          routed, ECO  +3.0      0.0        +3.0      0        0     24,563 n/a
T50   uop_cache 2c84a23, make, on B14         placed       -86.9     -3,101     n/a       n/a      n/a   n/a    n/a
T50   uop_cache 2c84a23, make, on B14         clock tree   -233.9    -33,108    +9.9      n/a      n/a   n/a    n/a
T50   uop_cache 2c84a23, make, on B14         global route -444.6    -139,638   -1.6      0        n/a   n/a    n/a
T50   uop_cache 2c84a23, make, on B14         routed       -451.3    -223,350   -17.1     0        2     53,379 6,649.8
F20   both      B14 and T50 routed            routed, flat -471.3    -709,170   -44.5     n/a      n/a   n/a    n/a
===== ========= ============================= ============ ========= ========== ========= ======== ===== ====== ======

Cells and area count placed standard cells without the macros, taps and
end caps; for the top, its own cells without the banks. T1 to T3 were timed
on bank views written before B4 and with a draft of the top's SDC that
matched the committed one in clocks, derates and port budgets but not in
the crossings and scan ports, so they are not comparable with T4. The
overflow of T4 is that of a trial global route that is not kept. F4 is the
flat timing of both placed netlists with placement parasitics at SS. Hold
is at FF, with ideal clocks and before repair in the placed runs, and from
the minimum input delay of 0 on the lookup inputs in B5. B5's cell count
also leaves out fill. The flow scripts of B1 to B3 are those committed in
497b027. S1 is the whole sign-off run of the bank on B5's layout.

B6 and B7 are routed from the placed bank of B4, rebuilt to the same
figures, with the metadata macros' own grid straps, the loop registers on
earlier clock taps and the ECO stage; their hold is that of the final
report at FF. T5 repeats T4 on the same RTL with the flow of d377dbb. T6
and T7 carry the check stage's compare ahead of the crossbar (40121d2). The
overflow of T5 to T7 is that of a 5-iteration trial route; the flow's own
global route of T7 ran 50 iterations and found none. T7's global-route row
is before repair; its hold repair found 1,727 endpoints, was still running
at the end of the session and was not kept. F5 is the flat timing of B7's
and T7's placed netlists at SS, with hold at FF. T8 is T7's placed top
taken through the clock tree with the banks' pins balanced, a global route
whose hold repair reads the router's parasitics back as SPEF, the detailed
route and the finishing stage; its routed row is from the finishing stage's
report on extracted parasitics, with hold at FF, the detailed router's
marker count, and cells and area of the top's own standard cells. S2 to S4
are whole sign-off runs of the bank: S2 on B6 with the ECO database that
had lost the router's patches, S3 and S4 on B7, S4 after the pending list
and the record were brought up to date (SIGNOFF OPEN, setup -4.7 ps). S5 is
the first whole sign-off run of the top, on T8 (``runs/top_backend.rst``).
T9 rebuilds the top from its grid stage on T7's floorplan with the flow of
79aec03: a new grid, clock wires cut at 60 um, the cells' slew limit on the
banks' inputs and slew repair on the router's parasitics; its global-route
row is after repair, with hold at FF. Its placed row has no hold figure,
since the placed report stage was not run. T10 is the flow of 01845e4
(the grid's V6 cuts split alone) taken from the grid stage to global route
in a scratch folder; its placement and tree equal T9's. T11 is a trial,
not kept, of T10's tree through a global route that was given M8 as its
top layer with M8 blocked over the whole die, so that M7 is open over the
banks (``runs/top_backend.rst``). T12a is the flow of 01845e4 from the
scan stage with a placement density of 0.35 in place of 0.60, in a scratch
folder on three threads. T13a and T13b repeat the global route stage on
T10's and T12a's trees with the router's critical-net mode; their routes
and slacks equal T10's and T12a's, so they have no rows.
B8 is the bank rebuilt from an empty build folder with the flow of 5c51c9a;
its routed row repeats B7's, and its ECO row is after the ECO stage of
b1cbf46 removed five buffers (``runs/bank_closure.rst``). S6 and S7 are
the whole sign-off runs on B8 after its ECO, S6 with the pending setup row
still in place. T14 is the top built from synthesis on B8's views written
before the bank's ECO, with the flow of 5c51c9a (two-cut via stacks in the
grid, setup repair at global route) and its detailed route on twelve
threads (e7ac9f6); its placement and tree repeat T9's, and its global-route
row is after repair, with hold at FF. T14b is the same flow at a placement
density of 0.35 in a scratch folder, lost with its machine before its
repair ended (``runs/top_backend.rst``); it has no row.
T15 is the top built from synthesis on B8's views after its ECO, with the
fetch-target queue's late select (0e6e257) and the port registers' clock
balancing (49614d1); its placed row is from ``make cache-place`` on the
same placement. T15a and T15b are its global route stage before and after
02bd738 (slew repaired again after hold), with equal results; T15a's
detailed route was stopped at its start. T16 is a trial from T15's
stitched placement with the edge ports' buffers moved to the spine's edges,
in a scratch folder on three threads, its global route run again from a
frozen copy of the stage's script after the first run stopped on an edit;
the change was not kept (``runs/top_backend.rst``). F6 is the flat timing of B8's and T15's placed
netlists at SS, with hold at SS (``make cache-flat-timing``; the script
stopped on the ideal clock's capture pin line, which has no delay column,
until it took the ideal network delay there).
B9 is the bank rebuilt from an empty build folder on a new machine with the
flow of 586eef1; it repeats B8 after its ECO, and S9 is its whole sign-off
run (SIGNOFF PASS). T17 is the top rebuilt on B9 with the RTL of 586eef1,
the stitch stage's chain ends at the slice's flop nearest the pin, and the
global route stage moving its new hold buffers out of the edge strips.
T17b repeats T17's global route stage from its tree with the move taking
every hold buffer by name (scratch folder, eight threads). T18 is a trial
placement of the RTL of 5c1da21 in a scratch worktree, T18b the same with
registered credit thresholds, not kept. T19 is the top built by ``make``
from synthesis on B9 with the RTL of 5c1da21 and the flow of 3992406, and
F7 the flat timing of B9's and T19's placed netlists. T19b repeats T19's
global route stage from its tree with the hold-buffer move taking every
hold buffer outside the spine (scratch folder, eight threads), not kept.
T20 is a placement trial from T19's scan stage with the edge strips
blocked during global placement (scratch folder, four threads), not taken
further. T19's routed row is its detailed route, stopped in the thirteenth
pass with 73 violations and not written. T21 carries T20's blockages into
the repair stage and moves the cells left in the strips into the spine
(scratch folder, three threads); T22 repeats its global route with the
hold-buffer move of 44f0285 (the flow's since). T23 places the fill
inputs' buffers at the spine's north edge (scratch folder), not kept.
T24 is the top built by ``make`` with the flow of 28e7b68 (the issue unit's
cells padded, the port buffers legalised, the detailed route ended after
its eleventh pass) from the global placement stage on T19's floorplan, RTL
of 5c1da21; its routed row is the finishing stage's report on extracted
parasitics, with the detailed router's marker count and the top's own
standard cells. F8 is the flat timing of B9's and T24's placed netlists,
with hold at FF. T25 places the credit unit's thermometer form (RTL of
ecec20b) with the flow of 6b3c911 and T26 with that of ecec20b, both from
synthesis in scratch folders on three threads. T27 is the ECO stage's move
of the cells out of T24's marker spots (c47ac74, ``ECO_MARKER_SPOTS = 1``),
stopped in the router's first pass. T28 is ``make`` with
``CACHE=build/cache_t28`` on T26's synthesis and floorplan with the issue
unit's supply via columns blocked before legalisation (not committed); its
repair stage stopped on the placement check, and its row is that stage's
report before the check.
T29 to T35 are placement trials in scratch folders on four threads from
T26's synthesis and floorplan, none kept: the issue unit moved to the
middle of the loop pins after global placement (T29), the lookups' select
in a module of its own kept through synthesis (T30, not committed; T31 the
same with a placer option that changed nothing), a placement region for
the issue unit that the placer ignored (T32, its row the global placement's
report) or stopped on (T33), and T29's move followed by an incremental
global placement (T34), and a select module for the banks' pointers
alone (T35, not committed). F9 is the flat timing of B9's and T26's placed
netlists. B10 is a scratch bank placed with the ``lk_`` input budget at 850
ps, not kept.
T36 is ``make`` from an empty build folder on a new machine with the RTL
and flow of 680ee88, on B9 rebuilt the same way, and reproduces T26; F10
is its flat timing. T37, T38 and T40 are scratch placements from T36's
floorplan on four threads with a slew limit added to the top's
constraints (T37 also 80 ps on the ``lk_`` pins through a scratch copy of
the bank's views, T40 also a 60 ps setup margin in the repair), and F11
and F12 the flat timing of T38 and T37. T39 is ``make`` with T38's limit
committed. B11 is a scratch bank with the line valid bits read after the
edge and the ``lk_`` budget at 880 ps, not kept.
T41, T42 and T44 are scratch runs on four threads with the pointer select
in a module of its own, from synthesis (T41, T44) or from T41's stitched
placement (T42, repair margin 60 ps); T44 adds a copy of
``redirect_first`` beside the credit unit, not kept. F13 and F14 are their
flat timing. T43 is ``make`` on bd94afb and F15 its flat timing.
T45 is T43's repair again with an 80 ps limit on the ``lk_`` pins, F16
its flat timing, and B12 a scratch bank with the ``lk_`` budget at 830 ps
and an 80 ps input transition on the loop's pins; none is kept.
T46 is T43's flow with the select module moved 75 um east after global
placement (scratch), F17 its flat timing; not kept.
B13 is the bank rebuilt by ``make`` from an empty build folder on a new
machine with the RTL of 1284458, whose bank files equal B9's; it repeats
B9. T47 is the top built by ``make`` on B13's views with the RTL of 1284458
(the mended defects, ``runs/defect_mends.rst``) and the flow of bd94afb,
and F18 the flat timing of both placed levels. T47's placement misses the
placement target by 31 ps on a path that the mends did not touch (bank 3's
``rsp_hit`` through the issue unit's early terms into its own ``lk_set``),
where T43 read -48.4 ps; its tree and global route are within 7 and 53 ps of
T43's, the global route's worst paths again on the fill inputs. Its
routed row is the finishing stage's report on extracted parasitics, with
the cells of the final netlist (``make slvt-share``). F19 is ``make
flat-timing`` on the routed T47 and B13, func at SS with hold at FF. T48
and T49 are the ECO stage's repair of slew and hold on T47's extracted
parasitics in a scratch folder; T48's route stopped on DRT-1231 in its
third pass, and T49's was clean but its rerouted nets took detours, so
neither is kept (``runs/top_backend.rst``).
B14 is the bank rebuilt by ``make`` from an empty build folder on another
new machine with the RTL of 1284458; it repeats B13 in slack, cells and
area. T50 is ``make`` on B14 with the flow of 2c84a23, whose global route
removes the rail stacks under the densest pins; its placement and clock
tree repeat T47's, since no stage before the global route changed. Its
routed row is the finishing stage's report on extracted parasitics
(``runs/top_backend.rst``). F20 is ``make flat-timing`` on the routed T50
and B14, func at SS with hold at FF; its pointer loop reads -327.3 ps.
Hold in the placed
rows of T17 to T19 is at FF with ideal clocks; in the global-route rows it
is at FF after repair (``runs/top_backend.rst``).
G10 and G11 are signoff's grid, ir, power and drc checks on T10's
global-route database with fill and GDS, without and with the via stacks'
M6 pieces merged; they have no rows, being no flow runs
(``runs/top_backend.rst``).

Records: `Bank pointer-loop outputs <bank_loop_outputs.rst>`_ (B1 to B4),
`Fill buffer depth <fill_depth.rst>`_ (B2, B3), `Top placement and the
flat loop <top_placement.rst>`_ (T1 to T4, F4), `Bank clock tree and
routing <bank_backend.rst>`_ (B5), `Bank sign-off run <bank_signoff.rst>`_
(S1), `Bank grid, loop outputs and the ECO stage <bank_closure.rst>`_
(B6 to B8, S2 to S7), `Top routing and back end <top_backend.rst>`_ (T5 to
T35, F8, F9, B10, S10, S11, T48 to T50, B14, F20, S16 to S20), `Slew limit at the bank pins
<top_slew.rst>`_ (T36 to T46, F10 to F17, B11, B12), `Six RTL defects after the
freeze <defect_mends.rst>`_ (B13, T47, F18, F19, S13, S14).
