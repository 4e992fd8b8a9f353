Mutants of the slice draw
=========================

The slice's full ``signoff`` run draws its own mutants from the slice's
modules and runs the top's bench on each, since the slices are tested where
they stand. The top's draw, which CI runs, passes. The slice's draw caught 26
of 30 over all modules (the bar is 26) and 13 of 20 in control logic (the bar
is 14), so ``tdr_slice:mutants:control`` stands in signoff/pending.

Survivors, from ``mutants/mutants.csv`` of that run:

.. list-table::
   :header-rows: 1

   * - number
     - draw
     - change
     - a case likely to catch it (read from the change, not tried)
   * - 92
     - control
     - ``tdr_reset_sync``: the test-mode bypass of the egress reset inverted
     - a run in test mode, which no bench run uses
   * - 97
     - control
     - ``tdr_egress``: the condition that retires a descriptor slot inverted
     - an egress reset that lands with a descriptor partly sent and slots to retire
   * - 98
     - control
     - ``tdr_egress``: the open-descriptor full flag ignored
     - more open descriptors than the egress holds, under egress backpressure
   * - 99
     - control
     - ``tdr_ingress``: bit 4 of the flit count held low on one mux input
     - a packet that reaches 16 staged flits while the write port stalls
   * - 101
     - control
     - ``tdr_xsrc``: the offer register's load held off
     - a source with two tokens waiting for different destinations
   * - 102
     - control
     - ``tdr_egress``: the restart request ignores the acknowledgment
     - an egress reset released while the core's acknowledgment is still in flight
   * - 103
     - control
     - ``tdr_egress``: the restart acknowledgment's reset value inverted
     - a check of the acknowledgment right after a core reset
   * - 5
     - all
     - a clock gate's test enable held low
     - a run in test mode
   * - 8
     - all
     - ``tdr_sync2``: a synchronizer's reset ignored
     - a core reset while the egress request is high
   * - 18, 19
     - all
     - ``tdr_xsrc`` pool choice and ``tdr_topk`` list validity
     - not yet analyzed

The bench is at its limit of twelve runs, so these cases go into existing
runs (egress reset and backpressure) or into a second bench of the same top.
None of this was done yet.
