Katydid-TDR design review
=========================

The plan was reviewed before design work from the requirements and the plan
alone, apart from its design. Each fault below was shown with a concrete
failing case, and the plan was changed for every one.
The first review found items 1 to 7, and a second review of the changed plan
found items 8 to 11. Every fix is part of *Katydid-TDR specification* and *Katydid-TDR
interface* as they stand.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Drop policy with k = 4 and the expert of candidate 1 full. The walk
       went on into the spares until k grants, exactly as under reroute, so
       the policy bit had no effect.
     - high
     - Drop walks exactly the first k candidates and drops a refused one.
       Reroute walks until k grants or the end of the list.
     - bench run ``capacity``, reroute and drop on the same packets
       (different grant sets expected), reference model
   * - 2
     - A token with a correct header and scores but ``ig_last`` early or late
       in the payload. Its grants were made long before ``ig_last``, but the
       packet was then discarded as a bubble. Counts cannot be taken back, and
       a router that saw the error at another time would decide differently.
     - high
     - Decisions are committed from the control and score flits. Only a
       packet that ends before its last score flit is a bubble. A wrong
       payload length is padded or cut to 32 flits, the grants are kept and
       the descriptor's error bit is set.
     - bench run ``malformed``, decisions equal to the reference model's
   * - 3
     - Token store written one flit per cycle during a transfer, with pair
       reads only in cycles without a write. No read happens during a
       transfer, so the banks need 37.4 cycles per token against the 32
       required.
     - high
     - The ``xd`` side writes a flit pair to both banks every second cycle and
       the reader takes pairs on the others (26.7 cycles per token). FIFO
       entries hold two flits.
     - transaction-level model figure, then bench run ``workload``
       (``cycles_per_token``)
   * - 4
     - One token wins eight experts of one slice. Its eight descriptors arrive
       on consecutive flits of a transfer that never stalls, but each append
       to a linked list held in the SRAM needed three or four accesses of a
       single-port macro. Descriptors were lost.
     - high
     - List heads, tails, next pointers and the free list are kept in flops,
       and only the descriptors are in the SRAM. An append is one write and
       has priority over egress reads.
     - bench run ``one_slice``
   * - 5
     - ``rst_egress_n`` falls 1 ns after an ``eg_last`` completes. The core
       side never samples the advanced read pointer before the read side
       clears, so it restarts from that descriptor and sends it twice.
     - medium
     - The egress reset freezes the read pointer. The core side waits for the
       settled pointer, retires the descriptors taken in full and rewinds to
       the rest. The egress leaves reset only after the core side's
       acknowledgment has crossed back.
     - Murphi model ``egress_restart``, bench run ``egress_reset``
   * - 6
     - ``rst_core_n`` falls 0.3 ns after a core edge while ``ig_valid`` and a
       registered ``ig_ready`` are high. At the next edge upstream counts a
       flit as accepted while reset clears the skid register, so a port
       accepts a transfer in reset. ``eg_valid`` has the same fault.
     - medium
     - ``ig_ready`` and ``eg_valid`` are gated after their port registers by
       the reset, and that gate is timed in both modes. Item 10 changed how
       the gate is driven.
     - bench runs ``core_reset`` and ``egress_reset``, four-state Icarus run
   * - 7
     - Bank 0 (84.0 um) with the descriptor queue (21.6 um) stacked in the
       middle macro column is 105.6 um of a 120 um core. That leaves 14.4 um,
       not the two 15 um strips that join the logic columns.
     - medium
     - Bank 0 stands alone in the middle column with 18 um strips. The
       descriptor queue is stacked north of bank 1 at the east edge, where no
       strip is needed.
     - CI floorplan check of macro positions and orientations
   * - 8
     - A batch start clears the counts while an old token waits in staging.
       Its descriptors later reach the egress among those of the new batch,
       with slot numbers that repeat, and nothing in a descriptor tells the
       batches apart.
     - high
     - A 2-bit batch number is carried in the crossbar header and in the
       descriptor flit. The allocator stalls a batch start while tokens of the
       batch number it would reuse are live, counted per (token, destination)
       until that destination's credit returns.
     - bench run ``batch_mix``
   * - 9
     - ``rst_egress_n`` asserts asynchronously close to a ``clk_egress``
       edge. The gate on ``eg_valid`` and the read pointer see it on
       different edges, so a descriptor can be sent again or the retained
       read pointer can be corrupted.
     - medium
     - Assertion is synchronized as well as release. One local reset
       register gates ``eg_valid`` and freezes the read pointer on the same
       edge.
     - Murphi model ``egress_restart``, bench run ``egress_reset``,
       crossing check of the sign-off tool
   * - 10
     - The path from the reset port through the synchronizer's asynchronous
       clear to the gated ``ig_ready`` and ``eg_valid`` had 45 ps to cross the
       die.
     - medium
     - The synchronized reset is registered in each slice beside the ports,
       and that register gates ``ig_ready`` and ``eg_valid``. The timed path
       starts at this flop, and the logic behind the port resets on the
       following edge.
     - setup of the flop-to-port path in the placed slice (+236.8 ps to
       ``ig_ready``, +194.3 ps to ``eg_valid``, run record *Slice trial
       placement*), later sign-off timing at both levels, bench runs
       ``core_reset`` and ``egress_reset``
   * - 11
     - A core reset in mid-packet leaves the rest of the packet on the port.
       After reset the leftover payload is parsed as a new packet and can be
       taken for a configuration packet, which changes the decisions of one
       router only.
     - high
     - Interface rule: ``rst_core_n`` cancels open packets on all eight
       ports. Upstream withdraws a flit held across the reset and restarts
       every port with a control flit at round 0, in all four routers
       together.
     - bench run ``core_reset`` (asserted in mid-packet)

