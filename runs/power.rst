Power of the idle, one-window and full-load runs
================================================

``make power-ratios`` simulates the three testbench runs on the gate-level
netlists in Verilator, writes their activity as SAIF and reads it in
OpenSTA with the netlists' parasitics at the typical corner (TT, 0.7 V).
Macro power is counted from the simulated accesses at the specification's
4.0 mW for each 64x256 access and 1.5 mW for each 64x64 access. It was run
on T7's placed top netlist with placement parasitics and B7's routed bank
with its extracted parasitics, since the top has no routed netlist yet::

    252966 cells, 48 of them macros
    parasitics: 14 of 249252 drivers with loads have none (14 of them on clock nets), 1 have part (0.006 %)
    run          std cells mW  macro mW  total mW  ratio (cells)  limit  verdict
    workload           46.988    47.500    94.488        100.0 %      -  full load
    one_window         18.522    19.000    37.522         39.4 %   60 %  PASS
    idle                4.191     0.000     4.191          8.9 %   15 %  PASS
    POWER RATIOS PASS

The windows are those that the testbench prints (600 cycles for the
workload and one-window runs) and the last 2,000 of the idle run's 3,000
cycles. Full load makes 10 accesses of the 64x256 macros and 5 of the 64x64
macros a cycle, so its macro power is the specification's 47.5 mW.

These figures are estimates. The placed top has no clock tree, so its
clock nets carry pin capacitance only and the idle figure is low: the idle
limit at this full load is 7.05 mW against 4.19 mW measured, and the tree's
own power is not in it. The macro power rests on the specification's
figures. A fault run that gives the idle run the full-load activity fails
(``make power-ratios-fault``).

On the routed top (T8)
----------------------

``make power-ratios`` on T8's final netlist with its extracted parasitics
and B7's routed bank, 1,075 s::

    254030 cells, 48 of them macros
    parasitics: 0 of 263198 drivers with loads have none (0 of them on clock nets), 0 have part (0.000 %)
    run          std cells mW  macro mW  total mW  ratio (cells)  limit  verdict
    workload           62.410    47.500   109.910        100.0 %      -  full load
    one_window         27.447    19.000    46.447         44.0 %   60 %  PASS
    idle                5.221     0.000     5.221          8.4 %   15 %  PASS
    POWER RATIOS PASS

With the top's clock tree, hold buffers and routed wires in, full load
rises from 46.99 to 62.41 mW of standard-cell power and idle from 4.19 to
5.22 mW; both ratios stay within their limits. The macro power still rests
on the specification's access figures and the SRAMs' typical-only views,
so these are estimates.
