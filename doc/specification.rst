Alligator-UOC micro-op cache specification
==========================================

The block is the dual-ported micro-op cache of a server core's front end.
It holds 4,096 decoded uops in eight banks and delivers up to two fetch
windows (eight uops) per cycle to the uop queue. A next-line predictor inside
the cache chooses the lines to read, and the branch predictor's fetch targets
check each line as it leaves the banks. The decoders fill missing lines, and
the block asks them for a line when a lookup misses. The block runs at
900 MHz on the core clock in ASAP7. Its control and status registers sit on
a 400 MHz AHB-Lite fabric clock, and a test access port starts the memory
BIST.

There are two levels. The partition ``uop_bank`` is hardened once and placed
eight times. The top ``uop_cache`` holds the eight banks and the logic of the
spine between them. The ports, the registers and the outcome wherever two
requests meet are given in the interface manual.

Addresses, lines and pointers
-----------------------------

A fetch target is a 48-bit byte address. Banks and sets are indexed at
16-byte grain, so the windows of one 64-byte block of straight-line code fall
in different banks and can be read as a pair.

======== ======================================================
bits     use
======== ======================================================
[3:0]    start offset of the window's first instruction
[6:4]    bank
[12:7]   set
[47:13]  tag (35 bits)
======== ======================================================

A line holds the uops of one fetch window, one to four uops of 128 bits. Uop
``i`` occupies bits ``[128i+127:128i]`` of the 512-bit line. Uops 0 and 1 are
held in the way's first 64x256 macro and uops 2 and 3 in its second. Each way
has a 64x64 macro that holds the line's metadata word.

======== =================================================================
bits     metadata field
======== =================================================================
[34:0]   tag
[38:35]  start offset
[40:39]  uop count minus one
[41]     tag parity, the XOR of bits [40:0]
[42]     pointer valid
[52:43]  next-line pointer 0
[62:53]  next-line pointer 1
[63]     pointer parity, the XOR of bits [62:42]
======== =================================================================

A group is correct when the XOR of its bits and its parity bit is 0. The
line's valid bit is a flop in the bank (64 sets by 2 ways). It is cleared by
the core reset and by invalidation, so a lookup after reset never depends on
the contents of the macros.

A line pointer names a line by place, with the bank in bits [9:7], the set in
bits [6:1] and the way in bit [0]. Pointer 0 names the line fetched after
this one and pointer 1 the line after that. The line at stream position
``p`` is correctly trained when its pointer group holds pointer valid set,
pointer 0 naming the line delivered at ``p+1`` and pointer 1 the line
delivered at ``p+2``.

A line matches a fetch target when the line is valid, its tag parity is
correct, and its whole 48-bit start address equals the target. The bank and
set of that address are the lookup's, and the tag and start offset come from
the metadata word.

Pipeline
--------

============ ================= ================================================
stage        where             work
============ ================= ================================================
IN           top, at the pins  fetch-target queue, redirect, fill and credit
                               registers
IS           top, spine centre choose the lookups, detect a bank conflict,
                               drive the bank addresses
RD           bank              read all six macros of the addressed set, way
                               select, pointers back to IS, response register
CK           top, spine        response crossbar into two windows, check each
                               window against its target, window registers
AL           top, east end     alignment crossbar into eight slots, slot
                               registers
============ ================= ================================================

A lookup issued at IS in cycle ``t`` is read in RD in cycle ``t+1``, checked
in CK in cycle ``t+2`` and packed in AL in cycle ``t+3``. Its uops are at the
``uq_`` ports in cycle ``t+4``.

Stream positions
~~~~~~~~~~~~~~~~

Fetch targets form a stream. Each target has a position, counted from 0 after
reset and after each redirect. After a redirect, position 0 is the redirect
address itself, and the targets accepted after the redirect's cycle take
positions 1, 2 and so on. After reset, the first target accepted takes
position 0. Every lookup is issued for one position, and the window that it
returns is delivered only if it matches the target at that position.
Windows leave the block in position order, each exactly once.

The fetch-target queue holds eight targets. A target leaves the queue when
its window is delivered.

Issue
~~~~~

IS chooses at most two lookups per cycle, in this order of priority:

1. A redirect captured in the previous cycle is issued as one lookup at
   position 0, at the bank and set of its line pointer. Its data way is found
   by comparing both ways with the redirect address, and its pointers are
   taken from the way that the line pointer names.
2. A re-issue requested by CK in the previous cycle is issued as one
   address-driven lookup of the oldest undelivered target, at the bank and set
   of that target's address.
3. Otherwise, where next-line pointers are available, the lookup named by
   pointer 0 is issued at the next position, and the lookup named by pointer
   1 at the position after it. When both pointers name one bank, only
   pointer 0's lookup is issued (a bank conflict). The next pair then comes
   from that line's pointers, which name the line that was held back and the
   line after it, so a conflict costs exactly one window.
4. Otherwise, where the target at the next position has been received, it is
   issued as one address-driven lookup at the bank and set of its address.

Pointers are available from the youngest lookup issued, and from nowhere
else:

