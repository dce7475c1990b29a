Alligator-UOC micro-op cache interface manual
=============================================

The micro-op cache ``uop_cache`` meets the branch predictor, the back end, the
decoders and the uop queue on the core clock ``clk``, software on AHB-Lite on
the fabric clock ``hclk``, and test equipment at the test access port on
``tck`` and at the scan chains. Its eight banks are copies of the partition
``uop_bank``, whose ports are the contract between the bank and the top.

Cycles are counted on ``clk`` unless a port says otherwise. A signal driven in
cycle ``c`` is sampled at the rising edge that ends ``c``, called the end of
``c``. The stage names IS, RD, CK and AL and the stream positions are those of
the specification, section Pipeline.

Top ports
---------

.. list-table:: Core clock ports
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low, synchronised to ``clk`` inside
   * - ``ft_valid``
     - 2
     - in
     - ``clk``
     - bit 0 qualifies ``ft_addr0`` and bit 1 ``ft_addr1``
   * - ``ft_addr0``
     - 48
     - in
     - ``clk``
     - the older fetch target of the cycle
   * - ``ft_addr1``
     - 48
     - in
     - ``clk``
     - the younger fetch target of the cycle
   * - ``ft_ready``
     - 1
     - out
     - ``clk``
     - the valid targets are taken at the end of the cycle
   * - ``redir_valid``
     - 1
     - in
     - ``clk``
     - a redirect in this cycle (no ready)
   * - ``redir_addr``
     - 48
     - in
     - ``clk``
     - the redirect's fetch address, which becomes position 0
   * - ``redir_ptr``
     - 10
     - in
     - ``clk``
     - line pointer of the redirect's line: bank [9:7], set [6:1], way [0]
   * - ``fill_valid``
     - 1
     - in
     - ``clk``
     - a line fill is offered
   * - ``fill_addr``
     - 48
     - in
     - ``clk``
     - the line's start address: offset [3:0], bank [6:4], set [12:7], tag
       [47:13]
   * - ``fill_count``
     - 2
     - in
     - ``clk``
     - uops in the line minus one
   * - ``fill_uops``
     - 512
     - in
     - ``clk``
     - uop ``i`` in bits ``[128i+127:128i]``
   * - ``fill_ready``
     - 1
     - out
     - ``clk``
     - the offered fill is taken at the end of the cycle
   * - ``fill_req_valid``
     - 1
     - out
     - ``clk``
     - miss request to the decoders
   * - ``fill_req_addr``
     - 48
     - out
     - ``clk``
     - the fetch target that missed
   * - ``fill_req_ready``
     - 1
     - in
     - ``clk``
     - the decoders take the miss request at the end of the cycle
   * - ``uq_valid``
     - 8
     - out
     - ``clk``
     - slot valids, always a run of ones from slot 0
   * - ``uq_uops``
     - 1024
     - out
     - ``clk``
     - slot ``j`` in bits ``[128j+127:128j]``
   * - ``uq_credit``
     - 4
     - in
     - ``clk``
     - uops freed by the uop queue in this cycle, 0 to 8

