Bank clock tree and global routing (R10)
========================================

We took the bank from placement through the clock tree into global routing
with ``make place``, ``make cts`` and ``make route`` in a build folder of its
own. The clock tree met timing, but global routing did not converge, so the
bank has no detailed routing, fill, parasitics, GDS or hand-off views from a
routed database yet, and no sign-off run was made on it.

Placement
---------

Placement gave the figures of R04 again: 20,950 cells, 21 of them SLVT, 54%
utilization, WNS +28.1 ps in func and bist and a worst hold of -8.7 ps with
ideal clocks. Scan stitching made 8 chains of 505 or 506 flops.

Clock tree
----------

Before the tree is built, the 78 buffers that electrical repair had put on
the gated clock nets are removed, and the ten SRAM clock pins are taken off
the clock net. The tree builder then made a register tree of depth 5 (1,536
sinks, 132 leaf buffers) and a shallower tree of depth 3 for the 38 clock
gates, each gate with a tree of depth 2 below it. Each SRAM clock pin hangs on
its own BUFx12 fed from the input net of the nearest register leaf.

In the first run the tag ways 2 and 3 were clocked at 304 ps against 368 to
382 ps for the other SRAMs. Their nearest leaf belonged to the clock gates'
tree, which is two levels shallower. Leaves that drive a clock gate are now
skipped, and all ten SRAM pins arrive within 367.7 to 381.7 ps at the slow
corner (latest arrival, 5% derate included), against a mean register arrival
of 335.5 ps.

Hold repair added 3,051 HB4xp67 cells, 1,898 of them directly on scan-in
pins. The tree stage ends at 24,401 cells and 11,650 um2 with the macros
(56%).

.. list-table:: Timing after the tree, parasitics estimated from placement
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - func and bist, slow
     - +24.3
     - 0
     - +30.4
   * - func and bist, fast
     - +134.0
     - 0
     - +13.9

``make clock_report CLOCK_SOURCE=4_cts`` gave the table below. Early and
late are the register and SRAM clock pins' latencies, spread is their
difference, and setup and hold are the timer's worst skews, which include the
clock gates' enable checks. Shift reads fewer sinks because the timer passes
no edge through a clock gate whose test enable is held at 1.

::

   mode   clock   corner    early     late   spread    setup     hold  buffers
   func   rt_clk  slow      287.4    382.9     95.5    221.3    116.9      477
   func   rt_clk  fast      165.6    222.0     56.4    140.6    -66.7      477
   func   rt_clk  typ       209.3    279.5     70.2    170.1     84.4      477
   shift  rt_clk  slow      312.6    381.7     69.1    221.3    116.9      477
   shift  rt_clk  fast      178.5    222.0     43.5    140.6    -65.2      477
   shift  rt_clk  typ       227.0    279.5     52.6    170.1     84.4      477

Bist gives the same figures as func. The report fails, as it must, on a
copy of the database whose clock buffers are removed (``FAIL func rt_clk:
no clock tree (0 buffers, 1584 sinks on rt_clk)``).

The first two tree runs stopped with a segmentation fault in
``sta::Properties::getProperty`` while the slack summary was written. The
summary read the slack of a path end after a second path search, which frees
it. The slack is now read right after its own search.

Global routing
--------------

Global routing ran for 56 minutes, six rounds of 50 extra iterations, without
removing the overflow, and we stopped it. A run of the same database with five
congestion iterations gave:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              371156        160125           43.14%            10 /  1 / 14204
   M3              483191        275031           56.92%             1 /  7 / 2112
   M4              371001        112434           30.31%            10 /  2 / 4321
   M5              355115         65936           18.57%             3 /  4 / 379
   Total          1580463        613526           38.82%            24 / 14 / 21016

