Bank sign-off run
=================

The whole ``signoff run signoff/uop_bank.toml`` was run on the routed bank of
B5 (the RTL of c8cbbe1 with the back end of 7dd0757), with the lookup inputs'
earliest arrival of 100 ps from 7dd0757, as run S1. It took 14.5 minutes on
8 cores and ended SIGNOFF FAIL. Its figures are in ``runs/signoff.csv``.

=========== ======== =================================================================
check       verdict  figure and cause
=========== ======== =================================================================
slack       open     setup -30.0 ps at ``nl_valid`` (1 of 615 output endpoints) and
                     -13.7 ps at 19 ``lk_*`` paths into the macros at SS; hold
                     +0.7 ps after the lookup inputs' earliest arrival was set
ir          open     1.01 % on VDD and 0.96 % on VSS against 0.8 %, at
                     ``u_meta1.u_ram``
gatesim     open     every run stops in cycle 1, because the testbench judged the
                     slot valids before the top's reset had acted
mutants     open     control 13 of 20 (70 % needed); all 28 of 30
sdc         fail     the lookup's new limit sat after the ``*`` entry, which only a
                     tighter entry may follow; the entry now comes first
record      fail     the pending row for the missing record had nothing under it
                     once this run wrote ``runs/signoff.csv``; the row is removed
all others  pass     lock, size, structure, design, grid, placement, equiv, lvs,
                     crossings, parasitics, electrical, corners, routing, bench,
                     macros, coverage, exceptions, clocks, constrained, power (43.0
                     mW), drc, rtl
=========== ======== =================================================================

The hold misses of the earlier run (-20.7 ps at FF on 39 ``lk_set`` and
``lk_en`` paths into the macros) came from a minimum input delay of 0 on the
lookup inputs, against which the macros' 50 ps hold time could not be met
without breaking setup from the 0.80 ns maximum. Every ``lk_`` driver in the
top starts at an issue register and crosses a select level and the spine's
wire, so the specification now gives 100 ps as their earliest arrival, and
hold passes at every corner. The flat hold check of both levels, not yet run
on routed views, holds the top to that figure.
