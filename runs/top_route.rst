Top clock tree and global routing on interim bank views (R11, R13)
===================================================================

The bank has no routed database yet (see R10 and R12), so the top was placed
against bank views written from the bank's tree database (``make bank_views
VIEW_SOURCE=4_cts``). These views carry a bank insertion delay of 232 ps late
and 157 ps early at the slow corner, which is not that of a routed bank, so
none of the figures below stand for the final top.

R13 reached a clock tree database with hold repaired in every mode
(``4_cts.odb``). Global routing did not converge and was stopped, so the top
has no detailed routing, fill, parasitics, GDS or picture of a routed layout.

Placement (R11)
---------------

``make place LEVEL=itc_top BLOCK_DIR=build/route_dev`` took 238 s for global
and 215 s for detailed placement. Scan stitching made 6 chains of 1,928 or
1,929 flops with 2 lockups. R13 placed the same netlist again (226 s and 237 s),
with the same chains and the same figures after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
   * - Cells, repeaters included
     - 47,661 (488 SLVT, 1.0%)
   * - Area with the banks and macros
     - 96,986 um2 (47%)
   * - WNS func and bist, ideal clocks (ps)
     - +1.6
   * - TNS (ps)
     - 0
   * - Worst hold, ideal clocks (ps)
     - -5.2