* A lookup that was issued by pointer or by a redirect gives its pointers in
  its RD cycle, from the way that was predicted for it. The bank's pointer
  output is valid when that way's valid bit and its pointer valid bit are
  set. This is the next-line pointer loop, and it has no register.
* An address-driven lookup gives its pointers from the way that matched, in
  its CK cycle, when it matched and its pointer group is valid. IS issues
  nothing in the cycle between, so the tag compare never lies on the loop.
  When it did not match, IS issues nothing in its CK cycle either, since CK
  will request a re-issue. The bank then has a cycle without a read in which
  it can write the fill that the re-issue looks for.
* When pointers are available but IS cannot issue (see below), they are saved
  and used in the first cycle in which IS can issue.

A lookup at position ``p`` is issued only if all of these hold in that cycle:

* ``p`` is at most two past the newest target received, so that no more than
  two windows can ever wait for their targets.
* The uop credits left, less four for each window in flight (issued and not
  yet sent to the uop queue), cover four more uops. A window at the ``uq_``
  ports in cycle ``c`` counts as sent at IS in ``c``, so its slots are taken
  from the credits and it is not in flight.
* No miss is waiting for a fill, no BIST is running and the core is out of
  reset.

Check
~~~~~

CK receives the responses of the lookups issued two cycles before, in
position order, and checks at most two windows per cycle. A window whose
target has not arrived waits in the hold, which has two entries. The issue
limit above guarantees that it never overflows.

* A window that matches its target is delivered to AL and its target leaves
  the queue.
* The first window that does not match ends the cycle's checking. Every
  younger lookup in flight is squashed, and CK requests a re-issue of that
  position for the next cycle.
* When the window that fails came from an address-driven lookup of its own
  target's address, the line is missing from the bank. CK requests a re-issue,
  which will find the line or the buffered fill again, if the bank held a fill
  for that set in its buffer during the lookup's RD cycle
  (``rsp_fill_match``), if the top has sent a fill into that bank and set from
  that RD cycle up to and including this one, or if the bank reports a fill
  written into that set in this cycle. Otherwise the block waits for a fill
  into that bank and set and sends one miss request with the target's address.
  The wait ends, with a re-issue, in the cycle after the bank reports a fill
  written or dropped in that set, on an invalidation, or on a redirect.

A redirect lookup that fails is re-issued from the redirect address in the
same way, so a wrong line pointer costs a re-issue and never a wrong window.

Each bank's hit and key (tag and start offset) are compared with both
targets while the response crosses the crossbar, and the window's result is
taken from its bank with the crossbar's one-hot select. The hold's data
loads in every cycle that the stage's clock runs, and only its two valid
bits wait for the result. Neither changes what is seen at the ports.

Pointer training
~~~~~~~~~~~~~~~~

CK keeps the place, the stored pointer group and a fill flag of the last two
windows delivered since the last redirect or reset. When the window at
position ``p`` is delivered, the line at ``p-2`` is due for training if its
stored pointer group differs from its correct value or has a parity error.
Training writes the whole pointer group, with its parity, through the write
port of the line's 64x64 macro, under a mask that leaves the rest of the word.
At most one training is sent per cycle. When two are due, the older line's is
sent and the other is dropped.

A training is not sent when a fill into the line's bank and set was in the
bank's buffer during the line's RD cycle, or was sent to the bank in or after
it, because the fill may have replaced the line. In the bank, a pending
training waits while the oldest buffered fill is live and could be written,
whether or not a lookup in IS then holds the fill back, so that the write
port's address and data never depend on ``lk_en``. A fill that waits out the
RD cycle of a read of its own set does not hold the training back, and the
training is written in that cycle. It is dropped if a fill into the same set
is buffered or accepted before it is written, if the line's valid bit is
clear, or if an invalidation arrives.

Throughput
~~~~~~~~~~

The rules above give these rates, which the testbench holds the design to:

* On a trained loop whose pairs lie in different banks, with targets and
  credits arriving in time, two windows leave in every cycle and no re-issue
  occurs, also through credit stalls, late targets and redirects into the
  loop.
* Each bank conflict costs exactly one window.
* After a redirect whose line and successors are trained, the first window
  is at the ``uq_`` ports in cycle ``r+5`` and two windows follow in every
  cycle from ``r+6``.
* A line read before its training is written predicts with its old pointers.
* With no requests, every macro's enables are low from the cycle after the
  last buffered fill and pending training are written.

Alignment
~~~~~~~~~

AL packs the windows checked in one cycle into the eight slots in position
order. With window 0 holding ``n0`` uops and window 1 holding ``n1``, slot
``j`` carries uop ``j`` of window 0 for ``j < n0``, uop ``j-n0`` of window 1
for ``n0 <= j < n0+n1``, and is not valid otherwise. The slot valids are
therefore always a run from slot 0.

Fills
~~~~~

The top's fill register takes one fill at a time from the pins and passes it
to the bank named by the fill's address. It keeps a credit count for each
bank's write buffer, starting at ``FILL_DEPTH``, and holds a fill until its
bank has a credit. ``fill_ready`` is high when the register is empty or its
fill is passed on in this cycle.

