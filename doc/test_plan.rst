Test plan
=========

The top-level testbench ``uop_cache_tb`` drives the block only at its pins
and checks it against a reference model written from the specification. The
banks are tested where they stand. The design is simulated with Verilator
(``--binary --timing``), and the macros use the models in ``sim/``. Each run
is selected by ``+test=NAME``, prints what it checks, and ends with
``BENCH PASS`` only when every check held.

Testbench
---------

The testbench contains the following parts.

==================== ==============================================================
part                 function
==================== ==============================================================
drivers              fetch targets, redirects, fills, uop-queue credits and the
                     miss-request ready, driven on the falling edge of ``clk``
decoder model        answers each accepted miss request with the line for that
                     address four cycles later, and can be silenced
uop queue model      holds 64 uops, returns credits one cycle after it receives
                     slots, or slowly, randomly, or not at all
AHB-Lite master      single transfers, with wait states and the two-cycle ERROR
test access port     IEEE 1149.1 sequences on ``tck``, which can be stopped
monitor              samples every output on the rising edge of ``clk``
reference model      ``uop_model`` in ``tb/uop_model.sv``
==================== ==============================================================

A line's contents are a function of its start address, so the window that
every target must receive is known. Each uop carries the line's address and
its own index, which makes a wrong, lost, repeated or reordered uop visible
in the message. The reference model records every fill that the block
accepts and applies the replacement rule where it leaves no choice. A line
must be present when it was the last fill into its set, or when its set has
had at most two fills since the last invalidation. A line must be absent when
it has not been filled since the last invalidation or core reset. In every
other case either outcome is accepted.

Checks
------

No output is judged before the core reset has acted. Gate-level runs start
every flop, memory and synchroniser from a random value, and ``rst_n`` passes
two synchroniser flops before the synchronised reset acts, so the monitor
starts at the third rising edge of ``clk`` after ``rst_n`` is first asserted.
The first reset of a run holds ``hresetn`` low for at least three edges of
``hclk``, and every AHB-Lite and test access port check comes after it.
``trst_n`` acts at once.

The monitor makes these checks in every run.

=============================== =================================================
check                           rule
=============================== =================================================
window contents                 every valid slot holds the next uop of the line
                                whose start address is the oldest undelivered
                                target, in position order, with each window
                                whole and at most two windows per cycle
slot valids                     a run from slot 0
redirect                        slots in cycles r and r+1 may come from the old
                                path, and from r+2 on only from the new one
stale lines                     no window for a line that must be absent, later
                                than 12 cycles after the invalidation (40 where
                                windows read earlier may wait in the hold)
reset cycles                    ``ft_ready``, ``fill_ready``, ``uq_valid`` and
                                ``fill_req_valid`` are low in every cycle in
                                which the synchronised core reset is asserted
credits                         the uop queue never holds more than 64 uops
BIST                            ``ft_ready`` and ``fill_ready`` stay low for 400
                                cycles after the BIST is first seen busy
miss request address            one of the next eight undelivered targets, and
                                every older one is delivered within 8 cycles
miss request hold               valid and address stay until accepted, also
                                through a redirect
one request per wait            a second request for the same address needs a
                                redirect, a reset, an invalidation, its window,
                                or a fill into its set accepted no earlier than
                                40 cycles before the first request
filled line                     no miss request for a line that must be present
                                and was filled 40 or more cycles before
counters                        after traffic stops, WINDOWS equals the windows
                                delivered and MISSES the miss requests raised
watchdog                        200,000 core cycles, and a limit on every wait
=============================== =================================================

The last rule is switched off where a test starves the fill buffer or
injects a parity fault, since a fill may then wait longer than 40 cycles or
be written into a failing way.

Some runs add checks of their own.

=============================== =================================================
check                           rule
=============================== =================================================
throughput                      the workload delivers at least two windows per
                                cycle, the conflict run loses at most one
                                window per conflict, and the trained way 1 loop
                                of the stream run delivers at least 76 windows
                                in 40 cycles, which an untrained line in bank 0
                                cuts to about 20
redirect latency                the first window of a redirect to a line in the
                                bank of its pointer is at the ``uq_`` ports five
                                cycles after the redirect
trained loop                    REISSUES does not change while a trained loop
                                runs, also through credit stalls, late targets
                                and redirects into it