R11's tree stage stopped when the shift constraints were read after func and
bist in one session (``ahb_hsel already has an input delay with a reference
pin, which OpenSTA can't replace or unset``). In func and bist the AHB inputs
count from ``hclk`` and in shift from ``rt_clk``, and func's disabled arc on
the clock mux would also have stayed in force in shift.

Flow changes
------------

* The top repairs hold after the tree in two sessions of its own
  (``flow/itc_top/hold.tcl``), one for func and bist and one for shift. Each
  reads its constraints once, as sign-off does. ``make cts`` runs both after
  ``flow/cts.tcl``, and ``make final`` reports shift from the extracted
  database in a third. The bank keeps its single session.
* ``repair_hold`` takes the list of modes, and the route stage repairs func
  and bist only at the top.
* ``report_corner_slacks`` took the worst slack of the first path group only.
  At the top that was the crossing group, so the first R13 tree report read
  a WNS of +61.9 ps beside a TNS of -4,477.9 ps. It now takes the least
  slack over all groups. Reports written before this change (R10, R12) may
  be affected where a level has more than one group.
* After the tree, the clock mux's ``rt_clk`` input is moved off the delay
  chain that the tree builder gives it (see below).
* The stages count the HB cells in the database (``FLW-0012``).
* ``scripts/clock_report.tcl`` reads the modes in the sessions that the
  Makefile gives it, follows the clock mux, and handles two clocks.
* ``flow/gds.py`` stops when a block's GDS is missing, unless
  ``BLOCK_ABSTRACTS=1`` asks for the LEF abstract, and checks that each block
  is placed. It now finds the block's LEF by an absolute path. Before, the
  bank came out as an empty dummy macro.

The placement inputs changed twice during R13 by a hook that only the bank
reads. The tree and hold sessions of the final R13 database were therefore
run directly with ``openroad`` and the Makefile's variables, on the R13
placement, and not through ``make``.

Clock tree
----------

The tree builder made a macro tree of depth 3 for the four banks and the
clock gates, a register tree of depth 8 to 9 with 299 leaf buffers, trees
below each clock gate and a tree of depth 2 for the 104 registers behind the
clock mux (``hclk_muxed``). The banks come out balanced against the
registers by their Liberty insertion delay. The bank pins arrive at 376 to 423 ps (slow,
latest), so with the views' 232 ps the banks' registers sit at 608 to 655 ps,
around the top's mean register arrival of 630 ps. The predictor macros' clock
pins hang on the register tree at 675 to 685 ps.

In the first complete R13 tree (R13a), the mux's ``rt_clk`` input hung at the
end of a chain of 21 delay buffers. In shift this clocked the AHB front end
at 1,171 to 1,179 ps at the slow corner and 633 to 637 ps at the fast corner,
against a mean of 658 and 412 ps. Hold repair in shift then delayed the AHB
inputs by as much, and in func the path below carried 13 HB cells and missed
setup on ``hclk`` by 341 ps:

::

   Startpoint: ahb_hsel (input port clocked by hclk)
   Endpoint: u_regs.u_front.phase_write$_DFFE_PP_
    215.3  215.3   clock network delay (propagated)
    900.0 1115.3 v input external delay
     99.9 1225.0 v hold42968/Y (HB4xp67_ASAP7_75t_L)
   ...
     80.6 2477.9 v hold43264/Y (HB4xp67_ASAP7_75t_L)
          2136.9   data required time
          -341.1   slack (VIOLATED)

The tree stage now moves the input to the ``rt_clk`` buffer whose arrival
plus the mux and its tree comes nearest the mean, and removes the chain:

::

   [INFO FLW-0013] u_hclk_mux.u_mux/A1 moved to delaynet_28_rt_clk (517.6 ps,
   target 521.3 ps), 21 delay buffers removed.

``scripts/clock_report.tcl`` on the final R13 tree database gave the table
below (run directly, two sessions). Early and late are the latencies of the
register and macro clock pins, the banks' internal insertion included, and
setup and hold are the timer's worst skews. In shift the AHB front end now
lands inside the register spread (late 733.6 ps, against 1,180.6 ps in R13a).

::

   mode   clock   corner    early     late   spread    setup     hold  buffers
   func   rt_clk  slow      491.6    733.6    242.0    293.7   -284.0     1458
   func   rt_clk  fast      337.7    525.1    187.4    258.2   -199.2     1458
   func   rt_clk  typ       413.6    570.6    157.0    249.8   -169.3     1458
   func   hclk    slow      174.8    219.6     44.8     48.1    -78.0        9
   func   hclk    fast      103.8    132.0     28.1     44.4    -48.6        9
   func   hclk    typ       129.6    163.3     33.7     45.4    -58.7        9
   shift  rt_clk  slow      491.6    733.6    242.0    293.7   -225.9     1458
   shift  rt_clk  fast      359.7    525.1    165.4    258.2   -183.2     1458
   shift  rt_clk  typ       416.3    570.6    154.3    249.8   -158.6     1458

Bist gives the same figures as func. The tree is deep: the mean register
arrival is 630 ps at the slow corner and 393 ps at the fast one, of which 150
ps are five delay buffers at the register tree's root that balance it
against the macro tree.

Timing after the tree
---------------------

Parasitics are estimated from placement, with clock wires on M5. Each figure
is read in a session of its own for the mode, as sign-off does.

.. list-table:: Worst slack and total negative slack (ps)
   :header-rows: 1

   * - Figure
     - R11
     - R13a
     - R13
   * - Stage reached
     - tree stage stopped
     - tree, hold in every mode
     - tree, hold in every mode
   * - Setup WNS, func and bist, slow
     - -99.0 (repair log)
     - -341.1
     - -80.6
   * - Setup TNS, func and bist, slow
     - -7,586.9 (repair log)
     - -9,048.1
     - -607.0
   * - Hold WNS, func and bist, slow / fast
     - not read
     - -7.5 / -12.9
     - -7.5 / -3.3
   * - Hold TNS, func and bist, fast
     - not read
     - -225.9
     - -29.3
   * - Setup WNS, shift, slow / fast
     - not read
     - +388.7 / +428.6
     - +388.7 / +428.6
   * - Hold WNS, shift, slow / fast
     - not read
     - +33.6 / +15.0
     - +18.9 / +6.7
   * - HB cells in the database
     - not counted
     - 11,356 (660 from shift)
     - 10,757 (89 from shift)
   * - Instances
     - 47,661 (placed)
     - 70,268
     - 69,644
   * - Area with the banks and macros (um2)
     - 96,986
     - 98,479
     - 98,412

Func and bist read the same at every corner. The hold repair's summary line
(10,733 buffers in the func and bist session of R13) is close to the count in
the database this time.

All 13 setup misses left at the slow corner run from the top's ``scan_in``
ports to the ``scan_in`` pins of ``u_bank3`` (8, down to -80.6 ps) and
``u_bank2`` (5, down to -13.7 ps). The ports sit on the left edge at y 147 to
167 um, and ``u_bank3``'s pins lie about 400 um away:

::

   Startpoint: scan_in[33] (input port clocked by rt_clk)
   Endpoint: u_bank3 (rising edge-triggered flip-flop clocked by rt_clk)
    653.2  653.2   clock network delay (propagated)
    500.0 1153.2 v input external delay
    ...
     39.9 1410.2 v u_bank3/scan_in[3] (itc_bank)
   1000.0 1000.0   clock rt_clk (rise edge)
    372.4 1372.4   clock network delay (propagated)
    -30.0 1342.4   clock uncertainty
    -12.8 1329.6   library setup time
           -80.6   slack (VIOLATED)

In func the port carries 500 ps from the mean register arrival, while the
bank pin is clocked 281 ps earlier than the reference register, so 176 ps are
left for 400 um of wire. Four repeaters take 257 ps. The bank's view has a
setup arc on ``scan_in`` because ``write_timing_model`` runs without case
analysis, although inside the bank ``scan_in`` only reaches the scan input of
a chain's first flop, which func and bist never select (``scan_en`` is held
at 0). The check is therefore pessimistic in func and bist, and it is met in
shift. Removing it is a constraint change, which we did not make: either a
false path to the banks' ``scan_in`` pins in the top's func and bist
constraints, with the proof that a false path inside one clock needs, or a
func budget on the top's ``scan_in`` ports of about 250 ps, which allows for
the banks' insertion delay.

