Top run R28: the top on the bank's tree views and the new bank grid
==================================================================

R28 builds the top by make from the RTL with 8 threads on a new machine. The bank's
supply straps moved (record of B19 to B22), so the top's floorplan and grid had to be
built again on the new abstract. R28 starts from the views of the bank's tree stage
(``make bank_views VIEW_SOURCE=4_cts`` on B20, whose tree is B22's), not from those of
its placement as R27 did. A placement view's ``rt_clk`` pin carries every flop's clock
pin unbuffered, so R27's tree stage had aimed the bank pins 300 to 430 ps early
(record of R27). The tree view's clock pin is the bank's root buffer input, and its
clock tree paths are the bank's tree: 140.1 ps (min) and 236.5 ps (max) at SS. Its ECO
and final stages take B22's routed views with ``make -o``, as in R26. Every SRAM path
rests on the typical-only views, so the slack figures are estimates.

.. list-table:: R28 against R27, SS unless named
   :header-rows: 1

   * - Stage
     - R27 (placement views)
     - R28 (tree views)
   * - bank pin aim after the tree
     - 743 ps
     - 453.9 ps (pins at 449.6 to 464.9 ps, 37 delay buffers)
   * - hold after the tree, before repair
     - -198.4 ps, FF -107.7 ps
     - -87.7 ps, FF -60.4 ps
   * - hold repair in func and bist
     - 93 minutes, beside the bank's runs
     - 17 minutes, 4,682 buffers
   * - after the tree stage
     - setup -57.6 ps, hold +4.3 ps; 10,207 hold cells
     - setup -58.8 ps, hold +18.0 ps (FF +3.0 ps); 9,971 hold cells
   * - global routing
     - 0 overflow; setup -167.1 ps, hold -33.8 ps (FF -27.4 ps)
     - 0 overflow; setup -168.2 ps, hold -13.0 ps (FF -21.0 ps), 24 minutes
   * - detailed routing
     - 29,591 after the first pass, 1 marker at the router's end, 85 minutes
     - 29,174 after the first pass, then 6,414, 4,996, 237, 4 and 0, 87 minutes beside
       the bank's sign-off

The tree views put the bank pins where the routed bank wants them to within the views'
difference: the routed bank's slow view gives clock tree paths of 262.2 ps (min) and
346.3 ps (max) against the tree view's 140.1 and 236.5 ps, so its flops sit about
115 ps later behind the pin, and the ECO takes delay buffers out at the pins (see

ECO
---

The ECO and final stages run at commit d738e6c on B22's routed views (``make -o`` on
every stage up to detailed routing, ``BLOCK_DIR`` at B22's build), so the swaps stay
outside incremental global routing. Extracted on those views before any change, R28
missed setup by 129.1 ps and hold by 52.2 ps at SS (41.4 ps at FF), against R27's
317.6 ps and 307.0 ps on B15's views. The bank pins came 117 to 125 ps after their
aim, and the ECO took out what their delay buffers allowed:

.. code-block:: text

   [INFO FLW-0075] u_bank0/rt_clk at 436.9 ps, aim 312.3 ps (bank path 319.5 ps, 23.4 ps a buffer): -123.7 ps of delay buffers.
   [INFO FLW-0075] u_bank1/rt_clk at 430.8 ps, aim 312.3 ps (bank path 319.5 ps, 23.6 ps a buffer): -124.1 ps of delay buffers.
   [INFO FLW-0075] u_bank2/rt_clk at 429.3 ps, aim 312.3 ps (bank path 319.5 ps, 23.8 ps a buffer): -93.3 ps of delay buffers.
   [INFO FLW-0075] u_bank3/rt_clk at 432.9 ps, aim 312.3 ps (bank path 319.5 ps, 23.2 ps a buffer): -123.5 ps of delay buffers.
   [INFO FLW-0076] Bank pins: 0 delay buffers added, 15 taken out.
   [INFO FLW-0044] 2488 cells swapped to SLVT in all.
   [INFO RSZ-0032] Inserted 148 hold buffers.
   [INFO FLW-0052] 148 cells added and 11 resized by repair.

Before routing, setup repair ended at -41.9 ps on 5 endpoints (the L2 return
registers, ``u_miss_seq.ret_data[255]`` the worst, RSZ-0062), and hold repair at
-5.5 ps on ``u_miss_seq.ret_data[75]``, on the parasitics extracted before the ECO.

The ECO's detailed routing first stopped on a pin without an access point (DRT-1231 on
``u_miss_seq.u_buffer.g_slot[6].data[211]/SE``), freed that cell's nets and started
again, as the ECO does.

The ECO's router then left 1,216 violations after its first pass (R27's ECO: 17,504),
and 294, 243, 184 and then 183 through its tenth iteration: 109 shorts, 50 end-of-line
keep-out items and 24 others, 58 of them on M6, most at y 120 to 140 um between x 180
and 360 um, above the lower banks, on L2 return nets (``l2_ret_data[241]``,
``[255]``, ``[219]``) and repair nets. The ECO routes the 118 nets that they name
again, twice at most. The first round, on their old global routes, came back to the
same 183 (1,591 after its first pass, then 244, 228 and 183 for eight iterations).
The shorts include ``net25597`` with VDD and VSS on M5 and M6 at (191.5, 128.0) um,
where the channel between ``u_bank1`` and ``u_bank2`` meets the band, 3.8 um above
the banks' upper edges, and ``l2_ret_data[241]`` with
``l2_ret_data[255]`` on M2 at y 3.9 um by the L2 pins.
The second round, on new global routes, ended at 183 as well (1,460, 235, 204, then
183). Extracted after the ECO, with the 183 markers in place:

