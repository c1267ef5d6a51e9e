Bank run B24: the router run to its end
=======================================

B24 is B22 with the bank's detailed routing limit raised from 10 iterations to 30
(commit 1d085a2). It starts from B22's global route, which the same commit rebuilds
to the same database: the grid, placement, tree and global routing stages did not
change. Every SRAM path rests on the typical-only views, so the slack figures are
estimates.

Detailed routing
----------------

B22's router was still falling fast when the limit of 10 stopped it. With 30, the
first ten iterations repeated B22's counts exactly, and the router went on:

.. code-block:: text

   B24, violations after each iteration (8 threads, 64 minutes beside other runs)
   0-10: 17130 6713 6651 1914 1373 926 741 647 483 358 122
   11-28: 92 27 27 5 5 3 3 3 3 3 2 2 2 2 2 2 2 2
   [INFO FLW-0021] 2 routing violations after detailed route.

Both markers are M3 shorts of 4 nm to VDD at x 99.612 um, y 79.6 and 80.2 um, at the
middle data channel's mouth, on ``u_data.g_transform[2].u_sram.rdata[41]`` and
``_01565_``. The 79 markers that B22 left at that mouth were the limit's, not the
channel's.

The ECO
-------

The full ECO (setup and hold repair after the swaps) was run first on B24's routed
database. Its swaps were B22's (746), repair added 6 cells and resized 82, and two
flops lost their pin access (DRT-1231) and had their nets routed again. Its router
then stalled in the band at the channel's mouth, as B23's had:

.. code-block:: text

   2736 (first pass), restarted after DRT-1231
   4348 2316 2205 2060 2015 1997 1986, then 1986 for 17 more iterations

It was stopped there, with no database. The resized cells widen in place, so their
neighbours' wires and every net of the resized cells are routed again, in the
densest rows of the channel (90% and more of the row area within 4 um of the
transform macros' pin edges).

The bank of record therefore takes the ECO of swaps alone (``make ECO_REPAIR=0``),
which moves no wire. That ECO now also routes again the nets that the routing
stage's markers name, as the full ECO did for its own markers (commit fa1149c), and
retries a pin without access point in those rounds too (commit 0543215).

B24's final database is that ECO on B24's routing (made at commit 1d085a2 with
``ECO_REPAIR=0``; at 97e18b8 and later it is the bank's default, and the ECO gives
the same database): 746 swaps, none reverted, the router's 2 markers.

.. code-block:: text

   func slow setup WNS -28.0 TNS -35.6 hold WNS 10.8 TNS 0.0
   func fast setup WNS 133.3 TNS 0.0 hold WNS -5.5 TNS -10.3

These are B22's figures to the tenth: the extra iterations moved few wires.

A further trial routed the two marked nets again after the swaps (commits fa1149c and
0543215). Its router lost the pin access of ``u_queue.g_entry[13].id_q[0]/D``
(DRT-1231), routed that flop's nets again as well, and stayed at 110 markers from its
first iteration to its fourteenth, when it was stopped. The ECO now leaves the routing
as it is when no cell changes (97e18b8).

Sign-off of B24
---------------

``signoff run signoff/itc_bank.toml -D build_dir=<B24> -j 4 --record``, 33 minutes
beside the top's sign-off:

.. code-block:: text

   SIGNOFF FAIL itc_bank (not signed off): 23 passed; failed: drc; open: routing, lvs, slack, electrical

* drc failed only on its pending row (B22's 2 items), which had nothing left to hold:
  the deck found no item in the 50 of the die's 247 windows that it ran. The row is
  removed.
* routing: the router's 2 shorts (B22: 122 markers). lvs: one short, VDD to the two
  nets (B22: 19 shorts).
* slack: setup -27.9 ps at SS on 2 endpoints (``rst_n`` to the clock gate of
  ``u_queue.g_entry[3]``), hold -5.5 ps at FF on 3 scan-in endpoints
  (``res_data[408]`` to ``u_data.root_q[87]/SI``), as B22.
* electrical: 149 slew pins at SS, 115 at TT and 143 at FF, as B22.
* ir: 0.390% on VDD and 0.387% on VSS at tag way 0, within the share of 0.4%;
  clocks: port skew 32.0 ps at SS, clock slew 43.5 ps; both pass.
* equiv, gatesim (24 runs), bench (981.1 sectors per 1,000 cycles), coverage (99.6%
  of lines, 99.5% of branches), mutants, crossings, grid, power (63.8 mW), placement
  (58.0% of the core), constraints and the die area goal passed.

``runs/signoff.csv`` now holds B24's figures.

The project's own checks on B24's final database: ``make scan_sim`` shifts all 8
chains (553 or 554 cells) without a mismatch, and ``make clock_report`` gives
``rt_clk`` 293.8 to 417.2 ps at SS and 165.6 to 250.0 ps at FF over 478 buffers, the
routed clock 7.6 ps later than the estimate on average.

The top's own checks on this bank are in the record of R28; its sign-off on this bank
was cut off before it ended.
