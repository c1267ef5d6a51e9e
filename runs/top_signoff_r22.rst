Top on the new grid and port buffers, routed and signed off (R22)
=================================================================

R22 is the top built by make from the grid stage on, at commit d72269f,
with 12 threads, on R21's bank views. It carries the two changes of the
grid record: the rail above the south banks is fed and the M7 pairs stand
at 5.4 um, and a buffer stands at every switching port. Its tree stage and
global routing are in the runs table. This record covers detailed routing,
the ECO, the final stage, the own checks and the first whole sign-off run
of the top.

Routing and final timing
------------------------

Detailed routing ran its first pass only, as the top's limit sets, in
24 minutes with a peak of 27.8 GB:

::

   [INFO DRT-0199]   Number of violations = 45597.
   [INFO FLW-0021] 38194 routing violations after detailed route.

R21 left 38,115. Of the markers, 3,602 lie within 20 um of the inner
corner, 14,182 within 50 um and 25,241 within 100 um; 12,953 lie farther
out, where global routing left no overflow. Those are what a single pass
leaves anywhere on the band, and only later passes would show whether
they clear.

The ECO swapped 2,947 cells to SLVT. Final timing, extracted:

.. list-table:: Top after the ECO, final stage (ps)
   :header-rows: 1

   * - Figure
     - R21
     - R22
   * - setup at SS, before the swaps
     - -292.7
     - -261.6
   * - setup at SS, final
     - -190.6 (TNS -7,858)
     - -95.5 (TNS -1,558)
   * - hold at SS, final
     - -147.8
     - -110.8
   * - hold at FF, final
     - -122.6
     - -81.4
   * - shift hold at SS
     - -82.9
     - -110.8
   * - cells, SLVT share
     - 54,162, 8.5%
     - 60,750, 5.3%

Sign-off run
------------

``signoff run signoff/itc_top.toml --record`` ran whole on R22 with four
jobs, in 2 h 38 min. It is the first sign-off run of the top since R19 to
report every check. The verdict, with 20 checks passed:

::

   SIGNOFF FAIL itc_top (not signed off): 20 passed; failed: crossings; open: routing,
   ir, drc, lvs, slack, clocks, electrical, levels

The checks by result:

::

   PASS  lock, size, structure, design, equiv, bench, coverage, gatesim,
         rtl, grid, placement, mutants, macros, power, parasitics,
         corners, constrained, exceptions, sdc
   FAIL  crossings    7 of 10 items passed
   OPEN  lvs          5 of 7 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  electrical   10 of 19 items passed
   OPEN  slack        52 of 63 items passed
   OPEN  drc          2 of 30 items passed
   OPEN  clocks       12 of 21 items passed
   OPEN  routing      4 of 51 items passed
   OPEN  levels       0 of 1 items passed

The figures of the failing checks:

.. list-table::
   :header-rows: 1

   * - Check
     - R22
     - Before
   * - ir, VDD
     - 8.35%, 58.5 mV at u_bank3
     - 10.8%, 75.7 mV (R21)
   * - ir, VSS
     - 7.24%, 50.7 mV at u_bank1
     - 55.0%, 385 mV on the unfed rail (R21)
   * - slack, setup at SS
     - -95.0 ps, lkp0_rsp_ready to the response clock gate's enable, 54 endpoints
     - -190.6 ps (R21)
   * - slack, hold at SS and FF
     - -110.8 and -80.9 ps, u_bank0/full_pend to u_sched.full_pend_q[0]
     - -147.8 and -122.6 ps (R21)
   * - electrical
     - 851 pins over the slew limit at SS (worst 0.731 ns on l2_port_buffer_8/A), none over capacitance
     - 873 and one over capacitance (R21)
   * - clocks
     - port skew 79.1 ps at SS against 50 ps (815 of 2,273 port registers), one clock pin at 60.35 ps of slew at TT
     - failed in R19
   * - lvs
     - 1,557 shorts, 50 database wires missing from the GDS
     - 1,727 and 23 (R21)
   * - drc
     - M3.S.6 7,840, M4.AUX.3 1,276, M2.S.6 1,256, M4.S.1 1,192 and more, at the router's markers
     - M3.S.6 8,102 (R21)
   * - crossings
     - scan_out[0] from ahb_hrdata[27], which the list did not name
     - passed in R21
   * - routing
     - 98,685 violations in the check's own listing, 8,406 of them M3 corner spacing
     - not reported in R21
   * - levels
     - the bank's last sign-off report (R21) is OPEN
     - not reported in R21

The drop check now agrees with the own estimate of the grid record
(57.4 mV on VDD and 50.7 mV on VSS, placed database), so the
estimate can stand in for choosing grids. The VSS rail defect is gone.

Crossings failed only on a name. Chain 0 ends on whichever hrdata flop the
stitching puts last, bit 31 in R21 and bit 27 in R22, and the list named
bit 31. The entry now names the hrdata register as a whole, and
``signoff run signoff/itc_top.toml --only crossings`` on R22 then passes
10 of 10.

The worst slews are at the L2 input buffers. The L2 pins lie on the
bottom edge under u_bank2, and the buffers stand in the band above it
(l2_port_buffer_8 at x 184.1, y 127.2 um), so each port net runs about
130 um past the bank. A buffer cannot stand nearer than the bank's
north edge.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check on the final database
     - every item passes, SLVT 3,246 of 60,750 cells (5.3%)
   * - clock report
     - rt_clk 587.4 to 923.4 ps at SS (spread 336.0, R21 410.6), 424.1 to 638.0 ps at FF, 1,487 buffers; hclk 138.5 to 174.0 ps at SS
   * - flat timing
     - setup -137.5 ps at SS (54 endpoints), hold -184.5 ps at SS and -128.7 ps at FF, shift hold -184.5 ps (R21: -103.0, -156.7, -115.2)
   * - gate-level BIST
     - 5,189 cycles of 20,000 from four starts, all macros pass
   * - scan shift
     - 38 of 38 chains, 3,874 cycles, no mismatch

