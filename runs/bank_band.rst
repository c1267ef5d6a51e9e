Bank band over the middle data channel (B1, B2)
===============================================

Run R21 left the bank with 78 gcells of global-routing overflow after 40
iterations and 328 after repair, and its cut table put the band over the
middle channel (``channel_1``) at 87% of the router's tracks and that
channel's mouth (``mouth_1``) at 92%. Every edge in its congestion report
lay between x 40 and 120 um. Of the report's 228 units of overflow, 176 were
in the band between x 80 and 120 um and 48 just inside the middle channel's
top:

::

   violation type: Horizontal congestion
     comment: capacity:17 usage:19 overflow:2
     bbox = (99.1800, 119.7000) - (99.7500, 120.2700) on Layer -

B1 and B2 were built with ``make LEVEL=itc_bank NUM_THREADS=4
ALLOW_OVERFLOW=1 build/itc_bank/5_1_grt.odb`` from the floorplan on, on
R21's synthesis netlist. Figures after global routing use its parasitics and
are estimates, since the SRAM views are typical only.

Cause
-----

We listed the nets whose guides cross each cut, the cells of the band in
15 um bins, and the region members. The channel regions held only the cells
wired to a macro pin: 528, 704 and 706 cells, 2% to 3% of each region's
2,190 to 2,890 um2. Everything else stood in the band, which over the middle
channel (x 90 to 105 um) was at 58% utilization after placement, 74% after
the tree and 77% after repair. Three things filled it:

* Every register of the data path. The result registers took their data
  from AND gates in the channel and the fill registers fed inverters in the
  band, so 704 result and 704 fill register bits, their inverters and their
  hold cells all stood in the band.
* The second level of each macro's BIST compare. The first level (AND2,
  AND3, AND4 and NOR3 on ``rd_out``) was wired to the macro and stood in
  the channel, the AO32 after it in the band, so five partial terms of every
  32-bit group crossed the mouth: 160 of the 818 wires on ``mouth_1``.
* The shared fill pins. Fill bits 255 to 0 load both the descriptor and the
  root registers. The floorplan gave such a pin the mean of its channels'
  x, so bits 191 to 0 (channels 0 and 2) came in at x 67 to 115 um over the
  middle channel and pulled the descriptor bits 191 to 0 to a median x of
  63 to 69 um and the root bits to 116 um, far from both of their macros.

Of R21's 3,571 hold cells after the tree, 1,102 stood in the band over the
middle channel, and about 2,500 of all of them ended on scan-in pins. In
B1's tree database, 1,706 chain steps between flops on one clock leaf
carried 12 hold cells, while 1,642 steps between two clock gates, or
between a gate and the ungated tree, carried 1,453.

Ruled out, with their figures:

* Supply straps. On ``mouth_1`` the M5 straps take 82 of 1,247 tracks, and on
  ``channel_1`` only the M2 rails take tracks (126 of 932). The router's loss
  of M5 at the mouths comes from the macros: over a data macro M5 has no
  guide and its usage equals its capacity, so only the channel's width
  counts at a mouth.
* The tag column. Its cut stood at 23% in R21 and 9% in B1.
* Placement density. It was left at 0.60, since an earlier density of 0.45
  gave more overflow (runs R10 and R12).

Fix (B1)
--------

* ``flow/itc_bank/place.tcl``: a cell joins a channel's region when every
  signal input comes from that channel, or when every load lies in it. A
  register counts its data input only, and joins by its loads only when
  every other load of its data net is in that channel, so the two registers
  of a shared fill bit stay beside their pin. The regions grew to 1,185,
  1,991 and 1,591 cells (1,938 of them wired to a macro).
* ``flow/itc_bank/floorplan.tcl``: a fill bit that reaches two channels goes
  over the one with fewer single-channel data pins. Bits 191 to 0 now come in
  over channel 0 (x 16.7 to 47.3 um) and bits 255 to 192 over channel 2
  (x 147.9 to 153.9 um).
* ``flow/cts.tcl``: the first tree run stopped on DPL-0036 for
  ``clkbuf_3_5__f_u_data.result_clk``, a buffer of the result clock, whose
  sinks now lie in all three channels, placed over a macro. Tree buffers move
  off macros before legalization, as repair buffers after global routing
  already did. The top runs the same step, which leaves a placement without
  such cells unchanged.

The router's own summaries, R21 and B1, before repair:

::

   R21  Total  1601708  615154  38.41%  5 / 2 / 105
   B1   Total  1601845  528980  33.02%  0 / 0 / 0

B1's first global route ended after 12 of its 40 extra iterations in
1 minute 34 seconds on 4 threads (R21: all 40 in 10 minutes 55 seconds on
8), and the whole stage with repair took 591 s (R21: 2,587 s). Repair
inserted 49 buffers on 24 slew violations, 21 setup buffers and 5 hold
buffers (R21: 237, 196 and 190), and the changed nets routed again without
overflow.

