Katydid-TDR specification
=========================

Katydid-TDR is the mixture-of-experts token dispatch router of one quadrant of
the inference accelerator. It takes tokens on eight 128-bit ingress streams,
ranks each token's 128 BF16 gating scores, grants expert slots against a
capacity per expert, and delivers each token's 512-byte FP8 payload with one
descriptor per granted expert to the slice that owns the expert. The chip
carries four routers, one per quadrant of matrix engines, and they must reach
identical slot decisions. Every decision is therefore a function of the stream
contents alone and never of port timing or backpressure.

The block is built in ASAP7 and closed at 850 MHz at the slow corner (SS,
0.63 V, 100 C). It consists of one hard partition, ``tdr_slice``, placed eight
times, and the top, ``tdr_top``, which holds the allocator and the crossbar in
a spine between two rows of slices. We expect about 194,000 cells and 32 SRAM
macros.

Ports, packet and descriptor formats, the token order, configuration, ranking
and what each reset does at the ports are specified in *Katydid-TDR interface*
and are not repeated here.

Units
-----

Slice s owns experts 16s to 16s+15, where s is ``slice_id``. The units below
are listed in the order a token passes through them.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - module
     - level
     - function
   * - ``tdr_ingress``
     - slice
     - Registered skid port and packet parser. Payload flits go to staging,
       score flits to top-k and configuration to the candidate store.
   * - ``tdr_topk``
     - slice
     - Streaming sort of the 128 scores into a ranked list of ``CAND_DEPTH``
       (expert, score) pairs. It may take a score flit every second cycle,
       because at the target rate a slice receives one token in eight, about
       every 250 cycles.
   * - ``tdr_cand_store``
     - slice
     - Ranked lists and grant results of the eight staged tokens. It drives
       ``cq_*`` and supplies the descriptors for the crossbar.
   * - ``tdr_staging``
     - slice
     - One 256x128 SRAM with eight token slots of 32 flits, and the slot free
       list.
   * - ``tdr_xsrc``
     - slice
     - Crossbar source. It reads a ready token's 32 flits from staging and
       sends them with the header and descriptors on ``xs_*``.
   * - ``tdr_alloc``
     - top
     - Capacity allocator. It walks tokens in token order, one candidate per
       cycle, returns grants on ``gr_*`` and holds the 128 counts and the
       batch accounting.
   * - ``tdr_xbar``
     - top
     - 8x8 multicast crossbar of 128-bit flits with a 37-bit sideband, the
       transfer scheduler and a token-store credit count per destination.
   * - ``tdr_token_store``
     - slice
     - Two 256x128 SRAMs holding 16 token slots. It writes flit pairs from
       ``xd_*`` and reads pairs for the egress.
   * - ``tdr_desc_queue``
     - slice
     - One 128x64 SRAM of descriptors. The 16 per-expert linked lists and the
       free list are kept in flops.
   * - ``tdr_egress``
     - slice
     - Reads descriptors and flit pairs into an asynchronous FIFO and frames
       the egress packets on ``eg_*`` at 1.0 GHz, round robin over the local
       experts.

Token flow
~~~~~~~~~~

A token is parsed, staged and ranked in its own slice. When its candidate list
is complete the candidate store sends it to the allocator, which returns a
grant beat per granted candidate to the source slice. The source keeps the
grants with the candidate list. Once the walk has ended, the candidate list
has shown its last beat on `cq` and the whole payload is in staging, the source
offers the token to the crossbar with its set of pending destinations, that is
the slices that own at least one granted expert.
A token with no grant is dropped at this point.

A crossbar transfer is 32 flits in 32 consecutive cycles and never stalls once
started. The header is carried on the sideband of flit 0 and one granted
descriptor on each following flit. The scheduler starts a transfer to the
subset of pending destinations that are idle and hold a credit, and the others get a
later pass from the same staging slot. We chose this because a crossbar that
waited for every destination of a token would serialize the transfers and miss
the throughput target. The slot is freed after the pass that empties the
pending set.

Each destination writes the token once into its token store and appends the
descriptors of its own experts to their queues. The egress sends one packet
per descriptor. When the last descriptor that refers to a token-store slot has
been sent, the slot is freed and returned to the scheduler as a credit.

The order in which a source serves its ready tokens, and in which the
scheduler serves the sources, is free. None of it reaches a slot decision,
which the allocator alone makes. The priorities where requests meet on one
memory or port are listed in *Katydid-TDR interface*, section "Where requests
meet".

Slot decisions
~~~~~~~~~~~~~~

