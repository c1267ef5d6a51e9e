===============
Protocol models
===============

Two Murphi models check the parts of the design where state is read in one place and
written in another. The message model (``model/itc_messages.m``) follows the messages
between a bank, the miss sequencer and L2 without timing. The pipeline model
(``model/itc_bank_pipeline.m``) follows one bank and the top's scheduler edge by edge.
Both are checked with rumur by ``make model``, which runs outside CI, and
``make model_bad`` runs a broken copy of each that must fail.

Message model
=============

Each message is a rule that can fire whenever its sender could send it, so every
interleaving of lookups, misses, L2 returns, fills, cancels, swaps, replays, acks and
credit pulses is explored. The bank checks each command against the state of the
pending entry it names, and a message that the state does not expect is an error
(``FILL1 not expected``, ``FILL2 not expected``, ``CANCEL not expected``, an ack for
an entry not issued, a second response for one lookup, a credit or buffer overflow).

The model contains:

* two lookup ports with an ingress register, a retry queue and an E6 register each,
  where a hit that finds E6 full is bounced (a lookup to the retry queue, a replay
  acked as bounced);
* the bank's tags, data, pending table and replay queue with per-port shares, where a
  replay keeps its entry until the ack and a replay that misses again with no room is
  made ready again;
* the sequencer's in-flight entries, descriptor and root requests, the return buffer
  and the credit loop;
* one swap. Software writes the new descriptor and reuses the old root sector, so
  any fill of the old data after the swap is seen in the data check.

Pipeline model
==============

One firing of the rule ``clock`` is one ``rt_clk`` edge. Every decision reads the
state before the edge, and the writes follow, as in the RTL. The stages are the top's
E1 register and the bank's E2 to E5, with the work at each edge as in the
specification, Bank pipeline:

* E3: REPLAY issue of the oldest ready entry of its port (or a bubble), tag read,
  pending match through the allocation leaving E4, the same-ID flag against the
  command one slot ahead, the tag writes of FILL1 and FILL2, and the frees of FILL2
  and CANCEL;
* E4: hit compare and data read, allocation with the pending entry and victim way of
  the allocation ahead left out, the free forwarded to a lookup one slot ahead, and
  the swap's tag write in its reserved slot;
* E5: pending table and replay queue written, with the free forwarded to the write of
  a lookup two slots ahead;
* E6: the top delivers or bounces a result and acks a replay hit one cycle later.

The scheduler has the priorities of the specification, Scheduling: fill or cancel,
swap probe, replay, retry, new lookup, prefetch, with a round robin between the ports,
the empty slot after a swap probe, a port held when its E6 register was not taken, a
new lookup held behind its port's retry and a lookup of a swapped instance held until
the probe. It sees ``replay_valid``, ``full_replay`` and ``full_pend`` through its own
registers, one edge after the bank sets them. The sequencer is reduced to a source of
fills for the allocated entries in any order and at any time, and a fetch marked by a
swap returns a CANCEL instead. No stall or bypass is modelled that the specification
does not state.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Size
     - Message model
     - Pipeline model
     - Design
   * - lookup ports
     - 2
     - 2
     - 2
   * - instances, all in one set
     - 2
     - 3
     - 2^24
   * - ways
     - 2
     - 2
     - 4
   * - lookups accepted in a run
     - 2
     - 2
     - unbounded
   * - pending entries
     - 2
     - 2
     - 12
   * - replay queue, port share
     - 2, 1
     - 2, 1
     - 16, 12
   * - full flag margin
     -
     - 1
     - 4
   * - retry queue per port
     - 1
     - 2
     - 8
   * - in-flight entries, credits
     - 2, 2
     -
     - 32, 8
   * - swaps, prefetches
     - 1, 0
     - 1, 1
     - unbounded

These are the smallest sizes at which every collision we care about happens. Two
ports with one lookup each reach one bank in consecutive slots and can name one
instance. With three instances on two ways, a third fill evicts a valid way, and two
allocations in one set must take different ways. Two pending entries fill the table.
A share of one entry fills as soon as a port has one lookup queued, while the other
port's lookup can still enter, and the queue then holds both. The margin is scaled
with the share, because a margin of 4 would hold every lookup at these sizes. The
pipeline model starts from any contents of the set and any pseudo-LRU state, so two
lookups are enough to evict a valid entry. The margin of 1 lets more lookups reach a
full share than the design's margin does, so the bounce paths are exercised more, not
less.

Properties
==========

Both models report a state with no enabled rule, or one in which every rule leaves the
state unchanged, as a deadlock. The rule ``idle`` keeps a finished run from being
reported. A ``cover`` that is never reached is also an error, so each path named below
is shown to occur.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Property
     - Model
     - Checks
   * - ``one way per tag``
     - both
     - no instance is valid in two ways
   * - ``waiter linked to a live pending entry``
     - both
     - a waiting replay entry names a pending entry of its own instance, so no
       waiter is left on a freed entry
   * - ``credits conserved``
     - message
     - credits held by L2, pulses on the way and sectors in the buffer add up to 8
       in the design, 2 here
   * - ``queued request has an entry``
     - message
     - a lookup reported QUEUED holds a replay entry
   * - ``victim ways distinct``
     - pipeline
     - two pending entries never name one way
   * - ``one pending entry per ID``
     - pipeline
     - one instance allocates at most one pending entry
   * - response asserts
     - both
     - a response carries the data of its own instance, in the message model also
       from one descriptor (not mixed), not from a reused root sector and not older
       than a swap accepted before the lookup
   * - ``every accepted lookup answered``
     - message
     - liveness: from every state a state is reachable in which every accepted
       lookup has been answered
   * - response bound
     - pipeline
     - a port with a lookup outstanding delivers a response within 36 counted
       cycles, where a cycle counts while the sequencer owes no fill and the port's
       E6 register is free
   * - order errors
     - pipeline
     - a lookup in the slot after its FILL2 hits, a lookup behind a hit on its
       instance does not miss, and no command uses the swap's reserved slot

