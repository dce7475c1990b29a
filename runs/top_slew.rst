Slew limit at the bank pins and the pointer select
==================================================

T36 is the top rebuilt by ``make`` on a new machine from an empty build
folder, with the RTL and flow of 680ee88 on the bank rebuilt the same way
(B9's flow, routed views). It reproduces T26 to the digit: placed at
-63.9 ps, TNS -1.5 ns, hold +7.7 ps at FF, 42,899 own cells, 30.2 % SLVT.
F10, its flat timing with the placed bank, reproduces F9 (-297.8 ps).

Cause
-----

The worst paths of T36 were read through the issue unit into the banks'
``lk_`` pins. Two of the three worst ended in a long wire that no repair
had buffered, the worst into bank 7::

     1   20.7   16.9   33.9  770.1 v place9418/Y (BUFx12f_ASAP7_75t_SL)
     1   47.1   24.2   71.8  841.9 v place9417/Y (BUFx16f_ASAP7_75t_SL)
               439.0  145.3  987.2 v u_bank7/lk_set[3] (uop_bank)
                              -58.2   slack (VIOLATED)

The buffer stands at (420, 136) um and the pin at (601, 113) um. The
bank's timing views, written by ``write_timing_model``, give its input
pins no ``max_transition`` and the library has no default, so no slew at a
bank pin was ever a violation for ``repair_design``. Of the 5,232 bank
input pins of T36, 4,494 saw 150 ps or more, 2,680 more than 350 ps and
eight more than 1.2 ns. The
views' setup arcs are scalars, taken at the port driver's slew, so the
top's timing never saw the cost inside the bank either. The flat timing
did, in its drive stage.

Fix
---

The top's constraints now set the cell library's limit of 320 ps on the
whole design (``set_max_transition 320 [current_design]`` in the common
SDC), so that the banks' input pins are held to it as well. The slew
repair before timing repair then found 776 violations and put 1,261
buffers on 773 nets.

T37 adds a limit of 80 ps on the loop's ``lk_`` pins alone
(``max_transition`` written into a scratch copy of the routed bank's views,
since OpenSTA takes ``set_max_transition`` on no pin). The drive into the
bank fell to 37.1 ps and the bank's mux to 183.1 ps in the flat timing, but
the top placed worse and the wire and select took more, so it is not
kept.

==================================== ========= ========= =========
top placed, at SS                    T36       T38       T37
==================================== ========= ========= =========
slew limit                           none      320 ps    320 ps, loop 80 ps
WNS                                  -63.9 ps  -48.1 ps  -68.2 ps
TNS                                  -1.5 ns   -2.5 ns   -0.8 ns
hold at FF                           +7.7 ps   +8.6 ps   +8.0 ps
own cells                            42,899    45,916    46,118
SLVT                                 30.2 %    28.0 %    28.2 %
worst loop path, top alone           -63.9 ps  -44.5 ps  n/a
flat worst (F10, F11, F12)           -297.8 ps -212.2 ps -217.9 ps
flat pointer loop                    -225.9 ps -203.1 ps -217.9 ps
==================================== ========= ========= =========

T38's worst path is the check stage's gate enable register (-48.1 ps),
then the loop into bank 3 (-44.5 ps, from bank 3's ``nl_valid`` through the
address-driven request's yield to the pointers). Nine pins still exceed the
limit after placement: the net ``tr_ptrs[0]``, which one ``BUFx2`` in the
check stage drives to all eight banks (152 fF, 1.8 ns at bank 0), was not
buffered by the repair, and the cause was not found.

The flat pointer loop of T38 (F11), bank 3 into bank 2, against the
budget:

======================================= ========= =========
stage                                   F11 (ps)  budget
======================================= ========= =========
metadata read, clock to data            239.8     240
way mux in the launching bank           84.9      45
wire and repeaters in the top           366.8     328
pointer select, enable and set          256.0     135
drive to the ``lk_`` pins               69.0      25
fill and collar mux in the bank         212.6     60
macro address setup                     50.0      55
slack against 1,111                     -203.1
======================================= ========= =========

Other trials
------------

B11, a scratch bank placed with the ``lk_`` budget at 880 ps and the
line valid bits read after the edge from ``read_set_q`` instead of the
valid group captured with the lookup, placed at -119.2 ps (TNS -2.9 ns):
the 64:1 read of the valid bits takes ``nl_valid`` to 415 ps against
296, the path from ``lk_en`` to a data macro's address still took 208 ps,
and the fill buffer's state (``entry_stale_q``, ``read_ptr_q``,
``fl_done_set``) missed by up to 57 ps through ``fill_write``. Not kept.

Three ways of shortening the issue unit's select in synthesis were tried
on the unit alone, timed unplaced from the ``nl_`` inputs to the ``lk_``
outputs with every input at 0 ps. None is kept.

============================================= =========
synthesis of the issue unit                   depth
============================================= =========
as in T36 (ABC at the clock period)           329.1 ps
ABC with a 150 ps target                      340.9 ps
one-hot selects and OR terms as kept nets     334.2 ps
============================================= =========

ABC kept the marked nets as outputs but still mapped their loads from its
own internal nodes, so the kept terms did not bound the OR tree. OpenROAD's
``restructure -target timing`` on the same netlist discarded every
resynthesis run (``RMP-0004``).

Pointer select in a module of its own
-------------------------------------

F11's loop path runs from bank 3's ``nl_valid`` through the issue unit's
``ptr_valid`` and ``request_issued`` into bank 2's ``lk_set``, eight gates
and two buffers after the pointer, because the address-driven request
yields to a live pointer and the mapper had chained that yield behind the
unit's register paths::

    37.8  562.6 v u_issue/_2000_/Y (AND2x4_ASAP7_75t_SL)
    30.6  615.1 v u_issue/_2005_/Y (OR4x1_ASAP7_75t_SL)
    34.3  649.4 v u_issue/_2012_/Y (OA21x2_ASAP7_75t_SL)
    14.8  667.0 ^ u_issue/_2021_/Y (NOR2x2_ASAP7_75t_SL)
    41.0  708.2 ^ u_issue/_2472_/Y (OA211x2_ASAP7_75t_SL)
    40.3  752.2 ^ u_issue/place9577/Y (BUFx2_ASAP7_75t_SL)
    25.8  778.4 ^ u_issue/_2668_/Y (AND2x2_ASAP7_75t_SL)
    31.9  810.4 ^ u_issue/place9489/Y (BUFx2_ASAP7_75t_R)
    29.7  840.1 ^ u_issue/_2776_/Y (AO21x1_ASAP7_75t_R)
    42.0  882.1 ^ u_issue/_2777_/Y (OR3x2_ASAP7_75t_SL)

The select over the banks' pointers and the request's yield (``read_live``
over the pointer sources) now form a module of their own,
``uop_pointer_select``, kept through synthesis. The issue unit gives it
only terms formed from registers: the early sources' enables and lines,
the request one-hot by bank with its line, and the stall-gated source
selects. T30 and T35 had kept a select without the request's yield. Mapped
alone the module's depth from the ``nl_`` inputs to the ``lk_`` outputs is
207.3 ps unplaced, against 329.1 ps for the issue unit of T36.

T41 places it from synthesis with the flow of 11ec19f. In the top alone
the loop's paths from the pointers then meet (+18.1 ps), those from
``nl_valid`` miss by 15.3 ps, and the worst paths
run from the fetch-target queue's ``redirect_first`` through the credit
compare and the early terms into bank 7 (-62.2 ps). Its flat loop reads
-169.3 ps (F13). T42 repeats T41's repair with a setup margin of 60 ps in
place of 20, since the flat timing reads the loop about 150 ps worse than
the top alone: it places at -48.4 ps with TNS -0.6 ns, and the flat loop
reads -184.1 ps (F14). The margin is kept. T43 is ``make`` on bd94afb and
reproduces T42 to the digit, and F15, its flat timing (``make
cache-flat-timing``), reproduces F14; at FF the flat timing reads +113.4 ps
of setup and +9.5 ps of hold. ``runs/uop_cache_placed.png`` shows T43.

T44 tries to shorten the paths from ``redirect_first`` with a copy of that
flop beside the credit unit, fed from the same capture condition, on T41's
flow. It placed at -184.2 ps (TNS -18.7 ns): the worst path now came from
the check stage across a chain of repeaters through the credit compare, so
the copy is not kept.

==================================== ========= ========= ========= =========
top placed, at SS                    T39       T41       T42       T44
==================================== ========= ========= ========= =========
select module                        no        yes       yes       yes
repair margin                        20 ps     20 ps     60 ps     20 ps
WNS                                  -48.1 ps  -62.2 ps  -48.4 ps  -184.2 ps
TNS                                  -2.5 ns   -0.7 ns   -0.6 ns   -18.7 ns
hold at FF                           +8.6 ps   +7.2 ps   +7.2 ps   +7.3 ps
own cells                            45,916    45,966    45,968    45,751
SLVT                                 28.0 %    28.9 %    29.5 %    29.7 %
flat worst                           -212.2 ps -198.8 ps -184.1 ps n/a
flat pointer loop                    -203.1 ps -169.3 ps -184.1 ps n/a
==================================== ========= ========= ========= =========

F14's loop, bank 3 into bank 3, against the budget:

======================================= ========= =========
stage                                   F14 (ps)  budget
======================================= ========= =========
metadata read, clock to data            239.8     240
way mux in the launching bank           74.8      45
wire and repeaters in the top           445.7     328
pointer select, enable and set          186.9     135
drive to the ``lk_`` pins               66.7      25
fill and collar mux in the bank         196.3     60
macro address setup                     50.0      55
slack against 1,111                     -184.1
======================================= ========= =========

The select is now within 52 ps of its budget. The loop's remaining miss
lies in the wire (about 120 ps over, the issue unit sitting west of the
loop pins' middle), the bank's own address mux (about 135 ps over) and the
drive into the bank.

Two trials on the drive into the bank
-------------------------------------

T45 repeats T43's repair with a limit of 80 ps on the loop's ``lk_`` pins
(as T37, through a scratch copy of the routed bank's views). The top placed
at -64.1 ps (TNS -1.1 ns), and in the flat timing (F16, -184.8 ps on the
loop) the drive into the bank fell from 66.7 to 31.6 ps and the bank's mux
from 196.3 to 183.2 ps, while the wire and repeaters rose from 445.7 to
497.0 ps. Not kept.

B12, a scratch bank with the ``lk_`` budget at 830 ps and an 80 ps input
transition on the loop's ``lk_`` pins in place of the port driver, placed
at -24.1 ps (TNS -0.5 ns, 18,281 cells, 15.1 % SLVT). Its path from
``lk_set[3]`` to a data macro's address takes 190.3 ps after the pin
against B9's 204.7 ps, and the worst paths are ``nl_valid`` (-24.1 ps) and
the valid group's capture (-22.5 ps). It was not routed or signed off, and
the bank's budgets stay as the specification derives them.

Select at the loop pins' middle
-------------------------------

The select module's 1,365 cells of T43 sit at a median x of 271.5 um
(10 % to 90 % within 260 to 281 um) against 346 um at the middle of the
banks' loop pins. T46 moves them 75 um east as a whole after global
placement (a scratch copy of the global placement stage) and leaves the
legalisation to the repair stage, as T29 did for the whole issue unit. The
top placed at -94.9 ps (TNS -4.8 ns), and the flat loop read -241.2 ps
(F17), bank 3 into bank 0, with 553.1 ps of wire and repeaters in the top.
Not kept.

Mutants
-------

The sign-off's mutant draw on bd94afb (CI on a clean clone of b38d83d)
left one new survivor beside the two known ones: the select's yield
compare for source bank 5 and target bank 1, with bit 0 of the bank
constant inverted. The full-load sweep only took pairs from the bank that
pointer 1 names, so no pair named from another bank reached that compare.
The stream run now also trains, for every source bank and every other
target bank, a loop of three lines in which the source's line names a pair
in the target's bit-0 neighbour and the target (c7540ef). With one such
mutant drawn by plusarg at a time, the earlier bench caught 15 of the 64
and the new one 64 of 64, and the unchanged RTL passes every run.

T43's clock tree and global route
---------------------------------

``make`` took T43 on through the clock tree and the global route (eight
threads). After the tree and its repair the top reads setup -227.3 ps
(TNS -27.6 ns) and hold +9.7 ps at FF, against T24's -197.0 ps and
-36.9 ns. The global route ends with no overflow after 13 extra
iterations (2,142,715 um) and, after repair, reads setup -395.8 ps (TNS
-134.5 ns) and hold +2.3 ps at FF, against T24's -425.0 ps, -188.4 ns
and -21.5 ps. The worst paths are the fill inputs into the fill register
again, whose flops the tree clocks 104 ps before the port clock's mean::

                      973.1  973.1   clock network delay (propagated)
     1    0.8   15.4    1.7 1534.8 v fill_uops[367] (in)
                15.9    0.0 2326.6 v u_fill_dist.fl_uops[367]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                      869.3 1980.3   clock network delay (propagated)
                            -395.8   slack (VIOLATED)

T43 was not routed further.
