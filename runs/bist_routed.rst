BIST on the routed netlists
===========================

The cache holds 42 SRAM macros, each behind a collar on the broadcast bus of a
March C- engine: two ``fakeregfile_64x64`` predictor macros at the top, and in
each of the four banks four ``fakeram7_64x28`` tag macros, five
``fakeram_256x128`` (three transform, two root) and one ``fakeram_256x64``
record macro. We ran the bench's BIST test on the final netlists of both
levels, R22's routed top with R21's routed bank inside it four times, both
taken from the R23 rebuild of those databases (its build folder written R23 below):

::

   make gate_bist NUM_THREADS=2 GATE_DIR=build/gate_bist \
     GATE_TOP=R23/itc_top/6_final.v \
     GATE_BANK=R23/itc_bank/6_final.v

Every run passed or failed as it must. BIST passes all 42 macros in 5,189
cycles of the specification's 20,000, and finds one stuck cell in one macro of
each kind, reporting that macro's fail bit alone.

Simulation
----------

The netlists are simulated by Verilator 5.046, two-state, with the bench of
``tb/``. The kit cells come from their typical Liberty through Yosys, except
the clock gate and the flop with asynchronous set and reset, which have their
own models in ``scripts/gate_bist.py``. The SRAMs are the cycle models in
``rtl/macros``. The bench's fault model ``tb/itc_sram_fault.sv`` is bound into
every SRAM model and stays idle unless a stuck cell is named on the command
line, so the passing runs and the stuck-cell runs use one binary.

The simulation is zero-delay. No SDF is read, the cell models carry neither
delays nor timing checks, and the SRAM models are cycle models. It shows that
the routed netlists run the BIST sequence correctly from arbitrary start states,
and nothing about timing. The at-speed claim rests on STA alone (see Timing in
bist mode).

Start and result over AHB-Lite
------------------------------

``test=bist`` starts BIST under lookup traffic on both ports and reads the result
over AHB-Lite, as software would. The bench waits for the ``bist_done`` pin and
then reads the registers.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
   * - before the run
     - read BIST_STATUS (0x014)
     - 0x0
   * - start
     - write BIST_CTRL (0x010)
     - 0x1
   * - 4 cycles later
     - read BIST_STATUS, read BIST_CTRL
     - 0x4 (running), 0x1
   * - 1,000 cycles later
     - write BIST_CTRL, ignored while running
     - 0x1
   * - 100 cycles after ``bist_done`` rose
     - read BIST_STATUS
     - 0x1 (done, no fail)
   * -
     - read BIST_FAIL_LO (0x018), BIST_FAIL_HI (0x01C)
     - 0x0, 0x0
   * -
     - read BIST_CYCLES (0x020)
     - 5,189

The test then checks lookups after the run, a second run without a reset, and a
run ended by ``rt_rst_n``, all of which passed.

Passing runs
------------

.. list-table::
   :header-rows: 1

   * - Start
     - ``bist_done`` after the write (cycles)
     - BIST_CYCLES
     - Result
   * - seed 1, every flop, latch and SRAM word random
     - 5,287
     - 5,189
     - BENCH PASS
   * - seed 2
     - 5,285
     - 5,189
     - BENCH PASS
   * - seed 3
     - 5,264
     - 5,189
     - BENCH PASS
   * - every flop, latch and SRAM word at 1
     - 5,287
     - 5,189
     - BENCH PASS

BIST_CYCLES counts from the engines' start to the end of the tag sweep, so it is
the same from every start. The time from the write to ``bist_done`` adds the
drain of the traffic in flight, which varies with the start state. Both stay
below 20,000 rt_clk cycles, BIST_CYCLES at 26% of it.

::

   netlists: itc_top 60756 instances, itc_bank 28024 instances, 42 SRAM macros
   models: 130 kit cells from Liberty, 2 from own models
   build: 687 s
   run seed1: 3 s, seed 1, every flop, latch and SRAM word random: bist_done rose 5287 cycles after the BIST_CTRL write, BIST_RESULT BIST_STATUS 00000001 BIST_FAIL_HI 00000000 BIST_FAIL_LO 00000000 bist_done 1 bist_fail 0, BIST_CYCLES 5189, BENCH PASS
   gate_bist PASS: BIST_CYCLES 5189 of 20000, all macros pass

   - Verilator: Walltime 686.967 s (elab=7.822, cvt=131.691, bld=540.502); cpu 150.856 s on 2 threads; allocated 2135.664 MB
   - Verilator: $finish at 15us; walltime 2.774 s; speed 5.489 us/s