.. list-table:: Fabric, test and scan ports
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``hclk``
     - 1
     - in
     -
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - 1
     - in
     - async
     - fabric reset, active low, synchronised to ``hclk`` inside
   * - ``ahb_hsel``
     - 1
     - in
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - 32
     - in
     - ``hclk``
     - address, bits [7:2] decoded as a word offset; bits [1:0] and
       [31:8] are not read
   * - ``ahb_htrans``
     - 2
     - in
     - ``hclk``
     - transfer type, a transfer when bit 1 is set
   * - ``ahb_hwrite``
     - 1
     - in
     - ``hclk``
     - write when 1
   * - ``ahb_hsize``
     - 3
     - in
     - ``hclk``
     - ignored, accesses are 32-bit words
   * - ``ahb_hwdata``
     - 32
     - in
     - ``hclk``
     - write data, in the data phase; bits [2:0] hold every writable
       field, and bits [31:3] are not read
   * - ``ahb_hready``
     - 1
     - in
     - ``hclk``
     - the bus's ready, an address phase is taken when it is high
   * - ``ahb_hrdata``
     - 32
     - out
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``hclk``
     - the slave's ready, low during wait states and the first ERROR cycle
   * - ``ahb_hresp``
     - 1
     - out
     - ``hclk``
     - 1 for ERROR
   * - ``tck``
     - 1
     - in
     -
     - test clock, 10 ns
   * - ``trst_n``
     - 1
     - in
     - async
     - test access port reset, active low
   * - ``tms``
     - 1
     - in
     - ``tck`` rise
     - test mode select
   * - ``tdi``
     - 1
     - in
     - ``tck`` rise
     - test data in
   * - ``tdo``
     - 1
     - out
     - ``tck`` fall
     - test data out
   * - ``scan_en``
     - 1
     - in
     - shift
     - shift enable, 0 in ``func`` and ``bist``
   * - ``test_mode``
     - 1
     - in
     - shift
     - 1 in ``shift``, 0 in ``func`` and ``bist``
   * - ``scan_in``
     - 17
     - in
     - shift
     - chain inputs, 0 to 15 on ``clk`` and 16 on ``hclk``
   * - ``scan_out``
     - 17
     - out
     - shift
     - chain outputs, as ``scan_in``

Transfers at the top
--------------------

Fetch targets
~~~~~~~~~~~~~

``ft_valid`` is ``2'b00``, ``2'b01`` or ``2'b11``. When ``ft_ready`` is high at
the end of a cycle, the valid targets are entered in the fetch-target queue,
``ft_addr0`` first. A valid target is held until it is taken, except after a
redirect, when the branch predictor withdraws it (see the specification,
section Redirects).

``ft_ready`` is high when the queue has room for two targets, the IN group's
clock gate is open, the core is out of reset and no BIST runs. The gate comes
out of reset open. After idle it is closed, and a valid target at the pins
opens it, so ``ft_ready`` rises in the next cycle. In the cycle after a
redirect, ``ft_ready`` still shows the room of the queue before the redirect.

Redirect
~~~~~~~~

``redir_valid`` is taken in any cycle in which the core is out of reset and
no BIST runs, and is ignored otherwise. The back end must therefore send no
redirect while a BIST run is busy. For the first window to leave in five
cycles, ``redir_ptr`` must name the line whose start address is ``redir_addr``.
Any other pointer costs a re-issue from ``redir_addr`` and never a wrong
window.

Fills
~~~~~

A fill is taken when ``fill_valid`` and ``fill_ready`` are high at the end of
a cycle. Uops above ``fill_count`` are stored as given and not sent.
``fill_ready`` is high when the fill register is empty or passes its fill on
in this cycle, its gate is open, the core is out of reset and no BIST runs.
The fill register's gate also comes out of reset open. A fill taken at the end
of cycle ``c`` is passed to its bank in ``c+1`` at the earliest and written at
the end of ``c+2`` at the earliest, so a lookup driven in ``c+3`` or later can
find it.

Miss requests
~~~~~~~~~~~~~

``fill_req_valid`` rises in the cycle after CK decides that a miss must wait,
with ``fill_req_addr`` the target's address. It stays high, with the address
unchanged, until ``fill_req_ready`` is high at the end of a cycle. A redirect,
an invalidation or a BIST run does not withdraw it. Only the core reset does.

Each wait sends one request. When a wait starts while an older request is
still raised, its request is raised in the cycle after the older one is
taken, and it is dropped unsent if the wait ends first or in the cycle in
which the older one is taken. At most one request is raised and one held back
at any time.

The decoders are expected to answer with a fill of the requested line, but
the block does not pair fills with requests. A wait ends on any fill written
or dropped in its bank and set, on an invalidation and on a redirect, and a
second request for the same address follows if the line is still missing.

Uop queue
~~~~~~~~~

