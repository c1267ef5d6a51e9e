Scan stitching and shift simulation
===================================

We stitched the chains of both levels in the scan stage, which runs between
global and detailed placement, and then shifted a random pattern through every
chain on the netlist written from the detail-placed database. Both levels were
built from the RTL and flow scripts of commit 9e4ead8. The top was placed
against the bank's abstract and Liberty views in ``build/itc_bank``, which come
from a bank placement whose chain listing is identical to ours.

Chains
------

.. list-table::
   :header-rows: 1

   * - Figure
     - itc_bank
     - itc_top
   * - Flops in chains
     - 4,044
     - 11,571
   * - Chain lengths
     - 506 (4), 505 (4)
     - 1,929 (3), 1,928 (3)
   * - Spread
     - 0.20%
     - 0.05%
   * - Lockup latches
     - 0
     - 1
   * - Synchronizer flops left out
     - 0
     - 10
   * - Registers without scan
     - 0
     - 2
   * - Chain wire, port to port (um)
     - 704 to 1,356
     - 2,472 to 6,381
   * - Cells after detailed placement
     - 20,950
     - 47,562

The scan stage prints the summary line of each level:

::

   [INFO FLW-0014] 8 chains of 506 506 506 506 505 505 505 505 flops, spread 0.20%, 0 lockups, 0 synchronizer flops excluded, 0 registers without scan.
   [INFO FLW-0014] 6 chains of 1929 1929 1929 1928 1928 1928 flops, spread 0.05%, 1 lockups, 10 synchronizer flops excluded, 2 registers without scan.

The bank has one clock branch, so it needs no lockup latch. At the top, the 97
flops of the AHB front end are clocked through ``u_hclk_mux`` and form one
segment at the scan_out end of chain 0. The chain passes into them from
``u_miss_seq.u_root_queue.entry[19][2]`` through ``scan_lockup_0_0``, a DLLx1 on
the rt_clk flop's clock. The segment ends on ``scan_out[0]``, so it needs no
second latch. Chains 0 and 5 carry about twice the wire of the others. Chain
0 makes the detour to the front end, and we have not looked into chain 5.

Both stages of the two synchronizers in the register port
(``u_regs.u_front.u_sync``, 3 bits, and ``u_regs.u_file.u_sync``, 2 bits) are
left out, and their SI stays on the tie. The two registers without scan are
``u_reset_sync.first_stage`` and ``g_ingress[0].u_ingress.port_rst_n``. Both
clear asynchronously, and no ASAP7 scan flop has a clear.

The strips of the serpentine ordering are narrower than an even spread of flops
would suggest. On the bank, a strip factor of 2 gave 11,983 um of chain wire
and the chosen 0.2 gave 7,985 um.

Shift simulation
----------------

``scripts/scan_shift.py`` writes the netlist from ``3_place.odb`` and reads
the kit's RVT Verilog models from the platform, where they are installed. The
LVT and SLVT cells are wrapped around their RVT twins. The SRAMs are black
boxes. The bench holds ``test_mode`` and ``scan_en`` at 1 and every other input
at 0, clocks ``rt_clk`` at 100 MHz, and checks that each bit leaves its chain
after exactly the chain's length in shifts, inverted once for each QN on the
way. Before the simulation, a trace of the netlist must find the flops and
latches of the listing in the listed order and every scan flop in a chain or in
the list of synchronizers.

The top's run includes the placed netlist of the bank four times, from the
database that the bank views came from. It checks that bank b's chain k enters
at ``scan_in[8b+k+6]`` and leaves at ``scan_out[8b+k+6]`` through buffers or
inverters only, and then shifts all 38 chains together.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Shift cycles
     - Bits checked per chain
     - Mismatches
     - Wall time
   * - itc_bank
     - 8
     - 1,028
     - 521 or 522
     - 0
     - 18 s
   * - itc_top with four banks
     - 38
     - 3,874
     - 1,944 or 1,945 (top), 521 or 522 (banks)
     - 0
     - 825 s

Flop and latch outputs have 10 ps of delay in the wrappers. Without it, the
zero-delay clock path through a clock gate lets a gated flop see its neighbour's
new value in the same edge. A run of the bank without the delay failed all 8
chains with about 250 mismatches each.

Each ``make scan_sim`` also runs the small cases in tests/cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Trace
     - Simulation
     - Verdict
   * - ``scan_small.v`` with its listing
     - pass
     - pass
     - pass, as required
   * - two flops of chain 0 listed in the wrong order
     - element 0 differs
     - pass
     - fail, as required
   * - the two chains' listings swapped
     - element 0 differs in both
     - 11 and 12 mismatches
     - fail, as required
   * - ``scan_bad_si.v``, one SI left open
     - chain 0 ends after 1 cell
     - 19 mismatches (X)
     - fail, as required

