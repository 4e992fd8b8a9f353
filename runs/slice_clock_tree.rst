Slice clock trees for the revised budget
========================================

The plan's first revision gives the slice at most 240 ps of ``clk_core``
insertion at SS with at most 40 ps between its earliest and latest register,
and at most 110 ps of ``clk_egress`` insertion (design review items 19 and
20). Run 15 had 232 to 298 ps and 196 to 207 ps. The trials below ran the
tree stage on run 15's placement (placement estimate, no timing repair unless
stated), then on a placement of the frozen netlist, and ended in run 21.

Cause
-----

Run 15's latest registers sat behind clock gates whose registers spread over
the slice. An egress FIFO entry gate drives about 290 registers over
63 x 55 um, a candidate list gate about 255 over 75 x 50 um. The tree builder
gave each such gate a tree of its own, two or three levels deep, behind four
levels of the main tree:

::

    clk_core (in)                         13.8
    clkbuf_0_clk_core/Y      BUFx12_SL    40.7
    clkbuf_2_2_0_clk_core/Y  BUFx12_SL    66.5
    clkbuf_3_5__f_clk_core/Y BUFx12_SL    94.4
    clkbuf_leaf_62_clk_core/Y BUFx12_SL  123.7
    u_egress.g_fifo[3].u_gate_entry.u_icg/GCLK  138.5
    clkbuf_0_u_egress.g_fifo[3].clk_entry/Y     161.7
    clkbuf_2_2_0_u_egress.g_fifo[3].clk_entry/Y 193.9
    clkbuf_leaf_21_u_egress.g_fifo[3].clk_entry/Y 221.8

The free registers were then balanced to those branches by five delay
buffers at the root of their own tree, and a leaf of twelve registers with
33 fF of wire ended at 298.4 ps. The egress tree's root buffer stood at the
egress registers' centroid on the outer edge, so the SDC's port driver
charged 150 um of wire from the pin on the spine side (50 to 77 ps), and two
levels followed before the egress gate.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk_core at SS (ps)
     - clk_egress at SS (ps)
   * - run 15 (routed)
     - stock tree, BUFx12 SLVT, gates ICGx2
     - 232.2 to 298.4 (66.3)
     - 196.2 to 206.8
   * - 1
     - gates cloned by location, groups of at most 24
     - 248.4 to 307.7 (59.3)
     - 188.0 to 220.7
   * - 2 to 4
     - groups of 16 or 20, ``-balance_levels``, ICGx4
     - 243.7 to 308.1 at best
     - 173.8 to 223.5
   * - 5
     - builder on ``clk_core`` alone (``-clk_nets``), so that a gate drives its
       group with no tree behind it; ICGx5
     - 205.6 to 251.9 (46.3)
     - 173.8 to 201.8
   * - 8
     - as 5 with BUFx16f, leaf clusters of 30 within 30 um
     - 197.8 to 246.6 (48.9)
     - 173.8 to 201.8
   * - 9
     - as 8, a delay buffer ahead of each early leaf driver; egress root at
       the pin driving every gate
     - 210.4 to 246.4 (36.0)
     - 123.5 to 180.4
   * - 13
     - as 9, each SRAM clock on a buffer of its own; egress hub on the outer
       edge
     - 201.3 to 237.5 (36.2)
     - 146.0 to 175.5
   * - placement of the frozen netlist
     - as 13, eg_valid's registers held at the pin (below)
     - 213 ps rising to 285.1 over three balance rounds
     -
   * - same placement, final stage
     - groups of 16, balance by register groups behind their leaf
     - 204.2 to 238.3 (34.1)
     - 125.1 to 140.2

Trial 9's latest leaf (246.4 ps) carried an SRAM's clock pin and 31
registers, so each SRAM clock now hangs on a buffer beside its leaf's driver.
In trial 5 the free registers came out about 25 ps ahead of the gated ones:
with ``-clk_nets`` the builder takes a gate as a sink with no delay behind it.
The leaf balance takes that out.

The balance first put a delay buffer ahead of each early leaf driver. On the
frozen netlist's placement that diverged (latest 249.7, 266.5, 285.1 ps over
three rounds): some drivers that clock registers also drive clock buffers,
and a buffer ahead of such a driver moved its whole branch, and a buffer ahead
of a leaf buffer added about 45 ps against 25 to 30 ahead of a gate. The
stage now moves only the early registers of a leaf onto a buffer of their own
behind the leaf's driver, and only where the buffer keeps them under the
latest arrival seen before the balance.

