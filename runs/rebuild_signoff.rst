Both levels rebuilt, make signoff and the top's sign-off (R19)
===============================================================

R19 rebuilt both levels from the RTL on a new machine, since R18's
databases were lost with the old one. The bank ran with make at commit
7df6b30 (its flow files are unchanged since) with 8 threads,
``ALLOW_OVERFLOW=1`` and ``DRT_END_ITER=4``, the settings that commit
43aa88f made the bank's own. ``make signoff ALLOW_OVERFLOW=1
NUM_THREADS=8`` then ran in a clean checkout of commit de37ad1, whose
build folder was the same: it found the bank's stages up to date by their
input checksums, made its views from the routed database, built the top
from the floorplan on, and ran the command and the own checks.

The bank again
--------------

The bank came out exactly as R16: the same chains (8 of 537 or 538), the
same tree (setup +13.8 ps, hold +13.7 ps at FF, estimates), 78 gcells of
overflow after 40 iterations of global routing and 328 after repair, 4,463
router markers after 4 iterations, 405 cells swapped to SLVT by the ECO,
and setup at -108.4 ps at SS in func and bist after it (TNS -137.5 and
-244.2 ps), with hold met (+5.4 ps at FF). Stage times with 8 threads:

.. list-table:: Bank R19, wall time by stage
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to detailed placement
     - 5 minutes
   * - clock tree
     - 4 minutes
   * - global routing with repair
     - 78 minutes
   * - detailed routing, 4 iterations
     - 46 minutes
   * - ECO, fill and extraction, GDS, views
     - 6 minutes

The bank's own checks on its final database, with the make of commit
de37ad1, match R16's: the floorplan check passes every item (outline,
macros and their orientation, halos, pin sides and layers, routing layers,
8 chains of 537 or 538 flops, 0.2% apart); the clock report reads
``rt_clk`` from 287.4 to 396.6 ps at SS and 164.5 to 240.8 ps at FF
through 453 buffers, and fails on its bad case; the scan shift simulation
of the routed netlist passes all 8 chains in 1,092 shift cycles without a
mismatch, and fails on its three bad cases.

A fault of make
---------------

The first call of ``make signoff`` built the top's synthesis into the
bank's folder: the bank's make exported its ``BUILD_DIR``, and the make
that it called for the top took that from the environment. It was stopped
within a minute, the bank's synthesis was run again (its netlist came out
identical, so no later stage changed), and commit de37ad1 makes each
level's folder follow ``LEVEL`` whatever the environment says.

A second trap: the global-route stage's checksum holds ``ALLOW_OVERFLOW``,
so a check run on the final database without ``ALLOW_OVERFLOW=1``, as
``make clock_report_itc_bank`` was at first, counts the stage as changed and
starts global routing again. That run was stopped within four minutes,
before it wrote a database; the checksum file was written again with the
build's settings and given back its earlier date, and the checks were run
with ``ALLOW_OVERFLOW=1``. Every target that reads a routed database must
be given the setting that built it.

The top
-------

``make signoff`` took the top's synthesis from the folder (41,047 cells, the
same netlist as R18's) and built it from the floorplan on, on the R19
bank's views. Placement came out as R18's: 48,580 cells, 564 SLVT (1.2%),
6 chains of 1,928 or 1,929 flops with one lockup latch. The tree stage,
with placement parasitics at SS and FF:

::

   func slow setup WNS -43.2 TNS -43.2 hold WNS -135.6 TNS -71956.4
   func fast setup WNS 116.6 TNS 0.0 hold WNS -76.7 TNS -71711.9

before the hold stage that follows it, with the registers' mean ``rt_clk``
arrival at 717.7 ps at SS and 441.3 ps at FF. The hold stage (53 minutes for
func and bist, 3 for shift) left 10,816 HB cells and, on placement
parasitics:

::

   func slow setup WNS -44.4 TNS -48.7 hold WNS 13.9 TNS 0.0
   func fast setup WNS 113.8 TNS 0.0 hold WNS 12.6 TNS 0.0
   shift slow setup WNS 434.9 TNS 0.0 hold WNS 18.3 TNS 0.0

Global routing then left 320 gcells of overflow after 15 iterations (32
minutes), and read before its repair:

::

   func slow setup WNS -397.3 TNS -80795.4 hold WNS -136.2 TNS -35328.3
   func fast setup WNS -172.3 TNS -369.7 hold WNS -121.8 TNS -87948.7

Every figure so far equals R18's, so the top's flow repeats exactly on the
R19 bank, whose views equal R16's. This record was committed while the
top's detailed routing ran. Repair after global routing put buffers on
slew and capacitance misses, and incremental routing left 470 gcells of
overflow, again as in R18:

