Bank clock tree and routing
===========================

The bank's back end starts from the placed database of B4 and runs the
clock tree (``flow/scripts/bank_cts.tcl``), global routing with repair
(``bank_global_route.tcl``), detailed routing (``bank_route.tcl``) and the
fill, final database and extraction (``bank_finish.tcl``; the three have
since become ``global_route.tcl``, ``route.tcl`` and ``finish.tcl``, shared
with the top), with
``NUM_CORES`` at 8. Clock wires are estimated at the M5 resistance of the
extraction rules, and hold is repaired at both corners with 6 ps of margin.

Macro clocks
------------

The six macros have nine clock pins of 25 fF each. They are taken off the
clock net before the tree is built. Hung on the nearest free leaf afterwards,
four data macros 50 to 70 um away loaded one leaf buffer to 123 fF::

    14  123.1  171.2   88.2  371.6 ^ clkbuf_3_5__f_clk_regs/Y (BUFx12_ASAP7_75t_R)
              478.5 network latency u_data3.u_ram/clk

The data macros were then clocked about 140 ps after the registers (292 to
326 ps at SS), and setup repair started from -105.8 ps and 98.7 ns of TNS at
``u_data3.u_ram/we_in``. That run was stopped. Each macro clock pin now has a
BUFx12 of its own beside the pin, fed from the free trunk one level above the
leaf buffers (``clk_regs``). The data macros then arrive 41 to 47 ps after the
mean register arrival at SS, and the metadata write clocks 18 ps after it.

Pointer loop
------------

With every macro on its own buffer, the worst path was the valid bit of the
pointer loop (-63.9 ps at global route), launched by the registered set from
a free leaf that sits 30 to 38 ps after the mean. The registered set and way
(``read_set_q``, ``read_way_q``, 7 flops) are now clocked from the macros' tap
through a BUFx4 of their own, since their D inputs come straight from the
``lk_*`` pins with 80 ps to spare. The metadata macros' read clock is tapped
one delay buffer higher, 56 ps ahead of the mean at SS. Two buffers higher
(118 ps) broke setup from ``lk_en`` to the read enable by 42 ps, and the
write clock stays with the data macros because the fill and training data
reach it from flops. The valid bit still misses, since the 5 % clock derate
on about 330 ps of insertion separates launch and reference::

    353.7 ^ read_set_q[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
    682.4 v nl_valid (out)
    637.3   data required time           -45.1   slack (VIOLATED)

=========================================== ========= ========== =========== ============
tree variant (SS setup, FF hold)            WNS (ps)  TNS (ps)   hold (ps)   hold buffers
=========================================== ========= ========== =========== ============
macros on the nearest free leaf             -105.8    -98,655    n/a         n/a
own buffers at the mean, after the tree     -56.4     -2,207.0   -23.9       1,856
own buffers at the mean, at global route    -63.9     -1,007.3   -24.6       2,259
loop set early, read clock early, tree      -42.2     -939.6     -20.3       3,230
loop set early, read clock early, at GRT    -45.1     -683.3     -22.7       3,598
=========================================== ========= ========== =========== ============

The first row is the repair's starting point. Hold buffers are counted
cumulatively.

Hold on the lookup inputs
-------------------------

The ``lk_*`` inputs have 0.80 ns at most and 0 at least, and the macros need
50 ps of hold. The 8 ps uncertainty and the 5 % derate on about 170 ps of
clock at FF come on top, so a 70 ps path from ``lk_en`` misses hold while its
setup at SS has little room to give (global route, macros at the mean)::

    u_meta0.u_ram/ren_in   setup +33.7   hold -24.6

Every buffer that adds the missing 31 ps (with margin) at FF adds about 60 ps
at SS, so the repair leaves 20 to 25 ps of hold on the ``lk_set`` and
``lk_en`` paths into the six macros. Closing both ends needs either a
minimum input delay from the top (the lookup's launch registers are in the
spine, so several tens of ps are certain) or faster logic on these paths at
SS, and the budget is the specification's to change.

Routing
-------

Global routing on M2 to M6 found no overflow, with the channels between the
data macros included. The most used layer is M3::

    M3              360588        156308           43.35%             0 /  0 /  0
    Total          1518329        378151           24.91%             0 /  0 /  0

The platform's technology LEF has no antenna rules, so ``check_antennas``
reports nothing and ``repair_antennas`` has nothing to mend.

Detailed routing converged in three passes and 41 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 6263.
    [INFO DRT-0199]   Number of violations = 869.
    [INFO DRT-0199]   Number of violations = 514.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

Fill takes plain fillers of both thresholds, since decap cells placed over
finished wires can break spacing to them, and a gap beside an SLVT cell
needs an SLVT filler (DPL-0050 with RVT fillers alone).

Final timing
------------

The final database is timed on its extracted parasitics, read for each
corner, with the port reference register chosen after the parasitics are
read. Setup is 15 ps better than at global route.

=================== ========= ========== ======================================
check               slack     TNS (ps)   worst endpoint
=================== ========= ========== ======================================
setup, SS           -30.5     -202.2     ``nl_valid`` from ``read_set_q[2]``
hold, SS            -1.2                 ``u_data2.u_ram`` from ``lk_en``
hold, FF            -20.6                ``u_data1.u_ram`` from ``lk_set[4]``
=================== ========= ========== ======================================

The 20 setup misses are ``nl_valid`` (-30.5 ps), the metadata read addresses
(11 pins, down to -13.1 ps) and the data macro addresses (8 pins, down to
-11.6 ps). The ``nl_ptr*`` outputs now pass. No slew, capacitance or fanout
limit is broken. The bank holds 23,175 cells (3,328.4 um2) without taps and
fill, 4,868 more than placed, most of them hold buffers on the ``fl_*``
inputs into the write buffer and on the ``lk_*`` inputs into the macros.

The routed views (``build/bank/views``) are written one corner a session from
a copy of the functional constraints without ``set_driving_cell``. The clock
to ``nl_valid`` reads 573 ps at SS, 426 ps at TT and 378 ps at FF.

Sign-off
--------

The whole run (``signoff run signoff/uop_bank.toml -j 8``, 15 minutes) on
this database failed. Placement, routing, grid, DRC, LVS, equivalence,
crossings, clocks, electrical and the constraint checks passed, and its
slack agrees with the flow's within 0.5 ps::

    fail output_setup/func/SS: -0.029953 ns, read_set_q[2]$_SDFF_PN0_/QN to nl_valid
    fail setup/func/SS: -0.013661 ns, lk_en to u_meta0.u_ram/raddr_in[2]; 19 of 9851 endpoints miss
    fail hold/func/FF: -0.020665 ns, lk_set[4] to u_data1.u_ram/addr_in[4]; 39 of 9851 endpoints miss
    fail drop/VDD: 1.0133 % (at most 0.8), 7.09 mV at u_meta1.u_ram (90.532, 20.4)

The hold misses repeat at TT (-13.6 ps) and at SS (-1.7 ps), and in the
shift and BIST modes. The other failures are not the back end's: every
gate-level run stops in cycle 1, where the testbench checks the slot valids
before the top's reset has acted, the control mutants reach 65 % against
70 %, and ``runs/signoff.csv`` has no row for the bank yet. The structure
check failed on the unread ``test_mode`` input, which is now listed under
``[[allow]]`` and passed in a run of that check alone. Nothing was run at
the top with the routed views.

