Bank grid, loop outputs and the ECO stage
=========================================

These runs start from the placed bank of B4, which the flow rebuilds to the
same figures (-24.8 ps, 18,307 cells), and change only the power grid and
the back end.

Metadata macros in the grid
---------------------------

S1 measured 1.01 % of static drop on VDD and 0.96 % on VSS at
``u_meta1.u_ram``, against 0.8 %. The metadata macros are 8.36 um wide and
their M4 rails met the core's M5 straps, 5.4 um apart, only once or twice
each. The grid now gives the two metadata macros M5 straps of their own,
1.08 um apart, joined to their M4 rails and to the M6 straps above
(``flow/scripts/pdn.tcl``), while the data macros keep the core's straps.
The whole sign-off run S2 on B6 measured 0.545 % (3.8 mV) and the ir check
passed.

Loop outputs
------------

After routing, ``nl_valid`` missed its output budget by 31.9 ps (B5 and the
first route of this series), launched by ``read_set_q`` from the mean tap of
the free clock trunk. Three placements of the set, way and valid group
registers on the tree were routed:

===================================== ============ ========== ==============================
registers and tap                     WNS (ps)     TNS (ps)   worst endpoint
===================================== ============ ========== ==============================
set and way on the mean tap           -31.9        -118.8     ``nl_valid``
all three on the read clock's tap     -48.3 (GRT)  -688.8     ``valid_group_q`` D
set and way early, group on leaves    -14.3        -23.8      ``nl_valid``
set and way early, group on mean      -4.1         -19.2      ``ren_in``, ``valid_group_q`` D
===================================== ============ ========== ==============================

With the valid group registers on the metadata read clock's tap their D
inputs, which pass a group mux after the ``lk_*`` pins, missed by 49 ps at
global route, and that run was stopped. B6 keeps them on the leaves, where
``nl_valid`` still missed by 14.3 ps from them, and B7 moves them to the
mean tap, one buffer ahead of the leaves.

ECO stage
---------

The ECO stage reads the routed database, extracts parasitics with the
extraction rules and lets ``repair_timing`` resize cells, without new
buffers. On B6 it found no resize that improved the last paths::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco: 0 cells resized

Its first version wrote the database after extraction. Extraction drops
the router's patches from the database in memory, so the sign-off run S2 on
that database found 12,067 router markers (7,580 of them minimum area on M2)
and 7,515 DRC markers, and LVS failed, where the same layout before the ECO
stage had none. The stage now chooses its changes in one session and applies
them to a fresh copy of the routed database in a second one
(``flow/scripts/eco.tcl``, ``eco_apply.tcl``), which kept the database's size
exactly.

S2 (B6, ECO database without patches)
-------------------------------------

Apart from the routing, DRC and LVS failures above, S2 passed every check
but slack:

* setup: -14.5 ps at ``nl_valid`` (1 of 615 outputs) and -4.7 ps from
  ``lk_en`` to ``u_meta0.u_ram/ren_in`` (3 endpoints), at SS in ``func`` and
  ``bist``
* hold: -1.2 ps from ``fl_uops[20]`` to a fill buffer flop (2 endpoints) at
  FF, in every mode
* ir: 0.545 %, power 43.0 mW, gatesim 24 of 24, mutants and coverage passed

B7 raises the hold margin of the repair from 6 to 10 ps for the fill inputs.

S4 (B7, d515d46)
----------------

B7 moves the valid group registers to the mean tap and repairs hold with
10 ps of margin, which added about 1,700 hold buffers (22,837 to 24,568
cells). Routing gave no overflow and no router marker, and the ECO stage
again found no resize. The whole sign-off run S4 ended SIGNOFF OPEN: 27
checks passed, and slack is open on its pending row::

    setup/func/SS fail -0.004727 ns (at least 0), lk_en to u_meta0.u_ram/ren_in;
      8 of 9851 endpoints miss, by 0.02339 ns in all

================ ============== ==============
figure           S1 (B5)        S4 (B7)
================ ============== ==============
setup at SS      -30.0 ps       -4.7 ps
hold at FF       +0.7 ps        +3.2 ps
static IR drop   1.01 %         0.545 %
power            43.0 mW        43.0 mW
DRC, LVS         pass           pass
routing          pass           pass
gatesim          fail           24 of 24
mutants          13 of 20       27 of 30, 14 of 20
================ ============== ==============

The eight misses are ``lk_en`` into the two metadata macros' read enables
and ``lk_set`` into four valid group registers. The metadata read clock is
tapped one delay buffer ahead of the mean for the ``nl_*`` outputs, which
gives these inputs that much less time. A tap between the two, or a faster
path from ``lk_en`` to the read enable, is the next change; neither has been
run.