The bank's write buffer holds ``FILL_DEPTH`` fills (6, chosen within the
accepted 2 to 6 as described under Sizes) in arrival order. The oldest is
written in any cycle in which the bank is not read, no BIST runs and the bank
is not in the RD cycle of a read of the same set, into the way that the set's
replacement bit names. It writes both data macros of the way and the whole
metadata word, with the pointer group cleared, and sets the line's valid bit.
The bank reports the write (``fl_done`` with its set) in the next cycle and
returns the entry's credit with it. An entry's credit can be used again three
cycles after its fill was sent at the earliest, so one bank takes a fill in
every cycle only with ``FILL_DEPTH`` of at least 3. The report is registered
because the write's own cycle depends on ``lk_en``, which arrives too late to
reach the top in the same cycle.

Each set's replacement bit names its next victim. A fill into way ``w`` and a
read that matches in way ``w`` both set it to the other way. A fill is written
even when the set already holds the same line. With two matching ways, an
address-driven lookup takes way 0.

Redirects
~~~~~~~~~

A redirect at the pins in cycle ``r`` is captured at the end of that cycle and
acts in cycle ``r+1``:

* The fetch-target queue is emptied, and the redirect address is entered at
  position 0.
* Every lookup in flight, the hold, the window registers, a saved pointer
  pair, a waiting miss and the training history are cleared.
* The redirect lookup is issued.

Targets accepted in cycle ``r`` are discarded. The branch predictor withdraws
a target that was not accepted, and the next target that it sends is the one
after the redirect's line. Valid slots in cycles ``r`` and ``r+1`` belong to
the old path. From cycle ``r+2`` on, no old-path slot is valid. When the
redirect's line is in the bank named by its pointer, the first window is at
the ``uq_`` ports in cycle ``r+5``. A miss request already raised stays
raised until it is accepted.

Credits
~~~~~~~

The uop queue holds ``UQ_CREDITS`` (64) uops. After the core reset the block
holds that many credits. Each valid slot sent uses one, and ``uq_credit``
returns up to eight in a cycle.

Invalidation
~~~~~~~~~~~~

An invalidation clears every line's valid bit in one cycle. Every fill that
has been accepted and not yet written, in the fill register or in a bank's
buffer, is marked. A marked fill in the fill register is discarded, and one in
a buffer frees its entry without writing and is reported as dropped. A miss
waiting for such a fill therefore re-issues, misses again and sends a new
miss request. Lookups already read before the invalidation may still deliver
their windows, so software that changes code follows the invalidation with a
redirect.

Latency
~~~~~~~

The redirect latency is counted from the cycle in which the redirect is at
the pins to the cycle in which its first window is at the ``uq_`` ports.

====== ========= ==========================================================
cycle  stage     work on the redirect
====== ========= ==========================================================
r      IN        redirect at the pins, captured at the end of the cycle
r+1    IS        lookup driven to the bank, macros read at the end
r+2    RD        tag compare of both ways, pointers to IS, response register
r+3    CK        crossbar, check against position 0, window registers
r+4    AL        alignment, slot registers
r+5    ports     first window valid at the ``uq_`` ports
====== ========= ==========================================================

The count is five cycles against the specification's limit of six. It holds
from idle as well, because the redirect register, the IS state and the banks'
lookup registers run on the free clock and each gated group downstream has
its enable registered one cycle ahead of its first capture.

Clocks, resets and modes
------------------------

================ ======== ========= ========================
clock            port     period    uncertainty setup / hold
================ ======== ========= ========================
core             ``clk``  1.111 ns  35 / 8 ps
fabric           ``hclk`` 2.5 ns    75 / 8 ps
test access port ``tck``  10 ns     35 / 8 ps
================ ======== ========= ========================

The three clocks are asynchronous to each other. ``rst_n`` and ``hresetn``
are each synchronised to their own clock and used synchronously. Each is
also synchronised into the other domain, and both halves of every crossing
are reset when either side is. The test access port's flops are reset
asynchronously by ``trst_n`` and stay out of scan.

========= =====================================================================
reset     what it does alone
========= =====================================================================
rst_n     Resets the pipeline, the banks' valid bits, replacement bits (every
          one then names way 0), write buffers and training, the BIST
          sequencer and the core halves of the crossings. Ready and valid
          outputs fall with the synchronised reset, so no transfer is
          accepted in its first cycle. AHB-Lite accesses to core registers
          get an ERROR response while it lasts, and an access that is waiting
          for the core when it arrives ends with ERROR.
hresetn   Resets the AHB-Lite slave and the fabric halves of the crossings,
          and, through its synchroniser, the core halves. An access in flight
          is lost. The pipeline goes on.
trst_n    Resets the test access port to Test-Logic-Reset. A BIST request
          from the port counts only as an edge seen after the core has left
          reset.
========= =====================================================================

=========== ========= =========================================================
mode        name      what it times
=========== ========= =========================================================
functional  ``func``  every functional path, BIST paths too, at 900 MHz
scan shift  ``shift`` scan paths at 100 MHz, ``scan_en`` and ``test_mode`` at 1
memory BIST ``bist``  BIST paths through the collars at 900 MHz, select held
=========== ========= =========================================================