.. code-block:: text

   func slow setup WNS -65.8 TNS -141.0 hold WNS -6.4 TNS -6.4
   func fast setup WNS 58.5 TNS 0.0 hold WNS -1.2 TNS -1.2

against R26's final -9.9 ps and -1.4 ps on the 12-entry bank, and R25's -125.9 ps.
The final stage (6 minutes, then 3 for shift hold) gave the same figures, and shift
hold -12.1 ps at SS and -1.8 ps at FF::

   shift slow setup WNS 443.8 TNS 0.0 hold WNS -12.1 TNS -12.1
   shift fast setup WNS 460.4 TNS 0.0 hold WNS -1.8 TNS -1.8

The layout picture is ``runs/itc_top_r28_final.png``.

Sign-off of R28 on B22
----------------------

``signoff run signoff/itc_top.toml -D build_dir=<R28> -D bank_dir=<B22> -j 6
--record``, 2 h 11 min, alone on the machine at first and beside bank run B24 later:

.. code-block:: text

   SIGNOFF FAIL itc_top (not signed off): 21 passed; failed: routing, drc, lvs; open: ir, slack, clocks, electrical, levels

* routing, drc and lvs failed only because their pending rows (R26's figures) had
  nothing left to hold: sign-off's own routing check, the deck on 430 of the die's
  2,146 windows and the trace of the GDS's metal to the cells' pins found no item.
  The router's report of the ECO still names 183 markers; sign-off's routing check
  failed no item on the final database.
* slack: setup -66.0 ps at SS on 5 endpoints, ``l2_ret_data[39]`` to
  ``u_miss_seq.ret_data[39]`` through the port buffer and two hold buffers (121 and
  189 ps); hold -5.6 ps at SS, -1.2 ps at TT and -2.1 ps at FF on
  ``l2_ret_data[75]``; shift hold -12.1 ps at SS (``u_regs.request`` to the register
  file's synchronizer) and -5.1 ps at FF (``ahb_hwdata[27]``).
* clocks: port skew 55.5 ps at SS against 50 ps (24 of 2,273 port registers,
  ``u_miss_seq.ret_data[308]`` latest); clock slew 85.8 ps at TT against 60 ps on 3
  pins (``bank_rst_n[3]``'s register).
* electrical: 382 pins over the slew limit at SS, 109 at TT and 101 at FF, the worst
  ``l2_port_buffer_173/A`` at 0.697 ns, on the L2 input port nets.
* ir: 3.578% on VDD and 4.652% on VSS at ``u_pred.g_macro[0]``, as R26 (the same
  grid) against the top's share of 1.6%.
* levels: the bank's GDS has no sign-off run of its own that passed.
* equiv, gatesim (24 runs), bench, coverage, mutants, crossings, grid, power,
  placement, constraints, exceptions and goals passed.

``runs/signoff.csv`` holds R28's figures from this run.

The project's own checks on R28 and B22 (``make flat_timing``, ``make budget_check``,
``make hit_path`` with ``FLAT_TOP`` and ``FLAT_BANK`` on the two final databases):

.. code-block:: text

   FLAT func slow setup WNS -85.4 TNS -280.8 violating 17 crossing WNS 25.3
   FLAT func slow hold WNS -10.1 TNS -126.9 violating 32 crossing WNS -10.1
   FLAT func fast hold WNS -22.6 TNS -1621.5 violating 153 crossing WNS -22.6
   FLAT shift slow hold WNS -12.7 TNS -12.7 violating 1 crossing WNS 9.9
   FLAT shift fast hold WNS -22.6 TNS -81.6 violating 10 crossing WNS -22.6
   BUDGET func slow setup worst -84.8 ps (u_bank3/miss_id[0]) hold worst -91.3 ps (u_bank2/res_entry[1]) over 207 no_figure 0
   BUDGET func fast setup worst 8.1 ps (u_bank3/scan_out[7]) hold worst -64.8 ps (u_bank1/res_entry[2]) over 442 no_figure 0
   BUDGET shift slow setup worst -108.2 ps (u_bank3/miss_id[0]) hold worst -69.3 ps (u_bank2/res_entry[1]) over 63 no_figure 4788

bist gave func's figures. Flat, the worst setup path is sign-off's, 19 ps worse; the
worst hold path at FF crosses into a bank, ``cmd_kind[7]`` to ``u_bank3/e2_kind[1]``,
with the bank's register clocked 109 ps after the top's. The hit path is met in
every segment at SS and FF: the least setup slack is E3 to E4 at +13.6 ps, the least
hold slack E2 to E3 at +8.0 ps at FF. The hit path report had stopped on the
scheduler's last stage, which synthesis now names after ``expect_bank`` and
``expect_valid`` (fixed at f214e49).

What is open: setup and hold on the L2 return inputs, the slew of the L2 input port
nets, port skew, the top's drop, and the flat hold misses into the banks.


R28 on B24
----------

B24 shares B22's abstract, placement and tree, and differs in its detailed routing
and the wires that follow from it. R28's files were taken as they are with B24's
views, and the top's GDS was streamed again with B24's (3,303,097 instances). The
project's own checks on that pair:

.. code-block:: text

   FLAT func slow setup WNS -86.2 TNS -294.7 violating 18
   FLAT func slow hold WNS -10.1
   FLAT func fast hold WNS -22.6 violating 154
   FLAT shift slow hold WNS -12.7
   FLAT shift fast hold WNS -22.6

* ``make flat_timing``: within 1 ps of the figures on B22, the worst hold at FF on
  ``cmd_kind[7]`` to ``u_bank3/e2_kind[1]`` again.
* ``make hit_path``: met at SS and FF, the least setup slack E3 to E4 at +13.6 ps at
  SS and the least hold slack E2 to E3 at +8.0 ps at FF; its bad case fails.
* ``make scan_sim``: all 38 chains of the top shift without a mismatch in 3,874
  cycles (1,630 s).
* ``make clock_report``: ``rt_clk`` 473.2 to 702.4 ps at SS and 306.8 to 591.6 ps at
  FF over 1,623 buffers, the routed clock 19.6 ps earlier than the tree's estimate on
  average; ``hclk`` 152.9 to 189.4 ps at SS.
* ``scripts/check_top_floorplan.tcl`` on the final database: every item passes,
  SLVT 3,279 of 61,559 cells (5.3%), channels 11.964 um.
* ``make ir_split`` on B24's sign-off and R28's on B22: bank 0.390% (pass), top
  4.652% (fail), sum 5.042% (fail).

The budget check on this pair and the sign-off of R28 on B24's views and GDS
(``-j 8 --record``) were cut off with the machine before they ended; the sign-off had
passed its power check at 47 minutes. Neither has a result, and ``runs/signoff.csv``
keeps R28's figures from its sign-off on B22 and B24's own.