Slots carry the windows checked in one cycle, packed as in the specification,
section Alignment. Each valid slot uses one credit. The block holds
``UQ_CREDITS`` (64) credits after the core reset. ``uq_credit`` is captured at
the end of its cycle ``c`` and counts at IS from cycle ``c+2``. It is at most 8
in a cycle, and the uop queue must not return more credits than it has
received. The queue is reset by the same core reset, and returns seen
while the core is in reset are ignored.

AHB-Lite
~~~~~~~~

An address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. The slave decodes ``ahb_haddr[7:2]`` as a word
offset and reads neither the two byte-address bits nor the bits above bit 7,
which the fabric decodes into ``ahb_hsel``. Every access is taken as a 32-bit word, whatever ``ahb_hsize``
says. Fabric registers answer with no wait state. A core register access
crosses to the core clock and back by a handshake, with ``ahb_hreadyout`` low
until it completes. An offset not in the map, and any core register access
while the core is in reset, get the two-cycle ERROR response. Writes to
read-only registers are ignored with an OKAY response.

Bank ports
----------

All bank ports are on ``clk``. The partition's scan ports are stitched by the
flow, and ``scan_out`` is tied low in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - name
     - width
     - dir
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - the top's synchronised core reset, used synchronously
   * - ``lk_en``
     - 1
     - in
     - read set ``lk_set`` of all six macros at the end of the cycle (IS)
   * - ``lk_set``
     - 6
     - in
     - set to read
   * - ``lk_way``
     - 1
     - in
     - predicted way, selects the pointers and, for a lookup by pointer, the
       data way
   * - ``lk_by_addr``
     - 1
     - in
     - choose the data way by comparing both ways with ``lk_key``
   * - ``lk_key``
     - 39
     - in
     - {tag, offset}, fetch address bits [47:13] and [3:0]
   * - ``nl_valid``
     - 1
     - out
     - in RD, the predicted way's valid flop and pointer valid bit both set
   * - ``nl_ptr0``
     - 10
     - out
     - in RD, the predicted way's pointer 0
   * - ``nl_ptr1``
     - 10
     - out
     - in RD, the predicted way's pointer 1
   * - ``rsp_hit``
     - 1
     - out
     - in CK, the data way matched (by address) or is valid with correct tag
       parity (by pointer)
   * - ``rsp_way``
     - 1
     - out
     - in CK, the data way
   * - ``rsp_fill_match``
     - 1
     - out
     - in CK, a write-buffer entry for the lookup's set was held during RD
   * - ``rsp_meta``
     - 64
     - out
     - in CK, the data way's metadata word
   * - ``rsp_uops``
     - 512
     - out
     - in CK, the data way's four uops
   * - ``fl_valid``
     - 1
     - in
     - enter a fill in the write buffer at the end of the cycle
   * - ``fl_set``
     - 6
     - in
     - the fill's set
   * - ``fl_key``
     - 39
     - in
     - the fill's {tag, offset}
   * - ``fl_count``
     - 2
     - in
     - the fill's uops minus one
   * - ``fl_uops``
     - 512
     - in
     - the fill's uops
   * - ``fl_invalidate``
     - 1
     - in
     - one-cycle pulse, invalidate all lines and mark the buffered fills
   * - ``fl_done``
     - 1
     - out
     - a buffer entry is written or dropped in this cycle, also the credit
       return
   * - ``fl_done_set``
     - 6
     - out
     - the set of that entry
   * - ``tr_valid``
     - 1
     - in
     - one-cycle training request
   * - ``tr_set``
     - 6
     - in
     - the trained line's set
   * - ``tr_way``
     - 1
     - in
     - the trained line's way
   * - ``tr_ptrs``
     - 21
     - in
     - {pointer 1, pointer 0, pointer valid}, metadata bits [62:42]
   * - ``bist_en``
     - 1
     - in
     - level, the collars take all six macros
   * - ``bist_req``
     - 1
     - in
     - a collar operation
   * - ``bist_write``
     - 1
     - in
     - the operation is a write
   * - ``bist_addr``
     - 6
     - in
     - the operation's address
   * - ``bist_data``
     - 1
     - in
     - the background, written to or expected in every bit
   * - ``bist_clear``
     - 1
     - in
     - clear the fail flags
   * - ``bist_fail``
     - 6
     - out
     - sticky fail flag of each macro ``m``
   * - ``scan_en``
     - 1
     - in
     - shift enable, also on the clock gates' test pins
   * - ``test_mode``
     - 1
     - in
     - test mode
   * - ``scan_in``
     - 2
     - in
     - chain inputs
   * - ``scan_out``
     - 2
     - out
     - chain outputs

