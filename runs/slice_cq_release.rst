Candidate entries after an early walk end, and the checks in test mode
=====================================================================

Two faults of the RTL were found after both closures had been laid out.
Neither changes a slot decision or an egress packet at the top's ports. The
first breaks the slice's ``cq`` rule of *Katydid-TDR interface* ("Candidate
queue (cq)") and changes the slice netlist, so both levels were laid out
again and signed off again, for the first closure and for the late kit update.

Candidate entry after the walk
------------------------------

The head entry's beats are read from its staging slot's list bank until the
last one. The slot was released once the walk had ended and the payload was
complete, whether or not the entry had left on ``cq``. With ``cq_ready`` low
for a few hundred cycles after an early walk end (drop, or reroute at the
k-th grant), the token was dropped or sent, a later token took the slot, and
its list overwrote the bank under the waiting entry. The allocator discards
the beats after a walk's end, which is why the top's ports never showed it.

Fix: each slot has a bit that the commit clears and the entry's last beat
sets as it is loaded into the ``cq`` register. The drop and the crossbar's
ready both require it.

Test: the top bench cannot reach the ``cq`` port, so a slice bench
(``tdr_slice_tb``, run ``cq_stall``) plays the allocator and the crossbar
scheduler at the slice's ports and holds every beat to the token's ranked
list. ``make cq-stall`` runs it, and sign-off runs it for coverage and
mutants as an extra bench of the slice. On the RTL before the fix, seed 1:

.. code-block:: text

   cq_ready held low for 300 cycles after rank 1 of entry 3 at 225.204 ns
   error at 580.356 ns: cq entry 3 beat 3 is kind 0 data 0006d last 0, expected kind 0 data 0003c last 0
   error at 581.532 ns: cq entry 3 beat 4 is kind 0 data 00024 last 0, expected kind 0 data 0005f last 0
   ...
   error at 1775.172 ns: cq entry 16 beat 3 is kind 0 data 00044 last 0, expected kind 0 data 0002a last 0
   BENCH FAIL (14 errors)

Seeds 2 to 4 gave 14 errors each. After the fix: ``cq entries checked 26 of
26, transfers checked 12``, BENCH PASS (seeds 1 to 5).

Checks in test mode
-------------------

Every check of the RTL was armed by the first reset and stayed armed, so in
test mode the checks judged state that scan shift loads at random or that
the open clock gates reload on every edge. The checks now disarm while
``test_mode`` is 1 and arm again at the next reset with ``test_mode`` at 0.
The staging memory and the crossbar scheduler take ``test_mode`` for this
alone, so synthesis drops it there.

Test: the top bench's run ``scan_checks`` cuts saturated traffic with
``test_mode`` 1 and ``scan_en`` 0 while the ports transfer, then shifts 400
cycles at 100 MHz with random ``scan_in``, then resets with ``test_mode`` at
0 and checks traffic again. The bench keeps twelve runs, the most the
sign-off command takes, so ``egress_reset_last`` now runs as the second part
of ``egress_reset``. On the RTL before the fix (``signoff --only
lock,design,bench``: bench 15 of 16, SIGNOFF FAIL):

.. code-block:: text

   [1245000] %Error: tdr_token_store.sv:202: Assertion failed in tdr_tb.dut.u_slice3.u_token_store: token store: transfer kept no descriptor

That is 39 cycles into test mode with traffic. Seeds 2 to 4 stopped on the
candidate store's list check at 1,241 ns, on "more than 8 descriptors on one
slot" at 1,219 ns and on "pair read ahead of its write" at 1,211 ns. With the
traffic phase left out, the shift alone stopped after about 11 cycles. After
the fix the run passes at both levels (seeds 1 to 4, 1.6 s).

In RTL, ``scan_en`` moves no data, because the chains are stitched after
synthesis, so ``scan_checks`` in RTL is test mode with the clock gates open at
100 MHz. Real shifting happens only in the gate-level runs of the final
netlist, which carry no assertions and show only that the block works again
after the reset. The checks are off for the whole of test mode, so they would
not catch a fault that arises there.