``bist_start`` meets setup after the tree's repair (+18.3 ps at ``u_bank0``,
+85.5 ps at ``u_bank1``), so no register at each bank was needed. The hold
misses left (-7.5 ps at the slow corner, -3.3 ps at the fast one, on
``u_miss_seq.ret_data`` and one scan input) are for the route stage's
repair, which was not reached.

Global routing
--------------

``make final`` ran global routing on the R13a tree database with the stock
layer adjustment of 0.25 on M2 to M7. After 27 minutes it was at extra
iteration 13 of 50, each taking 40 s to 2 minutes, and we stopped it. A run
of the same database with no congestion iterations gave:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2296089        700094           30.49%            32 /  0 / 58531
   M3             2939365        494968           16.84%             1 /  5 / 509
   M4             2245495        620461           27.63%            60 /  0 / 51188
   M5             2170079        354485           16.34%             1 /  6 / 250
   M6             2147200        443347           20.65%            13 /  0 / 27966
   M7             2968159         75566            2.55%             1 /  3 / 94
   Total         14766387       2688921           18.21%            108 / 14 / 138538

Usage is low, and nearly all of the overflow is horizontal. In the congestion
report, 31,521 of the 45,170 gcell overflow lie in a strip from y 110 to
140 um along the north edges of the three bottom banks, from x 50 to 350 um,
and it falls off steadily above. Each bank has 1,341 pins on M5 (30 on M4)
along that edge, and its abstract blocks M1 to M5 over the whole bank, so
every wire that leaves a bank turns horizontal in the first gcells of the
band, and those toward the inner corner run along the bank edge there rather
than spreading over the band's 113 um.

``scan_en`` reaches 11,677 pins with no buffer, because it is held constant
by case analysis in every mode and no repair touches it. A trial with the net
set aside did not converge faster (15 extra iterations in 16 minutes), so it
is not the cause of the run time, but it breaks the slew and capacitance
limits and needs a buffer tree. The bank's view shows the same net at 4,983 fF.

Fixes to try, judged at global routing:

* pin-side blockages (``odb::dbBlockage_create``, soft) or a partial
  placement blockage over the first 10 um of the band, so that repeaters and
  logic leave room for the turns;
* a lower layer adjustment on M4 and M6, which carry the band's horizontal
  wires;
* spreading the banks' pins over a deeper pin area, or onto M4 as well, in
  the bank's pin placement.