The egress figures above are on the placement estimate, which takes every
clock net at the average of M4 to M6. The egress root and hub nets route at
double width (``clock_wide``), which the estimate does not see, so the
extracted figure is the one to judge (run 21 below).

eg_valid
--------

``eg_valid`` is gated after its register by both egress reset synchronizers.
On run 21's first placement the gate and the three registers sat in the
middle of the egress logic, 53 um from the pin, and the path took 166 ps from
the clock pin against the 140 ps that the egress budget leaves (-29.4 ps at
the tree stage, -31.3 ps at global route). The placement now holds the three
registers beside the pin while global placement runs. On a trial placement
the tree stage then met setup at SS after repair (+6.6 ps). That first run 21
was stopped in detailed route and the slice rebuilt from placement.

Run 21
------

The slice was rebuilt from placement with the committed stage scripts
(``make -f flow/tdr_slice/Makefile final``), detailed route on 12 threads.

::

    cts: 258 clock gates, 474 clones added for groups of at most 16 registers
    cts: leaf balance round 1, latest 242.0 ps, 17 register groups delayed
    route: after repair ss setup wns -0.4 tns -0.4 hold wns 32.4 tns 0.0
    route: detailed route took 4113 s
    final: extracted ss setup wns 0.0 tns 0.0 hold wns 31.4 tns 0.0
    final: extracted ff setup wns 55.1 tns 0.0 hold wns -5.7 tns -8.8

