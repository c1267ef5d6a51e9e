Top clock tree depth (C0 to C6)
===============================

The top's ``rt_clk`` tree of run R24 reaches its registers through 21 to 26
cells, and on global routes they arrive a mean 56 ps later than the placement
estimate that the tree was balanced on. We measured where the insertion goes,
tried five changes to ``flow/cts.tcl`` on R24's placed database, and kept the
one that takes the bank clock pins off the tree builder (C5, committed and
rebuilt as C6).

Every trial started from R24's ``3_place.odb``, with the bank views of R24's
bank build, and ran the tree stage without its setup repair (the tree is
complete before that step). Each tree database was then routed globally with
the flow's layers and adjustments (M2 to M7, clocks on M4 to M7, a 0.25
adjustment and 0.15 on M6 and M7, resistance-aware), five congestion iterations, and timed
with ``estimate_parasitics -global_routing`` in func. Arrivals are the late
arrival at SS and the early arrival at FF, with the constraints' derates, so
the SS figures are 5% above the underated means of ``4_cts_clock.txt``.
All figures are estimates, since the predictor SRAMs have a typical view only.
The figures by register and by part come from a walk of the clock network
in a session of its own, whose script is not part of the flow.

Where the insertion goes (R24)
------------------------------

R24's tree (``4_cts.odb`` of the run, before hold repair) has two parts. The
3,057 registers on ``rt_clk`` itself hang on an H-tree of 11 levels, since
the builder repeats its long branches every 46 um. The 121 clock gates and
the four bank pins share a second tree of 4 levels, and the 8,424 gated
registers sit on trees of 2 to 4 levels below their gates. The builder then
balances both against the bank pins plus the clock tree path in the bank's
view (255 to 327 ps at SS), and the registers came out 14 to 37 ps after the
pins plus its latest value. So every register path carries a chain of delay
buffers.

.. list-table:: Mean SS insertion of R24's registers by part (ps, estimate)
   :header-rows: 1

   * - Part
     - Cells on a path
     - Delay where passed
     - Share of the mean
   * - port buffers (long-wire repair, x 49 to 218 um)
     - 3
     - 136.3
     - 136.3
   * - delay buffers of the balancer
     - 7 to 17
     - 292.6
     - 292.6
   * - register H-tree with its root
     - 12
     - 448.3
     - 119.4
   * - gate tree (to the clock gates)
     - 4
     - 156.6
     - 114.9
   * - clock gate
     - 1
     - 24.4
     - 17.9
   * - gated trees
     - 2 to 4
     - 115.3
     - 84.6
   * - leaf wire
     - 
     - 1.8
     - 1.8

Wires take 110 ps of the mean 767.5 ps and cells the rest. The bank pins sit
at 386 to 410 ps through 8 to 10 cells. The furthest, ``u_bank3`` at x 572
um, is reached by way of the tree root at x 290 um, three gate-tree levels
and two more long-wire buffers.

On global routes the registers moved by a mean of +55.8 ps (deviation 22.5,
-13.6 to +105.8 ps) and the bank pins by +27 to +52 ps. Of the registers'
55.8 ps, 26.4 ps arise in the gate tree (long leaf nets to gates up to 366 um
apart, whose slews double once routed) and 14.1 ps in the delay chains, about
1 ps a stage. So the bias grows with the number of stages and wire on a path,
and the top's registers, balanced against the bank's latest flop, end up 62
to 83 ps after the bank's mean flop (the pin plus the mean of the view's two
clock tree paths) on global routes.

.. list-table:: R24's tree, registers (ps)
   :header-rows: 1

   * - Figure
     - Estimate
     - Global routes
   * - SS mean (range, spread)
     - 767.5 (716.0 to 839.4, 123.3)
     - 823.2 (744.8 to 909.7, 164.9)
   * - FF mean (range, spread)
     - 418.8 (385.0 to 473.1, 88.2)
     - 450.4 (407.2 to 499.2, 92.0)
   * - bank pins at SS
     - 386.2 to 409.5
     - 428.0 to 456.0

Trials
------

C0 is R24's tree built again by the unchanged script, to compare the trials
against the same steps. It came out with the same cells and arrivals within
4 ps.

* C1, ``-distance_between_buffers 100``. The register tree repeats every 46
  um, where a buffer costs 24 to 32 ps and the wire between two only 1 to
  5 ps. Its depth fell from 10 to 11 to 5 to 6 levels, but the bank pins
  moved only 18 to 31 ps earlier, so the balancer put the time back as delay
  buffers (121), and the longer branches gained more on routes.