first cycle after reset         ``ft_ready`` and ``fill_ready`` are high in the
                                first cycle after ``rst_n`` (resets run)
idle after traffic              no macro is enabled after
                                ``+no_access_after_ns``, which the conflict run
                                reaches 1,000 cycles after its traffic has ended
BIST flags                      the fail flags in BIST_FAIL0, BIST_FAIL1 and
                                BIST_RESULT are exactly those of the macros that
                                ``+ram_fault`` names
ready in reset                  ``ahb_hreadyout`` is high in every fabric cycle
                                from the edge at which the synchronised fabric
                                reset takes hold to its release, at power-up and
                                in mid-traffic (resets run)
conflict count                  CONFLICTS equals the cycles in which a pointer 0
                                lookup is driven alone while pointer 1 names the
                                same bank, seen at the bank ports, on a loop of
                                same-bank neighbours with about one line in six
                                skipped by the targets (stream run, probe check)
training after idle             no re-issue follows a redirect that meets an idle
                                check stage, nor two fills into a delivered
                                line's set while the stage idles (stream run)
held-back request               no request is raised for a wait that a redirect
                                or an invalidation ends in the cycle in which the
                                older request is taken, with the invalidation
                                placed as described below (misses run)
one-cycle core reset            ``rst_n`` low at one edge of ``clk`` after two
                                deliveries and 40 idle cycles leaves the training
                                history and the gated valid bits cleared (resets
                                run, probe check)
BIST_RESULT after a start       captured 4 to 20 ns after a new start (placed
                                from the CONTROL write, as described below), it
                                reads busy or the previous run's final result,
                                after a passing run (ahb run) and a failing one
                                (tap run)
=============================== =================================================

The loops that count re-issues keep their lines in way 1. Line ``k`` of such
a loop is placed in set ``(s + 37k) mod 64``, so that every set bit is seen
at 0 and at 1 and a training written into a wrong set costs re-issues. A
shadow line is filled into each set first, which puts the loop line in way 1.
Every line of these loops holds four uops, so a window issued beyond the
credits overruns the uop queue.

A re-issue retrains the lines that pointed wrongly, but a lookup that reads
such a line before its training is written still gets the old pointers. The
pass after a change of the stream may therefore re-issue as well, and the
runs count re-issues only from the pass after that.

Two checks read signals inside the block, and a netlist has no such names.
They are compiled only when ``UOP_PROBES`` is defined and are run on the RTL
by ``make bench-probes``. Without the define the stream and resets runs make
every other check and print that their probe check was not compiled.

==================== ========= =====================================================
check                run       signals read
==================== ========= =====================================================
conflict count       stream    the bank ports ``lk_``, ``nl_`` and ``rsp_`` at the
                               top
one-cycle core reset resets    the synchronised core reset, the check stage's
                               history, hold, window and training valids, the slot
                               valids, the held fill, the fill credits and the gate
                               enables
==================== ========= =====================================================

Runs
----

==================== ======================================================= ========
run                  what it covers                                          findings
==================== ======================================================= ========
workload             a 32-line loop alternating bank 0 and bank 1 is filled, R1
                     trained over two passes and measured for 600 cycles
                     with a fill into banks 2 to 7 in every cycle; prints
                     ``windows_per_cycle``, ``fills_per_cycle`` and the
                     measured phase (``power_from_ns``, ``power_to_ns``);
                     fails below 2.000 windows per cycle or on a re-issue
conflict             a 25-line loop over all banks with two same-bank
                     neighbours; prints ``windows_lost_per_conflict``, with
                     the conflicts counted by the issue rule, and compares
                     CONFLICTS; fails above 1.000 or on a re-issue; then
                     idles with ``+no_access_after_ns=2000``
redirect             latency from a long idle, with a stale way, to a        R5, R10
                     trained line, in mid-stream with discarded targets in
                     the redirect cycle, and during a miss wait with the
                     request held; a wrong bank must cost a re-issue, and a
                     missing line a miss request; two loops trained in
                     opposite orders in the two ways of the same sets, with
                     redirects from idle and in mid-stream into the way 1
                     loop, which must cost no re-issue; prints
                     ``redirect_latency_cycles``, which must be 5
idle                 3,000 cycles with the clock running and no request,     R14
                     with ``+no_access_after_ns=100``
