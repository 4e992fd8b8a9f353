Katydid-TDR integration notes
=============================

The chip places four Katydid-TDR routers, one per quadrant of matrix engines.
Each router is a hard block, ``tdr_top``, of 735.156 x 324.080 um in ASAP7,
closed at 850 MHz at SS. Inside it the slice ``tdr_slice`` is placed eight
times in two rows on either side of a horizontal spine, which holds the
allocator and the crossbar. The block is handed over as GDS, LEF, Liberty,
netlist, SPEF and SDC for each level, built by ``make views``, together with
the slice abstract and its pin order.

Ports, formats and reset behaviour are specified in *Katydid-TDR interface*.
Sizes, floorplan and clocking are derived in *Katydid-TDR specification*, and
the changes of the plan's first revision are listed in *Katydid-TDR design
review* (items 19 to 21). The block is not signed off yet (see Open items).

Block outline and layers
------------------------

The die is 735.156 x 324.080 um with its origin at the southwest corner. The
outline is part of the sign-off limits and does not move after RTL freeze,
including in the ECO for the late kit update, which moves no pin or macro
either.

The block routes signals on M1 to M7, with M7 over the slices, and carries its
power grid on M8 and M9 over the whole die. The top's abstract blocks every
one of these layers over the whole outline, so no chip-level wire can cross
the block.

Slice placement
---------------

The lower row is placed R0, with the slice's outer edge on the die's south
side. The upper row is MX, mirrored about the horizontal axis with no
rotation, so that its outer edge faces north and both rows present their
north pins to the spine in the same west-to-east order. Slice columns step on
the M5 pitch, which leaves channels of 11.958 um with no logic. A 9.984 um
clock strip lies west of the first column, and port margins of 5 um lie
along the die's north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 20 16 22 21 21

   * - instance
     - orientation
     - x, west edge (um)
     - y, south edge (um)
     - y, north edge (um)
   * - ``u_slice0`` to ``u_slice3``
     - MX
     - 9.984, 194.256, 378.528, 562.800
     - 197.040
     - 319.080
   * - ``u_slice4`` to ``u_slice7``
     - R0
     - 9.984, 194.256, 378.528, 562.800
     - 5.000
     - 127.040

The spine spans y = 127.04 to 197.04 um. Each slice is 172.314 x 122.040 um.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - ports
     - side
     - layer
     - position
   * - ``ig0_*`` to ``ig3_*``, ``eg0_*`` to ``eg3_*``
     - north
     - M5
     - straight over the matching pin of slices 0 to 3
   * - ``ig4_*`` to ``ig7_*``, ``eg4_*`` to ``eg7_*``
     - south
     - M5
     - straight over the matching pin of slices 4 to 7
   * - ``clk_core``
     - south
     - M5
     - x = 5.0 um, at the foot of the clock strip
   * - ``clk_egress``
     - south
     - M5
     - x = 372.54 um, in the channel between slices 5 and 6
   * - ``rst_core_n``, ``rst_egress_n``, ``scan_en``,
       ``scan_in[3:0]``, ``scan_out[3:0]``, ``test_mode``
     - west
     - M4
     - spine's west end, 0.96 um apart, centered on y = 162.06 um

An ``ig`` or ``eg`` port lies at the x of its slice pin, which is the
column's x plus the pin's x in the slice pin order below (MX keeps x). Each
data port has a ``BUFx4`` beside it in the port margin.

Port budgets
------------

Budgets are the delays that the chip may use outside the block, at SS, as
the block's SDC sets them. Every input is timed with a ``BUFx4_ASAP7_75t_R``
driver and every output with a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - ports (``func`` mode)
     - clock
     - outside (ps)
     - counted from
   * - ``ig*_valid``, ``ig*_data``, ``ig*_last`` in, ``ig*_ready`` out
     - ``clk_core``
     - 470
     - the mean clock arrival at the top's own registers
   * - ``eg*_ready`` in, ``eg*_valid``, ``eg*_data``, ``eg*_last`` out
     - ``clk_egress``
     - 450
     - the clock edge at the ``clk_egress`` port
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk_core``
     - 470
     - as the ``ig`` ports
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``clk_egress``
     - 470
     - as the ``eg`` ports
   * - ``rst_core_n``, ``rst_egress_n``
     - none
     - asynchronous
     - see below