In the shift mode every clock runs at 10 ns.

Memory BIST
-----------

The BIST sequencer in the top drives all 48 macros at once with March C-:
write 0 up, then read 0 and write 1 up, read 1 and write 0 up, read 0 and
write 1 down, read 1 and write 0 down, and read 0. Each macro has a collar
that takes the macro from the function, writes the background to every bit
and compares every bit read, keeping a sticky fail flag. The sequencer is
started by an AHB-Lite write or by the test access port. While it runs, the
block accepts no fetch target, redirect or fill, and issues no lookup. When it
ends, every line is invalidated, since the test has overwritten the macros.

A collar registers the sequencer's request in cycle ``t``, drives the macro
in ``t+1`` and compares a read's data in ``t+2``. The 64x64 macros are written
through their write port and read through their read port. The pipeline's
``bist_active`` rises four cycles before the first macro access and falls
after the final invalidation.

Floorplan
---------

Top
~~~

The eight banks stand in two rows of four on either side of a horizontal
spine that holds the top's logic. The north row is placed upright and the
south row mirrored about the x axis, so both rows have their pin edge on the
spine and keep one pin order. Channels between banks are at most 10 um wide,
and each die edge has a strip of rows for the port buffers. The top is routed
on M1 to M7, and M8 and M9 carry power only.

Data flows west to east along the spine. Fetch targets and redirects enter at
the west. The issue hub sits at the centre with the check stage and the fill
register. The response crossbar is an AND-OR chain that each column joins on
its way east, and the alignment crossbar and slot registers sit at the east
end behind the ``uq_`` pins. Fills enter on the north edge over the middle
banks and reach the spine on M7 over the north row. The AHB-Lite and test
buses come up from the south on M7 in the same way.

===== ============================================= ===== ==========
edge  ports                                         pins  layers
===== ============================================= ===== ==========
west  ``ft_``, ``redir_``                           158   M4, M6
east  ``uq_``                                       1,036 M4, M6
north ``fill_``                                     614   M5, M7
south ``ahb_``, ``hclk``, ``hresetn``, test,        151   M5, M7
      ``clk`` and ``rst_n`` at the centre
===== ============================================= ===== ==========

Partition
~~~~~~~~~

The bank is a 3:2 rectangle with all pins on the long edge that faces the
spine, routed on M1 to M6. The four 64x256 macros stand in a row along the
edge away from the spine, in two mirrored pairs whose pin edges face a shared
channel. The two 64x64 macros stand at the middle of the pin edge beside the
loop's pins, and the fill buffer, way mux, response register and collars fill
the band between. If the loop cannot close with the data macros on the far
edge, they move to the pin edge and the wires from the pins pass over them on
M5 and M6.

Sizes and margins
~~~~~~~~~~~~~~~~~

The macro sizes are those of the PDK's abstracts.

===================== ============== ========= ======== ==============
macro                 size (um)      area um2  per bank area per bank
===================== ============== ========= ======== ==============
``fakeram7_64x256``   33.25 x 46.80  1,556.1   4        6,224.4
``fakeregfile_64x64`` 8.36 x 28.00   234.1     2        468.2
total                                                   6,692.6
===================== ============== ========= ======== ==============

The bank's cells are estimated at about 21,000 cells and 3,500 um2, so the
bank holds about 10,193 um2. Utilisation counts cells and macros over the
core, and at 54 % the core needs 18,875 um2. A 3:2 rectangle of that area is
168.3 by 112.2 um, and the outline is taken as 168 by 112 um (18,816 um2,
54.2 %), snapped to the row and site grid. The cell area is an estimate, and
the outline is fixed at RTL freeze from the first synthesis.

The first synthesis measured the bank at 12,691 cells with ``FILL_DEPTH`` at
4, each further entry adding about 1,800 cells. The depth closest to the
planned 21,000 cells within the accepted range is therefore 6, at which the
bank synthesises to 16,307 cells (2,157 um2 of standard cells) and places to
18,307. At 54 % of the synthesised area the floorplan gives a core of 158.5 by
105.3 um and a die of 160.7 by 107.5 um (1.50 to 1), smaller than the
estimate because the cells are smaller than planned. Placed on this bank,
the top measures 693.8 by 302.9 um (2.29 to 1), with channels of 9.792 um
and the spine at 77.22 um; the estimate below is kept for its derivation.

RTL freeze and measured outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 40121d2. After it, an RTL change needs a reason
from a report, a review or a failing test. The outline below is measured on
the frozen RTL and is fixed with it.

Changes after the freeze:

* 0e6e257, the fetch-target queue (``uop_fetch_queue``): the next head and
  the ready flag are formed for each of the four values of the delivery
  count and the count selects one, in place of adding the count first.
  Reason: the top's worst routed path in run T14 (-424.4 ps at SS) ended
  in the ready register behind the check stage's compare, with 265 ps
  after the count. The function is unchanged: ``make equiv-change`` proves
  the module equal to its frozen copy (Yosys, sequential induction), and
  the bench, coverage, mutant and RTL checks of the sign-off pass on it.
