Repair on the routed, extracted levels (runs 32 to 38)
=====================================================

Run 31 (`Top route on the first closure's slice <top_route_markers.rst>`_) left
three classes open after its final stage: ``eg*_ready`` hold at FF
(-49.2 ps), a reset port's shift hold at TT (-9.5 ps) and 7 pins over the slew
limit, with the clock pin slew at TT over 60 ps at three registers. All of them
come from the difference between the global route's estimate, which the earlier
repairs read, and the extraction, which sign-off reads. The top's route now
ends in sessions that time the routed top on its extraction at SS, TT and FF:
a clock session (``flow/tdr_top/route_clock.tcl``), the shift hold session
(``route_shift.tcl``) and the functional repair and route
(``route_eco.tcl``), each made from ``make -f flow/tdr_top/Makefile route``.

Run 32: route ECO on run 31's route
-----------------------------------

The route ECO stage ran on run 31's routed database in the session before
this one (commit edcf69f), with the clock pin slew mended in the functional
session.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - shift session
     - TT hold in shift from -9.5 to -2.1 ps (``eg4_ready`` left)
   * - functional session
     - 7 slew pins to 0; TT clock pin slew from 75.8 to 52.8 ps; 14 delay
       cells on the ``eg*_ready`` port nets, each kept only while SS setup
       stays above 5 ps
   * - route of the changed nets
     - 73 nets in 1,346 s, 0 router markers
   * - final stage (extracted)
     - SS setup +10.8 ps; SS hold -11.3 ps at
       ``u_alloc.gen_queue[4].gen_token_slice.u_queue.in_ready``; FF hold
       -20.4 ps (``eg3_ready`` and ``eg7_ready``; ``eg0_ready`` and
       ``eg4_ready`` -17.7 ps)

The SS hold miss came from the clock repair: the buffer that split
``credit_batch_q[5]``'s leaf stood at the centroid of two pins far apart, and
the session timed the new buffer's input without the wire to it. The clock
repair therefore moved to a session of its own before the others, which
groups far pins within 20 um, routes the changed leaves and extracts the top
again before any timing repair (run 34). A full sign-off of run 32 was started
and had passed lock, size, structure, design, equiv, bench, coverage, rtl,
gatesim (24 of 24), crossings, placement, grid, macros and lvs when the machine
was replaced; its other checks did not finish, and the run left no record.

``eg*_ready`` at the far columns
--------------------------------

The far columns' ``eg*_ready`` hold at FF is the limit of the top. The slices
capture ``eg*_ready`` behind the egress trunk and their own egress tree, while
the ports count from the ``clk_egress`` port with no minimum input delay. The
trunk's delay is mostly wire: the extraction takes its triple-width M6 and M7 at
the resistance of a minimum-width wire (run 31: 1,670 ohm over 140.5 um on
``clk_egress_repeater_1_out``, 11.9 ohm/um), and one set of RC rules serves
every corner, so the trunk is about as slow at FF as at SS (slice 0's
``clk_egress`` pin 173.1 ps at FF against 118.6 ps on the tree stage's
estimate). A delay cell on the data path costs 2.6 times as much at SS as it
gives at FF (HB2xp67: about 15.5 ps at FF, 40 ps at SS), so the cells that
would meet hold at FF spend more SS setup than the far columns have: on run
31 their base was -49.1 ps at FF with +94.7 ps of SS setup, and the best
balance found is about -18 ps at FF with +15 ps at SS. The near columns
(``eg1``, ``eg2``, ``eg5``, ``eg6``) pass with +17 ps.

