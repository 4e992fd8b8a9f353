Top on the routed slice
=======================

``make final-top THREADS=8`` on the views of the routed slice (run 15),
written one corner a session from the slice's SPEF. It is run 16 in `Runs
<runs.rst>`_. Two trial runs on views from the unrouted slice came first, and
what they showed changed the floorplan, the placement and the egress trunk
before this run.

Trials
------

The first trial reached global route with no overflow after 21 minutes of
congestion iterations, but read -757 ps of setup at SS. The worst paths were
the ingress inputs of the far slices. Hold repair had put delay cells on the
port nets in the spine, 120 um from both the port and the slice pin, because
the top had rows only in the spine and the clock strip:

::

    ig3_data[119] (in)              46.6 fF  slew 176.7
    hold5601/Y (HB4xp67_ASAP7_75t_L) 47.3 fF  slew 948.8   +408.2
    u_slice3/ig_data[119]                                   -433.9 slack

The 5 um port margins at the die's south and north edges now hold rows, and
every data port gets a BUFx4 beside it there, so hold delay on these nets
stays between the port and the slice pin. The slice's budgets already leave
50 ps (ingress) and 30 ps (egress) for that buffer.

The egress trunk is no longer balanced. The slices' egress domains exchange
nothing, and the top's egress ports count from `clk_egress` at the die edge,
so a delay chain on the near columns only spent their output budget. The
near columns now see about 105 ps at the slice pin and the far ones 235 ps.

Clock tree
----------

From ``5_cts_clock.rpt`` (placement parasitics, slice insertion from the
views scaled by the 5% late derate):

::

    clk_core over the slices and the top (ps)
    corner  insertion  limit   skew  limit     slice max - top mean
    ss          591.0    595  119.2    100        -2.3 to    1.7
    ff          405.9    595   85.9    100         4.7 to   17.9

    clk_egress at the slice pins, ss: 102.7 to 235.2 (top), 157.3 to 175.0 (view)

    SLVT 3985 of 27861 cells (14.3%, at most 25%)
    clock buffers 1100: trunks and taps 16, balance chains 10, register tree 1074
    hold buffers 647

The insertion meets 595 ps by 4 ps. The skew misses at SS because the slices'
earliest registers (202 ps inside the slice, from the view) sit 119 ps ahead
of the top's latest. The balance goal is the slice's latest register, so a
wider spread inside the slice shows up here in full.

Timing before and after the tree stage's repair:

::

    cts: before repair ss setup wns -70.2 tns -9851.4 hold wns -296.6 tns -2256.5
    cts: before repair ff setup wns 124.7 tns 0.0 hold wns -227.0 tns -5322.0
    cts: after repair ss setup wns -53.9 tns -4026.0 hold wns 24.4 tns 0.0
    cts: after repair ff setup wns 132.0 tns 0.0 hold wns -54.3 tns -224.6

Every remaining miss is on the egress ports of the far columns: `eg3_valid`
and `eg7_valid` outputs at SS, `eg_ready` hold at FF.

Global route
------------

No overflow. The spine's long wires sit on M4 and M6:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1319284        348167           26.39%             0 /  0 /  0
    M3             1806171        246908           13.67%             0 /  0 /  0
    M4             1921039        541786           28.20%             0 /  0 /  0
    M5             1965970        194164            9.88%             0 /  0 /  0
    M6             1478814        261585           17.69%             0 /  0 /  0
    M7             1338926         38875            2.90%             0 /  0 /  0

    route: global route ss setup wns -129.0 tns -39415.3 hold wns -46.2 tns -2585.9
    route: global route ff setup wns 61.7 tns 0.0 hold wns -119.4 tns -10497.6
    route: after repair ss setup wns -129.0 tns -38912.5 hold wns -5.8 tns -10.7
    route: after repair ff setup wns 61.7 tns 0.0 hold wns -89.9 tns -457.4

A separate session on the saved database with global-route parasitics shows
that every setup miss is an egress output of the far columns (`eg3_valid` at
-129.0 ps, `eg3_data[14]` at -103.5 ps) and every hold miss but one is
`eg_ready` (-89.9 ps at `u_slice2`). The one other is a crossbar flit bit at
-3.1 ps. The worst ``clk_core`` setup path is the allocator's expert decode at
+58.3 ps.

Detailed route
--------------

The first attempt on 12 threads, from ``6_groute.odb``, finished iteration
0 after 82 minutes with 26,438 violations, and iteration 1 had only begun
when it was stopped. The slice's iteration 1 took 1.45 times its iteration
0, so the whole route would have taken most of a working day. The router
spends that time in the spine's middle. Its progress stalls twice for 11 to
15 minutes, and the guides there fill most of every layer. Guide wire per
10 um bin against the bin's tracks, worst bins from the global route:

::

    layer   M2    M3    M4    M5    M6    M7
    peak    0.83  0.77  0.87  0.75  0.72  0.43    x 340 to 420 um, spine edges and middle

The spine is only 9.7% full, but the placer, at a target density of 0.6,
packs the crossbar and the allocator into two clusters near x 200 and
x 380 um (``top_place.png``, the placement density map).

The route that gave the top's first GDS (run 17) therefore stops after
iteration 0 (``ROUTE_END_ITERATION=0``; the router runs up to and including
the iteration given, so a first try with 1 went on into iteration 1 and was
stopped) and keeps the violations, so that
sign-off sees every class of failure at the top.

That route (run 17) took 5,795 s on 12 threads, beside other runs, and left
26,438 violations. They lie where the guides are fullest:

::

    violation              count      x (um)      violations     y (um)      violations
    metal spacing          6,821      200-250        3,553       120-140        4,072
    end-of-line keep-out   5,739      250-300        7,719       140-160        5,114
    short                  5,403      300-350        1,705       160-180       10,836
    recheck                4,535      350-400        7,663       180-200        5,549
    cut spacing table      2,012      400-450        4,028       elsewhere        867
    end-of-line spacing    1,234      elsewhere      1,770

Spine density trial
-------------------

The placement was tried at a target density of 0.3, placed and routed
globally with the same layer adjustments (no tree, routing only, in a
separate folder). Plain spreading pulled the allocator's queues apart
(-138 ps at placement), so the trial that counts is timing-driven. It met
timing at placement.

::

    guide peak per bin       M2    M3    M4    M5    M6    wire (um)
    density 0.6 (run 16)     0.82  0.70  0.80  0.72  0.67    952,671
    density 0.3              0.54  0.50  0.70  0.54  0.61    969,075
    0.3, timing-driven       0.56  0.56  0.72  0.65  0.63  1,001,205

The tree stage on the timing-driven trial then went wrong. The top's single
register tree, from a tap at the registers' centroid, now spans about 350 um
of spine instead of 250 um, and its arrivals spread over 154 ps instead of
57 ps at SS (mean 612.5 ps against 555.4 ps). Balanced to that, the
insertion came to 727.1 ps against 595 ps, and hold repair took 1,889
buffers instead of 647. The placement stays at 0.6 until the register tree
is split into taps along the trunk, one per column, so that a spread spine
keeps the tree short.

The timing-driven trial had also left ``scan_en`` and ``test_mode`` unbuffered
(5,285 SE pins at 176 ns of slew). After timing-driven placement the resizer
keeps the driver list of its own last pass, and the place script's repair
then skips every net driven by a cell added since (the port buffers, the
output buffers and the scan output gates). A second ``repair_design`` reaches
them, because the first one inserts buffers and that renews the list. With
it, both trials place clean:

::

    timing-driven        setup    hold   slew misses   guide peak M2  M3    M4    M5    M6     wire (um)
    density 0.3          +32.7   +38.3       0               0.55  0.56  0.74  0.65  0.63  1,001,515
    density 0.4          +45.4   +38.6       0               0.69  0.62  0.70  0.57  0.61    952,723
    (0.6, run 16)       +137.6   +37.9       0               0.82  0.70  0.80  0.72  0.67    952,671

These are trials in a folder of their own, not committed as a flow change,
since the tree stage has to change with them.

Final stage and first sign-off (run 17)
---------------------------------------

The final stage (fill, views, extraction) and the stream ran by hand with the
committed scripts on the database of that route. The layout is in
``top_final.png``. Extracted, with the slices as their views:

::

    final: extracted ss setup wns -130.8 tns -413.9 hold wns 24.4 tns 0.0
    final: extracted ff setup wns 218.9 tns 0.0 hold wns 5.1 tns 0.0

These figures are not sound. The stage's own SPEF lost the nodes of the
26 hand-built trunk and tap nets (see below), so those nets were timed
without parasitics. The trunk then reached slice 7 at 80.2 ps against the
231.6 ps that the tree stage estimated, and ``eg_ready``, with the hold
delay that repair had put on it for the longer latency, was the only setup
miss. Flat timing on a corrected copy (below) is the measurement to use.

``signoff run signoff/tdr_top.toml`` found two faults of the tree stage,
both fixed in the committed script for the next run:

- Each trunk, tap and delay buffer drove a net of its own name. The written
  netlist cannot hold both, so Yosys stopped (checks ``rtl``, ``structure``
  and the final part of ``gatesim``), Verilator stopped in the scan shift
  check, and the top's SPEF lost 5,197 nodes in flat timing. The nets now
  take the suffix ``_out``.
- The balance chains were made dont_touch before any ``global_connect``, so
  their 20 supply pins stayed open (check ``grid``). They are now tied first.

The run was stopped after 59 minutes, before it had finished, so it wrote no
report and recorded no figures. The checks that had ended:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, bench (16 of 16), coverage, mutants, macros, placement
   * - error (the netlist could not be read)
     - rtl, structure, crossings, equiv, gatesim (12 of 13, the final netlist)
   * - fail
     - grid (20 open supply pins), lvs (600 shorts, VDD to VSS among them,
       from the route's 5,403 short violations)
   * - not finished
     - routing, drc, power, ir, corners, parasitics, slack, clocks,
       electrical, sdc, constrained, exceptions, levels

The shift check and flat timing were then run on a copy of the final
database with the 26 nets renamed and extracted again. Names are the only
difference.

::

    scan shift: 5277 scan flops at this level, 123 s          PASS (chains 0 to 3 through all eight slices)
    top check: all rules hold                                 (SLVT 13.8% of 28,800 cells)

    flat timing, SS              setup WNS   failing   hold WNS   failing
    func                            -380.7       273       -1.2         7
    shift                           +609.6         0      +26.9         0
    flat timing, FF
    func                             +14.6         0      -34.0     1,284
    shift                           +992.0         0      -15.0         7

    clk_core at the flop clock pins, SS (ps)
    group         pins      min      max     mean
    top           5277    631.7    709.5    662.8
    u_slice0     10283    506.9    573.4    533.5
    u_slice1     10283    587.4    653.8    614.0
    u_slice3     10283    562.8    629.4    589.4
    all          87541    506.8    709.5    584.9
    insertion 709.5 (limit 595), skew 202.7 (limit 100)

    clk_egress at the flop clock pins, SS: 287.1 (u_slice4) to 485.7 (u_slice3)

Both scripts' fault cases ran on the same copy and failed as they must.
The shift check refused a top whose slice 3 is cut from chain 1 ("chain 1:
not traced", the other three chains pass), and flat timing refused a slice
SPEF with one net left out ("8 drivers without parasitics", one in each
slice).

Flat timing reads a different reference for the port budgets than the top's
sign-off. With the slices flat, ``at_mean_arrival`` finds the slices'
registers, so the egress ports count from their mean arrival (404 ps at SS)
and the ingress ports from the mean over all 87,541 registers. With the
slices as views it finds only the top's own registers, and the egress ports
count from the die edge. The hold delay that the top's repair put on
``eg_ready`` and on some ingress ports for the second reading makes the worst
setup misses of the first (-380.7 ps, ``eg3_ready`` into
``u_egress.flit_index``), and the near columns' egress outputs miss hold at
FF. Both levels have to be closed against one reference. That is open, and
the next pass settles it before the tree is built again.

The insertion and skew also differ from the tree stage's estimate (591.0 and
119.2 ps). The top's registers arrive 100 ps later than estimated, and the
columns differ by 80 ps among themselves, so the estimate on placement
parasitics is not good enough to balance the trunk. The trunk's buffers and
the balance chains need measuring on routed parasitics.

Sign-off on the corrected copy
------------------------------

The checks that the first sign-off run had not finished were run again on
the copy with the 26 nets renamed, from a configuration that differed from
``signoff/tdr_top.toml`` only in naming that copy's database, GDS and
synthesized netlist. The DRC part was stopped: the command cut the GDS into
397 windows and checked about two a minute on six jobs, so the top's DRC
alone takes more than three hours at that rate. The rest ran on three jobs
in about 45 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result on the corrected copy of run 17
   * - parasitics, corners
     - pass
   * - lvs
     - fail, the same 600 shorts
   * - power, ir
     - error: the workload fails on the final netlist (wrong slot numbers on
       ``eg6`` and ``eg5``, then an assertion in slice 0's candidate store)
   * - electrical
     - fail: 1,685 pins over the 320 ps slew limit at SS (worst 462.9 ps,
       spine logic of the crossbar), and ``scan_out[0]`` to ``scan_out[3]``
       driven by their AND gates with no buffer before the port
   * - slack
     - fail: ``eg3_valid`` output setup -122.9 ps at SS (543 of 1,048 output
       endpoints), ``eg2_ready`` hold -116.7 ps at FF, and in shift the
       reset ports' hold into the top's registers -323.2 ps at SS

The checks of the constraints took longer, about 3.5 hours, because the
audit of each mode runs on one thread:

.. list-table::
   :header-rows: 1

   * - check
     - result on the corrected copy of run 17
   * - clocks, constrained
     - pass
   * - exceptions
     - fail: the shift SDC's hold exception to the first stage of the top's
       reset synchronizer matched no path (replaced, see below)
   * - sdc
     - fail in shift: the egress ports' delays, counted from the die edge,
       read [-620.7, 3,379] ps against the mean arrival at the slices' egress
       registers through the views (620.7 ps at SS), where the limit wants
       at most 0 and at least 4,000 ps. The functional mode passed.
   * - routing, levels
     - not finished when this record was written

The workload failure is a fault of the flow, not of the simulation. After the
tree, the scan stitch walks back from each ``scan_out`` port to the old chain
end and moves the last pin it finds to the new end. Placement repair had hung
38 functional pins on a buffer of chain 0's old end (the net from
``read_ptr[0]`` of allocator queue 0 toward the port), 55 cells in all with
the buffers behind them. That buffer moved with the chain, so those cells
then read ``decode_onehot[10]``. Queue 0's
head pointer was read wrong, a token's walk ended a rank early, and the
grants of the next token took the wrong slots. A copy of the final netlist
with those 56 connections put back passes all 12 bench runs with the RTL's
figure (30.978 cycles per token), and the cycle-by-cycle trace of the
allocator matches the RTL. The scan shift check passed on the faulty netlist,
since the chain itself was whole. The walk now moves the input that follows
the last net with other loads, so only buffers that carry the chain alone go
with it. Chains 1 and 2 and the slice's chains were not affected.

The shift-mode hold misses come from the reset ports. With the synchronizer
bypassed in test mode, each reset port reaches the D pins of the top's
registers through their reset logic, and the port counts from the mean clock
arrival. In shift, scan_en selects SI at every scan flop, so D is never
captured. The shift SDC now leaves the hold of those paths unchecked, as the
slice's does for its synchronizers' first stages. The exception it replaces
named the synchronizer's first stage, which the port does not reach.

The egress misses are the open budget item (design review item 13). The
port's reference is the clock at the die edge at this level, since the top
has no egress register. Flat timing now uses the same split: it lists the
port paths against the flat mean and judges only the paths inside the die,
which met at SS on the corrected copy (setup +15.8 ps, hold +19.9 ps). At FF
it found hold misses inside the die: -11.3 ps from the allocator's decode
register to the count clock gates, and -10.5 ps in shift inside the slices.

Clock arrivals after routing
----------------------------

The tree stage balances on placement parasitics with the clock wire taken on
M6 and M7. On the routed copy the trunk and the register tree are slower:

::

    arrival at SS (ps)        tree stage   routed
    column 0 (slices 0, 4)       272.4      287.3
    column 1 (slices 1, 5)       273.5      367.0
    column 2 (slices 2, 6)       269.5      336.3
    column 3 (slices 3, 7)       269.5      342.8
    top registers, mean          555.4      662.8
    clk_egress, column 3         235.2      304.8

The router put the trunks on M4 (604 of 808 um of ``clk_core``'s trunk, 635
of 661 um of ``clk_egress``'s), and the column nets on M3 and M4, where the
resistance is 1.6 to 1.7 times that of M6 and M7. The estimate has to take
the layers the router uses, or the trunk has to be held to M6 and M7.

Tree on global-route parasitics (trial)
---------------------------------------

A trial of the tree stage, in a folder of its own on the same placement,
split the top's registers by their nearest slice column, each group on a tap
of its own off the trunk, and then routed globally and timed again. At the
density of 0.6 the registers fall into only two groups (757 and 4,520 clock
pins near columns 2 and 1), so the split changes little here. The point of
the trial is the second reading:

::

    arrival at SS (ps)            placement   global route   routed (run 17)
    clk_core, column 0 pins          287.1        347.3
    clk_core, column 3 pins          294.8        393.7
    top registers, mean              587.2        696.2
    clk_egress, column 3 pins        235.2        307.3           304.8
    clk_egress, column 0 pins        106.2        123.4           120.9

The global route gives the routed arrivals within a few ps, and the
placement estimate is 60 to 110 ps short. The balance chains must therefore
be sized on global-route parasitics. At global route the top's registers
sit at about 700 ps, and the slices' registers at about 580 to 690 ps (the
pin arrival plus the slice's own 232 to 298 ps), against the 595 ps
insertion limit, so the trunk and the register tree also have to be faster.

Runs 18 and 19
--------------

Run 18 built the tree stage again with the nets named apart and reached
global route with the figures of run 16. Its detailed route was stopped once
the re-stitch fault was known. Run 19 rebuilt the top from placement with the
fixed stitch (placement gave the same database, since the walk changes only
the second stitch) and went to GDS with the detailed route stopped after
iteration 0, as run 17.

::

    stage           ss setup WNS    ss TNS     ss hold   ff hold
    global route        -136.5    -45,238.3     -47.7    -126.3
    after repair        -136.5    -43,153.2     -13.5     -97.0
    final, extracted    -128.4    -40,506.2     -36.3    -122.0

    detailed route: 4,520 s on 12 threads, 25,847 violations
    (metal spacing 6,811, end-of-line keep-out 5,551, short 5,261, recheck 4,312)

The final stage's timing now holds, since the netlist and SPEF carry every
net. On run 19's final database:

::

    scan shift: 5277 scan flops at this level, 91 s            PASS
    top check: all rules hold                                  (SLVT 13.9% of 28,716 cells)
    flop fanout against synthesis: 5,277 flops, 0 differ       (run 17: 2 differ)

The top's full sign-off was started on run 19 (``signoff run
signoff/tdr_top.toml -j 8``). The checks that had ended when this record
was written:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, structure, design, equiv (6 of 6), bench (16 of 16),
       coverage, rtl, gatesim (24 of 24, the final netlist among them),
       mutants, placement, grid (7 of 7: the balance chains' supply pins are
       tied now)
   * - fail
     - crossings: the reset ports reach the slices' reset pins with no
       ``[[crossing]]`` entry (16 crossings); lvs: 561 shorts, VDD to VSS
       among them, from the route's short violations

The reset ports' entries are added. The reset scheme follows a reset to
flip-flops and refused the slices' pins ("which is no flip-flop"), so they
are listed as ``other``, on their reason, and each slice's own sign-off
checks its synchronizers.

Flat timing of run 19, both levels extracted:

::

    flat timing, SS        setup WNS   failing   hold WNS   failing
    func                       -60.6         1      +17.6         0
    shift                    +8949.3         0      +30.9         0
    port paths, listed         -377.7 (setup), +7.7 (hold)
    flat timing, FF
    func                      +222.9         0      -11.7        34
    shift                    +9350.6         0       -0.2         1
    port paths, listed          +14.3 (setup), -29.9 (hold)

    clk_core at the flop clock pins, SS: top 616.8 to 698.1 (mean 651.4),
    slices 512.2 to 636.8; insertion 698.1 (limit 595), skew 185.9 (limit 100)
    clk_egress: 287.1 (u_slice4) to 491.2 (u_slice3)

The one setup miss inside the die is a scan hop timed in the functional
mode. Chain 3 runs through the slices in order, so it jumps from slice 3, at
the east end of the upper row, to slice 4, at the west end of the lower row,
about 700 um, and slice 4's own hold buffers on ``scan_in[3]`` add 245 ps.
SI is never captured while scan_en is 0, but the check stands in the cell's
timing. The chains now pass the slices as 0, 1, 2, 3, 7, 6, 5, 4, which makes
that hop a crossing of the spine (RTL change after freeze, run 20 on). The FF hold misses are those of run 17: the
allocator's decode register into the count clock gates (-11.7 ps), and one
hop inside a slice in shift (-0.2 ps).

Sign-off of run 19
------------------

``signoff run signoff/tdr_top.toml -j 10 --record`` ran on run 19's database
and GDS beside the next pass and took 4 h 2 min (14,533 s). The functional
mode's constraint audit at SS alone ran for more than three hours on one
thread, and the checks that need it finished last. It ended SIGNOFF FAIL: 21
checks pass, ir and slack fail, and routing, drc, lvs, electrical, sdc and
levels stay open on pending rows. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result on run 19
   * - lock, size, structure, design, equiv, bench, coverage, rtl, gatesim,
       crossings, mutants, grid, parasitics, corners, macros, placement,
       exceptions, clocks, constrained, power, goals
     - pass (gatesim 24 of 24, equiv 6 of 6, crossings 5 of 5, grid 7 of 7,
       constrained 19 of 19, 251.2 mW)
   * - slack
     - fail: ``eg3_valid`` output setup -128.4 ps at SS (550 of 1,048 output
       endpoints), ``eg2_ready`` hold -122.0 ps at FF; in shift the reset
       ports' hold into the clock gates' enables, -212.8 ps at SS, which no
       pending row listed
   * - ir
     - fail: static drop 2.72% on VDD (19.0 mV at slice 7) and 2.98% on VSS
       (20.8 mV at slice 1) against the top's share of 2.0%
   * - electrical
     - open: 1,590 pins over the slew limit at SS (worst 570.8 ps in the
       spine's crossbar logic), one hold buffer at 23.75 fF against 23.04,
       and the scan outputs without a port buffer
   * - sdc
     - open: in shift the egress port delays read [-610.2, 3,390] ps against
       the mean arrival at the slices' egress registers (19 of 21 pass)
   * - routing
     - open: 3 of 49 items pass, the unfinished route
   * - drc
     - open: 442,921 markers in 50 rules, below
   * - lvs
     - open: 561 shorts from the unfinished route, VDD to VSS among them
   * - levels
     - open: the slice's own report is OPEN (``eg_valid``)

The DRC result is dominated by the power grid, not the route:

::

    rule            markers   where (from the rule and the grid's drawing)
    V7.M8.AUX.2     118,936   via arrays between the M7 straps and the M8 mesh
    V6.M7.AUX.2      76,604   stacked vias from the M2 rails to the M7 straps
    V4.M5.AUX.2      67,570   same stacks
    V2.M3.AUX.2      64,705   same stacks
    V5.M6.AUX.2      48,587   same stacks
    M1.S.2           18,021   over the whole die, slice rows included
    LIG.S.4-5        17,505   over the whole die, slice rows included
    M4.S.5           10,570   mostly the spine's middle (unfinished route)
    M5.W.2            7,550   stacked via pads wider than 480 nm
    other 41 rules   12,873

The kit wants every via exactly as wide as the metal above it across that
metal, which the grid's via arrays on the 0.544 um M7 straps and 1.6 um M8
straps break, and which the slice's own grid meets (its DRC passes). The top's
grid has to be drawn again from narrow straps before the next route. The
M1.S.2 and LIG.S.4-5 markers were not traced yet.

The shift-mode hold into the clock gate enables is real in the timing sense:
``test_mode`` holds every gate open in shift, so the enable is not observed,
but an exception that cuts it leaves ``rst_core_n`` with no hold check, and
``signoff --early`` then fails ``constrained`` (port_hold: timed for setup
with hold cut and no max delay). The exception was tried and taken out
again. The path needs hold repair in the shift mode.

