Repair on the routed, extracted levels (runs 32 to 34)
=====================================================

Run 31 (`Top route on the first closure's slice <top_route_markers.rst>`_) left
three classes open after its final stage: ``eg*_ready`` hold at FF
(-49.2 ps), a reset port's shift hold at TT (-9.5 ps) and 7 pins over the slew
limit, with the clock pin slew at TT over 60 ps at three registers. All of them
come from the difference between the global route's estimate, which the earlier
repairs read, and the extraction, which sign-off reads. The top's route now
ends in sessions that time the routed top on its extraction at SS, TT and FF:
a clock session (``flow/tdr_top/route_clock.tcl``), the shift hold session
(``route_shift.tcl``) and the functional repair and route
(``route_eco.tcl``), each made from ``make -f flow/tdr_top/Makefile route``.

Run 32: route ECO on run 31's route
-----------------------------------

The route ECO stage ran on run 31's routed database in the session before
this one (commit edcf69f), with the clock pin slew mended in the functional
session.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - shift session
     - TT hold in shift from -9.5 to -2.1 ps (``eg4_ready`` left)
   * - functional session
     - 7 slew pins to 0; TT clock pin slew from 75.8 to 52.8 ps; 14 delay
       cells on the ``eg*_ready`` port nets, each kept only while SS setup
       stays above 5 ps
   * - route of the changed nets
     - 73 nets in 1,346 s, 0 router markers
   * - final stage (extracted)
     - SS setup +10.8 ps; SS hold -11.3 ps at
       ``u_alloc.gen_queue[4].gen_token_slice.u_queue.in_ready``; FF hold
       -20.4 ps (``eg3_ready`` and ``eg7_ready``; ``eg0_ready`` and
       ``eg4_ready`` -17.7 ps)

The SS hold miss came from the clock repair: the buffer that split
``credit_batch_q[5]``'s leaf stood at the centroid of two pins far apart, and
the session timed the new buffer's input without the wire to it. The clock
repair therefore moved to a session of its own before the others, which
groups far pins within 20 um, routes the changed leaves and extracts the top
again before any timing repair (run 34). A full sign-off of run 32 was started
and had passed lock, size, structure, design, equiv, bench, coverage, rtl,
gatesim (24 of 24), crossings, placement, grid, macros and lvs when the machine
was replaced; its other checks did not finish, and the run left no record.

``eg*_ready`` at the far columns
--------------------------------

The far columns' ``eg*_ready`` hold at FF is the limit of the top. The slices
capture ``eg*_ready`` behind the egress trunk and their own egress tree, while
the ports count from the ``clk_egress`` port with no minimum input delay. The
trunk's delay is mostly wire: the extraction takes its triple-width M6 and M7 at
the resistance of a minimum-width wire (run 31: 1,670 ohm over 140.5 um on
``clk_egress_repeater_1_out``, 11.9 ohm/um), and one set of RC rules serves
every corner, so the trunk is about as slow at FF as at SS (slice 0's
``clk_egress`` pin 173.1 ps at FF against 118.6 ps on the tree stage's
estimate). A delay cell on the data path costs 2.6 times as much at SS as it
gives at FF (HB2xp67: about 15.5 ps at FF, 40 ps at SS), so the cells that
would meet hold at FF spend more SS setup than the far columns have: on run
31 their base was -49.1 ps at FF with +94.7 ps of SS setup, and the best
balance found is about -18 ps at FF with +15 ps at SS. The near columns
(``eg1``, ``eg2``, ``eg5``, ``eg6``) pass with +17 ps.

Attempts, each with its run: repair_timing's hold repair on the port nets
(runs 19 and 20: it left them, RSZ-0064, and later crashed with RSZ-3009 on a
port buffer's output); delay cells counted at the tree stage on the global
route's estimate (runs 30 and 31: -49.2 ps at FF once routed); delay cells
counted after the route on the extraction, bounded by SS setup (run 32:
-20.4 ps). A faster far trunk was weighed and not built: splitting a trunk
segment of about 120 um saves about as much wire delay at FF as the new
repeater adds, and makes the far slices' egress outputs later at SS.