* The fill register (``uop_fill_dist``) loads the line, its address and
  count whenever it is free (``fill_ready``), not only when a fill is
  accepted. Reason: the top's worst placed path (run T17, -103.6 ps at SS)
  ran from ``fill_valid`` through the accept term into the enables of some
  560 line flops. A line loaded without a valid is neither held nor sent,
  and the banks read ``fl_set``, ``fl_key``, ``fl_count`` and ``fl_uops``
  only under ``fl_valid``. The module's control outputs are unchanged and
  its line outputs differ only while no fill is sent: ``make
  lockstep-fill`` runs it beside its frozen copy on 50,000 cycles of
  random traffic and finds them equal there. This is a simulation, not a
  proof.
* The issue unit (``uop_issue``) forms each bank's lookup set and way as
  one AND-OR over the source banks' pointers, in place of selecting the
  youngest bank's pointers first and then gating them by the bank's
  select. Reason: the pointer loop's worst placed path (T17, bank 3 to
  bank 7, -89.9 ps) passed through both steps. The form relies on
  ``youngest`` being one-hot or zero, which every reachable state
  satisfies, so ``make equiv-reach`` proves the module equal to its frozen
  copy from reset over every reachable state (SymbiYosys, PDR).

Both changes came in one commit, and the bench, coverage, mutant and
four-state checks were run on it (``runs/top_backend.rst``, T18).

* ecec20b, the credit unit (``uop_credit``): the windows in flight are
  counted as thermometer codes merged by AND-OR and checked against
  thresholds of the credit register, in place of ripple adders and a
  compare. Reason: the top's worst placed path (T19, T21) ran through those
  adders into the issue unit. ``make equiv-change`` proves the module equal
  to its frozen copy.
* The issue unit's select from the banks' pointers, with the address-driven
  request's yield to a live pointer, is a module of its own
  (``uop_pointer_select``), kept through synthesis. The issue unit gives it
  the early sources, the request and the stall terms already formed from
  registers. Reason: mapped inside the issue unit, the select and the yield
  were chained behind the unit's register paths, and the flat pointer loop
  of both placed levels (F11) ran from ``nl_valid`` through
  ``request_issued`` into the banks' ``lk_set``. Mapped alone, the depth
  from the ``nl_`` inputs to the ``lk_`` outputs fell from 329 to 207 ps
  (unplaced). ``make equiv-reach`` proves the issue unit with the module
  equal to its frozen copy over every reachable state, and the proof fails
  on a module whose pointer 1 does not yield.

The bank's floorplan stage sizes the core from the synthesised netlist: the
standard cells (2,321.2 um2) and the six macros (6,692.6 um2) over 54 % give
the core area, which is then laid out as a rectangle of 3:2 with its height a
whole number of rows. The top's die is four banks, three channels and the
port strips wide, and two banks, the spine and the strips tall.

======================= ====================== ======================
figure                  ``uop_bank``           ``uop_cache``
======================= ====================== ======================
die (um)                160.704 x 107.460      693.792 x 302.940
die area (um2)          17,269                 210,178
core (um)               158.544 x 105.300      691.632 x 300.780
core area (um2)         16,695                 208,029
aspect ratio            1.50 to 1              2.29 to 1
utilisation             53.99 % at the         69.0 % placed, banks
                        floorplan              and own cells
channels                none                   9.792 um
spine                   none                   77.22 um
======================= ====================== ======================

The row of data macros takes 133 um of the 168 um width, which leaves 35 um
for the two shared pin channels and the halos. The band between the data
macros and the pin edge is 65.2 um tall.

The bank has 1,270 pins (655 inputs and 615 outputs), of which 579 are the
response and 561 the fill. At twice the track pitch the 168 um edge offers
2,333 places on M3 (72 nm) and 1,750 on M5 (96 nm), so the pins take about
31 % of the 4,083 places.

The spine's height is set by its horizontal wires at the cut beside the issue
hub:

==================================================== =======
wires at the cut                                     count
==================================================== =======
response, two windows of 512 bits                    1,024
fill distribution                                    570
check (metadata, hit and way of two responses)       150
lookup, pointer, training and BIST of the far banks  480
fetch targets and redirect from the west pins        156
total                                                2,380
==================================================== =======

The horizontal layers give 27.8 tracks per um on M2 (36 nm pitch), 20.8 on M4
(48 nm) and 15.6 on M6 (64 nm). Half of M2 is left to the spine's own cells,
and about 17 % of M4 and M6 goes to supply straps, which leaves about 44
tracks per um. Filled to 70 %, the wires need 2,380 / (44 x 0.70) = 77 um,
so the spine starts at 77 um. The response chain and the loop's wires stay on
M4 and M6.

Since the check compares each bank's response ahead of the crossbar (section
Check), every bank also sends its hit and its 39-bit key to the check stage.
That adds about 160 wires at the cut, 2,540 in all, or 82 um at 70 %. The
spine was kept at 77.22 um, and the top's global route found no overflow.

The top's width is four banks of 168 um, three channels of 10 um and port
strips of 9 um at the west and east edges, 720 um in all. Its height is two
banks of 112 um, the spine and strips of 2 um at the north and south edges,
305 um in all. The ratio is 2.36 to 1. Both figures follow the bank and spine
estimates and are fixed at RTL freeze.

