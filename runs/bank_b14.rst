Bank runs B11 to B14: the victim fix and the 16-entry pending table
==================================================================

B11 to B14 built the bank by make on 8 cores beside the top's build, with the victim
choice that sees the touches of the two operations ahead and ``PENDING_DEPTH`` at 16
(the specification, Miss sequencer). All four have the tag ways 6.24 um apart, a
multiple of the M4 pitch, and detailed routing starts only without global-route
overflow again. Every SRAM path rests on the typical-only views, so the slack figures
are estimates.

B11: the 53% outline grew past the die area goal
------------------------------------------------

With 16 pending entries synthesis gave 21,953 cells (3,225.3 um2 against 3,110.5 at 12
entries). At 53% the floorplan drew a die of 183.87 x 122.58 um::

  [INFO FLW-0002] Die 183.870 x 122.580 um, core 179.550 x 118.260 um, cells 3225.3 um2, macros 8075.8 um2, utilization 53.22%.

Global routing left no overflow before or after repair. The router ended with 14
markers after 10 iterations, all in one spot beside the read pins of
``u_data.g_transform[2]`` (x 98.8 to 100.4 um, y 77.7 to 81.0 um), and the ECO's router
cleared them (0 markers). The ECO swapped 368 cells to SLVT and added 150 cells; its
final report gave setup -0.1 ps at SS and hold +0.5 ps at FF.

Its sign-off (``signoff run --record``, 19 minutes) failed on the die area goal:

.. code-block:: text

   FAIL  goals        0 of 1 items passed
           fail die_area_um2: 22539 (at most 22400)
   SIGNOFF FAIL itc_bank (not signed off): 22 passed; failed: routing, goals; open: ir, slack, clocks, electrical

Routing failed only because nothing was left under its pending row, drc and lvs were
clean, and the open checks were output setup -0.7 ps at SS on ``res_data[335]``, port
skew 92.0 ps at SS (54 of 4,411 port registers), clock slew 124.9 ps at TT on five
result register clock pins, 131 slew pins at SS and IR 0.82% / 0.85% at tag way 0.
Three banks 183.87 um wide also no longer fit the top's row with 12 um channels
(``floorplan.tcl, 102 banks 183.87 um wide do not fit three in a row of 573.64 um``).
Its figures were not kept in ``runs/signoff.csv``.

The floorplan now takes a row pair off the core until the die is within the goal, so
the bank is again 183.06 x 122.04 um (22,341 um2), now at 53.71%, and its abstract is the
same as the 12-entry bank's (a diff of the two LEF files is empty).

B12 and B13: clock clusters and a slew margin, both dropped
-----------------------------------------------------------

A look at B11's routed clock tree found the cause of the result registers' late clock.
The result and root registers stand in the data channels on both sides of each macro
pair, and at the builder's automatic cluster diameter of 50 um 16 of the 252 leaf
nets spread their registers over more than 30 um (width plus height of the box around
them). ``clknet_leaf_45_u_data.result_clk`` drove nine
registers at x 141 um and two at x 101.5 um, across a macro, and reached its registers
at 473.9 ps against a mean of 351.5 ps (its buffer 109.2 ps, the wire 27.8 ps).

B12 held the bank's clusters to 20 um and gave the global-route repair a 20% slew
margin against B11's slews, which came out up to 19% over the estimate. Its first
try stopped in the legalizer on one repair buffer in a full data channel region
(DPL-0036); such a cell now leaves its region and placement runs again. The second
try ended setup repair at global routing at -194.6 ps at SS on ``u_data.root_q[66]``
(B11: -45.3 ps), and was stopped. B13 took B12's tree without the margin and ended at
-405.8 ps on ``u_data.root_q[125]``. B14 has neither change.

.. list-table:: Global routing after repair, SS
   :header-rows: 1

   * - Run
     - Outline
     - Clusters
     - Slew margin
     - Setup after repair (ps)
   * - B11
     - 53.22%
     - builder's own
     - none
     - -45.3
   * - B12
     - 53.71%
     - 20 um
     - 20%
     - -194.6
   * - B13
     - 53.71%
     - 20 um
     - none
     - -405.8
   * - B14
     - 53.71%
     - builder's own
     - none
     - -94.7

B12, B13 and B14 share the placement (their placed databases are the same to the
byte), so between B13 and B14 the 20 um clusters alone cost about 300 ps.
The late result branch stays open.

B14
---

B14 has the held outline and nothing else new. Global routing left no overflow
(0 of 1,600,943 tracks over, 34.94% used). Repair found 90 slew violations (181
buffers), ended setup repair at -94.7 ps at SS on ``u_data.root_q[134]`` and hold at
-13.6 ps. The legalizer then stopped on one repair buffer, which the release from a
region did not cover, since it was in none::

  [INFO FLW-0067] wire7567 at (120.744, 2.160) um, PLACED, region group none.
  [WARNING FLW-0066] Legalizing again: 0 cells left their region (), 1 moved onto their driver (wire7567).

It stood on the core's lower edge under a data macro, where the move off the macros
had left it. Moved onto its driver, it was placed. The incremental routing of the
changed nets then left overflow, and the restored gate stopped the stage::

  [INFO FLW-0035] Incremental global routing after repair left 112 overflow.
  Error: route.tcl, 166 global routing left 112 gcell overflow

B11, 0.5 points less dense, had none after repair. B14 was run again with
``ALLOW_OVERFLOW=1`` on the command line, to see its routing. Timed on those routes
it missed setup by 473.6 ps at SS (TNS -13,666.9 ps), on paths whose wires detour:
``e3_id[16]`` through a BUFx5 to an AND2 gate with 621.6 ps of delay on the way to
``u_data.g_transform[0]``'s address, which arrives with 451.9 ps of slew. Where the
overflow lies was not read. The detailed router cleared it: 0 markers after 9
iterations (13,756, 2,696, 2,662, 457, 166, 24, 15, 15, 0) in 37 minutes. Extracted, the routed B14 missed setup by 328.6 ps at SS
(TNS -10,876.8 ps) with hold met. The ECO's 1,056 SLVT swaps took it to -218.9 ps.
Setup repair then stopped on RSZ-0074, and its run again without buffering crashed in
OpenROAD's buffer removal::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_21472_/Y' and net '_07379_' at grid (18525, 92625): found route to 1 pins, expected 2
  [WARNING FLW-0065] Setup repair in func stopped (RSZ-0074), so it runs again without buffering.
  3# rsz::Resizer::stitchTrees(...)
  6# rsz::UnbufferMove::doMove(sta::Path const*, float)
  Segmentation fault

B14 has no final database. A further try of the ECO would leave out buffer removal
as well; it was not made.

With the gate, B11's outline too large and B14's congested, no bank of the 16-entry
RTL is routed with the gate met; the latest complete one is B11. What comes next: the
congestion map of B14's incremental routing, and a floorplan that gives the data
channels back the area lost to the held outline.

Not run on B11 to B14: the own clock report, scan shift simulation and floorplan check
on the final database.