one_window           a 16-line loop in bank 0, so that every pair conflicts  R14
                     and one lookup is issued per cycle, without fills
misses               a plain miss after reset; a fill buffered while its     R4
                     bank is read in every cycle, which must not lead to a
                     miss request; fills sent 0 to 11 cycles after a
                     redirect to their line with the decoder silent, so
                     that a wait for a fill already written hangs; an
                     invalidation while two fills wait in a busy bank,
                     after which both lines must miss; a miss waiting
                     while the decoder holds back its fill, invalidated
                     with no fill and with the fill taken from four cycles
                     before the invalidation to two after it, each without
                     a redirect, where the window must be delivered and a
                     fill taken in the invalidation's cycle or the four
                     before it must be requested again; both ways of all
                     512 sets filled at one fill per cycle, with two fills
                     of one set in consecutive cycles, every line fetched,
                     then invalidated, after which each of the 1,024 lines
                     must give a miss request
stream               targets that differ from the predicted line only in     R2, R3,
                     set or only in bank; a trained line in bank 6 and one   R4
                     in bank 0 whose way is refilled before its training
                     is due, after which the refilled line must cause no
                     re-issue; credits held back, returned one at a time
                     and at random, and targets arriving late and pausing,
                     on a trained loop in way 1 whose way 0 lines are
                     invalidated before it is filled, which must cost no
                     re-issue; the second line of a trained 8-line loop
                     replaced by a line whose place differs in one pointer
                     bit, for each of the ten bits, and put back, in a loop
                     over seven banks and in one held in bank 0; full load
                     with pairs in every bank and the elder one, four and
                     seven banks above, at two windows per cycle with a
                     fill every cycle and no re-issue; for every source
                     bank and every other target bank, a trained loop in
                     which the source's line names a pair in the target's
                     bit-0 neighbour and the target, with no re-issue;
                     random traffic with redirects, wrong banks, duplicate
                     fills and four lines per set, ending without a
                     redirect (``+seed``)
parity               ``+meta_parity_fault=u_bank2.u_meta0``; the line in
                     the failing way must miss and be refilled
resets               ``rst_n`` alone in mid-traffic followed by a target, a  R5, R6,
                     redirect and a fill in its first cycle, with both       R8
                     ready outputs high in that cycle; ``hresetn``
                     alone during a waiting access, with an access in its
                     first cycle and the pipeline running on; ``trst_n``
                     alone in the middle of a scan, with IDCODE read from
                     its first ``tck`` edge
ahb                  every register, writes to read-only registers, ERROR    R6
                     for unmapped addresses and during the core reset, the
                     counters and their clear, invalidation, a passing BIST
                     with a target and a fill held at the pins, a core
                     reset in the middle of a BIST run, after which
                     BIST_STATUS reads 0, a loop is filled and fetched and
                     a new run passes, and a core reset arriving during a
                     waiting read and a waiting BIST start, which must not
                     run
tap                  reset with ``tck`` stopped, IDCODE, Capture-IR, BYPASS, R8
                     an unassigned code, a BIST started from the port with
                     ``+ram_fault=u_bank5.u_meta1``, which must flag that
                     macro alone, and a start requested during the core
                     reset, which must not run
bist_fail            ``+ram_fault=u_ram``, a fault in all 48 macros;
                     BIST_STATUS, both fail registers and BIST_RESULT must
                     flag every one
==================== ======================================================= ========

The bank's configuration names the faulty macros ``u_meta0.u_ram`` (parity)
and ``u_meta1.u_ram`` (tap), because its netlist flattens each macro's
instance to a name such as ``u_u_meta1.u_ram`` and one name must match both
the RTL and the netlist. The parity fault then lies in set 9 of way 0 in every
bank, and the tap run must flag the six way 1 metadata macros.

The misses run finds the invalidation's cycle from the block's behaviour. The
testbench starts each CONTROL write at the same phase of ``hclk`` against
``clk``, so the invalidation reaches the core the same number of cycles after
the write starts. A waiting miss that gets no fill raises its new request
four cycles after the invalidation, which places it for the fill sweep and
for the held-back request. A fill taken in that cycle is discarded at the
pins, and one taken in the cycle before is in the fill register when the
invalidation arrives. A fill taken one or two cycles after it is sent to the
bank by the time the re-issue is checked and must cause no new request. The
older fills of the sweep are written in the two cycles before the
invalidation or at the end of its own cycle, and the invalidation clears
their lines with the rest.