Attempts, each with its run: repair_timing's hold repair on the port nets
(runs 19 and 20: it left them, RSZ-0064, and later crashed with RSZ-3009 on a
port buffer's output); delay cells counted at the tree stage on the global
route's estimate (runs 30 and 31: -49.2 ps at FF once routed); delay cells
counted after the route on the extraction, bounded by SS setup (run 32:
-20.4 ps). A faster far trunk was weighed and not built: splitting a trunk
segment of about 120 um saves about as much wire delay at FF as the new
repeater adds, and makes the far slices' egress outputs later at SS.

Run 34: the top on slice run 33
-------------------------------

``make final-top`` from the abstract of slice run 33 (`Slice rebuilt from the
committed files <slice_rebuild.rst>`_), placement and the tree stage on four
threads, detailed route and the clock session on twelve.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree stage (global-route estimate)
     - ``clk_core`` insertion 514.2 ps, skew 99.2 ps at SS; ``clk_egress`` at
       the slice pins 112.9 to 173.7 ps at SS
   * - global route with repair and the shift pass
     - SS setup +20.3 ps, FF hold +6.7 ps; shift FF hold +10.2 ps
   * - detailed route (iteration 12, 2,299 s)
     - 16 markers (8 Metal Spacing, 8 Short)
   * - clock session (extraction)
     - worst register clock pin slew 73.7 ps at TT on one leaf of the
       register tree; three BUFx4 take six far pins
       (``u_xbar.u_sched.gnt_mask[4]`` and five more); the 4 changed nets
       routed in 1,482 s
   * - shift session (extraction)
     - 2 cells; TT hold -17.0 ps and FF hold -55.4 ps left, all on
       ``eg*_ready``, whose nets the session leaves to the next
   * - functional session (extraction)
     - 17 ``eg*_ready`` delay cells (the near columns reach +10.3 to
       +12.7 ps of hold; at ``eg0_ready`` a further HB1xp67 would leave
       -4.8 ps of SS setup); 2 slew pins mended; 21 cells added, 3 resized,
       38 nets changed; 62 strap ends beside slice pins cut; the changes
       routed in 1,016 s to 0 router markers
   * - final stage (extracted, views for the slices)
     - SS setup +5.8 ps, SS hold +19.2 ps, FF hold -21.7 ps (TNS -71.1 ps)

The functional session first stopped at ``eg1_ready``: the global route
stage's hold repair had put an HB4xp67 ahead of the port buffer, and the
session looked for a buffer there. It now takes a delay cell as the port's
first cell too; the clock and shift sessions, which do not call that
procedure, were not run again after the fix.

Sign-off checks on run 34 (``signoff run signoff/tdr_top.toml --only
structure,slack,clocks,electrical,routing -j 4``): structure passes (6 of
6). Electrical passes every item and fails only on its pending row, which is
removed. Slack: SS setup, TT hold and SS hold pass in both modes; FF hold
misses by 21.7 ps at ``eg0_ready`` into ``u_slice0/eg_ready``, 4 endpoints
(the far columns) in each mode. The reset port's shift hold at TT, -9.5 ps in
run 31, passes. Clocks passes every item (3,465 s), the TT clock pin slew
among them, and fails only on its pending row, which is removed. Routing passes
every item (4,031 s) and fails only on its pending row, which is removed.

Sign-off's shift-mode ``sdc`` item, listed as the command's ('tool:'), was
tried again on run 34 (``signoff --only sdc``, 2,838 s): 19 of 21 items pass,
and in shift it reads the same egress port delays against a mean arrival of
477.4 ps ([-0.4774, 3.523] ns on ``eg*_ready``, [0.4774, 4.477] ns on the
egress outputs), where the functional mode reads them against 0. The row
stays; ``make port-delay-check`` passes on run 34 in both modes.

Flat timing on run 34 (``make flat-timing``, both levels extracted):

.. list-table::
   :header-rows: 1

   * - corner
     - func setup / hold WNS (ps)
     - shift setup / hold WNS (ps)
     - clk_core insertion / skew (ps)
     - clk_egress insertion / skew (ps)
   * - SS
     - +33.3 / +14.6
     - +8,933.8 / +29.6
     - 559.9 / 107.2 (limits 595 / 100)
     - 353.0 / 134.2
   * - FF
     - +456.5 / +6.0
     - +9,367.2 / +11.6
     - 436.1 / 116.8
     - 272.7 / 106.7

Setup and hold pass inside the die at both corners. ``clk_core`` skew misses
its limit at SS by 7.2 ps: the slices' registers arrive at 487.1 to 547.2 ps
and the top's at 452.6 to 559.9 ps. The latest is
``u_alloc.gen_count[35].value[3]``, behind one of the allocator's count clock
gates (``report_clock_latency`` on the top with the slice views gives the
same 559.9 ps there). Run 31 had the top's registers at 452.2 to 531.7 ps.
That gated tree's delay was not traced further.

``make top-check-final``: every rule holds, SLVT 11.5% of 30,540 top cells.
``make port-delay-check``: 1,048 egress ports pass in both modes.

Run 36: the top's ECO on run 34
-------------------------------

``make eco-top`` on run 34 with the ECO slice of run 35: 2,108
lowest-drive SLVT cells and 16 AOI or OAI gates of five or more inputs were
banned instances; after the replacement and repair on the variant's
extraction, SS setup 0.0 ps and FF hold -39.4 ps (the ``eg*_ready`` ports), no
slew violation; 118 cells added, 81 swapped, 2,067 resized, 509 moved and
9,327 nets routed again. Setup was repaired because the variant's capacitance
took SS setup to -0.8 ps at the start. The detailed route stopped with
DRT-1231: ``u_alloc.gen_count[50].value[4]$_DFF_P_/SE`` has no access point.
No ECO database was written, so the top's banned count and its ECO sign-off
have not run.

Run 37: the top's register spread brought in
---------------------------------------------

Traced on run 34's final top with the slice views at SS (``report_checks
-format full_clock_expanded`` to the registers at each end, and the latest
clock arrival at each of the 5,277 top register clock pins): the skew was the
top's own spread, since the slices' registers (487.1 to 547.2 ps) lay inside
the top's (452.6 to 559.9 ps), and each end of it was one allocator count
gate's group of twelve registers. ``gen_count[96]`` (452.6 to 454.5 ps) hangs
on leaf buffer ``clkbuf_leaf_10`` of the register tree, behind three of the
tree builder's delay buffers. ``gen_count[35]`` (557.7 to 559.9 ps) sits
behind six: ``delaybuf_32`` with a fanout of four, a chain of four more, a
leaf buffer, and ``delaybuf_25`` alone between that leaf and its gate. The
token index gate's group came next at the early end (462.4 to 463.6 ps),
``gen_count[8]`` and ``gen_count[28]`` at the late end (up to 554.4 ps).

