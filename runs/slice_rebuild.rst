Slice rebuilt from the committed files (runs 33 and 35)
======================================================

The machine that held the build folder was replaced, so the slice was built
again from a clean build folder with ``make final-slice`` (placement and the
tree on four threads, detailed route on twelve), from the same RTL and flow
scripts as run 27, the first closure.

Run 33
------

The first build did not repeat run 27. Its final stage read SS setup +9.2 ps
and FF hold +4.4 ps (run 27: +3.4 and +9.2), and the egress tree reached its
registers at up to 138.8 ps at SS (run 27: 159.2). Why the same scripts gave
another layout was not traced. ``signoff run signoff/tdr_slice.toml --record``
on it: 27 checks pass, ``rebuilt`` fails because the pin table under
build/views had not been made yet (``make views`` makes it; run alone here it
equals the committed table), and ``electrical`` fails: 14 scan flop SE pins
over the 320 ps slew limit at FF in both modes, worst 334.5 ps at
``u_cand_store.grant_number[2]$_DFF_P_/SE``.

Cause: each of those pins hangs on a ``scan_en`` net built by the placement and
global route stages' repair, a BUFx24 driving 81 SE pins over 18 um. Routed on
M2, its slew is 22 ps at the driver and 332 ps at the far pins at FF, from the
wire's resistance into about 100 fF of pins. The global route stage had
repaired slew on the global router's estimate with 10% of margin. A larger
driver does not mend a slew that comes from the wire, so the flow gains a
stage on the routed slice (``flow/tdr_slice/route_repair.tcl``): the routed
slice is extracted in a session of its own, the nets with a load pin over
280 ps are split, and the changed nets are routed again among the wires that
stay. Three forms were run, each from run 33's route:

.. list-table::
   :header-rows: 1

   * - form
     - change
     - result in the final stage
   * - ``repair_design`` on the extraction, 20% margins
     - 11 buffers in 17 nets, 21 nets routed again (556 s); the resizer read
       wire load models for the nets (EST-0027), not the extraction
     - 36 pins over the limit, worst 343.2 ps at ``_47035_/A``; the 14 pins
       unchanged
   * - the pins over 280 ps of each net, grouped within 20 um, behind a
       BUFx12 at each group's centroid
     - 10 buffers, 18 nets routed again (646 s)
     - 12 pins over, worst 327.0 ps at ``net3551_slew_0/A``: the rest of a
       100 um ``test_mode`` net (22 fF of wire, 58 fF in all) stayed on its
       long wire
   * - every load pin of such a net grouped within 20 um, each group behind a
       BUFx12 at its centroid (kept)
     - 24 buffers on 8 nets, 32 nets routed again (619 s), 0 router markers
     - no pin over the limit; SS setup +9.9 ps, FF hold +5.1 ps

``signoff run signoff/tdr_slice.toml -j 4 --record`` on the kept form, with
the pin table built first: SIGNOFF PASS, 29 checks pass (frozen, antenna,
levels, faults and record not applicable). Its figures, in
``runs/signoff.csv``: setup slack +9.9 ps and hold slack +5.1 ps (the worst
over SS and FF and both modes), 31.2 mW, cell area 7,149.5 um2, wire
296,250 um. IR drop 0.37% on VDD and 0.41% on VSS against 0.5%. DRC: 18,200
markers in 15 rules that stock blocks break too, not judged by the command.

``make slice-clock-check`` on run 33: ``clk_core`` 188.7 to 222.4 ps at SS
(spread 33.7 ps) passes; ``clk_egress`` 137.6 ps at SS against 110 ps fails,
as in every run before (signoff/pending).

Run 35: the late kit update on run 33
-------------------------------------

``make eco-slice`` ran the ECO on run 33's final database (35 minutes): 13
banned instances, all AOI or OAI gates of five or more inputs, rebuilt, 39 cells added, 14 resized, 1 moved (the egress hub,
the one entry in the frozen list it rewrote), 138 nets given new guides, and
the detailed route took 1,261 s. After the repair, on the variant's
extraction: SS setup +9.8 ps, FF hold +12.8 ps, no slew, capacitance or fanout
violation.

``signoff run signoff/tdr_slice_eco.toml -j 4`` on run 35: SIGNOFF PASS, 30
checks pass (antenna, rebuilt, levels and faults not applicable); setup slack
+7.0 ps and hold slack +11.7 ps over the variant's corners, 31.4 mW, cell area
7,155 um2. ``make banned-check`` finds no banned instance in the slice's ECO
database (311,647 instances) and fails on the top's, which does not exist yet;
``make banned-check-fault`` sees it refuse run 33's final slice (13 banned
instances).

Runs 39 and 40: the same build on a third machine
--------------------------------------------------

The build folder was lost with the machine once more, so the slice was built
again from a clean folder at commit bad86c1 (``make final-slice``, then ``make
eco-slice``), with the same thread counts. Both repeated their runs exactly:

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - result
     - as in
   * - 39
     - final, extracted
     - SS setup +9.9 ps, SS hold +29.6 ps, FF hold +5.1 ps; 261 clock
       buffers, 5,077 hold buffers
     - run 33
   * - 40
     - ECO final, variant extraction
     - SS setup +11.3 ps, FF hold +11.7 ps, no slew, capacitance or fanout
       violation; the frozen list written again unchanged (one instance)
     - run 35

``signoff run signoff/tdr_slice.toml -j 2 --record`` on run 39 (commit
401f721, about 3,620 s beside the top's route): SIGNOFF PASS, 29 checks pass
(frozen, antenna, levels, faults and record not applicable), with the figures
of run 33 in ``runs/signoff.csv``: setup +9.9 ps, hold +5.1 ps, 31.2 mW, IR
0.41% at most, DRC on 47 of 234 windows. ``signoff run
signoff/tdr_slice_eco.toml -j 2 --record`` on run 40 (about 3,480 s): SIGNOFF
PASS, 29 checks pass (antenna, rebuilt, levels, faults and record not
applicable): setup +7.0 ps and hold +11.7 ps over the variant's corners,
31.4 mW, IR 0.42% at most, cell area 7,155.0 um2; its rows in
``runs/signoff.csv`` replace those of run 29, which the ECO of run 27 had
written. Both reports now stand where the top's sign-off reads them.