Lookup and response
~~~~~~~~~~~~~~~~~~~

The top drives a lookup late in IS. ``lk_en`` reads set ``lk_set`` of all six
macros at the end of the cycle, and ``lk_way``, ``lk_by_addr`` and ``lk_key``
are captured in the bank's lookup registers at the same edge. The macros'
address and enable pins are driven from ``lk_set`` and ``lk_en`` through one
level of fill and collar mux only.

In RD, ``nl_valid``, ``nl_ptr0`` and ``nl_ptr1`` come combinationally from the
metadata macros through the way mux that the registered ``lk_way`` selects.
They carry no parity check and mean nothing outside the RD cycle of a lookup.

The response register is captured at the end of RD and read by the top in CK.
For a lookup by address, the data way is the way whose line matches
``lk_key`` (valid, tag parity correct, tag and offset equal), way 0 when both
match, and way 0 with ``rsp_hit`` at 0 when neither does. For a lookup by
pointer it is the registered ``lk_way``, and ``rsp_hit`` is 1 when that way
is valid with correct tag parity. A read with ``rsp_hit`` at 1 sets the set's
replacement bit to the other way at the end of RD.

Fill
~~~~

The top sends a fill only when it holds a credit for the bank. The write
buffer holds ``FILL_DEPTH`` entries in arrival order. The oldest is written in
a cycle with ``lk_en`` and ``bist_en`` both low, at the end of that cycle, into
way ``repl[set]``:

* both data macros of the way, full words
* the metadata word {pointer parity 0, pointers 0, pointer valid 0, tag
  parity, count, offset, tag} through the write port with the mask all ones
* ``valid[set][way]``, which is set, and ``repl[set]``, which is flipped

``fl_done`` pulses with ``fl_done_set`` in the next cycle. An entry whose set
is being read in RD is held for that cycle. ``fl_invalidate``
clears all 128 valid flops at the end of its cycle and marks stale the
buffered entries and a fill accepted in the same cycle. A stale entry is
drained in order without writing, one in each cycle whether or not the bank is
read, and still pulses ``fl_done``.

Training
~~~~~~~~

A ``tr_valid`` pulse leaves one pending training, and a newer one replaces
it. The bank writes it through the metadata write port, with the mask on bits
[63:42] and bit 63 the XOR of ``tr_ptrs``, at the end of the first cycle after
the pulse in which ``bist_en`` is low and the oldest buffered fill does not
hold it back. That fill holds the training back when the fill is live (not
marked) and could be written in the cycle, whether or not ``lk_en`` then holds
the fill back. A fill that waits out the RD cycle of a read of its own set
does not, and the training is written in that cycle. It is dropped in any of
these cases:

* an entry of its set is in the buffer when it arrives, marked or not
* a fill into its set is accepted in the cycle in which it arrives, or later
  but before the cycle in which the training is written
* the line's valid flop is clear when it would be written
* ``fl_invalidate`` arrives

BIST
~~~~

``bist_en`` hands all six macros to the collars, and no fill or training is
written while it is high or in the cycle after it falls. ``bist_req``, ``bist_write``, ``bist_addr`` and
``bist_data`` are registered in cycle ``t`` and drive the macros in ``t+1``. A
write sets every bit to ``bist_data``. A read's data is compared in ``t+2``
with all bits equal to ``bist_data``, and a mismatch sets the macro's
``bist_fail`` bit. The 64x64 macros are written through the write port (mask
all ones) and read through the read port. Macro ``m`` is numbered 0 and 1 for
way 0's data macros (uops 0 and 1, uops 2 and 3), 2 and 3 for way 1's, 4 for
way 0's metadata macro and 5 for way 1's.

