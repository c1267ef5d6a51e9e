Bank runs B8 and B9: tag ways on the M4 tracks
==============================================

B8 and B9 rebuilt the bank by make from the floorplan on, with 8 threads and
``DRT_END_ITER=10``, on main at 5f868a2 plus the changes below (branch ``tagtrack``).
B9's global routing left 1 gcell of overflow after repair and went on with
``ALLOW_OVERFLOW=1``. Every SRAM path rests on the typical-only views, so the slack
figures are estimates.

The cause of the bank's router markers
--------------------------------------

Each tag way (``fakeram7_64x28``) has 65 signal pins on its east edge, on M4, one on
every M4 track (0.048 um), counted from the way's own lower edge. The ways stood one
row pitch apart (6.21 um), and 6.21 is no multiple of 0.048, so the pins of ways 0, 1
and 2 lay 6, 12 and 18 nm from the nearest M4 track; only way 3, whose lower edge the
floorplan sets 6 um below the top of the macro band, happened to be on them. Every wire into those 195 pins needed
a jog, on a pin edge where every track is a pin, and there the router left 3,705 of
B4's 3,732 markers. The data macros and, at the top, the banks and the predictor
macros all had every pin on its track (a probe of the R25 and B7 floorplans).

Two changes went in:

* The floorplan moves each tag way by the least amount, under half a track, that puts
  its pins on the M4 tracks; the ways stay one row pitch apart nominally, and the
  gaps between them become 0.19 to 0.24 um.
* Both levels' floorplan stage now stops when any signal pin of a macro or block is
  off its layer's tracks (``flow/pin_tracks.tcl``, FLW-0060). It fails on B4's
  floorplan (195 pins) and on ``tests/cases/itc_bank_pins_off_track.def`` (way 0's 65
  pins, run in CI by ``make ci-flow``), and passes on the new bank floorplan and on
  R25's top floorplan.

B9's detailed routing then came to 2 markers after 10 iterations in 24 minutes
(12,611, 2,680, 2,692, 290, 80, 28, 4, 3, 2, 2), against B7's 3,797 after 4 and B3's
3,605 after 10. One of the two is a 1 nm short between a wire and way 2's obstruction
at its upper edge (y 79.97 um, gap 0.19 um to way 3), the other an M3 spacing to VSS.

Input port buffers
------------------

Sign-off of B4 failed ``port_buffers``: 42 inputs met logic with no buffer (fill bits
into one AND gate each, ``cmd_id[0]`` and others). The bank now runs the top's port
script, which moved to ``flow/ports.tcl`` with three settings per level: every input
but ``rt_clk`` and ``scan_en`` gets a BUFx4 at the centroid of its loads; outputs are
left to repair, which buffered all 811 of them in B4.

Trial B8
--------

B8 carried four changes at once: the ways 6.48 um apart (a multiple of both the row
and the M4 pitch), the input buffers beside their pins on the north edge,
electrical repair at global routing with 20% slew and 10% capacitance margin, and the
clock-gate move below at the tree stage. Its global placement differed from B7's with
the floorplan (an AND gate of a fill bit 23 um further north, and its root register 52
um further east). At global routing setup was -317.5 ps at SS before repair (B7:
-121.8), the margin's 401 buffers took it to -656.2 ps, and repair ended at -335.2 ps
with 939 failing endpoints; the legalizer then stopped on a repair buffer (DPL-0036).
B8 was stopped there. B9 kept only the tag change and put the input buffers at their
loads, as at the top.

Clock gates and slew in the ECO
-------------------------------

Sign-off of B4 failed port skew (94.4 ps against 50 ps): the 811 result registers sit
under the result clock gate, whose branch the tree builder balanced only coarsely. On
B7's extracted wires the 4,286 port registers' mean clock arrival was 363.4 ps at SS,
and 312 result registers came more than 50 ps after it (323.3 to 464.8 ps); on the
tree stage's estimate the same registers were at most 39.1 ps from the mean. One net
of the result gate's tree ran 146.6 um, 98 um of it on M2 and M3, where its leaf
buffer took 115.3 ps against 51.4 ps estimated; 61% of the bank's clock wire is on M2
and M3. A procedure (``balance_gates``) moves a late gate's clock input to the tree
net whose arrival brings its registers to the mean. Tried in the ECO on B9, with the
extracted wires:

.. list-table::
   :header-rows: 1

   * - ECO try
     - gates moved
     - slew drivers upsized
     - ECO router markers
     - setup SS
     - hold SS / FF
   * - tolerance 20 ps, reach 120 um
     - 33, onto three nets
     - 38 of 44
     - 2,538
     - -16.9
     - -40.6 / -34.1
   * - tolerance 35 ps, reach 120 um
     - 3 (the result gate and two pending entries)
     - 38 of 44
     - 2,109
     - -15.1
     - +3.4 / +1.1

In the second, the result gate moved from a net at 153 ps to one at 100.9 ps about
100 um away, and its registers came 103.6 ps after the mean once routed (458.7 against
355.1 ps at SS), against 40.4 ps before the ECO: the new wire cost more than it
gained. The slew step gave the driver of each net with a pin over its limit the next
larger drive of its cell (162 pins, 38 of 44 drivers, among them SDFHx1 to SDFHx2);
the ECO's router then lost a pin's access point on a flop (DRT-1231), twice in the
first try, and stalled with many markers on the nets of resized cells. Both steps are
out of the ECO again; the procedure stays among the common ones for a later try at
the tree stage.