Layout of the slice, runs 42 and 43
-----------------------------------

The slice was built again from a clean build folder on the new RTL, with
the same scripts and thread counts as runs 39 and 40: ``make final-slice``,
then ``make eco-slice`` on its result. Detailed routing ran beside the bench,
mutant and coverage runs of the change, so its times are not comparable with
run 39's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 39 (RTL before)
     - run 42
   * - final, extracted SS setup
     - +9.9 ps
     - +7.1 ps
   * - final, extracted FF hold
     - +5.1 ps
     - +4.1 ps
   * - hold buffers
     - 5,077
     - 4,954
   * - detailed route
     - 0 markers, 1,261 s
     - 0 markers, 3,039 s (3 markers from iteration 8 to 26)
   * - slew repair on the routed extraction
     - 24 buffers on 8 nets
     - 10 buffers on 3 nets, routed again in 1,967 s, worst load pin 308.2 ps before
   * - ``clk_core`` at SS (``make slice-clock-check``)
     - 188.7 to 222.4 ps
     - 193.8 to 227.8 ps, spread 34.0 ps
   * - ``clk_egress`` at SS
     - 137.6 ps
     - 137.1 ps (limit 110 ps, signoff/pending)

The pins keep their order, sides and layers. Their positions along the north
and south edges moved by 48 to 96 nm, so the committed pin table was written
again from run 42 (``make views``). ``make floorplan-check-final`` holds on
run 42 (SLVT 2.5% of 40,385 cells, 10,473 scan flops).

Run 43, the late kit update on run 42: 2 lowest-drive SLVT cells and 15 AOI
or OAI gates of five or more inputs replaced, 124 cells added, 19 resized,
2 moved (the egress hub and ``u_egress.eg_data[13]``, the two entries of the
frozen list it wrote), 323 nets given new guides, routed to 0 markers. On the
variant's extraction: SS setup +7.5 ps, FF hold +4.4 ps, no slew, capacitance
or fanout violation. ``make banned-check`` finds no banned instance in the
slice's ECO database (311,276 instances) and fails on the top's, which does
not exist yet.

Sign-off of the slice
---------------------

The first full ``signoff run signoff/tdr_slice.toml -j 2 --record`` on run 42
(commit 2f36f0f) ran beside the slice ECO's sign-off and the top's route.
It passed 26 checks and failed ``rtl``, the final netlist against the RTL,
after 12,326 s:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 12326 s
           fail registers: 5508 of 10457 registers' next states differ from the RTL: u_xsrc.offer_after[1], ...
           fail macros: 11 of 491 macro inputs differ from the RTL: u_token_store.u_bank1.u_ram/ce_in, ...
           note: 7 registers of the RTL have no partner: u_token_store.slot_refs[15][3], u_egress.write_ptr[4], ...
           note: 8 registers of the final netlist have no partner: _55709_, _55710_, _55711_, _55712_, ...

The registers without a partner are not new. A synthesis of the RTL before
the change (commit b1a0559, same script) has the same four unnamed copies of
``u_egress.queue_read_expert``, the same merged ``xd_valid_q`` and the same
``slot_refs[15]`` names, and the check passed on that RTL's layouts (runs 33
and 39). The
same check on the slice ECO's netlist (``--only rtl``, same RTL) passed 6 of
6 in 698 s. The full run was then repeated on run 42 unchanged (commit
ee65698, ``-j 3``) and ``rtl`` passed in 7,948 s, so the first failure did
not repeat. Its cause was not traced. The first run reported the check 12,326 s
after its start and the second 7,948 s after its start, both under a load of
about 15.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 7948 s
   PASS  gatesim      24 of 24 items passed, 7355 s
   PASS  mutants      2 of 2 items passed, 7954 s
   SIGNOFF PASS tdr_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of that run (runs/signoff.csv): SS setup +7.1 ps, hold +4.1 ps, IR
