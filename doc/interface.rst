======================
Balisaur-ITC interface
======================

Balisaur-ITC keeps, for each instance that traversal meets, the 64-bit instance
record, the 384-bit inverse transform and the 256-bit bottom-level root node. Two
lookup ports read it, a swap port retires entries whose instance has changed,
misses are fetched from L2 over a credited return path, and an AHB-Lite port holds
the control registers and counters. This note defines what is seen at the ports of
``itc_top`` and of the bank partition ``itc_bank``, and the outcome wherever two
requests meet on one instance, entry or resource. The specification explains how the
design gets there.

Conventions
===========

* Cycle *n* is the ``rt_clk`` period that ends with the rising edge we call edge *n*.
  A valid/ready transfer takes place at edge *n* when valid and ready are both high
  in cycle *n*, and we say it is accepted in cycle *n*.
* Outputs change only after a rising edge of their clock. A valid that is high
  stays high, with its data stable, until the transfer takes place.
* Data outputs (``lkpN_rsp_data``, ``l2_req_addr``, ``l2_req_id``, ``ahb_hrdata``)
  are meaningful only while their valid is high, or in the last cycle of an OKAY
  read. They can be unknown after reset. Control outputs are never unknown once
  reset has reached the logic.
* ``N`` stands for port 0 or 1. Counts are in ``rt_clk`` cycles unless stated.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rt_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rt_rst_n``
     - in
     - 1
     - async
     - reset of everything on ``rt_clk``, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 500 MHz, asynchronous to ``rt_clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - reset of the AHB front end, active low, sampled by ``hclk``
   * - ``lkpN_req_valid``
     - in
     - 1
     - ``rt_clk``
     - lookup request present
   * - ``lkpN_req_ready``
     - out
     - 1
     - ``rt_clk``
     - port takes a request this cycle (registered)
   * - ``lkpN_req_data``
     - in
     - 42
     - ``rt_clk``
     - request, see Formats
   * - ``lkpN_rsp_valid``
     - out
     - 1
     - ``rt_clk``
     - response present (registered, E6)
   * - ``lkpN_rsp_ready``
     - in
     - 1
     - ``rt_clk``
     - requester takes the response
   * - ``lkpN_rsp_data``
     - out
     - 720
     - ``rt_clk``
     - response, see Formats
   * - ``swap_valid``
     - in
     - 1
     - ``rt_clk``
     - swap message present
   * - ``swap_ready``
     - out
     - 1
     - ``rt_clk``
     - swap register free (registered)
   * - ``swap_id``
     - in
     - 24
     - ``rt_clk``
     - instance whose descriptor has been rewritten
   * - ``swap_gen``
     - in
     - 8
     - ``rt_clk``
     - new generation, equal to flags[15:8] of the new record
   * - ``l2_req_valid``
     - out
     - 1
     - ``rt_clk``
     - sector request present
   * - ``l2_req_ready``
     - in
     - 1
     - ``rt_clk``
     - L2 takes the request
   * - ``l2_req_addr``
     - out
     - 40
     - ``rt_clk``
     - byte address of a 64-byte sector, bits [5:0] zero
   * - ``l2_req_id``
     - out
     - 5
     - ``rt_clk``
     - request tag, returned with the sector
   * - ``l2_ret_valid``
     - in
     - 1
     - ``rt_clk``
     - returned sector present (no ready, credited)
   * - ``l2_ret_id``
     - in
     - 5
     - ``rt_clk``
     - tag of the request answered
   * - ``l2_ret_data``
     - in
     - 512
     - ``rt_clk``
     - sector, byte *k* in bits [8k+7:8k]
   * - ``l2_ret_credit``
     - out
     - 1
     - ``rt_clk``
     - one-cycle pulse, one return credit per pulse
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address, bits [1:0] ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - NONSEQ and SEQ start an access, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write access
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - ignored, every write acts on the whole word
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - bus ready, an address phase is taken only while it is high
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - low while this slave stretches the data phase
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture, 0 in functional use and BIST
   * - ``scan_en``
     - in
     - 1
     - ``rt_clk``
     - scan shift enable, 0 in functional use and BIST
   * - ``scan_in``
     - in
     - 38
     - ``rt_clk``
     - chain inputs, [5:0] top, [8b+13:8b+6] bank *b*
   * - ``scan_out``
     - out
     - 38
     - ``rt_clk``
     - chain outputs, same order, defined in shift only
   * - ``bist_done``
     - out
     - 1
     - ``rt_clk``
     - level, a BIST run has ended since the last start
   * - ``bist_fail``
     - out
     - 1
     - ``rt_clk``
     - OR of the 42 macro fail bits of the last run

