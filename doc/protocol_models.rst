Protocol models
===============

Two protocols of the router carry replay and ordering rules that simulation
alone would not cover well: the crossbar transfer with its credits and
multi-pass replay, and the restart of the egress side after `rst_egress_n`.
We checked both in Murphi with Rumur before writing their RTL. The models are
in model/murphi and run with ``make -C model/murphi model``, which builds each
verifier, runs it with a limit of five minutes and fails on any error.
``make -C model/murphi selftest`` runs the mutants described at the end.

Both models are written cycle by cycle from the registers of the design.
Fields that hold no data (an idle pass, a free staging slot, an unwritten FIFO
entry) are undefined so that they do not multiply the states.

Crossbar model
--------------

The model (xbar.m) follows the Katydid-TDR interface, section Crossbar (xs,
xd), on one `clk_core`. Each cycle evaluates the scheduler, the destinations
and the sources from the register values of the previous cycle.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - sources, destinations
     - 3, 2
     - 8, 8
   * - staging slots per source
     - 2
     - 8
   * - token-store slots per destination (credits after reset)
     - 2
     - 16
   * - tokens per run
     - 2 on source 0, 1 on the others
     - unbounded
   * - flits per transfer, source and destination regrant
     - 4, c + 4
     - 32, c + 32

The interface delays are kept at full length, not scaled. With the grant at
the slice port in cycle c, `xs_req` shows the new pending set from c + 2, flit
0 is on `xs_*` at c + 3 and on `xd_*` at c + 5. The scheduler reads `xs_req`
through its input register, so a regrant at c + 4 is the earliest one that
sees the updated request. A freed token-store slot reaches the credit count
through the `xd_credit` register and the top input register.

The scheduler is the one the top RTL will have: rotating priority, and each
idle source gets every destination of its request that is idle, holds a
credit and is not taken by a source of higher priority. In every cycle the
model chooses freely whether a new token arrives (source and pending set),
whether one egress frees a token-store slot, and which ready token a source
offers when it may choose.

The model leaves out the flit data, the descriptor sideband, the batch number
on `xd_credit_batch` and the token-store pair writes. Tokens with no grant
never reach the crossbar and are not modelled.

Checks:

- a grant is a subset of the `xs_req` that the slice shows in that cycle
- no destination receives two transfers at once
- flit 0 never arrives without a free token-store slot, and the credit count
  plus occupied slots plus grants and credit pulses in flight always equals
  the slot count (the count cannot go negative or above 2)
- a token reaches each slice of its pending set exactly once and no other
  slice, and every token has reached its whole set when the run ends
- a staging slot stays allocated while any pass of its token is being read
- no deadlock: Rumur's stuttering check reports any state with work left in
  which no choice changes anything, and the final state toggles a flag so that
  it does not count

Egress restart model
--------------------

The model (egress_restart.m) contains the core-side writer, the asynchronous
FIFO with Gray pointers, the egress reader with `eg_valid` and `eg_ready`, the
local reset registers of both resets on both clocks, and the restart
handshake below. An expert-engine checker watches `eg_*`.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - FIFO entries
     - 4
     - 8
   * - entries per descriptor
     - 3 (descriptor flit, two flit pairs)
     - 17 (descriptor flit, 16 flit pairs)
   * - descriptors per run
     - 3
     - unbounded
   * - resets per run
     - two of `rst_egress_n`, one of `rst_core_n`
     - any

The two clocks are interleaved freely, so either side can run any number of
edges while the other waits. A synchronizer is two registers on the receiving
clock. When a signal changed on the last edge of the sending clock, the first
stage can settle to the old value, and a Gray pointer that jumped by more than
one step can settle to any mix of its old and new bits. A reset port is copied
into its local reset register after a free delay, and `eg_valid` is gated by
the local register in the same cycle, as the Katydid-TDR interface, section
Resets, states.

We assume two things that the model does not derive:

