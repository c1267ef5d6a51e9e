Top supply grid and static drop (R21 traced, grid of R22)
=========================================================

Sign-off's drop check on R21's routed top, fed at the points under the
bump pads (``signoff run signoff/itc_top.toml --only ir``), read 10.8% on
VDD (75.7 mV at u_bank3) and 55.0% on VSS (385 mV at
l2_port_buffer_144, 290.8 um, 126.36 um), against the top's 1.6% share
of the IR split.

The VSS defect
--------------

The check's voltage file, binned by 20 um, put every VSS pin above 50 mV
in one band, y 120 to 140 um, along the whole width, rising from about
50 mV at the die's edges to 385 mV in the middle. That is the shape of
one rail fed only at its ends. The M2 rails of R21's grid were listed
with the M2-to-M3 vias on each (``scripts/check_rails.tcl``):

.. code-block:: text

   RAILS_DB=build/itc_top/2_pdn.odb (R21)
   VDD: 1010 rail segments, farthest point 4.27 um from a via to M3
   VSS rail at y 126.360, x 2.160 to 575.802 um is 189.94 um from its nearest via to M3.
   Error: 1 rail segments fed from farther than 10.0 um

The rail at y = 126.36 um is the first above the south banks' halo. The
core's M5 straps start at 126.877 um there: the via onto that rail would
have reached 9 nm into the bank grid's halo, so pdngen left it out and cut
the straps back to the next rail. The grid's halo above and below the
banks is now half the floorplan's (1.08 um), while rows still start at
2.16 um. R22's grid stage reads:

.. code-block:: text

   VDD: 1010 rail segments, farthest point 4.27 um from a via to M3
   VSS: 1010 rail segments, farthest point 4.18 um from a via to M3

The own estimate described below, on VSS, read the worst point at
114.3 mV on that rail (u_miss_seq.ret_data registers at y = 126.36 um)
on R21's placed top, and 50.7 mV on R22's placed top, where the worst
points are now the banks (u_bank1 50.7 mV, u_bank3 47.6 mV) and no cell
of the top.

The rail check runs in every grid stage from now on, at both levels (the
bank's grid: 5.30 and 5.11 um), and stops the stage past 10 um; on R21's
grid it fails, as shown above.

The drop over the banks
-----------------------

``scripts/ir_estimate.tcl`` is an own estimate for choosing a grid, not
sign-off's check. It rebuilds a grid on R21's placed top and solves one
net, with 64 mW for each bank, 1.5 mW for each predictor macro, 48 mW
spread over the top's cells by area, feed points under the bump pads, and
the extraction rules' sheet and via resistances. It reproduces the
check's VDD figure on R21's grid (74.5 mV against 75.7 mV).

.. list-table:: Worst bank VDD drop, own estimate on R21's placed top (mV)
   :header-rows: 1

   * - Grid
     - u_bank3
     - u_bank0
   * - R21's grid
     - 74.5
     - 57.2
   * - halo halved
     - 74.5
     - 57.2
   * - halo halved, M8 at one strap of each net every 25 um
     - 72.5
     - 48.1
   * - halo halved, that M8, M7 pairs at 5.4 um
     - 56.8
     - 38.9
   * - halo halved, M7 pairs at 5.4 um (R22's grid)
     - 57.4
     - 44.4

On the third grid of that table, layers were made ideal (0.001 ohm) in
turn: M8, M9 and V8 took the worst drop from 56.8 to 56.3 mV, V5 to V8
to 54.9, M6, M7 and V6 to 28.1, and M5 with V5 to 8.3 mV. So the drop
lies in M5, where the banks' supply pins are 0.12 um straps, and in the
M6 and M7 straps over the banks, not in the bump mesh. The M8 change
was left out, since it would move the feed points and gained 2 mV.

How the check draws a bank's current
------------------------------------

In the check's current file from R21 (``ir/VDD.current.csv``), every
M5 pin strap of u_bank3 has a node at y = 63.18 um, the bank's centre
line, from which current runs both ways along the strap. The M5-to-M6
vias over u_bank3 carry 102 mA in all, of which 56 mA in the band from
50 to 70 um; the band from 10 to 20 um carries 0.8 mA. The solver thus
draws each bank's 64 mW at its centre line and not over its area, and
most of the figure over the banks comes from that concentration. The own
estimate uses the same solver and shares that model. No stand-in with
the current spread over each bank has been written, so the item stays
open on the check's figure.

Figures in this record are estimates where they rest on the typical-only
SRAM power figures of the specification (4 mW for each 256x128, and so
on), and the bank's 64 mW is its own run's power at the typical corner.