Registers
---------

========= ================= ======= ======= ====================================
offset    name              domain  access  contents
========= ================= ======= ======= ====================================
0x00      ID                fabric  RO      ``0x554F_4301``
0x04      FABRIC_STATUS     fabric  RO      bit 0: the core is in reset
0x08      CONTROL           core    WO      bit 0: invalidate, bit 1: start BIST,
                                            bit 2: clear the counters, reads 0
0x0C      BIST_STATUS       core    RO      bit 0: busy, bit 1: done, bit 2:
                                            passed
0x10      BIST_FAIL0        core    RO      fail flags of banks 0 to 3, bank
                                            ``b`` macro ``m`` at bit ``6b+m``
0x14      BIST_FAIL1        core    RO      fail flags of banks 4 to 7, bank
                                            ``b`` macro ``m`` at bit ``6(b-4)+m``
0x18      WINDOWS           core    RO      windows sent to the uop queue
0x1C      CONFLICTS         core    RO      bank conflicts at issue, counted
                                            when pointer 1's lookup would
                                            otherwise have been issued
0x20      REISSUES          core    RO      re-issues after a failed check,
                                            not the one that ends a miss wait
0x24      MISSES            core    RO      misses that waited for a fill
========= ================= ======= ======= ====================================

Unused bits read 0. All core registers read 0 after the core reset. The
counters are 32 bits and wrap. BIST_STATUS passed is set when the run is done
and no fail flag is set. FABRIC_STATUS bit 0 and the ERROR answer to core
registers come from one copy of the core reset on ``hclk``. Bit 0 reads 1 from
two to three fabric cycles after the core reset takes hold until seven to
eight fabric cycles after it is released (13 core cycles and the
synchroniser). In the first two fabric cycles after the fabric reset it reads
0 whatever the state of the core.

Test access port
~~~~~~~~~~~~~~~~

The port follows the IEEE 1149.1 state machine, with a 4-bit instruction
register that reads ``0b0001`` in Capture-IR. ``tdo`` changes on the falling
edge of ``tck``. Test-Logic-Reset selects IDCODE. Data registers shift bit 0
first.

=========== ====== ================================================================
instruction code   data register
=========== ====== ================================================================
IDCODE      0x1    32 bits, ``0x10C0_0001``
BIST_START  0x8    1 bit, Update-DR with a 1 requests a BIST run
BIST_RESULT 0x9    51 bits captured in Capture-DR: bit 0 busy, bit 1 done, bit 2
                   passed, and bank ``b`` macro ``m`` at bit ``3+6b+m``
BYPASS      0xF    1 bit, and any other code also selects BYPASS
=========== ====== ================================================================

BIST_RESULT crosses from the core clock, and busy and done reach ``tck``
through synchronisers. Passed and the fail flags come from a copy that the
port takes when a run ends. Neither a start nor the core reset clears the
copy, and it reads as 0 while the synchronised done is 0. After a start, until
the synchronised done has fallen (two to three ``tck`` edges), done reads 1
with the previous run's passed and fail bits. While the core is in reset,
BIST_RESULT captures zeros once the synchronised done and busy have fallen,
two to three ``tck`` edges after the core reset takes hold.

Where requests meet
-------------------

Each case below gives the outcome at the ports and registers. A window sent
is always the window of its position, in position order, whatever the case.

Lookup and fill in one bank and set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup driven in cycle ``t`` reads the macros at the end of ``t``, and no
fill is written in its bank at that edge. What the lookup sees of a fill into
its set depends on when the fill is written:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - fill written at the end of
     - the lookup
     - CK in ``t+2``
   * - ``t-1`` or earlier
     - reads the new line
     - checks it
   * - ``t``
     - cannot happen, since the bank is read
     -
   * - ``t+1`` (RD)
     - reads the old line, ``rsp_fill_match`` is 1
     - re-issue
   * - ``t+2`` (CK)
     - reads the old line, ``rsp_fill_match`` is 1 if the fill was buffered
       in ``t+1``, and the top has sent it since ``t+1`` otherwise
     - re-issue
   * - ``t+3`` or later
     - reads the old line
     - wait, ended by a re-issue in the cycle after ``fl_done``, which comes
       one cycle after the write

