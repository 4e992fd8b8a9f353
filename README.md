# Katydid-TDR

Katydid-TDR is the mixture-of-experts token dispatch router of one quadrant of
an inference accelerator. It takes tokens on eight 128-bit ingress streams,
ranks each token's 128 BF16 gating scores, grants expert slots against a
capacity per expert in a fixed token order, and delivers each token's 512-byte
FP8 payload with one descriptor per granted expert on eight 128-bit egress
streams. It is built in ASAP7 for 850 MHz at SS (0.63 V, 100 C) as one hard
partition, `tdr_slice`, placed eight times, and the top, `tdr_top`, which holds
the allocator and the crossbar in a spine between two rows of slices.

![Top run 47: two rows of four slices around the spine, with the port margins at the die edges](runs/top_final.png)

The design is not signed off. The RTL now holds a staging slot until the
slot's `cq` entry has left, and its checks disarm in test mode
(runs/slice_cq_release.rst), and both levels have been laid out again. The
slice's first closure on it (run 42, `make final-slice`) routes clean with SS setup +7.1 ps and FF hold +4.1 ps, and its full `signoff run
signoff/tdr_slice.toml --record` (commit ee65698) ends SIGNOFF PASS with 29
checks, DRC, LVS, rtl, gatesim 24 of 24 and IR 0.46% among them. An earlier
full run on the same layout had failed `rtl`, and that did not repeat. The
late kit update applied to it by ECO (run 43, `make eco-slice`) replaces its
17 banned instances and routes clean; its full `signoff run
signoff/tdr_slice_eco.toml --record`, run twice, passes 28 checks (frozen,
slack at SS +5.0 ps and hold +4.4 ps, DRC, LVS, gatesim among them) and
leaves `rtl` alone, which ends SIGNOFF OPEN (commit ee813de). That check
passes 6 of 6 when run alone on the same files, and inside the full run it
reports exactly the registers that a surviving mutant of the same run
changes, both times, so it stands in signoff/pending as the command's fault.
The RTL is frozen with the slice outline (runs/rtl_freeze.rst); the scan
chains' order through the slices at the top and those two mends changed it
since.

The slice's `clk_core` tree meets the plan (193.8 to 227.8 ps at SS against
240 ps and 40 ps of spread, run 42). Its `clk_egress` tree does not: 137.1 ps
against 110 ps (run 42), after three topologies were tried, because the clock
pin sits on the spine side and the egress logic on the outer edge
(runs/slice_clock_tree.rst, signoff/pending).

The top on slice run 42 (runs 44 to 48, `make final-top`) routed with 15
router markers after iteration 12, as run 41 did, and went through its
clock, shift and functional sessions on its own extraction; the functional
session left 8 router markers, and flat timing read 118.8 ps of `clk_core`
skew. A route mend stage (run 45, `make -f flow/tdr_top/Makefile mend`) puts buffers at the clock pins
of the twelve earliest top registers and routes each marker's neighbourhood
again: 0 router markers, skew 87.6 ps. Run 45's sign-off found 2 clock pins
over the slew limit at TT on a leaf that the mend routed again, so a clock
pin slew stage after the mend (run 47, `make -f flow/tdr_top/Makefile slew`) moves them to a buffer
of their own: the worst top clock pin then reads 28.3 ps at TT, flat timing
passes at SS and FF (`clk_core` insertion 568.9 ps, skew 86.6 ps, hold
inside the die +5.1 ps at FF), and the top's scan, floorplan and port delay
checks pass (runs/slice_cq_release.rst).

Run 47's full `signoff run signoff/tdr_top.toml -j 6 --record` (commit
9dd7829) passes LVS, DRC, equiv 6 of 6, rtl, gatesim 24 of 24, electrical,
crossings and IR (2.16% VDD, 2.14% VSS) among its checks, and the clock pin
slew now passes; slack is open on `eg*_ready` hold at FF (-27.9 ps) and `sdc`
on its 'tool:' row. It ends SIGNOFF FAIL: `clocks` failed only on its
pending row, which had nothing left to fail and is removed, and `routing` on
eight M6 spacing markers.
The routing check counts markers that neither the router nor the stages'
fresh checks saw: M6 spacing of 0.064 um between signal wires that the mend
routed again and the 0.096 um clock trunks, where the technology LEF asks
0.072 um beside a wire that wide (the router holds those wires only to the
trunk rule's own spacing, 0.064 um). The router's checker on the flow's
database reports them only once the wires are read back from a DEF with
each wide trunk segment as a shape of its own, as sign-off reads them.
A last stage (run 48, `make -f flow/tdr_top/Makefile trunk`) does that
round trip, checks the whole die afresh and routes the marked nets again. In run 48 its first
check counted 7 of the 8 M6 markers, and after one route round none was
left; the session was stopped in a second round on single-net markers, which
sign-off does not count, so run 48 has no database. The stage has changed
since (two-net markers count at tile edges too; single-net ones are listed
and not routed) and has not run in that form.
The top's ECO was last built on run 45 (run 46: 2,129 banned instances
replaced, 0 router markers, SS setup +3.9 ps, FF hold -49.6 ps on
`eg*_ready`, flat timing passes); its build on run 47 was stopped when run
47's routing markers were found, since the first closure changes again, and
the top ECO has no sign-off run on the current RTL. The top's own RTL
changed only in its checks, which synthesis drops; the slice gains one
register per staging slot.

After the route the top goes through sessions on its own extraction at SS,
TT and FF: clock pin slew, shift hold, the functional repair, which also
brings the allocator's count gate groups at the ends of the top's clock
spread back in, the route mend, the clock pin slew stage again, and the wire
check on the nets read back from a DEF (runs/top_route_eco.rst,
runs/slice_cq_release.rst). `eg*_ready` hold into the far columns' slices at
FF is the limit of the top (-27.9 ps in runs 45 and 47, 4 endpoints in each
mode): the egress trunk is clocked about as late at FF as at SS, since its
delay is mostly wire, while a delay cell on the port net costs 2.6 times at
SS what it gives at FF.

## Targets and results

Top figures of the first closure are of run 47 (run 48 where named); the top ECO's are of run 46, built on run 45.

| target | limit | result | run |
| --- | --- | --- | --- |
| function, bench runs | all pass | 12 of 12 pass at both levels (`scan_checks` among them); slice bench `cq_stall` passes | `make bench`, `make cq-stall` |
| throughput, workload spread evenly (each 16 tokens cover the 128 experts once) | at most 32 cycles per token | 29.609 (seeds 1 to 8: 29.556 to 29.790) | `make bench` (`bench_cycles_per_token`), runs/workload_spread.rst |
| throughput, random-uniform stress draw | reported, not a target | 30.978 (seed 1); seeds 1 to 8: 30.825 to 32.107, seeds 4 and 8 over 32 | `bench +test=stress`, runs/workload_spread.rst |
| gate-level simulation, slice netlists | all runs pass | 24 of 24 (synthesized and final netlists, run 42) | slice `signoff`, run 42 |
| gate-level simulation, top netlists | all runs pass | 24 of 24 on run 30's netlists with the bench's assertions started after the reset synchronizers fill (12 of 24 before: a synchronizer powered up with one spurious reset edge armed a slice's checks at 3 ns) | top `signoff --only gatesim`, run 30 |
| equivalence, final netlists to synthesis and RTL | proved | slice run 42: equiv 6 of 6, rtl 6 of 6; slice ECO run 43: equiv 6 of 6, rtl 6 of 6 alone and failed inside the full run (signoff/pending); top: 6 of 6 (run 30) | `signoff` checks `equiv`, `rtl` |
| mutants, top draw | 26 of 30, 14 of 20 in control | 28 of 30; 19 of 20 in control | `make mutants`, runs/top_mutants.rst |
| mutants, slice draw | 26 of 30, 14 of 20 in control | 27 of 30; 15 of 20 in control (current RTL, with the slice bench) | slice `signoff --only mutants`, runs/slice_mutants.rst |
| slice cells | about 22,000 (ceiling 44,000) | 34,490 at `CAND_DEPTH` 10 | slice synthesis, runs/slice_first_synthesis.rst |
| top cells | about 18,000 (ceiling 36,000) | 21,980 plus 8 slices | top synthesis, runs/top_trial_placement.rst |
| slice sign-off in full | SIGNOFF PASS | run 42: SIGNOFF PASS, 29 checks (commit ee65698; an earlier full run failed `rtl`, not repeated) | slice `signoff --record`, runs/slice_cq_release.rst |
| slice ECO for the late kit update | SIGNOFF PASS, no banned instance | run 43 on run 42: 0 banned instances in 311,276; full sign-off, run twice: 28 checks pass (setup +5.0 ps, hold +4.4 ps on the variant's extraction), `rtl` fails only beside the mutant draw and passes alone ('tool:' row in signoff/pending), SIGNOFF OPEN (commit ee813de); runs 35 and 40 of the RTL before: SIGNOFF PASS | `make eco-slice`, `make banned-check`, `signoff run signoff/tdr_slice_eco.toml` |
| top ECO for the late kit update | SIGNOFF PASS, no banned instance | run 46 on run 45: 0 banned instances in 1,939,460; SS setup +3.9 ps, FF hold -49.6 ps on `eg*_ready`, no slew pin, 0 router markers; flat timing: SS setup +25.1 ps, hold +12.1 ps, FF hold +3.1 ps, `clk_core` insertion 583.2 ps and skew 80.0 ps; sign-off not run, and not yet built on the current first closure (run 38 on run 37: `signoff --only` passed all but slack) | `make eco-top`, `make banned-check`, `make flat-timing-eco`, runs/slice_cq_release.rst |
| slice setup, extracted, SS | no violation | +7.1 ps (run 42, final stage; sign-off slack passes) | slice `signoff` |
| slice hold, extracted, SS and FF | no violation | +4.1 ps at FF (run 42, final stage; sign-off slack passes) | slice `signoff` |
| slice routing and DRC | no violation | 0 router violations, routing, DRC and LVS pass (run 42) | slice `signoff` |
| slice IR drop | at most 0.5% | 0.37% VDD, 0.46% VSS (run 42) | slice `signoff` |
| clk_core insertion inside the slice | at most 240 ps, 40 ps spread | 193.8 to 227.8 ps at SS, spread 34.0 ps (run 42, extracted) | `make slice-clock-check` |
| clk_egress insertion inside the slice | at most 110 ps | 137.1 ps at SS (run 42); 159.2 ps in run 27 | `make slice-clock-check`, runs/slice_clock_tree.rst |
| clk_core insertion, top port to every register | at most 595 ps | 568.9 ps at SS (run 47, flat timing of both extracted levels); runs 37 and 41: 554.4 ps | `make flat-timing`, runs/slice_cq_release.rst |
| clk_core skew across slices and top | at most 100 ps | 86.6 ps at SS (run 47, flat timing, after the route mend's buffers at the twelve earliest top registers); run 44: 118.8 ps; run 41: 86.4 ps | `make flat-timing`, runs/slice_cq_release.rst |
| setup and hold inside the die, flat | no violation | run 47: SS setup +34.0 ps, hold +11.9 ps (shift +24.1 ps); FF hold +5.1 ps, shift +6.2 ps | `make flat-timing`, runs/slice_cq_release.rst |
| egress ports at the top | 450 ps at the die edge | SS setup passes (run 47, sign-off); `eg*_ready` hold at FF -27.9 ps at 4 far-column endpoints (runs 45 and 47; runs 37 and 41: -21.7 ps); run 31: -49.2 ps | top `signoff`, run 47; runs/top_route_eco.rst |
| slice utilization | 53% at RTL freeze | 53.3% at the floorplan, 58% routed (run 42) | runs/rtl_freeze.rst, slice final stage |
| channels between slices | at most 12 um | 11.96 um | `make top-check` |
| SLVT share | at most 25% of cells | 2.5% of 40,385 slice cells (run 42), 12.3% of 29,533 top cells (run 47) | `floorplan-check-final`, `top-check-final` |
| scan shift through every chain | all chains shift | slice: 4 of 4 chains; top with eight slices: all chains, 5,277 top scan flops (run 47) | `scan-check-final` |
| four-state run of tdr_top after reset | no control output unknown | PASS, 264 of 264 flits | `make four-state` |
| slice floorplan rules on the final database | all hold | all hold | `floorplan-check-final` |
| top routing | no violation | run 47: 0 router markers after the slew stage's route; sign-off's routing check counts 8 M6 spacing markers between signal wires and the clock trunks (0.064 um against 0.072 um); run 48's stage left none of them after one round, and was stopped before writing its database; run 41: no marker | top `signoff`, runs/slice_cq_release.rst |
| top floorplan rules on the final database | all hold | all hold (run 47) | `top-check-final` |
| top sign-off in full | SIGNOFF PASS | run 47 (commit 9dd7829): SIGNOFF FAIL, 25 checks pass (LVS, DRC, IR, equiv, rtl, gatesim among them); routing fails on 8 M6 spacing markers, clocks only on a pending row with nothing left to fail (removed); slack open on `eg*_ready` hold at FF (-27.9 ps), sdc on its 'tool:' row; run 41: SIGNOFF FAIL, 26 checks pass | top `signoff`, runs/slice_cq_release.rst |
| top IR drop | at most 2.5% (the top's share of 3%), drawn to 2.4% | 2.16% VDD, 2.14% VSS at 270.0 mW (runs 45 and 47); runs 37 and 41: 2.28% and 2.22% at 268.3 mW | top `signoff`, run 47 |
| top DRC | no class beyond a stock block's | no marker outside the 18 classes that stock blocks break too (run 47, 489 of 2,442 windows; 409,010 markers in those classes not judged); run 30: 2 markers of M4.AUX.3 | top `signoff`, run 47 |

## Using it

The test command is `make check` (what `.ci/run` runs). It runs the reference
model's tests, the tests of the flow's Python scripts (tests/flow), the design files, the four-state reset run and its fault case,
the bench at both levels, the slice bench's `cq_stall` run (`make cq-stall`, Verilator), the mutants and coverage through `signoff`, the slice flow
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
`make route-check-fault` shows the top route session's fresh router check
counting a marker between two wires 5 nm apart on the final slice.
`make signoff` builds both levels and both ECOs to GDS, writes the top's bump
points (`make bumps`), runs `signoff` at the four configurations (slice, top,
slice ECO, top ECO, each top after its slice, whose report it reads), builds
the hand-off views of both closures, and runs the project's own scripts on the
final databases: the four-state run, the scan shift through every chain of
both levels (`scan-check-final`), the floorplan rules (`floorplan-check-final`,
`top-check-final`), the slice's clock budgets (`slice-clock-check`), the egress
port delays (`port-delay-check`), the banned cell count (`banned-check`) and
flat timing across the hierarchy with the clock insertion and skew of both
closures (`flat-timing`, `flat-timing-eco`). Under `make -j` each part starts
when the databases it reads exist, every part runs, and the target lists each
part's verdict and fails at the end if any failed. It takes many hours and has
not yet completed in one run. The slice took 36 minutes from synthesis to GDS
in run 23 on 4 and 12 threads, most of it in detailed route.
`make eco-slice` builds the slice's late kit update on the final slice
(`make kit` first builds the variant platform into build/), and
`make banned-check` counts banned instances in both levels' ECO databases.
`make eco-top` builds the top's ECO on the final top and ECO slice, and
`make flat-timing-eco` times both ECO levels flat. `make views` writes the
hand-off views of the first closure into build/views (GDS, LEF, Liberty per
corner, netlist, SPEF, SDC by mode, the slice's pin table); it ran on slice
run 33 and top run 37. `make views-eco` does the same for the ECO into
build/views_eco and has not yet run.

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
| `tests/` | model tests, flow script tests, test inputs, fault cases of the project's own checks |

## Open

- The top is not signed off. Run 47's full sign-off fails on eight M6
  spacing markers between signal wires and the clock trunks and is open on
  `eg*_ready` hold at FF (-27.9 ps at the far columns; three attempts, the
  cause and the best balance in runs/top_route_eco.rst) and on the shift
  mode's `sdc` 'tool:' row. The last routing stage that routes those
  markers' nets again has not completed a run (run 48 was stopped), so the
  top has no final database without them, and no sign-off after run 47.
- The trunk rule's spacing (0.064 um) is below what the LEF asks beside a
  wire of the rule's width (0.072 um). The tree stage still writes the rule
  so; the last routing stage raises it on the routed database. The next full
  run of the top should take the LEF's spacing at the tree stage.
- The top's ECO has to be built again on the current first closure; run 46
  (on run 45) holds no banned instance, routes to 0 router markers and passes
  flat timing at SS and FF, misses `eg*_ready` hold at FF by 49.6 ps for the
  same cause as the first closure, and has no full sign-off. The ECO's first
  route stopped on one pin with DRT-1231 in runs 36 and 38, although pin
  access finds an access point for every pin; the route session restarts
  with that net unrouted, and why the router loses the access point was not
  traced. Its route session routes about 9,300 nets again and has no fresh
  check of the kind the first closure's last stage now makes.
- Sign-off's `rtl` check gives different verdicts on the same files. On
  slice ECO run 43 it passes alone (`--only rtl`, twice) and fails inside
  both full runs, naming exactly the registers that surviving mutant 18 of the
  same run changes; on slice run 42 one full run failed it and the next
  passed. It is listed as the command's fault for the ECO configuration, and
  the slice's own configuration may meet it again in `make signoff`. No
  project check stands in, since it would copy the command's proof.
- The route mend stage's DRT-1231 restart repeats the route ECO stage's and
  the shared one (flow/scripts/route_retry.tcl) that the later stages use,
  and its clock buffer and hold cell procedures repeat each other's shape;
  the clock pin slew stage repeats the clock session's opening and split,
  and the last stage's rounds repeat route_markers.tcl's (`duplicates`).
  They stay until a run can rebuild the stages that read them. The mend leaves the late end of the top's spread (the allocator's
  queue 7 entry gates at 568.9 ps) as it is.
- The shift mode's `sdc` item reads the same egress port delays against a
  mean arrival of 488.1 ps where the functional mode reads 0 (run 30); it is
  listed as the command's ('tool:'). `make port-delay-check` stands in for
  it: every egress port on `clk_egress` from the die edge within each mode's
  limits, passing on runs 34, 41, 45 and 47 in both modes (1,048 ports), with
  `make port-delay-check-fault` refusing a shift SDC 1 ns short. Tried again
  in run 47's full sign-off, the item reads the same against 486.6 ps.
- The spine's M5 straps start at the slices' edge with a via stack, and
  where one stands within a track of a slice pin the route ECO stage cuts it
  back (62 strap ends in run 34). Moving those straps off the pin tracks in
  the grid stage would remove the cause; it has not been done.
- The slice's `clk_egress` tree reads 137.1 ps against the plan's 110 ps
  (run 42; three topologies tried, signoff/pending). The top's egress budget
  has to carry the difference.
- The slice rebuilt from the committed files (run 33) did not repeat run 27's
  layout with the same scripts, and the cause was not traced; it needed the
  new slew repair stage on the routed extraction.
- `duplicates` lists the opening of the top's three route sessions (read the
  database, SDC and SPEF per corner), the hold repair with the `eg*_ready`
  nets held in route_shift.tcl and route_eco.tcl, the wire removal before an
  incremental route in flow/tdr_slice/route_repair.tcl and
  flow/tdr_top/route_clock.tcl, and a `pin_slack` in cts.tcl and
  route_timing.tcl, and the openings of the top ECO's three sessions
  (eco/tdr_top.tcl, tdr_top_repair.tcl, tdr_top_route.tcl); they stay until a
  run can rebuild the stages that read them.
- The slice's hold repair at global route takes a 15 ps margin, and the
  egress clock 15 ps more uncertainty. That costs about 3,500 hold buffers
  (5,001 in all, 3% more cell area than run 23).
- `make signoff` has not run end to end, so release 1.0 is not tagged.
- Four mutants survive without a killing test because they change only an
  order or a time that the interface leaves free (slice 5, 18, 101 and 102,
  runs/slice_mutants.rst); the top's mutant 0 changes only `cq` beats that the
  allocator discards and is caught at the slice by `cq_stall`; the rest of the
  survivors are shown to change no port (runs/top_mutants.rst).
- The slice is 1.6 times the planned size (34,664 cells), so the die is
  about 735 x 324 um instead of 540 x 320 um.
- The workload figure depends on the stimulus seed. Of the random-uniform
  stress draws, seeds 4 and 8 exceed 32 cycles per token (the
  specification's workload, spread evenly, reads 29.556 to 29.790).