The start of a BIST run is not seen at the pins, so the ahb and tap runs
place each BIST_RESULT capture from the address phase of the CONTROL write
that starts the run. The start is taken from 2.5 to 15 ns after that address
phase (about 6 ns in the RTL). The captures are stepped by one fabric cycle
(2.5 ns) from at most 6.5 ns to at least 35 ns after the address phase, so
they cover 4 to 20 ns after the start at every latency in that range, and the
run fails when they do not.

The findings R7, R9, R11, R12 and R13 are covered outside the testbench, by
the four-state simulation, placed timing, global routing, the cell count and
the scan shift simulation.

Running
-------

``tb/run.sh`` builds the testbench with the files listed in ``design.json``
and runs every run, or those named on its command line, with logs in
``build/bench/``. ``BENCH_DESIGN=designs/uop_bank.json`` selects the bank's
file list and runs, and ``BENCH_OUT`` another log folder. ``+trace`` prints
every target, redirect, window, fill and miss request. ``BENCH_DEFINES`` is
passed to Verilator. ``make bench-probes`` (``tb/probes.sh``) builds with
``+define+UOP_PROBES`` in ``build/bench/probes`` and runs stream and resets.
It fails on a build error, a run without ``BENCH PASS`` and a run whose probe
check did not run. The twelve runs simulate about 36,000 core cycles and take
about one second together, after a build of about 80 seconds.

Register crossing bench
-----------------------

``make crossing-bench`` (``tb/crossing.sh``, Icarus Verilog) connects the
AHB-Lite slave to the core's register block through wires with transport
delays inside the 1,111 ps bound of the crossing. The index takes 50 ps, the
write flag and data 600 ps, and the request 0, 100, 600 or 1,000 ps. Writes
of 3 and 7 to BIST_STATUS meet a fabric reset at four edges around the raised
request, at ten phases of the core clock against ``hclk``, 320 trials in all.
The bench fails if the core makes any control pulse in them. Plain writes to
CONTROL come first and must each give their pulse.

Power ratios
------------

The idle and one-window limits of the specification, section Targets, are
held on standard-cell power against the full-load run. The ``signoff``
command measures the full-load run alone, so the project checks the ratios
with ``scripts/power_ratios.sh`` (``make power-ratios``, outside CI). It
simulates the runs workload, one_window and idle on the netlists, has OpenSTA
report their power from the simulated activity, and counts the macro accesses
in the simulation.

The bank's netlist stands in all eight bank instances of the top's netlist.
Verilator simulates them with the platform's models of the combinational
cells, the models in ``sim/`` for the macros and the clock gate, and models
with nonblocking assignments for the flops (``scripts/power_ratios_cells.v``),
because Verilator lets one clock edge run through a chain of the platform's
table-based flops. The testbench is not changed. A main program of its own
(``scripts/power_ratios_trace.cpp``) writes a SAIF trace of the design over a
window, and a module bound to each macro counts its enables. Each run is
simulated twice from the same seed, first to find its window and then with
the trace.

==================== ==========================================================
run                  window
==================== ==========================================================
workload             the measured phase that the run prints (``power_from_ns``
                     to ``power_to_ns``), 600 cycles
one_window           the measured phase that the run prints, 600 cycles
idle                 the last 2,000 of the run's 3,000 idle cycles
==================== ==========================================================

OpenSTA reads both netlists, the top's SPEF and the bank's for each instance,
the typical Liberty (TT, 0.70 V, 25 C), the functional constraints and each
trace. Standard-cell power is the reported total without the macros' own
internal and leakage power. The switching power of the nets that the macros
drive stays in it. Macro power counts as an access every chip enable of a
64x256 macro and every read or write enable of a 64x64 macro seen at a rising
clock edge in the window, at 4.0 and 1.5 mW for an access in every cycle.