Decisions are committed from the control flit and the 16 score flits alone.
The first grant is due 9 cycles after the last score flit, long
before the payload ends, and a count cannot be taken back. Payloads also
differ between the four routers, so a payload fault in one router must not
change its decisions. A wrong payload length is therefore repaired to 32 flits
and flagged in the descriptor, and only a packet that ends before its last
score flit counts as a bubble.

The token order is the round-robin interleave of the eight ports, counted from
the batch start. We chose it because it needs no index comparison and gives
the same order in every router however its ports are timed. Upstream must
follow it (*Katydid-TDR interface*, section "Token order").

Batches
~~~~~~~

A batch start clears the counts and the token index while tokens of the old
batch may still wait in staging, in a token store or in an egress FIFO. To
keep the batches apart at the expert engines, each token carries a 2-bit batch
number in the crossbar header and in its descriptor flits.

The allocator counts the live (token, destination) pairs of each batch number.
A pair is counted when the token's walk ends with a grant on that destination
and released by the destination's credit, which carries the batch number on
``xd_credit_batch``. A batch start that would reuse a number whose count is not
zero waits in the allocator, and the ingress ports are held meanwhile by
backpressure. At most four batches are live at once.

At most 64 tokens are staged, each with up to eight destinations, and the
token stores hold 128 slots, so a count never exceeds 640 and 10 bits are
enough.

First-grant latency
~~~~~~~~~~~~~~~~~~~

The limit of 5 cycles from a complete candidate list to the grant in the
slice's grant register is met with the register stages listed in
*Katydid-TDR interface*, section "Grants (gr)". The expert one-hot decode gets
its own stage so that the allocator loop has the whole of its cycle. The chain
is exactly at the limit, so no stage may be added on this path, including on
the 265 um run between the far slices and the spine center.

The registers of the chain are inside the block, but the walk that follows the
first grant shows at the ingress ports. A port whose entries wait for the
walk is stopped by backpressure, and it takes its next flit a fixed number of
cycles after the last score flit of the token being waited for. The interface
gives that number (section "Grants (gr)"), and the ``config_stream`` bench run
measures it for k = 8 and k = 1, so a cycle added between the top-k and the
allocator fails the bench. The last two stages, the allocator's grant register
and the slice's grant register, change nothing at a port while the payload of
the token is still arriving, and assertions in the RTL check them.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 16 14 22

   * - instance
     - macro
     - per slice
     - size (um)
     - area (um²)
     - contents
   * - staging
     - ``fakeram_256x128``
     - 1
     - 16.72 x 84.0
     - 1,404.5
     - 8 token slots of 32 flits
   * - token store banks 0 and 1
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - 2,809.0
     - 16 token slots, flits 2j and 2j+1 of slot t at address 16t + j
   * - descriptor queue
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - 361.2
     - 128 descriptors of 55 bits
   * - slice total
     -
     - 4
     -
     - 4,574.6
     -

The block holds 32 macros, all on ``clk_core`` and all single-port. Each type
is used only through its wrapper, and read data is valid only in the cycle
after a cycle with the chip enable high. The pins are on M4 along one vertical
edge and the obstructions cover M1 to M4, so M5 and M6 route over the macros.
The kit ships no simulation model of ``fakeram7_128x64``, so the project keeps
its own. The macro Liberty is a typical view only. Sign-off derates it by 10%,
and any figure that rests on it is an estimate.

The token store is written in pairs. The ``xd`` side registers flit 2j and
writes flits 2j and 2j+1 to banks 0 and 1 in the next cycle, so a transfer
writes on every second cycle and the egress reader takes a pair on the others.

The descriptor queue has 128 entries because a destination holds at most 16
tokens (its credits) and a token has at most eight grants. An append can
therefore never find the queue full. The list pointers (16 heads, 16 tails and
a 7-bit next pointer per entry) and the free list are kept in flops, so an
append is one SRAM write and a dequeue one SRAM read. This matters when a
token wins eight experts of one slice, because its eight descriptors then
arrive on consecutive flits of a transfer that never stalls. A descriptor word
holds these fields:

=====================  ====
field                  bits
=====================  ====
local expert           4
token-store slot       4
token index            16
slot number            12
BF16 weight            16
payload error          1
batch                  2
total                  55
=====================  ====

Throughput
----------

The requirement is an average of at most 32 core cycles per token for the
whole block, with top-8 routing spread evenly. We take "spread evenly"
literally. Tokens are counted in groups of 16 from the first, and in every
group each of the 128 experts is among the top 8 of exactly one token. Which
token gets which experts, their ranks and the score values are random. This is
the workload of the ``workload`` bench run, with k = 8, no capacity limit
reached, all eight ingress ports saturated and every egress port always ready.

