Protocol models
===============

The ordering and replay rules of the cache are checked by two Murphi models
before the issue unit is written. ``models/uop_messages.m`` describes the
block and its neighbours as exchanges of messages. ``models/uop_pipeline.m``
describes the IS, RD and CK stages cycle by cycle, with the bank tables that
they read and write. Both are checked by exhaustive search with Rumur
(Debian package ``rumur``), and ``make -C models`` runs them.

Both models use the smallest size at which requests collide. There are two
banks of one set, each with two ways, and three lines. Lines ``a`` and ``b``
map to bank 0 and line ``c`` to bank 1, so ``a`` and ``b`` compete for one set
and a pointer pair from ``c`` gives a bank conflict. The fetch-target queue
holds two targets and each bank's write buffer holds one fill.

Properties
----------

Both models check the same properties.

================== ==========================================================
property           how it is checked
================== ==========================================================
order              every window is checked and delivered at the oldest
                   undelivered position, so none is skipped or delivered twice
data               a delivered window holds the uops of its target's line
credits            no fill is sent to a bank without a buffer credit, no
                   credit is returned twice, and no window is sent to the uop
                   queue without a credit
unexpected message a bank accepts only lookups, fills, trainings and
                   invalidations, and the top only responses and fill reports;
                   a response must belong to a lookup that is owed one
training (R3)      a pointer training is never written into a way that a fill
                   has written since the trained line was read
miss wait (R4)     a miss never waits for a fill of its own line that was
                   already written, including one written between the
                   lookup's read and its check
progress           once the neighbours stop sending, every received target
                   is delivered
================== ==========================================================

Progress is checked by letting the model enter a quiet mode at any point. In
quiet mode no new target, redirect or invalidation arrives, the decoders
answer every miss request, and the uop queue returns every credit. The
message model then reports a deadlock when no rule can fire before every
received target is delivered. The pipeline model is deterministic in quiet
mode and fails when 24 cycles pass without a delivery while a target is
owed.

Message model
-------------

The top, the two banks, the branch predictor, the back end, the decoders and
the uop queue are separate agents. Each bank has an input queue of two
messages (lookups, fills, trainings and invalidations in the order the top
sent them) and an output queue of one message (responses and fill reports).
A bank writes its oldest buffered fill whenever it is not taking a message.
The top holds the fetch-target queue, the lookups owed a response, the
re-issue and miss-wait state, the fill register with one credit count per
bank, and the uop credits.

The top issues a lookup either by the target's address or, standing for a
pointer, at any bank, so the model checks the response handling for every
pointer value without storing pointers. A lookup squashed by a failed check
or a redirect still returns its response, which the top drops. Trainings are
sent for the previous window's line when a window is delivered, with the
fill flag of the specification.

Pipeline model
--------------

One rule is one clock cycle. Its inputs are a fetch target, a redirect or an
invalidation, and a fill from the decoders. The model holds the lookup
records of RD and CK, the hold of two windows, the window count in AL, the
issue position, the saved pointer pair, the re-issue and miss-wait state and
the training history. For each bank it holds the valid flops, tags, uops and
pointer groups of both ways, the replacement bit, the write buffer with its
stale marks and the pending training. Issue priority, the position, credit
and wait stalls, the bank's write slots and training slots, rsp_fill_match
and the same-cycle fill report at CK are modelled as the specification
states them, and no other stall or bypass.

Results
-------

============ ========== ======================= ======== ===========================
model        state bits states                  time     result
============ ========== ======================= ======== ===========================
uop_messages 311        below 0.3 million       1 s      deadlock (see below)
uop_pipeline 478        below 0.4 million       3 s      no delivery for 24 cycles
uop_messages 311        19,227,632              60 s     no error, with the fix
uop_pipeline 478        10,128,045              120 s    no error, with the fix
============ ========== ======================= ======== ===========================

Times are for four threads. The first two rows are the rules before an
invalidation ended a waiting miss. They stop at the first error, and the
number of states searched before it varies from run to run with the thread
schedule. The last two rows are the rules as the specification now states
them, with the change below, and search the whole state space. ``make model``
checks those rules, and ``make -C models OLD_RULES=1`` shows the earlier
rules failing. The runs write
their counterexample traces to ``build/models/uop_messages.log`` and
``build/models/uop_pipeline.log``.

The models were also run with single rules removed, to confirm that each
check can fail. Without rsp_fill_match, without the same-cycle fill report at
CK, or (in the message model) with a fill report ignored when it reaches the
top between a response and its check, a miss waits for a fill already
written. Without the bank's drop of a training that finds a fill buffered,
or without the fill flag at CK, a training is written over a refilled line.

Counterexample: a fill discarded by invalidation
-------------------------------------------------

