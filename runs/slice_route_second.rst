Slice to GDS
============

``make final-slice THREADS=8`` from placement, with detailed route on 12
threads (``ROUTE_THREADS``). It is run 15 in `Runs <runs.rst>`_ and the first
slice with a routed database, an extracted SPEF and a GDS.

.. image:: slice_final.png

Changes since the first attempt
-------------------------------

- Bank 1 stands 0.96 um (20 M4 tracks) below the descriptor SRAM. Abutted,
  the descriptor SRAM's lowest M4 pin broke M4 spacing to bank 1, and the
  router never cleared it (`Slice routing, first attempt <slice_route.rst>`_).
- Global route derates M2 by 0.5, M3 by 0.4, M4 by 0.25 and M5 to M6 by
  0.15, against 0.25 on every layer before. The first route spent most of its
  time on M2 end-of-line misses while M5 and M6 carried a tenth of the wire.
- The egress outputs are constrained at 830 ps instead of 500 ps, so that the
  slice keeps 135 ps from its egress clock to the pin (design review item 13).

Global route
------------

No overflow. The upper layers now carry more of the signal wire:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              260280        106884           41.07%             0 /  0 /  0
    M3              435023        176242           40.51%             0 /  0 /  0
    M4              436447        137011           31.39%             0 /  0 /  0
    M5              528662         78124           14.78%             0 /  0 /  0
    M6              387173         17703            4.57%             0 /  0 /  0

    route: global route ss setup wns -21.2 tns -71.8 hold wns 27.6 tns 0.0
    route: after repair ss setup wns -21.2 tns -21.2 hold wns 27.6 tns 0.0
    route: after repair ff setup wns 48.8 tns 0.0 hold wns 10.0 tns 0.0

The one failing endpoint is ``eg_valid`` under the new egress budget (below).

Detailed route
--------------

Detailed route took 7,766 s on 12 threads and ended with no violation. The
violations per iteration were 13,147, 1,913, 1,325, 54, 2, 2 and 0.

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt (8 threads)
     - this run (12 threads)
   * - iteration 0
     - 44 min, 15,524 violations
     - 28 min, 13,147 violations
   * - whole detailed route
     - 4 h 5 min, 1 violation left
     - 2 h 9 min, 0 violations
   * - wire on M2 / M5 / M6 (um)
     - 67,104 / 24,861 / 6,503
     - 55,223 / 42,493 / 10,165
   * - peak memory
     - 19.9 GB
     - 20.3 GB

Final stage
-----------

Fill, extraction with the kit's rules (one SPEF, read for SS and FF), the
reports and the GDS. From ``8_final_clock.rpt``:

::

    clock       corner     pins      min      max     mean     skew
    clk_core    ss        10283    232.2    298.4    258.8     66.3
    clk_core    ff        10283    148.1    200.8    166.0     52.7
    clk_egress  ss          182    196.2    206.8    199.8     10.6
    clk_egress  ff          182    120.0    131.5    125.3     11.5

    extracted ss setup wns -17.9 tns -17.9 hold wns 22.7 tns 0.0
    extracted ff setup wns 48.2 tns 0.0 hold wns 0.5 tns 0.0

    SLVT 2297 of 39907 cells (5.8%, at most 25%)
    clock buffers 1970, hold buffers 2478

The only setup miss is ``eg_valid`` at -17.9 ps. It leaves the local egress
reset register through the reset gate (an AO21, a NAND2 and a NOR2) and the
output buffer, 172 ps from the clock pin, against the 135 ps that the new
budget leaves. The ``eg_data`` bits now take 122 ps from clock to pin, against
290 ps before the budget changed. FF hold is +0.5 ps, so the 10 ps hold
margin of the tree stage is used up by routing, and flat timing may show hold
misses inside the slice.

The first final stage stopped after writing the database, because the picture
step passed its variables to ``cd`` instead of ``openroad``. The recipe now
exports them. Nothing else was rerun.
