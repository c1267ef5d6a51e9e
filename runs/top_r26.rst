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