The last column applies when the window fails and came from an address-driven
lookup of its own target. Any other window that fails is re-issued. A lookup
that reads the old line can hit on it, and its window is sent.

When a read that hits and a fill write fall at the same edge in one set, the
fill's update of the replacement bit wins, so the bit names the way that the
fill did not write. A fill does not cancel a lookup in flight. Two fills of one
line are both written, into the two ways in turn, and a lookup by address
then takes way 0.

A fill written between a lookup's read and its check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows ``t+1`` and ``t+2`` above cover it. A fill written at the end of RD
was held in the buffer during RD, so ``rsp_fill_match`` is 1. A fill written
in the CK cycle was either held during RD or sent by the top after it, and the
top counts both. Either makes CK re-issue. A later write ends the wait through
its ``fl_done``, which arrives in the cycle after the write, when the wait has
already begun. No fill into the set can therefore
be written without the missing lookup seeing it, so fetch never waits for a
fill that has already been written.

A fill buffered while its set misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``rsp_fill_match`` is 1, CK re-issues in the next cycle and sends no miss
request. The re-issue is the only lookup of its cycle, and IS issues nothing in
the following cycle, so the bank has at least one cycle without a read in each
round and writes at least one entry. The matching entry is written within
``FILL_DEPTH`` rounds, and the line is found by at most ``FILL_DEPTH + 1``
re-issues. Each one counts in REISSUES.

Pointer training and a fill on one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top sends no training for a line whose response had ``rsp_fill_match`` at
1, or when a fill into the line's bank and set was sent to the bank in or
after the line's RD cycle. The bank drops a training under the rules in
Training above, so no training is written once a fill into its set
has been buffered.

A lookup that reads the set at the edge at which the training is written gets
the pointer group as it was before the write. A fill's line therefore always
starts with a cleared pointer group, and training does not change the uops, tag,
offset or count of a line. The windows sent do not depend on training, and only
the REISSUES and CONFLICTS counts do.

A redirect in each stage
~~~~~~~~~~~~~~~~~~~~~~~~

A redirect is at the pins in cycle ``r`` and acts in ``r+1``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - where the work is in cycle ``r``
     - outcome
   * - IN, a target taken at the end of ``r``
     - discarded, with all targets in the queue. The redirect address is
       position 0 and targets taken from ``r+1`` on are positions 1, 2 and
       so on.
   * - IS, a lookup driven in ``r``
     - The macros are read, a hit still sets the replacement bit, and the
       response and pointers are discarded.
   * - RD, a lookup read at the end of ``r-1``
     - response discarded at CK in ``r+1``, pointers unused
   * - CK, windows checked in ``r``
     - They enter the window registers and are cleared in ``r+1``, and are
       not sent. A re-issue requested in ``r`` is dropped. A miss found in
       ``r`` raises its request in ``r+1`` unless an older one is still
       raised, and a raised request stays raised until taken. A training sent
       in ``r`` stands.
   * - AL, windows packed in ``r``
     - sent as valid slots in ``r+1`` (old path)
   * - slot registers, slots valid in ``r``
     - sent (old path)
   * - saved pointer pair, hold, waiting miss, training history
     - cleared in ``r+1``
   * - fill register, write buffers, pending training in a bank
     - not affected

No old-path slot is valid from ``r+2`` on. The redirect lookup is driven in
``r+1`` and its first window is at the ``uq_`` ports in ``r+5`` when its line
is in the bank named by ``redir_ptr``. The lookups and windows cleared in
``r+1`` no longer count against the credits in ``r+1``. When the credits left
cannot cover one more window in ``r+1``, the redirect lookup waits at IS,
ahead of any other lookup, until they can. A redirect in ``r+1`` clears the
first one's lookup in the same way, and its lookup is driven in ``r+2``.
WINDOWS counts the old-path windows sent in ``r`` and ``r+1`` and none of
those cleared.