Flat timing reads hold 74 ps worse than the top's own report, on the
paths that cross the bank boundary (crossing WNS -171.9 ps at SS). One
such path was traced both ways, from u_bank0/full_pend to
u_sched.full_pend_q[0], at SS in func:

.. list-table:: u_bank0/full_pend to u_sched.full_pend_q[0], hold at SS (ps)
   :header-rows: 1

   * - Figure
     - Top, bank by its view
     - Flat
   * - bank clock pin to full_pend
     - 393.4 (view arc 415.7, early derate)
     - 370.6
   * - full_pend at the top's AND2 output
     - 776.6
     - 721.1
   * - data arrival at the register
     - 800.8
     - 745.3
   * - slack
     - -110.8
     - -166.3

The bank's Liberty view has one table for each output arc. Timed alone
in the view session, the bank's full_pend leaves 418.7 ps after rt_clk on
its latest path and 399.8 ps on its earliest, and the table holds the
former (417.3 at the smallest load). So the view is 19 ps late for hold at
every bank output, and the top's hold repair does not see that. The
session does leave the clock port undriven, as intended; a trace in a
copy of the SDC confirmed that its driving cell is not set there. The rest
of the 55 ps lies in the wire onto the bank's clock pin (19.5 ps in the
top's report) and in the AND2 after full_pend (51.2 ps against 43.3 ps),
where the view's pin capacitance and output slew stand in for the routed
bank. This was not traced further. The top's hold repair needs a margin
on paths from bank outputs, or a repair against flat timing.

A corner keep-out trial
-----------------------

The overflow of R22's global routes was binned by place. Of 445 gcells
after repair, 202 lie inside the notch, where the router took wires that
neither start nor end there, and most of the rest within 30 um of the
inner corner. 435 of port 0's 720 response registers stand below the
notch, at x 330 to 350 um, so their port wires climb past the corner.

The trial cut the rows in a box 50 um wide and 30 um tall under the
corner, so that no cells stand there. Both databases went through the
tree stage and a probe of 5 global-route iterations:

.. list-table:: Global-route probe on the tree database, 5 iterations
   :header-rows: 1

   * - Figure
     - R22
     - Keep-out
   * - overflow
     - 388 (130 in the notch, 221 near the corner)
     - 343 (none in the notch, 94 near the corner)
   * - largest overflow of a gcell, H / V
     - 15 / 14
     - 7 / 7
   * - setup at SS
     - -250.8 ps
     - -147.8 ps
   * - hold at SS, FF
     - -54.6, -39.4 ps
     - -68.0, -62.6 ps
   * - setup at SS after the tree
     - -33.0 ps
     - -57.5 ps

The keep-out moves most of the overflow west into the band at x 250 to
350 um rather than removing it, and it costs hold. It was not put into
the flow.

A run of the router with four iterations on R22's global routes, at eight
threads beside the other jobs, ran out of memory in its first pass (21 GB
of its own) and gave no figure. The top's limit of one pass stands.

make signoff from a clean checkout (R23)
----------------------------------------

``make signoff ALLOW_OVERFLOW=1 NUM_THREADS=12 SIGNOFF_JOBS=4`` ran in a
fresh clone of commit e3573c3, with an empty build folder, in one call of
6 h 25 min (16:35 to 23:01). The bank's build took 1 h 30 min, the top's
2 h 25 min beside the bank's sign-off run and checks, and the top's
sign-off run 2 h 30 min beside its own checks. The top's detailed routing
was held for a few minutes while R22's sign-off run finished, since both would
not have fitted in memory.

Both levels came out as before to the last digit: the bank's tree
database is the same file as R21's, and both final netlists equal R21's
bank and R22's top. Every sign-off figure equals R21's for the bank and
R22's for the top, and ``runs/signoff.csv`` came out unchanged.

::

   make signoff: failed: signoff_itc_bank signoff_itc_top flat_timing ir_split

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - signoff_itc_bank
     - SIGNOFF OPEN, 20 passed (lock among them); routing, ir, drc, lvs, slack, clocks, electrical open
   * - signoff_itc_top
     - SIGNOFF FAIL, 20 passed; crossings failed on the list entry that e3573c3 still had; routing, ir, drc, lvs, slack, clocks, electrical, levels open
   * - check_bank_final, check_top
     - pass, and each fails its bad case
   * - clock_report_itc_bank, clock_report_itc_top
     - pass (figures as R21 and R22), and each fails on a database without a tree
   * - scan_sim_itc_bank, scan_sim_itc_top
     - 8 and 38 chains shift without a mismatch; the small cases pass or fail as they must
   * - reset_sim
     - passes, and fails its bad case
   * - bench_targets_final
     - hit latency 7 cycles on every uncontended hit, BIST 5,189 cycles
   * - gate_bist
     - all macros pass in 5,189 cycles from four starts, and the tied write enable fails
   * - flat_timing
     - fails: setup -137.5 ps, hold -184.5 ps at SS and -128.7 ps at FF
   * - ir_split
     - fails: bank 0.854%, top 8.350%, sum 9.204% against 2.0%