drop 0.46%, 31.4 mW, 40,385 placed cells, mutants 90% and 75%.

``signoff run signoff/tdr_slice_eco.toml -j 2 --record`` on run 43 (commit
ee65698) passes 28 checks, frozen (5 of 5), DRC, LVS, slack (SS setup
+5.0 ps, hold +4.4 ps), gatesim and mutants among them, and fails ``rtl`` in
the same way as the first slice run:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 10907 s
           fail registers: 5511 of 10460 registers' next states differ from the RTL: u_xsrc.offer_after[1], ...
           note: 4 registers of the final netlist have no partner: _55709_, _55710_, _55711_, _55712_
   SIGNOFF FAIL tdr_slice_eco (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record

The same configuration at the same commit, run with ``--only rtl``, passed
6 of 6 before (698 s) and after (572 s) that run. The registers said to
differ are exactly those that the surviving mutant 18 of the same run
changes, the round robin's ``pool`` in the crossbar source (``later != 0``
stuck at 0), and the 5,492 unmatched registers lie behind them. The check's
verdict thus depends on what runs beside it, and a mutant's model appears to
reach it. It is listed as the command's fault in signoff/pending, with the
check run alone and the same run's equiv and gatesim standing in.

The full run was repeated on run 43 unchanged (commit ee813de, ``-j 2``),
and ``rtl`` failed again inside it in the same way, on its 'tool:' row:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 10918 s
           fail registers: 5511 of 10460 registers' next states differ from the RTL: u_xsrc.offer_after[1], ...
   SIGNOFF OPEN tdr_slice_eco (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal the first run's, so runs/signoff.csv is unchanged.

Top
---

``make final-top`` on slice run 42 (run 44) placed and built the tree and
global route, and its detailed route stopped after iteration 12 as set, with
15 router markers (run 41: 16), in 5,926 s beside both slice sign-offs. The
clock session routed its 4 buffers' leaves in 3,381 s and the shift session
ended. The functional session's route of its changes then stopped:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_xbar.gen_source\[3\].flit\[29\]$_DFF_P_/SE does not have access point
   Error: route_eco.tcl, 303 DRT-1231

This is the stop that the top ECO's route meets on another scan enable pin
(runs 36 and 38), and it did not occur in run 41. The session now handles it
as the ECO does, but without leaving the session: the named pins' nets lose
their wires and the route starts again, at most four times. The router
writes nothing to the database before it ends, so the new start sees the
wires as they were. In run 44 the second attempt routed past the stop:

.. code-block:: text

   route_eco: DRT-1231 at u_xbar.gen_source\[3\].flit\[29\]$_DFF_P_/SE, wires of net19600 removed, route starts again
   route_eco: the route of the changes took 5603 s in 2 attempts
   route_eco: 8 router markers in build/flow/tdr_top/reports/route_eco_changes_drc.rpt
   route_eco: round 1: 10 nets routed again

The marker round routed the 10 nets of those 8 markers again and left the
same 8, at the same places:

.. code-block:: text

   Short M2 (390.4060 181.4760 390.4430 181.4940) net:_01248_, net:net21399
   Short M2 (237.5500 167.7420 237.5870 167.7600) net:_00571_, net:net15855
   Short M2 (402.6910 183.5460 402.7280 183.5640) net:net14246, net:net21399
   Short M2 (235.2460 150.3360 235.2830 150.3540) net:clknet_0_u_alloc.gen_count\[76\].count_clk, net:net21396
   Metal Spacing M3 (249.3900 150.3730 249.3910 150.4070) net:VSS, net:net21395
   Lef58CutSpacingTable V3, twice on _00308_, and V4 on u_xbar.gen_dest\[6\].out_flit\[15\]

Four of the five metal markers are on nets of buffers that this session's
repair added in the allocator's and crossbar's densest rows
(``load_slew21395``, ``load_slew21396``, ``wire21394``, ``wire21399``), and the
first attempt had the same 8 after its second iteration, so the restart did
not cause them. Run 41 ended this session with none. The session's single
marker round cannot clear them, and the causes it mends do not cover them,
so the next step is to keep those buffers off the crowded pin rows, or to
mend these markers' cause, before the session runs again.

The final stage on that database (``7_final``, 7_final.log) reads:

.. code-block:: text

   final: extracted ss setup wns 4.7 tns 0.0 hold wns 23.8 tns 0.0
   final: extracted ff setup wns 171.0 tns 0.0 hold wns -28.0 tns -95.5

The FF hold misses are the ``eg*_ready`` ports into the far columns' slices
(eg4_ready -28.0 ps, eg0_ready -27.6 ps, eg7_ready -20.0 ps, eg3_ready
-19.9 ps), the paths of the top's pending rows, 6.3 ps worse than run 41's
-21.7 ps. No slew, capacitance or fanout violation is reported.

On run 44, ``make top-check-final`` (SLVT 12.3% of 29,498 top cells),
``make port-delay-check`` (1,048 egress ports in each mode) and the slice
part of ``make scan-check-final`` pass. ``make flat-timing`` at SS passes
setup (+34.0 ps) and hold (+11.9 ps) inside the die and fails the skew:

.. code-block:: text

   group         pins      min      max     mean
   top           5277    450.0    568.8    518.8
   u_slice0     10291    505.7    539.5    520.8
   u_slice3     10291    488.6    522.4    503.6
   insertion 568.8, skew 118.8
   flat timing ss: FAIL: clk_core skew 118.8 ps over 100

The spread is the top's own registers (run 41: 468.1 to 554.4 ps). The
functional session's spread repair (route_core_spread.rpt) found the
crossbar source 2 flit gate early (473.0 to 488.9 ps) and moved its gate and
buffers from SLVT to LVT, and found the allocator's queue 7 entry gates late
(566.8 to 568.8 ps) with no delay buffer of their own to remove, so it
changed nothing at either end of the spread: the earliest registers at
450.0 ps are not behind a gate group it treats, and the late ones need
another remedy. The top's tree or spread repair has to change for the
current slice before the session runs again. Flat timing at FF passes, and
``make scan-check-final`` passes at both levels (5,277 top scan flops). The
top's sign-off and its ECO had not run when this record was written.

Route mend (run 45)
~~~~~~~~~~~~~~~~~~~

Both faults of run 44 are mended by a new stage on the routed database, after
the functional session and before fill (flow/tdr_top/route_mend.tcl, ``make -f flow/tdr_top/Makefile mend``), so that run 44's place, tree, route and repair sessions stand. It
reads the functional session's database with its own extraction.

The early end of the skew was twelve top registers without a clock gate,
none of which the spread repair treats:

.. code-block:: text

   450.0 u_xbar.u_sched.gnt_mask[2]    leaf clkbuf_1_0_0_clk_core_registers_0_out
   452.7 u_alloc.credit_batch_q[14]    leaf clkbuf_1_0_0_clk_core_registers_2_out_regs
   453.6 u_xbar.u_sched.gnt_mask[3]    leaf clkbuf_1_1_0_clk_core_registers_0_out
   ...
   472.6 u_xbar.xd_valid[6]            leaf clkbuf_1_0_0_clk_core_registers_2_out_regs

Five hang on the register tree's west branch (``clk_core_registers_0``, 450.0
to 458.2 ps), placed beside slices 0 and 4 at x of 47 to 187 um, where the
trunk passes early. Seven sit near the leaf buffers of the central branch,
whose leaves reach over about 100 um and arrive at up to 519.8 ps. In a trial
session, slower Vt on the west branch's buffers (SLVT to LVT, and its five
delay buffers LVT to RVT) left the earliest top register at 452.6 ps, since
the central branch's early registers share their leaves with later ones. So
each register gets BUFx2 buffers at its clock pin, one at a time, until it arrives within 20 ps of the top registers' mean, with hold at
its D and SI pins held to 10 ps at SS, TT and FF (SI timed with the test
controls freed). At ``credit_batch_q[0]`` the second buffer left less hold at
SI, and a hold cell ahead of that pin let it take three
(reports/route_mend_skew.rpt):

