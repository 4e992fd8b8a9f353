Candidate entries after an early walk end, and the checks in test mode
=====================================================================

Two faults of the RTL were found after both closures had been laid out.
Neither changes a slot decision or an egress packet at the top's ports. The
first breaks the slice's ``cq`` rule of *Katydid-TDR interface* ("Candidate
queue (cq)") and changes the slice netlist, so both levels were laid out
again and signed off again, for the first closure and for the late kit update.

Candidate entry after the walk
------------------------------

The head entry's beats are read from its staging slot's list bank until the
last one. The slot was released once the walk had ended and the payload was
complete, whether or not the entry had left on ``cq``. With ``cq_ready`` low
for a few hundred cycles after an early walk end (drop, or reroute at the
k-th grant), the token was dropped or sent, a later token took the slot, and
its list overwrote the bank under the waiting entry. The allocator discards
the beats after a walk's end, which is why the top's ports never showed it.

Fix: each slot has a bit that the commit clears and the entry's last beat
sets as it is loaded into the ``cq`` register. The drop and the crossbar's
ready both require it.

Test: the top bench cannot reach the ``cq`` port, so a slice bench
(``tdr_slice_tb``, run ``cq_stall``) plays the allocator and the crossbar
scheduler at the slice's ports and holds every beat to the token's ranked
list. ``make cq-stall`` runs it, and sign-off runs it for coverage and
mutants as an extra bench of the slice. On the RTL before the fix, seed 1:

.. code-block:: text

   cq_ready held low for 300 cycles after rank 1 of entry 3 at 225.204 ns
   error at 580.356 ns: cq entry 3 beat 3 is kind 0 data 0006d last 0, expected kind 0 data 0003c last 0
   error at 581.532 ns: cq entry 3 beat 4 is kind 0 data 00024 last 0, expected kind 0 data 0005f last 0
   ...
   error at 1775.172 ns: cq entry 16 beat 3 is kind 0 data 00044 last 0, expected kind 0 data 0002a last 0
   BENCH FAIL (14 errors)

Seeds 2 to 4 gave 14 errors each. After the fix: ``cq entries checked 26 of
26, transfers checked 12``, BENCH PASS (seeds 1 to 5).

Checks in test mode
-------------------

Every check of the RTL was armed by the first reset and stayed armed, so in
test mode the checks judged state that scan shift loads at random or that
the open clock gates reload on every edge. The checks now disarm while
``test_mode`` is 1 and arm again at the next reset with ``test_mode`` at 0.
The staging memory and the crossbar scheduler take ``test_mode`` for this
alone, so synthesis drops it there.

Test: the top bench's run ``scan_checks`` cuts saturated traffic with
``test_mode`` 1 and ``scan_en`` 0 while the ports transfer, then shifts 400
cycles at 100 MHz with random ``scan_in``, then resets with ``test_mode`` at
0 and checks traffic again. The bench keeps twelve runs, the most the
sign-off command takes, so ``egress_reset_last`` now runs as the second part
of ``egress_reset``. On the RTL before the fix (``signoff --only
lock,design,bench``: bench 15 of 16, SIGNOFF FAIL):

.. code-block:: text

   [1245000] %Error: tdr_token_store.sv:202: Assertion failed in tdr_tb.dut.u_slice3.u_token_store: token store: transfer kept no descriptor

That is 39 cycles into test mode with traffic. Seeds 2 to 4 stopped on the
candidate store's list check at 1,241 ns, on "more than 8 descriptors on one
slot" at 1,219 ns and on "pair read ahead of its write" at 1,211 ns. With the
traffic phase left out, the shift alone stopped after about 11 cycles. After
the fix the run passes at both levels (seeds 1 to 4, 1.6 s).

In RTL, ``scan_en`` moves no data, because the chains are stitched after
synthesis, so ``scan_checks`` in RTL is test mode with the clock gates open at
100 MHz. Real shifting happens only in the gate-level runs of the final
netlist, which carry no assertions and show only that the block works again
after the reset. The checks are off for the whole of test mode, so they would
not catch a fault that arises there.