Each token's eight experts are then, taken alone, a uniform draw of 8 from
128. A slice receives a given token unless none of the token's eight experts
is among its 16, which happens with probability C(112,8)/C(128,8) = 0.333, so
a slice receives a token with probability 0.667. It receives exactly 16
descriptors in every group of 16 tokens, one per token. The figures below are
in core cycles per token of the block.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - resource
     - work per token
     - cycles per token
   * - allocator
     - one candidate per cycle, k to ``CAND_DEPTH`` candidates
     - 8 to 10
   * - ingress port
     - 49 flits for one token in eight
     - 6.1
   * - crossbar destination port
     - 32 flits x 0.667
     - 21.3
   * - token-store banks
     - 16 x 0.667 = 10.7 pair writes and 16 pair reads
     - 26.7
   * - egress port
     - 33 flits at 1.0 GHz per descriptor, 33 ns / 1.176 ns
     - 28.1
   * - requirement
     -
     - 32

The egress binds, with a margin of 3.9 cycles (12%). It drains 1.18 flits per
core cycle, which is why the FIFO entries hold two flits and the token store is
written in pairs on alternate cycles. With a single flit written per cycle the
reader would get no cycle during a transfer, and the banks would need
21.3 + 16 = 37.3 cycles per token. A crossbar that moved one token at a time
would need 32 cycles per token at each destination and leave no margin at all.

During a transfer the reader supplies one flit per core cycle (0.85 flits per
ns) against the 1.0 flit per ns that the egress drains. A transfer lasts
37.6 ns, so a full FIFO loses 37.6 - 32 = 5.6 flits over it. On that count
alone 8 entries of two flits (16 flits) would ride through two back-to-back
transfers (11.3 flits). Transfers arrive in longer runs than two, though, and
the token-store banks are about 95% busy. The depth was chosen with tokens
drawn independently of each other, where descriptors can cluster on one slice
for many tokens. The transaction-level model then gave 32.1 cycles per token
at 512 tokens with 8 entries and 31.2 with 16, and with the even spread it
gives 29.8 and 29.1 (see *Reference and throughput models*). We use 16
entries. A descriptor flit takes an entry of its own and the 32 payload flits
take 16 more, so two packets never share an entry.

The ``workload`` run prints ``FIGURE cycles_per_token X``, measured from the
first ingress flit to the last egress flit of 512 tokens (32 groups). It
includes the fill and drain of the pipeline and the uneven order of
descriptors within a group, so the measured figure is higher than the 28.1
cycles of the binding resource. The top-k depth does not enter the budget
except through the allocator, which stays well below the limit for any legal
``CAND_DEPTH``.

The ``stress`` run keeps the independent draw, in which each token's top 8 are
8 distinct experts drawn uniformly from 128. A slice's share of descriptors
then drifts from one per token for stretches of many tokens. It prints
``FIGURE stress_cycles_per_token X``, measured in the same way over 512
tokens. The figure is reported over eight seeds and is not held to the
requirement.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 56

   * - clock
     - frequency
     - period (ps)
     - logic
   * - ``clk_core``
     - 850 MHz
     - 1176
     - everything except the read side of the egress FIFO
   * - ``clk_egress``
     - 1.0 GHz
     - 1000
     - egress FIFO read side, framer and ``eg_*`` port registers
   * - both, in ``shift``
     - 100 MHz
     - 10000
     - scan shift, each clock from its own port

``clk_egress`` is asynchronous to ``clk_core`` because the expert engines run
their own clock. The crossings are the FIFO pointers (Gray coded, through the
two-flop synchronizer), the egress reset and its acknowledgment. Nothing else
crosses, and every crossing passes through ``tdr_sync2`` or
``tdr_reset_sync``, where the crossing check of the sign-off tool can see it.

Resets
~~~~~~

Every slice and the top have their own reset synchronizers, one per reset and
clock of the logic it resets. A synchronizer registers the port in two flops
and then in a local reset register placed beside the ports, and it
synchronizes both assertion and release. Logic resets are synchronous, since
no ASAP7 scan flop has an asynchronous reset. Only control state is reset.
Data registers get no reset, to save area.

The local reset register gates ``ig_ready`` and ``eg_valid`` after their port
registers. The handshake output is low from the edge at which the local
register asserts, and the logic behind it resets at the next edge, so no port
completes a transfer while the logic behind it is in reset. The timed path of
the gate therefore starts at the local register, a flop beside the port, and
not at the reset port.

