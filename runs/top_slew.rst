Slew limit at the bank pins
===========================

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