The check fails on a ratio above its limit and also when it cannot read its
inputs: a missing or empty file, a run without ``BENCH PASS``, a trace whose
duration is not its window, a count of macro ports other than 32 of each
kind, a zero full-load power, more than 0.5 % of the cell pins without traced
activity, or more than 1 % of the loaded drivers without parasitics or with
part of them. A level given without parasitics (``POWER_TOP_SPEF=none``) is
analysed with pin capacitance alone, which the last line of the report
states. ``make power-ratios-fault`` gives the idle run the full-load trace and
must see the check fail on the idle ratio and on the trace's duration. The
report, a few lines for each run and the table below, is written to
``build/power/power_ratios.rpt``.

Some steps work around the tools, as follows.

* The SAIF writer counts a toggle for every bit that is high when the trace
  opens, so a second trace of that first state is subtracted.
* OpenSTA gives no activity to pins that it reaches only through clock-to-output
  arcs, which leaves the macros' read data and the logic that only it feeds
  without any. The macros' Liberty views are read without the arcs into their
  outputs, so that these pins take their traced activity.
* The SAIF reader takes no hierarchy divider inside a name, which the flattened
  top gives its cells and nets, so the copies of the top's netlist and SPEF
  write ``$`` in its place.

==================== =========== ============ ============ ============ ===========
netlists             full load   one window   ratio        idle         ratio
                     (mW)        (mW)                      (mW)
==================== =========== ============ ============ ============ ===========
top synthesised      32.1 + 47.5 12.2 + 19.0  38.0 %       4.13 + 0     12.9 %
without parasitics,
bank routed
top placed, bank     47.0 + 47.5 18.5 + 19.0  39.4 %       4.19 + 0     8.9 %
routed
==================== =========== ============ ============ ============ ===========

Each power is standard cells plus macros, and the ratios are of standard
cells. The first row was run on an earlier routing of the bank than the
second. Both pass the limits of 60 % and 15 %. The figures are estimates. The
macro power is the specification's figure for an access, and the SRAM views,
which are typical-only, are not used for it. The top's parasitics come
from placement, before its clock tree exists, so its clock nets carry pin
capacitance alone and no clock buffers. The free part of that tree runs in
every cycle and will raise the idle figure, against a limit of 7.0 mW at the
placed top's full load. The simulated clock period is 1.112 ns, since the
testbench's half period is rounded to 1 ps, which lowers every activity by
0.1 %.

The gate-level testbench takes about 15 minutes to build on four threads and
5 GB, the six simulations about a minute, and the analysis about 5 minutes and
3 GB.

Not covered
-----------

Re-issues are counted only in trained loops, in the refilled-line case and
after pointer aliases. Elsewhere a wrong but well-formed pointer costs only
throughput. The pointer parity bit is not corrupted by any run. The value of
``ahb_hrdata`` outside the data phase of a read and the number of AHB-Lite
wait states are not checked, since the interface manual does not define
them. The way that a first fill takes after reset is assumed
to be way 0 when a redirect pointer is formed, and a wrong guess costs only a
mispredicted successor. The parity run fetches only the faulty set's own
line. The fault is permanent, and alternating that line with a line that
hits in the other way steers every refill into the failing way, so the
specified design livelocks.

The conflict count sees only pairs used in the cycle in which their pointers
arrive. A pair that IS saves for a later cycle would be reported as lost, and
none occurs in the run. The training cases after an idle check stage rely on
the core reset leaving every replacement bit on way 0. The ready check in
reset runs only in the resets run, and BIST_RESULT is not checked for
consistency while busy reads 1. The one-cycle core reset catches a missed
reset only in the training history, since the other gated valid bits are
already clear once the stage is idle. It does not cover the fetch-target
queue's gate or an unknown state at power-up, which Verilator cannot show.
Without ``UOP_PROBES`` the case still resets the core for one cycle and sends
a fetch target, but it passes on the RTL with the four gate enables reverted.
The crossing bench covers the fabric reset alone, not the core reset, and on
the RTL before the mend it found failures with the request's wire at 100 and
600 ps but none at 1,000 ps.

A fill held in the fill register for want of a bank credit while an
invalidation discards it cannot be made at the pins with a miss waiting. No
lookup is issued during the wait, so the bank drains its buffer and the credit
returns before the decoder's fill arrives. The misses run covers the fill
register only with a fill taken in the cycle before the invalidation.

Six of the bank's 20 control mutants are not caught. Three of them cannot be
reached from the pins of the top, and the other three are the terms that drop
a training for a fill into its set.