A third review took the plan as it stood after the first synthesis, when the
slice had grown to 34,475 cells and the die to about 771 x 324 um. It found
items 12 to 18.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 12
     - The clock path from the southwest corner to a corner slice grew from
       about 670 to about 875 um. At the delay per um that the plan's 330 ps
       implied, the top takes about 431 ps, and with the 230 ps slice tree
       the insertion is about 661 ps against the 595 ps limit.
     - high
     - Open, and confirmed by measurement. The slice's first tree measured
       307 to 372 ps at SS (mean 338 ps, skew 65 ps), because the tree
       builder puts the 257 clock gates on a tree of their own. A buffered
       845 um trunk estimate gave 464 ps on M5 and 289 ps on M7 at double
       width, so the total was 661 to 836 ps against 595 ps. With SLVT tree
       buffers and SLVT clock gates the slice now reads 232 to 295 ps at SS
       (mean 275 ps). On the routed slice (232 to 298 ps inside) the top's
       hand-built trunk, balanced to the slice's latest register, gives
       591.0 ps at SS, with placement parasitics at the top. Skew is then
       119.2 ps at SS against 100 ps, because the slice's own spread of
       66 ps adds to the top's. Flat timing of the first routed top (run
       17, extracted at both levels) reads 709.5 ps of insertion and
       202.7 ps of skew at SS. The top's registers arrive 632 to 710 ps, about
       100 ps later than the placement estimate, and the slice columns 507
       to 654 ps. The trunk was routed on M4, not on M6 and M7 as the
       estimate took it, and reached the columns 15 to 93 ps later than
       estimated. Still open.
     - run records *Slice clock tree with chains by leaf*, *Slice trial
       clock tree* and *Top on the routed slice*; the flat timing script
   * - 13
     - With propagated clocks, insertion delay seems to come out of the
       470 ps and 450 ps port budgets, so ``ig_ready`` and the egress outputs
       would miss, and inputs would miss hold at SS.
     - high at the top
     - Not a fault in the slice and for ``clk_core`` at the top. The port
       delays count from the mean clock arrival at the registers
       (``at_mean_arrival``), as sign-off requires, so the insertion is not
       spent from the budget. It is a fault for the top's egress ports. The
       top has no ``clk_egress`` register, and the mean arrival leaves
       hardened blocks out, so the egress ports count from the clock at the
       die edge. The slice's egress tree and the top's trunk to it then come
       out of the 450 ps output budget, and ``eg_ready`` needs about 300 ps of
       hold delay. Fix: the slice's egress outputs are constrained at 830 ps
       (450 ps at the die edge, 30 ps of top port buffer, 120 ps of top
       trunk beyond the slice SDC's driving cell, 230 ps of slice egress
       insertion), so that the slice keeps 135 ps for clock to output and
       its wire to the pin. The top's egress trunk is no longer balanced, so
       the near columns see less latency. Still open. At the top's tree
       stage (run 16) ``eg3_valid`` leaves the die 568.9 ps after the clock
       edge at the port against 515 ps. The trunk takes 235.2 ps to slice 3,
       where the budget gave it 120 ps, and the slice view takes 315.0 ps
       from its clock pin to ``eg_valid``, of which about 200 ps is the
       slice's egress tree (two buffers ahead of the egress clock gate and
       three levels behind it). Both the trunk and the slice's tree need to
       be shorter. The reference stays the die edge at the top, as sign-off
       takes it there, and flat timing now judges only the paths inside the
       die and lists the port paths. Sign-off on the corrected copy of the
       first routed top reads -122.9 ps at ``eg3_valid`` (SS) and -116.7 ps
       of hold at ``eg2_ready`` (FF). The routed trunk reaches column 3 at
       304.8 ps, 70 ps later than the tree stage's estimate, because the
       router put it on M4.
     - sign-off checks ``sdc``, ``clocks`` and ``slack`` at the top
   * - 14
     - The die width was computed from the 181.3 um slice of ``CAND_DEPTH``
       12, while the slice at depth 10 is 172.2 um. Either the channels grow
       to 24 um or the slice utilization falls to 50%.
     - medium
     - The top floorplan takes the slice size from the placed slice database,
       and the documents give the die from that run.
     - top trial placement (run records)
   * - 15
     - The restart said the core side waits until the sampled read pointer
       "has settled", but nothing told the core side that the pointer had
       frozen. A core side that sampled early would rewind past a descriptor
       taken at the freeze edge and send it twice.
     - medium
     - The egress side raises its restart request one edge after the freeze,
       and the core side acts only on the synchronized request, so the
       pointer it samples is the frozen one. The pointer counts entries taken
       in full, a descriptor flit has an entry of its own, and ``rst_core_n``
       clears pointer, request and acknowledgment on both sides.
     - Murphi model ``egress_restart``, bench runs ``egress_reset`` and
       ``core_reset``
   * - 16
     - The interface still gave ``CAND_DEPTH`` as 12 after the design moved
       to 10. Under reroute with capacity 1, a token whose first eight
       experts are full ends its walk with two grants at depth 10 and four at
       depth 12.
     - medium
     - The interface gives 10, and the bench's reference walks 10 candidates.
     - bench run ``capacity``
   * - 17
     - The throughput section derived 8 FIFO entries while the floorplan and
       size sections used 16.
     - low
     - The throughput section now takes 16 entries from the transaction-level
       model and shows why 8 miss.
     - transaction-level model, bench run ``workload``
   * - 18
     - A ban list of the late kit update written by cell name could miss a
       five-input compound gate such as the ``A2O1A1O1I`` family.
     - low
     - The update script picks the banned cells by function and input count
       from the Liberty.
     - the late kit update's own count of banned instances (not written yet)

