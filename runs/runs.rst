Runs
====

One row per run that reached a stage worth keeping. Timing is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks before the clock tree, 5% derates, 10% on
the typical-only SRAM views and 30 ps setup uncertainty, so every figure that
involves an SRAM path is an estimate. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS func / bist (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - R01
     - cd75414
     - itc_bank
     - placed
     - +38.1 / +38.1
     - 0
     - +11.6
     - not run
     - not run
     - 15,082
     - 2,030 (synthesis)
     - `R01 and R02 <bank_place.rst>`_
   * - R02
     - a8e38b0
     - itc_bank
     - placed
     - +28.3 / +28.3
     - 0
     - +11.5
     - not run
     - not run
     - 19,211
     - 2,490 (synthesis)
     - `R01 and R02 <bank_place.rst>`_
   * - R03
     - see record
     - itc_top
     - placed
     - -2.5 / -2.5
     - -5.5
     - -2.0
     - not run
     - not run
     - 47,236
     - 6,060 (synthesis)
     - `R03 <top_place.rst>`_
   * - R04
     - see record
     - itc_bank
     - placed
     - +28.1 / +28.1
     - 0
     - -8.7
     - not run
     - not run
     - 20,950
     - 2,680 (synthesis)
     - `R04 to R09 <top_place_fixes.rst>`_
   * - R05
     - 5fb1146
     - itc_top
     - placed
     - -32.9 / -32.9
     - -706.7
     - -5.5
     - not run
     - not run
     - 47,309
     - 6,090 (synthesis)
     - `R04 to R09 <top_place_fixes.rst>`_
   * - R06
     - see record
     - itc_top
     - placed
     - -23.8 / -23.8
     - -27.7
     - -2.9
     - not run
     - not run
     - 47,117
     - 6,120 (synthesis)
     - `R04 to R09 <top_place_fixes.rst>`_
   * - R07
     - see record
     - itc_top
     - placed
     - -1.5 / +1.1
     - -1.5
     - -7.5
     - not run
     - not run
     - 47,365
     - 6,120 (synthesis)
     - `R04 to R09 <top_place_fixes.rst>`_
   * - R08
     - see record
     - itc_top
     - placed
     - -70.1 / -70.1
     - -559.8
     - -1.9
     - not run
     - not run
     - 47,375
     - 6,120 (synthesis)
     - `R04 to R09 <top_place_fixes.rst>`_
   * - R09
     - see record
     - itc_top
     - placed
     - +2.4 / +2.4
     - 0
     - -1.9
     - not run
     - not run
     - 47,562
     - 6,120 (synthesis)
     - `R04 to R09 <top_place_fixes.rst>`_
   * - R10
     - see record
     - itc_bank
     - clock tree, global route not converged
     - +24.3 / +24.3 (estimated)
     - 0
     - +13.9 (fast, estimated)
     - 21,016
     - not run
     - 24,401
     - 3,575 (after the tree)
     - `R10 and R12 <bank_route.rst>`_
   * - R11
     - see record
     - itc_top
     - placed on interim bank views, tree stopped
     - +1.6 / +1.6
     - 0
     - -5.2
     - not run
     - not run
     - 47,661
     - not taken
     - `R11 and R13 <top_route.rst>`_
   * - R12
     - b555ba8
     - itc_bank
     - clock tree, global route not converged
     - +11.5 / +11.5 (estimated)
     - 0
     - +12.7 (fast, estimated)
     - 17,231
     - not run
     - 25,697
     - 3,661 (after the tree)
     - `R10 and R12 <bank_route.rst>`_
   * - R13
     - 59e59ef with the tree changes of the next commit
     - itc_top
     - clock tree with hold, global route not converged (interim bank views)
     - -80.6 / -80.6 (estimated)
     - -607.0
     - -3.3 (fast, estimated)
     - 138,538 (no congestion iterations)
     - not run
     - 69,644
     - 9,370 (after the tree)
     - `R11 and R13 <top_route.rst>`_
   * - R14
     - 871c1cb to the routing commits after it
     - itc_bank
     - routed and extracted, no GDS
     - -522.3 / -684.5 (extracted, estimated; tree +24.1)
     - -23,504 / -43,091
     - -9.0 (fast, estimated)
     - 74 gcells (40 iterations)
     - 5 (router)
     - 26,917 (after the tree)
     - 3,780 (after the tree)
     - `R14 <bank_route.rst>`_
   * - R15
     - 1b9ae4c
     - itc_top
     - clock tree with hold, global route (interim views of R14)
     - +9.9 / +9.9 (tree, estimated)
     - 0
     - +6.2 (fast, estimated)
     - 33 (placement probe, 10 iterations)
     - not run
     - 59,353 (after the tree)
     - 9,085 (after the tree)
     - `R11, R13 and R15 <top_route.rst>`_
   * - R16
     - 094a54b (placement, tree), 940817e (routing)
     - itc_bank
     - routed (router cut at 4 iterations), ECO, fill, GDS, views, whole sign-off run
     - -108.4 / -108.4 (extracted, estimated; -152.5 / -173.6 before the ECO)
     - -137.5 / -244.2
     - +5.4 (fast, estimated)
     - 328 gcells (after repair)
     - 4,463 (router)
     - 28,014 (final)
     - 3,959 (final)
     - `R16 and R17 <route_signoff.rst>`_
   * - R17
     - 094a54b (placement, tree), 940817e (global route)
     - itc_top
     - clock tree with hold, global route, repair stopped (views of R14)
     - -371.3 / -371.3 (tree, estimated)
     - -1,511.3
     - -29.3 (slow, tree)
     - 678 gcells (15 iterations)
     - not run
     - 48,215 (placed)
     - not measured
     - `R16 and R17 <route_signoff.rst>`_
   * - R18
     - 1be3a00 (placement, tree), e624a0f (global route), 7df6b30 (detailed route, ECO)
     - itc_top
     - detailed route (first pass only) and ECO, views of R16; final stage lost with the machine
     - -177.0 after ECO, -268.3 before (extracted)
     - -22,306 after ECO
     - -155.4 (fast, extracted)
     - 470 gcells after repair
     - 36,591 router markers
     - 48,580 (placed)
     - not measured
     - `R18 <top_route_signoff.rst>`_
   * - R19
     - 7df6b30 (make, up to GDS and views), de37ad1 (make signoff)
     - itc_bank
     - rebuilt from the RTL to GDS and views, sign-off run
     - -108.4 / -108.4 (extracted)
     - -137.5 / -244.2
     - +5.4 (fast, extracted)
     - 328 gcells after repair
     - 4,463 router markers
     - 19,729 (sign-off count)
     - not measured
     - `R19 <rebuild_signoff.rst>`_
   * - R19
     - 3e58750 (make, from the floorplan to GDS)
     - itc_top
     - rebuilt on the R19 bank, routed (first pass only), ECO, fill, GDS, sign-off run
     - -177.0 after ECO, -268.3 before (extracted)
     - -22,306 after ECO
     - -181.2 (slow), -155.4 (fast, extracted)
     - 470 gcells after repair
     - 36,591 router markers
     - 60,972 (final)
     - 9,390 (sign-off count)
     - `R19 top <top_layers.rst>`_
   * - R20
     - 60f9ec1
     - itc_top
     - global route with resistance-aware layer assignment; detailed route killed for memory
     - -238.4 after repair (global routes)
     - -28,782
     - -96.6 (slow), -86.0 (fast, global routes)
     - 445 gcells after repair
     - not run
     - not measured
     - not measured
     - `R20 <top_layers.rst>`_
   * - R21
     - afcc5c9 (make)
     - itc_bank
     - rebuilt from the RTL on a new machine to GDS and views, sign-off run
     - -108.4 / -108.4 (extracted)
     - -137.5 / -244.2
     - +5.4 (fast, extracted)
     - 328 gcells after repair
     - 4,463 router markers
     - 19,729 (sign-off count)
     - 3,959 (sign-off count)
     - `R21 <scan_order.rst>`_
   * - R21
     - a039622 (make, scan order by clock leaf)
     - itc_top
     - rebuilt on the R21 bank, routed (first pass only), ECO, fill, GDS, own checks
     - -190.6 after ECO, -292.7 before (extracted)
     - -7,858 after ECO
     - -147.8 (slow), -122.6 (fast, extracted)
     - 637 gcells after repair
     - 38,115 router markers
     - 54,162 (final)
     - 8,693 (final)
     - `R21 <scan_order.rst>`_
   * - R22
     - 8053e9e, d72269f (make, from the grid stage)
     - itc_top
     - grid with the rail above the south banks fed and M7 pairs at 5.4 um, a buffer at each switching port; on R21's bank; routed (first pass only), ECO, fill, GDS, sign-off run (SIGNOFF FAIL, 20 pass) and own checks
     - -95.5 after ECO, -261.6 before (extracted; R21 -190.6); sign-off -95.0; tree stage -33.0; -264.5 on global routes after repair
     - -1,558 after ECO (R21 -7,858)
     - -110.8 (slow), -81.4 (fast, extracted; R21 -147.8, -122.6); tree stage +10.2 and +10.0 with 10,343 hold cells
     - 362 gcells after 15 iterations (R21 522), 451 after repair (R21 637), most of it within 30 um of the inner corner or inside the notch
     - 38,194 router markers
     - 60,750 (final)
     - 9,369 (sign-off count)
     - `R22 <top_signoff_r22.rst>`_, `grid <ir_grid.rst>`_
   * - R23
     - e3573c3 (make signoff, clean checkout)
     - both
     - both levels from the RTL to GDS and views, both sign-off runs and every own check in one call of 6 h 25 min; the same to the last digit as R21's bank and R22's top
     - bank -107.6, top -95.0 (sign-off)
     - as R21 and R22
     - bank met, top -110.8 (slow), -80.9 (fast, sign-off)
     - bank 328, top 451 gcells after repair
     - bank 4,463, top 38,194 router markers
     - as R21 and R22
     - as R21 and R22
     - `R23 <top_signoff_r22.rst>`_
   * - B1
     - 9685791
     - itc_bank
     - global routing with repair, logic of one data channel in its region, shared fill pins over one channel
     - -39.6 / -39.6
     - -1,926
     - -31.0 (fast)
     - 0 before and after repair
     - not routed in detail
     - as R21
     - as R21
     - `bank band <bank_band.rst>`_
   * - B3
     - 9e89c74
     - itc_bank
     - B1's flow, detailed routing left to run to its end, stopped in its tenth iteration at a stall
     - -39.6 / -39.6 (global routing)
     - -1,926
     - -31.0 (fast, global routing)
     - 0
     - 3,605 router markers after 10 iterations, all on M4, V4 and M5
     - as R21
     - as R21
     - `bank band <bank_band.rst>`_
   * - R24
     - b7ec5f4, ECO of a4dbb85
     - itc_top
     - from synthesis on R21's bank views: grid on the bank centre lines, rsp_ready off the gate enables, hold ECO
     - -246.0 / -246.0 (after the SLVT swap, extracted)
     - -68,728
     - -93.7 (slow), -89.2 (fast), after the swap and before the ECO's hold buffers
     - 1,237 first, 1,405 after repair
     - 42,466 router markers after the first pass
     - 52,552 (placed)
     - 100,255 (global routing)
     - `R24 <top_r24.rst>`_, `clock tree <top_clock.rst>`_
   * - C0 to C6
     - d7c2960
     - itc_top
     - clock tree trials on R24's placement, judged on global routes; C6 is the committed bank trunk run through the tree and hold stages
     - -272.9 (C6, global routes)
     - -78,300 (C6)
     - -81.5 (C6, slow, before hold repair); 10,183 hold cells after
     - not counted
     - not routed in detail
     - as R24
     - 99,715 (C6 after hold repair)
     - `clock tree <top_clock.rst>`_
   * - P1
     - 1863ab5 with a trial place.tcl
     - itc_top
     - exclusive regions for each port's E6 registers; global placement diverged twice (GPL-0305, GPL-0307), not in the flow
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 52,552 (netlist of R24)
     - not reached
     - `R24 <top_r24.rst>`_
   * - R25
     - a66a060 to global routing, detailed routing with DRT_END_ITER=10, ECO of 8b76bb9
     - itc_top
     - from synthesis on B3's bank views: result fields gathered along the bank row, E6 set beside the pins before placement
     - -219.3 / -219.3 (extracted, before the ECO); -259.2 at global routing
     - -34,203 (extracted, before the ECO)
     - -37.8 (slow), -29.2 (fast), extracted before the ECO
     - 0 first, 0 after repair
     - 1 router marker after 7 iterations; 235 after the ECO's routing (final database: setup -125.9, hold -1.8 / -2.0)
     - 50,217 (placed)
     - 98,011 (placement, design area)
     - `R25 <top_r25.rst>`_
   * - B4
     - 1594c19 to routing, ECO of 18ab517
     - itc_bank
     - rebuilt by make with the bank band fix of B1; the ECO extracts in its own session, then SLVT swap, setup repair, hold buffers
     - -0.2 / -0.2 (extracted); sign-off output setup -1.3
     - -0.2
     - -1.6 (fast); sign-off -1.0
     - 0
     - 3,732 router markers after 4 iterations and the ECO, 3,705 at the tag ways' pins
     - as B1
     - 3,820 (sign-off)
     - `R25 <top_r25.rst>`_
   * - B7
     - 31c22d6
     - itc_bank
     - B4's routed bank, the ECO with setup repair by sizing, buffering and cloning, 5 ps setup and 3 ps hold margin
     - -1.4 / -1.4 (extracted)
     - -2.8
     - -1.5 (fast)
     - 0
     - 3,776 router markers
     - as B1
     - not counted
     - `R25 <top_r25.rst>`_
   * - B5, B6
     - dbb8d43 and a variant of it
     - itc_bank
     - B4's routed bank, the ECO with electrical repair (B5) or with sizing only (B6)
     - -66.2 (B5), -73.5 (B6), extracted
     - -634 (B5), -838 (B6)
     - -1.5 (B5), -1.6 (B6), fast
     - 0
     - 3,739 (B5), 3,776 (B6)
     - as B1
     - not counted
     - `R25 <top_r25.rst>`_
   * - B8
     - 5f868a2 with trial changes, not committed: the ways 6.48 um apart, input buffers at the pins, 20% slew margin at global routing, gate moves at the tree stage
     - itc_bank
     - trial from the floorplan; stopped at global routing on a legalizer error (DPL-0036)
     - -317.5 before repair, -335.2 after (global routing)
     - not reached
     - not reached
     - 0
     - not reached
     - not counted
     - not counted
     - `B8 and B9 <bank_b9.rst>`_
   * - B9
     - c2b991f (its stages' checksums match), the ECO tried three ways before the committed one
     - itc_bank
     - from the floorplan: tag ways on the M4 tracks, input port buffers; ECO with setup repair falling back to no buffering
     - -14.4 / -15.1 (extracted, final); sign-off -14.7 setup, -5.8 output setup
     - -42.3
     - +4.6 (slow), +3.1 (fast); sign-off met
     - 0 first, 1 after repair
     - 2 router markers after 10 iterations; 615 after the ECO's routing; sign-off: 1 routing item, drc and lvs clean
     - 19,729 (sign-off)
     - 3,878.1 (sign-off)
     - `B8 and B9 <bank_b9.rst>`_
   * - R25, sign-off
     - as R25
     - itc_top
     - ``signoff run`` on R25's final database and B3's bank views
     - sign-off -123.7 / -123.7
     - -324.1 on 9 endpoints
     - -1.5 (FF); shift -6.5 (FF)
     - as R25
     - 61,731 fresh routing items (mostly dropped patches), drc 60,670
     - 62,218 (placed, sign-off)
     - 9,395.2 (sign-off)
     - `R25's sign-off <top_signoff_r25.rst>`_
   * - R26
     - R25's routed database, ECO and final stages of 6c682d8's ECO script
     - itc_top
     - ECO keeping the router's patches, setup repair without buffering where buffering stopped, no electrical repair
     - -9.9 / -9.9 (extracted, final); sign-off -10.4
     - -65.6
     - -1.2 (slow), -1.4 (fast); sign-off -1.7 (fast), shift -6.6
     - as R25
     - 1 router marker after the ECO; sign-off: 1 routing item, drc 10,358, 4 shorts
     - 62,218 (placed, sign-off of R25)
     - 9,386.3 (sign-off)
     - `R26 <top_r26.rst>`_
   * - B10
     - 6c682d8 with trial changes (branch b10trial, not merged): ways 6.24 um apart, clock-gate moves at the tree stage
     - itc_bank
     - trial from the floorplan; the final stage stopped on DPL-0033 (a repair buffer outside its region)
     - -167.3 / -167.3 (extracted, after the ECO); -257.3 at global routing
     - -442.4
     - +5.9 (slow), +1.3 (fast)
     - not counted
     - 0 router markers after 10 iterations; 325 after the ECO's routing
     - not counted
     - not counted
     - `B8 and B9 <bank_b9.rst>`_
   * - B11
     - 7210b72
     - itc_bank
     - RTL to views: victim fix, 16 pending entries, ways 6.24 um apart, overflow gate on; outline 183.87 x 122.58 um at 53%
     - -0.1 / -0.1 (extracted, final); -45.3 at global routing; sign-off -0.7 output setup
     - -0.1
     - +15.1 (slow), +0.5 (fast); sign-off met
     - 0 before and after repair
     - 14 router markers after 10 iterations, 0 after the ECO's routing; sign-off: routing, drc and lvs clean; die area 22,539 um2 over the goal
     - 21,953 (synthesis)
     - 4,026.2 (sign-off)
     - `B11 to B14 <bank_b14.rst>`_
   * - B12
     - 4b5aab3
     - itc_bank
     - outline held to 22,400 um2 (53.71%), clock clusters of 20 um, 20% slew margin at global routing; stopped at global routing
     - -194.6 at global routing after repair
     - not counted
     - -180.0 (fast) before repair
     - 0 first
     - not reached
     - not counted
     - not counted
     - `B11 to B14 <bank_b14.rst>`_
   * - B13
     - bf104e5, from B12's tree; stopped at global routing
     - itc_bank
     - clock clusters of 20 um, no slew margin
     - -405.8 at global routing after repair
     - not counted
     - not counted
     - 0 first
     - not reached
     - not counted
     - not counted
     - `B11 to B14 <bank_b14.rst>`_
   * - B14
     - 5b63454
     - itc_bank
     - outline held to 22,400 um2 (53.71%), nothing else new; the overflow gate stopped global routing (112 gcells after repair); run on with ``ALLOW_OVERFLOW=1``
     - -328.6 / -318.7 extracted after detailed routing, -218.9 after the ECO's SLVT swaps; the ECO's setup repair crashed (segmentation fault in buffer removal); -473.6 at global routing
     - -10,876.8 (extracted)
     - +20.8 (slow), 0.0 (fast), extracted
     - 0 first, 112 after repair
     - 0 router markers after 9 iterations
     - not counted
     - not counted
     - `B11 to B14 <bank_b14.rst>`_
   * - B15
     - 63d524f, from B14's placement
     - itc_bank
     - RTL to views: result and descriptor gates cloned per data channel, a fifth of each layer kept from the global router, 20% slew margin at global routing
     - -12.6 / -12.6 (extracted, final); -36.1 at global routing after repair (-86.8 before); sign-off -12.0
     - -14.6
     - +19.0 (slow), +2.9 (fast); sign-off met
     - 0 before and after repair
     - 6 router markers after 10 iterations, 4 after the ECO's routing (one net's short at an SRAM pin); sign-off: drc clean, lvs 1 short
     - 20,558 (sign-off size)
     - not counted
     - `B15 to B18 <bank_b18.rst>`_
   * - B16
     - 81cca75, B15's routed database
     - itc_bank
     - ECO again with a 20 ps setup margin and the markers' nets routed again in detail
     - -15.0 / -15.0 (extracted, final)
     - -17.4
     - +19.2 (slow), +2.4 (fast)
     - as B15
     - 4 after the ECO's routing (the same short)
     - not counted
     - not counted
     - `B15 to B18 <bank_b18.rst>`_
   * - B17
     - d1da4bf from B15's tree, ECO at ea135ef; stopped in the ECO's routing
     - itc_bank
     - repair at global routing also buffers nets over 100 um; the ECO clones no gate
     - -228.1 extracted before the ECO, -159.8 after its SLVT swaps; -263.1 at global routing after repair
     - -2,798.5 (extracted)
     - +10.1 (slow), -9.0 (fast), extracted
     - 0 before and after repair
     - 34 router markers after 10 iterations; 48 in the ECO's third iteration
     - not counted
     - not counted
     - `B15 to B18 <bank_b18.rst>`_
   * - R27
     - 4b5aab3 to 5b63454 (what changed between acts only on the bank or on a legalizer failure)
     - itc_top
     - from the RTL, with the 12-entry bank's placement views (the same abstract as the 16-entry bank's); routed; four ECO starts on B15's routed views, none finished
     - -57.6 / -57.6 after the tree and hold repair; -167.1 at global routing; -317.6 extracted on B15's views, -174.0 after the ECO's bank pin aim
     - -7,346.2 at global routing
     - +4.3 (slow), +1.1 (fast) after hold repair; -33.8 (slow), -27.4 (fast) at global routing; -307.0 (slow) extracted on B15's views, -69.0 after the pin aim; 10,207 hold cells
     - 0 before and after repair
     - 29,591 after the router's first pass, 1 marker at the router's end (85 min); the ECO's routing did not finish
     - not counted
     - not counted
     - `R27 <top_r27.rst>`_
   * - B19
     - 6af053f
     - itc_bank
     - RTL to the ECO on a new machine, B15's settings; the committed ECO's first run
     - -4.7 / -4.7 (extracted, after the ECO); -36.1 at global routing after repair, as B15
     - -8.2
     - +20.7 (slow), 0.0 (fast) after the ECO
     - 0 before and after repair
     - 6 router markers after 10 iterations, 4 after the ECO's routing (the short at root SRAM 0's pin)
     - not counted
     - not counted
     - `B19 to B22 <bank_b22.rst>`_
   * - B20, B21
     - eb81a1c's grid (B20) and a 5.4 um grid with the tag pair (B21), on B19's tree
     - itc_bank
     - global routing trials of the supply grid and the router's reserve
     - -273.1 (B20), -330.9 (B21) after repair; -174.4 and -299.1 in B20's further trials
     - as in the record
     - as in the record
     - 0 before and after repair
     - not run
     - not counted
     - not counted
     - `B19 to B22 <bank_b22.rst>`_
   * - B22
     - eb81a1c to fd27370 (routing at eb81a1c, the swaps-only ECO at fd27370)
     - itc_bank
     - RTL to views: M5 straps every 3.6 um with a pair over the tag column, a tenth of M3 and M5 kept from the global router, ECO with SLVT swaps only
     - -28.0 / -28.0 (extracted, final); -33.0 at global routing after repair (-87.7 before); -61.3 extracted before the ECO
     - -35.6
     - +10.8 (slow), -5.5 (fast), final
     - 0 before and after repair
     - 122 router markers after 10 iterations (17,130 after the first pass); sign-off drc 2 items, lvs 19 shorts
     - 20,558 (sign-off size)
     - 4,059 (sign-off)
     - `B19 to B22 <bank_b22.rst>`_
   * - B23
     - 4cb453c, B22's routed database
     - itc_bank
     - the full ECO with the swaps outside incremental routing; stopped in its router's sixth iteration
     - -28.0 / -28.0 after the swaps (extracted, as B22)
     - -35.6
     - -5.5 (fast) before repair
     - as B22
     - 2,825 after the ECO router's first pass, 2,187 after six iterations
     - not counted
     - not counted
     - `B19 to B22 <bank_b22.rst>`_
   * - B24
     - 1d085a2 (routing), ECO with swaps alone (``ECO_REPAIR=0``, the bank's setting from 97e18b8)
     - itc_bank
     - B22's global route, detailed routing to 30 iterations, ECO of SLVT swaps alone; B24's full ECO stopped
     - -28.0 / -28.0 (extracted, final); -33.0 at global routing after repair
     - -35.6
     - +10.8 (slow), -5.5 (fast), final
     - 0 before and after repair
     - 2 router markers after 30 iterations (B22: 122 after 10); the full ECO's router stalled at 1,986; a round on the 2 marked nets ended at 110
     - as B22
     - as B22
     - `B24 <bank_b24.rst>`_
   * - B25
     - eabc783 up to the ECO, 75688c8 for the ECO and later stages
     - itc_bank
     - B24 rebuilt from an empty build folder; the ECO takes out the two VDD via stacks that the router's shorts touch
     - -28.0 / -28.0 (extracted, final), as B24
     - -35.6
     - +10.8 (slow), -5.5 (fast), final
     - 0 before and after repair
     - 2 router markers after 30 iterations, as B24; 0 after the two stacks were taken out; sign-off: routing, lvs and drc clean
     - as B22
     - as B22
     - `B25 <bank_b25.rst>`_
   * - R28
     - 6af053f to the tree views and routing, d738e6c for the ECO on B22's routed views
     - itc_top
     - from the RTL on the views of B22's tree stage (B20's tree, the same database); routed; ECO on B22's routed views
     - -58.8 / -58.8 after the tree and hold repair; -168.2 at global routing; -129.1 extracted on B22's views before the ECO
     - -1,136.6 after the tree; -18,478.8 at global routing
     - +18.0 (slow), +3.0 (fast) after hold repair; -13.0 (slow), -21.0 (fast) at global routing; -52.2 (slow), -41.4 (fast) extracted before the ECO; 9,971 hold cells after the tree
     - 0 before and after repair
     - 29,174 after the router's first pass, 0 markers after 6 iterations (87 min); the ECO's router 1,216 after its first pass, 183 after ten iterations and after two rounds on the marked nets; setup -65.8, hold -6.4 (slow) and -1.2 (fast) extracted after the ECO and in the final report, shift hold -12.1 (slow); sign-off on B22: SIGNOFF FAIL, 21 checks pass, setup -66.0, hold -5.6 (slow), -2.1 (fast); its sign-off on B24 was cut off
     - not counted
     - not counted
     - `R28 <top_r28.rst>`_
   * - R29
     - 75688c8
     - itc_top
     - by make on B25's routed views; routed, ECO not run
     - -12.1 / -12.1 after the tree and hold repair; -252.3 at global routing
     - -32.1 after the tree; -39,917.9 at global routing
     - +18.8 (slow), +5.3 (fast) after hold repair; -23.4 (slow), -22.5 (fast) at global routing; 10,683 hold cells
     - 0 before and after repair
     - 29,915 after the router's first pass, 1 marker after 10 iterations (124.5 min); the ECO was stopped at the hand-in
     - not counted
     - not counted
     - `R29 <top_r29.rst>`_
