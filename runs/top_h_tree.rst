Top clock trees from the spine center (run 22)
==============================================

Run 20 brought column 3's slice pin to 276.0 ps with the ``clk_core`` trunk on
M6 and M7, but its balance chains on the trunk then moved every branch late,
to an insertion of 620.7 ps and a skew of 96.9 ps at SS
(`Top clock tree on global-route parasitics <top_tree_trials.rst>`_). Run 22
replaces the fishbone with the H-tree of the specification's clock plan
(*Katydid-TDR specification*, "Clock plan"), moves the ``clk_egress`` port to
the south edge and puts delay cells on the ``eg_ready`` inputs. It starts from run 20's placed database,
with the slice views of slice run 15, and was judged at the tree stage's own
global route and at a fresh global route of the next stage.

Structure
---------

``clk_core`` enters at the foot of the clock strip. Three BUFx16f repeaters,
176 um apart, carry it up the strip and east along the spine's middle row to
the center, x = 372.3 um, which is the midpoint of the four slice columns.
From there the H-tree has three levels:

- two BUFx16f at the center, each driving a 184 um leg to the middle of its
  half (x = 187.4 and 555.9 um),
- two BUFx16f there, each driving a 92 um leg to a slice column,
- one BUFx12 at each slice pin, at the spine's edge, fed by a 35 um stub.

Every slice pin is therefore about 841 um from the port behind six buffers.
The nets between these buffers, and those of the egress trunk below, are the
only clock nets of the global route, held to M6 and M7 with the double-width
rule. The nets from the last
buffers to the slice pins route as signals, since the pins lie on M5 under
the slice's M6 blockage.

The top's registers and clock gates are split by the nearest slice column as
in run 20, and the tree builder builds one tree under a root at each group's
centroid. Each root is fed from the center through a chain of BUFx4f spread
along the spine. The chain lengths are set in up to three rounds of
incremental routing, so that each group's mean register arrival meets the
slices' mean register arrival at SS. That goal is the mean top arrival at the
slice pins plus 244.0 ps, which is the view's 283.6 ps less the 39.6 ps that
the slice's own clock report puts between its latest and its mean register
(298.4 and 258.8 ps).

``clk_egress`` enters the south edge at x = 372.54 um, in the channel between
slices 5 and 6. A BUFx16f in the port margin drives 152 um up the channel to a
junction 3 um south of the spine's middle row. From the junction a BUFx16f
runs each way to the near column, where the slice pins take a BUFx12 each and
a BUFx16f repeats the line to the far column. The columns are not balanced.

Each ``eg_ready`` net gets HB2xp67 delay cells in the port margin beside its
port buffer, as many as its FF hold slack asks for and its SS setup slack can
give. The stage counts them from the slack on its first route.

Results
-------

Run 20's figures are from its tree stage. Run 22's come from the tree stage's
global route after the chains were set, and from a fresh global route of the
saved database with the global route stage's settings, both before timing
repair.

.. list-table::
   :header-rows: 1

   * - SS unless marked
     - run 20, tree stage
     - run 22, tree stage
     - run 22, fresh route
     - limit
   * - ``clk_core`` at the slice pins (ps)
     - 321.4 to 331.9
     - 287.1 to 288.5
     - 286.3 to 287.5
     - 290
   * - top registers, min / mean / max (ps)
     - 542.6 / 578.3 / 620.7
     - 507.7 / 542.1 / 586.2
     - 506.3 / 541.6 / 586.2
     -
   * - top registers, spread (ps)
     - 78.1
     - 78.5
     - 79.9
     -
   * - insertion, top port to any register (ps)
     - 620.7
     - 586.2
     - 586.2
     - 595
   * - skew over the slices and the top (ps)
     - 96.9
     - 96.7
     - 97.5
     - 100
   * - insertion / skew at FF (ps)
     - 448.8 / 94.5
     - 410.0 / 81.0
     - 408.9 / 80.6
     -
   * - ``clk_egress`` at the farthest slice pin (ps)
     - 243.1 (slice 3)
     - 193.9 (slice 0)
     - 193.5 (slices 0 and 4)
     - 170
   * - ``eg_ready`` FF hold, worst (ps)
     - -58.2 at its global route stage (slice 3)
     - -0.8 (from -195.2, no repair)
     - -0.5
     -

The insertion and skew add the view's clock tree paths (202.4 and 283.6 ps at
SS after the 5% late derate) to the top's arrival at the slice pins. The trunk
and H-tree nets took these guides in the fresh route:

::

    groute: trunk guide M6 1689.5 um
    groute: trunk guide M7 893.2 um
    groute: trunk guide M5 25.1 um      (and 25.1 um on each of M1 to M4,
                                         the via stacks at the buffer pins)

The register chains came out at 2, 8 and 7 buffers:

