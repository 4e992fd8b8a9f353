Runs
====

One line per run of the flow that decided something. Function runs, such as
`Mutants at the top level <mutants_first.rst>`_, have records of their own. Setup and hold are at SS
(0.63 V, 100 C) with ideal clocks and placement parasitics until the clock tree
is built. Area is standard cells plus macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
     - record
   * - 1
     - slice
     - synthesis, ``CAND_DEPTH`` 12
     -
     -
     -
     -
     -
     - 10,475
     - `Slice size at first synthesis <slice_first_synthesis.rst>`_
   * - 2
     - slice
     - synthesis, ``CAND_DEPTH`` 10
     -
     -
     -
     -
     -
     - 9,937
     - `Slice size at first synthesis <slice_first_synthesis.rst>`_
   * - 3
     - slice
     - placement
     - 0 (worst +74)
     - 0
     - +7.6
     - not routed
     - not routed
     - 10,926
     - `Slice trial placement <slice_trial_placement.rst>`_
   * - 4
     - top
     - placement
     - -36
     - -1,595
     -
     - not routed
     - not routed
     -
     - `Top trial placement <top_trial_placement.rst>`_
   * - 5
     - top
     - placement, registered batch clear, 172 um slice
     - 0 (worst +160)
     - 0
     - +8.7
     - not routed
     - not routed
     - 3,351 (top cells)
     - `Top trial placement <top_trial_placement.rst>`_
   * - 6
     - slice
     - clock tree, repair at SS and FF
     - 0 (worst +9.2)
     - 0
     - +26.3 (FF +14.6)
     - not routed
     - not routed
     - 11,825
     - `Slice trial clock tree <slice_trial_cts.rst>`_
   * - 7
     - slice
     - placement, scan chains stitched
     - 0 (worst +75.5)
     - 0
     - -4.2 (scan hops, before hold repair)
     - not routed
     - not routed
     - 10,926
     - `Scan chains by location <scan_stitch.rst>`_
   * - 8
     - top
     - placement, scan chains stitched, scan_out gated
     - 0 (worst +148.5)
     - 0
     - +10.5
     - not routed
     - not routed
     - 3,351 (top cells)
     - `Scan chains by location <scan_stitch.rst>`_
   * - 9
     - slice
     - placement, ``eg_last`` reset (34,494 cells)
     - 0 (worst +73.1)
     - 0
     - -3.3 (scan hops, before hold repair)
     - not routed
     - not routed
     - 10,936
     - `Scan chains by location <scan_stitch.rst>`_
   * - 10
     - top
     - placement on run 9's slice (21,980 cells, die 735.2 x 324.1 um)
     - 0 (worst +132.7)
     - 0
     - +10.6
     - not routed
     - not routed
     - 3,371 (top cells)
     - `Top trial placement <top_trial_placement.rst>`_
   * - 11
     - slice
     - clock tree, chains by leaf, LVT tree
     - 0 (worst +18.2)
     - 0
     - +21.6 (FF +4.8)
     - not routed
     - not routed
     - 11,884
     - `Slice clock tree with chains by leaf <slice_cts.rst>`_
   * - 12
     - slice
     - clock tree, chains by leaf, SLVT tree and gates, delay cells for hold
     - 0 (worst +41.0)
     - 0
     - +28.6 (FF +8.8)
     - not routed
     - not routed
     - 11,720
     - `Slice clock tree with chains by leaf <slice_cts.rst>`_
   * - 13
     - slice
     - global route on run 12, then detailed route (stopped in filler placement)
     - 0 (worst +0.4, global route)
     - 0
     - +33.3 (FF +10.0)
     - 0
     - 1 after 60 iterations
     - 11,720
     - `Slice routing, first attempt <slice_route.rst>`_
   * - 14
     - top
     - clock tree trial on views from run 13, before repair
     - -262.4 (egress outputs)
     - -123,986
     - -324.6 (``eg_ready``)
     - not routed
     - not routed
     -
     - `Top clock tree, first trial <top_cts_trial.rst>`_
   * - 15
     - slice
     - GDS (placement to final, extracted)
     - -17.9 (``eg_valid``)
     - -17.9
     - +22.7 (FF +0.5)
     - 0
     - 0
     - 11,747
     - `Slice to GDS <slice_route_second.rst>`_
   * - 16
     - top
     - global route and repair on the views of run 15
     - -129.0 (egress outputs)
     - -38,913
     - -5.8 (FF -89.9, ``eg_ready``)
     - 0
     - not routed
     -
     - `Top on the routed slice <top_route.rst>`_
   * - 17
     - top
     - first pass to GDS from run 16, detailed route stopped after iteration 0
     - -122.9 sign-off on the corrected copy (``eg3_valid``), +15.8 flat inside the die
     - -37,540 sign-off (output setup)
     - -116.7 sign-off at FF (``eg2_ready``), -11.3 flat inside the die at FF
     - 0
     - 26,438 router violations
     -
     - `Top on the routed slice <top_route.rst>`_
   * - 18
     - top
     - tree stage again with distinct net names, global route; stopped in detailed route when sign-off's gate-level run found the re-stitch fault
     - -129.0 (global route, as run 16)
     - -38,913
     - -5.8 (FF -89.9)
     - 0
     - not finished
     -
     - `Top on the routed slice <top_route.rst>`_
   * - 19
     - top
     - placement to GDS again with the re-stitch fix, detailed route stopped after iteration 0
     - -128.4 extracted with the views (-136.5 at global route)
     - -40,506
     - -36.3 (FF -122.0, ``eg_ready``)
     - 0
     - 25,847 router violations
     - 173,851
     - `Top on the routed slice <top_route.rst>`_
   * - 20
     - top
     - synthesis with the new chain order, timing-driven placement at 0.4, tree stage with the trunks on M6 and M7, global route
     - -88.2 (global route, before repair)
     - -8,677.6
     - -14.2 (FF -58.2, ``eg_ready``)
     - 0
     - not routed
     - 173,353 (tree stage)
     - `Top clock tree on global-route parasitics <top_tree_trials.rst>`_
   * - 21
     - slice
     - frozen netlist again, eg_valid's registers held at the pin, clock gates cloned by location, tree built on the gates and free registers, leaf balance, egress tree from the pin; placement to GDS (detailed route 4,113 s on 12 threads)
     - 0.0 extracted at SS
     - 0.0
     - 31.4 (FF -5.7, write data into bank 1)
     - 0
     - 6 router violations (Rect Only on M5, egress hub net)
     - 11,397 um2 cell area, 56%
     - `Slice clock trees for the revised budget <slice_clock_tree.rst>`_
   * - 22
     - top
     - tree stage on run 20's placement with the ``clk_core`` H-tree from the spine center, the top's register groups on chains off the center, ``clk_egress`` from the south edge and ``eg_ready`` delay cells, then the global route stage
     - -12.7 (global route, after repair)
     - -50.1
     - 10.3 (FF -0.5, ``eg_ready``)
     - 0
     - not routed
     - 173,274 (tree stage)
     - `Top clock trees from the spine center <top_h_tree.rst>`_
   * - 23
     - slice
     - synthesis to GDS with each SRAM clock one level up, a second egress buffer at the pin, single-width hub; full sign-off
     - +1.3 extracted at SS (sign-off 0.4)
     - 0.0
     - 29.5 (FF 3.8)
     - 0
     - 0 router violations; sign-off 2 M4.W.3 markers on the double-width root
     - 11,388 um2 cell area, 56%
     - `Slice clock trees for the revised budget <slice_clock_tree.rst>`_
   * - 24
     - slice
     - tree stage to GDS with a three-wide root rule, electrical repair at global route, 15 ps hold margin; full sign-off
     - +13.0 extracted at SS
     - 0.0
     - 30.4 (FF 7.9)
     - 0
     - 0; sign-off DRC passes
     - 11,733 um2 cell area, 58%
     - `Slice clock trees for the revised budget <slice_clock_tree.rst>`_
   * - 25
     - slice
     - tree stage to GDS with eg_valid's registers on a BUFx16f hub; full sign-off
     - +2.4 extracted at SS
     - 0.0
     - 31.0 (FF -1.7, ``eg_stop`` to ``flit_index``)
     - 0
     - 0; sign-off DRC passes
     - 11,734 um2 cell area, 58%
     - `Slice clock trees for the revised budget <slice_clock_tree.rst>`_
   * - 28
     - slice
     - ECO for the late kit update on run 23: 14 banned instances replaced, repair on the variant's extraction, routed again within the kept guides, GDS; sign-off PASS
     - +6.7 (sign-off, SS)
     - 0
     - +32.1 (FF +9.6)
     - not reported (incremental global route)
     - 0
     - 11,403 um2 cell area, 56%
     - `Slice ECO for the late kit update <slice_eco.rst>`_
   * - 26
     - top
     - abstract of slice run 25 to detailed route: H-tree with the allocator's group on the center net, global route in func, shift and func again
     - +11.9 (global route, after repair)
     - 0.0
     - 23.7 (FF 5.0; shift FF 10.7)
     - 0
     - 22 router violations after the ninth iteration, still routing
     - 173,237 (tree stage)
     - `Top clock trees from the spine center <top_h_tree.rst>`_
   * - 27
     - slice
     - tree stage to GDS with a buffer at each scan input and egress hold repaired under 25 ps of uncertainty; full sign-off PASS
     - +3.4 extracted at SS (sign-off 3.3)
     - 0.0
     - 31.9 (FF 9.2)
     - 0
     - 0; sign-off DRC passes
     - 11,741 um2 cell area, 58%
     - `Slice clock trees for the revised budget <slice_clock_tree.rst>`_
   * - 29
     - slice
     - ECO for the late kit update on the first closure (run 27): 14 banned instances replaced, 34 cells added, routed again within the kept guides; sign-off PASS
     - +3.5 (sign-off, SS, variant)
     - 0
     - +33.4 (FF +10.1)
     - not reported (incremental global route)
     - 0
     - 11,747 um2 cell area, 58%
     - `Slice ECO for the late kit update <slice_eco.rst>`_
   * - 30
     - top
     - abstract of slice run 27 to GDS: detailed route to iteration 12, route ECO stage with no rerouting round (trunk rule on M6 and M7 for four nets, 12 VSS strap ends cut), final, flat timing, full sign-off
     - +3.8 extracted at SS; flat +8.1
     - 0.0
     - -68.2 at FF (ingress and scan ports into the slices); flat -14.2 at FF
     - 0
     - 28 router markers before the route ECO stage; LVS passes
     - 21,980 cells plus 8 slices
     - `Top route on the first closure's slice <top_route_markers.rst>`_
   * - 31
     - top
     - tree stage to GDS with the trunk rule on M6 and M7 alone and the tree builder's stray dummy load removed
     - see record
     -
     -
     - 0
     - 16 router markers after iteration 12 (14 at VSS strap ends, 2 at a slice's edge)
     -
     - `Top route on the first closure's slice <top_route_markers.rst>`_
   * - 32
     - top
     - route ECO on run 31's route in the session before run 33 (shift hold, eg*_ready delay cells on the extraction, clock pin slew, slew), 73 nets routed again; its full sign-off did not finish before the machine was replaced
     - +10.8 extracted at SS
     - 0.0
     - -11.3 at SS, -20.4 at FF (eg3_ready, eg7_ready)
     - 0
     - 0 router markers
     - 21,980 cells plus 8 slices
     - `Repair on the routed, extracted levels <top_route_eco.rst>`_
   * - 33
     - slice
     - rebuilt from the committed files on a new machine; slew repair stage on the routed extraction (24 buffers on 8 scan_en and test_mode nets); full sign-off PASS
     - +9.9 (sign-off)
     - 0.0
     - +5.1 (sign-off, FF)
     - 0
     - 0; sign-off DRC passes
     - 7,149.5 um2 cell area
     - `Slice rebuilt from the committed files <slice_rebuild.rst>`_
   * - 35
     - slice
     - ECO for the late kit update on run 33: 13 banned instances rebuilt, 39 cells added, 14 resized, routed again within the kept guides; sign-off PASS
     - +7.0 (sign-off, variant)
     - 0.0
     - +11.7 (sign-off)
     - not reported (incremental global route)
     - 0; sign-off DRC passes
     -
     - `Slice rebuilt from the committed files <slice_rebuild.rst>`_
   * - 34
     - top
     - abstract of slice run 33 to GDS: route, then the clock, shift and functional sessions on the extraction with the route of their changes; sign-off --only structure, slack, clocks, electrical, routing; flat timing
     - +5.8 extracted at SS; flat +33.3
     - 0.0
     - -21.7 at FF (eg0_ready, 4 endpoints); flat +6.0 at FF
     - 0
     - 16 router markers after iteration 12, 0 after the functional session's route
     - 30,540 top cells plus 8 slices
     - `Repair on the routed, extracted levels <top_route_eco.rst>`_
   * - 36
     - top
     - ECO for the late kit update on run 34: 2,124 banned instances replaced, 2,067 cells resized, 9,327 nets routed again; detailed route stopped with DRT-1231
     - 0.0 (variant extraction, SS)
     - 0.0
     - -39.4 at FF (eg*_ready)
     - not reported (incremental global route)
     - route stopped
     -
     - `Repair on the routed, extracted levels <top_route_eco.rst>`_
   * - 37
     - top
     - run 34's functional route session again with the clk_core spread repair (one delay buffer removed, eight clock cells to LVT), final; flat timing, top, port delay and scan checks
     - +5.8 extracted at SS; flat +33.3
     - 0.0
     - -21.7 at FF (eg*_ready, 4 endpoints); flat +6.0 at FF
     - 0
     - 0 router markers after the functional session's route
     - 30,539 top cells plus 8 slices; clk_core 554.4 ps insertion, 86.2 ps skew (flat, SS)
     - `Repair on the routed, extracted levels <top_route_eco.rst>`_
   * - 38
     - top
     - ECO for the late kit update on run 37: 2,124 banned instances replaced, routed (one restart after DRT-1231), then repaired on its own extraction and routed again; banned count, flat timing, sign-off --only
     - +5.1 extracted at SS (variant); flat +5.3
     - 0.0
     - -40.0 at FF (eg*_ready); flat +14.5 at SS
     - not reported (incremental global route)
     - 0 router markers after each route
     - clk_core 575.3 ps insertion, 90.0 ps skew (flat, SS)
     - `Repair on the routed, extracted levels <top_route_eco.rst>`_
   * - 39
     - slice
     - rebuilt from the committed files on a third machine, as run 33; full sign-off PASS
     - +9.9 (sign-off)
     - 0.0
     - +5.1 (sign-off, FF)
     - 0
     - 0; sign-off DRC passes
     - 7,149.5 um2 cell area
     - `Slice rebuilt from the committed files <slice_rebuild.rst>`_
   * - 40
     - slice
     - ECO for the late kit update on run 39, as run 35; full sign-off PASS
     - +7.0 (sign-off, variant)
     - 0.0
     - +11.7 (sign-off)
     - not reported (incremental global route)
     - 0; sign-off DRC passes
     - 7,155.0 um2 cell area
     - `Slice rebuilt from the committed files <slice_rebuild.rst>`_
   * - 41
     - top
     - rebuilt on slice run 39 to GDS; spread repair's swaps ahead of the incremental global route and a fresh router check beside its nets; full sign-off: routing and DRC clean, open only on slack and sdc
     - +5.8 extracted at SS
     - 0.0
     - -21.7 at FF (eg*_ready, 4 endpoints)
     - 0
     - 0 router markers after the functional session's route; no fresh check marker
     - 30,539 top cells plus 8 slices
     - `Repair on the routed, extracted levels <top_route_eco.rst>`_
   * - 42
     - slice
     - RTL with the candidate store's hold of a slot until its entry has left, to GDS; slew repair on 3 nets; full sign-off SIGNOFF PASS, 29 checks (a first full run had failed rtl on 5,508 registers; not repeated, not traced)
     - +7.1 extracted at SS
     - 0.0
     - +4.1 at FF
     - not reported
     - 0 router markers (3 from iteration 8 to 26 of the route)
     - 58% utilization, 40,385 cells
     - `Candidate entries after an early walk end <slice_cq_release.rst>`_
   * - 43
     - slice
     - ECO for the late kit update on run 42: 17 banned instances replaced, 124 cells added, 19 resized; full sign-off: 28 checks pass, rtl fails beside the mutant draw (passes alone, signoff/pending)
     - +7.5 (variant extraction)
     - 0.0
     - +4.4 at FF (variant extraction)
     - not reported (incremental global route)
     - 0 router markers
     - 0 banned instances in 311,276
     - `Candidate entries after an early walk end <slice_cq_release.rst>`_
   * - 44
     - top
     - on slice run 42: routed (15 markers after iteration 12), clock and shift sessions; the functional session's route stopped with DRT-1231 on a scan enable pin and routed again in the session; 8 markers left after the marker round (M2 shorts beside the session's new buffers); final stage; flat timing at SS fails clk_core skew (118.8 ps, the top's own registers 450.0 to 568.8 ps)
     - +4.7 extracted at SS
     - 0.0
     - -28.0 at FF (eg*_ready, 4 endpoints); +23.8 at SS
     - 0
     - 8 router markers after the functional session
     - not reported
     - `Candidate entries after an early walk end <slice_cq_release.rst>`_
   * - 45
     - top
     - run 44's functional session's database through the new route mend stage: clock buffers at the 12 earliest top registers, each remaining marker's neighbourhood (1,485 nets) routed again; final stage; flat timing passes at SS and FF (clk_core insertion 568.9 ps, skew 87.6 ps at SS)
     - +4.7 extracted at SS
     - 0.0
     - -27.9 at FF (eg*_ready, 4 endpoints); +24.7 at SS
     - 0
     - 0 router markers after the mend's route, 0 in the fresh check beside the changed clock nets
     - 29,532 top cells plus 8 slices
     - `Candidate entries after an early walk end <slice_cq_release.rst>`_
   * - 46
     - top
     - ECO for the late kit update on run 45 with slice ECO run 43: 2,129 banned instances replaced, repair and route in two passes, shift timing; flat timing at SS passes (clk_core insertion 583.2 ps, skew 80.0 ps)
     - +3.9 extracted at SS (variant)
     - 0.0
     - -49.6 at FF (eg*_ready); +26.0 at SS
     - not reported (incremental global route)
     - 0 router markers after each pass
     - 0 banned instances in 1,939,460
     - `Candidate entries after an early walk end <slice_cq_release.rst>`_
   * - 47
     - top
     - run 45's mend database through the new clock pin slew stage: the 2 far pins over 57 ps at TT of one leaf moved to a BUFx4, the leaf routed again; final stage; flat timing passes at SS and FF (clk_core insertion 568.9 ps, skew 86.6 ps at SS)
     - +4.7 extracted at SS
     - 0.0
     - -27.9 at FF (eg*_ready, 4 endpoints); +24.1 at SS
     - 0
     - 0 router markers after the stage's route, 0 in the fresh check beside the changed nets
     - 29,533 top cells plus 8 slices
     - `Candidate entries after an early walk end <slice_cq_release.rst>`_
   * - 48
     - top
     - run 47's slew stage database through the new stage that reads the routed wires back from a DEF with the trunks' wide segments as RECTs: 27 markers in the first check (7 M6 spacing beside the trunks), one route round, no M6 spacing marker in the second check; stopped in its second round, no database
     -
     -
     -
     -
     - 0 router markers after the first round; 9 single-net markers in the second check
     -
     - `Candidate entries after an early walk end <slice_cq_release.rst>`_