A conflict during re-issue
~~~~~~~~~~~~~~~~~~~~~~~~~~

A re-issue and a redirect lookup are issued alone, so neither meets a bank
conflict in its cycle. The pointers that the re-issue returns in its CK
cycle are used like any others, and a conflict between them holds back pointer
1's lookup as usual.

When CK requests a re-issue in the cycle in which IS detects a conflict, the
lookup issued in that cycle is younger than the failing window and is squashed
with the rest. The held-back line is not issued, the saved pointers are
dropped, and the re-issue is driven in the next cycle. The conflict still
counts in CONFLICTS, and the re-issue counts in REISSUES.

Credits at zero
~~~~~~~~~~~~~~~

IS issues a lookup only when the credits left, less four for each window in
flight, cover four more uops. With no credits left nothing is issued, and the
pointers that arrive are saved for the first cycle in which IS can issue.
Windows already in flight were covered when they were issued, and their slots
are sent in full. While IS stops, the banks are not read and write their
buffered fills. The block never sends more valid slots than the credits it
holds.

The check's hold full
~~~~~~~~~~~~~~~~~~~~~

IS issues no position more than two past the newest target received, so at
most two windows wait in the hold and it cannot overflow. Once two wait, IS
stops and saves its pointers. A target taken at the end of ``c`` checks its
waiting window in CK from ``c+1``. A waiting window that then fails is
re-issued like any other, and a redirect empties the hold. The credits of
waiting windows stay reserved.

Invalidation
~~~~~~~~~~~~

The invalidation reaches all banks as ``fl_invalidate`` in one cycle ``v``.

* Lookups whose RD cycle is ``v`` or earlier see the old valid bits and may
  hit, and their windows are sent. Lookups whose RD cycle is ``v+1`` or later
  miss unless a fill was written after ``v``, and give no pointers.
* Each fill in a bank's buffer or accepted in ``v`` is dropped in its turn,
  with ``fl_done`` and its set, and returns its credit. A fill that the top's
  fill register passes to its bank in ``v`` is dropped there in the same way,
  and one that waits in the register for a credit is discarded and uses none.
* An entry written at the end of ``v`` is written, and its valid bit still
  ends ``v`` clear, because the clear wins.
* A pending training is dropped, and a training for a line read before ``v``
  finds the valid flop clear and is dropped too.
* A waiting miss ends in ``v`` and re-issues. It is re-issued again while
  ``rsp_fill_match`` finds dropped entries of the set still buffered, then
  misses, waits and sends a new miss request. A raised miss request stays
  raised.
* A miss found by CK in ``v`` counts in MISSES and its wait ends at once. Its
  request is raised only if no older one is still raised, and it re-issues in
  ``v+1``.

Seen from the ports, fills taken before the address phase of the CONTROL
write are dropped, fills taken after its response are kept, and either may
happen to fills taken in between. Windows of lines valid before the
invalidation may be sent until the next redirect. After the first redirect
that follows the write's response, every window sent comes from a fill that
was kept. An invalidation during a BIST run is carried out as well.

Tag or pointer parity error
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line with a tag parity error does not match. A lookup by pointer that reads
it returns ``rsp_hit`` 0 and is re-issued by address, which misses unless the
other way holds the line, and then waits for a fill with a miss request. The
fill goes into the way that the replacement bit names, so the bad line may
stay valid, but it is never sent.

The pointer loop carries no parity check, so a bad pointer group is used as
it is. The wrong line that it names fails the check and costs a re-issue. The
line is retrained when the window two positions later is delivered, since a
pointer parity error makes it due. A lookup by address uses the pointers of
its matched way only when pointer valid is set and the pointer parity is
correct. Neither error is reported other than through the counters.

Resets
~~~~~~