.. code-block:: text

   top registers at SS before: 450.0 to 568.8 ps, mean 518.8 ps, spread 118.8 ps
   u_alloc.credit_batch_q\[0\]$_DFF_P_: 457.1 to 506.3 ps with 3 buffers, hold cells at SI SI, hold at D and SI 18.1 to 17.8 ps
   u_xbar.u_sched.gnt_mask\[2\]$_SDFF_PP0_: 450.0 to 506.5 ps with 3 buffers, hold cells at none, hold at D and SI 98.0 to 69.5 ps
   top registers at SS after: 479.9 to 568.8 ps, mean 518.9 ps, spread 89.0 ps (the changed nets without parasitics)

That adds 34 cells (32 buffers and 2 hold cells) and changes 39 nets. The
late end (the allocator's queue 7 entry gates, 566.8 to 568.8 ps, behind
delay buffers that other gates share) is left as it is.

The 8 markers had come back unchanged when the marker round routed their own
10 nets again, so the stage routes each marker's neighbourhood: the nets of
every cell within 2 um of a marker (nets with a non-default rule or more than
40 pins only when a marker names them), 1,485 nets with the changed ones. One
route, 3,348 s, ended clean, and the router's checker afresh beside the
changed clock nets found nothing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2772.
   [INFO DRT-0199]   Number of violations = 136.
   [INFO DRT-0199]   Number of violations = 112.
   [INFO DRT-0199]   Number of violations = 0.
   route_mend: round 1 took 3348 s in 1 attempts
   route_mend: 0 router markers left
   route_mend: 0 markers beside the changed clock nets