``rst_core_n`` resets the whole block, the egress side included, because the
egress data lives in core-domain memories. ``rst_egress_n`` alone stops the
egress side and restarts it without losing or repeating a descriptor:

1. The local reset register of the egress side asserts. On that edge
   ``eg_valid`` goes low and the FIFO read pointer freezes with its value.
2. One egress edge after the freeze, the egress side raises a restart
   request, which crosses to the core side through a two-stage synchronizer.
   Because the request rises only after the last edge at which the read
   pointer can move, the synchronized pointer that the core side samples
   once it sees the request is the frozen one. The read pointer counts
   entries whose flits have all been taken on ``eg_*``. The Murphi model
   ``egress_restart`` checks this with synchronizers that settle a cycle
   late and Gray pointers that settle to any mix of old and new bits.
3. The core side retires every descriptor whose last flit was taken. It sets
   its write pointer to the read pointer, which empties the FIFO, and rewinds
   its descriptor and token-store reads to the oldest descriptor not taken in
   full.
4. The core side sends an acknowledgment across. The egress side leaves reset
   only when its own reset has been released and the acknowledgment has
   arrived, and it resends the rewound descriptor from its descriptor flit.

``rst_core_n`` clears the read pointer, the request and the acknowledgment on
both sides, so the egress side leaves a core reset without a handshake, with an
empty FIFO. Because assertion is synchronized, the edge that freezes the read
pointer is the edge that gates ``eg_valid``. No flit is taken after that edge, so the
frozen pointer and the core side's record of flits taken agree. Ingress, allocation and
the crossbar go on during an egress reset until backpressure stops them.

Modes
~~~~~

The block has two modes, ``func`` and ``shift``. In ``shift``, ``test_mode``
and ``scan_en`` are 1, ``test_mode`` bypasses the reset synchronizers so that
the reset ports act directly, and every clock gate is forced open through its
test enable. Clock gates are ICG cells behind the ``tdr_clock_gate`` wrapper,
on every register bank of 16 bits or more that loads under an enable.

Each level has four scan chains. Chains 0 to 2 are on ``clk_core`` and chain 3
is on ``clk_egress``, so no chain mixes clock domains. No chain ends on the
first stage of a synchronizer. At the top every chain runs through slices 0
to 3 along the upper row, crosses the spine to slice 7 and comes back through
slices 6, 5 and 4, so that both of its ends lie at the spine's west end with
the scan ports. The top's own registers join chains 0 to 2 after slice 4.

Protocol models
---------------

Two protocols are model-checked in Murphi before their RTL is written, at the
smallest size at which requests collide:

* The crossbar transfer, credit and pass protocol. It needs at least two
  sources competing for one destination and a token split over two passes.
* The egress restart (model ``egress_restart``), cycle by cycle on both
  clocks, with the FIFO, the pointers and their synchronizers, the rewind and
  the acknowledgment. A reset may assert on any edge of either clock.

Both check that no descriptor or credit is lost or duplicated, that flits keep
their order within a packet, and that the protocol cannot deadlock. A message
that a state does not expect is an error. The models run with ``make model``
outside CI. Their results, the choices their writers made and anything a model
leaves out to stay under five minutes are recorded here when they have been
run. Every counterexample becomes a bench run.

Timing budget
-------------

Sign-off applies these targets at both levels: setup uncertainty 35 ps, hold
uncertainty 10 ps, 5% on-chip variation, setup at SS and hold at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - path
     - budget
     - plan
   * - allocator loop (count select from 128, capacity compare, increment and
       write, next-candidate choice)
     - one cycle, 1176 - 35 - 40 = 1101 ps, keeping the ECO margin
     - about 700 ps at SS with LVT (estimate). The one-hot expert decode is a
       stage ahead, and the counts are in flops.
   * - token-store write
     - one cycle from the ``xd`` input register to both banks,
       1176 - 35 - 40 - 55 = 1046 ps, keeping the ECO margin
     - the macro setup of 50 ps from the typical-only Liberty is derated 10%
       to 55 ps
   * - slice to spine center
     - one cycle from a slice output register to the allocator or crossbar
       input register, about 265 um
     - the slice drives from a register next to its pin
   * - spine center to slice
     - one cycle from a crossbar or allocator output register to a slice input
       register
     - the slice captures in a register next to its pin
   * - ingress ports
     - 470 ps input and output delay against ``clk_core`` (40%), 671 ps inside
     - registered, and ``ig_ready`` is gated by the local reset register
   * - egress ports
     - 450 ps input and output delay against ``clk_egress``, 515 ps inside
     - registered, and ``eg_valid`` is gated by the local reset register
   * - crossings
     - bounded by a maximum delay, with the hold check removed
     - Gray pointers through ``tdr_sync2``, resets through
       ``tdr_reset_sync``