============================== ===================================================
mutant                         why it is not caught
============================== ===================================================
``bist_clear_q`` stuck at 0    the sequencer raises ``bist_clear`` at the same
in the BIST gate enable        edge as ``bist_en``, so ``bist_mode_q`` opens the
                               gate in the same cycle and the term is redundant
``~rst_n`` stuck at 1 in the   the extra clocks load only the collars' address
BIST gate enable               and data registers, whose values reach no macro
                               and no output outside a BIST run
``done_set_q`` loaded in every ``fl_done_set`` then differs only while ``fl_done``
cycle                          is low, and the top reads it only with ``fl_done``
training dropped for a fill    reachable, since a training that is kept writes
into its set                   the old line's pointers into the new line, but
                               the refilled-line cases in banks 6 and 0 do not
                               catch them, and no run yet places a fill into
                               the trained set in the cycles that these terms
                               decide
============================== ===================================================

Four-state simulation
---------------------

A short simulation in Icarus Verilog shows that no control output is unknown
after reset, with every clock running and with ``tck`` stopped. Its
testbench ``four_state_tb`` (``tb/four_state_tb.sv``) is separate from
``uop_cache_tb``. No flop, latch or memory is initialised, so each starts at
X. Every input has a known value at all times. The valids are low except for
one lookup and its fill, ``fill_req_ready`` and ``ahb_hready`` are high,
``uq_credit`` is 0, ``tms`` is high, and ``scan_en`` and ``test_mode`` are
low. In the first cycle after the synchronised core reset ends, a redirect
looks up a line in bank 7 that no fill has written, so its macros read X.
The miss request is answered with the line four cycles later, and its window
must be delivered. Twenty ``hclk`` cycles after ``hresetn`` a read of
BIST_STATUS must end with OKAY. Each run lasts 400 core cycles after the
resets end.

======== ====================================================================
run      resets and clocks
======== ====================================================================
running  ``clk``, ``hclk`` and ``tck`` run. ``rst_n``, ``hresetn`` and
         ``trst_n`` are asserted from time 0 and released together at
         20.3 ns, while ``tck`` is low.
stopped  ``tck`` stays at 0. ``trst_n`` starts high and is pulsed low from 4
         to 12 ns. ``rst_n`` and ``hresetn`` are driven as in the running run.
======== ====================================================================

Each signal is judged 20 ps before every rising edge of its clock, from the
edge given below to the end of the run, and must be 0 or 1. Edges are counted
from the assertion of the signal's reset. The judged outputs are those on
which a neighbour acts without a qualifier. The test access port and the
BIST request are judged through the hierarchy. In a netlist their flops are
found by instance name (``scripts/four_state_probes.py``), and the run fails
when one of the four groups has none.

========================================= ========= =========== ==================================
signal                                    clock     judged from reason
========================================= ========= =========== ==================================
``ft_ready``, ``fill_ready``,             ``clk``   edge 3      gated by the synchronised core
``fill_req_valid``, ``uq_valid``                                reset, which is low after two edges
``ahb_hreadyout``                         ``hclk``  edge 3      gated by the synchronised fabric
                                                                reset
``ahb_hresp``                             ``hclk``  edge 4      a register, reset at edge 3
``tdo``                                   ``tck``   ``trst_n``  reset asynchronously, and judged at
                                          and       low         every edge of ``clk`` too, since
                                          ``clk``               ``tck`` may be stopped
``u_tap.state``, ``u_tap.instruction``    ``clk``   ``trst_n``  reset asynchronously
                                                    low
``u_bist_seq.start`` (RTL) or             ``clk``   edge 4      the BIST request at the core and
``u_tap.bist_start`` (netlist),                                 the sequencer's run flag, reset at
``u_bist_seq.busy``                                             edge 3
========================================= ========= =========== ==================================

Data outputs are qualified by a valid and are only noted in the log.
``uq_uops`` is known from core edge 5 (6 in the synthesised netlist),
``ahb_hrdata`` from fabric edge 4, and ``scan_out`` throughout, since it is
tied low until the chains are stitched. ``fill_req_addr`` is known only from
the first miss request, because its register has no reset.

