Katydid-TDR interface
=====================

Katydid-TDR is the mixture-of-experts token dispatch router of one quadrant.
This note gives every port of the two levels, the packet and descriptor
formats, the order and timing rules at each interface, the configuration, and
what a reset of each clock domain does.
Everything here is visible at a port or in a register that a test can observe
through the ports.

Sizes used below: eight slices (`slice_id` 0 to 7), 128 experts (slice s owns
experts 16s to 16s+15), `CAND_DEPTH` candidates per token (10), k up to 8.

Conventions
-----------

* Every handshake port is valid/ready. A transfer happens at a rising edge of
  the port's clock where `valid` and `ready` are both high. Once `valid` is
  high it stays high, with the data unchanged, until the transfer.
* While `valid` is low, the other signals of the port carry no meaning.
* Bit 0 is the least significant bit. Unused bits of an output flit are zero,
  unused bits of an input flit are ignored.
* A BF16 value is sign (bit 15), exponent (14:7) and mantissa (6:0).
* Times are in cycles of `clk_core` unless a port is on `clk_egress`.
* The two clocks may run at any phase and ratio, each at or below its stated
  frequency.

Top level ports (tdr_top)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - `clk_core`
     - in
     - 1
     -
     - core clock, 850 MHz
   * - `clk_egress`
     - in
     - 1
     -
     - egress clock, 1.0 GHz, asynchronous to `clk_core`
   * - `rst_core_n`
     - in
     - 1
     - async
     - reset of the whole block, active low
   * - `rst_egress_n`
     - in
     - 1
     - async
     - reset of the egress side alone, active low
   * - `scan_en`
     - in
     - 1
     -
     - scan shift enable
   * - `test_mode`
     - in
     - 1
     -
     - bypasses reset synchronizers and opens clock gates
   * - `scan_in`, `scan_out`
     - in, out
     - 4
     - shift clock
     - scan chains 0 to 2 on `clk_core`, chain 3 on `clk_egress`
   * - `igN_valid`, `igN_ready`, `igN_data`, `igN_last` (N = 0 to 7)
     - in, out, in, in
     - 1, 1, 128, 1
     - `clk_core`
     - ingress stream of slice N
   * - `egN_valid`, `egN_ready`, `egN_data`, `egN_last` (N = 0 to 7)
     - out, in, out, out
     - 1, 1, 128, 1
     - `clk_egress`
     - egress stream of slice N to its expert engines

Slice ports (tdr_slice)
-----------------------

The slice is a hard partition placed eight times. `slice_id` is tied at the
top. The `cq`, `gr`, `xs` and `xd` groups connect only to the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - `clk_core`, `clk_egress`
     - in
     - 1
     - clocks
   * - `rst_core_n`, `rst_egress_n`
     - in
     - 1
     - resets straight from the top ports; each slice has its own synchronizers
   * - `scan_en`, `test_mode`
     - in
     - 1
     - test controls
   * - `scan_in`, `scan_out`
     - in, out
     - 4
     - chains 0 to 2 on `clk_core`, chain 3 on `clk_egress`
   * - `slice_id`
     - in
     - 3
     - static position of the slice
   * - `ig_valid`, `ig_ready`, `ig_data`, `ig_last`
     - in, out, in, in
     - 1, 1, 128, 1
     - ingress stream
   * - `eg_valid`, `eg_ready`, `eg_data`, `eg_last`
     - out, in, out, out
     - 1, 1, 128, 1
     - egress stream, on `clk_egress`
   * - `cq_valid`, `cq_ready`, `cq_kind`, `cq_data`, `cq_last`
     - out, in, out, out, out
     - 1, 1, 2, 17, 1
     - candidate queue to the allocator
   * - `gr_valid`, `gr_grant`, `gr_last`, `gr_rank`, `gr_slot`, `gr_token`, `gr_batch`
     - in
     - 1, 1, 1, 4, 12, 16, 2
     - grant results from the allocator
   * - `xs_req`
     - out
     - 8
     - pending destinations of the token that the source offers
   * - `xs_gnt_valid`, `xs_gnt_mask`
     - in
     - 1, 8
     - transfer grant from the crossbar scheduler
   * - `xs_valid`, `xs_data`, `xs_side`, `xs_last`
     - out
     - 1, 128, 37, 1
     - crossbar source flits and sideband
   * - `xd_valid`, `xd_data`, `xd_side`, `xd_last`
     - in
     - 1, 128, 37, 1
     - crossbar destination flits and sideband
   * - `xd_credit`, `xd_credit_batch`
     - out
     - 1, 2
     - a token-store slot was freed, with the batch of the token it held