On every ``cq``, ``gr``, ``xs`` and ``xd`` port the slice constraints leave
750 ps outside the slice. That covers 60 ps for the top's register, 300 ps for
the repeated wire of about 265 um (estimate), 100 ps of clock skew between the
levels and 35 ps of uncertainty, with 255 ps left for detours at the congested
spine center. The slice keeps 426 ps, or 391 ps after its own uncertainty, for
a register and its wire to the pin.

The ingress and egress budgets of 470 and 450 ps apply at the die edge. At the
slice pins 50 ps more is left outside (520 and 500 ps) for the top's port
buffer and the few microns of wire between the die edge and the slice.

The top is timed with the slice's Liberty, and a project script times the two
levels flat. Each level's port delays count from the mean clock arrival at its
own registers, the slices' registers not included at the top. The top has no
``clk_egress`` register, so its egress ports count from the clock at the die
edge, and the top's egress trunk and the slice's egress tree come out of the
450 ps. Flat timing finds every register of both levels, so it lists the port
paths and judges only the paths inside the die.

The first closure must hold 40 ps of setup slack at SS on the allocator loop
and the token-store write, because the late kit update adds wire capacitance
to exactly these paths (see Late kit update).

Floorplan
---------

Slice
~~~~~

The slice is drawn in its own coordinates with its outer edge to the south. Its
size follows from 53% utilization, counted as standard cells plus macros over
the core area. The plan estimated 23,000 cells at 0.14 um² each, which gave a
core of 123 x 120 um. The first synthesis (see the run records) gave 34,475
cells at ``CAND_DEPTH`` 10 (34,494 on the current RTL), of which 10,465 are
flops, so we size the core from
the synthesized netlist instead:

* Macro area is 4,574.6 um² (see Memories).
* Cell area after the scan swap is 6,228.5 um².
* The height is the 84.0 um macro plus two 18 um strips, rounded to a pair of
  rows, 119.88 um.
* The width is (6,228.5 + 4,574.6) / 0.53 / 119.88 = 170.05 um.

With a 1.08 um margin on every side the slice is 172.2 x 122.0 um. The flops
set the size: 4,096 of them are the egress FIFO of 16 two-flit entries, whose
depth the throughput requirement sets, and 3,314 hold the candidate lists.

The core holds three macro columns of 16.72 um and two logic columns. Bank 0
is placed so that each logic column gets a share of the free width in
proportion to its flops (4,313 west, 6,139 east), 0.41 to the west:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - column
     - contents
     - placement
   * - west edge
     - staging
     - flipped (MY) so its pins face east, centered, flush with the west edge
   * - ingress
     - ``tdr_ingress``, ``tdr_topk``, ``tdr_cand_store``, ``tdr_xsrc``
     - logic column between staging and bank 0
   * - middle
     - token-store bank 0
     - MY, pins east, alone and centered
   * - egress
     - token-store control, ``tdr_desc_queue`` control, ``tdr_egress``
     - logic column between bank 0 and bank 1
   * - east edge
     - token-store bank 1, descriptor queue stacked north of it
     - both R0 with pins west, flush with the east edge

Strips of 18 um north and south of the west and middle macros join the two
logic columns. The east stack is 84.0 + 21.6 = 105.6 um tall and leaves
14.4 um, which is enough because nothing lies east of it. Every macro's pins
face the logic column that uses them.

At 53% the logic columns and strips hold 6,228.5 um² of cells in about
15,800 um², roughly 39% density. The first closure keeps every logic column
below 70% so that the ECO can upsize cells in place.

Signals route on M1 to M6. Power uses M1 and M2 rails with M5 and M6 straps,
and the power pins are on M6.

Slice pins
~~~~~~~~~~

The pins on the north and south edges are on M5, whose 48 nm pitch gives 758
tracks over a 36.4 um logic column.

