Survivors of the top's mutant draw
==================================

The top's draw was run again on the RTL and bench with the candidate store's
hold of a slot until its entry has left (`Candidate entries after an early
walk end, and the checks in test mode <slice_cq_release.rst>`_), with
``make mutants`` (``signoff run signoff/tdr_top.toml --only mutants``, 14 min):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 833 s
   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The new register drew one mutant, and the draw moved around it. Three
mutants survive.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - change
     - outcome
   * - 0
     - all
     - ``u_slice4.u_cand_store``, slot 6: ``sent_q`` inverted
     - changes only ``cq`` beats after a walk's end, which the allocator
       discards; caught at the slice by ``cq_stall``
   * - 32
     - all
     - ``u_slice7.u_cand_store``: ``cq_last`` loaded in cycles where no beat is loaded
     - no change at the ports, proof below
   * - 97
     - control
     - ``u_slice2.u_egress``: ``new_ready`` ignores ``open_full``
     - no change at the ports, proof below

Mutant 0
--------

``sent_q`` holds a staging slot until the token's ``cq`` entry has left. With
it inverted, the slot can be released while the entry still waits, and a later
token's list can then reach the waiting beats. Those beats come after the
walk's end, and the allocator discards them, so the top's ports cannot show
the change and the top bench has no way to catch it. The slice bench
``tdr_slice_tb`` reads the ``cq`` port itself. Its run ``cq_stall`` was run by
hand on two copies of the candidate store with ``sent_q`` inverted in every
slot, at its output and at its input:

.. code-block:: text

   output inverted: cq entries checked 17 of 26, transfers checked 1, BENCH FAIL (22 errors)
   input inverted:  cq entries checked 26 of 26, transfers checked 12, BENCH FAIL (14 errors)

The slice's own draw runs that bench beside the top bench.

Mutant 32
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
but ``test_mode`` is free, and proves by k-induction that the two match
whenever ``cq_valid`` is high after the first reset in the func mode. Since
the checks disarm in test mode, ``test_mode`` is held at 0: left free, the
induction starts in test mode with the two apart and leaves it between clock
edges (``while_valid: UNKNOWN``). The same run must fail the claim that they match
in every cycle, which it does at step 3:

.. code-block:: text

   cq_last proof: while_valid: PASS
   cq_last proof: every_cycle: FAIL
   cq_last proof: PASS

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

Port traces
-----------

As a check on the proofs, the survivors of the draw before the candidate
store's change (mutants 31, 32, 91 and 97 of that draw; 31 and 97 are 32 and
97 here) were run through the twelve bench runs beside the unmutated design,
and every top output was compared at every edge of its clock, 12 of 12 runs
identical for each. The bench copy hashed ``igN_ready`` and ``scan_out`` at
each ``clk_core`` edge and ``egN_valid``, ``egN_last`` and ``egN_data`` at
each ``clk_egress`` edge, built with the tool's own command against the tool's
mutated netlist. The copy is not committed, and the traces were not repeated
on this draw.

What was not done
-----------------

Apart from the first part of mutant 32, the proofs above are reasoned from the
RTL and were not run through a formal tool. The port traces are a check on
them, limited to the twelve runs, and not a proof.
