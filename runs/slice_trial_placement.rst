Slice trial placement
=====================

``make -f flow/tdr_slice/Makefile place`` on the netlist of ``CAND_DEPTH`` 10:
scan flops swapped in (10,465 ``SDFHx1``), core 170.05 x 119.88 um from 53%
utilization, three macro columns, pins by interface, M5 and M6 straps, timing
driven global placement at a density of 0.60, ``repair_design`` and detailed
placement. Timing at SS with the functional SDC, ideal clocks and placement
parasitics:

::

    wns max 0.00
    tns max 0.00
    worst slack max 74.18
    worst slack min 7.59
    Design area 10926 um^2 54% utilization.
    place: SLVT 0 of 34148 cells (0.0%)

The worst setup path is ``cq_ready`` into the candidate store's queue count
(+74 ps), then the top-k merge (``u_topk.flit_upper`` to
``u_topk.group_score[45]``, +90 ps, 19 cells). The egress clock has +142 ps at
its ports and +217 ps inside. The reset bounds have +360 ps and the crossing
bounds +627 ps.

The handshake gates are timed from the local reset registers, as the second
design review asked (a ``report_checks`` through ``*local_q*/QN`` on this
database):

::

    Startpoint: u_reset_core.local_q$_DFF_P_
    Endpoint: ig_ready (output port clocked by clk_core)
            236.8   slack (MET)
    Startpoint: u_reset_egress.local_q$_DFF_P_
    Endpoint: eg_valid (output port clocked by clk_egress)
            194.3   slack (MET)

``signoff run signoff/tdr_slice.toml --early build/flow/tdr_slice/5_place.odb``
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and
sdc passing. ``scripts/check_floorplan.tcl`` passes every floorplan rule on
this database, and fails six of them on a copy with the staging SRAM turned
to R0.

The placement stage stops on an SDC name that matches nothing, an
unconstrained endpoint, a macro outside the core or overlapping another, and a
cell on no supply net. Each stop was seen once on a broken copy: a misspelled
port in the SDC, an output delay removed (199 endpoints reported), bank 1 moved
onto bank 0, and a VDD pin disconnected.

Not run yet: clock tree, hold repair, routing, the fast corner and the shift
mode in the flow's own reports.