The final stage on it reads SS setup +4.7 ps and hold +24.7 ps, FF hold
-27.9 ps on the same ``eg*_ready`` paths, and no slew, capacitance or fanout
violation:

.. code-block:: text

   final: extracted ss setup wns 4.7 tns 0.0 hold wns 24.7 tns 0.0
   final: extracted ff setup wns 171.0 tns 0.0 hold wns -27.9 tns -95.5

``make flat-timing`` on run 45 passes at both corners, and the skew is back
inside its limit:

.. code-block:: text

   mode   setup WNS          TNS failing  hold WNS          TNS failing  unclocked  seconds
   func        34.0          0.0       0      11.9          0.0       0          0      603
   shift     8947.3          0.0       0      26.8          0.0       0          0      404
   group         pins      min      max     mean
   top           5277    481.3    568.9    519.0
   u_slice3     10291    488.6    522.4    503.7
   u_slice1     10291    509.5    543.2    524.5
   insertion 568.9, skew 87.6
   flat timing ss: PASS
   flat timing ff: PASS

At FF, hold inside the die is +5.1 ps in func and +8.2 ps in shift. The
shift figure at SS fell from 36.1 to 26.8 ps: its worst path now ends at the
SI pin of a delayed register (``u_xbar.u_sched.gnt_mask[50]`` to ``u_xbar.xd_valid[6]``,
whose clock passes three of the new buffers). ``make top-check-final`` (SLVT 12.3%
of 29,532 top cells), ``make port-delay-check`` (1,048 egress ports in each
mode) and ``make scan-check-final`` (every chain of both levels, 5,277 top
scan flops) pass.

Top ECO (run 46)
~~~~~~~~~~~~~~~~

``make eco-top`` on run 45 and slice ECO run 43 (run 46), beside run 45's
sign-off, replaced 2,124 lowest-drive SLVT cells and 5 AOI and OAI gates of
five or more inputs. Its first route took 4,647 s and its second, after the
repair on its own extraction, 2,833 s; neither stopped on DRT-1231, and both
ended with 0 router markers (reports/route_drc_7_first.rpt and
route_drc_7_final.rpt):

