Scan chains by location
=======================

``flow/scripts/scan_stitch.tcl`` runs in the placement stage of both levels,
right after global placement. It traces each scan flop's clock back through
buffers and clock gates to ``clk_core`` or ``clk_egress``, cuts the core flops
into three stripes of equal count across the block, orders each chain in row
bands (out on one band, back on the next, so a chain ends near where it
starts), and keeps a synchronizer's first stage off the end of a chain. At the
top the chains start from slice 7's ``scan_out`` and take the top's own flops.

From the placement logs:

::

    scan stitch: 10283 flops on clk_core, 182 on clk_egress
    scan stitch: chain 0, 3428 flops, from scan_in[0] to u_cand_store.g_slot\[3\].g_rank\[4\].number\[2\]$_DFF_P_
    scan stitch: chain 1, 3428 flops, from scan_in[1] to u_desc_queue.xd_side_q\[32\]$_DFF_P_
    scan stitch: chain 2, 3427 flops, from scan_in[2] to u_desc_queue.header_batch\[0\]$_DFF_P_
    scan stitch: chain 3, 182 flops, from scan_in[3] to u_egress.eg_data\[1\]$_DFF_P_

    scan stitch: 5277 flops on clk_core, 0 on clk_egress
    scan stitch: chain 0, 1759 flops, from scan_out[0] to u_alloc.gen_queue\[5\]...
    scan stitch: chain 1, 1759 flops, from scan_out[1] to u_alloc.gen_queue\[4\]...
    scan stitch: chain 2, 1759 flops, from scan_out[2] to u_xbar.gen_dest\[6\].out_flit\[142\]$_DFF_P_
    scan stitch: chain 3 has no flops at this level and passes straight through

A top chain is therefore 8 x 3,428 + 1,759 = 29,183 flops long, and the egress
chain 8 x 182 = 1,456.

``make scan-check`` writes the placed slice's netlist and runs
``tests/scan_shift.py``. It traces every chain from ``scan_out`` back to
``scan_in``, checks that each holds one clock domain, that every flop is on
exactly one chain, that the core chains differ by at most one flop and that no
chain ends on a first synchronizer stage, and then shifts a pseudo-random
stream through each chain in Icarus with ``test_mode`` and ``scan_en`` at 1 and
both clocks at 100 MHz. On the placed slice it passed every chain:

::

    chain  traced inverts shifted inverted  result
        0    3428    3428    3428        0  ok
        1    3428    3428    3428        0  ok
        2    3427    3427    3427        1  ok
        3     182     182     182        0  ok
    scan shift: 10465 scan flops, 3684 shift cycles, 214 s
    scan shift: PASS

On a copy of an earlier placement with one SI moved back onto its D net (the
1000th flop of chain 1) it failed:

::

    scan shift: chain 1: _42693_ (AND2x2_ASAP7_75t_L) drives net u_egress.write_data[101] on the chain
        1       -       -       -        -  FAIL
    scan shift: FAIL

Not run: the shift through the top's chains, which needs a model of the slice
and about 29,000 shift cycles; the domain, balance and synchronizer-end rules
were not shown failing on a bad input. The functional SDC holds ``scan_en`` at
0, so the QN to SI hops get no hold repair before the clock tree: the placed
slice shows -4.2 ps of hold on them with ideal clocks.