Usage is low overall. 15,066 of the 21,016 overflow lie over the data macros
on the horizontal layers, where the macros' obstructions block M1 to M4, so
only vertical M5 can pass over them. Below the top of the data row (y 86 um)
nothing horizontal can cross a macro pair, and the band above it, 35 um tall,
must carry those detours as well as the wiring of all the logic. 556 nets have
pins on both sides of a macro pair below the row top. Most are the fill write
data, since each fill bit below 256 goes to two macros in different channels
(the record and root 0 share bits 63 to 0, transform 0 and root 0 bits 127 to
64, transform 0 and root 1 bits 191 to 128, transform 1 and root 1 bits 255 to
192). Placement repair buffered these nets along Steiner trees that run
straight through the macros, and 293 of the crossing nets are driven by such a
buffer, for example:

::

   net2920: u_data.g_root\[0\].u_sram.u_macro/wd_in[19] (137.5, 46.9)  place2921/Y (19.1, 46.8)

We judged these trials at global routing with five congestion iterations.
The placement, density and data-row trials were placed and given a tree anew
in a scratch folder, and the others start from the tree database above.

.. list-table::
   :header-rows: 1

   * - Trial
     - Crossing nets
     - Total overflow
   * - As built, layer adjustment 0.25
     - 556
     - 21,016
   * - Layer adjustment 0.10
     - 556
     - 13,810
   * - Placement buffers of the crossing nets removed
     - not counted
     - 17,911
   * - Routability-driven global placement
     - not counted
     - 19,143
   * - Global placement density 0.45
     - 670
     - 29,121
   * - Data row ordered record, transform 2, root 0, transform 0, root 1, transform 1
     - 379
     - 15,512
   * - M6 open to bank signals
     - 556
     - 0

The new order puts every shared fill bit except the record's into one
channel, and the remaining crossings between neighbouring channels. With M6
open, routing finished in 25 s with 350,374 um of wire against 434,683 um,
which confirms that the horizontal capacity past the data row is what is
missing. M6 is not a fix, though: the specification keeps the banks to M1 to
M5, sign-off holds the bank's signals to M5, and the top's widened M6 straps
run over the data rows. CUGR (``-use_cugr``) left 15,453 nets with overflow.

The cause lies in the floorplan and placement, not in the routing stage:

* the data row needs a macro order in which macros that share fill bits face
  one channel, as in the trial above;
* the fill and result registers and the BIST collars of each channel's macros
  need to be held in that channel (fences or region constraints), so that
  placement repair buffers them where the wires can run;
* if that is not enough, a horizontal corridor past the row is needed, for
  example a gap under it, at the cost of die height.

Split fill register and channel placement (R12)
-----------------------------------------------

Two further attempts followed, judged the same way.

The fill register was split in the RTL. The root arrays now keep their own
copy of fill bits 255 to 0 (``root_q``, loaded by FILL2), apart from the
record and transform arrays (``descriptor_q``, loaded by FILL1), so no fill
register drives two macros in different channels any more. The register
costs 256 flops, and the bank rose to 21,080 cells at synthesis and 21,804 after placement. Every
bench run passes with the change. With five congestion iterations the total
overflow fell from 21,016 to 17,231 (M2 12,669, M4 3,097), 13,602 of it still
over the macros.

We then tried to hold each data macro's logic in its own channel. After
global placement, a script moved the cells up to three levels of logic from
each macro's data pins into the channel that the pins face, at the pin's
height, with the fill and result register bits of that macro just above the
channel, and the scan chains were stitched on those places. The timing was
repaired by the tree stage (+8.7 ps at SS). With three congestion iterations,
the moved placement gave 22,005 overflow and the unmoved one 22,403, while the
wire demand rose from 564,078 to 649,383 tracks. The overflow that remained
over the macros came from the nets that reach every macro of the row, the
BIST controls, address and enables: placement repair buffers them along
Steiner trees that cross the macros at any height, for example

::

   _07927_: BUFx2/Y (38.6, 57.8) to BUFx2/A (24.8, 23.8) ... (157.7, 42.7)

