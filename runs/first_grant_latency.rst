First-grant latency at the ports
================================

A token's first grant must sit in its slice's grant register 5 cycles after
the top-k result register holds the complete list, with no contention. The
registers of that chain are inside the block, but the walk that the first
grant starts shows at the ingress ports. *Katydid-TDR interface*, section
"Grants (gr)", gives the edge at which the port of the next place takes its
next flit: t + 12 + w, where t is the edge that takes the token's last score
flit and w the number of candidates walked.

The ``config_stream`` run measures this for every slice as the source with
k = 8 (20 cycles) and for one slice with k = 1 (13 cycles). The source's last
score flit is held back until its slice is idle, the next port is stopped by
bubbles that wait for the walk, and the bench takes the time between the two
flits from its own port monitors. It reads no signal inside the design.

Fault case
----------

``make latency-fault`` runs ``tests/latency_fault.py``, which builds the bench
in Verilator twice: once on the RTL, and once on a copy under
``build/latency_fault/rtl`` in which ``tdr_cand_store`` takes the first
candidate beat from the stored list only. The beat then leaves one cycle after
the list completes, and every later stage, the first grant included, follows
a cycle late. The copy runs with the RTL assertions off, as mutants do,
because the candidate store's own latency assertion stops the run at 161 ns
before the bench measures anything.

On the RTL every measurement is exact:

.. code-block:: text

   real: k = 8: ig1 took its next flit 20 cycles after the last score flit of ig0
   ...
   real: k = 8: ig0 took its next flit 20 cycles after the last score flit of ig7
   real: k = 1: ig0 took its next flit 13 cycles after the last score flit of ig7
   real: BENCH PASS

On the late copy every one is a cycle long, and the run fails:

.. code-block:: text

   late: error at 1272.145 ns: ig7 took its next flit 21 cycles after the last score flit of ig6, expected 20
   late: error at 1629.649 ns: ig2 took its next flit 14 cycles after the last score flit of ig1, expected 13
   late: BENCH FAIL (9 errors)
   latency fault: PASS

Mutant 99 of the top's draw makes the same change in slice 6 (``list_slot ==
head_slot`` stuck at 0 in ``beat_valid``). It survived in
`Mutants at the top level <mutants_first.rst>`_. It is now caught by
``config_stream`` (`Survivors of the top's mutant draw <top_mutants.rst>`_):

.. code-block:: text

   error at 1272.145 ns: ig7 took its next flit 21 cycles after the last score flit of ig6, expected 20

What the bench cannot see
-------------------------

A cycle added after the decode register, in the allocator's grant register or
the slice's grant register, changes nothing at a port while the token's
payload is still arriving, because the token waits for its payload before it
is offered to the crossbar. The bench does not catch such a delay. The RTL
assertion ``first_grant_latency`` in ``tdr_alloc`` checks the allocator's
grant register in every bench run. The slice's grant register is the single
stage ``grant_valid`` in ``tdr_cand_store``, and no check reads it. The fault script
was not added to CI, because it builds the bench twice. It took 65 s on four
cores.