Icarus Verilog 13 cannot compile the RTL. It rejects the indexed part
selects of packed two-dimensional arrays in ``uop_issue`` and ``uop_bank``
and stops on the arrays of packed structures in ``uop_check``. The runner
therefore elaborates the RTL with Yosys (``read_slang``, hierarchy kept)
into a word-level Verilog model and simulates that with the models in
``sim/``. The model's muxes give X on an unknown select wherever their inputs
differ, as gates do, where an ``if`` statement of the RTL would take its
``else`` branch. An unknown that an RTL simulation would hide can therefore
show in the model.

With ``FOUR_STATE_NETLISTS`` set to the top's and the bank's netlists, the
same testbench runs on them with the platform's cell models
(``$FLOW_HOME/platforms/asap7/verilog/stdcell``) and the memory models of
``sim/``. The platform ships RVT models only, so the runner renames a copy
of them for the SLVT cells in its output folder. The clock gates are then
the platform's ``ICGx1_ASAP7_75t_R``, whose latch is a UDP that passes an
unknown enable to the gated clock. Every gate that clocks a reset flop has
its enable held high while its reset is asserted (see the specification,
section Clock structure), so its latch holds a 1 before the synchronous
resets act.

``make four-state`` runs both runs on the RTL in about four seconds.
``make four-state-netlist`` runs them on ``build/cache/6_final.v`` and
``build/bank/6_final.v`` and fails when either is missing.
``make four-state-fault`` applies ``tests/cases/four_state_no_reset.patch``,
which removes the reset of the fetch-target queue's ready register, to a
copy of the RTL, and passes only when both runs fail on ``ft_ready``.
``scripts/four_state.sh`` prints one line for each run and writes its model
and logs to ``build/four_state`` (``FOUR_STATE_OUT``). It fails on a compile
error, a missing file, a step longer than 60 seconds (300 on netlists) and a
run without a verdict.

======================================= ======= ====================================================
design                                  run     result
======================================= ======= ====================================================
RTL                                     running PASS, the window delivered and the read OKAY
RTL                                     stopped PASS, the window delivered and the read OKAY
RTL without the ready register reset    running FAIL ``ft_ready`` unknown at 22.756 ns, core cycle 21
RTL without the ready register reset    stopped FAIL ``ft_ready`` unknown at 22.756 ns, core cycle 21
synthesised netlists of the top and the running PASS, 20 port flops and 2 request flops judged
bank (``1_synth.v``)
synthesised netlists                    stopped PASS
======================================= ======= ====================================================

The synthesised netlists take about 75 seconds for both runs. The final
netlists had not been built when these runs were made, so the check has not
run on them.

Scan shift simulation
---------------------

Every scan chain is shifted through in a gate-level simulation, at each level
of the hierarchy. The bank is simulated alone from its netlist, with its two
chains from ``scan_in[1:0]`` to ``scan_out[1:0]``. The top is simulated from
its netlist with eight instances of the bank's netlist. Each of its 16 core
clock chains runs through one chain of one bank and then through a share of
the top's own ``clk`` flops, and chain 16 holds the flops of ``hclk``. The
cells use the platform's models
(``$FLOW_HOME/platforms/asap7/verilog/stdcell``) and the macros the models in
``sim/``.

The length and polarity that each chain must show are taken from the
netlist's structure. ``scripts/scan_trace.py`` follows each ``scan_in``
through buffers, inverters, the SI and QN pins of the scan flops and the
bank's scan ports until it reaches a ``scan_out``. Every scan flop is an
SDFH cell, which has only a QN output, so a chain without inverters delivers
its pattern inverted when it holds an odd number of flops. The trace fails
when a chain breaks, forks, loops back, ends at another ``scan_out`` or holds
flops clocked from more than one clock port, and when a scan flop lies on no
chain. The clock port of a flop is found back through buffers, inverters and
clock gates.

The testbench ``scan_shift_tb`` (``tb/scan_shift_tb.sv``) holds ``scan_en``
and ``test_mode`` at 1 and drives ``clk``, ``hclk`` and ``tck`` from one
10 ns clock, with ``rst_n``, ``hresetn`` and ``trst_n`` asserted. It shifts a
pseudo-random pattern, one bit for each chain in every cycle, for twice the
longest chain plus 100 cycles, and samples ``scan_out`` before each rising
edge. A chain of length L passes when its output from cycle L on equals the
pattern of L cycles earlier, with the traced polarity, and is never unknown.
Otherwise the testbench reports the length and polarity at which the output
matches over at least 64 cycles, or that it matches at none. At the top, the
longest of the 16 core clock chains may exceed the shortest by at most 10 %.