* C2, ``-macro_clustering_max_diameter 60 -macro_clustering_size 8``. The gate
  tree's leaves spanned up to 366 um and carried the largest routed bias. Delay
  buffers fell to 48, but the balancer then had fewer branches to delay, and the
  mean arrivals of the groups of gates came out 98 ps apart on the
  estimate (702 to 801 ps).
* C3, a copy of the bank's slow view with its clock tree paths 80 ps shorter,
  read by the tree session only. This aims the registers at the bank's mean
  flop less the extra routing delay of the registers. The view's paths are
  read by the tree builder and the internal latency reports only, and the
  slacks of the C3 database were the same with either view.
* C4, ``set_wire_rc -clock`` with 25% more capacitance than M5, for the tree
  builder and the estimate. The leaves carry about 20% more capacitance a micron
  once routed. The mean bias fell to 7.0 ps, but the tree grew to 1,588 cells
  and its spread on routes to 210 ps.
* C5, the bank pins off the tree builder's net and on a trunk of their own.
  The bank pins set the balance target, and a chain of repeaters from the
  first port buffer (BUFx16f every 90 um, 17 in all) reaches ``u_bank3`` at
  350 ps against 410. The registers are balanced among themselves, and each
  bank's mean flop is aimed at the top's mean register arrival less 25 ps,
  the difference of the routed biases in C0. Nineteen BUFx12 beside the near
  pins and one after the tap did the balancing.

.. list-table:: Trials on R24's placement, ``rt_clk`` registers at SS (ps, global routes unless marked)
   :header-rows: 1

   * - Trial
     - Mean (estimate)
     - Spread (1st to 99th percentile)
     - Routed minus estimate (deviation)
     - Top minus bank mean flop
     - Cells port to register
     - Delay buffers
     - Hold WNS / TNS at SS, FF
   * - C0
     - 830.9 (771.3)
     - 164.8 (143.9)
     - 59.6 (19.4)
     - +73.2 to +95.6
     - 21 to 26
     - 117
     - -183.6 / -198.5k, -153.8 / -187.5k
   * - C1
     - 833.5 (761.1)
     - 199.9 (165.0)
     - 72.4 (28.2)
     - +74.1 to +123.7
     - 20 to 25
     - 121
     - -185.8 / -248.5k, -163.4 / -252.7k
   * - C2
     - 817.1 (756.2)
     - 208.7 (174.5)
     - 60.9 (26.0)
     - +54.7 to +113.9
     - 16 to 24
     - 48
     - -178.8 / -130.8k, -143.4 / -135.0k
   * - C3
     - 744.7 (696.3)
     - 146.2 (117.8)
     - 48.4 (20.1)
     - -5.2 to +16.7
     - 18 to 23
     - 88
     - -144.2 / -129.2k, -101.7 / -131.2k
   * - C4
     - 830.9 (824.0)
     - 209.8 (173.2)
     - 7.0 (24.4)
     - +55.3 to +112.2
     - 21 to 28
     - 118
     - -180.6 / -212.0k, -126.1 / -192.1k
   * - C5
     - 676.3 (635.8)
     - 169.0 (104.4)
     - 40.5 (15.9)
     - -3.0 to +34.7
     - 15 to 19
     - 51
     - -151.9 / -80.3k, -120.4 / -98.7k

"Top minus bank mean flop" is the mean arrival of the top's registers in the
band beside each bank's north edge (60 um deep) less the bank pin plus the
mean of the view's two clock tree paths, over the four banks. Delay buffers
count the balancer's and, in C5, those beside the bank pins. Hold is before
any repair, in func on global routes.

C5 is the shallowest, and the only trial that improves every figure of the
table on C0 but the full spread, and C3 is the simplest one that helps. C5 was committed to
``flow/cts.tcl`` with a bank offset of 25 ps.

The committed flow (C6)
-----------------------

C6 is the full tree stage of the committed script (setup repair included) on
the same placement on 3 threads, followed by the top's hold repair in func and
bist and then in shift on 2 threads. These are the three sessions of ``make
cts``, started by hand with the Makefile's environment. Its tree came
out as C5's, with the same bank pin arrivals (343.5 to 361.3 ps against a
target of 354.7 ps).

::

   [INFO FLW-0053] Bank trunk: 17 repeaters, 19 delay buffers at the bank pins, 1 on the register side.
   func slow setup WNS -25.4 TNS -83.8 hold WNS -81.5 TNS -45863.7
   func fast setup WNS 74.2 TNS 0.0 hold WNS -64.5 TNS -61988.6

