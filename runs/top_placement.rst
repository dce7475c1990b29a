Top placement and the flat loop
===============================

The top places the eight banks as hardened blocks in two rows of four about
a 77.22 um spine, the south row mirrored about x, with 9.792 um channels.
The die is 693.8 by 302.9 um (2.29 to 1) because the bank came out at
160.7 by 107.5 um, smaller than the 168 by 112 um of the plan. The top's
own logic synthesises to 33,655 cells, against the plan's 17,000, and
places to 46,485 (26.7 % SLVT). With the banks at 16,307 cells synthesised
the block holds about 164,000 cells, or 193,000 placed, against the planned
185,000.

T1 to T3 found two flow faults. The bank views had been written from a bank
without a clock tree and carried its unbuffered clock net as clock-tree
arcs of 368 and 2,167 ps, which an ideal clock at the top subtracts from
every arc: the first placement read -760 ps on ``u_bank4/lk_en`` from this
alone. The views for the top are now written without those arcs until the
bank has a tree. One 1,159-load tie net and an unbuffered 217 ps wire into
``u_bank7/lk_en`` (slew 657 ps) came from the bank model's input pins
having no slew limit; the tie fan-out is now split.

T4 was run on the bank of B4 and the restructured issue select of 79e31d0.
Its worst paths fall in two families::

    loop  u_bank7/nl_valid -> u_issue -> u_bank3/lk_set[3]       -226.8
    check u_bank4/rsp_meta[6] -> u_response_xbar0..3 -> u_check/hold  -220.0

The loop's flat timing, both netlists with placement parasitics at SS,
stage by stage against the specification's budget:

======================================= ======== ======
stage                                   measured budget
======================================= ======== ======
metadata read, clock to data            239.8    240
way mux in the launching bank           77.3     45
wire and repeaters in the top           470.1    328
pointer select, enable and set          215.5    135
drive to the ``lk_`` pins               68.1     25
fill and collar mux in the bank         210.6    60
macro address setup                     50.0     55
uncertainty (OCV is in the delays)      35.0     115
slack against 1,111                     -255.6
======================================= ======== ======

Against the first flat timing of T1 (-191 ps, on earlier views) the select
logic went from 286 to 216 ps. The wires dominate: 470 ps where the plan
counts 328 ps for 730 um on M6, because placement parasitics take the
average layer resistance of the platform and the repeaters sit about 70 um
apart. The mux into the macros inside the bank takes 211 ps against 60,
because ``lk_en`` and ``lk_set`` fan out to every address mux and enable of
six macros through an input buffer. The check family runs from the bank's
response register through the four-column AND-OR chain (330 ps), a 48-bit
compare and the decision logic into 1,100 hold flops, about 1,300 ps.

The trial global route of T4 overflowed by 64,533 (M3 53,541, M5 10,600,
M7 374), nearly all vertical over the north row between x = 150 and 550 um,
where the 570 fill wires cross the banks from the north pins to the fill
register in the spine, and the router places them on layers that the
banks' obstructions close. Nothing has been routed in detail.

Open, in order: keep the fill bus on M7 over the banks (a layer range for
those nets, or fill pins that land in the spine), assign the loop's long
wires to M6 before timing them, drive the bank's ``lk_`` pins without the
input buffer and with a fan-out tree sized for the six macros, and split
the check stage's decision from the compare. None of these has been run.