- `rst_core_n` takes effect on the egress side before the cleared write
  pointer can reach the egress reader. The core logic clears one edge after
  its local register, at least 3.5 ns after the port falls, and the clear
  needs two egress edges to cross, while `eg_valid` is gated at most 4.0 ns
  after the port falls.
- `rst_core_n` is released only after both sides have cleared their logic.
  The minimum hold of 16 core cycles gives this.

The model leaves out the descriptor queue, the token store, the round robin
over experts (one queue) and the payload data. The checker identifies every
flit by descriptor and position instead. The RTL adds one wait that the model
does not have: the rewind also waits while a descriptor read from the queue is
in flight, so that a descriptor just taken from its expert list is among the
unretired ones when the write side goes back. This only delays the rewind
while the egress side is stopped, and it is exercised by the bench run
`egress_reset`, not by the model.

Checks:

- every flit taken on `eg_*` is the next one of the packet that the checker
  expects, and a descriptor flit starts the next descriptor in order, so none
  is lost or delivered twice in full
- a packet is abandoned only at a reset, and the resent packet starts with its
  descriptor flit
- the reader never reads an entry that the writer has not written
- outside `rst_core_n` the read pointer never passes the write pointer, and
  the write pointer never runs more than 4 entries ahead
- the core side rewinds only while the egress side is stopped
- the egress side resumes only after a rewind that followed its stop
- no deadlock, checked as in the crossbar model

Restart handshake
-----------------

The Katydid-TDR interface leaves the handshake to the implementation. We chose
a four-phase handshake with one request and one acknowledgment, each crossing
through one `tdr_sync2`. `rst_egress` is the local reset register of
`rst_egress_n` on `clk_egress`, and `rst_core_eg` that of `rst_core_n`.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - next value
     - cleared by
   * - `eg_stop`
     - `clk_egress`
     - `rst_egress | (eg_stop & ~(eg_restart_req & ack_sync))`
     - `rst_core_eg`
   * - `eg_restart_req`
     - `clk_egress`
     - `eg_restart_req ? ~(ack_sync & ~rst_egress) : (eg_stop & ~ack_sync)`
     - `rst_core_eg`
   * - `ack_sync`
     - `clk_egress`
     - `core_restart_ack` through `tdr_sync2`
     - `rst_core_eg`
   * - `req_sync`
     - `clk_core`
     - `eg_restart_req` through `tdr_sync2`
     - `rst`
   * - `core_restarted`
     - `clk_core`
     - `req_sync & (core_restarted | rewind)`
     - `rst`
   * - `core_restart_ack`
     - `clk_core`
     - `core_restarted & req_sync`
     - `rst`

with `rewind = req_sync & ~core_restarted & ~retire_due`, where `retire_due`
is high while the oldest descriptor written to the FIFO and not retired has
its last entry below the synchronized read pointer.

In normal operation all six registers are low. After `rst_egress` asserts,
the sequence is:

#. `eg_valid` is low and the read pointer holds from the edge at which
   `rst_egress` asserts. The output register and the flit index within the
   entry are cleared while `rst_egress | eg_stop`.
#. `eg_stop` rises on the next edge and `eg_restart_req` one edge later, once
   `ack_sync` is low.
#. The core side finishes retirement, then on the rewind edge sets its write
   pointer to the synchronized read pointer, writes nothing, and moves its
   write side back to the descriptor flit of the oldest descriptor not
   retired. Every descriptor written and not retired is written again in its
   old order, and writes resume on the next edge.
#. `core_restart_ack` rises one edge after the rewind edge.
#. When `ack_sync` is high and `rst_egress` is low, `eg_stop` and
   `eg_restart_req` fall together and the reader resumes at the frozen read
   pointer, which now holds the descriptor flit of the cut packet.
#. `core_restarted` and `core_restart_ack` fall once `req_sync` is low.

The rules behind the timing of each step:

- The read pointer that crosses to the core counts entries whose flits have
  all been taken on `eg_*`. An entry loaded into an output register does not
  count.
