Alligator-UOC micro-op cache design review
==========================================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each row below
is a fault that a case showed, with the change made to the plan and the
specification. R1 to R14 came from the first review and R15 to R19 from a
second review of the corrected plan. R20 was found by the protocol models
(see the document on the protocol models).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sixteen one-uop instructions at 0x1000 make four windows (0x1000,
       0x1010, 0x1020, 0x1030). Indexed by bits [8:6] and [14:9], all four
       fell in bank 0 set 8, so the two ways thrashed and every pair
       conflicted.
     - serious
     - Bank from bits [6:4], set from [12:7], tag [47:13] and start offset
       [3:0], so consecutive windows fall in consecutive banks.
     - testbench run workload
   * - R2
     - A pointer named the line of 0x0040_3000 (bank 0, set 24) for the
       target 0x0040_3400 (bank 0, set 26) with the same tag and offset. CK
       compared tag and offset only and sent the wrong uops.
     - serious
     - The lookup carries its bank and set to CK, and the whole 48-bit start
       address is compared.
     - testbench run stream (targets that differ only in bank or set)
   * - R3
     - Line L mispredicted, its successor missed, and the successor's fill
       replaced L's way before L's training was written. A whole-word
       training put L's tag over the new uops, and a masked one left a wrong
       parity.
     - serious
     - Training writes the pointer group with its parity under a mask,
       and is dropped when a fill into the line's bank and set was buffered
       at its RD cycle or sent after it.
     - testbench run stream (a refilled trained line)
   * - R4
     - With bank 3 read every cycle, the fill for target T waited in the
       buffer. The re-issue of T missed, the fill was written in the next
       idle cycle, and fetch then waited for a fill that would not come.
     - serious
     - On a miss the bank compares the set with its buffered fills
       (``rsp_fill_match``), and CK re-issues while a matching fill is
       buffered.
     - testbench run misses
   * - R5
     - In idle every root gate was closed. A redirect met a registered enable
       at 0 and was never captured, credit returns were dropped, and a target
       taken by a high ready was not stored. Enabling from the pins in the
       same cycle missed timing by about 90 ps.
     - serious
     - Redirect and credit capture, the IS state, the banks' lookup registers,
       the core-side synchronisers and the gate-enable registers run on the
       free clock, and ``ft_ready`` and ``fill_ready`` are low while their
       gate is closed.
     - testbench runs idle and redirect
   * - R6
     - ``hresetn`` alone cleared the fabric half of a toggle handshake and the
       core saw a new request. ``rst_n`` alone let a fabric write land after
       the core reset, and a ready fell one cycle after the internal reset.
     - serious
     - Each reset is synchronised into the other domain and resets both
       halves of every crossing. Core registers answer ERROR during the core
       reset, a BIST request counts only as an edge after it, and ready
       outputs are gated by the synchronised reset.
     - testbench run resets
   * - R7
     - With the valid bits in the 64x64 word, the first lookup after
       power-up or scan read X in simulation and random valid lines in
       silicon.
     - serious
     - The valid bits are flops in the bank, cleared by reset and
       invalidation, and they qualify hit, pointer use and parity.
     - testbench run resets, and the four-state simulation, whose first
       lookup after reset reads unwritten macros
   * - R8
     - With ``tck`` held low a synchronous ``trst_n`` never acted, so the
       test access port and its BIST request were unknown after a functional
       reset.
     - serious
     - The port's flops are out of scan and reset asynchronously by
       ``trst_n``.
     - testbench runs resets and tap (tck stopped before trst_n), and the
       four-state simulation with ``tck`` stopped
   * - R9
     - Recounted from the ASAP7 Liberty and the floorplan, the loop came to
       about 1,098 ps (240 + 45 + 328 of wire + about 315 of logic + 55 +
       115), a margin of 13 ps. A conflict check, a separate redirect mux and
       a collar mux had been left out.
     - serious
     - Each bank forms its enable and set in one AND-OR level from one-hot
       selects with the redirect folded in. The conflict flag leaves the
       loop, the fill and collar muxes merge, and the loop's cells are SLVT
       with M6 wires, about 1,003 ps.
     - placed timing of the loop
   * - R10
     - A redirect whose line had been refilled into the other way returned
       the wrong way's uops, failed the check and sent its first window in
       cycle 8.
     - moderate
     - The redirect's data way comes from the tag compare, and the pointer's
       way only selects its pointers, so the first window leaves in cycle 5.
     - testbench run redirect
   * - R11
     - At the cut beside the issue hub the spine carries about 2,400 wires
       (1,024 response, 570 fill, 150 check, 476 bank control and 156
       input), 84 % of the tracks of a 64 um spine.
     - moderate
     - The spine starts at 77 um, and the top at about 720 by 305 um.
     - global route of the top
   * - R12
     - With a fill queue in the top, its registers, crossbars, port buffers
       and hold buffers came to about 18,800 cells against about 17,000.
     - moderate
     - The top's fill queue is removed, and the fill register waits for a
       bank credit.
     - first synthesis cell count
   * - R13
     - Chains stay in one clock domain and each of the 16 runs through a
       bank, so no chain could take the few hundred fabric-clock flops.
     - moderate
     - One more chain for the fabric clock. The 10 % balance applies to the
       16 core-clock chains.
     - scan shift simulation
   * - R14
     - A one-window run that kept the full load's fills spent 28.5 of
       47.5 mW on macros alone, exactly the 60 % limit, and the run itself
       was not defined.
     - moderate
     - The one-window run has one lookup per cycle and no fills. The idle and
       one-window limits are held on standard-cell power, with total power
       reported beside them.
     - power of the idle, one-window and full-load runs
   * - R15
     - A fill written after a lookup's read and before its check was seen
       neither by the read nor by the miss check. The wait began after the
       only fill had been written, and fetch hung.
     - serious
     - ``rsp_fill_match`` covers every entry held during the RD cycle, CK
       also re-issues when the top has sent a fill into the set since that
       cycle, and the wait ends on a reported write or drop, which comes one
       cycle after the write.
     - testbench run misses
   * - R16
     - A redirect had no boundary in the target stream, so old-path targets
       taken around it could check the new path's windows.
     - serious
     - The redirect discards the targets taken up to and including its
       cycle, and the redirect address is position 0.
     - testbench run redirect
   * - R17
     - Fills accepted before an invalidation were written after it and
       became valid lines of the old code.
     - serious
     - Every accepted fill not yet written is marked, and a marked fill
       frees its entry without writing.
     - testbench run misses (all lines filled, then invalidated, and a miss
       waiting while its fill is discarded)
   * - R18
     - No port told the decoders which line was missing, so a miss could
       wait for a fill that nobody sent.
     - serious
     - The miss request ``fill_req_valid``, ``fill_req_addr`` and
       ``fill_req_ready``, one per wait, not withdrawn by a redirect.
     - testbench run misses
   * - R19
     - A core reset during an AHB-Lite access to a core register left the
       access without an end, and the fabric hung.
     - serious
     - The access ends with ERROR.
     - testbench runs ahb and resets
   * - R20
     - Found by the pipeline and message models: a miss waiting for its
       fill hung when an invalidation discarded that fill from the fill
       register or at the pins, since no fill report followed and the
       decoders had answered the only miss request.
     - serious
     - An invalidation also ends a waiting miss with a re-issue, which
       misses again and sends a new miss request.
     - the pipeline and message models (``make model``); testbench run
       misses