.. code-block:: text

   eco: start, extracted, banned cells untimed ss setup wns -22.9 tns -255.0 hold wns 18.1 tns 0.0
   final: extracted ss setup wns -0.1 tns -0.1 hold wns 26.0 tns 0.0
   repair: after repair ss setup wns 3.9 tns 0.0 hold wns 26.0 tns 0.0
   final: extracted ss setup wns 3.9 tns 0.0 hold wns 26.0 tns 0.0
   final: extracted ff setup wns 149.2 tns 0.0 hold wns -49.6 tns -179.0
   eco: final electrical violations slew 0, capacitance 0, fanout 0

The FF hold misses are the ``eg*_ready`` paths of the first closure's
pending rows, as in run 38 (-40.0 ps). The ECO's spread repair found the
top's registers at 502.7 to 582.8 ps on the variant's extraction, and the
allocator's queue 7 entry gates late with no delay buffer of their own, as in
run 44. The frozen excepts were written again from run 45 and run 46
(signoff/tdr_top_eco.frozen.toml, 509 instances).

``make banned-check`` passes at both levels: no banned instance in the slice
ECO's 311,276 instances and in the top ECO's 1,939,460.

``make flat-timing-eco`` at SS passes on run 46 with slice ECO run 43:

.. code-block:: text

   mode   setup WNS          TNS failing  hold WNS          TNS failing  unclocked  seconds
   func        25.1          0.0       0      12.1          0.0       0          0      642
   shift     8938.2          0.0       0      36.0          0.0       0          0      474
   top           5277    503.2    583.2    536.6
   insertion 583.2, skew 80.0
   flat timing ss: PASS

At FF it passes too (hold inside the die +3.1 ps in func, +5.5 ps in shift).

Sign-off of run 45
~~~~~~~~~~~~~~~~~~

``signoff run signoff/tdr_top.toml -j 6 --record`` on run 45 (commit
fca2ffd), beside the top ECO's build:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 4487 s
   OPEN  slack        28 of 30 items passed, 2926 s
           fail hold/func/FF: -0.027924 ns (at least 0), eg4_ready to u_slice4/eg_ready; 4 of 13525 endpoints miss
   FAIL  clocks       5 of 7 items passed, 10878 s
           fail slew/func/TT: 98.783 ps (at most 60), u_xbar.u_sched.gnt_mask[17]$_SDFF_PP0_/CLK; 2 of 5277 pins over
   OPEN  sdc          19 of 21 items passed, 10890 s
   PASS  ir           2 of 2 items passed, 11743 s

Lock, size, design, structure, equiv (6 of 6), placement, bench, rtl,
coverage, gatesim (24 of 24), mutants, grid, macros, parasitics,
electrical, corners, power, crossings and constrained pass as well. The
clock pin is a far pin of the leaf ``clkbuf_1_0_0_clk_core_registers_2_out_regs``,
which the mend stage routed again after it moved three of that leaf's
registers onto buffers of their own; the mend has no slew check on an
extraction after its route, as the clock session has. It stands in
signoff/pending with that next step. The ``sdc`` 'tool:' row was tried
again and reads the shift mode's egress port delays against 486.6 ps
([-0.4866, 3.513] ns), as before.
DRC passes (3 of 3, 13,158 s; the deck ran on 489 of 2,442 windows, and
409,002 markers in 18 rules that stock blocks break too are not judged). The
routing check was still running its tiles when the run was stopped, so it has
no verdict and wrote no figures to runs/signoff.csv.

Clock pin slew after the mend (run 47)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new stage after the mend (flow/tdr_top/route_slew.tcl, ``make -f flow/tdr_top/Makefile slew``)
reads the mend's database with its own extraction and does what the clock
session does after the first route: the pins over 57 ps at TT, grouped with
those of the same leaf within 20 um, move to a BUFx4 at the group's centroid
on that leaf, and the changed leaves are routed, with the router's checker
afresh beside them. The final stage reads its database. On run 45's mend
database (reports/route_slew.rpt):

