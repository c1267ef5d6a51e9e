Top run R27: the top on the 16-entry bank
=========================================

R27 builds the top by make from the RTL, with 8 threads, on the bank's placement
views. The views came from a placement of the 12-entry bank (the same make targets at
7210b72 with the old RTL), whose abstract is the same file as that of the 16-entry bank
of runs B12 to B14 (both outlines 183.06 x 122.04 um, the LEF files compare equal).
Its ECO and final stages need the routed views of a bank of the new RTL, to be taken
with ``make -o`` on the routed database as in R26, and no such bank passed its gates in
this round (record of B11 to B14). Every SRAM path rests on the typical-only views, so the
slack figures are estimates.

Two starts were lost:

* The first, on B11's views, stopped in the floorplan, since three banks 183.87 um
  wide and two 12 um channels need 575.6 um of the core's 573.64 um
  (``floorplan.tcl, 102 banks 183.87 um wide do not fit three in a row of 573.64 um``).
  The bank's outline is now held to its die area goal (record of B11 to B14).
* The second stopped at the end of the tree stage (``cts.tcl, 456 invalid bareword
  "name"``) because the tree script was edited while the stage ran, and OpenROAD reads
  its script as it goes. It was started again from the floorplan.

Floorplan and tree
------------------

The banks stand 11.964 um apart in the row, as in R25. Global placement took 16
minutes. After the tree, before hold repair, setup was -55.4 ps at SS and hold -198.4 ps
at SS (TNS -82,773 ps) and -107.7 ps at FF.

Hold repair after the tree took 93 minutes in func and bist beside the bank's runs,
and 4.5 minutes in shift. It left 10,057 hold cells, then 10,207 after the shift
session (R25: 10,041). The tree stage's final report:

.. code-block:: text

   func slow setup WNS -57.6 TNS -1215.0 hold WNS 4.3 TNS 0.0
   func fast setup WNS 65.6 TNS 0.0 hold WNS 1.1 TNS 0.0
   shift slow setup WNS 404.3 TNS 0.0 hold WNS 15.5 TNS 0.0
   shift fast setup WNS 435.1 TNS 0.0 hold WNS 15.0 TNS 0.0

Global routing
--------------

Global routing left no overflow, before or after repair, as in R25. Timed on the
global routes, setup misses by 167.1 ps at SS (TNS -7,346.2 ps) and hold by 33.8 ps at
SS and 27.4 ps at FF, with 10,207 hold cells. Detailed routing's first pass took about 48
minutes and left 29,591 violations (R25: 23,177); the run was ended in its first
optimization iteration, at 28,137 violations at 10%, and left no routed database.

Not run on R27: the rest of detailed routing, the ECO, the final stage, GDS, sign-off
and the own checks.
