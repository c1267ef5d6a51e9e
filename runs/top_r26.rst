Top run R26: R25's routed database through the ECO of c2b991f
=============================================================

R26 takes R25's routed database (``5_2_route.odb``, record of R25) through the ECO,
final and GDS stages of commit c2b991f and its successors, with 8 threads and
``DRT_END_ITER=10``, on run B3's bank views as R25 (``BLOCK_DIR`` at B3's build
folder). The stages ran by make in a build folder that held R25's routed database,
marked as up to date (``make LEVEL=itc_top BLOCK_DIR=... -o
build/itc_top/5_2_route.odb build/itc_top/6_final.gds``). Figures that rest on the
typical-only SRAM views are estimates.

What changed against R25's ECO
------------------------------

* The ECO writes its database before extraction, so the router's patches stay
  (record of R25's sign-off).
* Setup repair falls back to sizing and cloning without buffering when buffering
  stops on a net whose global route misses a pin (RSZ-0074). It did so in func and
  in bist.
* R25's ECO ran electrical repair as well; this one does not (record of R25, bank
  runs B5 and B6).

Two earlier tries of R26 stopped: the first moved more than 60 of the miss table's
clock gates onto eight tree nets (the gate move since taken out of the ECO), the
second stopped on RSZ-0074 before the fallback existed, with a slew step (larger
drives for 268 drivers, since taken out) in place.

.. list-table::
   :header-rows: 1

   * - Extracted, func and bist
     - setup SS
     - TNS SS
     - hold SS
     - hold FF
     - router markers
   * - before the ECO (as R25)
     - -219.3
     - -34,202.7
     - -37.8
     - -29.2
     - 1
   * - R25 after its ECO
     - -125.9
     - -344.7
     - -1.8
     - -2.0
     - 235
   * - R26 after the ECO
     - -9.9
     - -65.6
     - -1.2
     - -1.4
     - 1

The ECO swapped 2,978 cells to SLVT, repaired setup by sizing and cloning and added
180 hold buffers (R25: 358 cells added or resized), in 55 minutes.

The final database has the same func and bist figures; shift meets setup (+410.8 ps at
SS) and hold (+14.1 ps at SS, +3.9 ps at FF). The GDS holds 3,324,083 instances.

Sign-off of R26
---------------

``signoff run signoff/itc_top.toml -D build_dir=<R26's build>/itc_top -D
bank_dir=<B3's build>/itc_bank -j 6`` ran whole in 1 h 49 min, without ``--record``:

::

   SIGNOFF FAIL itc_top (not signed off): 21 passed; failed: record; open: routing, ir,
   drc, lvs, slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Check
     - R25
     - R26
   * - routing (fresh check)
     - 61,731 items
     - 1: M6 spacing of ``lkp0_req_data[9]`` to an obstruction
   * - drc
     - V1.M2.EN.2 53,467, M3.S.6 6,226, M2.S.6 889 and 65 others
     - V1.M2.EN.2 8,915, M3.S.6 1,224, M2.S.6 180, M4.AUX.3 18, M4.S.1 12, V1.S.3 7,
       M4.S.2 2
   * - lvs
     - 11 shorts, 16 wires missing from the GDS
     - 4 shorts (VDD to VSS through ``fill_data[380]``, ``fill_data[342]`` to
       ``fill_data[346]`` and two pairs of repair nets); no wire missing
   * - slack
     - setup -123.7 ps SS (9), hold -1.5 ps FF, shift hold -6.5 ps FF
     - setup -10.4 ps SS on 12 endpoints (``lkp1_rsp_ready`` to a port 1 response clock
       gate's enable), hold -1.4 ps SS and -1.7 ps FF on one L2 input each, shift hold
       -6.6 ps FF on two (``ahb_hwdata[11]``)
   * - clocks
     - port skew 67.2 ps SS, 53.8 ps TT
     - port skew 66.0 ps SS, 52.9 ps TT
   * - electrical
     - 226 slew pins SS
     - 531 slew pins SS, 210 TT, 250 FF; worst ``l2_port_buffer_147/A`` at 0.692 ns
   * - ir
     - 3.58% VDD, 4.67% VSS
     - the same

Keeping the router's patches took the fresh routing check from 61,731 items to 1, and
the drc counts down by a factor of five to six; the V1 enclosure and M2 and M3 corner
items that remain are not traced. R25's ECO ran electrical repair and R26's does not,
which leaves 305 more slew pins at SS. ``levels`` fails because B3's bank GDS has had
no sign-off run of its own.