.. code-block:: text

   worst clock pin slew 98.8 ps at TT, 1 leaf nets with pins over 57.0 ps
   route_slew: clknet_1_0_0_clk_core_registers_2_out_regs_slew_0 takes 2 pins off clknet_1_0_0_clk_core_registers_2_out_regs: u_xbar.u_sched.gnt_mask\[17\]$_SDFF_PP0_/CLK 98.8 ps, u_xbar.u_sched.gnt_mask\[20\]$_SDFF_PP0_/CLK 98.7 ps
   u_xbar.u_sched.gnt_mask\[17\]$_SDFF_PP0_: on clknet_1_0_0_clk_core_registers_2_out_regs_slew_0_out, hold at D and SI 23.2 ps, clock pin slew 9.1 ps at TT (estimate)
   u_xbar.u_sched.gnt_mask\[20\]$_SDFF_PP0_: on clknet_1_0_0_clk_core_registers_2_out_regs_slew_0_out, hold at D and SI 85.4 ps, clock pin slew 9.1 ps at TT (estimate)
   route of 1 buffers' leaves: 0 router markers, 2781 s in 1 attempts
   0 markers beside the changed nets in the fresh check

The stage's first try stopped before any change: the buffer's name, the
clock session's ``_tt_0`` on the same leaf, was taken, and the database gave
no instance. Its buffers now take the suffix ``_slew_N``.

The final stage (run 47) reads SS setup +4.7 ps and hold +24.1 ps, and FF
hold -27.9 ps on the ``eg*_ready`` paths of the pending rows:

.. code-block:: text

   final: extracted ss setup wns 4.7 tns 0.0 hold wns 24.1 tns 0.0
   final: extracted ff setup wns 171.0 tns 0.0 hold wns -27.9 tns -95.5

