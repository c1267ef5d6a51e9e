=============
Design review
=============

Before design work the architecture plan was checked against the requirements by
working concrete cases through it and recomputing its budgets. Each fault found is
listed once below with its failing case, its severity, the fix now in the
specification (the design specification and the interface specification) and the
test or run that covers it. Rows R-1 to R-6 come from a second reading of the plan, R-7 from the bank's routing,
and R-8 to R-10 from a reading of two changes made for the top's sign-off misses of
run R22 (the E6 clock gates and the top's supply grid). R-11 comes from a fresh
reading of the response chain and the E6 placement before run R25. R-12 and R-13 come
from cases worked at the ports against the interface specification. Every finding was
fixed, except R-6, which the design already handled, and R-9 and R-11, whose fixes
are open.
The results of the covering runs are kept in the run records and in the note
Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Bank 2's replay queue is full and bounced lookups to it come back every cycle,
       so retries win its slot over replays, the waiters never replay and both ports
       stop.
     - high
     - Replay ranks above retry. Registered full flags hold the bank's lookups and
       retries.
     - pipeline Murphi model (forward progress), ``test=hot_bank``
   * - DR-2
     - A hit bounced at a port that was not ready for one cycle carries no instance
       ID or kind, so its retry cannot be built and the lookup is lost.
     - high
     - Every result carries the instance ID and kind.
     - ``test=rsp_stalls``
   * - DR-3
     - With port 0 held for 5,000 cycles, bank 1's one replay request names port 0
       and is never granted, so port 1's waiters behind it stall.
     - high
     - One replay request per port. A grant names the port and gets that port's
       oldest ready entry or a bubble.
     - ``test=port_hold``
   * - DR-4
     - Both ports miss on one uncached instance in one cycle. The second match misses
       the first allocation, the instance fills two ways, and the way select returns
       another entry's data.
     - high
     - The match covers the allocations in E4 and E5, the victim choice skips their
       ways, and a multi-way hit is an assertion failure.
     - pipeline Murphi model, ``test=replay``
   * - DR-5
     - A credit loop of 4 to 6 cycles with 4 credits carries 0.67 to 1.0 sector per
       cycle, and 32 in-flight entries hold the rate only up to a 32-cycle round trip.
     - high
     - 8 credits from the counted loop, a credit returned as its sector leaves the
       buffer, and the round trip and credit-to-data latency stated.
     - ``test=fill_stream``, message Murphi model
   * - DR-6
     - No tag word is written after reset or BIST, so an all-ones start hits in four
       ways, and BIST under traffic overwrites an entry between its two fills.
     - high
     - A 64-cycle sweep after reset and after BIST with the ready outputs low, and a
       drain before BIST starts.
     - four-state reset simulation, ``test=resets``, ``test=bist``
   * - DR-7
     - With a toggle handshake, ``hresetn`` alone gives a phantom access and
       ``rt_rst_n`` alone repeats a pending BIST write.
     - high
     - Four-phase level handshake with a link check on each side, and ERROR while the
       rt domain is in reset.
     - ``test=ahb``, ``test=resets``
   * - DR-8
     - Seven registers give a 7-cycle hit, not 6, so there is no spare cycle for a
       station on the far crossing.
     - high
     - 7 cycles stated. E0 and E6 sit at the notch corner, so the longest bank-to-E6
       run is about 330 um.
     - ``test=workload`` (every uncontended hit at 7 cycles), E5 to E6 paths in the
       top's timing
   * - DR-9
     - Over a data row (about 1.9 W/mm2) the top's drop is estimated at 3.2% with
       point-source bumps and 1.5% with pad-shaped ones, against a top share of 1.4%.
     - high
     - 0.4% for the bank and 1.6% for the top, bumps modeled as pad footprints on M9,
       and wider straps over the data rows.
     - ``signoff run`` ir at both levels
   * - DR-10
     - A predictor read on the edge that writes its row gives an unknown word, and on
       the same counter the earlier update is lost.
     - medium
     - Bypass of the same counter at distances 1 and 2. A read of another field of
       the row being written is skipped and counted.
     - ``test=predictor``, four-state reset simulation
   * - DR-11
     - With port 1's multiplexer beside the notch's bottom edge, about 3,300 wires
       cross the band under the notch, 126% of its M4 and M6 tracks.
     - medium
     - Both ports' logic sits at the notch's inner corner, so only ``u_bank3``'s
       traffic uses that band, and runs can cross the banks on M6 and M7.
     - the top's global-route congestion map
   * - DR-12
     - The top's registers, buffers, multiplexers and repeaters add up to about
       20,000 cells, not 16,000.
     - medium
     - The top is counted again at the floorplan, repeaters included, and the plan is
       corrected. Nothing is padded or cut.
     - cell counts in the run records
   * - R-1
     - One port's response register is taken once every 12 cycles with 24 waiters.
       Bounced replays then overflow the 8-entry retry queue or block it.
     - high
     - A replay keeps its bank entry until the top reports it delivered, and is made
       ready again in place otherwise. A new lookup is granted only after it reserves
       a retry entry.
     - ``test=rsp_stalls``
   * - R-2
     - A lookup in the slot after a CANCEL matches the pending entry being freed and
       writes the queue after the wake-up, so it is never woken.
     - high
     - Frees are forwarded to lookups between their match and their queue write, and
       such a lookup enters the queue ready.
     - ``test=swaps``
   * - R-3
     - One stalled response port fills every bank's replay queue, and the shared full
       flags then hold the other port too.
     - high
     - Per-port shares of each replay queue, leaving a quarter for the other port,
       and a full flag per port.
     - ``test=port_hold``
   * - R-4
     - The L2 partner leaves its reset a few cycles after the cache and misses some
       of the eight initial credit pulses, so it runs short of credits until the
       next reset, or with none at all.
     - medium
     - The pulses already follow the 64-cycle sweep, in cycles 70 to 77. The
       interface now requires the partner to count from cycle 70, which allows it
       66 cycles for its own release.
     - ``test=resets`` with the L2 model released late
   * - R-5
     - A pending entry lives for both L2 round trips plus the cache's own cycles, so
       8 entries per bank gave 905 sectors per 1,000 cycles at a 24-cycle round
       trip.
     - high
     - Pending entries per bank from the entry's counted lifetime, now 16 (see
       R-13). The 32 in-flight entries match the 5-bit ``l2_req_id``, so the full
       rate is stated for a round trip of up to 28 cycles, and a longer one is
       slower.
     - ``test=fill_stream``
   * - R-6
     - An ``rt_rst_n`` pulse of the shortest allowed width, three edges, while a
       performed AHB write still holds its request could let the rt side perform it
       again after the release.
     - high
     - None needed. After a reset the rt side raises ``rt_up`` only once the
       request has been seen low for 16 cycles, and the AHB side ends the access
       when ``rt_up`` falls, so the held request is never performed again.
     - ``test=resets`` with a three-edge reset during a BIST control write
   * - R-7
     - With the tag macros in the middle of the bank's band, M1 to M4 are blocked
       across about half of the band's height there, and below the data row top no
       horizontal layer crosses a macro. The bank's global routing did not
       converge (17,231 overflow after five iterations).
     - high
     - The tag column moves to the pocket above the record macro, the channels
       become placement regions for the cells of their own macros, and the fill
       and result pins sit over their channels. The tag path to the far channel
       grows by about 60 um.
     - the bank's global routing and routed timing of the E3 to E4 paths (run R14)
   * - R-8
     - Splitting the E6 clock gate into 16 gates of 45 registers does not close the
       miss from ``lkpN_rsp_ready`` to the gate's enable. In run R22 nine retry-entry
       gates of 40 registers, whose enable also carries ``rsp_ready`` through the
       top's bounce, missed setup by up to 47 ps, since each gate's clock ran 128 ps
       ahead of its registers. The split moves the E6 gate about 97 ps later
       against a 95 ps miss, before the enable's new fan-out to 16 gates.
     - high
     - A retry entry is written on every result of its port and made valid by a
       push, so ``rsp_ready`` reaches no retry gate. For E6 the proposed fix, gates
       open on every hit and flops that hold through their data input, was built in
       run R24: its select tree to 720 flops took 500 ps and missed by 214 ps, and
       it added about 3,800 cells at the inner corner. E6 now has one gate for
       every 15 registers, with ``rsp_ready`` still in the enable, so that each
       gate's clock comes at most one tree level ahead. Open until a routed run
       shows the enables' slack.
     - bench (every run), ``make reset_sim``, record of R24
   * - R-9
     - Much of the top grid's drop gain comes from lining up M6 and M8 pairs with
       the point where the drop check draws each bank's current. With the same
       straps half a pitch off the centre lines the own estimate reads 36.5 mV on
       VDD and 36.3 mV on VSS, against 20.1 and 17.4 mV aligned and 57.4 mV for run
       R22's grid. A bank draws its current over its whole area, mostly in the data
       row, so it sees the higher figure, and both are above the top's share of
       11.2 mV.
     - medium
     - The wider M7 and the denser M8, which hold without the alignment, are kept,
       and both figures are recorded. A grid sized against a distributed draw
       (each bank's power at its macros and its logic area) is open.
     - ``scripts/ir_estimate.tcl``, sign-off ir on run R24
   * - R-10
     - The 0.544 um M7 pairs block about 21 M7 tracks for every 5.4 um instead of
       13, which takes the cut along the notch's bottom edge from 46% to about
       54% of the router's tracks. Run R22 already had 4 overflowing gcells on M7
       there.
     - low
     - None before a run. The cut is read again after global routing.
     - ``make cut_table`` on run R24
   * - R-11
     - Gathering the result fields along the bank row moves each bank's select to
       the stage beside that bank. The select of ``u_bank0`` and ``u_bank1`` then
       runs from the scheduler near the inner corner to 744 gates at the band's west
       end and comes back through two more stages, about 700 um in all, and the
       hit-path report has no segment for it. Even with one gathered bus a port,
       ``u_bank3``'s own traffic and port 1's bus put about 2,100 to 2,300 wires
       across the notch's left edge, 69% to 76% of the router's tracks. ``keep`` on
       the stages is not checked after synthesis.
     - medium
     - The chain is proved equal to the single AND-OR (``make response_equiv``),
       and the bench passes unchanged. The E6 cells are set beside their pins before
       global placement. Placed, the select paths met setup after repair (R25, ideal
       clocks). Open: the expect-to-E6 segment in the hit-path report, a copy of the
       last expect stage beside each bank if routed timing needs it, and notch_left
       at 80% of the pin-box count against the 70% goal.
     - ``make response_equiv``, bench (every run), ``make cut_table`` on R25
   * - R-12
     - Fill a set with A, B, C and D (ways 0, 2, 1 and 3, bits 000), then a hit on
       A and, one or two cycles later, a miss E of that set. The probe of E reads
       the set's bits in E2, before the touch of A (registered at E4) is written,
       so E evicts A, the line just hit. An allocation one or two slots after
       another in the same set takes the wrong way too.
     - medium
     - The touch leaving E4 is applied to the bits as the probe reads them, and
       the probe registers one choice for each way that the operation one ahead
       may touch, picked in E3 by that operation's touch.
     - ``test=replay,victim``
   * - R-13
     - Both ports present a new miss in every cycle, each at a random bank and set,
       with T = 28. A port whose oldest lookup waits on a bank with a full pending
       table sends nothing to the other banks, and with 12 entries a table is full
       often enough to stall both ports: 933.7 to 942.5 sectors per 1,000 cycles.
     - high
     - ``PENDING_DEPTH`` 16, the largest that the 4-bit pending index allows:
       976.9 to 981.1 (the specification, Miss sequencer).
     - ``test=fill_stream``