The east edge is the densest. Its 1,036 ``uq_`` pins lie within the spine's
77 um, where M4 and M6 offer about 2,800 places at the track pitch. They use
37 % of them, or 74 % at twice the pitch, so the east end is the first place
to check in the top's global route. The 614 ``fill_`` pins over the two middle
banks reach the spine on M7 across 346 um of the north row, about 5,400
tracks, and use about 11 % of them.

Timing
------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5 % OCV.

Pointer loop
~~~~~~~~~~~~

The worst case launches in a west bank and captures at the farthest 64x256
macro of an east bank. Its wire runs from the middle of the west bank's pin
edge along the spine to the hub (about 270 um), on to the middle of the far
east bank (about 270 um), across the spine twice (about 80 um) and into that
bank to the far data macro's address pins (about 110 um).

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - part
     - ps
   * - 64x64 read, clock to data (estimate, typical-only view, 10 % derate)
     - 240
   * - way mux in the launching bank
     - 45
   * - wire, about 730 um repeated on M6
     - 328
   * - pointer select over eight banks
     - 65
   * - bank enable and set, redirect folded in
     - 70
   * - drive to the bank's ``lk_`` pins
     - 25
   * - fill and collar mux in one level, fan-out to six macros
     - 60
   * - macro address setup (estimate, typical-only view, with derate)
     - 55
   * - uncertainty 35, 5 % OCV on data and unshared clock, skew between banks
     - 115
   * - total
     - 1,003

The loop takes 1,003 ps of the 1,111 ps cycle, a margin of 108 ps. The margin
holds only with the loop's cells in SLVT and its long wires on M6. With RVT
cells the loop misses by about 150 ps. The macro figures rest on typical-only
views, so the total is an estimate until the placed timing of the loop
replaces it.

Port budgets
~~~~~~~~~~~~

Budgets are measured from the mean clock arrival at the registers, in ns of
the port's clock. Every input, clocks too, is driven by
``BUFx4_ASAP7_75t_R``, and each output drives 5 fF. Those of the top's
functional ports are the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 38

   * - top port
     - direction
     - budget (ns)
     - reason
   * - ``ft_*``
     - input
     - 0.45
     - the branch predictor's timing
   * - ``redir_*``
     - input
     - 0.61
     - the back end's timing
   * - ``fill_*`` inputs, ``fill_req_ready`` included
     - input
     - 0.56
     - the decoders' timing
   * - ``uq_*``, except ``uq_credit``
     - output
     - 0.50
     - the uop queue's timing
   * - ``ahb_*``
     - input, output
     - 1.25 of ``hclk``
     - the fabric's timing
   * - ``ft_ready``, ``fill_ready``
     - output
     - 0.55
     - registered and gated only by the reset and the gate state, and the
       sender needs the rest of the cycle
   * - ``fill_req_valid``, ``fill_req_addr``
     - output
     - 0.50
     - straight from a register, like the slots
   * - ``uq_credit``
     - input
     - 0.50
     - captured beside the pins in the free-clock credit register
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - input
     - 2.0 of the 10 ns shift clock
     - shift mode only, with ``scan_en`` and ``test_mode`` held at 0 by case
       analysis in ``func`` and ``bist``
   * - ``scan_out``
     - output
     - 2.0 (shift)
     - tester strobe
   * - ``tms``, ``tdi``
     - input
     - 2.0 of ``tck``
     - tester timing
   * - ``tdo``
     - output
     - 2.0 of ``tck``
     - launched on the falling edge
   * - ``rst_n``, ``hresetn``, ``trst_n``
     - asynchronous
     - max delay 1.0
     - ``set_max_delay -ignore_clock_latency`` into the synchronisers (for
       ``trst_n`` into the asynchronous resets of the test access port),
       with ``set_false_path -hold``

The partition's budgets are derived from the loop budget at SS with the
1.111 ns period and 35 ps uncertainty. They are the specification's and are
not locked. The scan ports are timed as at the top, and all partition inputs
are driven by ``BUFx4_ASAP7_75t_R`` with all outputs driving 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - bank port
     - direction
     - budget (ns)
     - reason
   * - ``nl_valid``, ``nl_ptr0``, ``nl_ptr1``
     - output
     - 0.78
     - The metadata read (240) and way mux (45) leave about 300 ps inside the
       bank (1,111 - 780 - 35 = 296). The rest of the loop up to the next
       bank's pins (wire, select, enable and drive, 488 ps) plus margin is
       outside.
   * - ``lk_en``, ``lk_set``, ``lk_way``, ``lk_by_addr``, ``lk_key``
     - input
     - 0.10 to 0.80
     - The loop reaches the bank's pins at about 773 ps, and margin brings
       it to 800. The mux level (60) and the macro setup (55) remain. The
       earliest arrival is 100 ps: every ``lk_`` driver in the top starts at
       an issue register and passes a select level and the spine's repeated
       wire, more than 100 ps at FF. The macros' 50 ps hold time is met
       against it, and the flat hold check of both levels holds the top to
       it.
   * - ``rsp_*``
     - output
     - 0.85
     - The response crossbar chain and the check in the top take most of the
       cycle.
   * - ``fl_valid``, ``fl_set``, ``fl_key``, ``fl_count``, ``fl_uops``,
       ``fl_invalidate``, ``tr_*``
     - input
     - 0.55
     - The fill register and the training logic sit in the spine, and the
       wire crosses half the top.
   * - ``fl_done``, ``fl_done_set``
     - output
     - 0.60
     - credit return to the fill register
   * - ``bist_*`` inputs
     - input
     - 0.55
     - registered in the collar
   * - ``bist_fail``
     - output
     - 0.55
     - registered in the sequencer
   * - ``rst_n``
     - input
     - 0.55
     - the top's synchronised reset, a timed synchronous input