``rst_n`` and ``hresetn`` each pass a two-flop synchroniser, so each takes
hold at the second rising edge of its clock at which it is sampled low, and
is released at the second edge at which it is sampled high. The first cycle
after the reset begins at that release edge. A transfer taken at or before
the edge at which the reset takes hold is lost with the rest of the state.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - alone, in mid-traffic
     - first access after it
   * - ``rst_n``
     - Every line, window, target, fill, wait, training and credit is lost,
       and a BIST run stops. Ready and valid outputs are low, so
       ``fill_req_valid`` falls, and ``redir_valid`` and ``uq_credit`` are
       ignored. The block holds ``UQ_CREDITS`` credits
       again. The fabric side goes on, FABRIC_STATUS bit 0 reads 1, and core
       register accesses get ERROR.
     - ``ft_ready`` and ``fill_ready`` are high in the first cycle, and a
       target or fill offered then is taken at its end. The first target is
       position 0 and misses, since no line is valid. A redirect in the first
       cycle is taken. Software waits for FABRIC_STATUS bit 0 to read 1 and
       then 0 before it addresses a core register.
   * - ``hresetn``
     - The AHB-Lite slave and both halves of each crossing are reset. An
       access in flight is lost, and a core register write in flight either
       takes effect as written or is dropped. The pipeline, counters and a
       BIST run go on. ``ahb_hreadyout`` is high while the slave is in reset,
       as AHB-Lite requires.
     - An access whose address phase falls in the first cycle after the
       release is answered normally. The fabric must not address the slave
       from ``hresetn`` rising until then, since an address phase in those
       two cycles is not taken.
   * - ``trst_n``
     - The test access port goes to Test-Logic-Reset with IDCODE selected. No
       BIST run starts, and a run in progress goes on. The core and the
       fabric are not affected. ``trst_n`` must be held low for at least two
       ``clk`` periods with ``clk`` running, because a shorter pulse, or one
       given while ``clk`` is stopped, can be taken for a BIST start.
     - ``trst_n`` must rise while ``tck`` is low. The next rising edge of
       ``tck`` acts on ``tms`` from Test-Logic-Reset, and a DR scan then
       reads IDCODE.

AHB-Lite access when the core reset arrives
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core register access whose address phase falls while FABRIC_STATUS bit 0
reads 1 gets ERROR at once and starts no handshake. An access that is waiting
for the core when the reset arrives ends with ERROR. A write that ends this way
may have been carried out in the core before the reset, but the reset clears
whatever it set, so no write that ends with ERROR leaves a trace. Fabric
register accesses are answered normally throughout.

A BIST start while busy
~~~~~~~~~~~~~~~~~~~~~~~

A start is taken only when BIST_STATUS busy is 0. A start while busy, from
either port, is ignored, and a CONTROL write that carries it still gets OKAY.
Starts from both ports in one cycle give one run. A start from the test access
port while the core is in reset is ignored, and none is taken when the core
leaves reset.

A start clears done, passed and the fail flags and sets busy. At the end,
busy falls and done rises in the same cycle, and the flags and passed hold
until the next start or core reset.

A start while traffic flows raises ``bist_active`` four cycles before the first
macro access. From then ``ft_ready`` and ``fill_ready`` are low and IS issues
nothing. Lookups issued before are checked and their windows sent as usual, and
re-issues wait for the run to end. All lines, and all fills taken before the
end of the run, are lost, so a waiting miss re-issues after the run, misses
and sends a new miss request. A raised miss request stays raised. Issue resumes
after the final invalidation from where it stopped.

Register writes together
~~~~~~~~~~~~~~~~~~~~~~~~

One CONTROL write may set several bits, and each bit set is carried out. The
counters are cleared first, then the invalidation is made, then the BIST run
starts. A clear acts in the cycle ``c`` in which the core takes the write,
which is ``v-1`` for an invalidation made by the same write. It drops the
windows at the ``uq_`` ports in ``c`` and the conflicts, re-issues and misses
found in ``c-1``, and counts those found in ``c``.