All slice outputs except `ig_ready` and `eg_valid` come straight from
registers. `ig_ready` and `eg_valid` are a register gated by the local reset
register (see Resets).

Ingress packets
---------------

A packet on an ingress port starts with a control flit. `ig_last` marks its
last flit.

.. list-table:: Control flit
   :header-rows: 1

   * - bits
     - field
     - description
   * - 1:0
     - kind
     - 0 bubble, 1 token, 2 configuration, 3 reserved (handled as a bubble)
   * - 15:4
     - capacity
     - configuration only: slots per expert, 0 to 4095
   * - 18:16
     - k_minus_1
     - configuration only: k - 1
   * - 19
     - drop
     - configuration only: 0 reroute, 1 drop
   * - 20
     - batch_start
     - configuration only: start a new batch

A token is the control flit, 16 score flits and 32 payload flits, 49 flits in
all. Score flit i (i = 0 to 15) carries the scores of experts 8i to 8i+7,
expert 8i+j in bits 16j+15:16j. A bubble and a configuration packet are one
flit.

Length rules, by the position of `ig_last`:

.. list-table::
   :header-rows: 1

   * - packet
     - flits
     - handling
   * - token
     - 1 to 16 (ends before its last score flit)
     - bubble; its flits are discarded
   * - token
     - 17 to 48
     - grants kept, payload padded with zero flits to 32, error bit set
   * - token
     - 49
     - normal
   * - token
     - over 49
     - grants kept, payload cut at 32 flits, the rest discarded up to `ig_last`, error bit set
   * - bubble, reserved
     - 1 or more
     - holds one place; flits after the first are discarded
   * - configuration on slice 0
     - 1 or more
     - applied; flits after the first are discarded
   * - configuration on slices 1 to 7
     - 1 or more
     - discarded, takes no place

Slot decisions are made from the control flit and the 16 score flits alone.
The payload never changes them.

Token order
-----------

Tokens are numbered from each batch start, modulo 65536 (the index is 16 bits
wide and wraps). Token n of a batch is the
(n div 8)-th packet (bubbles included, configuration packets not) of the port
of slice n mod 8. A bubble takes its number and carries no token. Upstream
must present tokens in this interleave, and all four routers of the chip must
see the same packet sequence on every port. The timing of the ports does not
matter.

Configuration
-------------

Configuration packets are accepted on slice 0. One takes effect at the next
round boundary, that is just before slice 0's next token or bubble in the
order, so it applies to tokens from that one on. Several configuration packets
before one boundary take effect in their order, and each batch start among them
starts a batch of its own.

.. list-table::
   :header-rows: 1

   * - field
     - after `rst_core_n`
     - effect
   * - capacity
     - 4095
     - an expert grants while its count is below capacity
   * - k
     - 8
     - grants per token
   * - drop
     - 0 (reroute)
     - reroute: walk the list until k grants or its end; drop: walk exactly the first k candidates
   * - batch_start
     - (batch 0 running)
     - clears the 128 counts and the token index, and moves to the next batch number (2 bits, modulo 4)

A batch start waits in the allocator until no token of the batch number that it
is about to reuse remains anywhere in the block (not yet sent in full on an
egress port). Upstream is stalled meanwhile by backpressure. Descriptors of at
most four batches are ever live at once, so an expert engine can tell batches
apart by the batch field.

Ranking and allocation
----------------------

Scores are ranked by value. Negative and positive zero are equal. A NaN (exponent
all ones, mantissa not zero) ranks below every number. Equal values rank by the
lower expert index first. Infinities are numbers. The candidate list is the
first `CAND_DEPTH` experts of this ranking, rank 0 highest.

The allocator walks tokens in token order and a token's candidates in rank
order, one candidate per cycle. A candidate is granted when its expert's count
is below capacity. Its slot number is the count before the grant, and the count
then rises by one. Under reroute the walk ends at the k-th grant or after rank
`CAND_DEPTH` - 1. Under drop it covers ranks 0 to k - 1 and ends there.

Candidate queue (cq)
--------------------

Each slice sends, in its packet order, one entry per token, bubble and (slice 0
only) configuration packet. An entry is a sequence of beats, `cq_last` on the
final one.

.. list-table::
   :header-rows: 1

   * - cq_kind
     - beats
     - cq_data
   * - 0 candidates
     - `CAND_DEPTH`, rank 0 first
     - 6:0 expert
   * - 1 bubble
     - 1
     - zero
   * - 2 configuration
     - 1
     - 11:0 capacity, 14:12 k - 1, 15 drop, 16 batch start