Threshold voltages
~~~~~~~~~~~~~~~~~~

At most 35 % of the cells at each level may be SLVT. The loop's cells are SLVT
by design, about 150 in each bank and about 1,400 in the top (8 % of its
17,000 cells). These counts are estimates from the loop's bit count and
repeater spacing and are fixed at RTL freeze. Every other cell is RVT unless
timing repair needs otherwise.

Clock structure
---------------

The core clock enters at the centre of the south edge, runs up the middle
channel to the spine centre and branches along the spine to each bank's clock
pin (the middle of its pin edge) and to the top's groups. The bank's own tree
is accounted for when the top's tree is balanced, so that the banks' and the
top's registers see one mean arrival.

The tree builder takes a bank's pin as a sink with the longest internal path
of its view, but the top's registers sit one clock gate and a subtree below
the register tree's leaves, so the built tree clocks the banks' registers
early. After the tree, the flow delays each bank's pin with a chain of
buffers in the spine until pin latency plus the midpoint of the view's
shortest and longest internal paths meets the mean latency of the top's
registers at SS, within 15 ps (run T8: one to three BUFx4 a bank, the banks'
registers at 790 to 815 ps against a mean of 805 ps).

Leaf gating cannot meet the idle limit, so the clock is gated near the root.
Every gate is an ICG behind ``uop_clock_gate``, with ``scan_en`` on its test
pin. Every gate's enable is registered one cycle ahead, so no gate enable lies
on the loop, and all gates are held open while the core reset is asserted,
because the resets are synchronous.

=================== ==================================================
root gate           flops behind it
=================== ==================================================
IN                  fetch-target queue
fill register       the top's fill register and bank credits
CK                  hold, window registers, check and training state
AL                  slot registers
BIST                sequencer
bank read           response register (enable: the registered ``lk_en``)
bank fill           write buffer, valid and replacement flops, training
bank BIST           collars
=================== ==================================================

The bank's fill gate is the one exception. ``fl_valid``, ``fl_invalidate``
and ``tr_valid`` come without warning, so its enable takes them directly,
together with registered terms for an occupied buffer, a pending training and
the registered ``lk_en``. The three inputs leave registers in the spine and
reach the bank by 0.55 ns, and the gate sits at the bank's clock pin, so the
enable is off the loop and has about 300 ps to spare.

What must capture without warning stays on the free clock: the redirect and
credit-return capture registers, the IS state, each bank's lookup registers,
the core-side synchronisers and the gate-enable registers themselves. These
are about 500 of some 29,700 core-clock flops (about 3,100 in each bank and
4,900 in the top, estimated from the register list and fixed at RTL freeze),
under 2 %. Even with the few hundred fabric-clock flops ungated, the free
flops stay under 3 %, against the target of at least 95 % of flops behind
gates.

``ft_ready`` and ``fill_ready`` are low while their group's gate is closed,
and a valid seen at the pins opens it, so the first fetch target or fill after
idle takes one more cycle. The macro clocks are free, and a macro is enabled
only by its chip enable, so no macro is enabled while the block is idle. The
fabric and test clocks drive only the AHB-Lite slave and the test access port,
which sit in the spine above the south pins.

Power grid and IR drop
----------------------

The bank's grid has M1 and M2 rails with M5 and M6 straps over the macros,
and its supply pins are its M6 straps. The top's own rows use the same rails
and straps. The top adds M7 straps over the banks and an M8 and M9 mesh fed
from bumps on a 50 um grid. The M7 straps stand in pairs, one of each rail,
every 4.736 um, a period that divides the bank pitch, so that a pair
straddles the centre of every bank, where the grid analysis draws each bank
pin's current; M8 and M9 straps stand every 5.4 and 6.25 um a rail.

Each M7 strap reaches the rails of its net through a stack of vias at every
rail that it crosses, and each stack takes M3 to M6 tracks. In the top's
rows the stacks are removed at the global route wherever the 5 um square
around a stack holds more than 380 signal pins, because the detailed router
cannot finish among them where the issue unit's cells are densest. About
2.5 % of the stacks go, and a rail then runs at most 35 um between two
stacks. At about 1 uA for each micrometre of rail, a stretch of 33 um drops
about 4 mV on the M1 and M2 rails, which the grid analysis of the routed top
includes.