A wrong order within a chain keeps the length and parity, so only the trace can
see it.

The first shift run of the top on this database failed its trace, although
every chain shifted clean:

::

   trace: chain 0: ends on net _11316_ after 14 cells, not on scan_out[0]
   trace: chain 3: ends on net _11039_ after 963 cells, not on scan_out[3]
   trace: chain 5: ends on net _01676_ after 964 cells, not on scan_out[5]

Timing repair at the top had rebuffered three scan flops' QN nets, so that the
next SI sat behind a buffer (``rebuffer31624`` after
``u_regs.acknowledge$_SDFF_PN0_`` in chain 0). The trace now passes through
buffers and inverters and adds each inverter to the chain's parity. The run
in the table above is the one after that change.

CI check
--------

``ci-bank`` now builds ``3_2_scan.odb`` and runs the floorplan check on it, so
the check's scan item traces the stitched chains in the database. Then
``scripts/check_scan.py`` holds the chain listing to 8 chains within 5%, with
no synchronizer stage in a chain. A listing with one chain 10% short and one
with 7 chains both fail. The scan stage takes 5 s and the checks about 10 s.

::

   PASS scan_chains: 8 chains of 506 506 506 506 505 505 505 505 flops (4044 scan flops), 0 not ending on scan_out, spread 0.2%
   PASS scan_balance: lengths 505 to 506, spread 0.20%, limit 5%
   the scan check fails tests/cases/scan_bad_balance_chains.txt, as it must: FAIL scan_balance: lengths 18 to 20, spread 10.00%, limit 5%
   the scan check fails tests/cases/scan_bad_count_chains.txt, as it must: FAIL scan_count: 7 chains, 8 wanted

The same script passes the top's listing with a count of 6.

Sign-off
--------

The ``[[inserted]]`` entries now say that the chains are stitched in the layout
and hold ``scan_en`` and the clock gates' SE pins low. At the top they name only
scan bits 5 to 0, because bits 37 to 6 pass to the banks as in the RTL. The
top lists ``scan_lockup_*`` as an allowed latch, and the bank lists its unread
``test_mode``.

The early runs on both placed databases gave SIGNOFF PARTIAL with lock,
placement (taps), sdc, constrained and exceptions passed (29,519 timed
endpoints in the bank, 81,537 at the top). We also ran the structure check with
each placed database standing in for the final one, through a link named
``6_final.odb`` in the run's build folder that was removed afterwards. The bank
passed. At the top the
latch item passed with the lockup listed, and the check failed on 6 constant
outputs (``l2_req_addr``) and 6 unread inputs (``ahb_haddr``, ``ahb_hsize``),
which have nothing to do with scan and are left open here.

Not checked
-----------

* Shift timing. The databases have no clock tree and no hold repair, so the
  scan paths and the lockup latch are not timed yet.
* The final netlist. The trace passes through buffers and inverters that hold
  repair may add, but it has not been run after the clock tree.
* Capture, and the equivalence and gate-level checks that use the
  ``[[inserted]]`` holds. They need the final database.

Commands
--------

::

   make place LEVEL=itc_bank BUILD_DIR=build/scan_dev/itc_bank NUM_THREADS=4
   make scan_sim LEVEL=itc_bank BUILD_DIR=build/scan_dev/itc_bank
   make ci-bank LEVEL=itc_bank BUILD_DIR=build/scan_dev/itc_bank NUM_THREADS=4
   make place LEVEL=itc_top BUILD_DIR=build/scan_dev/itc_top BLOCK_DIR=build NUM_THREADS=4
   make scan_sim LEVEL=itc_top BUILD_DIR=build/scan_dev/itc_top BLOCK_DIR=build
   signoff run signoff/itc_bank.toml --early build/scan_dev/itc_bank/3_place.odb --out build/signoff/scan_bank_early -j 4
   signoff run signoff/itc_top.toml --early build/scan_dev/itc_top/3_place_signoff.odb --out build/signoff/scan_top_early -j 4
   signoff run signoff/itc_bank.toml --only structure -D build_dir=build/scan_dev/itc_bank --out build/signoff/scan_bank_structure -j 4
   signoff run signoff/itc_top.toml --only structure -D build_dir=build/scan_dev/itc_top --out build/signoff/scan_top_structure -j 4

The top's early run read a copy of its ``3_place.odb`` so that a rebuild could
not change it under the run.