Formats
=======

Instance IDs are 24 bits. Bits [1:0] select the bank, [7:2] the set and [23:8] are
the tag. Each bank holds 64 sets of 4 ways, and its data arrays are addressed by
{set, way}, so entry = 4 x set + way.

.. list-table:: Lookup request ``lkpN_req_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [41:40]
     - kind
     - see the next table
   * - [39:24]
     - ray_tag
     - returned unchanged in the response, never interpreted
   * - [23:0]
     - instance_id
     -

.. list-table:: Request kinds
   :header-rows: 1
   :widths: 8 20 72

   * - Kind
     - Name
     - Effect
   * - 0
     - lookup
     - returns one response, trains the predictor counter up
   * - 1
     - leaf test
     - reads the predictor and prefetches the instance when the counter is 2 or 3
   * - 2
     - rejected leaf
     - trains the predictor counter down
   * - 3
     - prefetch
     - prefetches the instance, no predictor access

Kinds 1 to 3 return no response and never wait for a bank.

.. list-table:: Response ``lkpN_rsp_data``, record and tag word
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Bits
     - Field
   * - response
     - [719:704]
     - ray_tag
   * -
     - [703:448]
     - root node (256 bits)
   * -
     - [447:64]
     - inverse transform (384 bits)
   * -
     - [63:0]
     - record
   * - record
     - [63:48]
     - flags, generation in flags[15:8] (record [63:56])
   * -
     - [47:40]
     - mask
   * -
     - [39:0]
     - root_ptr, byte address of the root node
   * - tag word (28 bits)
     - [27:25]
     - written zero
   * -
     - [24]
     - valid
   * -
     - [23:16]
     - generation
   * -
     - [15:0]
     - tag, instance ID [23:8]