The allocator takes beats from each slice into a queue of its own, so `cq_ready`
falls only when that queue is nearly full.

Grants (gr)
-----------

For each token the allocator sends one beat per granted candidate, and the last
step of the walk sends a beat even if it granted nothing, so every token gets
at least one beat and `gr_last` on the final one. Bubbles and configuration get
no beat. A slice gets at most one beat per cycle and has no backpressure.

.. list-table::
   :header-rows: 1

   * - field
     - description
   * - `gr_grant`
     - this beat grants candidate `gr_rank`
   * - `gr_last`
     - the walk of this token has ended
   * - `gr_rank`
     - rank of the candidate in the list, no meaning when `gr_grant` is 0
   * - `gr_slot`
     - slot number of the grant, no meaning when `gr_grant` is 0
   * - `gr_token`
     - token index in its batch
   * - `gr_batch`
     - batch number

Results reach a slice in the order of its entries. First-grant latency: when the
allocator is waiting for a token, its first grant is in the slice's grant
register 5 cycles after the top-k result register holds the complete list.

.. list-table::
   :header-rows: 1

   * - cycle
     - register holding the token
   * - 0
     - top-k result (list complete)
   * - 1
     - slice cq output register (beat on `cq_*`)
   * - 2
     - allocator input register
   * - 3
     - expert one-hot decode register
   * - 4
     - allocator grant register (beat on `gr_*`)
   * - 5
     - slice grant register

These registers cannot be seen at a port, but the walk that the first grant
starts can, through the ingress backpressure of the slice whose place comes
next. Take a token whose slice is idle and whose place the walk is waiting
for, with the top-k finished with the token's other score flits. Let its last
score flit be taken on its port at edge t, and let the port of the next place
in the order be stopped (`ig_ready` low) by entries that wait for the walk.
The walk covers w candidates, which is k when each of the first k candidates
is granted. Then:

.. list-table::
   :header-rows: 1

   * - edge
     - register or event
   * - t
     - last score flit taken into the slice's ingress register
   * - t + 1
     - top-k flit register
   * - t + 2, t + 3
     - top-k group register, for the lower and upper four scores of the flit
   * - t + 4
     - top-k result register holds the complete list (cycle 0 above)
   * - t + 7
     - decode register holds rank 0 (cycle 3 above)
   * - t + 7 + w
     - the walk moves to the next place, after the decode of its last
       candidate at t + 6 + w
   * - t + 8 + w
     - the next slice's allocator queue gives up its oldest entry
   * - t + 9 + w
     - that queue's ready (`cq_ready` at the slice) is high again
   * - t + 10 + w
     - the next slice's candidate queue gives up its oldest entry
   * - t + 11 + w
     - its ingress register takes the flit waiting in its skid register,
       and `ig_ready` is high
   * - t + 12 + w
     - the next port takes its next flit

With k = 8 and every candidate granted, the next port therefore takes its flit
20 cycles after the last score flit, and with k = 1 after 13. A port that
sends only bubbles while the walk waits elsewhere is stopped once it holds 11
of them: four in the allocator's queue, one in the `cq` output register, four
in the slice's candidate queue and two in the ingress registers.

The allocator grant register and the slice grant register do not show at a
port in this case. The walk has ended by t + 8 + `CAND_DEPTH`, and the
payload's 32 flits can all be in staging only from t + 33 on, so the token is
offered to the crossbar when its payload is complete.

Crossbar (xs, xd)
-----------------

A token is ready for the crossbar in its source slice when its walk has ended,
its `cq` entry has shown its last beat and its whole payload is in staging. Its
pending set is the slices that own at least one granted expert. A token with no
grant is dropped there and its staging slot freed.

The source shows on `xs_req` the pending set of one ready token (zero when it
has none). The scheduler in the top grants a source a nonempty subset of its
`xs_req` whose destinations are idle and hold a credit, with rotating priority
among sources, and shows it for one cycle on `xs_gnt_valid` and `xs_gnt_mask`.

If `xs_gnt_valid` is high at the slice port in cycle c, the slice drives flit 0
of the transfer on `xs_*` in cycle c + 3 and flits 1 to 31 in the following 31
cycles, `xs_valid` high and `xs_last` on flit 31. A transfer never stalls. From
cycle c + 2 `xs_req` shows the pending set less the granted destinations, or
another ready token. While not zero, `xs_req` changes at no other time, and it
may rise from zero in any cycle. The scheduler grants the
same source again no earlier than cycle c + 32, and a destination no earlier
than 32 cycles after its previous grant. A source serves its ready tokens in
any order. Its staging slot is freed after the read of flit 31 of the pass that
empties the pending set.