Failing runs
------------

Each failing run puts one stuck cell into one macro, in the middle of its
address range, and runs the same ``test=bist`` from seed 1. The cells are listed
in ``tests/cases/gate_bist_stuck_cells.txt`` by their path below ``itc_top``,
address, bit and stuck value. The script passes them to the fault model as
plusargs (``+stuck_macro``, ``+stuck_address``, ``+stuck_bit``,
``+stuck_value``), which forces the cell at every falling clock edge from the
start of the simulation, so a write cannot clear it before the next read. This is
a testbench-side change to the simulation models only. The design's RTL, the
SRAM models in ``rtl/macros`` and the netlists are unchanged, and without the
plusargs the fault model does nothing.

.. list-table::
   :header-rows: 1

   * - Macro kind
     - Instance
     - Cell (address, bit, value)
     - Fail bit
     - BIST_STATUS
     - BIST_FAIL_HI, BIST_FAIL_LO
     - ``bist_fail``
   * - fakeram7_64x28
     - ``u_bank1.u_tags.g_way[1].u_sram.u_macro``
     - 32, 13, 1
     - 11
     - 0x3
     - 0x000, 0x00000800
     - 1
   * - fakeram_256x128
     - ``u_bank2.u_data.g_transform[1].u_sram.u_macro``
     - 128, 77, 0
     - 25
     - 0x3
     - 0x000, 0x02000000
     - 1
   * - fakeram_256x64
     - ``u_bank3.u_data.u_record.u_macro``
     - 128, 40, 1
     - 39
     - 0x3
     - 0x080, 0x00000000
     - 1
   * - fakeregfile_64x64
     - ``u_pred.g_macro[1].u_sram.u_macro``
     - 32, 50, 0
     - 41
     - 0x3
     - 0x200, 0x00000000
     - 1

In each run BIST took 5,189 cycles, ``bist_done`` rose 5,287 cycles after the
write, and exactly the stuck macro's bit was set. The bench ends with 6 errors,
all of them on the BIST results of the first and second runs. None came from
the traffic before the run.

::

   STUCK_CELL itc_tb.dut.u_bank1.u_tags.g_way[1].u_sram.u_macro.u_fault fail bit 11 address 32 bit 13 stuck at 1
   bist_done rose 5287 cycles after the BIST_CTRL write
   BIST_RESULT BIST_STATUS 00000003 BIST_FAIL_HI 00000000 BIST_FAIL_LO 00000800 bist_done 1 bist_fail 1
   ERROR cycle 6365: register 014 reads 00000003, expected 00000001
   ERROR cycle 6365: BIST_FAIL reads 00000000_00000800, expected 0
   BIST_CYCLES 5189

``make gate_bist_bad`` requires, for each cell, that one SRAM model took it,
that BIST_STATUS reads done and fail, that ``bist_fail`` is high, and that the
fail bits are that macro's alone. The same cells on the netlists whose tag way 2
write enable is tied low must fail this check. There BIST also reports the four
tied macros (BIST_FAIL 0x001, 0x00401804 for the first cell), and the target
fails if the check passes:

::

   the gate BIST reports each cell of tests/cases/gate_bist_stuck_cells.txt, its macro alone, as it must
   the stuck-cell check fails beside tests/cases/gate_bist_tied_we.txt, as it must: fail bits 2, 12, 22, 32 are set besides 11

The tied write enable alone fails all four starts with fail bits 2, 12, 22 and
32, as before.

SDF
---

We looked at what a timed simulation would take and did not run one.

* OpenROAD writes SDF from the final database after ``read_spef``. On the
  bank's ``6_final.odb`` with its SPEF, the slow Liberty and the bist
  constraints, ``write_sdf`` wrote 26.3 MB in 23 s (0.8 GB). It holds
  INTERCONNECT and IOPATH delays and the setup and hold checks of the flops and
  macros. The quick script reported a WNS of -330.5 ps against sign-off's
  -107.6 ps, so it must read the corner exactly as sign-off does before its
  delays can be trusted. One SDF per level and corner is needed, the top's with
  the bank as a Liberty cell and the bank's annotated under each ``u_bankN``.