.. list-table::
   :header-rows: 1

   * - figure, extracted
     - run 15
     - run 21
   * - clk_core at SS, earliest to latest register (ps)
     - 232.2 to 298.4 (66.3)
     - 186.9 to 221.5 (34.6)
   * - clk_core at FF (ps)
     - 148.1 to 200.8
     - 118.8 to 153.5
   * - clk_egress at SS (ps)
     - 196.2 to 206.8
     - 125.9 to 157.4
   * - SS setup, worst (ps)
     - -17.9 (``eg_valid``)
     - 0.0
   * - FF hold, worst (ps)
     - +0.5
     - -5.7 (``xd_data_q`` into bank 1's write data)
   * - clock buffers, hold buffers
     - 1,970, 2,478
     - 258, 1,701
   * - detailed route
     - 7,766 s, 0 violations
     - 4,113 s, 6 violations
   * - SLVT share
     - 5.8%
     - 2.7%

``make slice-clock-check`` on run 21::

    pass  clk_core insertion at SS 221.5 ps, at most 240.0 (10283 registers)
    pass  clk_core spread at SS 34.6 ps (186.9 to 221.5), at most 40.0
    FAIL  clk_egress insertion at SS 157.4 ps, at most 110.0 (182 registers)

``make slice-clock-check-fault`` refused the copy with six delay cells ahead
of the egress root (``FAIL  clk_egress insertion at SS 563.0 ps``).

The core tree meets its budget. The egress tree misses by 47.4 ps: the root
at the pin and the hub on the outer edge are two buffers and 120 um of wire
before the gates, and the estimate at the tree stage (125.7 to 146.6 ps) was
close to the extracted figure, so the double-width rule gained little.

The six router violations are Rect Only markers on M5 where the egress hub
net's double-width wires join (at 116.8, 2.7 and 90.0, 16.8 um). The FF hold
miss is the write data of bank 1, whose clock now arrives through the SRAM's
own buffer (257.1 ps at SS, 177.6 ps at FF, against a register mean of 206.3
and 135.5 ps).

An ECO stage on the routed database was tried for both (build scripts only,
not committed): the hub net taken off its rule, hold repaired on extracted
parasitics (24 hold buffers), then ``global_route -start_incremental`` and
``-end_incremental`` in a fresh session and ``detailed_route``. The global
route could not restore the routed nets from the database (GRT-0304), and
detailed route then reported 5,973 connectivity breaks, so the attempt was
stopped and run 21 stays as routed.

Run 23
------

Run 21 left three misses: bank 1's write data at FF hold (-5.7 ps), the
six Rect Only markers on the egress hub net, and the egress tree (157.4 ps).
Run 23 was rebuilt from synthesis with four changes to the tree stage and
one to the global route stage:

- Each SRAM's clock buffer is fed from the net one level above its leaf's
  driver and stands beside that driver, so that the SRAM no longer waits
  behind the leaf (bank 1 was clocked at 257.1 ps in run 21).
- A second buffer at the pin (``clkbuf_egress_middle``) feeds the egress
  leaves that lie more than 20 um above the hub, so that the double-width
  root net keeps two pins.
- The hub is a single-width BUFx12f. Only the two-pin root net keeps the
  ``clock_wide`` rule, which removes the joins that broke Rect Only.
- ``eg_valid``'s three registers are clocked from the hub net.
- Global route repairs hold with 10 ps more hold uncertainty at the SRAM
  clock pins, to cover the typical-only SRAM views. Sign-off reads the SDC
  alone.

The stage scripts were run from synthesis to GDS
(``make -f flow/tdr_slice/Makefile final``, detailed route on 12 threads):

::

    cts: clk_egress root at the pin, hub with 9 gates, 4 leaf buffers (3 fed from the pin)
    cts: after repair ss setup wns 4.4 tns 0.0 hold wns 29.0 tns 0.0
    cts: after repair ff setup wns 66.6 tns 0.0 hold wns 9.8 tns 0.0
    route: after repair ss setup wns -2.3 tns -6.8 hold wns 29.3 tns 0.0
    route: after repair ff setup wns 62.1 tns 0.0 hold wns 8.1 tns 0.0
    route: detailed route took 1041 s
    final: extracted ss setup wns 1.3 tns 0.0 hold wns 29.5 tns 0.0
    final: extracted ff setup wns 63.4 tns 0.0 hold wns 3.8 tns 0.0

.. list-table::
   :header-rows: 1

   * - figure, extracted
     - run 21
     - run 23
   * - clk_core at SS, earliest to latest register (ps)
     - 186.9 to 221.5 (34.6)
     - 186.9 to 225.9 (39.0)
   * - clk_core at FF (ps)
     - 118.8 to 153.5
     - 118.9 to 156.9
   * - SRAM clock pins at SS (ps)
     - up to 257.1 (bank 1)
     - 182.0 to 220.2
   * - clk_egress at SS (ps)
     - 125.9 to 157.4
     - 79.0 to 153.8
   * - SS setup, worst (ps)
     - 0.0
     - +1.3
   * - FF hold, worst (ps)
     - -5.7 (write data into bank 1)
     - +3.8
   * - clock buffers, hold buffers
     - 258, 1,701
     - 259, 1,597
   * - detailed route
     - 4,113 s, 6 violations
     - 1,041 s, 0 violations
   * - SLVT share
     - 2.7%
     - 2.7%

``make slice-clock-check`` on run 23::

    pass  clk_core insertion at SS 225.9 ps, at most 240.0 (10283 registers)
    pass  clk_core spread at SS 39.0 ps (186.9 to 225.9), at most 40.0
    FAIL  clk_egress insertion at SS 153.8 ps, at most 110.0 (182 registers)

The SRAM clocks now lie inside the registers' range, bank 1's hold miss is
gone, and the route is clean. The detailed route took a quarter of run 21's
time on a faster machine, so the two times do not compare.

Egress tree
~~~~~~~~~~~

Before run 23, the egress topology was tried at the tree stage on an
earlier placement of the same netlist and scripts, made on another machine
(latest register at SS, late derate, placement estimate). Run 23's own
tree stage read 149.4 ps with the committed topology, 12 ps more than the
same topology there.

.. list-table::
   :header-rows: 1

   * - egress topology
     - latest register (ps)
   * - run 21's tree (root at the pin, double-width hub on the outer edge)
     - 140.2
   * - the middle leaves on the root net
     - 131.1
   * - no hub, the pin's buffer driving every gate
     - 127.0
   * - three buffers at the pin
     - 156.7
   * - second buffer at the pin for the middle leaves, BUFx24 hub
     - 135.3
   * - the same with a BUFx12f hub
     - 130.6
   * - the same with ``eg_valid``'s registers on the hub (committed)
     - 137.2
   * - no hub, double-width rule on every egress clock net
     - 103.3

Only the last meets 110 ps, and it puts the double-width rule on a net of
13 pins. Every metal layer of the kit's LEF carries the Rect Only rule, and
run 21's six markers came from such joins on a net of nine, so it was not
taken. The rest stay between 127 and 157 ps because the clock pin lies on
the spine side while the egress gates and registers sit on the outer edge
beside the ``eg`` pins. The clock crosses about 120 um of the slice before
the gates, and the gate and one leaf level follow. Three topologies (run 15's
stock tree, run 21's hub and run 23's split root) have now missed the budget
by 44 to 97 ps, and the miss stands in signoff/pending with run 23's
153.8 ps.

Sign-off of run 23
~~~~~~~~~~~~~~~~~~

``signoff run signoff/tdr_slice.toml --record -j 8`` on run 23 ended
SIGNOFF FAIL with 23 checks passed (equiv, lvs, gatesim 24 of 24, bench,
coverage, power 31.0 mW, ir, sdc, constrained, exceptions among them).
Setup was met by 0.4 ps at ``eg_data[50]`` and FF hold by 3.8 ps. The
failures:

::

    FAIL  drc          fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (122.39, 3.28) in tdr_slice, (122.20, 3.28) in tdr_slice; stock blocks have none
    FAIL  clocks       fail slew/func/TT: 62.145 ps (at most 60), u_reset_core_eg.local_q$_DFF_P_/CLK; 3 of 10465 pins over
    FAIL  electrical   fail slew/func/SS: 69 pins over; worst u_egress.g_fifo[6].u_gate_entry.u_icg_clone8/SE 0.3811 ns (at most 0.32)
    FAIL  routing      fail pending/*: nothing fails under the pending row tdr_slice:routing: remove the row
    FAIL  slack        fail pending/hold/func/FF: nothing fails under the pending row tdr_slice:slack:hold/func/FF: remove the row

The last two are the cleared misses of run 21, whose rows were removed. The
other three have these causes, each fixed for run 24:

- The egress root net at double width drew 48 nm of M4 at the pin, and the
  kit's W.3 rules refuse an even multiple of the minimum width on M4 to M7.
  The rule now asks for three times the width, and the top's trunk rule the
  same.
- ``eg_valid``'s three registers beside the pin were clocked from the hub on
  the outer edge, so the hub net ran 120 um back to them. They now hang on
  the second buffer at the pin.
- The ``test_mode`` net reaches the 732 clock gates and their clones through
  BUFx24 buffers of 100 loads each, sized on the placement estimate. Routed
  on M2 and M3, one such net read 2.09 kohm in its pi model and 414 ps of
  slew at the far gates, and the enable nets of the cloned FIFO entry gates
  did the same at 333 ps. The global route stage now runs the electrical
  repair on its own parasitics, with the scan and test inputs freed, ahead
  of hold repair, at both levels.
- The slice's hold repair at global route takes a 15 ps margin (10 before),
  since run 23's FF hold fell to 3.8 ps after extraction.

Run 24
------

Run 24 was rebuilt from the tree stage with the four fixes above:

::

    route: global route ss setup wns -8.5 tns -62.9 hold wns 32.3 tns 0.0
    route: global route ff setup wns 40.9 tns 0.0 hold wns -6.6 tns -16.7
    [INFO RSZ-0038] Inserted 18 buffers in 10 nets.
    [INFO RSZ-0032] Inserted 3528 hold buffers.
    route: after repair ss setup wns -7.9 tns -7.9 hold wns 32.2 tns 0.0
    route: after repair ff setup wns 41.3 tns 0.0 hold wns 9.4 tns 0.0
    route: detailed route took 1738 s
    final: extracted ss setup wns 13.0 tns 0.0 hold wns 30.4 tns 0.0
    final: extracted ff setup wns 72.7 tns 0.0 hold wns 7.9 tns 0.0

The 15 ps margin took 3,528 hold buffers at global route against 187 at
10 ps, since the tree stage leaves thousands of endpoints between 10 and
15 ps. It raised the FF hold from 3.8 to 7.9 ps after extraction, for 4,941
hold buffers in all and 3% more cell area (11,733 against 11,388 um2).

Sign-off of run 24 passed the DRC (the M4.W.3 markers are gone) and the
electrical check (the repair at global route buffered 10 nets), and failed
on the clock slew at eg_valid's registers, now 155.0 ps at TT. We had read
"beside the pin" in the tree stage's comment as the clock pin, and the
registers sit beside the ``eg_valid`` pin on the outer edge, 116 um from the
second buffer at the clock pin. They go back on the hub, and the hub becomes
a BUFx16f for the slew of run 23 (run 25).

Run 25
------

Run 25 was rebuilt from the tree stage with eg_valid's registers back on
the hub and the hub a BUFx16f:

::

    route: after repair ss setup wns -1.3 tns -4.8 hold wns 31.3 tns 0.0
    route: after repair ff setup wns 62.3 tns 0.0 hold wns 10.3 tns 0.0
    route: detailed route took 1782 s
    final: extracted ss setup wns 2.4 tns 0.0 hold wns 31.0 tns 0.0
    final: extracted ff setup wns 61.6 tns 0.0 hold wns -1.7 tns -3.2

Sign-off passed the clocks check (the slew at eg_valid's registers is
back under 60 ps at TT), DRC, routing, LVS, IR and power, and failed on two
items:

::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
    FAIL  slack        fail hold/func/FF: -0.001729 ns (at least 0), u_egress.eg_stop$_SDFF_PP0_/QN to u_egress.flit_index[4]$_SDFFE_PP0P_/D; 2 of 22130 endpoints miss

The stitch after the tree hangs each chain's first flop on its scan_in
port. Chain 3 now starts at ``u_egress.u_sync_ack.stage1`` beside the port,
so no repair buffered that net (in run 24 the electrical repair at global
route had). The tree stage now puts a buffer beside each scan_in port after
the stitch.

``eg_stop`` is clocked at 48.4 ps at FF and ``flit_index`` at 114.0 ps, so
the path carries 66 ps of the egress tree's spread. Global route repaired it
to +10.3 ps, and extraction took 12 ps off. The egress clock's hold is now
repaired at global route with 25 ps of hold uncertainty (10 in the SDC),
for run 27.

Run 27
------

Run 27 was rebuilt from the tree stage with a buffer beside each scan_in
port after the stitch, and with the egress clock's hold repaired at global
route under 25 ps of hold uncertainty:

::

    [INFO RSZ-0038] Inserted 19 buffers in 11 nets.
    [INFO RSZ-0032] Inserted 3588 hold buffers.
    route: after repair ss setup wns -1.5 tns -6.4 hold wns 35.6 tns 0.0
    route: after repair ff setup wns 61.9 tns 0.0 hold wns 14.2 tns 0.0
    route: detailed route took 1858 s
    final: extracted ss setup wns 3.4 tns 0.0 hold wns 31.9 tns 0.0
    final: extracted ff setup wns 61.6 tns 0.0 hold wns 9.2 tns 0.0

``make slice-clock-check`` on run 27::

    pass  clk_core insertion at SS 225.4 ps, at most 240.0 (10283 registers)
    pass  clk_core spread at SS 38.3 ps (187.1 to 225.4), at most 40.0
    FAIL  clk_egress insertion at SS 159.2 ps, at most 110.0 (182 registers)

.. list-table::
   :header-rows: 1

   * - figure, extracted
     - run 23
     - run 24
     - run 25
     - run 27
   * - clk_core at SS (ps)
     - 186.9 to 225.9
     - 186.9 to 224.4
     - 187.1 to 225.5
     - 187.1 to 225.4
   * - clk_egress at SS, latest (ps)
     - 153.8
     - 150.9
     - 159.2
     - 159.2
   * - SS setup (ps)
     - +1.3
     - +13.0
     - +2.4
     - +3.4
   * - FF hold (ps)
     - +3.8
     - +7.9
     - -1.7
     - +9.2
   * - hold buffers
     - 1,597
     - 4,941
     - 4,930
     - 5,001
   * - sign-off
     - FAIL (drc, clocks, electrical)
     - FAIL (clocks)
     - FAIL (electrical, slack)
     - see below

The egress figure of run 24 (150.9 ps) came with eg_valid's registers on
the buffer at the clock pin, where their clock slew failed. With them on the
hub, as in runs 25 and 27, the latest egress register reads 159.2 ps.

``signoff run signoff/tdr_slice.toml --record -j 8`` on run 27:

::

    PASS  slack        36 of 36 items passed, 125 s
    PASS  electrical   13 of 13 items passed, 118 s
    PASS  clocks       16 of 16 items passed, 560 s
    PASS  drc          3 of 3 items passed, 852 s
    PASS  ir           2 of 2 items passed, 958 s
    PASS  mutants      2 of 2 items passed, 1084 s
    figures: ... power_mw=31.108 period_ns=1.176 setup_slack_ns=0.003262 hold_slack_ns=0.009176 ...
    SIGNOFF PASS tdr_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Run 27 is the slice's first closure. The egress tree stays at 159.2 ps
against the plan's 110 ps, which the project's own check holds and
sign-off does not judge (signoff/pending).

Not checked
-----------

The egress topology trials ran on the tree stage's placement estimate. Flat
timing with the top and the scan shift of the final slice were not run on
run 27 in this pass.
