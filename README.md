# Balisaur-ITC

Balisaur-ITC is the instance-transform and bottom-root cache of one GPU ray-tracing
core. For each instance that traversal meets it keeps the 64-bit instance record, the
384-bit inverse transform and the 256-bit compressed bottom-level root node, in four
hardened bank partitions (`itc_bank`, 256 entries each as 64 sets of 4 ways) under one
top (`itc_top`) that holds the two lookup ports' crossbars, the miss sequencer, the
prefetch predictor, the AHB-Lite register port and the test controller. It is built in
ASAP7 for `rt_clk` at 1.0 GHz at SS (0.63 V, 100 C), with 42 SRAMs behind BIST collars,
full scan and an L-shaped outline that wraps the core's box-test unit.

![itc_top after detailed routing, the four banks and the predictor macros in blue, the top's cells in orange, the notch at the upper right (run R29 at 75688c8 on the bank of run B25, drawn by flow/image.py from its routing stage; R28's final database is runs/itc_top_r28_final.png)](runs/itc_top_r29_route.png)

The design is **not signed off**. `make` builds both levels from the RTL. The runs
of record are the bank's B25 and the top's R28, whose sign-off ran on B22's bank.

**RTL.** The bank's victim choice sees the touches of the two operations ahead of a
probe, and its pending table holds 16 misses, so that the return carries 981.1
sectors per 1,000 cycles at T = 28 with every lookup missing at a random bank and set
(942.5 with 12 entries; bench `test=fill_stream`). The bank keeps its outline of
183.06 x 122.04 um (22,341 um2) at 53.71% utilization.

**Bank (run B25).** Its M5 supply straps stand every 3.6 um, with one pair over the
middle of the tag column, where sign-off's drop check feeds the tag ways' current. The
global router keeps a tenth of M3 and M5 and leaves no overflow before or after repair
(setup -33.0 ps at SS after repair). The detailed router runs up to 30 iterations and
leaves 2 markers, M3 shorts of signal wires 4 nm into two VDD via stacks at the middle
data channel's mouth; the ECO takes those two stacks out, since their rails keep five
others each, and the router's check then finds nothing about them. The ECO swaps 746
cells to SLVT and moves no wire: with repair after routing, the ECO's router stalls
at about 2,000 markers at that mouth (runs B23 and B24). B25's sign-off gave SIGNOFF
FAIL with 24 checks passed: routing and lvs failed only on pending rows that had
nothing left to hold (the rows are removed), drc found no item, and slack (setup
-27.9 ps at SS on `rst_n` to a queue entry's clock gate, hold -5.5 ps at FF on
scan-in endpoints, estimated) and electrical (149 slew pins at SS) are open. IR
(0.390% on VDD against the 0.4% share), port skew (32.0 ps) and clock slew (43.5 ps)
pass (record of B25).