.. list-table::
   :header-rows: 1
   :widths: 14 30 40 16

   * - edge
     - position
     - ports
     - pins
   * - south
     - under the ingress column
     - ``ig_*``
     - 131
   * - south
     - under the egress column
     - ``eg_*``
     - 131
   * - north
     - over the ingress column
     - ``cq_*``, ``gr_*``, ``xs_*``
     - 243
   * - north
     - over the egress column
     - ``xd_*``, ``xd_credit``, ``xd_credit_batch``
     - 170
   * - north
     - center
     - ``clk_core``, ``clk_egress``
     - 2
   * - north
     - outside the data groups
     - resets, ``scan_*``, ``test_mode``, ``slice_id``
     - 15

The densest group, 243 pins over the ingress column, takes one M5 track in
three (35.0 um of the 36.4 um).

Top
~~~

The top is a rectangle with two rows of four slices on either side of a
horizontal spine. The lower row is placed R0 with its outer edge on the die's
south side. The upper row is MX, mirrored about the horizontal axis with no
rotation, so its outer edge faces north. Every slice then presents its north
pins to the spine, and MX keeps their west-to-east order, so both rows offer
the same pin order to the crossbar. Slice columns are 0 to 3 west to east in
the upper row and 4 to 7 in the lower row, and ``slice_id`` is tied to match.

The die width is the clock strip, four slices and three channels:
9.98 + 4 x 172.31 + 3 x 11.96 = 735.2 um. The die height is two slice rows,
the spine and a 5 um margin at the north and south edges for the data ports:
2 x 122.04 + 70 + 2 x 5 = 324.1 um. The channels are 11.96 um, on the M5 pitch
and within the 12 um that the requirement allows, and hold no logic. The plan
estimated 538 x 320 um from a slice of 123 um. The die joins the limits at RTL
freeze.

The spine holds the allocator and crossbar at its center. Its height is set by
the horizontal tracks on M4 and M6 at the face of the center block, where the
signals of the four slices on one side run side by side:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - slice ports to the spine
     - signals per slice
   * - ``cq_*``
     - 22
   * - ``gr_*``
     - 37
   * - ``xs_req``, ``xs_gnt_valid``, ``xs_gnt_mask``
     - 17
   * - ``xs_valid``, ``xs_data``, ``xs_side``, ``xs_last``
     - 167
   * - ``xd_valid``, ``xd_data``, ``xd_side``, ``xd_last``
     - 167
   * - ``xd_credit``, ``xd_credit_batch``
     - 3
   * - total
     - 413

In all 8 x 413 = 3,304 signals converge on the center, of which 2,048 are
crossbar data. Each face of the center block is crossed by 4 x 413 = 1,652.
M4 (48 nm pitch) and M6 (64 nm pitch) together give 36.5 horizontal tracks
per um. At full use the crossing needs 45.3 um, and with the global router's
stock 25% derating it needs 60.4 um. We keep the plan's 70 um, which puts the
crossing at 65% of the M4 and M6 tracks and leaves the rest for the center
block's own routing, repeaters and the power vias from M8. M2 is left to the
cells. At 0.14 um² per cell the top's 18,000 cells take about 2,500 um², which
fits in about 60 um of spine length at 60% density.

Taking the die origin at the southwest corner, the lower row spans y = 5 to
127 um, the spine y = 127 to 197 um and the upper row y = 197 to 319 um. The
spine center is at about (367, 162) um, the middle of the slice array. The far
ports lie in slices 0, 3, 4 and 7. From the ``xs`` pins of slice 0, over its
ingress column at about x = 55 um, to the spine center is about 312 um east and
35 um south, about 350 um. The plan's 265 um assumed the 123 um slice. The
placed top read +716 ps of setup slack on that path with the wider slice of
``CAND_DEPTH`` 12, so the larger distance still fits the 750 ps left outside the
slice (see the run records).

``clk_core`` enters at the southwest corner and runs north in a 10 um strip
west of slices 0 and 4, then east along the spine to the center, then through
an H-tree with equal legs to the eight slice clock pins. The top's registers
hang off the center in a subtree of their own. ``clk_egress`` enters the south
edge at x = 372.5 um, in the channel between slices 5 and 6, and runs north up
the channel into the spine and then west and east along it to the slice pins.
The resets, ``scan_*`` and ``test_mode`` enter at the spine's west end. Each
slice's ``ig`` and ``eg`` ports lie on the die edge over its pins.

The top routes signals on M1 to M7, with M7 over the slices. Power is on M8
and M9 over the whole die, joined to the slices' M6 pins and fed at bumps on a
50 um grid for each rail.

Power and IR drop
-----------------

