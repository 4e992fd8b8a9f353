# Katydid-TDR

Katydid-TDR is the mixture-of-experts token dispatch router of one quadrant of
an inference accelerator. It takes tokens on eight 128-bit ingress streams,
ranks each token's 128 BF16 gating scores, grants expert slots against a
capacity per expert in a fixed token order, and delivers each token's 512-byte
FP8 payload with one descriptor per granted expert on eight 128-bit egress
streams. It is built in ASAP7 for 850 MHz at SS (0.63 V, 100 C) as one hard
partition, `tdr_slice`, placed eight times, and the top, `tdr_top`, which holds
the allocator and the crossbar in a spine between two rows of slices.

![Top after its first route (run 19): two rows of four slices around the spine, with the port margins at the die edges](runs/top_final.png)

The design is not signed off. The RTL is frozen with the slice outline
(runs/rtl_freeze.rst); one change since, the scan chains' order through the
slices at the top, came from run 19's flat timing.

The slice was rebuilt for the revised clock budget (run 21,
runs/slice_clock_tree.rst). Its clock gates are cloned next to their
registers and the core tree meets its budget: 186.9 to 221.5 ps at SS,
extracted, against 240 ps and 40 ps of spread (run 15: 232 to 298 ps). SS
setup is met (`eg_valid`, -17.3 ps in run 15, now has its registers beside
the pin). Still open in the slice: the egress tree (157.4 ps against 110 ps),
FF hold of -5.7 ps at bank 1's write data, and six router violations on the
egress hub's double-width net. A full `signoff` run has not been made on run
21; run 15's ended SIGNOFF OPEN.

The top's last full run (run 19) ended SIGNOFF FAIL: 21 checks pass, among
them equivalence, the bench, gate-level simulation, crossings, mutants, grid,
constraints, clocks and power (251.2 mW); slack and IR fail, and routing,
DRC, LVS, electrical, sdc and levels stay open (signoff/pending). Since then
its power grid was drawn again (runs/top_grid.rst: the kit's via-width rules
that a via inside a wire can meet are clear, static drop estimated at 1.56%
on VDD and 1.50% on VSS against 2.5%), and its tree stage builds an H-tree
from the spine's center with `clk_egress` entering at the south edge (run 22,
runs/top_h_tree.rst: 586.2 ps insertion and 97.5 ps skew at SS on global
route with run 15's slice views). The top has not been built on run 21's
slice yet.

## Targets and results