* Verilator ignores ``$sdf_annotate`` and specify blocks (SPECIFYIGN). Icarus 13
  accepts specify blocks with ``-gspecify`` but warns "Timing checks are not
  supported" on each ``$setuphold``. Neither installed simulator would flag a
  setup or hold miss.
* The kit's Verilog models with specify blocks are for RVT only, so the LVT and
  SLVT cells would need wrappers. The SRAM models would need specify blocks and
  checks, whose values could only come from the typical SRAM views.

Timing in bist mode
-------------------

The at-speed claim is covered by sign-off's slack check in bist mode, which
times both levels at 1 GHz with scan and test mode off and ``bist_active`` held
high, so that the broadcast paths from the engines into the macros are timed
(``constraints/itc_top_bist.sdc``, ``constraints/itc_bank_bist.sdc``). We quote
the reports of R22's top and R21's bank. Both were made on the databases we
simulated.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Setup WNS (ps)
     - Setup misses
     - Hold WNS (ps)
   * - itc_top (R22)
     - SS
     - -95.0
     - 54 of 25,617 endpoints, -1,549 ps in all
     - -110.8 (607 endpoints)
   * -
     - TT
     - +25.9
     - 0
     - -89.7 (987)
   * -
     - FF
     - +71.9
     - 0
     - -80.9 (1,407)
   * - itc_bank (R21)
     - SS
     - -107.6
     - 6 of 9,546 endpoints, -243 ps in all
     - +23.6
   * -
     - TT
     - +8.5
     - 0
     - +13.9
   * -
     - FF
     - +79.5
     - 0
     - +5.4

Bist mode misses setup at SS on both levels, so BIST at 1 GHz is not closed at
the slow corner. At the top, bist mode reads the same figures as func mode to
the last digit. Its worst paths are functional ones that the bist constraints
still time, from ``lkp0_rsp_ready`` and ``lkp1_rsp_ready`` to the response clock
gates (-95.0 and -91.0 ps) and from the fill data registers into ``u_bank0`` and
``u_bank3``. We did not list all 54 endpoints.

In the bank, bist mode misses on six endpoints and func mode on two, the same
two in both (``rst_n`` to ``res_data[251]``, ``fill_data[177]`` to
``u_data.root_q[177]``). Three of the other four are in the report's five worst
paths. All three are BIST broadcast paths, from the engine's address register
``bist_addr[0]`` through the checkerboard data to the record macro's write data.
The fourth lies beyond the report's five paths.

::

   fail setup/bist/SS -0.1076 ns (at least 0), rst_n to res_data[251]$_SDFF_PN0_/D; 6 of 9546 endpoints miss, by 0.2426 ns in all

                       0.0573    0.0141    1.3158 v u_data.u_record.u_macro/wd_in[55] (fakeram_256x64)
                                          -0.0308   slack (VIOLATED)
                       0.0506    0.0121    1.3121 v u_data.u_record.u_macro/wd_in[61] (fakeram_256x64)
                                          -0.0271   slack (VIOLATED)
                       0.0461    0.0133    1.3096 v u_data.u_record.u_macro/wd_in[59] (fakeram_256x64)
                                          -0.0246   slack (VIOLATED)

The macro's 50 ps setup time on these paths comes from its typical view, which
serves every corner, so these three slacks are estimates. The top's hold misses in bist mode are those of func
mode, led by ``u_bank0/full_pend`` to ``u_sched.full_pend_q[0]``.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - build of the bench on the netlists (2 jobs)
     - 687 s
   * - four passing starts
     - 2 to 3 s each
   * - build with the tied write enable
     - 651 s
   * - four tied starts, four stuck cells, four stuck cells beside the tie
     - 2 to 4 s each
   * - ``make gate_bist`` in all
     - 1,395 s, at most 2.6 GB
   * - ``make gate_bist_bad`` again on the built binaries
     - 29 s

Not checked
-----------

* No timed simulation was run, and no simulation checked setup or hold.
* One stuck-at cell per macro kind was run on the netlists, in one instance of
  each. Coupled cells and the other 38 instances are exercised only on the RTL,
  by ``test=bist_faults``.
* The check's branch for a cell that BIST misses was not seen failing on a
  netlist, because we have no netlist in which BIST misses one. The tied case
  shows only the branch for extra fail bits.
* The STA figures are sign-off's, not rerun here.