::

    cts: round 1, clk_core_registers_1 mean 649.5 ps against 531.8, 24.1 ps a buffer, chain of 3
    cts: round 2, clk_core_registers_1 mean 560.7 ps against 531.8, 34.0 ps a buffer, chain of 2
    cts: round 3, clk_core_registers_1 mean 543.3 ps against 531.8, 41.1 ps a buffer, chain of 2
    cts: round 3, clk_core_registers_2 mean 529.6 ps against 531.8, 23.1 ps a buffer, chain of 8
    cts: round 3, clk_core_registers_0 mean 537.2 ps against 531.8, 34.5 ps a buffer, chain of 7

Group 1 holds 4,781 of the 5,277 registers and stays 11.5 ps after the goal,
because one buffer less takes about 41 ps off it. The changes to the chains
left the slice pins where they were. They read 287.1 to 288.5 ps after the
third round and 286.3 to 287.5 ps on the fresh route, so the slowing of the
trunk that run 20's chains caused did not appear with chains that hang off
the center and never touch a trunk net.

The stage's timing repair, on the placement estimate as before:

::

    cts: before repair ss setup wns -58.2 tns -394.2 hold wns -176.6 tns -472.1
    cts: before repair ff setup wns 158.8 tns 0.0 hold wns -144.6 tns -1170.5
    cts: after repair ss setup wns -10.0 tns -38.1 hold wns 10.1 tns 0.0
    cts: after repair ff setup wns 166.1 tns 0.0 hold wns -6.1 tns -22.7

    SLVT 3517 of 29329 cells (12.0%, at most 25%)
    clock buffers 1098: trunks, H-tree and taps 33, register branches 17, register tree 1048
    hold buffers 1042, eg_ready delay cells 72

Run 20 ended the stage at -61.2 ps of SS setup and -63.1 ps of FF hold with
1,675 hold buffers. The global route stage (``flow/tdr_top/groute.tcl`` on this
``5_cts.odb``) converged with no overflow in 2 min 18 s (991,431 um of wire)
and repaired on its own route:

::

    route: global route ss setup wns -12.7 tns -53.7 hold wns -3.1 tns -29.3
    route: global route ff setup wns 163.5 tns 0.0 hold wns -0.5 tns -1.0
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 286 hold buffers.
    route: after repair ss setup wns -12.7 tns -50.1 hold wns 10.3 tns 0.0
    route: after repair ff setup wns 163.5 tns 0.0 hold wns -0.5 tns -1.0

Run 20 read -88.2 ps of SS setup and -58.2 ps of FF hold at the same point.
On the fresh route the worst setup paths were the egress outputs of the far
columns (``eg0_valid`` and ``eg4_valid`` at -12.7 ps), which start behind the
egress trunk, and the worst ``clk_core`` path was -2.8 ps at an allocator
queue counter. The FF hold miss of -0.5 ps is at the far
``eg_ready`` pins (``eg4_ready`` on the fresh route), where the resizer again
inserted nothing.

Trials that did not serve
-------------------------

- One root for all of the top's registers, first at the center and then at
  their centroid. The tree builder gave the 599 free-register sinks 199 um of
  wire on average, put eight delay buffers (about 165 ps) in series ahead of them to
  meet the gated branches, and drove one leaf net at 416 ps. The top's
  registers spread from 510.5 to 970.4 ps at SS. The split by column is kept.
- One BUFx12 in the middle of the spine for both pins of a column. The pins
  read 290.7 to 291.7 ps, about 3.5 ps later than with a buffer at each pin.
  In the same trial the egress line ran 10 um south of the middle row, and
  its far pins read 197.8 ps.
- The egress line without column repeaters, driven by a BUFx24 at the
  junction, on run 22's database. The far pins read 194.5 to 202.4 ps at SS and
  the FF arrivals rose by 15 ps, since the 276 um wire does not speed up at
  FF. The repeaters are kept.
- The committed egress topology with BUFx24 at the junction and the column
  repeaters and BUFx16f at the slice pins, on run 22's database. The far pins
  read 197.5 to 198.7 ps at SS, about 5 ps later, because the larger inputs
  load the lines. The BUFx16f and BUFx12 are kept.
- No junction buffers, with the port buffer made a BUFx24 that drives the
  channel and both near columns. The far pins read 214.8 to 214.9 ps at SS.
- ``insert_buffer`` for the ``eg_ready`` cells stopped with EST-0104
  (inconsistent parasitics state) on global-route parasitics. The cells are
  now made in odb.
- The first count of ``eg_ready`` cells assumed 29 ps a cell at FF, measured
  on a pair on the placement estimate, and left -18.4 to -47.2 ps of hold. In a
  chain each cell gave 20 ps at FF and 48 ps at SS, which the stage now uses.

What failed or was not checked
------------------------------

- ``clk_egress`` misses its 170 ps by 23.5 ps, and the committed topology was
  the fastest of the four tried. Cells take 126 ps of the path to slice 0:
  the port buffer 24 ps, the junction buffer 30 ps, the column repeater 31 ps
  and the BUFx12 at the pin 41 ps, which drives the slice's 15.3 fF
  ``clk_egress`` pin. The wire takes the other 68 ps.
