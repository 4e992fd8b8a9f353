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

The design is not signed off at the top. The slice is: its first closure,
run 27, ends SIGNOFF PASS in `signoff run signoff/tdr_slice.toml` (29 checks,
SS setup +3.3 ps, FF hold +9.2 ps, IR and DRC clean, 31.1 mW), and the late
kit update applied to it by ECO (run 29, `make eco-slice`) replaces its 14
banned instances, routes clean and ends SIGNOFF PASS in
`signoff run signoff/tdr_slice_eco.toml` (runs/slice_eco.rst). The RTL is frozen with
the slice outline (runs/rtl_freeze.rst); one change since, the scan chains'
order through the slices at the top, came from run 19's flat timing.

The slice's `clk_core` tree meets the plan (187.1 to 225.4 ps at SS against
240 ps and 40 ps of spread). Its `clk_egress` tree does not: 159.2 ps
against 110 ps, after three topologies were tried, because the clock pin sits
on the spine side and the egress logic on the outer edge
(runs/slice_clock_tree.rst, signoff/pending).

The top was built again on slice run 25's views with the H-tree from the
spine center, the redrawn grid and a shift-mode hold pass at global route
(run 26, runs/top_h_tree.rst). On the tree stage's global route it reads
489.4 ps of `clk_core` insertion and 87.4 ps of skew at SS (limits 595 and
100), global route has no overflow and ends at +11.9 ps of SS setup, and
detailed route came down from 9,783 violations after its first iteration to
22 (run 19: 25,847 after one). The top's last full sign-off is still run 19's
SIGNOFF FAIL.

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
| slice sign-off in full | SIGNOFF PASS | SIGNOFF PASS, 29 checks (run 27) | slice `signoff --record`, runs/slice_clock_tree.rst |
| slice ECO for the late kit update | SIGNOFF PASS, no banned instance | SIGNOFF PASS, 29 checks (run 29), 0 banned instances in 313,034, SS setup +3.5 ps, FF hold +10.1 ps, 31.3 mW | `make eco-slice`, `make banned-check`, `signoff run signoff/tdr_slice_eco.toml` |
| slice setup, extracted, SS | no violation | +3.3 ps (run 27, sign-off) | slice `signoff` |
| slice hold, extracted, SS and FF | no violation | +9.2 ps at FF in both modes (run 27, sign-off) | slice `signoff` |
| slice routing and DRC | no violation | 0 router violations, DRC and LVS pass (run 27) | slice `signoff` |
| slice IR drop | at most 0.5% | passes at 31.1 mW (run 27) | slice `signoff` |
| clk_core insertion inside the slice | at most 240 ps, 40 ps spread | 187.1 to 225.4 ps at SS, spread 38.3 ps (run 27, extracted) | `make slice-clock-check` |
| clk_egress insertion inside the slice | at most 110 ps | 159.2 ps at SS (run 27); best 150.9 ps (run 24, whose clock slew failed) | `make slice-clock-check`, runs/slice_clock_tree.rst |
| clk_core insertion, top port to every register | at most 595 ps | 489.4 ps at SS on run 26's tree stage (global-route estimate with slice views); 698.1 ps in run 19's flat timing | runs/top_h_tree.rst; flat timing, run 19 |
| clk_core skew across slices and top | at most 100 ps | 87.4 ps at SS on run 26's tree stage (same estimate); 185.9 ps in run 19's flat timing | runs/top_h_tree.rst; flat timing, run 19 |
| setup and hold inside the die, flat | no violation | SS setup -60.6 ps (one scan hop from slice 3 to slice 4, timed in the functional mode), hold +17.6 ps; FF hold -11.7 ps (allocator decode to count gates), shift -0.2 ps (inside a slice) | flat timing, run 19 |
| egress ports at the top | 450 ps at the die edge | output setup -128.4 ps at SS (`eg3_valid`), hold -122.0 ps at FF (`eg2_ready`) | top `signoff`, run 19 |
| slice utilization | 53% at RTL freeze | 53.3% at the floorplan, 57.6% routed | runs/rtl_freeze.rst, slice `signoff` |
| channels between slices | at most 12 um | 11.96 um | `make top-check` |
| SLVT share | at most 25% of cells | 2.5% slice (run 27), 12.1% top (run 26 tree stage) | final stage summary, `top-check-final` |
| scan shift through every chain | all chains shift | slice: 4 of 4 chains (283 s); top with eight slices: all chains (91 s, run 19) | `scan-check-final` |
| four-state run of tdr_top after reset | no control output unknown | PASS, 264 of 264 flits | `make four-state` |
| slice floorplan rules on the final database | all hold | all hold | `floorplan-check-final` |
| top routing | no violation | 22 router violations after five iterations (run 26, still routing at this record); run 19: 25,847 after one | runs/top_h_tree.rst |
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
has not yet completed. The slice took 36 minutes from synthesis to GDS
in run 23 on 4 and 12 threads, most of it in detailed route.
`make eco-slice` builds the slice's late kit update on the final slice
(`make kit` first builds the variant platform into build/), and
`make banned-check` counts banned instances in both levels' ECO databases.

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

- The top is not signed off. Run 26's detailed route was still running at
  22 violations when this was written, and its extraction, flat timing and
  full sign-off have not run on it. Its insertion and skew figures come from
  the tree stage's global route with the slice views, which run about 15 ps
  under the slice's own extracted clock figures. The figures of run 19's
  sign-off in the table above stand until then.
- Run 26 was built on slice run 25's views. The first closure is run 27,
  whose views differ in its egress hold buffers and its scan input buffers,
  so the top must be built again from the abstract before its sign-off.
- The slice's `clk_egress` tree reads 159.2 ps against the plan's 110 ps
  (three topologies tried, signoff/pending). The top's egress budget has to
  carry the difference.
- The top's ECO for the late kit update has not been written, so
  `make banned-check` fails on the missing top database and
  `tdr_top_eco` has not been signed off.
- The slice's hold repair at global route takes a 15 ps margin, and the
  egress clock 15 ps more uncertainty. That costs about 3,500 hold buffers
  (5,001 in all, 3% more cell area than run 23).
- Flat timing and the scan shift have not been run on slice run 27 with a
  top. `make signoff` has not run end to end.
- Five mutants survive without a killing test because they change only an
  order or a time that the interface leaves free (top 32, slice 5, 18, 101
  and 102, runs/top_mutants.rst and runs/slice_mutants.rst); the rest of the
  survivors are shown to change no port.
- The slice is 1.6 times the planned size (34,664 cells), so the die is
  about 735 x 324 um instead of 540 x 320 um.
- The workload figure depends on the stimulus seed. Of the random-uniform
  stress draws, seeds 4 and 8 exceed 32 cycles per token (the
  specification's workload, spread evenly, reads 29.556 to 29.790).