A last trial kept the logic in the channels and gave every net with sinks in
several channels below the row top a BUFx4 of its own in the band above each
such channel (937 nets, 968 buffers), so that the net would cross in the band.
The overflow rose to 31,736, with more of it on M3 and M5 in the band, and
the global router still ran wires across the macros at the sinks' height
within three iterations. Both scripts were dropped, since neither lowered the
overflow.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Congestion iterations
     - Total overflow
   * - As built (R10)
     - 5
     - 21,016
   * - Fill register split
     - 5
     - 17,231
   * - Fill register split, as placed
     - 3
     - 22,403
   * - Fill register split, logic held in the channels
     - 3
     - 22,005
   * - As above, and a buffer above each channel for every net with sinks in several channels
     - 3
     - 31,736
   * - Fill register split, data row raised 8.64 um over a routing corridor
     - 3
     - 27,830

Raising the data row by 8.64 um, so that a strip under it could carry the
crossing wires, took that height from the band above the row and gave 27,830
overflow, so the floorplan was left as it was.

What is left is the floorplan. A broadcast net of the row cannot reach the
six macros without crossing one of them below the row top, unless its tree
is built in the band and drops down each channel, and the global router did
not keep to such trees even when they were built. The remaining options are a corridor under the data row that
does not come out of the band, which costs die height against the 1.5:1
outline at 53%, or registering the row's broadcasts once per channel in the
RTL, which moves the BIST engine's compare timing. Neither was tried in this
run.

Not run
-------

Detailed routing, fill, extraction, the final reports at SS and FF, GDS,
the LEF and Liberty views of a routed bank and the sign-off run of the bank
were not reached. The picture of the routed bank was not made. The flow for
these stages (``make route``, ``final``, ``gds``, and ``bank_views
VIEW_SOURCE=6_final VIEW_DIR=...``) is written but has not run end to end.
The bank's views in the route build folder were written from the tree
database (``VIEW_SOURCE=4_cts``), only so that the top's placement could
start. Their insertion delay (232 ps late and 157 ps early at the slow
corner) is not that of a routed tree.

Tag column, channel regions and data pins over the channels (R14)
-----------------------------------------------------------------

Two more causes showed up once the congestion report was binned by region
and the nets over the macros were listed by driver and sink.

* The four tag macros stood in two columns in the middle of the band (x 67.7
  to 115.3 um, y 95 to 107 um). Their obstructions take M1 to M4, so every
  horizontal wire between the west and east halves of the band had to pass
  through about 17 um of the band's 33 um there. About 1,500 of the overflow
  sat on the tag macros themselves.
* The fill and result data pins were spread along the north edge in the port
  list's order, so ``fill_data`` came in at x 11 to 72 um and ``res_data``
  left at x 80 to 176 um, far from the channels of most of their macros. The
  placer then put the root fill register in the first channel, 100 um from
  the root macros, and at x = 60 um about 1,190 nets crossed the band, 314 of
  them with every pin below the row top:

  ::

     _01618_: u_data.root_q[0]/QN (39,47)  _21562_/A (83,47)  -> place2785 -> root[0] wd_in[0] (138,41)

The fixes, each judged by a placement and a global-route probe with three
congestion iterations on the placed database (no clock tree):

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets below the row top in two channels
     - Overflow
     - WNS placed (ps)
   * - As built (R12 floorplan)
     - not counted
     - 22,403
     - +28.1 (R04)
   * - Data pins over their channels
     - 511
     - 17,997
     - +24.7
   * - Channel regions only
     - not counted
     - 28,538
     - -223.9
   * - Both
     - 50
     - 13,198
     - -344.6
   * - Both, pocket above the record in its channel's region, buffers at the channel mouths, timing repair at placement
     - 0
     - 8,717
     - +16.0
   * - As above, tag column in the pocket above the record
     - 0
     - 727
     - +7.0

