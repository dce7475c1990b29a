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
spine between them.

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

A line pointer names a line by place: bank in bits [9:7], set in bits [6:1]
and way in bit [0]. Pointer 0 names the line fetched after this one and
pointer 1 the line after that. The line at stream position ``p`` is correctly
trained when its pointer group holds pointer valid set, pointer 0 naming the
line delivered at ``p+1`` and pointer 1 the line delivered at ``p+2``.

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
* When pointers are available but IS cannot issue (see below), they are saved
  and used in the first cycle in which IS can issue.

A lookup at position ``p`` is issued only if all of these hold in that cycle:

* ``p`` is at most two past the newest target received, so that no more than
  two windows can ever wait for their targets;
* the uop credits left, less four for each window in flight (issued and not
  yet sent to the uop queue), cover four more uops;
* no miss is waiting for a fill, no BIST is running and the core is out of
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
  target's address, the line is missing from the bank. If the bank had a fill
  for that set in its buffer during the lookup's RD cycle (``rsp_fill_match``),
  or writes a fill into that set in this cycle, CK requests a re-issue, which
  will find the line or the buffered fill again. Otherwise the block waits for
  a fill into that bank and set and sends one miss request with the target's
  address. The wait ends, with a re-issue, in the cycle after the bank reports
  a fill written or dropped in that set, or on a redirect.

A redirect lookup that fails is re-issued from the redirect address in the
same way, so a wrong line pointer costs a re-issue and never a wrong window.

Pointer training
~~~~~~~~~~~~~~~~

CK keeps the place, the stored pointer group and a fill flag of the last two
windows delivered since the last redirect or reset. When the window at
position ``p`` is delivered, the line at ``p-2`` is due for training if its
stored pointer group differs from its correct value or has a parity error.
Training writes the whole pointer group, with its parity, through the write
port of the line's 64x64 macro, under a mask that leaves the rest of the word.
At most one training is sent per cycle; when two are due, the older line's is
sent and the other is dropped.

A training is not sent when a fill into the line's bank and set was in the
bank's buffer during the line's RD cycle, or was sent to the bank after it,
because the fill may have replaced the line. In the bank, a pending training
waits for a cycle in which no fill is written. It is dropped if a fill into the
same set is buffered or accepted before it is written, if the line's valid bit
is clear, or if an invalidation arrives.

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

The bank's write buffer holds ``FILL_DEPTH`` fills (4, accepted from 2 to 6)
in arrival order. The oldest is written in any cycle in which the bank is not
read and no BIST runs, into the way that the set's replacement bit names. It
writes both data macros of the way and the whole metadata word, with the
pointer group cleared, and sets the line's valid bit. The bank reports the
write (``fl_done`` with its set) in that cycle and returns the entry's credit.

Each set's replacement bit names its next victim. A fill into way ``w`` and a
read that matches in way ``w`` both set it to the other way. A fill is written
even when the set already holds the same line. With two matching ways, an
address-driven lookup takes way 0.

Redirects
~~~~~~~~~

A redirect at the pins in cycle ``r`` is captured at the end of that cycle and
acts in cycle ``r+1``:

* the fetch-target queue is emptied, and the redirect address is entered at
  position 0;
* every lookup in flight, the hold, the window registers, a saved pointer
  pair, a waiting miss and the training history are cleared;
* the redirect lookup is issued.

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
rst_n     Resets the pipeline, the banks' valid bits, replacement bits, write
          buffers and training, the BIST sequencer and the core halves of the
          crossings. Ready and valid outputs fall with the synchronised reset,
          so no transfer is accepted in its first cycle. AHB-Lite accesses to
          core registers get an ERROR response while it lasts, and an access
          that is waiting for the core when it arrives ends with ERROR.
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

Memory BIST
-----------

The BIST sequencer in the top drives all 48 macros at once with March C-:
write 0 up; read 0 and write 1 up; read 1 and write 0 up; read 0 and write 1
down; read 1 and write 0 down; read 0. Each macro has a collar that takes the
macro from the function, writes the background to every bit and compares every
bit read, keeping a sticky fail flag. The sequencer is started by an AHB-Lite
write or by the test access port. While it runs, the block accepts no fetch
target, redirect or fill, and issues no lookup. When it ends, every line is
invalidated, since the test has overwritten the macros.

Test
----

Full scan with synchronous resets. The top has 16 core-clock chains, each
running through one of the two chains of one bank, balanced within 10 %, and
one chain for the fabric clock's flops. Chains stay in one clock domain. The
test access port's flops stay out of the chains.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[7:0]`` and answers every access with
no wait state except those to core registers. A core register access crosses
to the core clock and back by a handshake, with ``ahb_hreadyout`` low until
it completes. Every access is taken as a 32-bit word. An access to an address
not listed, or to a core register while the core is in reset, gets the
two-cycle ERROR response. Writes to read-only registers are ignored.

======= =============== ====== ====== ==============================================
offset  name            domain access contents
======= =============== ====== ====== ==============================================
0x00    ID              fabric RO     0x554F_4301
0x04    FABRIC_STATUS   fabric RO     bit 0: the core is in reset
0x08    CONTROL         core   WO     bit 0: invalidate; bit 1: start BIST; bit 2:
                                      clear the counters; reads 0
0x0C    BIST_STATUS     core   RO     bit 0: busy; bit 1: done; bit 2: passed
0x10    BIST_FAIL0      core   RO     fail flags of banks 0 to 3, bank ``b`` macro
                                      ``m`` at bit ``6b+m``
0x14    BIST_FAIL1      core   RO     fail flags of banks 4 to 7, bank ``b`` macro
                                      ``m`` at bit ``6(b-4)+m``
0x18    WINDOWS         core   RO     windows delivered
0x1C    CONFLICTS       core   RO     bank conflicts at issue
0x20    REISSUES        core   RO     re-issues after a failed check
0x24    MISSES          core   RO     misses that waited for a fill
======= =============== ====== ====== ==============================================

Macro ``m`` of a bank is numbered: 0 and 1 for way 0's data macros (uops 0-1
and 2-3), 2 and 3 for way 1's, 4 for way 0's metadata macro and 5 for way 1's.
The counters are 32 bits and wrap. BIST_STATUS passed is set when the run is
done and no fail flag is set.

Test access port
----------------

The port follows the IEEE 1149.1 state machine, with a 4-bit instruction
register that reads 0b0001 in Capture-IR. ``tdo`` changes on the falling edge
of ``tck``. Test-Logic-Reset selects IDCODE.

=========== ====== ================================================================
instruction code   data register
=========== ====== ================================================================
IDCODE      0x1    32 bits, 0x10C0_0001
BIST_START  0x8    1 bit; Update-DR with a 1 requests a BIST run
BIST_RESULT 0x9    51 bits captured in Capture-DR: bit 0 busy, bit 1 done, bit 2
                   passed, bits [50:3] the 48 fail flags as in BIST_FAIL0 and 1
BYPASS      0xF    1 bit; every other code also selects BYPASS
=========== ====== ================================================================