.. list-table:: R21 and B1 after global routing and repair (ps, estimates)
   :header-rows: 1

   * - Figure
     - R21
     - B1
   * - overflow before / after repair (gcells)
     - 78 / 328
     - 0 / 0
   * - wire length (um)
     - 421,948
     - 357,969
   * - func setup at SS (TNS)
     - -158.1 (-2,140.9)
     - -39.6 (-1,926.2)
   * - bist setup at SS (TNS)
     - -311.1 (-3,912.2)
     - -39.6 (-1,926.2)
   * - hold at SS / FF
     - +13.8 / -3.1
     - +8.5 / -31.0
   * - hold cells after the tree / after repair
     - 3,571 / 4,300
     - 3,283 / 3,430

.. list-table:: Cut table after global routing and repair, wires over the router's tracks (``make cut_table``)
   :header-rows: 1

   * - Cut
     - R21
     - B1
   * - channel_0
     - 697 / 1,051 (66%)
     - 655 / 1,047 (63%)
   * - channel_1
     - 876 / 1,007 (87%)
     - 786 / 1,046 (75%)
   * - channel_2
     - 610 / 1,060 (58%)
     - 480 / 1,074 (45%)
   * - tag_column
     - 368 / 1,635 (23%)
     - 150 / 1,621 (9%)
   * - mouth_0
     - 736 / 963 (76%)
     - 665 / 963 (69%)
   * - mouth_1
     - 818 / 892 (92%)
     - 685 / 892 (77%)
   * - mouth_2
     - 745 / 901 (83%)
     - 580 / 901 (64%)

What B1 left open
-----------------

* ``channel_1`` (75%) and ``mouth_1`` (77%) are still over 70%. The mouth of
  the middle channel must carry 256 fill and 256 result bits, 512 of the
  624 wires that 70% allows.
* Hold at FF misses by 31.0 ps after repair, on the fill inputs of the
  shared bits 255 to 192 into ``u_data.descriptor_q``. Those registers now
  stand over channel 2, beside their pins, and their clock arrives 77 ps
  after the mean register arrival that the port budgets count from. Repair
  at the global-routing stage read them as met (its last pass ended at
  +10.0 ps), and they broke again once the changed nets were routed, so
  the ECO stage or a hold pass after the final routing must cover them.
* The worst setup path runs from ``res_data[126]`` to its port. The result
  registers now stand in the channels, and the result clock reaches them at
  498 ps against a mean of 387 ps at SS.

Scan order by clock gate (B2, dropped)
--------------------------------------

B2 took B1's flow and kept each clock gate's flops together within each
half of a chain, the gates in the order of their flops' mean place in the
location order, on the bank only. At the tree stage hold repair found 1,957
endpoints (B1: 3,203, TNS -19,929 against -24,568 ps) and added 1.9% of
area against 2.9%, but the chains' wire from port to port grew from 8,537
to 26,726 um. The first global route still had overflow after 27 of its 40
extra iterations, where B1's had none after 12, and the run was stopped
there. The change was not committed.

Detailed routing of B1's flow (B3)
----------------------------------

B3 is B1's committed flow from scan stitching on (commit 9e89c74), with the
router left to run to its own end at 4 threads. Global routing again left no
overflow (setup -39.6 ps at SS, hold -31.0 ps at FF). The router's count
after each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - B3
     - 15,915
     - 7,096
     - 6,658
     - 4,191
     - 3,797
     - 3,708
     - 3,677
     - 3,609
     - 3,605
     - 3,605
   * - R21
     - 23,609
     - 9,461
     - 9,024
     - 5,181
     - 4,463
     -
     -
     -
     -
     -

The router stalled at 3,605, so the run was stopped in its tenth iteration,
about an hour in, and the iteration limit of 4 stands. The markers left
after the ninth iteration are all on the upper layers:

.. code-block:: text

   Viol/Layer          M2     M3     M4     V4     M5
   CutSpcTbl            0      0      0    504      0
   EOL                  0      0      1      0     10
   Metal Spacing        1      1    471      0    108
   Rect Only            0      0    424      0      0
   Short                0      0    229    144    232
   eolKeepOut           0      0    547      0    933

With no overflow left, these are not congestion. M4 holds the SRAMs' pins
and V4 the grid's vias onto them, so the SRAM pin edges and the M5 straps
over the macros are the first places to read, once a run stopped at a set
iteration writes the router's report with locations. That was not done.

Not run
-------

The ECO stage, sign-off and the top on the new bank pins were not run. The
pin change moves fill bits 255 to 0 along the north edge (bits 191 to 0 to
x 16.7 to 47.3 um, bits 255 to 192 to x 147.9 to 153.9 um), so the top's
routing of the fill bus will differ from R22's.
