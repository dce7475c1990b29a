Bank pointer-loop outputs
=========================

The bank starts the next-line pointer loop: the metadata macro is read, the
predicted way is selected, and the pointers leave on ``nl_*`` within the
296 ps that the partition's budget leaves inside the bank (1,111 ps less
35 ps of uncertainty and the 780 ps output delay).

In B1 the pointers were masked with the line's valid bit, which was a 64:1
mux of the valid flops on the registered set. The worst path ran from
``read_set_q`` through seven levels of that mux and the mask to
``nl_ptr0[3]`` at 450.5 ps::

    read_set_q[2]/QN (SDFHx1)        79.6
    ... OA211, OR3, OA211, OA33      303.5
    _15851_/Y (AO21x2)               369.0
    nl_ptr0[3] (out)                 450.5   slack -154.5

The mask was removed, since the top ignores the pointers while ``nl_valid``
is low, and the set was decoded one-hot ahead of the edge (B2). ``nl_valid``
then still waited on a 64-way AND-OR of the one-hot set and missed by
70.3 ps. Capturing the two valid bits with the lookup (B3) moved the 64:1 mux
to the other side of the edge, where it ended at the capture flops at
1,119.0 ps against 1,046.4 ps, since ``lk_set`` arrives at 800 ps at the end
of the loop.

In B4 the capture is split: the eight valid bits of the set's group are
captured with the lookup (an 8:1 selection on ``lk_set[5:3]``) and the last
8:1 selection is made after the edge on the registered set. The fill's
pending valid update is applied to the captured group. The worst path is now
the metadata macro itself::

    u_meta1.u_ram/rdata_out[42]      239.8
    _23601_/Y (AND2x4)               257.6
    _23602_/Y (AO32x1)               292.4
    nl_valid (out)                   320.8   slack -24.8

===== ============= =================== ===========
run   WNS (ps)      worst endpoint      TNS (ps)
===== ============= =================== ===========
B1    -164.5        nl_ptr0[3]          -3,364.3
B2    -70.3         nl_valid            -340.4
B3    -72.6         valid capture flop  -406.7
B4    -24.8         nl_valid            -307.7
===== ============= =================== ===========

The remaining misses are the 21 ``nl_*`` outputs, at 14 to 25 ps, where the
macro read (240 ps, a typical-only view derated by 10 %) and one gate fill the
budget. They are judged by the flat timing of the whole loop across both
levels, which has not been run on these databases yet. Hold at FF (-6.5 ps,
``lk_set`` into the metadata macros) is left for repair after the clock tree.
