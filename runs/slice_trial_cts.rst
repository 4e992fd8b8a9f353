Slice trial clock tree
======================

``make -f flow/tdr_slice/Makefile cts`` on the placed slice of ``CAND_DEPTH``
10: both clocks built with ``BUFx12_ASAP7_75t_L`` and clock wires estimated on
M5, the four SRAM clock pins taken off ``clk_core`` before the tree and joined
to the nearest register leaf after it, the functional SDC read again with
propagated clocks, setup and hold repair at SS and FF in one session with two
corners, and detailed placement. The figures are from placement parasitics,
and the SRAM views are typical only, so every figure below is an estimate.

From ``reports/6_cts_clock.rpt`` (late arrival of the rising edge, clock
gates left out):

::

    clock       corner     pins      min      max     mean     skew
    clk_core    ss        10283    307.5    372.4    337.9     64.9
    clk_core    ff        10283    174.9    217.5    194.6     42.6
    clk_egress  ss          182    251.0    275.6    267.1     24.6
    clk_egress  ff          182    139.6    159.0    152.0     19.4
    after repair ss setup wns 9.2 tns 0.0 hold wns 26.3 tns 0.0
    after repair ff setup wns 191.4 tns 0.0 hold wns 14.6 tns 0.0
    SLVT 0 of 42088 cells (0.0%)
    Design area 11825 um^2 58% utilization.

Setup was met with LVT alone, so no SLVT was spent. The SRAM clock pins
arrive at 355 to 383 ps at SS. The tree took 26 s and repair 97 s, and the
stage about 5 minutes with 4 threads.

The tree builder counts the 257 clock gates of ``clk_core`` as macro sinks and
gives them a tree of their own, three to four ``BUFx12`` levels over an
average sink wire of 124 um. Each gate then drives a two-level tree of its
own, so a gated register sits about seven stages from the pin. That is where
the 338 ps mean comes from, against the 230 ps that the specification's clock
plan gives the slice.

SRAM clock pins
---------------

A first run hung the SRAMs on a leaf of the clock gates' tree, one level
above the register clusters. The stage stopped once on the way to the second
run, with ``cts: no register leaf of clk_core found for the SRAM clock pins``,
because the register leaves are named ``clknet_leaf_*_clk_core_regs`` and the
pattern named the gates' tree. The second run takes register leaves only.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - SRAM arrival, SS (ps)
     - hold before repair, SS / FF (ps)
     - hold buffers (RSZ-0032)
     - hold after, SS / FF (ps)
     - cells
     - area (um²)
   * - leaf of the gates' tree
     - 190 to 259
     - -95.8 / -71.3
     - 2,262
     - +35.1 / +14.4
     - 39,572
     - 11,642
   * - register leaf (kept)
     - 355 to 383
     - -77.4 / -78.0
     - 3,636
     - +26.3 / +14.6
     - 42,088
     - 11,825

A later SRAM clock costs 1,374 hold buffers on the write side, since every
SRAM input needs 50 ps of hold. The kept database holds 4,778 instances named
``holdN``, more than the 3,636 that ``RSZ-0032`` reports, and we have not
traced the difference. Setup met in both runs. We keep the register
leaf for now, because it keeps the SRAMs inside the 100 ps skew, and will try a
leaf one level up with the hold cost in view.

Top trunk estimate
------------------

The stock tree builder on the placed top, with the slices read from a view of
this database (``clk_core`` latency 258 to 340 ps in the view), put the eight
slice pins at 1,016 to 1,065 ps and the top's own registers at 906 to
1,515 ps. The four far slices got five ``BUFx12`` over about 1,030 um of
Manhattan path, and the near four were padded to match with delay buffers.
That tree is no measure of a designed trunk.

A repeated wire of the planned 845 um (160 um north, 367 um east, 315 um of
H-tree), ``BUFx12_ASAP7_75t_L`` at SS with the 5% late derate and the slice
pin's 9.4 fF at the end, timed in OpenSTA on the platform's layer RC:

.. list-table::
   :header-rows: 1

   * - layer
     - repeaters
     - spacing (um)
     - delay (ps)
     - worst slew (ps)
   * - M5
     - 6
     - 120
     - 464
     - 126
   * - M5
     - 8
     - 93
     - 477
     - 90
   * - M7
     - 5
     - 140
     - 347
     - 101
   * - M7
     - 6
     - 120
     - 358
     - 83
   * - M7, double width
     - 5
     - 140
     - 289
     - not checked

The double-width row assumes half the resistance and 10% more capacitance
than a single M7 track. No row includes the H-tree's branching loads.

Against the specification
-------------------------

.. list-table::
   :header-rows: 1

   * - top trunk
     - top (ps)
     - slice, latest register (ps)
     - insertion (ps)
     - limit (ps)
   * - M5, 120 um
     - 464
     - 372
     - 836
     - 595
   * - M7, 120 um
     - 358
     - 372
     - 730
     - 595
   * - M7 double width, 140 um
     - 289
     - 372
     - 661
     - 595

No trunk on M5 to M7 meets 595 ps with this slice tree, and even the plan's
230 ps slice would leave at most 306 ps for 845 um. The skew inside the slice
(65 ps at SS) leaves 35 ps of the 100 ps for the trunk's spread and the top's
own registers. Review item 12 stays open with these figures, and we would
change the following:

- The slice's gate tree. A tree that drives the clock gates from the register
  tree's upper levels, or fewer and larger clusters below each gate, should
  take one or two stages out of the 338 ps.
- The top's trunk on M7 with a double-width rule and a balanced H-tree from the
  spine center, built with ``-clk_nets`` on its taps so that the builder does
  not rebuffer it.
- The split of the 595 ps in the specification's clock plan must be
  re-derived from these measurements before the top's tree is written.

Not run: routing and extraction, the shift mode, clock-pin slew at the typical
corner, ``signoff run --early`` on this database, and a tree on the top with
the trunk built by hand. The top's numbers above rest on placement parasitics
and a slice view written from this unrouted database.

Rerun on the stitched placement
-------------------------------

With the scan chains stitched after global placement, the stage stops in hold
repair:

::

    cts: before repair ss setup wns 26.3 tns 0.0 hold wns -70.3 tns -18748.0
    cts: before repair ff setup wns 209.7 tns 0.0 hold wns -78.1 tns -35517.8
    [INFO RSZ-0046] Found 9618 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7969 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Almost every new endpoint is a scan input. A chain links neighbouring flops
from QN to SI with a few microns of wire, and neighbours in placement are often
on different leaves of the tree, so the hop is shorter than the leaf skew plus
the hold time. Hold is checked on SI whatever ``scan_en`` holds, and it matters
in the shift mode at any frequency. The next run will order each chain by
clock leaf after the tree is built, so that a hop mostly stays on one leaf, and
only then repair the rest. Until then the clock tree figures above, from the
placement before stitching, stand.