The descriptor of instance *id* is the 64-byte sector at DESC_BASE + 64 x *id*, the
sum taken modulo 2^40. Bytes 0 to 7 hold the record (``l2_ret_data[63:0]``), bytes 8
to 55 the transform (``l2_ret_data[447:64]``), and bytes 56 to 63 are not used. The
root node is half of the sector at {root_ptr[39:6], 6'b0}: ``l2_ret_data[511:256]``
when root_ptr[5] is 1, else ``l2_ret_data[255:0]``.

Lookup ports
============

Each port takes at most one request per cycle. Its requests pass, in order, through
an ingress of two registers (E0 and one skid entry). ``lkpN_req_ready`` is low while
the cache is closed (in reset, sweep or BIST) and in every cycle whose previous edge
left the skid entry full, and high otherwise. A kind-0 request leaves E0 when the
scheduler grants it a bank slot. Kinds 1 to 3 leave E0 at the edge after they reach
it.

Every accepted kind-0 request gets exactly one response, unless ``rt_rst_n``
intervenes. Responses of one port can come back in any order and are matched by
ray tag, so the requester keeps the ray tags of its outstanding lookups distinct if
it needs to tell them apart. A response holds the entry as filled from memory, with
the generation rules given under Swap port.

Latency
-------

A hit accepted in cycle *n* shows ``lkpN_rsp_valid`` high in cycle *n* + 7 when it
meets no contention. The request is registered at E0 (edge *n*) and passes E1 to E6
on the next six edges. It meets no contention when all of the following hold:

* it is the only request in its port's ingress, and the cache is open;
* at edge *n* + 1 its bank is not given a fill, cancel, swap probe, replay or retry,
  is not in the cycle reserved after a swap probe, and is not taken by the other
  port;
* its port is given no replay or retry at that edge and has a free retry
  reservation, its response register was taken in cycle *n* (or was empty), the
  bank's full flags are clear, and no swap of its instance is waiting for its probe;
* the port's response register is empty in cycle *n* + 6 or is taken in that cycle.

Other hits take longer, and misses take as long as their two L2 round trips.

Throughput
----------

With hits only, and with the two ports' lookups in every cycle going to different
banks, each port takes one lookup and returns one response per cycle. Two lookups
for one bank in one cycle are served one cycle apart, and which port goes first is
free.

Swap port
=========

Software rewrites the descriptor in memory first, with flags[15:8] set to the new
generation, and then presents the swap message. ``swap_ready`` is registered. After
a swap is accepted in cycle *s*, ``swap_ready`` is low from cycle *s* + 1 until the
cycle after the swap's bank probe is granted, and the probe is granted at edge
*s* + 2 at the earliest, so swaps are accepted at most once every three cycles.

A swap has two effects:

* every fetch of that instance in flight in the miss sequencer in cycle *s* + 1 is
  dropped, and the pending fill in the bank is cancelled;
* the probe invalidates the cached entry of the instance if its stored generation
  differs from ``swap_gen``. An entry with the same generation is kept.

A lookup accepted in cycle *s* or later returns data with the swap's generation, or
misses and fetches the instance again. A lookup accepted before cycle *s* may return
the old entry. To give this, a lookup of the swapped instance is not granted a bank
slot from cycle *s* + 1 until the probe has been granted. The full case list is
under Ordering.

L2 request and return
=====================

Request
-------

``l2_req_valid``, once high, stays high with its address and ID until
``l2_req_ready`` is high. At most one request is made per cycle. A request is either
a descriptor sector or a root sector. ``l2_req_id`` names one of 32 in-flight
entries, and an ID has at most one request outstanding. Which ID a request uses is
free.

Return and credits
------------------

The L2 partner answers every request exactly once, with ``l2_ret_id`` equal to the
request's ID and the sector as it is in memory at some time after the request was
accepted. Returns can come in any order, at most one per cycle, and there is no
ready. The partner may send a return only while it holds a credit, and each return
spends one credit. It holds no credit after reset, and it must be out of reset and
counting pulses on ``l2_ret_credit`` by cycle 70 after ``rt_rst_n`` rises (see
Resets), because the first eight pulses are not repeated. The cache's own release
and its 64-cycle sweep come first, so the partner has 70 cycles for its release.

Each pulse on ``l2_ret_credit`` gives one credit. The cache gives eight pulses after
reset (see Resets) and then one pulse for every sector that leaves its return buffer.
A sector returned in cycle *r* whose fill is granted at once leaves at edge *r* + 2,
and its credit pulse is high in cycle *r* + 3. Pulses that fall due in one cycle are
sent in the following cycles, one per cycle.

We assume the following of the partner, and the cache is sized for it:

* Credit-to-data latency. A credit pulsed in cycle *c* can carry a return in cycle
  *c* + 1 at the earliest, and the partner uses it by cycle *c* + 2 whenever it has a
  sector waiting.
* Round trip. A request accepted in cycle *q* is returned in cycle *q* + *T*. One
  sector per cycle is sustained for *T* up to 28, with each lookup at a bank and set
  drawn at random. A longer round trip is correct but slower.

A return without a credit, or with an ID that has no request outstanding, is a
protocol error. It is flagged by an assertion in simulation, and the cache's
behaviour is then undefined.

Register port
=============

The port is an AHB-Lite slave on ``hclk``. An access starts when ``ahb_hsel``,
``ahb_htrans[1]``, ``ahb_hready`` and ``ahb_hreadyout`` are high at an ``hclk``
edge. The registers live in the ``rt_clk`` domain, so the data phase is stretched
(``ahb_hreadyout`` low) while the access crosses over and back. It ends with one
cycle of ``ahb_hreadyout`` high and OKAY, with read data in that cycle. IDLE and
BUSY transfers get a zero-wait OKAY. While neither domain is in reset, an access
ends within 32 ``hclk`` cycles of its address phase.

All registers are 32 bits and word aligned. Byte and halfword writes act as word
writes. Unmapped addresses read 0, ignore writes and answer OKAY. Writes to
read-only registers are ignored, and write-only registers read 0 unless stated. Bits
that the table does not list read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 9 20 9 13 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x49544301
     -
   * - 0x004
     - CTRL
     - RW
     - 0x00000003
     - [0] prefetch enable, [1] training enable
   * - 0x008
     - DESC_BASE_LO
     - RW
     - 0
     - [31:6] descriptor base [31:6], [5:0] read 0
   * - 0x00C
     - DESC_BASE_HI
     - RW
     - 0
     - [7:0] descriptor base [39:32]
   * - 0x010
     - BIST_CTRL
     - WO/RO
     - 0
     - write [0] = 1 requests a BIST run (ignored while one is running), read [0]
       running
   * - 0x014
     - BIST_STATUS
     - RO
     - 0
     - [0] done, [1] fail (any macro), [2] running
   * - 0x018
     - BIST_FAIL_LO
     - RO
     - 0
     - fail bits [31:0]
   * - 0x01C
     - BIST_FAIL_HI
     - RO
     - 0
     - [9:0] fail bits [41:32]
   * - 0x020
     - BIST_CYCLES
     - RO
     - 0
     - [15:0] ``rt_clk`` cycles of the last run (see Test pins and BIST)
   * - 0x03C
     - COUNTER_CLEAR
     - WO
     -
     - any write clears all counters
   * - 0x040
     - CNT_LOOKUPS
     - RO
     - 0
     - kind-0 requests accepted, both ports
   * - 0x044
     - CNT_RESPONSES
     - RO
     - 0
     - responses taken by the requesters, both ports
   * - 0x048
     - CNT_MISSES
     - RO
     - 0
     - misses taken by the miss sequencer, prefetches included
   * - 0x04C
     - CNT_BOUNCES
     - RO
     - 0
     - lookup and replay results bounced, by a bank or at the response register
   * - 0x050
     - CNT_PREFETCHES
     - RO
     - 0
     - prefetch probes sent to the banks
   * - 0x054
     - CNT_PREFETCH_DROPS
     - RO
     - 0
     - prefetches dropped because the prefetch queue was full
   * - 0x058
     - CNT_PRED_PORT_SKIPS
     - RO
     - 0
     - port 1 predictor accesses skipped for port 0 on the same macro
   * - 0x05C
     - CNT_PRED_ROW_SKIPS
     - RO
     - 0
     - predictor reads skipped because their row was being written
   * - 0x060
     - CNT_SWAPS
     - RO
     - 0
     - swap messages accepted
   * - 0x064
     - CNT_DROPS
     - RO
     - 0
     - in-flight fetches dropped by swaps
   * - 0x068
     - CNT_SECTORS
     - RO
     - 0
     - sectors returned by L2

Counters are 32 bits and wrap. A counter read returns its value in the ``rt_clk``
cycle in which the access is performed, and events within two cycles of a clear
may or may not be counted, so the testbench compares counters with the ports quiet.
CTRL and DESC_BASE act on operations that start after the write is performed. A
request on a lookup port starts when it leaves E0. A miss in flight during a DESC_BASE write uses the old or the new base, and which is
free.

Test pins and BIST
==================

Fail bit 10b + k of BIST_FAIL is macro *k* of bank *b*, in the order of the bank's
``bist_fail`` port. Bits 40 and 41 are predictor macros 0 and 1.

A write of 1 to BIST_CTRL[0] starts the following sequence, and BIST_STATUS[2]
(running) is high from the write until its last step ends.

#. Admission closes. ``lkpN_req_ready`` and ``swap_ready`` fall within four cycles
   of the write being performed and stay low to the end.
#. The cache drains. Every request accepted before admission closed is completed as
   in normal operation, so a lookup response waits for its requester's ready, and
   the drain waits with it.
#. All five engines run March C- with a solid and a checkerboard background.
   BIST_STATUS[0] and the pin ``bist_done`` fall when the engines start.
#. Each bank writes all its tag words invalid. BIST_STATUS[0], ``bist_done``, the 42
   fail bits and ``bist_fail`` are valid from the end of the last bank sweep.
#. The top sets all predictor counters to 1.
#. Admission reopens. No credit pulse is given, because the drain has returned every
   credit.

BIST_CYCLES reads the cycles from the engines' start to the bank sweeps' end, which
is at least 5,184 and must be at most 20,000. The memories hold the BIST pattern
afterwards, so all lookups miss. The counters and registers are not changed by
BIST. A BIST run is ended by ``rt_rst_n``, after which BIST_STATUS and the fail bits
read 0.

With ``test_mode`` at 1 the AHB front end is clocked from ``rt_clk``, so one clock
shifts all chains.

Resets
======

Either reset can be asserted alone at any time, in mid-traffic or in mid-access.
Power-up asserts both.

``rt_rst_n`` alone
------------------

Let ``rt_rst_n`` fall in cycle *f*. ``lkpN_req_ready``, ``lkpN_rsp_valid`` and
``swap_ready`` are low from cycle *f* + 1, so the lookup and swap ports take and give
nothing while the logic behind them is in reset. The rest of the logic is reset at
edge *f* + 2, and each ``rt_clk`` output has its reset value from cycle *f* + 3 until
the release. A transfer that completes in cycles *f* to *f* + 2 is lost with the rest
of the cache state, and no lookup accepted before the reset is answered after cycle
*f*. The L2 partner is reset by the same ``rt_rst_n``, so it drops its outstanding
requests and holds no credit. SRAM contents are kept, and the sweep then writes all
tags invalid. ``rt_rst_n`` must stay low until cycle *f* + 3 at least, so that three
``rt_clk`` edges sample it low. A shorter pulse could let a credit pulse that was due
before the reset appear in cycle 0 after the release, and a partner that counts from
its own release would then hold nine credits for an eight-sector return buffer.

Let edge 0 be the first ``rt_clk`` edge at which ``rt_rst_n`` is sampled high.

.. list-table:: After ``rt_rst_n`` rises
   :header-rows: 1
   :widths: 28 72

   * - Cycle
     - Event
   * - 0 to 3
     - release passes the synchronizer and two register stages
   * - 4 to 67
     - top and banks out of reset together, sweeps write all tags invalid and all
       predictor counters to 1, ready outputs low
   * - 70
     - ``lkpN_req_ready`` and ``swap_ready`` rise, so a request presented in cycle 70
       is accepted in cycle 70
   * - 70 to 77
     - ``l2_ret_credit`` pulses once per cycle, eight credits

Registers and counters read their reset values once the AHB front end sees the rt
domain out of reset. On the AHB port, ``rt_rst_n`` alone has these outcomes:

* an access open when ``rt_rst_n`` falls, or started within 4 ``hclk`` cycles of it,
  ends with OKAY or with ERROR;
* an access started later, while the rt domain is in reset, ends with ERROR;
* an access started within 6 ``hclk`` cycles after edge 0 ends with ERROR or is
  performed, and a later one is performed normally.

An ERROR response is one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high,
then one cycle with both high. Whatever an access wrote before the reset is undone
by it, and nothing is performed twice or invented after the release.

``hresetn`` alone
-----------------

``hresetn`` must be low for at least two ``hclk`` cycles. While it is low,
``ahb_hreadyout`` is high, ``ahb_hresp`` is low and no access is taken. The registers
and counters are in the rt domain and keep their values, and the lookup, swap and L2
ports carry on unaffected. An access open when ``hresetn`` falls is performed at
most once and never after the release. The first access after the release, even one
whose address phase is at the first ``hclk`` edge that samples ``hresetn`` high, is
performed normally, with extra wait states while the two sides reconnect.

Ordering
========

This section gives the outcome wherever two requests meet on one instance, entry or
resource. Where it says the order is free, the testbench accepts either outcome.

Both ports, one instance, one cycle
-----------------------------------

Both requests go to one bank, so they are granted one cycle apart and which port goes
first is free. On a hit both get the data. On a miss the first allocates the pending
entry and the second joins it, so exactly one fetch is made and both get the filled
data. Because the two leave E0 at different edges, both updates of the predictor
counter take effect when training is enabled, and it rises by two, saturating at 3.

Lookup and swap of one instance
-------------------------------

Given under Swap port. Let the swap be accepted in cycle *s*. The sequencer marks its
in-flight fetches of the instance at edge *s* + 1. A sector that leaves the return
buffer at edge *s* + 1 or earlier goes out as its fill, and a sector of a marked
fetch that leaves later goes out as a cancel. A dropped fetch still sends the request
that it has presented or that is due next, and the return of that request is its
last. That return turns into a cancel, its credit still comes back, and no further
request follows it. The table gives the outcome at each point of a miss's life.

.. list-table:: Swap during a miss
   :header-rows: 1
   :widths: 30 70

   * - Point of the miss
     - Outcome
   * - miss not yet taken by the sequencer in cycle *s* + 1
     - not dropped, its descriptor request follows the swap, so the fill has the new
       generation and so do the responses of its waiters
   * - taken, descriptor request not yet returned
     - dropped, the descriptor return is cancelled, no fill and no root request, the
       waiters replay, miss and fetch again
   * - between fill 1 and the root return
     - dropped, the root request is still sent if it was due, its return is cancelled,
       the victim way stays invalid, the waiters replay, miss and fetch again
   * - sector waiting in the return buffer
     - a descriptor or root sector that leaves after edge *s* + 1 is cancelled, as in
       the two rows above
   * - fill 2 has left at edge *s* + 1 or earlier
     - the entry is valid with the old generation, the probe (granted after it)
       invalidates it, so later lookups miss and fetch again, and waiters that
       replay before the probe may return the old data

The waiters in each row were accepted before cycle *s*, because a lookup accepted
in cycle *s* or later reaches its bank only after the probe. A fetch taken by the
sequencer in cycle *s* + 1 itself may or may not be dropped, and both outcomes give
the new generation. CNT_DROPS counts the fetches marked. Each fetch counts once,
however many swaps mark it, and a fetch whose fill 2 leaves at edge *s* + 1 is not
marked.

Fill and a lookup of its victim
-------------------------------

Fill 1 writes the record and transform into the victim way and writes its tag
invalid. A lookup of the evicted instance that reaches the bank before fill 1 hits
and returns the old entry, and one that reaches it after fill 1 misses. When the
descriptor is returned in cycle *r*, alone in the buffer, and fill 1 is granted at
once, a lookup of the victim accepted in cycle *r* or earlier hits, and one accepted
in cycle *r* + 1 or later misses. Between fill 1 and fill 2 a lookup of the instance
being filled joins its pending entry, and after fill 2 it hits.

Replays and refills
-------------------

A waiter is replayed after fill 2 of its pending entry. If another fill evicts the
entry before the replay reaches it, the replay misses and fetches the instance again.
A lookup in the slot after fill 2 hits. A lookup in the slot after a cancel of its
pending entry misses and allocates anew.

Prefetch and lookup of one instance
-----------------------------------

A prefetch of an instance that is cached or pending does nothing. A lookup of an
instance being prefetched joins the prefetch's pending entry, so no second fetch is
made.

Predictor on one counter or one row
-----------------------------------

The predictor counter of an instance is found from hash = id[11:0] XOR id[23:12].
hash[11] selects the macro, hash[10:5] the row, and hash[4:0] the field *f*, which is
bits {2f+1, 2f} of the 64-bit row. Kind 0 adds 1 and kind 2 subtracts 1, both
saturating, when training is enabled. Kind 1 reads the counter when prefetch is
enabled. Kind 3 never reads it, and with prefetch disabled kinds 1 and 3 enqueue
nothing. A request reads its counter at the edge at which it leaves E0, and a
training request writes it two edges later. The distance of two requests is the
number of edges between the edges at which they leave E0. With both ingresses empty
it is the difference of their acceptance cycles.

.. list-table:: Second request against an earlier training request
   :header-rows: 1
   :widths: 16 28 28 28

   * - Distance
     - Same counter
     - Same row, other field
     - Same macro, other row
   * - 0
     - port 1 skipped, counted
     - port 1 skipped, counted
     - port 1 skipped, counted
   * - 1
     - reads the updated value
     - normal
     - normal
   * - 2
     - reads the updated value
     - skipped, counted in CNT_PRED_ROW_SKIPS
     - normal

At distance 0 the rule holds for any two requests that access the predictor, and it
is counted in CNT_PRED_PORT_SKIPS. Only kinds 0 and 2 with training enabled, and kind
1 with prefetch enabled, access the predictor. Requests on different macros never meet. When
two earlier updates of one counter are at distances 1 and 2, the later update is
read. A skipped request does nothing to the
predictor. A skipped kind 0 is still looked up, a skipped kind 1 prefetches nothing.
Prefetches wait in one 4-entry queue shared by both ports. A prefetch that finds it
full is dropped and counted, and of two prefetches that meet one free entry in one
cycle, port 0's is kept. A queued prefetch that reaches a bank whose pending table
has filled in the meantime is dropped there, and counts in CNT_PREFETCHES only.

AHB during each domain's reset
------------------------------

Given under Resets. No access is lost, performed twice or invented outside the
windows stated there.

BIST started under traffic
--------------------------

Given under Test pins and BIST. A request presented while admission is closed waits
with its valid high and is accepted after admission reopens. A second write to
BIST_CTRL while a run is in progress is ignored.

Bank ports
==========

``itc_bank`` has the parameter ``REPLAY_DEPTH`` (24, range 8 to 24). Each output
comes from a flop, and each input reaches a flop through at most a shallow level of
gates. All ports are on ``rt_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rt_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``cmd_valid``
     - in
     - 1
     - an operation for this bank, from the top's E1 register
   * - ``cmd_op``
     - in
     - 3
     - 0 LOOKUP, 1 REPLAY, 2 PREFETCH, 3 FILL1, 4 FILL2, 5 SWAP, 6 CANCEL, 7 no
       operation
   * - ``cmd_id``
     - in
     - 24
     - instance ID (LOOKUP, PREFETCH, FILL1, FILL2, SWAP)
   * - ``cmd_kind``
     - in
     - 2
     - request kind, returned in the result
   * - ``cmd_ray_tag``
     - in
     - 16
     - ray tag of a LOOKUP
   * - ``cmd_port``
     - in
     - 1
     - lookup port of a LOOKUP, or the port named by a REPLAY
   * - ``cmd_pend``
     - in
     - 4
     - pending entry (FILL1, FILL2, CANCEL)
   * - ``cmd_gen``
     - in
     - 8
     - the swap's generation (SWAP), the record's flags[15:8] (FILL2)
   * - ``fill_data``
     - in
     - 448
     - in the cycle after FILL1 {transform, record}, after FILL2 the root in [255:0]
   * - ``ack_valid``
     - in
     - 1
     - disposition of a replay result
   * - ``ack_delivered``
     - in
     - 1
     - 1 taken into E6 (free the entry), 0 bounced (make it ready again)
   * - ``ack_entry``
     - in
     - 5
     - replay-queue index of that result
   * - ``res_valid``
     - out
     - 1
     - result of a LOOKUP or REPLAY (E5)
   * - ``res_status``
     - out
     - 2
     - 0 HIT (data valid), 1 QUEUED (held in the replay queue), 2 BOUNCED (no room,
       the top retries it)
   * - ``res_port``
     - out
     - 1
     - lookup port
   * - ``res_id``
     - out
     - 24
     - instance ID
   * - ``res_kind``
     - out
     - 2
     - request kind
   * - ``res_ray_tag``
     - out
     - 16
     - ray tag
   * - ``res_replay``
     - out
     - 1
     - the result came from the replay queue, and its entry stays allocated until ack
   * - ``res_entry``
     - out
     - 5
     - replay-queue index, when ``res_replay`` is 1
   * - ``res_data``
     - out
     - 704
     - {root, transform, record} of a HIT
   * - ``miss_valid``
     - out
     - 1
     - a new miss for the sequencer
   * - ``miss_ready``
     - in
     - 1
     - the sequencer takes it
   * - ``miss_id``
     - out
     - 24
     - instance ID
   * - ``miss_pend``
     - out
     - 4
     - pending entry that its fills and cancel will name
   * - ``miss_prefetch``
     - out
     - 1
     - the miss came from a PREFETCH
   * - ``replay_valid``
     - out
     - 2
     - per port, the bank holds a ready replay entry of that port
   * - ``full_replay``
     - out
     - 2
     - per port, that port's share of the replay queue, or the queue, is nearly full
   * - ``full_pend``
     - out
     - 1
     - all 16 pending entries are allocated
   * - ``busy``
     - out
     - 1
     - tag sweep or BIST in progress
   * - ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs, tied 0 until the chains are stitched
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse from the top's test controller
   * - ``bist_done``
     - out
     - 1
     - level, the last run and its tag sweep have ended, falls at the next start
   * - ``bist_fail``
     - out
     - 10
     - per macro, sticky, [3:0] tag ways 0 to 3, [6:4] transform 0 to 2, [8:7] root 0
       to 1, [9] record

Transform macro *k* holds transform bits [128k+127:128k] and root macro *k* holds
root bits [128k+127:128k].

Rules for the top
-----------------

* At most one command per bank per cycle, and none while ``busy`` is high.
* After a SWAP in cycle *c*, nothing for that bank in cycle *c* + 1. The bank writes
  the tag in that slot.
* ``fill_data`` is driven in the cycle after each FILL1 and FILL2, and is shared by
  the four banks.
* No LOOKUP of port *p* (new or retried) while ``full_replay[p]`` is high, no LOOKUP
  or PREFETCH while ``full_pend`` is high, and a REPLAY only for a port whose
  ``replay_valid`` bit is high. The top may act on ``full_replay``, ``full_pend`` and
  ``replay_valid`` as they were two cycles earlier. A LOOKUP that then finds no room
  is BOUNCED, a PREFETCH is dropped, and a REPLAY that finds no ready entry is a
  bubble.

Timing
------

A command presented in cycle *c* is registered at edge *c* (E2). A LOOKUP or REPLAY
gives ``res_valid`` in cycle *c* + 4. The top gives ``ack_valid`` for a replay
result with status HIT in cycle *c* + 5, and for no other result (a bank never
bounces a replay). Operations take effect in the order the bank receives them. In
particular a lookup that meets a fill or cancel of its instance one or two slots
later joins the pending entry and is made ready by that fill or cancel.

Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Operation
     - Effect
     - Result
   * - LOOKUP
     - hit: data. Miss: join a matching pending entry, else allocate a pending entry
       and a victim way and send a miss. Either way the lookup is queued. With no
       room: bounced, and nothing is allocated.
     - HIT, QUEUED or BOUNCED
   * - REPLAY
     - issues the oldest ready entry of ``cmd_port`` and looks it up like a LOOKUP, in
       its own entry. A miss that finds no room leaves the entry ready again.
     - HIT or QUEUED, none when no entry is ready
   * - PREFETCH
     - miss with no matching pending entry: allocate and send a miss with
       ``miss_prefetch`` set. No room: dropped.
     - none
   * - FILL1
     - writes record and transform at {set, victim} and the victim's tag word
       invalid
     - none
   * - FILL2
     - writes the root and the tag word {1, ``cmd_gen``, tag} at {set, victim}, frees
       the pending entry and makes its waiters ready
     - none
   * - SWAP
     - reads the set's tags and, in the reserved slot, writes invalid a valid way with
       the same tag and a generation other than ``cmd_gen``
     - none
   * - CANCEL
     - frees the pending entry and makes its waiters ready
     - none

A lookup that must allocate has no room when all four ways of its set have a
pending fill or the pending table is full. A lookup to be queued has no room when
its port already holds REPLAY_DEPTH - REPLAY_DEPTH/4 entries (18 of 24) or the queue
is full. A tag compare that hits in more than one way is an assertion failure.

* Replay entries. An entry waits on its pending entry, is made ready by its FILL2 or
  CANCEL, and is issued by a REPLAY. An ack with ``ack_delivered`` high frees it, and
  one with it low makes it ready again in place, keeping its age. A replay that is
  queued again is linked in place and waits again. A REPLAY sees an entry that a
  FILL2, CANCEL or ack made ready in an earlier cycle. An entry that a LOOKUP or
  REPLAY presented in cycle *c* writes ready is issued by a REPLAY presented in cycle
  *c* + 4 or later, and may be passed over before.
* Flags. ``full_replay[p]`` is registered and high when, after the edge, port *p*
  holds more than its share less 4 entries or the queue holds more than
  REPLAY_DEPTH - 4. The margin of 4 covers the lookups already between the top's E1
  register and E4 when the top sees the flag. ``full_pend`` is registered and high
  when all 16 pending entries are allocated after the edge. ``replay_valid[p]`` is
  registered, and a REPLAY that finds no ready entry is a bubble. A pending or
  replay entry that a command presented in cycle *c* adds counts from edge *c* + 3,
  the edge that registers its result. A FILL2 or CANCEL presented in cycle *c* frees
  its pending entry at edge *c* + 1, and an ack given in cycle *a* frees its replay
  entry at edge *a* + 1.
* Misses leave in allocation order, at most one per pending entry.
* Victim. Each set has three pseudo-LRU bits, cleared by ``rst_n`` and kept through
  BIST. Bit 0 names the pair to replace next (0 ways 0 and 1, 1 ways 2 and 3), bit 1
  the way in the low pair and bit 2 the way in the high pair. The victim is the way
  the bits name, or its partner if that way has a pending fill, or, when both of the
  pair are pending, the way chosen in the other pair the same way. A hit of a LOOKUP
  or REPLAY and every allocation touch their way *w*. The bits then point away from
  it: bit 0 becomes NOT w[1], and the bit of w's pair becomes NOT w[0]. Allocations
  still in the pipeline count as pending.
* Tag sweep. ``busy`` is high during reset and BIST, and for the 64 cycles after
  ``rst_n`` rises and after each BIST run in which every tag word is written zero. Counting
  edge 0 as the first edge that samples ``rst_n`` high, ``busy`` is low from cycle 64.

Testbench figures
=================

The testbench checks these figures, and the sign-off goals hold the first two.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Figure
   * - ``test=workload``
     - at least 1,990 lookups per 1,000 cycles on hits spread over the banks, with
       every uncontended hit at exactly 7 cycles
   * - ``test=fill_stream``
     - at least 950 returned sectors per 1,000 cycles with every lookup missing, each
       lookup at a bank and set drawn at random, and *T* at most 28
   * - ``test=hot_bank``
     - every lookup answered within 1,000 cycles of its acceptance, with all lookups
       to one bank at random sets, *T* at most 28 and both response ports always
       ready. Lookups that crowd one set with more instances than its four ways are
       all answered, with no bound stated.
   * - ``test=port_hold``
     - with one port's ``lkpN_rsp_ready`` held low, the other port keeps at least 990
       responses per 1,000 cycles on hits
   * - ``test=bist``
     - BIST_STATUS done and no fail bit after a run on fault-free memories, and
       BIST_CYCLES within the bounds above
