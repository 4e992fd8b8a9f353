Mutants at the top level
========================

``signoff run signoff/tdr_top.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs the twelve bench runs on each
(about 14 minutes on 15 cores).

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (bar 26 of 30)
     - control (bar 14 of 20)
     - verdict
   * - eleven runs
     - 24
     - 15
     - FAIL
   * - with ``xbar_replay`` and the restart cases
     - 26
     - 15
     - PASS
   * - with the queue fills and the batch tail
     - 28
     - 17
     - PASS

The first run's survivors were mostly in deep state that short runs never
reach: next pointers of descriptor-queue entries above 48, a token-store slot
whose last release meets an append to another slot (the slot is then never
freed, and the design only loses capacity), and group logic of the queue's
free list. The bench now fills every token store and descriptor queue with the
egress held, and ends four runs with batch starts that need every slot and
credit back. That caught survivors 7, 27, 96 and 105.

The five left change nothing at the top ports:

* 31 sets ``cq_last`` only in cycles where ``cq_valid`` is low, and the
  allocator stores it only with a beat.
* 91 changes a select that is only read while its transfer is active, and a
  transfer never stalls.
* 97 forces a test of four open descriptors, and at most three are ever open
  (16 FIFO entries hold less than one 17-entry packet).
* 99 delays a token's first candidate beat by one cycle. The interface fixes
  that latency only at internal registers, and the RTL assertion in
  ``tdr_cand_store`` fails at once on this mutant, but the mutant analysis
  removes assertions.
* 32 moves the egress round robin's start after ``rst_core_n``, whose order
  across experts the interface leaves free.
