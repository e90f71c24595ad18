route-9: macro pin cells in their channels, and the clock on global routes
=========================================================================

Placement of commit cd3312c holds every cell on a macro's pin nets (the
driver of an input pin, the loads of an output pin) in the channel that the
pins face, and places the rest again around them. The SDC now keeps the
removal check at the reset synchronizers, and the keep-out has a guard band.
The clock tree stage was unchanged.

.. code-block:: text

   place: 1428 cells on macro pin nets held in their channels, 631 moved, 4 facing two channels left free
   [CRITICAL RSZ-2008] buffering pin fanout6173/X: wire step options empty

The second placement stopped in the resizer when it was timing-driven, so it
now runs for wirelength from the first placement's positions. Placed, the
design read -0.109 ns on ``clk`` (27 endpoints) on placement estimates, and
the tree stage left one setup miss, the enable of the core 2 group gate
(-1.03 ns), a path that exists only in shift, as in cts-8.

route-9a: leaf balance on the global routes
-------------------------------------------

The route stage of cd3312c measured the clock leaves on global-route
parasitics and delayed the early ones. Global routing ended with no
overflow in 4 minutes 27 seconds (5,535,367 um).

.. code-block:: text

   route: timing at global route
   worst slack max -2.05
   tns max -489.38
   worst slack min -0.67
   route: before clock_control.scan_group\[3\].core_gate.latch_gate   leaves 4.106 to 5.044 ns
   route: clock leaf round 0, 5002 buffers
   route: clock leaf round 1, 1848 buffers
   route: after clock_control.scan_group\[3\].core_gate.latch_gate   leaves 4.921 to 5.135 ns
   route: clock group clock_control.scan_group\[0\].core_gate.latch_gate   6.703 ns

A few late leaves set each group's target, so nearly every leaf was
delayed (6,850 buffers), and the group rounds then overshot, leaving group
latencies from 5.0 to 6.7 ns. The run was stopped, and the stage went back
to no clock balance (commit e3f04ce).

route-9c: repair on the global routes
-------------------------------------

The same placement and tree, routed without clock balance, reached the
repair on the global routes:

.. code-block:: text

          0* |  ... |   -1.445 |     -120.1 |     -469.2 |   1422 | axi3_arready$_DFF_PN0_/D
      final |  ... |   -0.655 |      -56.7 |      -17.0 |     58 | axi3_arready$_DFF_PN0_/D
   [INFO RSZ-0046] Found 1235 endpoints with hold violations.

It was stopped before the detailed route, since its clock tree was known
to be 1.2 ns apart within the core 3 group (below).

Why the core 3 leaves were late
-------------------------------

The tree of cts-9 was routed globally in a session of its own (run clk-9)
and each leaf net timed on placement estimates and on the global routes.

.. list-table::
   :header-rows: 1

   * - Group
     - Leaves
     - Placement estimate (ns)
     - Global routes (ns)
   * - register
     - 52
     - 3.986 to 4.017
     - 4.103 to 4.144
   * - core 0
     - 442
     - 3.879 to 4.025
     - 3.840 to 4.147
   * - core 1
     - 466
     - 3.876 to 4.018
     - 3.857 to 4.452
   * - core 2
     - 450
     - 3.883 to 4.029
     - 3.581 to 4.298
   * - core 3
     - 389
     - 3.853 to 4.006
     - 4.224 to 5.422

The latest core 3 leaves sit in the south band under the core 3 stack
(y from 17 to 30 um) and hang on one tree buffer,
``clkbuf_5_0__f_clock_control.scan_group[3]...``, that the tree builder
placed at (1492.8, 408.2), in the channel inside the stack. That net
reaches its loads only round the stack's end, 1.3 ns later than estimated.
The late leaves of the other groups follow the same pattern on a smaller
scale. Balancing cannot mend this without delaying every other leaf, as
route-9a showed.

route-9b: clock buffers kept to the strips between macros
---------------------------------------------------------

The tree stage of commit 822b3c6 divided the core into strips, the space
between the macros of a column (nine strips), and moved each clock buffer
whose loads all lie in another strip to that strip's end, or put a copy of
it there for each other strip, deepest nets first.

.. code-block:: text

   clock: 9 strips between macros, 131 clock buffers moved to their loads' strip, 694 copied into another
   cts: register trees balanced to 6.505 ns at the slow corner
   cts: after repair
   worst slack max -3.29
   tns max -683.55
   worst slack min -0.48

The copies made things worse. Each group gate drove five copies of its
group driver at the strip ends (0.203 pF, 1.28 ns of slew, 0.93 ns in the
gate), and copies of successive tree levels stood in series at the same
strip end, so a register clock path now ran through four to six extra
buffers. Insertion rose from 3.94 to 6.5 ns at slow on placement estimates,
and setup after repair from -1.03 to -3.29 ns. The run was stopped before
the global route and the change taken out (commit 2812483).

Both attempts leave the tree builder's geometry as it is and mend it
afterwards. The next attempt builds the tree for each strip on its own,
rooted at the strip's end, and joins the strip roots by a top tree that
runs only through the open space beside the columns.

route-9d: the run taken on
--------------------------

The clock tree of cts-9 was routed as in route-9c, with the stage of
commit e3f04ce, for the sign-off of this round.