The liveness check of rumur is a check under fairness. Because the state space is
finite, a property reachable from every state is reached on every path that, in each
state it visits infinitely often, takes each enabled rule infinitely often. That
covers a requester that takes its response eventually and an L2 that answers every
request.
The pipeline model checks forward progress as a response bound instead, and the
counted cycles leave out the two waits that the environment controls (L2 and the
requester).

Leave-outs
==========

* The message model has no timing, so it does not check the scheduler, the full
  flags or the forwarding paths. The pipeline model checks them.
* The pipeline model has one bank and no L2. Fills come in any order and at any time
  after their miss, so it covers every round trip but does not check the credit loop
  or the return buffer. The message model checks them.
* The message model lets the sequencer take a bank's misses in any order, which
  includes the allocation order of the design.
* The pipeline model does not model generations. A swap there is a tag invalidation
  in the reserved slot and a CANCEL of each fetch it marks, and the generation rules
  are checked in the message model.
* Neither model has the predictor, the prefetch queue's depth, the register port,
  resets or BIST. These have their own testbench runs.
* Rumur's liveness pass on a version of the pipeline model without the response
  bound was stopped after a few minutes, with 28 million states still open and about
  3,500 proved per second. The pipeline model therefore has the response bound and
  no ``liveness`` property.

Results
=======

Both models were run with ``make model NUM_THREADS=4 MODEL_DIR=build/model_dev``,
with rumur 2025.02.02 and the checkers compiled with ``-O2 -mcx16``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``itc_messages``
     - 1,568,229
     - 5,010,763
     - 27 s
     - no error, every cover reached
   * - ``itc_bank_pipeline``
     - 30,468,168
     - 56,865,041
     - 154 s
     - no error, every cover reached

The pipeline model needs about 1.9 GB. Before it was brought up to the current
design, the pipeline model stopped on the cover ``replay bounced at the top``, which
it never reached. Its full flags counted the lookups in flight exactly, so a port
with one queued entry had all its lookups held and no other result could fill E6
ahead of a replay. With the flags of the specification and the scheduler's registered
copies, the cover is reached. The first runs after that failed the response bound.
The trace showed a CANCEL of a fetch allocated after the swap's probe, which the
model allowed and the design does not do. The model now cancels only the fetches
that a swap has marked. Neither model found a fault in the specification in these
runs.

Seeded faults
=============

``make model_bad`` applies each patch in ``tests/cases`` to a copy of its model under
the model folder, runs it, and passes only when the checker stops with the error named
on the patch's first line. Both cases failed as required in
``make model_bad NUM_THREADS=4 MODEL_DIR=build/model_dev``, and the target itself was
seen to fail on a patch that breaks nothing.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Case
     - Change
     - Counterexample
   * - ``itc_bank_pipeline_no_free_forward.patch``
     - the queue write of a lookup no longer sees a free on its own edge
     - A prefetch allocates pending entry 0 for instance 0 and a lookup of port 1
       joins it. A lookup of port 0 matches the entry and sits two slots ahead of
       the FILL2, so its queue write falls on the edge of the free. It is written
       waiting on a free entry, and ``waiter linked to a live pending entry``
       fails (17 steps, 2,721 states).
   * - ``itc_messages_no_swap_mark.patch``
     - the swap leaves its in-flight fetches unmarked
     - Lookups of both ports miss and the sequencer takes both misses. L2 reads
       the old descriptor of instance 0, then the swap of instance 0 is written and
       accepted. The unmarked fetch sends FILL1 and requests the root sector, which
       software has reused, and port 1's replay returns it. The assertion
       ``response carries a reused root sector`` fails (24 steps, 46,344 states).

The nearest testbench cases are in ``test=replay`` (six waiters on one entry and
consecutive lookups of one instance) and ``test=swaps`` (a swap at each point of a
miss). We have not checked that ``test=replay`` places a queue write on the edge of a
free, so the first case is covered by the model alone until the bench shows that
timing.

Decisions
=========

The models rest on the following decisions, each stated in the specification. The
last two were written into it when the models were brought up to the current design.

* Replay ranks above retry, and registered full flags hold a bank's lookups and
  retries (Scheduling).
* A lookup's match covers the allocations leaving E4 and one slot ahead, and the
  victim choice leaves their ways out (Pending table).
* FILL2 and CANCEL free at their E3 edge, and a lookup that matched before that edge
  but writes the queue at or after it is written ready (Pending table).
* A replay keeps its entry until the top's ack and is made ready again in place, so a
  bank never bounces a replay (Replay queue).
* Each port has its own share of the replay queue and its own full flag (Replay
  queue).
* Sectors that leave the return buffer after the swap's mark are cancelled, and the
  probe follows the mark (Swaps and generations).
* The scheduler acts on the banks' flags one edge after the bank sets them
  (Scheduling).
* A prefetch's allocation is forwarded like a lookup's (Pending table).
