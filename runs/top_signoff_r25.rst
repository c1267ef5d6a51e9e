Sign-off of top run R25
=======================

``signoff run signoff/itc_top.toml -D build_dir=<R25's build>/itc_top -D
bank_dir=<B3's build>/itc_bank -j 4`` ran whole on R25's final database and GDS (record
of R25), without ``--record``, in 2 h 38 min (signoff 1.6d). The bank's views are
B3's, on which R25 was built. Figures that rest on the typical-only SRAM views are
estimates.

::

   SIGNOFF FAIL itc_top (not signed off): 21 passed; failed: record; open: routing, ir,
   drc, lvs, slack, clocks, electrical, levels

Against R22's sign-off (record of R22's sign-off), crossings now passes, and record
fails only on figures that moved (setup, hold, power, cells and wire length against
R22's recorded values).

.. list-table::
   :header-rows: 1

   * - Check
     - R22
     - R25
   * - slack
     - setup -95.0 ps SS; hold -110.8 ps SS, -80.9 ps FF
     - setup -123.7 ps SS on 9 endpoints (``l2_ret_data[42]`` to
       ``u_miss_seq.ret_data[42]``), hold -1.5 ps FF on one (``l2_ret_data[300]``),
       shift hold -6.5 ps FF on two (``ahb_hwdata[11]``)
   * - clocks
     - port skew 79.1 ps SS
     - port skew 67.2 ps SS (209 of 2,273 port registers over 50 ps,
       ``u_miss_seq.ret_data[391]`` latest), 53.8 ps TT; FF met
   * - electrical
     - 851 slew pins SS
     - 226 slew pins SS, 64 TT, 111 FF; worst ``l2_port_buffer_147/A`` at 0.692 ns
   * - ir
     - 8.35% VDD, 7.24% VSS
     - 3.58% VDD, 4.67% VSS at ``u_pred.g_macro[0]`` (limit 1.6%)
   * - lvs
     - 1,557 shorts, 50 wires missing from the GDS
     - 11 shorts, 16 wires missing from the GDS
   * - routing (fresh check)
     - 38,194 router markers
     - 61,731 items: 35,026 M2 and 15,199 M3 to M6 minimum-area items, 11,252
       corner-spacing items on M2 to M7, and 254 others, 232 of them (all 140
       shorts) within 3 um of (346.8, 198.5) um
   * - drc
     - M3.S.6 7,840 and others
     - V1.M2.EN.2 53,467, M3.S.6 6,226, M2.S.6 889, and 65 items of other rules

The cause of the routing and drc counts
---------------------------------------

R25's router ended with 1 marker, and the ECO's router with 235. The fresh check's
minimum-area and corner-spacing items are what the router's patches cover. The ECO
stage wrote its database after ``extract_parasitics``, which drops those patches
(sign-off's own notes on routing say to write the database before extraction), so
R25's final database went to sign-off without them. The same order stood in every
ECO since the stage was added, which also explains part of B4's corner-spacing
items. The ECO now writes its database before extracting (R26 and B9 carry the fix).
The V1.M2.EN.2 enclosure items lie all over the cell area (in every 50 um window of
it) and are taken to be patches as well; that is not yet shown by a run.

The other 254 items of the fresh check, and the trace's 123 shorts, lie almost all
in one spot, 6 um across, at the notch's inner corner (346.8, 198.5) um:
232 of the 254, among them all 140 short items. The ECO's router left its 235
markers there.
