Bank run B25: the supply via stacks at the router's two shorts taken out
=========================================================================

B25 is the bank built by ``make signoff_bank_build`` from an empty build folder on a
new machine, 8 threads, at commit eabc783 up to the ECO, and its ECO and later stages
at 75688c8. Every SRAM path rests on the typical-only views, so the slack figures are
estimates.

Up to detailed routing
----------------------

The rebuild repeated B24 to the last figure: 17,130, 6,713, 6,651 and 1,914
violations after the router's first iterations, 2 markers after 30 iterations, and
after the ECO's 746 swaps the same timing:

.. code-block:: text

   func slow setup WNS -28.0 TNS -35.6 hold WNS 10.8 TNS 0.0
   func fast setup WNS 133.3 TNS 0.0 hold WNS -5.5 TNS -10.3

Both markers are the M3 shorts that B24 left (record of B24):

.. code-block:: text

   violation type: Short
   	srcs: net:u_data.g_transform\[2\].u_sram.rdata\[41\] net:VDD
   	bbox = (99.6120, 79.6330) - (99.6160, 79.6670) on Layer M3
   violation type: Short
   	srcs: net:_01565_ net:VDD
   	bbox = (99.6120, 80.1730) - (99.6160, 80.2070) on Layer M3

The supply via stacks
---------------------

Each short is a signal wire 4 nm into the M3 landing of a VDD via stack, VIA23,
an M3 patch, VIA34 and VIA45, from the M5 strap at x 99.511 to 99.631 um down to the
M2 rails at y 79.65 and 80.19 um. Those rails run from x 80.676 to 102.438 um in the
middle data channel and meet six straps. The ECO now takes such a stack out where its
rail keeps another (commit 75688c8), and the router's own check on a box of 2 um
about each stack stands in for routing again:

.. code-block:: text

   [INFO FLW-0083] 2 shorts of signal wires with a supply in build/itc_bank/5_2_route_drc.rpt.
   [WARNING FLW-0082] The VDD via stack at (99.571, 79.65) um, 4 shapes, is taken out for the M3 short of u_data.g_transform\[2\].u_sram.rdata\[41\]; its rail keeps 5 other stacks.
   [WARNING FLW-0082] The VDD via stack at (99.571, 80.19) um, 4 shapes, is taken out for the M3 short of _01565_; its rail keeps 5 other stacks.
   [INFO FLW-0084] 2 supply via stacks taken out; the router's check finds 0 items within 2 um of them.
   [INFO FLW-0021] 0 routing violations after the supply via stacks were taken out.

The same check on the same two boxes of the routing stage's database named the two
shorts and nothing else. Over the whole bank it named 448 items (274 end-of-line
keep-out, 65 spacing, 54 corner spacing, 38 end-of-line spacing and 17 width items,
none within 3 um of the stacks), which neither the router's last iteration nor
sign-off's routing and drc checks name, so the ECO checks the boxes alone. A first
trial of the step that checked the whole bank wrote those 448 as its count.

``make supply_stacks_cases`` holds the step to three cases on the routing stage's
database: a report whose short has no box stops it, a short away from every stack is
left, and the router's two shorts each take out one stack and leave no stack shape and
no item of the router's check within 2 um. A case for a rail with no other stack was
not made.

Sign-off of B25
---------------

``signoff run signoff/itc_bank.toml -j 4 --record``, 35 minutes beside the top's
synthesis and placement:

.. code-block:: text

   SIGNOFF FAIL itc_bank (not signed off): 24 passed; failed: routing, lvs; open: slack, electrical

* routing and lvs failed only on their pending rows, which had nothing left to hold:
  the router's count on the final database is 0 and the trace of the GDS's metal
  found no short. The rows are removed. drc found no item (0 violations).
* grid passed: each supply net is in one piece. ir: 0.390% (2.73 mV) at tag way 0, as
  B24.
* slack: setup -27.9 ps at SS on 2 endpoints (``rst_n`` to the clock gate of
  ``u_queue.g_entry[3]``), hold -5.5 ps at FF on 3 scan-in endpoints (``res_data[408]``
  to ``u_data.root_q[87]/SI``, a flop's output to the next flop's scan input with the
  capturing clock 36 ps later), as B24.
* electrical: 149 slew pins at SS, 115 at TT and 143 at FF (worst ``_23919_/A`` at
  0.462 ns), as B24.
* clocks: port skew 32.0 ps, clock slew 43.5 ps; equiv, gatesim (24 runs), bench
  (981.1 sectors per 1,000 cycles), coverage (99.6% of lines, 99.5% of branches),
  mutants, crossings, power (63.8 mW), placement (58.0%), macros and goals passed.

``runs/signoff.csv`` is unchanged by the record: B25's figures are B24's.

The project's own checks on B25's final database: ``scripts/check_floorplan.tcl``
passes every item (57.67% utilization, SLVT 797 of 29,036 cells, 2.7%); ``make
scan_sim`` shifts all 8 chains (553 or 554 cells) without a mismatch; ``make
clock_report`` gives ``rt_clk`` 293.8 to 417.2 ps at SS and 165.6 to 250.0 ps at FF
over 478 buffers, the routed clock 7.6 ps later than the estimate on average.

A hold-only trial
-----------------

A trial on a copy of B25's routed database repaired hold alone after the swaps (an
``ECO_REPAIR=hold`` setting, tried outside the committed flow and not kept): 4 hold
buffers, no cell resized. Its router stopped on a pin without access point
(DRT-1231 on ``u_queue.g_entry[13].id_q[0]/D``, a flop that the ECO had not touched,
as in B24's marked-net round), routed that flop's nets again, and went from 145
violations after its first pass to 413 after its first iteration, in the rows at
y 109 to 110 um. It was stopped there. So B25's hold miss at FF stands.

Three probes in sessions of their own, 3 to 6 threads, looked for the cause:

* ``detailed_route`` on B25's routing stage database (no swap) and on its ECO
  database, with nothing changed, each stopped at once on DRT-1231 at the same pin.
  So the pin loses its access point in any session that reads the routed database,
  whatever the ECO does.
* With that pin's net alone (``net3309``) unrouted on the ECO database, the router
  found access, left 45 violations after its first pass, and at its next iteration
  stopped on DRT-1231 at another queue flop, ``u_queue.g_entry[5].id_q[13]/SE``.

* ``pin_access`` alone, in sessions of their own on the tree, global routing and
  routing stage databases (2 threads each), ended without error on all three, so the
  pin loses its access point inside ``detailed_route`` on a routed database, not in
  the pin access analysis.

The ECO frees every net of such a cell, its clock leaf and scan enable too, which
puts hundreds of wires back in those rows; freeing the named pin's net alone came
further but met the next queue flop. Why the queue flops' pins lose access on the
routed database has not been found.

The layout picture is ``runs/itc_bank_b25_final.png``. The top has not been built on
B25 with a sign-off run.
