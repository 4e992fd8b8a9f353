Top trial placement
===================

``make -f flow/tdr_top/Makefile place``: the top synthesized with the slices as
black boxes (22,103 cells and 8 ``tdr_slice`` instances, 3,383 um², 5,276
flops, 180 clock gates), the slice abstract (LEF and one Liberty view per
corner, each written in a session of its own) from the placed slice, the
floorplan, the grid and placement, at SS with ideal clocks.

The placed slice is 181.3 x 122.0 um, so the die came out at 771.2 x 324.1 um
instead of the plan's 538 x 320 um: a 9.98 um clock strip, four slices and
three 11.96 um channels across, two rows and a 70 um spine up.

First placement:

::

    tns max -1594.67
    wns max -36.20

Every failing path ran from the read pointer of slice 0's candidate queue in the
allocator, through the decode of a batch-start configuration at the queue head,
to the 1,536 expert count registers, and about half of its 1,134 ps was the
buffer tree of that fanout. The clear of a batch start does not have to land in
the cycle that takes it, because a configuration entry never loads the decode
register, so no walk step reads a count in the next cycle. We register the
clear (``batch_clear``) and assert that no step falls in that cycle
(``no_step_while_clearing`` in ``tdr_alloc``). The twelve bench runs pass with
assertions on.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - before
     - -36.2
     - -1,594.7
     - queue pointer to ``gen_count[17].value[10]``
   * - second placement, same RTL
     - -24.1
     - -932.7
     - the same
   * - registered clear, slice of ``CAND_DEPTH`` 10
     - 0 (worst +160.4)
     - 0
     - the allocator loop, ``decode_onehot[45]`` to ``decode_onehot[75]``,
       957.7 ps

The last run also took the slice of ``CAND_DEPTH`` 10 (172.2 x 122.0 um), so
the die shrank to 734.7 x 324.1 um with 11.97 um channels. The top synthesized
to 21,746 cells (3,351 um²). From its log:

::

    floorplan: die 734.724 x 324.080 um, slice 172.206 x 122.040 um
    floorplan: clock strip 9.984 um, channels 11.97 um, spine 70.000 um (y 127.040 to 197.040)
    tns max 0.00
    wns max 0.00
    worst slack min 8.70
    place: spine utilization 9.7% (4960 um2 of cells in 51181 um2 of rows)
    place: 23477 cells without taps, 2582 SLVT (11.0%)

The allocator loop keeps 160 ps against the plan's 40 ps reserve for the late
kit update.

Other figures of the second placement: reset bound +182 ps, slice 0 ``xs_data``
to the crossbar register +716 ps, crossbar to slice 3 ``xd_data`` +769 ps,
grants to slice 7 +668 ps, hold +8.7 ps, spine utilization 9.5%, SLVT 9.0% of
the top's cells. The slice view was written before the slice has a clock tree,
so the slice-interface figures are estimates.

Not run: clock tree, routing, scan stitching of the top's own flops, the fast
corner and the shift mode.
