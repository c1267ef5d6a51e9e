Top run R24: grid on the bank centre lines, rsp_ready off the gate enables, hold ECO
====================================================================================

R24 rebuilt the top from synthesis on R21's bank views, at commit b7ec5f4 with 8
threads, and its ECO stage again with ``flow/eco.tcl`` of commit a4dbb85 after the
first ECO stopped in detailed routing. It carries three changes against R22, each
judged before the run:

* The top's grid (``flow/itc_top/pdn.tcl``): one M6 pair and one M8 pair on each bank
  row's centre line, M8 pairs every 12.333 um instead of following the bump rows, and
  M7 straps of 0.544 um instead of 0.288 um. The own drop estimate on R22's placed
  top went from 57.4 to 20.1 mV on VDD and from 49.3 to 17.4 mV on VSS (the
  specification, Grid budget).
* The E6 response registers and the retry queues (``rtl/itc_top_response.sv``,
  ``rtl/itc_top_retry.sv``): ``rsp_ready`` reaches no clock-gate enable. R22's
  sign-off missed setup from ``lkp0_rsp_ready`` to the E6 gate's enable by 95 ps,
  and to nine retry-entry gates by up to 47 ps (review row R-8).
* The ECO stage: hold buffers against the extracted parasitics in ``func`` and
  ``bist`` after the SLVT swap, then the changed nets routed again. On R22's routed
  top this took hold from -110.8 / -81.4 ps to -13.9 / -14.6 ps at SS / FF with 2,407
  buffers, before detailed routing.

Results
-------

.. list-table:: R22 against R24 (SS unless named, estimates on the typical-only SRAM views)
   :header-rows: 1

   * - Stage
     - Figure
     - R22
     - R24
   * - placement
     - cells
     - 48,759
     - 52,552
   * - clock tree and hold repair
     - setup WNS / hold WNS at SS / at FF (ps)
     - -33.0 / +10.2 / +10.0
     - -21.6 / +9.7 / +12.7
   * -
     - hold cells
     - 10,343
     - 12,467
   * - global routing
     - overflow, first route / after repair
     - 362 / 451
     - 1,237 / 1,405
   * -
     - setup WNS, TNS (ps)
     - -264.5, -13,715
     - -240.1, -88,333
   * - detailed routing, first pass
     - router markers
     - 38,194
     - 42,466
   * - extracted, before the ECO
     - setup WNS, TNS (ps)
     - -261.6, -31,497
     - -350.9, -229,213
   * - after the SLVT swap
     - cells swapped, setup WNS, TNS (ps)
     - 2,947, -95.5, -1,558
     - 8,538, -246.0, -68,728
   * -
     - hold WNS at SS / FF (ps)
     - -110.8 / -81.4
     - -93.7 / -89.2
   * - ECO hold repair
     - hold buffers, hold WNS at SS / FF before detailed routing (ps)
     - 2,407, -13.9 / -14.6 (trial on R22's routed database)
     - 2,724, not reported
   * -
     - detailed routing of the ECO
     - not run in R22
     - stopped on pins without access points (DRT-1231) twice, then stopped by hand
   * - own drop estimate, routed database
     - worst bank VDD / VSS (mV)
     - 57.4 / 49.3 (placed)
     - 21.0 / 18.2 (routed, before the ECO)

What the run shows
------------------

The E6 change cost routability at the inner corner. The flops now hold through a
multiplexer on their data input, and with its select tree and feedback that is about
3,800 more cells in the 30 um around the corner. Global routing's overflow grew most
on M2, M3 and M4 (430, 269 and 291 against 100, 94 and 90). The wider M7 straps took 10%
of M7's resources but added only 10 units of M7 overflow. The report after repair puts 639 units
near the corner and 621 inside the notch, against 238 and 202 in R22's (map: itc_top_congestion.png).

Setup after routing is dominated by clock skew, not by the corner's paths. The worst
``rt_clk`` path after the swap runs from ``u_miss_seq.ret_upper`` to a return buffer
slot, launched at 927.3 ps and captured at 735.1 ps, so 192 ps of the 246 ps miss is
the tree. This run's tree was built by R22's tree stage. The record of the top's clock
tree takes the bank pins off the tree builder and brings the boundary within 25 ps on
global routes, which the next run carries.

Taking ``rsp_ready`` off the E6 gates' enables did not help. It now reaches the
flops' data inputs through a select tree to 720 flops a port, and on R24's routed
database before the swap (extracted, SS, func) ``lkp0_rsp_ready`` misses setup by
214.1 ps at ``lkp0_rsp_data[3]``, ``lkp1_rsp_ready`` by 209.5 ps, against 95.0 ps at
the single gate's enable in R22:

.. code-block:: text

   891.6  891.6   clock network delay (propagated)
   400.0 1291.6 ^ input external delay
   ...
   112.5 1612.7 v place25732/Y (BUFx12f_ASAP7_75t_SL)
   131.8 1744.4 v place25731/Y (BUFx10_ASAP7_75t_SL)
   136.1 1880.5 v _53899_/Y (AO21x1_ASAP7_75t_L)
    36.3 1916.8 v _53900_/Y (OA22x2_ASAP7_75t_L)
   748.2 1748.2   clock network delay (propagated)
         -214.1   slack (VIOLATED)

The select tree takes about 500 ps in the crowded corner, and the registers' clock
comes 143 ps before the input delay's reference register. The E6 registers therefore
go back to clock gating with ``rsp_ready`` in the enable, now one gate for every 15
registers (48 a port), so that each gate's clock comes at most one level ahead of its
registers. The retry entries keep the write on every result, which takes
``rsp_ready`` off their gates and adds no cell.

E6 regions, tried at global placement
-------------------------------------

Two placements of this run's netlist put each port's E6 registers, the cell on each
data input and each output inverter (2,160 cells a port) into exclusive regions beside
the pins: port 0 west of the notch's left edge and above its bottom edge, port 1
under its pins. Both stopped in global placement, first with GPL-0305 (boxes of 1,133
and 1,661 um2) and then with GPL-0307 (2,042 and 2,898 um2), after GPL-0302 (the
target density too low for the free area). The regions need another form, for example
a soft region, before the arrangement can be judged. Neither attempt is in the flow.

The ECO's detailed routing
--------------------------

The ECO added 2,724 hold buffers and its detailed routing did not finish. The first
attempt stopped at the start of its first iteration with DRT-1231 on
``u_miss_seq.u_table.g_entry[12].entry_line[32]$_DFF_P_/D``, a flop's data pin beside
a new buffer. The stage then freed the nets of the 11,008 cells beside new buffers and
restarts the router on such a pin. The second run met DRT-1231 on
``seq_fill_data[65]$_DFF_P_/D`` and restarted, reported 288,074 and then 576,141
violations at 10% of its first iteration, printed marker warnings without progress,
and was stopped by hand about 45 minutes in. Freeing the neighbours' wires made the
router's first pass far larger than the buffers alone, so the ECO now frees only the
pins that the router names. Placing the buffers with a site of room on each side is
the other way, not tried.

Not run
-------

Sign-off was not run on R24, so its drop, slack, clocks and routing figures come only
from the flow's own reports and the own estimate. The final stage, flat timing, the
budget check and the hit-path report were not run on it.
