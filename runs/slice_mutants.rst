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

Bench cases for the survivors
-----------------------------

Three new phases were added to existing bench runs, written from the
interface specification. Each was seen to fail on its mutant in a scratch
copy of the RTL before the tool's run.

.. list-table::
   :header-rows: 1

   * - mutant
     - run and phase
     - what it checks
   * - 92
     - ``core_reset``, last phase
     - every egress port held with a flit waiting, then 40 egress cycles with
       ``test_mode`` at 1 and ``scan_en`` at 0: each ``eg_valid`` stays high,
       falls by the next egress edge after ``rst_egress_n``, and ``ig_ready``
       falls by the next core edge after ``rst_core_n``
   * - 99
     - ``malformed``, last phase
     - a short token whose padding flits are written while the crossbar
       transfer of the token before it stalls the staging write port, tried
       at three offsets; its payload is checked at egress
   * - 19
     - ``capacity_reroute`` and ``capacity_drop``
     - a token whose walk reaches rank 9 of its list after nine experts are
       filled at capacity 1

The test-mode phase rests on a rule that the interface specification now
states in its test mode section (reset ports act at the next edge, a
waiting ``valid`` stays high, the data may change).

Result of ``signoff run signoff/tdr_slice.toml --only mutants`` after the
change: all-modules draw 27 of 30 (bar 85%), control draw 15 of 20 (75%,
bar 70%). Both pass, and the pending row for the control draw is removed.

The remaining survivors were first read and run with counters on the mutated
signals, which is not a proof. They are taken up again below.

The bench now simulates 99.3 us in its twelve runs (96.2 us before) and took
about 36 s of CPU on the loaded machine. The plan's 20 s bench budget was
already exceeded before these cases.

Survivors of the current draw
-----------------------------

The slice's draw was run again on the current RTL and bench with
``signoff run signoff/tdr_slice.toml --only mutants -j 4 --out build/mutants_slice``
(6.5 min on four cores):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 390 s
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

