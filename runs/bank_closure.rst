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

================================== =========== =========== ==============
registers and tap                  WNS (ps)    TNS (ps)    worst endpoint
================================== =========== =========== ==============
set and way on the mean tap        -31.9       -118.8      ``nl_valid``
all three on the read clock's tap  -48.3 (GRT) -688.8      ``valid_group_q`` D
set and way early, group on leaves -14.3       -23.8       ``nl_valid``
set and way early, group on mean   see B7
================================== =========== =========== ==============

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