- The request must rise at least one `clk_egress` edge after the last edge at
  which the read pointer can move, so that a core edge that sees the request
  also sees the final pointer. Setting it from `eg_stop` gives this.
- The acknowledgment must rise at least one `clk_core` edge after the write
  pointer jump, so that the egress reader sees a settled pointer when it
  resumes.
- A new request waits for `ack_sync` low, and `eg_stop` holds the reader
  until the acknowledgment of the current request, so a second reset during
  the last phases still gets its own rewind.

Results
-------

We ran ``make -C model/murphi model`` with four threads on the project
machine.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (s)
     - result
   * - xbar.m
     - 3,385,240
     - 10,333,738
     - 96
     - no error, no deadlock
   * - egress_restart.m
     - 3,464,179
     - 24,526,384
     - 149
     - no error, no deadlock

We did not check liveness under fairness. Rumur's liveness property ran past
ten minutes on the egress model and was dropped for the stuttering check.

Counterexamples
---------------

Each row is a fault that the model found in a first version of our rules,
with the rule that fixed it. The first two are from the models as first
written. The rest are the mutants of ``make selftest``, which put each fault
back and must fail.

.. list-table::
   :header-rows: 1

   * - model
     - trace
     - fixing rule
   * - xbar
     - A token pending at slices 0 and 1 gets a pass to slice 0 at c and one
       to slice 1 at c + 4. The second pass empties the pending set at c + 6,
       the first pass ends at c + 6, sees no destination pending and frees
       the staging slot while the second pass still has to read every flit.
     - Only the pass that emptied the pending set frees the slot, after its
       last flit is read.
   * - egress_restart
     - The core sees the request while two descriptors have completed since
       its last retirement. It retires one, rewinds, and sends the other
       again in full.
     - The rewind waits until retirement has caught up with the synchronized
       read pointer.
   * - xbar (mutant)
     - With the source regranted at c + 3, the scheduler still reads the old
       `xs_req`, and grants a destination that the slice no longer requests
       because it now offers another token.
     - A source is regranted no earlier than c + 4 (c + 32 in the design).
   * - xbar (mutant)
     - Without the credit test the scheduler grants a destination with no
       free token-store slot and the count goes below zero.
     - Grant only destinations with a credit.
   * - egress_restart (mutant)
     - A request raised from the reset port reaches the core before the
       reader has stopped, and the core rewinds under a running reader.
     - The request is set from `eg_stop`.
   * - egress_restart (mutant)
     - The acknowledgment rises on the rewind edge. The reader sees it with a
       synchronized write pointer from before the jump and reads an entry
       that is being rewritten.
     - The acknowledgment rises one edge after the rewind.
   * - egress_restart (mutant)
     - The reader resumes as soon as `rst_egress` falls, before the core has
       rewound.
     - `eg_stop` holds the reader until the acknowledgment.

An earlier run of the egress model also failed when `rst_core_n` was
released before the egress side had cleared its logic. The core then read a
request left over from before the reset and rewound. This is the case that
the minimum reset hold excludes, so we made it a modelling assumption rather
than a rule.

The mutant runs below used one thread each (``make -j4 THREADS=1
selftest``), and each stopped at its first error.

.. list-table:: Mutant runs
   :header-rows: 1

   * - mutant
     - reported error
     - states to the error
   * - xbar_free_any_pass
     - staging slot held until its last pass is read
     - 113,224
   * - xbar_early_regrant
     - grant outside xs_req
     - 38,274
   * - xbar_no_credit_check
     - overflow of the credit count
     - 109,146
   * - egress_no_retire_wait
     - descriptor lost or sent twice
     - 427,823
   * - egress_early_request
     - rewind while the egress side runs
     - 334
   * - egress_ack_on_rewind
     - read of an unwritten entry
     - 10,005
   * - egress_no_stop
     - egress leaves reset only after the acknowledgment
     - 223