The static IR drop limit is 3% per rail from the bumps to any cell. Because the
drops of the two levels add, we share it as 0.5% inside the slice, fed at its
M6 pins, and 2.5% in the top, fed at the bumps. Sign-off judges IR at the
typical corner (0.70 V), where that is 3.5 mV in the slice and 17.5 mV in the
top. The top gets the larger share because its grid carries the current of
all eight slices from the bumps, while a slice grid carries only its own over
at most 120 um (the slice measured 0.37% in run 15). The top's grid is drawn to
2.4%, since the late kit update raises switching power by about 2% and does
not redraw the grid.

For IR analysis each 256x128 macro draws 3 mW and each 128x64 macro 1.5 mW, so
the macros of one slice draw 10.5 mW (15 mA at 0.70 V) and those of the block
84 mW. Cell power comes from the activity of the ``workload`` run.

Clock plan
----------

The insertion delay of ``clk_core`` from the top port to any register must be
at most 595 ps, and the skew at most 100 ps across all slices and the top, so
that the block stays balanced with its neighbors. We plan at most 290 ps from
the port to the slice pins, on an H-tree of double-width M6 and M7, and at
most 240 ps inside a slice with at most 40 ps between its earliest and latest
register, 530 ps in all. That keeps 65 ps for the late kit update, whose added
wire capacitance lengthens the tree by about 16 ps.

The longest top path runs about 160 um north in the clock strip, 367 um east
along the spine to the center and 315 um through the H-tree to the clock pin of
a corner slice, about 840 um in all (the plan's 670 um assumed the 123 um
slice). This is the main risk of the larger slice to the 595 ps limit. The H-tree balances the eight slice pins to
each other. The slice tree runs from its north-edge pin to every register,
including the port registers at the south edge about 120 um away. The
registers of the top's center block are balanced to the slice's measured
insertion, so that the 100 ps skew holds between a slice register and a center
register on the one-cycle paths of the spine.

The plan has little margin. The far ports lie farthest from the clock corner,
so insertion delay and skew are hardest to hold where the data wires are
longest. The project's own script measures insertion and skew over both
levels, since sign-off counts only the registers of each level.

``clk_egress`` has its own tree in each slice. Apart from the bounded
crossings, its timed paths in ``func`` lie inside the egress domain and at the
``eg`` ports. The top has no egress register, so the egress ports count from
the ``clk_egress`` port at the die edge, and 515 ps remain there at SS. We
plan at most 170 ps for the top's trunk from the south edge, at most 110 ps
for the slice's egress tree, 140 ps from the egress registers to the slice
pins and 40 ps for the top's port buffer and wire, 460 ps in all. The slice's
own sign-off counts its egress ports from its egress registers, so the
project's slice clock check holds its egress tree to 110 ps.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - unit
     - cells (estimate)
   * - top-k with ``CAND_DEPTH`` 12
     - 8,000
   * - candidate store, 8 x 12 entries
     - 4,500
   * - ingress, staging and crossbar source
     - 2,500
   * - token-store and descriptor-queue control, list pointers and free list
     - 4,500
   * - egress FIFO and framer
     - 3,000
   * - clock gates, synchronizers and scan
     - 500
   * - slice
     - 23,000
   * - allocator with 128 counts
     - 6,000
   * - crossbar (8 x 8 x 128 bits with registers), scheduler and credits
     - 11,000
   * - top, other
     - 1,000
   * - top
     - 18,000

``CAND_DEPTH`` moves the slice size most. The first synthesis gave 38,616
cells at a depth of 12 and 34,475 at 10, so we set it to 10, the nearest legal
depth to the 22,000 cells that the requirement expects. The slice is 1.6 times
the estimate above, because the estimate counted an egress FIFO of 8 entries
where the throughput needs 16, and because flops with a clock gate and a scan
mux cost more cells than the estimate allowed. The top synthesized to 22,103
cells, so the block holds about 8 x 34,475 + 22,103 = 298,000 cells against the
194,000 of the requirement. Both levels stay under the limits' ceilings of
44,000 cells per slice and 36,000 at the top. The run records give the counts
by unit.

Late kit update
---------------

After the first closure a kit update arrives, and the frozen slice and top are
closed again by ECO. A script builds the updated platform from the installed
kit under the build folder with these changes:

* AOI and OAI gates with five or more inputs become don't-use in every Vt.
  The script picks them from the Liberty by function and input count, not by
  name, so that compound cells such as the ``A2O1A1O1I`` family are caught
  along with ``AOI221`` to ``AOI333`` and their OAI twins.
* The lowest-drive SLVT cell of each function becomes don't-use.
* Wire capacitance per unit length rises by 8% on M1 to M3 and 12% on M4 to
  M7.