B9's final ECO, without either step, ran the committed ECO. Its setup repair in bist
stopped on RSZ-0074 (a net whose global route reached one of its two pins) and ran
again without buffering; the ECO added 28 cells and resized 35. Its router lost the
access point of ``miss_id[12]``'s SE pin (DRT-1231) again, freed that flop's nets and
started over, and stalled at 615 markers after 10 iterations (1,413 after the first),
318 of them shorts, most on a few nets of repair and placement buffers
(``net3121``, ``net4014``) in the band above the macros.

.. list-table::
   :header-rows: 1

   * - B9, extracted
     - setup SS (func / bist)
     - hold SS
     - hold FF
     - router markers
   * - before the ECO
     - -176.9 / -176.9
     - -27.0
     - -46.7
     - 2
   * - after the ECO (final database)
     - -14.4 / -15.1
     - +4.6
     - +3.1 / +3.7
     - 615

The setup misses are the result ports. An own probe of the final database (each
port register's clock arrival at SS, extracted) puts the 4,286 port registers' mean
at 356.7 ps and 164 result registers more than 50 ps after it, the latest at 486.7
ps (B7: 312 registers, 464.8 ps), so their output paths miss the 700 ps output
budget. Port skew is the next item of the bank's closure.

The ECO's database and the router's patches
-------------------------------------------

The ECO wrote its database after ``extract_parasitics``, which drops the router's
patches. It now writes it first (record of R25's sign-off).

Sign-off of B9
--------------

.. image:: itc_bank_b9_final.png
   :alt: B9's final bank: the data macros along the south edge, the tag column in the pocket at the west end, the cells in orange, the north and west pins in red

The picture is B9's final DEF drawn by ``flow/image.py``.

``signoff run signoff/itc_bank.toml -D build_dir=<a copy of B9's final files> -j 4``
ran whole on B9's final database in 23 min (signoff 1.6d), without ``--record``; a
run with ``--record`` followed to renew ``runs/signoff.csv``.

::

   SIGNOFF FAIL itc_bank (not signed off): 21 passed; failed: drc, lvs, record; open:
   routing, ir, slack, clocks, electrical

The run with ``--record`` that followed, after the two rows were removed, gave:

::

   SIGNOFF OPEN itc_bank (not signed off): 23 passed; open: routing, ir, slack, clocks,
   electrical

In the first run, drc and lvs failed only because nothing failed under their pending
rows any more:
**the bank's GDS is clean by the deck and by the trace** (B4: 10,373 V1.M2.EN.2 and
1,482 M3.S.6 items, 19 shorts). The rows are gone. record failed on the figures that
moved against R21's (cell area 3,878.1 against 3,959.1 um2, setup slack, wire length
319,970 against 357,080 um).

.. list-table::
   :header-rows: 1

   * - Check
     - B4
     - B9
   * - routing (fresh check)
     - 3,732 markers' worth: corner spacing, end-of-line and cut items at the tag ways
     - 1 short: a wire into tag way 2's obstruction at its upper edge (16.765, 79.968)
       um, where the ways stand 0.19 um apart
   * - drc
     - V1.M2.EN.2 10,373, M3.S.6 1,482 and more
     - clean
   * - lvs
     - 19 shorts
     - clean
   * - slack
     - output setup -1.3 ps (9 ports), hold -1.0 ps FF
     - setup -14.7 ps at SS on 2 endpoints (``rst_n`` to the root gate's enable),
       output setup -5.8 ps on 4 result ports; hold met
   * - electrical
     - 87 slew pins SS, 44 unbuffered inputs
     - 132 slew pins SS (54 TT, 72 FF); every port buffered
   * - clocks
     - port skew 94.4 ps SS
     - port skew 123.7 ps SS, 112.4 ps TT, 104.9 ps FF
   * - ir
     - 0.82% VDD, 0.85% VSS at tag way 0
     - the same

The ECO's router had reported 615 markers; the fresh check finds only the short that
the route stage left. Why the router's own markers do not show in the fresh check
was not traced. Next for the bank: the ways at least 0.21 um
apart on the tracks, the result gate's branch (port skew and the result ports'
setup), slew on the long nets of weak drivers, and the grid over the tag column (IR).

Trial B10
---------

B10 (branch ``b10trial``, not merged) set the ways 6.24 um apart, a multiple of the M4
pitch, so that all four stand on the tracks with 0.24 um between them, and moved late
clock gates at the tree stage (``balance_gates`` with 35 ps and 60 um, on estimated
wires: 28 gates, the result gate onto a net at 125 ps). Its router ended with **0
markers** in 10 iterations. Setup at global routing was -257.3 ps at SS and -167.3 ps
after the ECO (TNS -442.4; B9: -15.1), its ECO router left 325 markers, and the final
stage stopped on a repair buffer outside its region (DPL-0033). The 6.24 um pitch is
the next floorplan; the gate move at the tree stage is not.