Every register clock pin of the top at TT on the final extraction, read in a
one-off OpenROAD session with the route sessions' views and the same slew
query as the stage (not a committed check; sign-off's ``clocks`` judges): the worst is 28.3 ps, at
``u_xbar.gen_source[3].flit[15]``, and none is over 57 ps.

``make flat-timing`` on run 47 passes at both corners:

.. code-block:: text

   mode   setup WNS          TNS failing  hold WNS          TNS failing  unclocked  seconds
   func        34.0          0.0       0      11.9          0.0       0          0      647
   shift     8947.3          0.0       0      24.1          0.0       0          0      445
   top           5277    482.2    568.9    519.0
   insertion 568.9, skew 86.6
   flat timing ss: PASS
   flat timing ff: PASS

At FF, hold inside the die is +5.1 ps in func and +6.2 ps in shift.
``make top-check-final`` (SLVT 12.3% of 29,533 top cells), ``make
port-delay-check`` (1,048 egress ports in each mode) and ``make
scan-check-final`` (every chain of both levels, 5,277 top scan flops) pass on
run 47.


Sign-off of run 47
~~~~~~~~~~~~~~~~~~

``signoff run signoff/tdr_top.toml -j 6 --record`` on run 47 (commit
9dd7829), beside the first part of the top ECO's build on run 47 and the
stage below, took 11,697 s:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 11697 s
           fail rules/Metal_Spacing/M6: 8 in .../routing/violations.txt: _03451_ and clk_core_h_0_out at 244.596 162.592 um, _04333_ and clk_core_trunk_2_out at 238.476 157.952 um, _04523_ and clk_core_h_0_1_out at 231.996 149.984 um and 5 more
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  clocks       7 of 8 items passed, 10522 s
           fail pending/slew/*/TT: nothing fails under the pending row tdr_top:clocks:slew/*/TT: remove the row
   OPEN  slack        28 of 30 items passed, 4518 s
           fail hold/func/FF: -0.027924 ns (at least 0), eg4_ready to u_slice4/eg_ready; 4 of 13525 endpoints miss
   OPEN  sdc          19 of 21 items passed, 10525 s
   SIGNOFF FAIL tdr_top (not signed off): 25 passed; failed: routing, clocks; open: slack, sdc; not applicable: frozen, antenna, rebuilt, faults, record

The clock pin slew passes: ``clocks`` failed only on its pending row, which
had nothing left to fail and is removed. LVS, DRC (489 of 2,442 windows;
409,010 markers in 18 rules that stock blocks break too, not judged), equiv
6 of 6, rtl, gatesim 24 of 24, electrical, crossings, power (270.0 mW) and
IR (2.16% VDD, 2.14% VSS) pass. The ``sdc`` 'tool:' row was tried again and
reads against 486.6 ps as in run 45. runs/signoff.csv holds this run's top
figures (replacing run 41's).

The eight routing markers are M6 spacing between a signal wire and a clock
trunk: six at x 228 to 247 um, beside the trunk buffers in the middle of the
spine where the mend routed the neighbourhoods of run 44's markers again,
and two at x 464.6 um beside ``clk_egress_east_out``. The trunk rule is
three times the minimum width (0.096 um) at twice the minimum spacing
(0.064 um), and the signal wires stand 0.064 um from the trunk; the
technology LEF's M6 table asks 0.072 um beside any wire wider than 0.032 um.
The router, and its checker run afresh on the flow's database, take a trunk
wire at its rule's spacing and report nothing there, with the rule's spacing
raised to 0.072 um as well (trial on run 47's database, boxes of 8 um around
each marker). Read back from a DEF of the nets in which each wide segment is
a RECT of its own, as sign-off reads them, the same checker reports them;
the stage below counts seven of the eight, and leaves out the eighth
(``_04333_``), whose box starts within 0.05 um of one of the checker's tile
edges, where that stage takes a marker for an artefact of the tile. Run 41
had none of these markers, and run 37 had two of the same kind.

Routed wires as sign-off reads them (run 48, stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A last stage on the routed top (flow/tdr_top/route_trunk.tcl, ``make -f flow/tdr_top/Makefile trunk``), after the clock pin slew stage, writes the routed wires as a DEF of
the nets alone, with a RECT of the trunk rule's width over each wide segment
(flow/scripts/nets_def.py), removes every wire and reads them back. It
raises the trunk rule's M6 and M7 spacing from 0.064 to 0.072 um, the LEF's
for the rule's width, checks the whole die afresh in 171 pieces of at most 40
by 40 um, routes again the nets that the markers name (not the trunks), and
checks the pieces around them again. The checker's markers depend on the
global route cells it is given: on the route's cells of 0.57 um it found
neither the M6 spacing nor the M3 markers of run 47, on cells of 17/7 um (as
sign-off checks) it finds both, so the check sets those cells and gives the
route's back for the router.

Run 48 ran that stage at commit b46572e on run 47's slew stage database:

.. code-block:: text

   route_trunk: check of 171 pieces in 977 s: 27 markers, 1 at a piece's or tile's edge left out
   route_trunk: round 1: route 2590 s, 0 router markers
   route_trunk: check of 39 pieces in 344 s: 9 markers, 0 at a piece's or tile's edge left out

The first check counted 7 of sign-off's 8 M6 spacing markers, and 20 markers
of single nets (M3 Min Width and end-of-line markers on repair nets of the
functional session, one Corner Spacing on M5), which sign-off's check left
out. After the route, no M6 spacing marker is left in the pieces checked
again; 9 single-net markers are, net17806 and net13496 among them with the
same markers as before their route, and three end-of-line markers on the
trunk ``clk_core_h_1_1_out``. The stage then began a second round on the
single nets; it was stopped there, since it could not end before the
session's landing, so run 48 wrote no database and has no final stage.

The stage now counts a marker between two nets also at an edge (run 48 left
out ``_04333_`` beside ``clk_core_trunk_2_out`` there, which sign-off
counts), and lists single-net markers without routing their nets again
(commit bf9c7a2). It has not run in that form. The next steps are that
stage, the final stage, flat timing and the top's checks on its result, the
top's full sign-off, and the top ECO built on it.