The ``ig`` budget is 40% of the core cycle because the gating cluster that
drives these ports is adjacent. It counts from the top's registers because
sign-off counts a port budget from the mean clock arrival of the level's own
registers. No top register runs on ``clk_egress``, so the ``eg`` budget
counts from the port, and the top's egress trunk and the slice's egress tree
are spent inside the block. That leaves 1000 - 450 - 35 = 515 ps from the
``clk_egress`` port to every ``eg*_valid``, ``eg*_data`` and ``eg*_last``
port. In ``shift`` every port has 4000 ps against the 100 MHz clocks.

The block bounds each reset at 1000 ps, one egress period, from its port to
the first stage of every reset synchronizer, without a hold check, since a
synchronizer takes either edge.

Inside the block the slice constraints leave 520 ps outside the slice on the
ingress and 500 ps on the ``eg_ready`` input, which keeps 50 ps for the top's
port buffer and wire. The slice's egress outputs have 825 ps counted from the
slice's egress registers, which leaves them 140 ps to the pin. Every ``cq``,
``gr``, ``xs`` and ``xd`` port has 750 ps outside the slice. The derivation is
in *Katydid-TDR specification*, section "Timing budget".

Clocks
------

``clk_core`` (850 MHz) enters at the southwest corner, where the chip's clock
spine arrives, runs north in the clock strip and east along the spine to its
center, and reaches the eight slice clock pins through an H-tree with equal
legs. Its insertion delay from the port to any register of the block must be
at most 595 ps, and its skew at most 100 ps across all slices and the top, so
that the chip can balance the block with its neighbors. The budget is 290 ps
from the port to the slice pins and 240 ps inside the slice, which keeps
65 ps for the ECO's added wire capacitance.

``clk_egress`` (1.0 GHz) is the clock of the expert engines and is
asynchronous to ``clk_core``. It enters the south edge at x = 372.54 um,
climbs the channel between slices 5 and 6 into the spine and runs west and
east to each slice pin. It is not balanced between slices, because no top
register uses it. Its budget is 170 ps from the port to the farthest slice pin
and 110 ps inside the slice.

In scan shift both clocks run at 100 MHz from their own ports. Both clocks
must run while a reset is asserted.

Resets
------

Both resets are active low and may be asserted at any time. They are
synchronized inside every slice and the top, in assertion and in release.
Their delay and minimum width are given in *Katydid-TDR interface*, section
"Resets". No port accepts a transfer while the logic behind it is in reset,
because ``ig_ready`` and ``eg_valid`` go low on the edge at which the local
reset register asserts, one edge before the logic behind them resets.

``rst_core_n`` resets the whole block, the egress side included, empties it
and restores the reset configuration. It must be applied to all four routers
together, because their counts and token indices must stay equal. After it,
every ingress port restarts with a control flit at round 0.

``rst_egress_n`` stops and restarts only the egress side of one router. It
loses no descriptor and does not affect slot decisions, so it may be applied
to one router alone. A packet cut by it is sent again in full from its
descriptor flit, so the expert engines must discard the part of it that they
took before the reset. Ingress, allocation and the crossbar go on until
backpressure stops them.

Upstream rules
--------------

The four routers reach identical slot decisions only if upstream keeps these
rules:

* Tokens are presented in the round-robin interleave of the eight ports
  (*Katydid-TDR interface*, section "Token order"). A port with no token to
  send in its turn sends a bubble.
* All four routers see the same packet sequence on every port, with the same
  bubbles and configuration packets. Their payloads differ, and the timing of
  the ports may differ.
* Configuration is sent on the port of slice 0.
* After ``rst_core_n``, every port restarts with a control flit at round 0 in
  all four routers together. A flit held on a port across the reset is
  withdrawn, and a packet cut by the reset is not resumed.

The expert engines can tell up to four live batches apart by the batch field of
the descriptor flit.

Test
----

The block has four scan chains, from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 2 are on ``clk_core`` and chain 3 on ``clk_egress``, so no chain
mixes clock domains. Each chain passes the slices in the order 0, 1, 2, 3, 7,
6, 5, 4, so that both of its ends lie at the spine's west end with the scan
ports. The top's own registers join chains 0 to 2 after slice 4.

In shift mode ``test_mode`` and ``scan_en`` are 1. ``test_mode`` bypasses the
reset synchronizers, so that the reset ports act directly, and forces every
clock gate open. In functional mode both are 0. Each ``scan_out`` port is
gated by ``scan_en`` and reads 0 while ``scan_en`` is 0.

Power
-----

Power is fed at bumps on a 50 um grid for each rail, onto the block's M8 and
M9 grid, which joins the slices' M6 pins. The static IR drop limit is 3% per
rail from the bumps, shared as 2.5% in the top and 0.5% inside each slice,
because the drops of the two levels add (*Katydid-TDR design review*, item
21). For IR each 256x128 macro draws 3 mW and each 128x64 macro 1.5 mW, so the
32 macros draw 84 mW in all. Cell power comes from the activity of the
sustained workload run.