Not run
-------

Detailed routing, fill, extraction, the final reports at SS and FF, GDS and
the routed picture were not reached, so there is no router DRC count and no
``runs/itc_top_route.png``. The route stage's hold repair in func and bist,
the final stage's shift report from the SPEF and the ``make final`` and
``make clock_report`` recipes for two sessions have not run. ``flow/gds.py``
was run once on the placed DEF, where it stopped as it must
(``build/route_dev/itc_bank/itc_bank.gds is missing, so itc_bank has no
layout``). No bank GDS exists yet, and the abstract path
(``BLOCK_ABSTRACTS=1``) has not run on a routed DEF. The clock report's
failing case was not repeated at the top.

Open at the top, besides routing:

* 13 setup misses from ``scan_in`` ports to bank ``scan_in`` pins in func and
  bist, which need the constraint change above;
* the unbuffered ``scan_en`` net (11,677 pins);
* every figure rests on the interim bank views and on placement parasitics.

Predictor column, scan enable and L2 port buffers (R15)
-------------------------------------------------------

A binned congestion map of R13 put most of the overflow at x 280 to 320 um, where
the two predictor macros stood in the band (x 296 to 305, y 135.7 to 196). Their
obstructions cover M1 to M4, so every result and fill wire from the west passed
them through a 10 um gap above ``u_bank2`` or on M6 alone. The bank edges were
not the cause: their overflow cleared once the column was gone from a probe.

* The predictor macros now stand in one column beside ``u_bank0``, from the
  height of its south edge up, pins facing the notch's left edge 12 um away.
* ``scan_en`` had no buffer tree, because the first electrical repair runs
  before the constraints are read, when an input port without a driving cell
  is ideal, and later repairs see it held constant. A buffer at the port now
  gives that repair a driver (177 buffers in the tree).
* The L2 pins under ``u_bank2`` pulled their logic over the bank, and the
  legalizer failed on flops up to 47 um inside its outline (DPL-0036). Each
  L2 input now drives one port buffer, and cells left over a bank after global
  placement are lifted to its north edge.
* The func and bist budget of the ``scan_in`` ports is 250 ps instead of 500
  ps. The banks' ``scan_in`` pins lie up to 400 um from the ports and are
  clocked about 280 ps ahead of the mean register arrival.

Global-route probes on the placed database, clock NDRs cleared, 5 congestion
iterations, R13's bank views:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow
     - WNS / TNS placed (ps)
   * - R13 scripts
     - 4,637 (M2 1,140, M4 1,697, M6 1,364)
     - +1.6 / 0, ``scan_en`` unbuffered
   * - Predictor beside ``u_bank0``, port buffers, cells lifted
     - 77 (33 with 10 iterations, all at the inner corner)
     - -9.3 / -9.3 on ``scan_out[37]``

R15 then placed the top again with these scripts against interim views of the
R14 bank (written from its tree database, ``build/interim``), which carry the
new pin order, and built its tree with hold repaired in every mode. The figures
below rest on those interim views and the typical-only SRAM views, so they are
estimates:

::

   func  slow setup WNS   9.9 TNS 0.0 hold WNS 20.0 TNS 0.0
   func  fast setup WNS 125.7 TNS 0.0 hold WNS  6.2 TNS 0.0
   bist  slow setup WNS   9.9 TNS 0.0 hold WNS 20.0 TNS 0.0
   bist  fast setup WNS 125.7 TNS 0.0 hold WNS  6.2 TNS 0.0
   shift slow setup WNS 387.2 TNS 0.0 hold WNS 28.5 TNS 0.0
   shift fast setup WNS 425.3 TNS 0.0 hold WNS 15.0 TNS 0.0

Placement took 237 s and 241 s, the tree 430 s and the two hold sessions 563 s
and 121 s. The tree database holds 59,353 cells without taps (9,085 um2),
10,318 of them HB hold cells. ``make check_top`` passed every item on the
probe placement of this floorplan (channels 11.958 um, SLVT 1.1%).