**Top (run R28).** The top's floorplan, tree and routing used the views of the bank's
tree stage; global routing left no overflow and detailed routing no marker. Its ECO,
on B22's routed views, took 15 delay buffers out at the bank pins, swapped 2,488
cells to SLVT and added 148 hold buffers; its router's report then names 183 markers,
which the marked-net rounds did not change. B24 and B25 share B22's abstract,
placement and tree, so the top stands on them unchanged; its own checks below ran with
B24's GDS streamed in.
`make` builds the top on the bank's routed views from its floorplan on, so R28's tree
and routing, made on the tree-stage views to start early (the abstract is the same
file), are not what `make` gives.
R28's sign-off ran on B22's bank, whose views its ECO used, and gave SIGNOFF
FAIL with 21 checks passed. Routing, drc and lvs found no item and failed only on
pending rows that had nothing left to hold. Open are setup -66.0 ps at SS on 5
endpoints (an L2 return input through its port buffer and two hold buffers), hold
-5.6 ps at SS, -1.2 ps at TT and -2.1 ps at FF on an L2 return input, shift hold
-12.1 ps at SS, port skew 55.5 ps at SS (24 of 2,273 port registers), clock slew
85.8 ps at TT on 3 pins, 382 slew pins at SS on the L2 input port nets, the drop
(3.578% on VDD and 4.652% on VSS at the predictor's first macro, against the top's
1.6%) and levels (the bank's GDS has no passing sign-off). A sign-off of R28 on B24's
views and GDS was cut off before it ended and has no result, and R28 has had no
sign-off on B25 (record of R28).

**Own checks** on R28 with B24's views and GDS (record of R28): all 38 scan chains
of the top shift without a mismatch in 3,874 cycles; `rt_clk` reaches the registers in
473.2 to 702.4 ps at SS and 306.8 to 591.6 ps at FF over 1,623 buffers, 19.6 ps earlier
than the tree's estimate on average, and `hclk` in 152.9 to 189.4 ps at SS; the
floorplan check passes on the final database (SLVT 3,279 of 61,559 cells, 5.3%);
every stage of the hit path is met at SS and FF (least setup +13.6 ps, E3 to E4 at
SS; least hold +8.0 ps, E2 to E3 at FF). Flat timing misses setup by 86.2 ps at SS
and hold by 10.1 ps at SS and 22.6 ps at FF (154 endpoints, the worst into `u_bank3`,
whose register is clocked 109 ps after the top's), and shift hold by 12.7 ps at SS and
22.6 ps at FF. The IR split fails (bank 0.390%, top 4.652%, sum 5.042% against 2%).
The budget check ran on R28 with B22 only: 207 pin checks over in `func` at SS and 442
at FF, 4,788 pins without a figure in `shift`. On B25 alone: all 8 chains shift,
`rt_clk` 293.8 to 417.2 ps at SS and 165.6 to 250.0 ps at FF over 478 buffers, and the
floorplan check passes (57.67% utilization, SLVT 797 of 29,036 cells, 2.7%).

Every miss stands in `signoff/pending` with its figure, and the run records
(`runs/runs.rst`) give each run's commit and how its figures came.

## Targets and results

Figures come from the run that each row names, and the run table (`runs/runs.rst`) gives each run's commit; rows without a run come from commit 9e4ead8. Timing at placement is
with ideal clocks at SS, and every SRAM path rests on the typical-only SRAM views, so
those figures are estimates. Runs R04 and R09 are recorded under `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups, hits spread over banks | at least 1,990 per 1,000 cycles | 2,000 | bench `test=workload` |
| L2 sectors, every lookup missing, each at a random bank and set, T = 28 | at least 950 per 1,000 cycles | 981.1 (seeds 2 to 4: 977.7, 976.9, 977.6; 942.5 with 12 pending entries) | bench `test=fill_stream` |
| Victim after a hit or allocation one or two slots ahead | the way that the bits name after that touch | 5 of 5 cases (0 of 5 before the fix) | bench `test=replay,victim` |
| Hit latency without contention | at most 7 cycles | exactly 7 on every timed hit | bench, every run, `make bench_targets` |
| BIST on all 42 macros | all pass within 20,000 `rt_clk` cycles | all pass in 5,189 cycles | bench `test=bist` |
| Bank setup at placement, func and bist | WNS no worse than -50 ps | +28.1 ps | R04 |
| Top setup at placement, func and bist | WNS no worse than -50 ps | +2.4 ps, TNS 0 | R09 |
| Bank outline and utilization | 1.5:1 at 53%, die area at most 22,400 um2 | 183.06 x 122.04 um (22,341 um2), 53.71% at the floorplan, held to the die area goal (53% alone gave 22,539 um2 in B11) | B14, `flow/floorplan.tcl` |
| Top outline | L in 578 x 361 um, notch 40% x 45% kept free | passes | R09, `make check_top` |
| Channels between banks | at most 12 um | 11.964 um in the row (R09: 11.958 um by `make check_top`) | R27 floorplan log, R09 |
| Scan chains | 8 per bank, 6 at the top, within 5% | 8 of 553 or 554 (0.18%), 6 of 1,928 or 1,929 (0.05%) | B22, R28 (scan stage logs) |
| Scan shift of the routed bank netlist | every chain shifts without a mismatch | 8 of 8 | B25, `make scan_sim` |
| SLVT share | at most 25% of cells | bank 2.7% final (797 of 29,036), top 5.3% final (3,279 of 61,559) | B25, R28, `scripts/check_floorplan.tcl`, `scripts/check_top_floorplan.tcl` |
| Bank cells | 21,000 planned (corrected from 23,000) | 21,943 at synthesis with 16 pending entries, 20,558 logic cells at sign-off (B11: 21,953; 20,221 with 12 entries in R04) | B22, B11 |
| Top cells | 40,000 planned (corrected from 16,000) | 41,047 at synthesis, 47,562 placed | R09 |
| Mutants caught | at least 85% | main bench alone: bank 27 of 30 (90.0%) and control draw 18 of 20 (90.0%), top 27 of 30 (90.0%) and control draw 18 of 20 (90.0%), the top's two control mutants left proved to change no output; with the fault bench: bank 30 of 30 and 19 of 20, top 30 of 30 and 18 of 20 | `signoff run --only lock,design,bench,mutants` on 5bbd757, with `coverage` added at the top, `make mutant_proofs` |
| Coverage, lines and branches | at least 90% | 98.9% and 98.5% by the main bench, 99.5% and 99.3% with the fault bench | `signoff run --only coverage` on 5bbd757 |
| BIST on the gate netlists | all 42 macros pass within 20,000 cycles | 5,189 cycles from 4 starts, routed netlists of both levels; a stuck cell in one macro of each kind is reported alone (fail bits 11, 25, 39, 41) | R21, R22, `make gate_bist` (record of BIST on the routed netlists) |
| Gate simulation, top's synthesized netlist | every run from three random starts and all ones | 11 of 11 pass | `signoff run --only gatesim` on b555ba8 (final netlist not built) |
| Gate simulation, routed bank netlist | every run from three random starts and all ones | passes, 24 runs (R19: 22 of 22 items, 88 runs) | B25 (record of B25), `signoff run` |
| Gate simulation, bank's synthesized netlist | every run from three random starts and all ones | 12 of 12 pass, `test=bank_ports` included | `signoff run --only gatesim` on 5bbd757 (final netlist not built) |
| Bank clock tree at SS and FF, func and bist | setup and hold met | setup +13.8 ps, hold +13.7 ps (estimated, placement parasitics) | R16 |
| Bank clock insertion, extracted | balanced | rt_clk 293.8 to 417.2 ps at SS, 165.6 to 250.0 ps at FF, 478 buffers, 7.6 ps later than the tree's estimate on average | B25, `make clock_report` |
| Bank port skew, sign-off | port registers within 50 ps of their mean | 32.0 ps at SS, clock slew 43.5 ps (B15: 51.1 ps, B11: 92.0 ps) | B25 (record of B25), `signoff run` |
| Bank global routing | no overflow, gated before detailed routing | B22: 0 gcells before and after repair, with a tenth of M3 and M5 kept (with a fifth on the 3.6 um grid, five result nets detoured 350 um and setup missed by 273.1 ps, B20) | B22, B20 (record of B19 to B22) |
| Bank detailed routing | no violation | none: the router's 2 M3 shorts after 30 iterations, each into a VDD via stack at the middle data channel's mouth, are cleared by the ECO, which takes the two stacks out; sign-off's routing, drc and lvs checks find no item (B24: 2 shorts; B22: 122 markers after 10 iterations) | B25 (record of B25) |
| Bank setup and hold, sign-off | met in every mode and corner | setup -27.9 ps at SS on 2 endpoints (`rst_n` to a queue entry's clock gate), hold -5.5 ps at FF on 3 scan-in endpoints, after an ECO of swaps alone (estimated, open; B19's full ECO on the old grid: -4.7 ps and 0.0 ps) | B25 (record of B25), `signoff run` |
| Bank IR drop | 0.4% share | 0.390% on VDD, 0.387% on VSS at tag way 0, with M5 straps every 3.6 um and a pair over the tag column's middle (B15: 0.82% VDD, 0.85% VSS) | B25 (record of B25), `signoff run` |
| Bank sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass; routing and lvs failed only on stale pending rows (no item; the rows are removed); slack (-27.9 ps) and electrical (149 slew pins) open; equiv, gatesim, bench, coverage, mutants, drc, ir, clocks, grid, power and goals pass (B24: FAIL, 23 pass; B22: FAIL, 21 pass) | B25 (record of B25) |
| Top clock tree, every mode at SS and FF | setup and hold met | setup -58.8 ps, hold +18.0 ps at SS after the tree and hold repair (4,682 buffers added, 9,971 hold cells in all), on the bank's tree-stage views (estimated) | R28 (record of R28) |
| Top global routing | no overflow | 0 gcells before and after repair; setup -168.2 ps, hold -13.0 ps at SS and -21.0 ps at FF on the global routes (estimated) | R28 (record of R28) |
| Top detailed routing | no violation | no marker after the router ended by itself; after the ECO its report names 183 markers, and sign-off's routing, drc and lvs checks find no item | R28 (record of R28) |
| Top setup and hold, sign-off | met in every mode and corner | setup -66.0 ps at SS on 5 endpoints (an L2 return input through its port buffer and two hold buffers), hold -5.6 ps at SS, -1.2 ps at TT and -2.1 ps at FF, shift hold -12.1 ps at SS and -5.1 ps at FF (estimated, open; R26 on the 12-entry bank: -10.4 ps and -1.7 ps) | R28 on B22 (record of R28), `signoff run` |
| Top clock, routed against estimated | the tree's estimate holds | the registers' clock 19.6 ps earlier on the routed wires than estimated, on average | R28 on B24, `make clock_report` |
| Top clock insertion, extracted | balanced | rt_clk 473.2 to 702.4 ps at SS, 306.8 to 591.6 ps at FF, 1,623 buffers; hclk 152.9 to 189.4 ps at SS (R22: rt_clk 587.4 to 923.4 ps at SS) | R28 on B24, `make clock_report` |
| Top GDS | the top with the four bank instances | streamed with B24's GDS, 3,303,097 instances | R28 on B24 (record of R28) |
| Top sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 21 checks pass; routing, drc and lvs failed only on stale pending rows (no item found); slack (-66.0 ps), clocks (port skew 55.5 ps, clock slew 85.8 ps), electrical (382 slew pins), ir (4.652%) and levels open; a run on B24 was cut off before it ended | R28 on B22 (record of R28) |
| Top floorplan check, routed | every item | passes; SLVT 3,279 of 61,559 cells (5.3%), channels 11.964 um | R28, `scripts/check_top_floorplan.tcl` on the final database |
| Scan shift of the routed top netlist | every chain shifts without a mismatch | 38 of 38 chains, 3,874 shift cycles | R28 on B24, `make scan_sim` |
| Flat timing, both levels, extracted | met in every mode and corner | setup -86.2 ps at SS (TNS -294.7 ps); hold -10.1 ps at SS, -22.6 ps at FF on 154 endpoints, the worst into `u_bank3`; shift hold -12.7 ps at SS, -22.6 ps at FF (open; on B22: -85.4, -10.1, -22.6) | R28 on B24, `make flat_timing` |
| Bank budgets in the four places | every bank pin within the bank's own budget in every mode and corner | not met: 207 pin checks over in func at SS (setup -84.8 ps on `u_bank3/miss_id[0]`, hold -91.3 ps on `u_bank2/res_entry[1]`) and 442 at FF (hold -64.8 ps); 4,788 pins without a figure in shift | R28 on B22, `make budget_check` |
| Hit path, flat | every stage met at SS and FF | met: least setup slack +13.6 ps (E3 to E4 at SS), least hold slack +8.0 ps (E2 to E3 at FF) | R28 on B24, `make hit_path` |
| Hand-off views | built and read back | 13 of 13 views read back, 6 bad files fail | R22 and R21 databases, `make handoff` (hand-off note) |
| Top gate simulation and coverage, routed netlist | as in the limits | gatesim (24 runs), coverage and mutants pass | R28 on B22, `signoff run` |
| IR split | bank 0.4%, top 1.6%, sum at most 2% | not met: bank 0.390% (B25), top 3.578% on VDD and 4.652% on VSS at the predictor's first macro (R28), sum 5.042%, with the grid fed under the bump pads | B24, R28, `make ir_split` (B25's bank drop is B24's) |

The four-state reset simulation in Icarus passes: no control output of the top is
unknown after reset (`make reset_sim`). Both protocol models pass, and each catches
its seeded fault (`make model`, `make model_bad`, results in the protocol models
document).

## RTL freeze

The RTL is frozen at commit b555ba8. From there on an RTL change needs a reason
from a report, a review finding or a failing test, and the landing checks include
the coverage run (`signoff run --only coverage`: 98.8% of lines and 98.4% of
branches on the top by its own bench, 118 s with three jobs). Two changes have
come since, both to simulation-only assertions, which synthesis does not read:

- a2a87cb: the top's assertions wait for a first reset, since the bank's sign-off
  gate simulation failed when they fired from random starts around the bank
  netlist.
- f51ece4: each of the predictor's assertion blocks holds its own first-reset
  flag, since the design check's `rtl/tool_switches` item failed on a block that
  held only the shared flag's declaration.

## Using the repository

| Command | What it does |
|---|---|
| `make place LEVEL=itc_bank` | synthesis, floorplan, grid, global placement, scan stitching and detailed placement of the bank under `build/itc_bank/` |
| `make bank_views` | the bank's abstract LEF and one Liberty view per corner |
| `make place LEVEL=itc_top` | the top on its L-shaped floorplan, with the bank's views |
| `make check_top` | the placed top against its outline, channel, pin-side, layer and SLVT targets |
| `make ci-flow` | the bank through global placement and scan stitching, with the floorplan and scan check |
| `make reset_sim` | the four-state reset simulation of the top |
| `make bench_targets` | hit latency and BIST cycles from a sign-off bench run |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | clock tree, global and detailed routing, the ECO (SLVT swap on failing setup paths, then hold buffers routed incrementally at the top, and the supply via stacks that the router's shorts touch taken out), fill and extraction, GDS of a level |
| `make gate_bist` | the bench's BIST test on the final netlists of both levels, and its bad cases: a tied write enable, and a stuck cell in one macro of each kind, each reported alone |
| `make supply_stacks_cases` | the ECO's step that takes out a supply via stack at a router's short, on the routed bank: a report without a box, a short away from every stack, and the router's own shorts |
| `make flat_timing`, `make budget_check`, `make hit_path` | flat timing of both levels with extracted parasitics, each bank pin's budget in all four places, and the slack of each stage of the hit path |
| `make cut_table` | the wires across each cut line of a level against the tracks that global routing sees there |
| `$PYTHON_EXE scripts/congestion_map.py DEF REPORT PNG` | the global router's overflow drawn over the macros (`runs/itc_top_congestion.png` from R24, `runs/itc_bank_congestion.png` from B3, which has none; R25's router wrote no report, having no overflow) |
| `make mutant_proofs` | the proofs that the two surviving control mutants of the top change no output |
| `make response_equiv` | the proof that the response chain equals a single AND-OR a port, and its bad case |
| `make handoff` | the hand-off views of both levels from their final databases, read back, with a manifest (see the hand-off note) |
| `make scan_sim`, `make clock_report` | the scan shift simulation and the skew and insertion delay of a level |
| `make bump_sources` | the top's supply feed points under each bump pad for sign-off's IR check, and its bad case |
| `RAILS_DB=… openroad -exit -no_init scripts/check_rails.tcl` | the rail feed check of the grid stage on any database (fails on R21's top grid) |
| `IR_DB=… IR_NET=VDD IR_OUT=… openroad -exit -no_init scripts/ir_estimate.tcl` | an own drop estimate for comparing grid variants (not sign-off's check) |
| `make model`, `make model_bad` | the Murphi protocol models and their seeded faults (outside CI) |
| `make signoff` | both levels from the RTL to GDS, the bank's views from its routed database, `signoff run` on each level and the project's own checks, side by side where they allow (6 h 25 min in run R23; `SIGNOFF_JOBS` and `SIGNOFF_PARALLEL` set the sharing) |
| `bash .ci/run` | the landing checks |

A stage is rebuilt when the content of its inputs changes, and its settings count as
inputs: a target that reads a routed database (`clock_report`, `scan_sim`, `eco`,
`final`) built with `ALLOW_OVERFLOW=1` must be given it again, or make starts global
routing again. `build/` may be a link to a
folder outside the checkout.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also uses Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the OpenROAD flow scripts
under `$FLOW_HOME/platforms/asap7`, used in place. The protocol models need the `rumur`
package.

## Open items

The routing misses stand in `signoff/pending` with their figures.

- Two control mutants of the top's draw survive the main bench (18 of 20 caught), and
  `make mutant_proofs` proves that neither changes an output (the drain counter's
  reset value, the BIST element counter at start). The third, `swap_ready` in the
  cycles after `rt_rst_n` falls, is caught since the interface specification requires
  the ready outputs low from the cycle after the fall.
- The bank's main bench is the top's bench with the bank in place, and its run
  `test=bank_ports` drives a second bank beside `dut` at the bank's own ports. It
  catches 27 of the bank's 30 mutants (90.0%), over the 85% that a release counts. The
  three left are in the BIST pattern and fail logic and need a faulty cell, which the
  fault bench has (the specification, Verification, Mutants).
- The BIST failure path is checked by a separate fault bench (`test=bist_faults`),
  which binds stuck cells into the SRAM models. Sign-off counts it for coverage and
  mutants but not at a release.
- Detailed routing starts only on a global route without overflow, at both levels
  (`ALLOW_OVERFLOW=1` on make's command line lets a trial go past the gate). The
  router stops after 30 iterations on the bank and after 10 on the top
  (`DRT_END_ITER`): B25's router left 2 shorts into VDD via stacks after 30, which
  the ECO clears by taking those stacks out, and R28's ended by itself with no marker
  after 6.
- The bank's ECO swaps cells on failing setup paths to SLVT and moves no wire
  (`ECO_REPAIR=0`, the bank's setting): with setup and hold repair after routing, its
  router stalls at about 2,000 markers at the middle data channel's mouth (B23, B24).
  Any detailed routing on the routed bank, even with nothing changed, stops first on
  a queue flop's pin without access point (DRT-1231), and freeing that cell's nets is
  what sends the router up: a hold-only trial with 4 buffers rose from 145 to 413
  violations (record of B25). The cause is not found.
  The top's ECO also repairs hold with buffers against the extracted parasitics in
  `func` and `bist` and routes the changed nets again; `shift` hold is not repaired
  there. Slew and setup buffering after detailed routing are not done.
- A top run as `make` builds it, on B25's routed views (R29), met setup within
  12.1 ps after its tree and hold repair but missed it by 252.3 ps at global routing,
  on the register file's counter path through three hold buffers of 84 ps each, with
  no overflow; its detailed router ended with 1 marker after 10 iterations, and it
  has had no ECO or sign-off (record of R29).
- The top's registers are clocked 19.6 ps earlier on the routed wires than the tree's
  estimate on average (R28, `make clock_report`). The flat timing's worst hold miss
  at FF runs into `u_bank3`, whose register is clocked 109 ps after the top's
  launching register.
- `make signoff` ran whole from a clean checkout in R23 (commit e3573c3, 6 h 25 min)
  and rebuilt both levels to the last digit. It fails on both sign-off runs, flat
  timing and the IR split; the scan shift simulations, clock reports, floorplan
  checks, reset simulation, bench targets and gate-level BIST pass.
- A detailed routing of the top takes up to 28 GB and a sign-off run of the top up to
  20 GB, so on a 47 GB machine two such jobs at once can run out of memory.
- The locked limits give no budgets for the test ports, `hresetn` or any port in
  `shift`. The top's sign-off configuration adds its own `[[timing.port]]` rows for
  them, derived in the specification.

## Documents

- The specification (`doc/plan.rst`), with the floorplan, clocking and derived sizes
- The interface specification (`doc/interface.rst`): ports, registers and the outcome
  of every collision
- The design review (`doc/design_review.rst`): the findings and what covers each
- Protocol models (`doc/models.rst`): the two models and their results
- Integration notes (`doc/integration.rst`): outline, pins, bumps, clocks, resets,
  budgets, scan and BIST for the chip team
- Hand-off note (`doc/handoff.rst`): the views that `make handoff` builds and how each
  is read back
- Run records (`runs/runs.rst`)