The plan's first revision, after the first full pass (slice run 15, top runs
19 and 20), was reviewed from the requirements and the revised plan with the
measured floorplan and delays. The review found items 19 to 21.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 19
     - The slice's egress budget was held by nothing at the slice level. The
       slice's sign-off counts its egress port budget from its own egress
       registers and never charges its egress tree, so run 15's slice, with
       a 200 ps egress tree, passed its own check with about 400 ps to spare,
       and behind a 473 um top trunk gave about 170 + 315 + 40 = 525 ps
       against 515.
     - high
     - The slice's ``clk_egress`` insertion is held to 110 ps on the slice
       database by the project's slice clock check, and the slice SDC leaves
       140 ps from the egress registers to the pins (output delay 825 ps),
       both before the top is built on the slice.
     - ``make slice-clock-check`` (and its fault case) on the final slice,
       flat timing from the ``clk_egress`` port to the ``eg`` ports
   * - 20
     - The ``clk_core`` insertion budget left 10 ps for the ECO. 345 ps at
       the top and 240 ps in the slice make 585 of 595 ps, and the ECO's
       added wire capacitance adds about 16 ps. The trunk's layer was not
       named, and at run 19's M4 rate 840 um would take about 377 ps.
     - medium
     - Trunk and H-tree on M6 and M7 at double width, 290 ps at the top,
       240 ps in the slice with 40 ps of spread, which leaves 65 ps.
     - flat timing insertion on the first closure and on the ECO database,
       ``make slice-clock-check``
   * - 21
     - The IR split left the top no margin for the ECO. The ECO's added
       capacitance raises switching power by about 2% and does not redraw
       the grid, so a top grid drawn to exactly its share fails after the ECO.
     - medium
     - 0.5% in the slice (0.37% measured in run 15) and 2.5% at the top, with
       the top grid drawn to 2.4% at the first closure.
     - ``ir`` in the top's sign-off at both closures

Run status of items 19 to 21: the slice clock check on slice run 42 passes
``clk_core`` (193.8 to 227.8 ps) and fails ``clk_egress`` (137.1 ps against
110 ps), which stays open. Flat timing of top run 47, on slice run 42,
reads 568.9 ps of ``clk_core`` insertion and 86.6 ps of skew at SS (limits
595 and 100), with the trunk and H-tree routed on M6 and M7; run 45 read
87.6 ps before the clock pin slew stage, and run 44 read
118.8 ps before the route mend's buffers at the earliest top registers, and
run 34 read 107.2 ps before the spread repair of the allocator's count gate
groups.
Sign-off measured the top's IR drop on the redrawn grid in run 47 at 2.16% on
VDD and 2.14% on VSS at 270.0 mW (run 41: 2.28% and 2.22% at 268.3 mW), under
the 2.4% that item 21 leaves for the ECO, and in the ECO's ``--only`` run 38
at 2.37% and 2.31%.

These were also noted and are not faults. The first-grant latency is exactly
the 5-cycle limit once the one-hot decode stage is counted, so no stage may be
added. The bench run ``config_stream`` measures it at the ingress ports, and
assertions in the RTL check it at the registers. The far ports lie about 265 um from
the spine center. Clock insertion was estimated at about 560 ps against the
595 ps limit over a path of about 670 um from the clock corner, so the clock
plan has little margin.