The functional route session (``route_eco.tcl``) now brings each count gate's
group that reaches beyond 45 ps of the top registers' mean arrival at SS
back in, ahead of its hold repair (``eco/top_skew.tcl``): a late group loses
the delay buffer that drives its gate alone, and an early group's gate and the
buffers below it go from SLVT to LVT, which keeps their footprints and wires.
On run 34's shift session database: ``delaybuf_25_clk_core`` removed; the
gates and the three buffers of ``gen_count[96]`` and of the token index gate
to LVT (eight cells). The session's estimate, with the changed net not yet
routed, put the top's registers at 468.1 to 554.4 ps (``route_core_spread.rpt``).
The rest of the session ran as in run 34: 17 ``eg*_ready`` delay cells, FF
hold -22.6 ps left at ``eg4_ready``, the changes routed in 1,330 s to 0
router markers. Final stage: SS setup +5.8 ps, SS hold +19.2 ps, FF hold
-21.7 ps (TNS -71.2 ps), as in run 34.

Two makes ran this session at once for its first minute (``make final-top``
and the ``make eco-top`` that depends on it, started one after the other);
the first stopped reading a SPEF that the second was writing, and the second,
whose own SPEF and log were complete, built the run.

Flat timing on run 37 (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - corner
     - func setup / hold WNS (ps)
     - shift setup / hold WNS (ps)
     - clk_core insertion / skew (ps)
   * - SS
     - +33.3 / +14.6
     - +8,933.8 / +29.6
     - 554.4 / 86.2 (limits 595 / 100)
   * - FF
     - +456.5 / +6.0
     - +9,367.2 / +11.6
     - 436.1 / 116.8

At SS the top's registers now arrive at 468.2 to 554.4 ps and the slices' at
487.1 to 547.3 ps, so ``clk_core`` meets both limits. The figures inside the
die are those of run 34. Skew at FF is reported, not judged, since the
specification's limits hold at SS.

``make top-check-final``: every rule holds, SLVT 11.4% of 30,539 top cells.
``make port-delay-check``: 1,048 egress ports pass in both modes.
``make scan-check-final``: every chain shifts, 5,277 top scan flops (69 s).

Full sign-off of run 37 (``signoff run signoff/tdr_top.toml -j 6 --record``,
commit d45b8b7, 8,836 s): SIGNOFF FAIL, 24 checks pass (lock, size,
structure, design, equiv 6/6, rtl, bench 16/16, coverage, gatesim 24/24,
crossings 5/5, placement, mutants, parasitics, electrical 13/13, corners,
grid, power, exceptions, clocks, constrained, ir, macros, lvs, goals). Slack
is open only on the ``eg*_ready`` FF hold (-21.7 ps, 4 of 13,525 endpoints
in each mode), and ``sdc`` only on its 'tool:' row (shift, against 477.3 ps).
Failed:

* routing, 2 Metal Spacing markers on M6, each between a trunk net with the
  trunk's wide rule and a net that the spread repair's route changed:
  ``clk_core_h_0_out`` and ``u_alloc.token_clk`` at (275.736, 162.080) um,
  ``clk_egress_repeater_1_out`` and ``clknet_0_u_alloc.gen_count[96].count_clk``
  at (243.760, 159.040) um. The router reported no marker there. The two gate
  output nets were routed again because their gates changed master (a swap in
  Vt, which keeps the footprint). Run 34 passed routing.
* drc, on its pending row alone: nothing fails under ``tdr_top:drc`` (run
  30's two M4.AUX.3 markers are gone), so the row is removed; 407,549 markers
  in the 17 rules that stock blocks break too are not judged.
* levels: no run of the slice's own was found under build/signoff on this
  machine, where the slice's sign-off had written its report elsewhere. The
  power check then counted no slice power (18.6 mW), so power, IR and levels
  were run again with the slice's reports where the configuration looks for
  them. The figures that this run recorded in runs/signoff.csv were not
  kept, since its power left out the slices.

``signoff run signoff/tdr_top.toml -j 4 --only power,ir,levels`` on run 37,
with slice run 33's and run 35's reports under build/signoff: power passes at
268.3 mW, each slice counting with the 31.21 mW of its own run; IR passes at
2.28% on VDD (15.9 mV at ``u_xbar.gen_source[0].flit[28]``) and 2.22% on
VSS, against 2.5%; levels passes.

Run 38: the top's ECO on run 37
-------------------------------

``make eco-top`` on run 37 with the ECO slice of run 35, then the second
pass (``make -f eco/tdr_top.mk final``, run here with the first pass's
database kept by ``-o``, since its route script had changed only in the
names that the second pass gives it).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - start, variant extraction (banned cells untimed)
     - SS setup -0.9 ps (TNS -2.6 ps), FF hold -39.5 ps; 7 slew pins
   * - banned cells
     - 2,108 lowest-drive SLVT cells replaced, 16 AOI or OAI gates of five
       or more inputs rebuilt; ``clk_core`` at the top's registers 484.2 to
       574.8 ps, spread 90.6 ps, so the spread repair changed nothing
       (``gen_count[28]`` the latest, with no delay buffer of its own)
   * - first repair (start's extraction)
     - SS setup +0.1 ps, FF hold -39.5 ps, no slew pin; 118 cells added, 83
       swapped, 2,067 resized, 509 moved; 9,327 nets routed again
   * - first route
     - the first session stopped with DRT-1231 on
       ``u_alloc.gen_count[50].value[4]$_DFF_P_/SE`` in its second
       optimization iteration (as in run 36); it removed the wires of that
       pin's net (``net18918``) and the second session routed to 0 router
       markers in 2,300 s
   * - first pass extracted
     - SS setup -29.5 ps (TNS -124.4 ps) from ``u_alloc.decode_onehot[8]``
       (SDFHx1, 186.7 ps of output slew at a fanout of 9) through the
       allocator decode into ``gen_queue[7]``'s fill count; SS hold
       +16.2 ps; FF hold -40.0 ps; 8 slew pins (up to 341.6 ps against 320)
   * - second repair (first pass's extraction)
     - SS setup +5.1 ps, no slew pin; 3 cells added, 64 swapped, 4
       resized, 17 nets routed again
   * - second route and final
     - 0 router markers (1,978 s); SS setup +5.1 ps, SS hold +29.3 ps, FF
       hold -40.0 ps (TNS -145.8 ps) on ``eg*_ready``, no slew, capacitance
       or fanout violation; shift: SS hold +37.9 ps, FF hold -40.0 ps on the
       same ports

The first pass's repair timed the 9,327 nets that it routes again without
wire, which is why the routed ECO read 29.5 ps worse than the repair; the
second pass repairs on the ECO's own extraction, where only its 17 changed
nets lack wire.

``make banned-check``: no banned instance in the slice ECO (311,647) or the
top ECO (1,937,146 instances counted).

Flat timing of the ECO levels (``make flat-timing-eco``, slice run 35 and
top run 38, both with the variant's extraction), at SS: func setup
+5.3 ps, hold +14.5 ps; shift setup +8,916.4 ps, hold +31.5 ps;
``clk_core`` insertion 575.3 ps and skew 90.0 ps (limits 595 and 100), the
top's registers at 485.3 to 575.3 ps and the slices' at 509.8 to 573.8 ps.

``signoff run signoff/tdr_top_eco.toml -j 8 --only
size,frozen,structure,slack,electrical,clocks,levels,power,ir`` on run 38
(commit 389c38f, 3,758 s): size, frozen (5 of 5), structure, power
(270.8 mW, each ECO slice at its own run's power), electrical (13 of 13),
clocks (7 of 7), levels and IR pass: 2.37% on VDD and 2.31% on VSS against
2.5% (run 37: 2.28% and 2.22%). Slack fails on ``eg*_ready`` hold at FF,
-40.0 ps, 7 of 13,525 endpoints in func and 8 in shift; SS setup passes
(+5.1 ps). The full sign-off of the ECO (DRC, LVS, routing, the logic
checks) has not run. Picture: runs/top_eco.png.

Run 41: the top rebuilt, with a fresh check beside the spread repair
--------------------------------------------------------------------

Run 37's two sign-off routing markers lay between the wide clock trunk and the
output nets of two clock gates whose cells the spread repair had swapped from
SLVT to LVT. The router had routed those nets again and reported no marker.
Two changes went into the functional route session for this run:

* the spread repair makes its Vt swaps before the incremental global route
  starts, so that the swapped cells' nets keep their guides, and removes the
  late group's delay buffer after it starts, as before;
* after the route of the changes, the router's checker runs afresh over boxes
  5 um around the nets of every cell the spread repair changed, and the nets
  of each marker between one of those nets and another shape are routed again
  (``route_checked`` in ``flow/scripts/route_markers.tcl``). A check over a
  box also reports markers where the box or the checker's own tiles cut a
  wire, so markers of a single net and markers within 0.05 um of a tile edge
  are left out. ``make route-check-fault`` shows the check counting two
  signal wires 5 nm apart on M5 of the final slice (3 markers).

The checker's memory grows with the area it checks: more than 30 GB for the
whole slice, more than 20 GB for 190 by 70 um of the top, 7.2 GB and 51 s for
40 by 40 um of the top. The first session of this run was stopped by the
kernel's out-of-memory killer while a trial check of the larger size ran beside
it, so the check now works in pieces of at most 40 by 40 um, and the session
was run again from its start.

The build folder was lost with the machine, so the top was built from the
abstract of slice run 39 with ``make final-top`` at commit 401f721 (the route
session at 7f80878), with the thread counts of run 34. Every stage up to the
functional route session repeated run 34: 16 router markers after iteration
12, the clock session's three buffers (1,492 s), the shift session's TT and
FF hold of -17.0 and -55.4 ps on ``eg*_ready``, and the same 17 delay cells on
the ``eg*_ready`` nets.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - spread repair
     - the same eight cells to LVT and ``delaybuf_25_clk_core`` removed;
       the top's registers at 468.1 to 554.4 ps on the estimate
   * - route of the changes
     - 59 nets (43 changed, the rest named by markers), 1,181 s, 0 router
       markers
   * - fresh check
     - 15 nets of the spread repair's cells in 4 boxes: no marker between
       them and another shape; 116 markers of single nets or at tile edges
       left out
   * - final stage (extracted, views for the slices)
     - SS setup +5.8 ps, SS hold +19.2 ps, FF hold -21.7 ps (TNS -71.1 ps)
       on ``eg*_ready``, as in run 37

``make top-check-final`` (SLVT 11.4% of 30,539 top cells), ``make
port-delay-check`` (1,048 egress ports in both modes) and ``make
scan-check-final`` (every chain, 5,277 top scan flops, 49 s) pass on run 41.

Flat timing on run 41 (``make flat-timing``): SS func setup +33.3 ps and hold
+14.6 ps, shift setup +8,933.8 ps and hold +29.6 ps; FF func hold +6.0 ps and
shift hold +11.6 ps; ``clk_core`` insertion 554.4 ps and skew 86.4 ps at SS
(limits 595 and 100), the top's registers at 468.1 to 554.4 ps and the slices'
at 487.1 to 547.2 ps. At FF the skew reads 112.0 ps (run 37: 116.8 ps),
reported and not judged. Run 37 read 468.2 ps at the earliest top register and
86.2 ps of skew; the 0.2 ps between the runs was not traced.

The two gate output nets of run 37's markers kept their wires through the
session: ``u_alloc.token_clk`` and ``clknet_0_u_alloc.gen_count[96].count_clk``
hold the same 140 and 273 wire entries in the shift session's database and in
the route session's, so the router did not route them again once the swaps
came ahead of the incremental global route.

Full sign-off of run 41 (``signoff run signoff/tdr_top.toml -j 6 --record``,
commit 1226a5c, with slice run 39's report in place, about 5,650 s):
SIGNOFF FAIL, 26 checks pass (lock, size, structure, design, equiv 6/6, rtl,
bench 16/16, coverage, gatesim 24/24, crossings 5/5, placement, mutants,
parasitics, electrical 13/13, corners, grid, power, exceptions, clocks 7/7,
constrained, IR, macros, LVS, DRC, levels, goals).

* routing fails on one item alone: its pending row, since nothing fails under
  it (5 of 6 items pass, no marker). The row is removed.
* slack is open on the ``eg*_ready`` FF hold, -21.7 ps at 4 of 13,525
  endpoints in each mode, and sdc on its 'tool:' row (shift read against
  477.4 ps); both rows stay.
* power 268.3 mW with each slice at its own run's 31.21 mW; IR 2.28% on VDD
  and 2.22% on VSS against 2.5%; DRC passes with no marker outside the 17
  rules that stock blocks break too (489 of 2,442 windows; 407,547 markers in
  those rules not judged).

With the routing row gone, every check of run 41 that fails is on a pending
row, so the first closure's top stands at the two open items. Its figures
replace run 30's in ``runs/signoff.csv`` (setup +5.8 ps, hold -21.7 ps,
268.3 mW, cell area 4,934.9 um2, 915,863 um of wire).
