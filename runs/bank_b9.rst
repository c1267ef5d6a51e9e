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
and 2 lay 42, 12 and 30 nm off the M4 tracks; only way 3, whose lower edge the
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
the ECO's router then twice lost a pin's access point on an upsized flop (DRT-1231)
and stalled with many markers on the nets of resized cells. Both steps are out of
the ECO again; the procedure stays among the common ones for a later try at the tree
stage.

The ECO's database and the router's patches
-------------------------------------------

The ECO wrote its database after ``extract_parasitics``, which drops the router's
patches. It now writes it first (record of R25's sign-off).
