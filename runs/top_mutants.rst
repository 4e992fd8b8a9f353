Survivors of the top's mutant draw
==================================

The top's draw was run again on the current RTL and bench with
``signoff run signoff/tdr_top.toml --only mutants -j 4 --out build/mutants_top``
(15 min on four cores):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 895 s
   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Mutant 99, which holds back the first candidate beat of a token by a cycle,
was a survivor in `Mutants at the top level <mutants_first.rst>`_. It is now
caught by ``config_stream``, whose first-grant latency phase reads 21 cycles
where the interface gives 20 (see `First-grant latency at the ports
<first_grant_latency.rst>`_). Four mutants survive.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - change
     - outcome
   * - 31
     - all
     - ``u_slice7.u_cand_store``: ``cq_last`` loaded in cycles where no beat is loaded
     - no change at the ports, proof below
   * - 32
     - all
     - ``u_slice2.u_egress``: ``last_expert`` resets to 7 instead of 15
     - changes only the interleave across experts, which the interface leaves free
   * - 91
     - control
     - ``u_xbar``, destination 1: ``picked_valid`` stuck at 1
     - no change at the ports, proof below
   * - 97
     - control
     - ``u_slice2.u_egress``: ``new_ready`` ignores ``open_full``
     - no change at the ports, proof below

No bench case was added for these. Three cannot change a port, and the fourth
changes only an order that a test written from the interface must accept.

Mutant 31
---------

The mutant loads ``cq_last`` with ``beat_last`` whenever ``cq_advance`` is
high, also when ``beat_valid`` is low. In such a cycle the original keeps
``cq_last`` and both load ``cq_valid`` with 0. Every other load is the same
in both. So the two ``cq_last`` registers can differ only while ``cq_valid`` is
low:

* After reset both are 0.
* A cycle with ``cq_advance`` and ``beat_valid`` loads the same ``beat_last``
  into both.
* A cycle with ``cq_advance`` and no beat leaves ``cq_valid`` low.
* A cycle without ``cq_advance`` has ``cq_valid`` high and ``cq_ready`` low,
  and both hold a value that was equal when ``cq_valid`` was already high.

In the top, slice 7's ``cq_last`` reaches only ``in_data`` of its allocator
queue, which stores it in an entry only on ``push = in_valid & in_ready``,
with ``in_valid`` being ``cq_valid``. The top never reads the differing value.

``make cq-last-proof`` checks the first part with SymbiYosys. It puts the
mutated register beside the original in a copy of ``tdr_cand_store`` (which
reads ``cq_last`` nowhere), drops the store's own checks so that every input
is free, and proves by k-induction that the two match whenever ``cq_valid`` is
high after the first reset. The same run must fail the claim that they match
in every cycle, which it does at step 3:

.. code-block:: text

   cq_last proof: while_valid: PASS
   cq_last proof: every_cycle: FAIL
   cq_last proof: PASS

Mutant 91
---------

With ``picked_valid`` at 1, destination 1 drives ``xd_valid`` with ``active``
alone and ends ``active`` on ``picked[FLIT_BITS-1]`` alone. The outputs can
therefore differ only in a cycle where ``active`` is high while the selected
source's ``source_valid`` is low. That cycle never occurs:

* A grant decided in cycle g sets ``dest_count`` to 31 and leaves the
  scheduler's output register, so ``xs_gnt_valid`` is high at the slice in
  cycle g + 1.
* The slice's crossbar source sets ``grant_valid`` in g + 2 and reads staging
  in g + 2 to g + 33 with nothing that can hold it (the read has priority
  over ingress writes). Its ``xs_valid`` is high in g + 4 to g + 35, which is
  the interface's rule of flit 0 in cycle c + 3 and 31 more in a row.
* The crossbar's input register holds the flits in g + 5 to g + 36.
* ``select_load`` is high when ``dest_count`` is 28, in cycle g + 4, so
  ``active`` is high from g + 5. It falls after the flit with ``last`` in
  g + 36, unless a new grant loads the select on that same edge. A
  destination is granted again no earlier than g + 32, whose flits follow
  from g + 37.

So ``active`` is high exactly while the selected source has a flit in the
input register. The RTL assertion ``transfer_never_stalls`` states the same
property, and it holds in every bench run.

Mutant 97
---------

``new_ready`` is read only by ``fetch_start``, and only when
``replay_waiting`` is low. We show that ``open_full`` is always low in a cycle
where ``fetch_start`` can be set with ``replay_waiting`` low, so the mutant
fetches exactly as the original does.

In such a cycle ``fetch_busy`` and ``next_full`` are low, so every open
descriptor has had its descriptor entry written to the FIFO. Let D be their
number. They lie one after another in the FIFO from ``retire_ptr``, 17
entries each, because a descriptor entry is written only after the previous
descriptor's last pair. Counting in whole numbers:

* ``write_ptr - read_sync_ptr`` is at most 16, because no entry is written
  into a full FIFO.
* ``read_sync_ptr - retire_ptr`` is at most 18. The egress side takes at most
  one entry per ``clk_egress`` cycle, so the synchronized pointer moves by at
  most two in a core cycle (1.176 ns). A descriptor retires in the cycle its
  distance reaches 17, and in the next cycle the distance is at most 3.
* The last open descriptor's entry is below ``write_ptr``, so
  ``17 (D - 1) + 1`` is at most 34, and D is at most 2.

``open_full`` needs four. The bound holds after a rewind as well, which sets
``write_ptr`` and ``retire_ptr`` to ``read_sync_ptr`` and makes every open
descriptor wait for replay.

Mutant 32
---------

``last_expert`` is read only to pick the next expert queue, as the first
ready queue after it. After ``rst_core_n`` the first fetch normally meets a
single ready queue, because appends come one per cycle and a fetch starts in
the cycle after the first one. It can meet two only when an egress reset's
request reaches the core side in that cycle and holds the fetch back for the
cycle of its rewind. If one of the two ready experts is below local expert 8
and the other is not, the mutant serves the upper one first and the original
the lower one. From that fetch on both keep the same round robin.

The interface gives the order inside one expert's queue and delivery of every
descriptor exactly once, and it leaves the interleave across experts free
(section "Egress packets"). A test that held the mutant to the original's
choice would check something the interface does not state, so this survivor
stays. A start of the round robin after reset could be specified if the
expert engines need it.

Port traces
-----------

As a check on the proofs, each survivor was run through the twelve bench runs
beside the unmutated design, and every top output was compared at every edge
of its clock. The bench was copied to the build folder with a 64-bit hash of
``igN_ready`` and ``scan_out`` at each ``clk_core`` edge and of ``egN_valid``,
``egN_last`` and ``egN_data`` at each ``clk_egress`` edge. It was built with
the tool's own command against the tool's mutated netlist of this draw, and
each mutant was selected with ``+signoff_mutant``. The copy is not committed.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs with every port identical
   * - 31
     - 12 of 12
   * - 32
     - 12 of 12
   * - 91
     - 12 of 12
   * - 97
     - 12 of 12

Mutant 32 changes nothing in these runs, because none of them places an
egress reset in the one cycle before the first fetch after ``rst_core_n``.

What was not done
-----------------

Apart from the first part of mutant 31, the proofs above are reasoned from the
RTL and were not run through a formal tool. The port traces are a check on
them, limited to the twelve runs, and not a proof. No RTL was changed.
