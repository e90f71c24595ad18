route-8: first routed database, and why it was routed again
===========================================================

The route stage of commit 1517f5f ran on the cts-8 database: ties and
repair before routing, global route with no overflow (2 minutes 37
seconds), antenna repair on the global routes, fill and detailed route. The
detailed route ended with no violation after five iterations (27,151,
8,142, 7,245, 189, 0) in about 55 minutes on 8 threads.

.. code-block:: text

   route: timing at global route
   worst slack max -2.15
   tns max -182.45
   worst slack min -0.38
   tns min -28.73
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 33 net violations.

The same database timed with placement estimates read a worst setup slack
of 0.00 ns, so the 2.15 ns came from the routes. A sign-off run on this
database (finished without the ECO round, as a trial outside the flow)
showed where: the worst path, into the core 3 queue macro's ``A_MEN``,
crosses nets of 200 to 273 fF driven by minimum-size cells, with slews of
1.1 to 3.0 ns.

.. code-block:: text

   2  201.1834    2.7117    2.1789    7.2672 v _23634_/Y (sg13g2_nand3_1)
   7  273.1029    1.4013    1.1002    9.0714 v place14999/X (sg13g2_buf_1)
   2  232.2844    2.9855    2.7757   11.8471 ^ _26400_/Y (sg13g2_nor2_1)
                                      -3.8699   slack (VIOLATED)

``_23634_`` sits in the channel inside the core 3 stack (y = 450 um) and its
loads in the south band below the stack (y = 190 um). No signal layer
crosses a macro upright (Metal5, the only signal layer over the SRAMs, runs
east and west), so the net detours round the end of the stack, about 1.2 mm
where placement estimated 260 um. The same detours gave the slew and
capacitance misses of that trial (140 pins over the slew limit at slow,
SRAM ``A_DOUT`` pins loaded with up to 252 fF against 64 fF).

Placement repair cannot see these lengths, so the route stage now repairs
on the global routes: ``repair_design``, then setup repair with a 0.1 ns
margin and hold repair with 0.08 ns, then legalization and an incremental
global route, before antennas, fill and the detailed route. The ECO round
had failed on this database too: repair on the router's estimates stopped on
nets whose antenna diodes were added after their global routes.

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_26397_/Y' and net 'slice3.u_queue.sram_read' at grid (1378800, 190800): found route to 1 pins, expected 2

It now repairs on the extracted parasitics and estimates only the nets it
changes from placement.

route-8b: repair on the global routes
-------------------------------------

The route stage of commit 3980a2d repaired on the global routes before the
detailed route. Repair added 187 buffers for 57 slew and 93 capacitance
misses, then setup repair (634 endpoints, -2.15 ns) and hold repair (1,180
endpoints, -0.38 ns) on the router's parasitics.

.. code-block:: text

   route: timing at global route after repair
   worst slack max -0.03
   worst slack min 0.03
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 21 net violations.

The detailed route ended clean after eight iterations (28,073, 8,465, 7,468,
204, 2, 1, 1, 0) in about 70 minutes on 8 threads, with 21 nets over the
antenna ratio (up to 231 against 200). Sign-off's extraction of this
database (max RC at slow) still finds the detours: the worst setup path,
into the core 3 write buffer's ``A_ADDR[6]``, crosses a 201 fF net driven by
an ``a22oi_1`` (2.04 ns) and three 155 to 206 fF nets on ``buf_1`` repair
buffers, and misses by 1.43 ns.

.. list-table::
   :header-rows: 1

   * - Figure (func, slow, sign-off extraction)
     - route-8
     - route-8b
   * - worst setup slack
     - -3.870 ns
     - -1.432 ns
   * - setup endpoints missing, total
     - 590, -264.2 ns
     - 112, -33.8 ns
   * - worst hold slack
     - -0.255 ns
     - -0.079 ns
   * - pins over the slew limit
     - 140
     - 75
   * - pins over the capacitance limit
     - 176
     - 102
   * - nets over the antenna ratio
     - 33
     - 21

The repair buffers are minimum size where the global routes underestimated
the detours, and the remaining misses call for sizing on extracted
parasitics followed by an incremental detailed route. That ECO round did
not work in a session of its own (runs/signoff-8.rst), so this database
went to sign-off as routed.
