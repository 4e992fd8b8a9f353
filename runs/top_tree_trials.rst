Top clock tree on global-route parasitics (run 20)
==================================================

Run 19 missed the clock targets in flat timing (insertion 698.1 ps against
595, skew 185.9 ps against 100), and the tree stage's own estimate had been
60 to 110 ps short of the routed arrivals (`Top on the routed slice
<top_route.rst>`_). Run 20 rebuilt the top from synthesis with the new scan
chain order and tried the next pass's placement and tree stage, in a folder
of its own beside run 19's sign-off, through global route. The placement and
tree stage changes below are in the committed flow, except the repair on
global-route parasitics, which did not run (the stage repairs on the
placement estimate as before).

What was tried
--------------

- Placement is timing-driven at density 0.4, with a second ``repair_design``
  (see *Spine density trial* in `Top on the routed slice <top_route.rst>`_).
  Setup was met at placement (26,744 cells, 8.4% SLVT). Its hold figure was
  not kept, since the log was overwritten by a later placement.
- The top's registers are split by nearest slice column, each group on a tap
  of its own off the trunk, from one tree build whose buffers above the taps
  are removed. The groups came out at 663, 53 and 17 clock pins (clock gates
  and free registers on the port's net), near columns 1, 2 and 0.
- Arrivals are taken after a global route inside the tree stage. The balance
  chains are routed again incrementally after each change, and the branches
  are aligned on their latest registers instead of the top's mean.
- Only the nets between trunk repeaters are routed as clock nets, held to M6
  and M7 with the double-width rule. Every other clock net routes among the
  signals with no rule.
- Timing repair after the tree on global-route parasitics (not kept).

Clock layers in global routing
------------------------------

``set_routing_layers -clock`` applies to every clock net that drives no
register clock pin. With all of those held to M6 and M7, the global route of
the tree stage did not converge:

::

    upper clock nets held to          extra iterations          runtime
    M4-M7 (runs 16 to 19)             6                         136 s
    M5-M7                             more than 10 in 6 min     stopped
    M6-M7                             more than 20 in 30 min    stopped
    M6-M7, trunks only, rules kept    more than 9 in 4.5 min    stopped
    M6-M7, trunks only, no rules      6                         127 s
      on the other clock nets

The ``clk_egress`` port is on M4 and the slices' clock pins are on M5 under
the slice's M6 blockage, so the port and column nets cannot reach their pins
from M6. The allocator's 128 count clock gates each drive a small tree, and
the tree builder puts its double-width rule on those nets. Over the allocator
they filled M6 and M7, and the router gave up the rule one net per iteration
(GRT-0273 on ``u_alloc.gen_count[*].count_clk``). With the trunks alone as
clock nets and the rule taken off the rest, the route converged as fast as
before, and the trunk came off M4:

::

    SS, global route                   clock on M4-M7    trunks on M6-M7
    clk_core, column 3 slice pins           331.3             276.0
    clk_core, column 0 slice pins           164.0             145.0
    clk_egress, column 3 slice pins         304.5             243.1
    top registers, latest                   551.9             507.5

On M4 the trunk ran at about 0.4 ps per um, and repeaters closer together or
stronger did not help (BUFx16f every 150 um: 337.1 ps at column 3, BUFx24
every 150 um: 367.6 ps).

Balance
-------

Before the balance, at global route, with the slice view's 283.6 ps added to
the columns:

::

    branch                        trunks on M4    trunks on M6 and M7
    column 0 (slices 0, 4)            447.7             428.7
    column 1 (slices 1, 5)            508.1             483.6
    column 2 (slices 2, 6)            579.3             538.7
    column 3 (slices 3, 7)            614.8             559.5
    register tap 1 (663 pins)         553.1             507.5
    register tap 2 (53 pins)          444.4             398.9
    register tap 0 (17 pins)          301.3             269.9

On M6 and M7 column 3 is 35.5 ps inside the insertion limit before any delay
is added. The balance then moved it. After the chains, every branch stood
between 600.3 and 620.7 ps against a goal of 605.8 ps, 46.3 ps above column
3's own arrival before the balance, although column 3 got no chain. With the
chains on the trunk's rule and layers the shift had been 130.9 ps. Probes on
the globally routed tree point at the chains. A BUFx2 put ahead of column 0's
tap and routed incrementally left column 3 where it was, with the trunk on M4
(331.3 against 330.7 ps) and on M6 and M7 (276.0 against 275.6 ps). One chain of five trunk stages and two buffers ahead of register
tap 0, built as the balance builds it, moved column 3 to 396.6 ps and column
0 from 164.0 to 203.4 ps. How the chains slow the trunk is not yet known.

After the balance the stage stopped at the timing repair. The route was left
to follow the chains' placement and the scan re-stitch incrementally, and
``repair_design`` then refused with EST-0104 (inconsistent parasitics state)
in each of the three orders of estimate, incremental start and SDC read that
were tried.

Global route
------------

The global route stage of run 20 routes every net again from the start,
with the trunks alone on M6 and M7. It converged with no overflow in 2 min
(M2 at 25.5% of its derated capacity, M6 at 20.9%, M7 at 1.0%). Before its
repair, against run 19 at the same point:

::

    global route, before repair       run 19       run 20
    SS setup WNS (ps)                 -136.5        -88.2
    SS setup TNS (ps)              -45,238.3     -8,677.6
    SS hold WNS (ps)                   -47.7        -14.2
    FF hold WNS (ps)                  -126.3        -58.2

The FF hold miss is ``u_slice3/eg_ready`` again, and hold repair left it
where it was (229 buffers, RSZ-0064), as in run 19. The setup repair had not
finished when this record was written.

For the next pass
-----------------

- Route the trunks alone as clock nets on M6 and M7 and take the tree
  builder's rule off the other clock nets. This is the largest gain found,
  55 ps at column 3, and it brings column 3 inside the insertion limit.
- Find how the balance chains slow the trunk, or give the early branches
  their delay some other way (a later tap point on the trunk, or small cells
  at the tap), so that column 3 stays the goal.
- The tree stage's repair is back on the placement estimate, which reads
  the register trees early and put in 1,675 hold buffers (647 in run 19).
  An order that keeps the estimator consistent after the re-stitch would
  let it repair on the route.
- The split register taps were built as intended (three trees, 13 buffers
  above the taps removed). The group of 17 pins needs 290 ps of delay, so
  small groups may be better merged into their neighbor.

