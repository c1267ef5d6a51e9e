Placement after the larger pending table (R04 to R09)
=====================================================

Raising ``PENDING_DEPTH`` to 12 grew the bank and changed the miss
sequencer's ports, so both levels were placed again. The bank (R04) closed as
before, and the top needed two RTL changes and two flow changes before it
closed at placement. All figures are at SS with ideal clocks and rest on the
typical-only SRAM views, so they are estimates. R04 and R09 were run on the
commit that adds this record, R05 on 5fb1146, and R06 to R08 on the
intermediate states described below.

Bank (R04)
----------

The bank gave 20,221 cells at synthesis and 20,950 after placement, with the
scan chains stitched before detailed placement (8 chains of 505 or 506
flops). Setup slack is +28.1 ps in func and bist, the same as R02. The worst
hold slack with ideal clocks is -8.7 ps, on scan paths from one flop's output
straight into the next flop's scan input, which the clock tree stage repairs.

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS func / bist (ps)
     - TNS (ps)
     - Cells
   * - R05
     - pending index 4 bits wide
     - -32.9 / -32.9
     - -706.7
     - 47,309
   * - R06
     - root-half select registered
     - -23.8 / -23.8
     - -27.7
     - 47,117
   * - R07
     - skid register at the L2 request port
     - -1.5 / +1.1
     - -1.5
     - 47,365
   * - R08
     - channels brought under 12 um
     - -70.1 / -70.1
     - -559.8
     - 47,375
   * - R09
     - electrical and timing repair run twice
     - +2.4 / +2.4
     - 0
     - 47,562

R05. Every failing path ended in the return buffer, on one bit of the eight
448-bit slots. A root sector keeps only the half that its pointer names, and
the select came from the in-flight table, read through a 32-to-1 multiplexer
with the returned ID and then fanned out to 256 multiplexers:

::

    21   61.2  226.6   86.8  481.9 ^ place23333/Y (BUFx3_ASAP7_75t_L)
     1   33.2  335.7  190.5  672.4 v _53676_/Y (NOR2x1_ASAP7_75t_L)
   ...
                             -32.9   slack (VIOLATED)

The table is now read with the port's ``l2_ret_id`` in the cycle the sector
arrives, and the select is registered beside the sector (``ret_upper``). An
entry's root and half bits are written before its request leaves, so the
registered value equals the one read a cycle later. An assertion in the miss
sequencer compares the two on every return. It was seen to fail on a copy of
the RTL that registered the root bit alone ("root half of entry 0 changed
after its return", in ``test=fill_stream``), and the bench passes all 15
items with the change.

R06. The remaining misses were those of R03, from ``l2_req_ready`` (550 ps
outside) through the request arbitration to the root queue's count. A skid
register now sits behind the request port register. The arbitration reads
the registered ``skid_valid`` instead of the ready input, and ``l2_req_ready``
only steers the two registers. A request picked while the port is stalled
waits in the skid register, so nothing is added to the request's latency
while the port flows. The bench's ``test=rsp_stalls`` holds ``l2_req_ready``
low in 10% of cycles, and all 15 bench items pass with
``return_sectors_per_kcycle`` still 1,000.

R07 met timing in bist and missed by 1.5 ps in func, but the top floorplan
check failed two channels at 12.006 um. ``place_macro`` puts a macro's pins
on the routing tracks and had moved u_bank2 and u_bank3 30 nm to the right.
The floorplan now places a bank one M4 pitch further left whenever the
channel it leaves is over 12 um. R08 has channels of 11.958 um.

R08 came out 70.1 ps short on the same registered select, now badly
buffered: a BUFx2 driving 14 loads at a 296 ps slew and an AO21x1 driving
34 fF at a 384 ps slew. Timing repair had resized and moved cells on that
tree after electrical repair had run. The placement stage now runs
electrical repair and timing repair a second time. The second pass of R09
inserted 187 buffers on 101 nets, and the top meets setup at placement with
+2.4 ps. The worst path now ends at a predictor macro's read address.

R09 passes the top floorplan check in full (outline, notch, four banks and
their orientations, channels, 2,298 ports on their sides, M7 and 0.9% SLVT).
The top has 41,047 cells at synthesis and 47,562 after placement, 11,592
scan flops in 6 chains of 1,928 or 1,929 with one lockup latch, and 10
synchronizer flops kept out of the chains.

Not checked here: hold with propagated clocks, routing and every sign-off
check, which follow in the clock tree and routing stages.