The top delivers each transfer to every granted destination on `xd_*`, flits in
order, in consecutive cycles, `xd_last` on flit 31. Two transfers to one
destination may follow with no idle cycle.

.. list-table:: Sideband `xs_side` and `xd_side`
   :header-rows: 1

   * - flit
     - bits 36:35
     - bits 34:0
   * - 0
     - 1 header
     - 15:0 token index, 17:16 batch, 18 payload error
   * - 1 to n (n grants), in any order
     - 2 descriptor
     - 6:0 expert, 18:7 slot number, 34:19 BF16 weight (the expert's score)
   * - others
     - 0
     - zero

Each destination keeps the descriptors whose expert it owns. A slice holds
every descriptor of the tokens in its token store, 128 at most, so a transfer
is never refused.

Credits: the scheduler holds a count of free token-store slots per destination,
16 after reset, decremented at each grant to it. The destination pulses
`xd_credit` for one cycle, with `xd_credit_batch`, when a slot is freed, that is
after the last flit of the last descriptor that refers to it has been sent on
`eg_*`.

Egress packets
--------------

Each granted expert of a token gets one egress packet on the slice that owns it:
a descriptor flit, then the 32 payload flits, `eg_last` on the last, 33 flits in
all. Queues of the 16 local experts are served round robin, and each queue is in
arrival order. The interleave across experts depends on when descriptors arrive,
so it is free; the order within one expert's queue and the delivery of every
descriptor exactly once are fixed.

.. list-table:: Descriptor flit
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - expert
   * - 18:7
     - slot number
   * - 34:19
     - token index
   * - 50:35
     - BF16 weight
   * - 51
     - payload error (padded or cut)
   * - 53:52
     - batch

Resets
------

Both resets are active low and may be asserted at any time. Each is
synchronized in every slice and in the top, in assertion and in release, by two
flip-flops on the clock of the logic it resets, followed by a local reset
register beside the ports. A reset therefore takes effect three edges of that
clock after the port falls, and the clocks must run during reset. Hold each
reset low for at least 16 cycles of `clk_core`.

`ig_ready` and `eg_valid` are gated by the local reset register, so they are low
from the edge at which it asserts, and the logic behind them resets at the next
edge. A transfer at that edge itself still completes and counts (for the egress,
a last flit taken there is sent in full). No port completes a transfer while the
logic behind it is in reset.

`rst_core_n` resets the whole block, the egress side included, and empties it:
tokens in staging, token stores and queues are lost, and the configuration
returns to its reset values. Upstream must then restart every port with a
control flit at round 0, in all four routers together: a flit that was held on
a port across the reset is withdrawn, and a packet cut by it is not resumed.

`rst_egress_n` alone stops the egress side. From the edge at which its local
reset register asserts, `eg_valid` is low and the egress FIFO read pointer keeps
its value. The core side sees the reset, retires every descriptor whose last
flit was taken, and rewinds the FIFO to the oldest descriptor not taken in full.
The egress side leaves reset only after the core side has acknowledged, and then
resends that descriptor from its descriptor flit. No descriptor is lost or sent
twice in full. Ingress, allocation and the crossbar go on meanwhile until
backpressure stops them.

Test mode
---------

In the `shift` mode `test_mode` is 1 and `scan_en` is 1. `test_mode` bypasses
the reset synchronizers (the reset ports then act directly, synchronously) and
forces every clock gate open. In the `func` mode both are 0.

With `test_mode` at 1 and `scan_en` at 0, each reset port acts on the logic
behind it at the next edge of its clock, and `ig_ready` and `eg_valid` are low
while the port is low. A `valid` that is high stays high until its transfer,
but `eg_data` and `eg_last` may change while they wait, because the open clock
gates reload data registers on every edge. `rst_core_n` must be applied with
`test_mode` at 0 before the block carries traffic again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - expert count in the allocator
     - candidates of consecutive tokens
     - token order decides; one candidate per cycle
   * - staging SRAM
     - crossbar read and ingress payload write
     - read first; the ingress stalls
   * - token-store banks
     - crossbar pair write and egress pair read
     - write first; a transfer writes every second cycle and the reader uses the others
   * - descriptor SRAM
     - descriptor append and egress read
     - append first
   * - crossbar destination
     - several sources
     - rotating priority; order between sources is free and does not affect slot decisions
   * - source transfers
     - several ready tokens of one slice
     - order is free
   * - batch start
     - batch number still live
     - the batch start waits
