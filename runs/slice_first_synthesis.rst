Slice size at first synthesis
=============================

The first synthesis of ``tdr_slice`` (ORFS Yosys, flat, WC corner, LVT, empty
adder map, ``-noabc``) came out well above the plan's 22,000 cells.

.. list-table::
   :header-rows: 1

   * - ``CAND_DEPTH``
     - cells
     - cells without buffers and ties
     - area (um², with SRAMs)
     - flops
   * - 12
     - 38,616
     - 35,620
     - 10,475
     - 11,041
   * - 10
     - 34,475
     - 32,014
     - 9,937
     - 10,465

Flops by unit at depth 12, counted from the netlist by instance name:

::

    4461 u_egress
    3890 u_cand_store
    1328 u_desc_queue
     502 u_topk
     350 u_token_store
     274 u_ingress
     215 u_xsrc

The egress holds 4,096 of them in its FIFO of 16 two-flit entries. The
transaction-level model set that depth, because 8 entries gave 32.1 cycles per
token at 512 tokens against the limit of 32 (see *Reference and throughput
models*). The candidate store keeps ``CAND_DEPTH`` entries of expert, score,
grant and slot for each of 8 staged tokens in flops.

We set ``CAND_DEPTH`` to 10, the lowest legal depth and so the nearest to
22,000 cells. The slice still holds about 34,500 cells, 1.6 times the plan, and
its core at 53% utilization is 170 x 120 um instead of 123 x 120 um. This is
under the specification's ceiling of 44,000 cells but changes the top's die
width, so it goes back to the design review.

Not run: a synthesis with a smaller FIFO, since the throughput requirement comes
first.
