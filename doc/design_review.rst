Katydid-TDR design review
=========================

The plan was reviewed before design work by engineers who had no part in it
and worked from the requirements and the plan alone. Each fault below was
shown with a concrete failing case, and the plan was changed for every one.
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
     - bench runs ``capacity_reroute`` and ``capacity_drop`` (different grant
       sets expected), reference model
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
     - Murphi model ``egress_restart``, bench run ``egress_reset_last``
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
     - Murphi model ``egress_restart``, bench runs ``egress_reset`` and
       ``egress_reset_last``, crossing check of the sign-off tool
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

These were also noted and are not faults. The first-grant latency is exactly
the 5-cycle limit once the one-hot decode stage is counted, so no stage may be
added, and assertions in the RTL check it. The far ports lie about 265 um from
the spine center. Clock insertion was estimated at about 560 ps against the
595 ps limit over a path of about 670 um from the clock corner, so the clock
plan has little margin.
