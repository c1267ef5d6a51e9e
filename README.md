# Balisaur-ITC

Balisaur-ITC is the instance-transform and bottom-root cache of one GPU ray-tracing
core. For each instance that traversal meets it keeps the 64-bit instance record, the
384-bit inverse transform and the 256-bit compressed bottom-level root node, in four
hardened bank partitions (`itc_bank`, 256 entries each as 64 sets of 4 ways) under one
top (`itc_top`) that holds the two lookup ports' crossbars, the miss sequencer, the
prefetch predictor, the AHB-Lite register port and the test controller. It is built in
ASAP7 for `rt_clk` at 1.0 GHz at SS (0.63 V, 100 C), with 42 SRAMs behind BIST collars,
full scan and an L-shaped outline that wraps the core's box-test unit.

![itc_top after placement, the four banks in blue (run R09)](runs/itc_top_place.png)

The design is **not signed off**. Both levels are placed with their scan chains
stitched and meet setup at placement, and the bank has its clock tree. The bank's
global routing does not converge: below the top of its data-macro row only M5 can
cross the macros, and the row's shared nets overflow there (runs R10 and R12). So
routing, GDS, the hand-off views from routed databases, flat timing and the whole
sign-off run are still ahead. The top's clock tree is built on interim bank views, and its
global routing does not converge either (R13).

## Targets and results

Figures come from commit 9e4ead8 unless a row names another run. Timing at placement is
with ideal clocks at SS, and every SRAM path rests on the typical-only SRAM views, so
those figures are estimates. Runs R04 and R09 are recorded under `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups, hits spread over banks | at least 1,990 per 1,000 cycles | 2,000 | bench `test=workload` |
| L2 sectors, every lookup missing | at least 950 per 1,000 cycles | 1,000 | bench `test=fill_stream` |
| Hit latency without contention | at most 7 cycles | exactly 7 on every timed hit | bench, every run, `make bench_targets` |
| BIST on all 42 macros | all pass within 20,000 `rt_clk` cycles | all pass in 5,189 cycles | bench `test=bist` |
| Bank setup at placement, func and bist | WNS no worse than -50 ps | +28.1 ps | R04 |
| Top setup at placement, func and bist | WNS no worse than -50 ps | +2.4 ps, TNS 0 | R09 |
| Bank outline and utilization | 1.5:1 at 53% | 182.25 x 121.5 um, 53.5% | R04, `scripts/check_floorplan.tcl` |
| Top outline | L in 578 x 361 um, notch 40% x 45% kept free | passes | R09, `make check_top` |
| Channels between banks | at most 12 um | 11.958 um | R09, `make check_top` |
| Scan chains | 8 per bank, 6 at the top, within 5% | 8 of 505 or 506 (0.2%), 6 of 1,928 or 1,929 (0.05%) | R04, R09 |
| SLVT share | at most 25% of cells | bank 0.1%, top 0.9% | R04, R09 |
| Bank cells | 21,000 planned (corrected from 23,000) | 20,221 at synthesis, 20,950 placed | R04 |
| Top cells | 40,000 planned (corrected from 16,000) | 41,047 at synthesis, 47,562 placed | R09 |
| Mutants caught | at least 85% | 100% of the main draw (90% by the main bench alone), 85% of the control draw | `signoff run --only mutants` on e6c68e0 |
| Coverage, lines and branches | at least 90% | 98.8% and 98.4% | `signoff run --only coverage` on 9e4ead8 |
| Gate simulation, top's synthesized netlist | every run from three random starts and all ones | 11 of 11 pass | `signoff run --only gatesim` on b555ba8 (final netlist not built) |
| Bank clock tree at SS and FF, func and bist | setup and hold met | setup +11.5 ps, hold +12.7 ps (estimated, placement parasitics) | R12 |
| Bank global routing | no overflow | 17,231 (open) | R12 |
| Top clock tree, func and bist at SS | setup met | -80.6 ps on 13 scan paths into the banks (estimated, interim bank views) | R13 |
| Top global routing | no overflow | 138,538 before congestion iterations (open) | R13 |
| Detailed routing, DRC, LVS, IR drop, flat timing | as in the limits | not run yet | |

The four-state reset simulation in Icarus passes: no control output of the top is
unknown after reset (`make reset_sim`). Both protocol models pass, and each catches
its seeded fault (`make model`, `make model_bad`, results in the protocol models
document).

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
| `make cts`, `make route`, `make final`, `make gds` | clock tree, global and detailed routing, fill and extraction, GDS of a level |
| `make scan_sim`, `make clock_report` | the scan shift simulation and the skew and insertion delay of a level |
| `make model`, `make model_bad` | the Murphi protocol models and their seeded faults (outside CI) |
| `bash .ci/run` | the landing checks |

A stage is rebuilt when the content of its inputs changes. `build/` may be a link to a
folder outside the checkout.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also uses Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the OpenROAD flow scripts
under `$FLOW_HOME/platforms/asap7`, used in place. The protocol models need the `rumur`
package.

## Open items

The routing misses stand in `signoff/pending` with their figures.

- Three control mutants survive. Two change a register only where its value is already
  forced (the drain counter's reset value, the BIST element counter at start) and one
  changes `swap_ready` in the two cycles after `rt_rst_n` falls, before the interface
  specification requires reset values.
- The BIST failure path is checked by a separate fault bench (`test=bist_faults`),
  which binds stuck cells into the SRAM models. Sign-off counts it for coverage and
  mutants but not at a release.
- The bank's global routing leaves 17,231 overflow (R12). The nets that reach every
  macro of the data row (BIST controls, address and enables) are buffered along trees
  that cross the macros below the row top, where M1 to M4 are blocked. A corridor
  under the row or one register of these nets per channel is the next step.
- The top's global routing does not converge either (138,538 overflow before any
  congestion iteration, R13, on interim bank views). The wires that leave the bottom
  banks' north pins, all on M5, turn horizontal in one strip along their edges. Its
  clock tree is built with hold repaired in every mode, and 13 setup misses (-80.6 ps)
  remain from the `scan_in` ports to the banks' `scan_in` pins, which the bank's
  Liberty view times in func because it is written without case analysis.
- Detailed routing, fill, GDS, extraction, the hand-off views from routed databases,
  flat timing across both levels (`make flat_timing`, written but not yet run), the IR
  split (`make ir_split`) and the whole sign-off run at both levels have not run.
- The locked limits give no budgets for the test ports, `hresetn` or any port in
  `shift`. The top's sign-off configuration adds its own `[[timing.port]]` rows for
  them, derived in the specification.

## Documents

- The specification (`doc/plan.rst`), with the floorplan, clocking and derived sizes
- The interface specification (`doc/interface.rst`): ports, registers and the outcome
  of every collision
- The design review (`doc/design_review.rst`): the findings and what covers each
- Protocol models (`doc/models.rst`): the two models and their results
- Run records (`runs/runs.rst`)
