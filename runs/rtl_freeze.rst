RTL freeze
==========

The RTL is frozen as of commit b8a7979. Its last two changes came from the
first full sign-off runs, whose gate-level simulations tripped RTL checks
before the first reset: the alloc queue's overflow check at the slice level,
and the candidate store's first-grant check at the top level, where the slices
run from their RTL. The registers that arm the checks now start cleared in
simulation. They have no load, so synthesis drops them. The top's netlist
synthesized after the change equals the one before it except for source line
attributes. The slice's does not: ABC maps the changed input differently, and
the slice synthesizes to 34,668 cells instead of 34,494, a netlist that the
flow has not yet been run on. Slice run 15 and its sign-off figures
come from the netlist before the change, so the next full build of the slice
will differ slightly from them. From here on an RTL change needs a reason from a report, a review
row or a failing test, and its record names that reason. Coverage runs in CI
(``make coverage``, part of ``make check``).

Changes after freeze
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``tdr_top``: the scan chains pass the slices in the order 0, 1, 2, 3,
       7, 6, 5, 4 instead of 0 to 7
     - flat timing of top run 19: chain 3's hop from slice 3, at the east end
       of the upper row, to slice 4, at the west end of the lower row, is
       about 700 um and misses setup by 60.6 ps at SS. In the new order the
       longest hop crosses the spine, and both ends of every chain lie at the
       spine's west end with the scan ports.

Outline
-------

The slice outline was set from the synthesized netlist for 53% utilization,
counted as standard cells plus macros over the core, and the floorplan stage
(``flow/tdr_slice/floorplan.tcl``) now keeps its width fixed, so that the
outline no longer follows synthesis. The top's die follows from the slice, the
channels, the clock strip and the spine (``flow/tdr_top/floorplan.tcl``).

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - basis
   * - ``tdr_slice``
     - 172.314 x 122.040
     - 170.154 x 119.880
     - 34,490 cells, 6,233.4 um² of cells and 4,574.6 um² of SRAM, 53.0%
   * - ``tdr_top``
     - 735.156 x 324.080
     - 735.156 x 323.460
     - slice above, channels 11.958 um, clock strip 9.984 um, spine 70.0 um

The figures come from the floorplan logs of slice run 15 and top run 10
(`Runs <runs.rst>`_). The slice core is 1.4
times the plan's estimate of 123 x 120 um, because the slice synthesized to
34,475 cells instead of about 22,000 (`Slice size at first synthesis
<slice_first_synthesis.rst>`_).

What freeze leaves open
-----------------------

- The top's egress ports miss their output budget on the trial tree (`Top
  clock tree trial <top_cts_trial.rst>`_). The fix under way is in the
  constraints and the clock trees, not in the RTL.
- Two of eight workload seeds exceed 32 cycles per token (README). The
  sign-off seed gives 30.978.
- Five mutants survive (`Mutants at the top level <mutants_first.rst>`_).