Hand-off views
--------------

``make views`` writes each level's views to ``build/views/tdr_slice`` and
``build/views/tdr_top``. It takes them from the final databases of the flow
and builds a database only when it is missing. ``SLICE_OUT`` and ``TOP_OUT``
may point at another folder that holds the final files.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout as streamed by the flow
   * - ``LEVEL.lef``
     - abstract with every used layer blocked. The top's folder also holds
       ``tdr_slice.lef``, since the top's layout and netlist place the slice
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF
   * - ``LEVEL.v``
     - netlist without fillers and tap cells
   * - ``LEVEL.spef``
     - parasitics of the final database
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode
   * - ``tdr_slice_pins.csv``
     - the slice pin order below, for the chip floorplan

These points matter when the views are used:

* Each Liberty view is written in a session that loads one corner alone,
  from the functional SDC without its port driver, with propagated clocks and
  the final SPEF. It therefore carries the clock insertion of its level. The
  slice views are the ones that the top's flow times the slices with.
* The kit ships one set of extraction rules, with no RC corners, so each
  level has one SPEF and it serves SS, TT and FF alike. Sign-off does the
  same.
* The SDC of each mode is the project's constraints read on the final
  database with SPEF at SS, TT and FF and written back. Port delays then
  refer to a register clock pin (``-reference_pin``), the register nearest the
  mean clock arrival at all three corners.
* The SRAM macros have no layout in the kit, so their cells are empty in both
  GDS files.
* SRAM timing and power rest on the kit's typical-only SRAM Liberty, derated
  by 10%, so every figure that involves an SRAM is an estimate.

Open items
----------

These hold for the first closure as it stands:

* The slice of the current RTL is run 42, and its ECO for the late kit
  update run 43. Both route clean. Run 42 is signed off (SIGNOFF PASS).
  Run 43's sign-off passes every check but the one of the final netlist
  against the RTL, which passes when run alone and is listed as the sign-off
  command's fault. Run 42's ``clk_egress`` tree reaches
  the egress registers in 137.1 ps at SS against the 110 ps of the clock
  plan, and the top's egress budget must carry the difference.
* The top on slice run 42 (run 47) passes flat timing at SS and FF inside
  the die, with 568.9 ps of ``clk_core`` insertion and 86.6 ps of skew at SS
  (limits 595 and 100), after the route mend stage put buffers at the clock
  pins of the twelve earliest top registers and the clock pin slew stage
  moved two far pins of one leaf to a buffer of their own. ``eg*_ready``
  hold into the far columns' slices misses by 27.9 ps at FF. Its sign-off
  fails on eight M6 spacing markers between signal wires and the clock
  trunks, which the last routing stage routes again (run 48). The run record
  *Candidate entries after an early walk end* gives the figures and the
  sign-off results.
* The top's ECO for the late kit update was last built on run 45 (run 46):
  it holds no banned instance, routes to no router marker and passes flat
  timing at SS and FF (583.2 ps of ``clk_core`` insertion, 80.0 ps of skew),
  misses ``eg*_ready`` hold at FF by 49.6 ps and has no sign-off run. It has
  to be built again on the current first closure.
* The views listed above were built by ``make views`` from slice run 33 and
  top run 37, of the RTL before that change. Of run 42 only the slice's pin
  table below has been built.

Slice pin order
---------------

The slice routes on M1 to M6, with its power pins on M6. Its abstract blocks
M1 to M6 over its full height from x = 1.08 to 171.234 um, which leaves only
the 1.08 um margins at its west and east edges free, so the top crosses a
slice on M7. Its outer edge is south in its own coordinates. Every signal pin
is on M5, on the north or south edge:

* South edge, west to east: ``ig_*`` under the ingress logic column, then
  ``eg_*`` under the egress logic column.
* North edge, west to east: ``cq_*``, ``gr_*`` and ``xs_*`` over the ingress
  column, then the resets, ``test_mode``, ``scan_*`` and ``slice_id``, then
  ``clk_core`` and ``clk_egress`` at the center, then ``xd_*``, ``xd_credit``
  and ``xd_credit_batch`` over the egress column.

The table gives each pin's center in the slice's own coordinates, in the order
of each edge from west to east. In the upper row (MX) the slice's north edge
faces south and y is mirrored, while x stays the same. The table is written
from the final slice database by ``make views`` and is the slice of run 15.

.. include:: tdr_slice_pins.inc