.. list-table:: R24 and C6, tree stage (ps, estimates)
   :header-rows: 1

   * - Figure
     - R24
     - C6
   * - mean register arrival in ``4_cts_clock.txt``, SS / FF
     - 721.9 / 446.4
     - 594.1 / 367.0
   * - bank pins, earliest and latest over both corners
     - 226.9 to 409.5
     - 193.8 to 362.0
   * - setup at SS after the stage's repair (TNS)
     - -20.6 (-49.0)
     - -25.4 (-83.8)
   * - hold before repair at SS / FF (TNS)
     - -147.4 (-139.7k) / -120.2 (-135.6k)
     - -81.5 (-45.9k) / -64.5 (-62.0k)
   * - hold endpoints before repair in func and bist
     - 9,942
     - 9,484
   * - hold cells after func, bist and shift repair
     - 12,950
     - 10,183
   * - setup at SS after hold repair (TNS)
     - -21.6 (-64.1)
     - -26.3 (-70.9)
   * - design area after the tree / after hold repair
     - 98,682 / 100,005 um2
     - 98,676 / 99,715 um2

The R24 column is read from the run's own logs and reports. The worst hold
endpoints of both are scan inputs (``seq_fill_data[424]`` in R24,
``cmd_pend[6]`` in C6). Their number fell little but their depth did, and
hold repair in func and bist took 1,003 s on 2 threads against R24's 1,356 s
on 8.

C6's tree database, routed and timed as the trials were, against R24's own:

.. list-table:: R24 and C6 on global routes, ``rt_clk`` registers (ps, estimates)
   :header-rows: 1

   * - Figure
     - R24
     - C6
   * - SS mean (range, spread)
     - 823.2 (744.8 to 909.7, 164.9)
     - 672.7 (605.6 to 749.6, 144.0)
   * - spread, 1st to 99th percentile
     - 141.4
     - 115.8
   * - FF spread
     - 92.0
     - 90.1
   * - routed minus estimated (deviation, range)
     - 55.8 (22.5, -13.6 to +105.8)
     - 39.6 (13.8, -10.2 to +97.2)
   * - top minus bank mean flop
     - +62.2 to +83.1
     - -11.8 to +25.3
   * - worst register clock slew at SS
     - 82.1
     - 95.2
   * - setup at SS before repair (TNS)
     - -213.7 (-110.7k)
     - -272.9 (-78.3k)
   * - hold at SS / FF before repair (TNS)
     - -147.6 (-190.2k) / -118.3 (-181.8k)
     - -120.3 (-79.6k) / -98.4 (-97.9k)

Setup TNS on global routes improved, but the worst path got 59 ps worse. It
runs from ``u_miss_seq.ret_upper`` to ``u_miss_seq.u_buffer.g_slot[6].data[188]``,
a net that fans out to every slot and spends 1,074 ps in data alone on
routes, launched at 722.3 ps and captured at 560.2 ps. It fails on either
tree and is left to the ECO stage.

What is left
------------

* The spread of C6 on routes is 144.0 ps against the 100 ps target (115.8 ps
  between the 1st and 99th percentiles). The tail is on the ungated tree:
  323 of its registers arrive after 720 ps, up to 749.6 ps. In C5 it was one
  gated tree instead (105 registers of ``u_miss_seq.u_buffer.g_slot[4]``
  after 740 ps), so the tail moves with small changes of placement.
* The boundary figures spread over 37 ps, from -11.8 ps at ``u_bank2`` to
  +25.3 ps at ``u_bank1``. The trunk's long wires to the near banks got
  faster on routes (-2.4 and -11.5 ps at ``u_bank1`` and ``u_bank0``) and
  those to the far banks slower (+18.2 and +19.1 ps at ``u_bank3`` and
  ``u_bank2``), while the one 25 ps offset came from C0's tree, whose bank
  pins all got slower.
* The worst register clock slew on routes is 95.2 ps at SS (R24: 82.1), on
  ``u_miss_seq.u_buffer.g_slot[4].data[74]``. The 60 ps limit at TT was not
  checked, since no TT session was run.
* The top of the tree is unchanged. The first port buffer stands at x 49 um
  and the root at x 290 um, 136 ps after the port, and the register H-tree
  still has 11 levels, so the registers now set the target themselves, with
  a mean of 184 ps of the balancer's delay on the gated paths (C5).

Not run
-------

Detailed routing, extraction, the ECO stage, ``make clock_report``,
flat timing and sign-off were not run on any trial, so the comparison with
R22's extracted figures rests on global routes. The bank trunk's bias on
extracted wires is not known. Port skew and the shift mode's clocks were not
measured.