The same eight mutants survive, under the same numbers. Each is settled below
by a proof from the RTL, or shown to change only what the interface leaves
free. No RTL was changed, and no bench case was added, because none of the
eight changes anything that a test written from the interface may reject.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - change
     - outcome
   * - 8
     - all
     - ``u_egress.u_sync_req``: second stage ignores the core reset
     - no change at the ports
   * - 97
     - control
     - ``u_egress``: ``retire_entry``, ``retire_slot`` and ``retire_batch`` load when ``retire_due`` is low
     - no change at the ports
   * - 98
     - control
     - ``u_egress``: ``new_ready`` ignores ``open_full``
     - no change at the ports (the top's mutant 97, in `Survivors of the top's mutant draw <top_mutants.rst>`_)
   * - 103
     - control
     - ``u_egress``: ``core_restart_ack`` resets to 1
     - no change at the ports
   * - 5
     - all
     - test enable of ``u_desc_queue.g_next[61].u_gate_next`` held low
     - changes only register contents in test mode, which the interface leaves free
   * - 18
     - all
     - ``u_xsrc``: ``pool`` always takes every candidate
     - changes only the order of a source's transfers, which is free
   * - 101
     - control
     - ``u_xsrc``: ``offer_after`` never loads
     - changes only the order of a source's transfers, which is free
   * - 102
     - control
     - ``u_egress``: the restart request no longer waits for the old acknowledgment to fall
     - changes only the time of an egress restart after two close resets

Mutant 8
~~~~~~~~

The mutant's ``req_sync`` takes ``stage1`` at every edge, also in reset. The
original clears it there. ``stage1`` is cleared at every edge of a reset, so
the two differ only in the cycle after the first edge of a core reset, when
the mutant still shows the request from before the reset. The core reset is
still asserted in that cycle (it lasts at least 16 cycles). Every register
that reads ``req_sync`` through ``rewind`` or ``fetch_start`` either resets
with priority, or is one of ``queue_read_dequeue``, ``queue_read_expert`` and
``queue_read_entry``. Those three are read only with ``queue_read_valid``,
which is in reset, and they load again with the ``fetch_start`` that sets it.
``fifo_write`` also reads ``rewind``, but ``pair_pending`` and ``next_full``
are already clear in that cycle, so no FIFO entry is written in either.

Mutant 97
~~~~~~~~~

The retire registers are read only with ``retire_valid``, in the token store
(reference counts, ``slot_drained`` and ``xd_credit_batch``) and in the
descriptor queue (``entry_free``). ``retire_valid`` is unchanged. Let
``retire_due`` be high in cycle T. Then it was low in T - 1, as shown below,
so the mutant loaded ``open_entry[open_head]`` at the end of T - 1 and holds
it through T, while the original loads it at the end of T. Both values are the
same: ``open_head`` moves only on a retire, and the open list is written at
``open_tail``, which is never ``open_head`` modulo 4 while the list holds
between one and three entries.

``retire_due`` is never high in two cycles in a row. It is set when the
synchronized read pointer is 17 or more entries past ``retire_ptr``, and the
distance is then at most 18, because the egress side takes at most one entry
per ``clk_egress`` cycle and two of those fit in a core cycle. The retire adds
17 to ``retire_ptr``, so in the next cycle the distance is at most 3. A rewind
sets it to 0.

Mutant 103
~~~~~~~~~~

With the mutant, ``core_restart_ack`` is 1 throughout a core reset and falls
at the second edge after it. The egress side reads ``ack_sync`` only while
``eg_stop`` or ``eg_restart_req`` is high, both of which ``rst_core_eg``
clears. So the mutant acts only when ``rst_egress_n`` is low while the egress
side leaves the core reset. The egress side then waits for the stale
acknowledgment to fall before it raises its request, and its restart handshake
ends a few cycles later than the original's, within about 12 core cycles of
the end of the core reset in both. The core reset has emptied the block, and
a rewind of an empty FIFO changes no pointer. The first descriptor can reach
the egress side only after a token's 16 score flits (the top-k takes one
every second cycle), its payload of 32 flits in staging and a crossbar
transfer, which is more than 50 cycles after the reset ends. Until then
``eg_valid`` is low in both.

Mutant 5
~~~~~~~~

The clock gate's test enable is ``test_mode``, so with ``test_mode`` at 0 the
mutant is the original. With ``test_mode`` at 1 and ``scan_en`` at 0, the
original reloads link 61 of the descriptor lists on every edge and the mutant
only on an append, as in the ``func`` mode. The interface lets data registers
reload in test mode and requires ``rst_core_n`` before traffic in the ``func``
mode. After that reset every list is empty, and a link is read (on a dequeue
of an entry that is not its list's tail) only after the append that wrote it,
so the value left from test mode is never read. During test mode the reset
ports, ``ig_ready`` and ``eg_valid`` behave as the interface states in both,
because none of them reads a link. What the mutant does change is scan shift
in the netlist, which the RTL bench does not model and ``scan-check`` covers.

Mutants 18 and 101
~~~~~~~~~~~~~~~~~~

Both change only ``pool``, from which ``pick_hot`` takes the lowest slot.
With 18 the choice takes every ready token instead of those after the last one
offered, and with 101 it always starts after slot 0. In both, ``pick_hot`` is
still one ready slot, and it is zero exactly when no slot is ready, so the
source offers a ready token in the same cycles as the original, in another
order. The interface lets a source serve its ready tokens in any order
(section "Crossbar (xs, xd)"), and slot decisions do not depend on it. Every run of
both draws delivered every packet with these mutants in place. Whether a
fixed order could hold one slot back for long under other traffic was not
analysed, and the interface states no bound on that wait. The workload figure
moved from 30.98 to 30.92 and 31.04 cycles per token with these mutants in
the earlier counter runs.

Mutant 102
~~~~~~~~~~

The mutant raises the egress restart request as soon as ``eg_stop`` is set,
where the original first waits for the previous acknowledgment to fall. The
two differ only when a second egress reset takes hold within about six egress
cycles of the end of the first restart, before that acknowledgment has fallen.
The request is then low for at least two egress cycles between the two
resets, which is longer than a core period, so the core side still sees it
fall, drops its acknowledgment and rewinds again. Content and order at the
port are therefore the same. The rewind comes a few cycles earlier, and the
FIFO refill can then be further ahead when the egress side leaves reset, so
the first flits after the second restart can come earlier. The interface
states no time for an egress restart, so no test written from it can reject
this. ``egress_reset`` places such pairs with gaps of 1, 2, 4 and 8 egress
cycles.

Port traces
~~~~~~~~~~~

As a check on the proofs, each survivor was run through the twelve bench runs
beside the unmutated design, and every top output was compared at every edge
of its clock, in the same way as for the top's draw (`Survivors of the top's
mutant draw <top_mutants.rst>`_), against the tool's mutated netlist of this
draw.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs with every port identical
     - runs that differ
   * - 8, 97, 98, 103
     - 12 of 12
     -
   * - 5
     - 12 of 12
     -
   * - 102
     - 11 of 12
     - ``egress_reset``, at ingress and egress
   * - 18
     - 2 of 12
     - all but ``capacity`` and ``core_reset``
   * - 101
     - 4 of 12
     - all but ``capacity``, ``core_reset``, ``one_slice`` and ``batch_mix``

All runs passed. The four proved mutants leave every port unchanged. Mutant
102 differs only in the run that places two egress resets close together,
where the earlier restart also moves the ingress backpressure that follows,
and 18 and 101 differ wherever a source has two ready tokens at once.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both draws were run with the command above, on four cores. The proofs are
reasoned from the RTL and were not run through a formal tool, and the port
traces above are a check on them, not a proof. The five
survivors that change an order or a time the interface leaves free (the top's
32, the slice's 5, 18, 101 and 102) stay as survivors within the bars. Each of
them would need a rule in the interface before a test could catch it.

On the RTL with the candidate store's hold of a slot until its entry has left,
and with the slice bench ``tdr_slice_tb`` beside the top bench, ``signoff run
signoff/tdr_slice.toml --only mutants -j 8`` (680 s) passes with 27 of 30 and
15 of 20, and the survivors are the eight above (5, 8, 18, 97, 98, 101, 102
and 103).