A miss that waits for its fill is never released when that fill is discarded
from the top's fill register by an invalidation. The specification releases
a wait only on a fill report from the bank or on a redirect. A discarded fill
never reaches the bank, so no report follows, and the decoders have already
answered the only miss request.

The pipeline model's trace, with cycle numbers from reset:

===== =======================================================================
cycle event
===== =======================================================================
0     target ``a`` is accepted at position 0
1     IS issues an address lookup of ``a`` in bank 0
2     RD finds no valid way holding ``a`` and nothing in the write buffer
3     CK fails the check, so the block waits for a fill into bank 0 and
      sends a miss request for ``a``
4     the decoders' fill of ``a`` is at the pins while the invalidation
      pulse is asserted, so the fill is discarded
5     no fill is buffered in bank 0 and no redirect arrives, so the wait
      never ends
===== =======================================================================

The message model finds the same deadlock with the fill already held in the
fill register when the invalidation arrives.

The fix is one added rule, now in the specification's section Check: an
invalidation also ends a waiting miss, with a re-issue in the next cycle.
The re-issue misses again (every line is invalid), re-issues
while marked fills drain from the buffer, and then sends a new miss request.
Both models pass with this rule, and the RTL follows it. The testbench's
misses run holds a miss waiting while its fill is taken at the pins from four
cycles before the invalidation to two after it, with no redirect afterwards,
and checks that each window is delivered and that a new miss request follows
where the fill was discarded.

Decisions where the specification is silent
-------------------------------------------

The models take these rules. Each one is safe in both models, and the RTL is
expected to follow them.

* A lookup issued in the cycle in which CK fails a check is squashed with the
  other younger lookups. Its bank read still takes place, so that bank
  writes no fill in that cycle.
* A failed check also clears a saved pointer pair.
* When pointer 0's lookup passes the issue conditions and pointer 1's does
  not, pointer 0's lookup is issued alone and the next pair comes from its
  pointers, as after a conflict. When neither passes, the pair is saved.
* A redirect or re-issue that cannot issue because of the credit limit stays
  pending, and a redirect keeps its priority.
* A re-issue is an address-driven lookup. IS issues nothing in its RD cycle
  and takes pointers from it in its CK cycle when it matches.
* CK sends a training from a register in the cycle after the delivery. A
  training already registered when a redirect arrives is still sent.
* A training that reaches the bank in the cycle in which a fill into the same
  set is accepted is dropped.
* A metadata read and a training write at the same edge return the old
  pointer group.
* A fill written in the cycle of an invalidation leaves its line invalid. A
  fill accepted at the pins in that cycle is discarded.
* When a read hit and a fill write in one set fall in the same cycle, the
  fill sets the replacement bit.
* A marked fill is drained in the same free cycles as a write, and it does
  not hold back a pending training.
* rsp_fill_match also counts marked fills.
* A window that is not checked because two others were checked in that cycle
  waits in the hold. The hold never overflowed in the pipeline model.
* A miss request needed while an older one is still raised waits until the
  older one is accepted. If the wait ends first, the request is not sent.
* The pipeline model reports a fill write in its own cycle. The RTL reports
  it one cycle later and counts, in its place, every fill that the top has
  sent into the set since the lookup's RD cycle, so the model's report is the
  earlier of the two.
* In the message model, a fill report that reaches the top after a response
  and before that response is checked counts as rsp_fill_match. This is the
  message form of the fill written in the CK cycle.

What the models leave out
-------------------------

The first runs, with three lines taking any order, redirects to any line and
any number of invalidations, did not finish within five minutes. The models
were cut down to the limits below.

* Both models use one set per bank, three lines, a fetch-target queue of two,
  and one write-buffer entry per bank. Every line holds four uops, so credits
  are counted in windows.
* The branch predictor follows one straight-line program, ``a``, ``b``,
  ``c``, ``a``. Mispredicted pointers therefore come from redirects, refills
  and invalidation, and never from a changed branch outcome.
* Every redirect goes to line ``a``. In the pipeline model its line pointer
  names way 0, which is stale whenever ``a`` sits in way 1. The message model
  allows one redirect per run.
* Both models allow one invalidation per run.
* The decoders send only lines that were asked for. The pipeline model's
  decoders accept every miss request at once, so fill_req_ready is not
  modelled there.
* The pipeline model takes one fetch target per cycle, not two. Its uop queue
  holds three windows and returns credits in the cycle after it receives
  them. Alignment and the slot registers are counted, not modelled.
* The message model keeps at most two lookups outstanding and issues none
  while a squashed lookup is still owed a response. It checks for deadlock
  but not for livelock, which the pipeline model covers.
* Neither model covers tag or pointer parity errors, BIST, a reset during
  traffic, the AHB-Lite registers or the counters.