The platform's flop models have no delay from clock to output. In Verilator
a value then passes more than one flop on a rising edge, and the placed
bank's chains matched at 1,089 and 1,118 flops instead of 2,136 and 2,137.
Icarus Verilog shifts the bank's netlists correctly without a delay, but it
races in the same way in a small case in which one flop's clock passes 20
more buffers than its neighbour's. The runner therefore writes copies of the
models into its output folder with 10 ps from clock to output on the
sequential cells. It also renames copies for the LVT and SLVT cells, since
the platform ships RVT models only. The clock paths keep zero delay, so every
flop sees its edge at the same time.

=========================== ======================================================
target                      what it runs
=========================== ======================================================
``make scan-shift-bank``    the bank, from ``SCAN_BANK_NETLIST``
                            (``build/bank/6_final.v``)
``make scan-shift``         the top, from ``SCAN_TOP_NETLIST``
                            (``build/cache/6_final.v``) and ``SCAN_BANK_NETLIST``
``make scan-shift-fault``   the bank with each of the two faults below, and passes
                            only when each fails for its reason
=========================== ======================================================

A database (``.odb``) may be named in place of a netlist, and the runner then
writes its netlist without taps, end caps, fill and decaps.
``scripts/scan_shift.sh`` writes to ``build/scan_shift`` (``SCAN_SHIFT_OUT``)
and simulates with Icarus Verilog, or with Verilator when
``SCAN_SHIFT_SIM=verilator``. It fails on a missing netlist, model or tool, a
compile error, a trace without chains and a simulation without a verdict.
The faults are described in ``tests/cases/`` by a bank chain, a position
from its ``scan_in`` and a pin. The runner applies them to a copy of the
bank's netlist when ``SCAN_SHIFT_FAULT=1``, with the case in
``SCAN_SHIFT_FAULT_CASE``.

========================== ============================================================
fault                      expected failure
========================== ============================================================
``scan_shift_cut_si.txt``  SI of flop 700 of bank chain 1 left open. The trace breaks
                           after flop 699, and the simulation sees ``scan_out[1]``
                           unknown.
``scan_shift_se_low.txt``  SE of the same flop tied low. The trace passes, and the
                           simulation finds that the output matches at no length.
========================== ============================================================

The runs below used the bank's routed netlist, the bank's placed database and
the top's placed netlist (``3_4_place.v``). The top's routed netlist had not
been built, so ``make scan-shift`` has not run on its default inputs.

=============================== ========= ============================================ ========
netlists                        simulator result                                       time
=============================== ========= ============================================ ========
bank, routed                    Icarus    PASS, chain 0 of 2,136 flops with its output 3.8 min
                                          true, chain 1 of 2,137 flops inverted
bank, placed (``.odb``)         Icarus    PASS, the same chains                        3.1 min
bank, routed                    Verilator PASS, the same chains                        5.3 min
bank, routed, SI open           Icarus    FAIL in the trace and the simulation, as     3.0 min
                                          expected
bank, routed, SE tied low       Icarus    FAIL in the simulation alone, as expected    3.0 min
top, placed, with the routed    Icarus    PASS, chains 0 to 15 of 2,369 and 2,371      56 min
bank                                      flops (233 and 234 of the top's own),
                                          chain 16 of 53 flops, every output
                                          inverted, balance 1.001
=============================== ========= ============================================ ========

Verilator was tried on the top only with a netlist
that the project's scan scripts had stitched without placement. It compiled
for 34 minutes on three jobs, with about 10 GB in one compiler process, and
shifted in 7 minutes, where Icarus Verilog took 58 minutes on one thread.
Icarus Verilog is the default because it needs one thread and little memory
and shows unknown values.

The cells have no delay in the simulation beyond the 10 ps above, so hold on
the scan paths is left to static timing in the ``shift`` mode. Capture is not simulated, the test
access port's flops are out of the chains, and the one clock of the
testbench cannot show a chain that crosses clock domains, which only the
trace finds. Verilator has no unknown values, so a run with it finds an open
scan input only as a mismatch.