The regions alone cost timing because the band lost room to the channels and
the placer spread the replay queue over the whole width. With timing repair
at placement, which the bank had left to the tree stage until now, the slack
came back. The last row is the floorplan now in the flow: the tag column
stands in the pocket above the record macro, pins facing east, and the test
pins sit on the west edge above it. The band holds no macro.

Global routing of the tree database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage gave +24.1 ps of setup and +28.7 ps of hold at the slow corner,
and +13.9 ps of hold at the fast one (placement parasitics), with 26,917 cells
(3,780 um2, 3,603 HB hold cells).

The router restarted its iterations each time it dropped a clock net's
double-spacing rule (GRT-0273). Clearing the rules before the router did not
stop that: the messages still came at the end of each round, once for a gated
clock net at a time. The figures:

.. list-table::
   :header-rows: 1

   * - Congestion iterations
     - Overflow left
     - Time
   * - 50, with two restarts
     - 41 (total over layers)
     - about 30 minutes
   * - 100
     - 19 gcells
     - 18 minutes
   * - 40 (kept)
     - 74 gcells
     - 10 minutes

These times were taken while stopped router sessions of earlier attempts
still ran on the same cores (found and ended later), so they are longer than
the stage needs. What is left sits in the band above the middle channel (x 80 to 120 um, y 80
to 120 um). The stage now routes with congestion allowed, states the overflow
and stops on it unless ``ALLOW_OVERFLOW=1``, which R14 used to go on to
detailed routing.

The repair after global routing ran its incremental routing with the same
restarts, 50 iterations for every gated clock net, and was stopped after more
than half an hour. The bank skips that repair (``flow/itc_bank/route.tcl``),
which leaves the tree stage's slack to the final reports. Two more faults of
the stage came out on the way: ``repair_antennas`` without a diode in the
platform dropped the global routes (EST-0005 on the estimate after it), so
only ``check_antennas`` runs, and ``detailed_route`` no longer takes its layer
flags (DRT-0509), so the layers are set by ``set_routing_layers``.

Detailed routing and the final reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing ran directly with ``openroad`` on the global-route database,
since ``make`` would have redone global routing for the changed route script.
It took 45 minutes on 12 threads:

::

   iteration   0      1      2     3    ...   57
   violations  17,497 3,581  457   47        5

The five left are four M4 spacing errors and one short at the tag column's
pin edge (x 16.75 um), where ``rdata[0]`` of one tag macro lies against the
obstruction of the macro below it. The four tags are stacked without a gap,
so the next floorplan leaves a row between them.

The final stage (fill, extraction, reports at SS and FF with the extracted
SPEF) first stopped on DPL-0050, because a gap beside an SLVT cell takes an
SLVT filler; both flavors are now placed. Its timing:

::

   func slow setup WNS -522.3 TNS -23504.2 hold WNS 12.9 TNS 0.0
   func fast setup WNS -184.7 TNS -854.0 hold WNS -9.0 TNS -129.9
   bist slow setup WNS -684.5 TNS -43091.4 hold WNS 12.9 TNS 0.0
   bist fast setup WNS -316.5 TNS -3617.0 hold WNS -9.0 TNS -129.8

The worst paths end on result register bits of the middle channel (for
example ``res_data[218]``), behind an AND2 whose routed output carries 64 to
71 fF and reaches the register with 1.2 to 1.4 ns of slew:

::

     1   64.5  399.3   95.7 1267.2 ^ _24116_/Y (AND2x2_ASAP7_75t_L)
              1200.4  398.6 1665.8 ^ res_data[218]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)

These nets run through the band above the middle channel, where the global
routing overflow was left, and no repair followed the routing. The tree stage
had read +24.1 ps on placement parasitics. The next steps are an ECO stage on
the routed database (``repair_design`` and ``repair_timing`` with incremental
routing and the spacing rules cleared), and finding why cells of the middle
channel's result path end up far from their registers: cells that the global
placer leaves inside a channel region are lifted to its top edge after
electrical repair, so their new wires are never repaired at placement. GDS,
views from this database and the sign-off run were not made.