::

   func slow setup WNS -305.9 TNS -74581.4 hold WNS -136.6 TNS -35617.7
   func fast setup WNS -32.3 TNS -57.4 hold WNS -122.2 TNS -88467.6

Its detailed routing had not ended by then; its ECO, GDS, the top's
sign-off run, flat timing, the IR split, the gate-level BIST and the top's
scan shift simulation had not run, and ``make signoff`` had not finished.

A trial of hold repair on routed clock wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second build of the top (on the bank's tree-stage views) tried the cure
that the clock probe below points to, outside make: global routing of the
tree-stage database (5 iterations), the clock nets' parasitics from those
routes written to SPEF for each corner, and the hold stage run again with
placement estimates for every other net and that SPEF read over them. The
pending table's clock pin then read 870.3 ps instead of 684.9 ps, and hold
repair found 14,471 endpoints to repair against 8,851 on the estimate.
It then inserted one buffer in func and stopped with hold at -185.9 ps
(TNS -65,814 ps, ``RSZ-0064``), and three in bist: the worst endpoints,
such as the miss sequencer's ``ret_data`` registers, are captured up to
190 ps after their launch, and their data paths have no setup slack to
give for that much delay. Hold repair cannot take up skew of that size, so
the trial was stopped before global routing, and the cure must be in the
tree: balance its branches on routed clock wires first.

Sign-off of the bank
--------------------

``signoff run signoff/itc_bank.toml --record`` ran whole on the R19 bank
in 40 minutes with four jobs, beside the top's build, in func, shift and
bist at the slow, typical and fast corners. Its verdict is SIGNOFF OPEN:
20 checks pass, lock among them, and routing, drc, lvs, slack, electrical,
clocks and ir fail with R16's figures to the last digit, each in the
pending list (setup -107.6 ps at SS on 2 and 6 endpoints, 172 pins over the
slew limit, one clock pin at 60.131 ps of slew at TT, IR drop 0.82% on VDD
and 0.85% on VSS, 59 shorts and 6 wires missing from the GDS). Gate
simulation passes 22 of 22 items, and mutants 28 of 30 and 19 of 20 in
control logic, 83.3% and 90.0% by the main bench alone. The figures that
``--record`` wrote to ``runs/signoff.csv`` equal R16's, so the file did not
change.


Where the top's clock goes late
-------------------------------

R18 found the top's routed clock 108.7 ps later on average than the tree
stage's estimate, and unevenly. A probe in R19 looked at where. A second
build of the top, on views written from the bank's tree-stage database
(so about 40 ps early against the routed bank), was taken through its tree
stage, and every clock pin's arrival at SS was compared with the tree's
placement estimate (clock wires at M5's resistance and capacitance), with
the same estimate over M4 and M5, and with parasitics from 5 iterations of
global routing:

.. list-table:: Clock arrival at 11,592 register, SRAM and bank clock pins, SS (ps, estimates)
   :header-rows: 1

   * - Parasitics
     - Mean arrival
     - Global routes later by, mean
     - Standard deviation
   * - placement estimate, M5 (the tree stage's)
     - 648.1
     - 81.7
     - 26.8
   * - placement estimate, M4 and M5
     -
     - 63.9 (all 14,645 clock pins)
     - 26.0
   * - global routes, 5 iterations
     - 729.8
     -
     -

The spread runs from +4.5 ps at the AHB front end's registers on the short
``hclk_muxed`` tree to +188 ps at the miss sequencer's pending table. No
single net makes it: of 1,526 clock nets only 11 have a sink more than 20 ps
later than their driver allows for, and the worst is 36 ps. The lateness
builds up along the depth of the register tree. The path to the pending
table passes 3 buffers on the port net, a chain of 5 delay buffers and 11
levels of ``rt_clk_regs``, which zigzag across the band (x 254, 219, 173,
166, 201, 220, 246, 231, 189 um), and at each level the routed wire and the
buffer that drives it are slower: the root net of ``rt_clk_regs`` carries
29.8 fF routed against 12.0 fF estimated between two buffers 69 um apart,
and the wire into the pending table's leaf buffer takes 42.2 ps against
13.7 ps. The clock pin of ``u_bank0`` comes 34 ps late, less than the top's own
deep registers.

So the estimate is not off by one factor that a wire setting could take up:
over M4 and M5 the mean falls by 18 ps and the spread not at all. The tree
must be judged on routed clock wires: route the clock nets after the tree,
balance the leaf buffers on those routes, and repair hold against them.
That is not built yet; R19's top uses the tree stage as it stood.