The static drop of 3 % per rail at 1.25 times full-load power is shared as
1.0 % for the bank and 2.0 % for the top, since the drops of the two levels
add. Static drop is linear in current, so the limits read 0.8 % for the bank
and 1.6 % for the top at full-load power (5.6 mV and 11.2 mV at the typical
corner's 0.70 V).

Full load is two lookups to different banks plus a fill to a third bank,
every cycle, with each 64x256 access at 4.0 mW and each 64x64 access at
1.5 mW. A lookup reads six macros (19.0 mW) and a fill writes two data macros
and one metadata macro (9.5 mW), so the macros take 47.5 mW at full load. The
bank is judged at its own full load, a read of all six macros every cycle
(19.0 mW of macros).

The top's static drop is computed with each rail fed from its own bumps on a
50 um grid, the two grids half a pitch apart. A bump is a 16 um pad over the
M9 straps of its rail, and it feeds each strap of its rail beneath the pad
(three with M9 straps every 6.25 um a rail) at points 2 um apart along the
pad, since a single point per bump overstates the drop next to it. The feed
points are written from the top's grid (``signoff/uop_cache_bumps.toml``,
generated by ``scripts/bump_sources.tcl``).

Scan
----

The design has full scan with synchronous resets. The top has 16 core-clock
chains, each running through one of the two chains of one bank, balanced
within 10 %, and one chain for the fabric clock's flops. Chains stay in one
clock domain. The test access port's flops stay out of the chains.

========= ============ ==================================== ===============
chain     clock        path                                 flops
========= ============ ==================================== ===============
0 to 15   ``clk``      chain ``k mod 2`` of bank ``k/2``,   2,369 to 2,371
                       then a top segment
16        ``hclk``     AHB-Lite slave and fabric halves     53
========= ============ ==================================== ===============

Chain ``k`` enters at ``scan_in[k]`` and leaves at ``scan_out[k]`` on the
south edge. At RTL freeze each core chain holds 2,136 or 2,137 bank flops and
233 or 234 top flops, 2,369 to 2,371 in all, so one load takes about 2,371
shift cycles (23.7 us at 10 ns), and the fabric chain holds 53 flops. The
flow replaces the flops with scan flops and stitches the chains after
placement. The clock gates are held open in shift through their test pin.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - target
     - value
     - judged by
   * - core clock
     - 900 MHz (1.111 ns), uncertainty 35 ps setup and 8 ps hold
     - signoff timing
   * - fabric clock
     - 400 MHz (2.5 ns), uncertainty 75 ps setup and 8 ps hold
     - signoff timing
   * - scan shift
     - 100 MHz
     - signoff timing, scan shift simulation
   * - memory BIST
     - at 900 MHz, passing on the final netlist
     - signoff timing in ``bist``, testbench runs ahb, tap and bist_fail on
       the final netlist (signoff gatesim)
   * - corners
     - SS 0.63 V 100 C with 5 % OCV, hold also at FF
     - signoff timing
   * - next-line pointer loop
     - one cycle
     - placed timing of the loop, then signoff timing
   * - throughput
     - two windows per cycle with the predicted pair in different banks
     - testbench run workload, ``FIGURE windows_per_cycle`` at least 2.0
   * - bank conflict
     - one window lost per conflict
     - testbench run conflict, ``FIGURE windows_lost_per_conflict`` at most
       1.0
   * - fill
     - one cycle in a bank that is not being read
     - testbench runs workload (``FIGURE fills_per_cycle``) and misses
   * - redirect latency
     - at most 6 cycles with no conflict (5 by design)
     - testbench run redirect, ``FIGURE redirect_latency_cycles``
   * - input delay
     - fetch targets 450 ps, fills 560 ps, redirect 610 ps
     - signoff port budgets
   * - output delay
     - uop slots 500 ps
     - signoff port budgets
   * - AHB-Lite
     - 1.25 ns in both directions
     - signoff port budgets
   * - idle power
     - standard-cell power at most 15 % of full load
     - power of the idle and full-load runs
   * - one-window power
     - standard-cell power at most 60 % of full load
     - power of the one-window and full-load runs
   * - clock gating
     - at least 95 % of flops behind gates, no macro enabled when idle
     - netlist count, power of the idle run
   * - static IR drop
     - at most 3 % per rail at 1.25 times full load, bumps on a 50 um grid
       (0.8 % bank and 1.6 % top at full load)
     - signoff IR at each level
   * - SLVT
     - at most 35 % of cells at each level
     - netlist count at each level
   * - utilisation
     - 54 % in the partition
     - signoff placement figures
   * - channels
     - at most 10 um at the top
     - floorplan check
   * - shapes
     - top about 2.5 to 1, partition 3:2 with all pins on one long edge
     - floorplan check
   * - routing layers
     - top M1 to M7 with M8 and M9 for power only, partition M1 to M6
     - signoff routing
   * - size
     - about 185,000 instances and 48 macros as placed (about 21,000 cells
       in each bank and 17,000 in the top)
     - first synthesis cell count
   * - capacity
     - 4,096 uops (8 banks, 64 sets, 2 ways, 4 uops)
     - by construction
   * - test
     - full scan with synchronous resets
     - scan shift simulation