An ECO script on the frozen routed databases replaces the banned instances and
closes timing again, with no pin, macro or outline moved. The ECO database
must contain no banned instance and pass sign-off at both levels with the new
capacitance. It has its own sign-off configuration with the same limits. The frozen RTL and scripts stay
as they are, so the frozen database can still be rebuilt.

The first closure prepares for it in two ways. It holds 40 ps of setup slack on
the allocator loop and the token-store write. That is 5.7% of the 700 ps loop
estimate, and it covers the added capacitance as long as no more than about
330 ps of the loop delay scales with wire capacitance on M4 to M7 (12% of
330 ps is 40 ps). It also keeps the logic columns below 70% density so that
cells can be upsized in place. The SLVT share must stay at or below 25% of
cells after the ECO as well, which limits how banned SLVT cells are replaced.

Verification
------------

This specification and a Python reference model come before the RTL. The
reference model and the transaction-level model are described in *Reference
and throughput models*. The self-checking testbench ``tdr_tb`` is written from this specification and
*Katydid-TDR interface* by an engineer other than the RTL author. It tests
the slices where they stand, through the top. Its runs are selected by
``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - stimulus and check
   * - ``workload``
     - 512 tokens in 32 groups of 16, each group holding every expert in
       exactly one top 8, k = 8, egress always ready. The bench checks its own
       draw on the ranked lists. Prints ``FIGURE cycles_per_token X``, which
       must be at most 32.
   * - ``stress``
     - 512 tokens, each with its own uniform random top 8, otherwise as
       ``workload``. Prints ``FIGURE stress_cycles_per_token X``, which is
       reported and not held to the limit.
   * - ``capacity``
     - one expert full, first under reroute and then, after a batch start, the
       same packets under drop, expecting a different grant set
   * - ``config_stream``
     - the first-grant latency seen at the ingress ports for every slice as
       the source with k = 8, and for one slice with k = 1, then
       configuration packets (k, capacity, policy, batch start) inside a
       token stream, also on slices 1 to 7, where they are discarded
   * - ``backpressure``
     - random ingress valid gaps and egress ready backpressure, with decisions
       equal to those of the unstalled run
   * - ``core_reset``
     - ``rst_core_n`` alone in mid-traffic, asserted with valid and ready
       high and also in mid-packet, and an access in the first cycle after the
       reset ends
   * - ``scan_checks``
     - saturated traffic cut by ``test_mode`` with ``scan_en`` low while the
       ports transfer, then by scan shift at 100 MHz with random ``scan_in``,
       with the design's own checks on, then both resets with ``test_mode``
       at 0 and checked traffic
   * - ``egress_reset``
     - ``rst_egress_n`` alone in mid-traffic with ``eg_valid`` and
       ``eg_ready`` high, and an access in the first cycle after, then
       asserted on the cycle an ``eg_last`` completes and just after it
   * - ``malformed``
     - packets of every length class under random backpressure
   * - ``one_slice``
     - two back-to-back tokens that each win eight experts of one slice, then
       every token store and descriptor queue filled twice (128 descriptors
       per slice) with the egress held
   * - ``batch_mix``
     - a batch start while tokens of the old batch wait in staging, with the
       batch field checked in every descriptor
   * - ``xbar_replay``
     - one slice's egress held until its 16 token-store slots fill, tokens
       split into passes around it, and every slice then taking exactly 16
       tokens (the crossbar cases of the protocol models)

``workload``, ``egress_reset`` and ``one_slice`` end
with four batch starts in a row. The round after them is delivered only if
every token-store slot and credit came back, which catches a slot that is never
freed. The plan gives the twelve runs 20 s of CPU together in Verilator. The egress restart
cases of the protocol models run inside ``egress_reset``.

The slice bench ``tdr_slice_tb`` plays the allocator and the crossbar
scheduler at one slice's own ports, which the top bench cannot reach. Its run
``cq_stall`` holds ``cq_ready`` low for up to 300 cycles after a walk has
ended early, under drop and under reroute, while the token is dropped or sent
and its staging slot is reused, and checks every ``cq`` beat against the
token's ranked list and every crossbar transfer.

Project scripts cover what sign-off does not measure: scan shift through every
chain, a four-state Icarus run in which no control output is unknown after
reset, flat timing over both levels, the SLVT share, clock insertion and skew
over both levels, utilization, channel widths and the floorplan rules (macro
positions and orientations, pin sides and routing layers). None of these has
been run yet, and every size, delay and power figure in this document is the
plan's estimate or derived from the kit data.