- ``eg_ready`` cannot take much more delay. At FF each HB2xp67 cell costs 2.4
  times its hold gain in SS setup, and the four far ports kept 15.6 to 19.6 ps
  of setup at 10 cells. A faster egress trunk would trade hold for setup at a
  better rate than the cells do.
- The slice views are slice run 15's, with an 81 ps spread inside the slice.
  With the rebuilt slice (at most 240 ps and 40 ps) the goal of the register
  groups falls, and group 1 can shorten its chain by one buffer only.
- The new port position was tried by moving the pin on run 20's placed
  database. The floorplan script places it at the same x (372.54 um) and ran
  clean, but placement was not run again.
- Detailed routing, extraction, flat timing and sign-off were not run on this
  tree.

Run 26
------

Run 26 builds the top from the slice abstract on with the tree stage and
global route stage above, on the views of slice run 25 (the rebuilt slice
at 187 to 226 ps of ``clk_core``). A first tree stage on slice run 24's
views put the register groups' goal at 469.3 ps, and the allocator's group
(4,780 of the 5,277 registers) stayed 40.7 ps after it with a chain of one
buffer, so the skew over the slices and the top read 131.4 ps. A chain of
one buffer drives all the way from the center to the group's root, and the
stage now hangs a group that is still late behind it on the center net
itself:

::

    cts: round 1, clk_core_registers_1 mean 625.9 ps against 440.7, 23.7 ps a buffer, chain of 0
    cts: round 3, clk_core_registers_1 mean 442.2 ps against 440.7, 23.7 ps a buffer, chain of 0
    cts: round 3, clk_core_registers_2 mean 444.9 ps against 440.7, 28.3 ps a buffer, chain of 4
    cts: round 3, clk_core_registers_0 mean 464.2 ps against 440.7, 45.2 ps a buffer, chain of 3

.. list-table::
   :header-rows: 1

   * - SS unless marked, tree stage on global-route parasitics
     - run 22
     - run 26
     - limit
   * - ``clk_core`` at the slice pins (ps)
     - 287.1 to 288.5
     - 263.3 to 265.2
     - 290
   * - top registers, min / mean / max (ps)
     - 507.7 / 542.1 / 586.2
     - 402.0 / 442.5 / 489.4
     -
   * - insertion, top port to any register (ps)
     - 586.2
     - 489.4
     - 595
   * - skew over the slices and the top (ps)
     - 96.7
     - 87.4
     - 100
   * - insertion / skew at FF (ps)
     - 410.0 / 81.0
     - 339.8 / 73.4
     -
   * - ``clk_egress`` at the farthest slice pin (ps)
     - 193.9
     - 170.3
     - 170

The insertion and skew count the slice views' clock paths (145.2 to
198.5 ps at SS after the late derate), which run about 15 ps under the
slice's own extracted figures because the slice SDC's driving cell on the
clock port is left out of the views. Flat timing has not been run on this
tree.

The global route stage now runs three sessions: the functional repair, hold
repair in shift with the shift SDC, and the functional timing again.

::

    route: global route ss setup wns 10.9 tns 0.0 hold wns 17.6 tns 0.0
    route: global route ff setup wns 219.6 tns 0.0 hold wns 4.7 tns 0.0
    [INFO RSZ-0038] Inserted 10 buffers in 15 nets.
    [INFO RSZ-0032] Inserted 82 hold buffers.
    route: after repair ff setup wns 219.6 tns 0.0 hold wns 7.6 tns 0.0
    route: shift before repair ff setup wns 5303.4 tns 0.0 hold wns 7.6 tns 0.0
    route: shift after repair ff setup wns 5303.4 tns 0.0 hold wns 10.7 tns 0.0
    route: func after shift repair ss setup wns -39.9 tns -153.6 hold wns 24.1 tns 0.0
    route: func setup repaired ss setup wns 11.9 tns 0.0 hold wns 23.7 tns 0.0
    route: func setup repaired ff setup wns 219.6 tns 0.0 hold wns 5.0 tns 0.0

In shift the reset ports no longer miss hold into the top's clock gates
(run 19: -212.8 ps at SS); the shift pass found two endpoints under its
margin and added four cells. The functional setup of -39.9 ps in the third
session came from a fresh global route of the same database, not from the
shift cells (the first session read +10.9 ps), and repair took it to
+11.9 ps. Every session routed with no overflow (996,500 um of wire).

Detailed route on 12 threads (run at the lowest priority beside the slice's
runs) ended its first iteration with 9,783 violations (run 19: 25,847), then
fell to 1,969, 1,380, 113, 49, 27, 26 and 26, and held at 22 over the next
three iterations. It was still running when this record was written, so the
top has no extraction, flat timing or sign-off on run 26, and where the 22
violations sit has not been read.