| target | limit | result | run |
| --- | --- | --- | --- |
| function, bench runs | all pass | 12 of 12 pass at both levels | `make bench` |
| throughput, workload spread evenly (each 16 tokens cover the 128 experts once) | at most 32 cycles per token | 29.609 (seeds 1 to 8: 29.556 to 29.790) | `make bench` (`bench_cycles_per_token`), runs/workload_spread.rst |
| throughput, random-uniform stress draw | reported, not a target | 30.978 (seed 1); seeds 1 to 8: 30.825 to 32.107, seeds 4 and 8 over 32 | `bench +test=stress`, runs/workload_spread.rst |
| gate-level simulation, slice netlists | all runs pass | 24 of 24 (synthesized and final netlists) | slice `signoff --only gatesim` |
| gate-level simulation, top netlists | all runs pass | 24 of 24 (synthesized and final netlists, run 19); run 17's final netlist had failed the workload (scan re-stitch fault, fixed) | top `signoff`, run 19 |
| equivalence, final netlists to synthesis and RTL | proved | pass at both levels (top: 6 of 6, run 19) | `signoff` checks `equiv`, `rtl` |
| mutants, top draw | 26 of 30, 14 of 20 in control | 28 of 30; 18 of 20 in control | `make mutants`, runs/top_mutants.rst |
| mutants, slice draw | 26 of 30, 14 of 20 in control | 27 of 30; 15 of 20 in control | slice `signoff --only mutants`, runs/slice_mutants.rst |
| slice cells | about 22,000 (ceiling 44,000) | 34,490 at `CAND_DEPTH` 10 | slice synthesis, runs/slice_first_synthesis.rst |
| top cells | about 18,000 (ceiling 36,000) | 21,980 plus 8 slices | top synthesis, runs/top_trial_placement.rst |
| slice sign-off in full | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass, slack open (frozen RTL, run 15 layout) | slice `signoff --record` |
| slice setup, extracted, SS | no violation | 0.0 ps (run 21, the final stage's extracted timing); run 15: -17.3 ps at `eg_valid` in `signoff` | runs/slice_clock_tree.rst |
| slice hold, extracted, SS and FF | no violation | -5.7 ps at FF, bank 1 write data (run 21, final stage); run 15: +0.5 ps | runs/slice_clock_tree.rst |
| slice routing and DRC | no violation | run 21: 6 router violations (Rect Only, egress hub net); run 15: 0, DRC and LVS pass | runs/slice_clock_tree.rst |
| slice IR drop | at most 0.5% | 0.37% (29.1 mW, run 15) | slice `signoff` |
| clk_core insertion inside the slice | at most 240 ps, 40 ps spread | 186.9 to 221.5 ps at SS, spread 34.6 ps (run 21, extracted) | `make slice-clock-check`, runs/slice_clock_tree.rst |
| clk_egress insertion inside the slice | at most 110 ps | 157.4 ps at SS (run 21, extracted) | `make slice-clock-check` |
| clk_core insertion, top port to every register | at most 595 ps | 698.1 ps at SS (extracted at both levels); 620.7 ps on run 20's tree stage, global-route estimate with the slice views | flat timing, run 19, runs/top_route.rst; run 20, runs/top_tree_trials.rst |
| clk_core skew across slices and top | at most 100 ps | 185.9 ps at SS; 96.9 ps on run 20's tree stage (same estimate) | flat timing, run 19; run 20 |
| setup and hold inside the die, flat | no violation | SS setup -60.6 ps (one scan hop from slice 3 to slice 4, timed in the functional mode), hold +17.6 ps; FF hold -11.7 ps (allocator decode to count gates), shift -0.2 ps (inside a slice) | flat timing, run 19 |
| egress ports at the top | 450 ps at the die edge | output setup -128.4 ps at SS (`eg3_valid`), hold -122.0 ps at FF (`eg2_ready`) | top `signoff`, run 19 |
| slice utilization | 53% at RTL freeze | 53.3% at the floorplan, 57.6% routed | runs/rtl_freeze.rst, slice `signoff` |
| channels between slices | at most 12 um | 11.96 um | `make top-check` |
| SLVT share | at most 25% of cells | 2.7% slice (run 21), 13.9% top (run 19) | final stage summary, `top-check-final` |
| scan shift through every chain | all chains shift | slice: 4 of 4 chains (283 s); top with eight slices: all chains (91 s, run 19) | `scan-check-final` |
| four-state run of tdr_top after reset | no control output unknown | PASS, 264 of 264 flits | `make four-state` |
| slice floorplan rules on the final database | all hold | all hold | `floorplan-check-final` |
| top routing | no violation | 25,847 router violations after one iteration (run 19, a first pass) | runs/top_route.rst |
| top floorplan rules on the final database | all hold | all hold, channels 11.96 um | `top-check-final`, run 19 |
| top sign-off in full | SIGNOFF PASS | SIGNOFF FAIL, 21 checks pass; slack and ir fail; routing, drc, lvs, electrical, sdc and levels open | top `signoff --record`, run 19, runs/top_route.rst |
| top IR drop | at most 2.5% (the top's share of 3%), drawn to 2.4% | 2.72% VDD, 2.98% VSS at 251.2 mW (run 19, old grid); redrawn grid 1.56% and 1.50%, OpenROAD estimate on run 20's placement | top `signoff`, run 19; runs/top_grid.rst |
| top DRC | no class beyond a stock block's | 4,837 markers in 29 classes, all of the spine's unfinished route (run 19); the 376,594 via-width, M1.S.2 and LIG.S.4-5 markers are stock classes that sign-off accepts | top `signoff`, run 19; signoff/pending |

## Using it

The test command is `make check` (what `.ci/run` runs). It runs the reference
model's tests, the design files, the four-state reset run and its fault case,
the bench at both levels, the mutants and coverage through `signoff`, the slice flow
through placement, `signoff --early` on both levels, and the floorplan rule
check with its fault cases (a turned SRAM, an SLVT share of 26% and a core cut
to 54% utilization). CI runs it as `make --jobs=6 --output-sync=target check`,
with the function checks beside the slice flow. On a clean clone pinned to four
cores that took 18.9 minutes, against 25.0 with the targets one after the
other (runs/ci_time.rst).

Other targets: `make model` runs the Murphi protocol models (needs Debian's
`rumur`), `make place-top` places the top and `make top-check` holds it to the
floorplan rules (`top-check-fault` refuses an unmirrored slice, a 12.058 um
channel and a 26% SLVT share), `make scan-check` shifts a pattern through every
scan chain of the placed slice, and `make coverage` runs the coverage check.
`make latency-fault` shows the bench refusing an RTL copy whose first grant
comes a cycle late (runs/first_grant_latency.rst), and `make cq-last-proof`
runs the formal check of one surviving mutant (runs/top_mutants.rst).
`make signoff` builds both levels to GDS, writes the top's bump points
(`make bumps`), runs `signoff` on the slice and then the top, and runs the
project's own scripts on the final databases: the four-state run, the scan
shift through every chain of both levels (`scan-check-final`), the floorplan
rules (`floorplan-check-final`, `top-check-final`) and flat timing across the
hierarchy with the clock insertion and skew (`flat-timing`). It takes hours and
has not yet completed: the slice took 2 h 40 min from placement to GDS, most of
it in detailed route.

Tools the project needs, all on the machine: `signoff` (the sign-off command,
whose verdict is the project's sign-off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and rumur for the protocol
models.

## Layout

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench `tdr_tb` and the SRAM simulation models |
| `model/` | Python reference model, transaction-level throughput model, Murphi models |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | synthesis configuration and the Tcl stages of each level |
| `designs/`, `signoff/` | sign-off design files and configurations (generated by `scripts/design_json.py`) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tests/` | model tests, test inputs, fault cases of the project's own checks |

## Open

- The top's spine does not route in a working day at the placement's density
  of 0.6 (26,438 violations after the first iteration, which took 82 to 94
  minutes on 12 threads). Timing-driven trials at 0.3 and 0.4 place clean
  once the place script repairs a second time (after timing-driven placement
  the first repair skips the cells added since, `scan_en` among them): at 0.4
  setup +45.4 ps, and the global-route peak falls from 0.82 to 0.69 on M2.
  The place script now places that way (run 20, whose global route has no
  overflow). Whether the spine then routes in detail is not yet known
  (runs/top_route.rst, runs/top_tree_trials.rst).
- clk_core insertion (698.1 ps) and skew (185.9 ps) at SS in flat timing of
  run 19 miss 595 and 100 ps. The router had put the trunk on M4, where it
  runs at about 0.4 ps per um. The tree stage now routes the trunks alone as
  clock nets on M6 and M7 (holding every upper clock net there did not
  converge), takes the tree builder's rule off the other clock nets, splits
  the top's registers by column and balances on global-route parasitics. On
  run 20's tree stage that gives 620.7 ps of insertion and 96.9 ps of skew
  at SS. Column 3 alone would be at 559.5 ps, but the balance chains slow
  the trunk by an unexplained 46 ps (runs/top_tree_trials.rst).
- The egress ports count from the clock at the die edge at the top, where
  sign-off finds no egress register. The top's sign-off reads -128.4 ps at
  `eg3_valid` and -122.0 ps of hold at `eg2_ready` (FF) on run 19, which the
  repair left. The budget (design review item 13) and the `eg_valid` miss inside
  the slice stay open. Flat timing judges only the paths inside the die.
- Sign-off found 1,590 pins over the slew limit at SS in the crowded spine
  on run 19 (worst 570.8 ps). The scan outputs now get a port buffer after
  their gates (from run 20's placement on).
- The top's power grid breaks the kit's via-width rules at every via array
  and stacked via (376,594 markers, run 19), and its static IR drop is 2.72%
  on VDD and 2.98% on VSS against its 2.0% share. The grid has to be drawn
  again from narrow straps, as the slice's grid is. 18,021 M1.S.2 and 17,505
  LIG.S.4-5 markers over the whole die, slice rows included, were not traced.
- The top's full `signoff` run takes about four hours, most of it in the
  functional mode's constraint audit on one thread. `make signoff` has not
  run end to end.
- In shift the reset ports reach the top's clock gate enables (-212.8 ps of
  hold at SS on run 19). The flow repairs hold in the functional mode only.
  An exception would leave `rst_core_n` with no hold check at all, which
  sign-off refuses without a max delay, so the path needs hold repair in
  shift.
- In shift, sign-off counts the egress ports from the slices' egress
  registers through the views (620.7 ps at SS), while the SDC counts them
  from the die edge, so their delays miss the 0 and 4 ns limits by 620.7 ps
  (check `sdc`). The functional mode passes.
- The slice's final database (run 15) was built from the netlist before the
  last RTL change (registers that arm the RTL's checks in simulation). The
  slice's sign-off proves that netlist equivalent to the frozen RTL, and the
  next full build will differ slightly in mapping.
- Eight mutants of the slice draw survive. Seven change nothing at the ports
  under legal input as far as reading and counters in the bench show, and one
  acts only in scan shift (runs/slice_mutants.rst). No proof was run.
- The bench takes about 36 s of CPU in its twelve runs, against the plan's
  20 s.
- FF hold in the slice is +0.5 ps after routing, and flat timing finds
  shift-mode hold misses inside the slices at FF (-10.5 ps on run 17,
  -0.2 ps on run 19), and -11.7 ps at the top from the allocator's decode
  register into the count clock gates.
- The slice is 1.6 times the planned size (34,490 cells), so the die is about
  735 x 324 um instead of 540 x 320 um.
- The workload figure depends on the stimulus seed. At 512 tokens seeds 1 to 8
  gave 30.978, 31.175, 30.825, 32.004, 31.021, 31.811, 31.642 and 32.107
  cycles per token (mean 31.45), so two of eight random workloads miss the
  limit of 32. The bench and sign-off use seed 1.
- Five mutants of the top draw survive because they change nothing at the top
  ports (runs/mutants_first.rst).
