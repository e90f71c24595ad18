Route 11: the strip tree routed, and drivers beside the functional gates
=========================================================================

clk-11: the strip tree on its detailed routes
---------------------------------------------

The route stage of commit b18dc3e (route-10d) was extracted by the ECO
round's own extraction (``flow/extract.tcl``, one nominal model) and the
clock check was run on it with that one SPEF standing in for both corners
(``scripts/check_clock_skew.py``). The figures below are therefore not the
sign-off's corner extraction, and the fast column uses nominal wires.

.. list-table::
   :header-rows: 1

   * - Figure, func
     - slow
     - fast
   * - insertion delay, clk / reg_clk
     - 3.480 / 3.285 ns
     - 1.500 / 1.401 ns
   * - skew within the core groups
     - 0.397 to 0.505 ns
     - 0.148 to 0.168 ns
   * - skew over clk
     - 0.572 ns
     - 0.204 ns
   * - SRAM offsets
     - 0.770 to 1.019 ns
     - 0.352 to 0.443 ns

Against signoff-10 (old tree, sign-off extraction) this is 0.315 to 0.561 ns
within groups, 1.009 ns over clk and 4.46 ns insertion, so the strip tree
roughly halves the skew over the domain. The limits (0.30, 0.40, 3.0 ns)
are still missed at slow.

The latest leaves were traced back to the clock port with a scratch query
(leaf drivers ranked by mean sink latency, then each cell of the path with
its arrival and slew). All of the 40 latest leaf drivers sit under
functional clock gates whose loads span strips. The worst path passes
``datapath.staging[0].shift_gate`` (``sg13g2_slgcp_1``), whose output net
runs to strip roots in two other strips:

.. code-block:: text

   clock_strip_root_gates_9         buf_8     out 1.847  slew 0.035
   datapath.staging[0].shift_gate   slgcp_1   out 2.649  slew 0.992
   clock_strip_root_59              buf_8     out 3.011
   clkbuf_5_13__f_...root_net_59    buf_16    out 3.476   (leaf, 3.480)

The gate takes 0.80 ns. Of 129 gate outputs, 20 have over 0.43 ns of slew at
slow, all of them gates of write-buffer beats and slots or of the data
path's staging registers. These branches set each group's latest leaves, and
the stage then delays every other branch to match them. The earliest leaf
of core 2 carries seven ``buf_2`` root-delay stages and a core 0 leaf four
``buf_4`` group-balance stages.

cts-11: a driver beside each functional gate
--------------------------------------------

Commit 60b9fe9 puts a ``buf_16`` beside every functional gate whose loads
span strips, as the stage already did at the group gates, and that buffer
drives the strip roots. 39 of the 124 functional gates got one. The tree
stage ran on the place-10d database, and the tree was judged on global
routes as cts-10d was.

.. code-block:: text

   clock: 9 strips, 115 strip roots (26 spine taps and repeaters) under 5 group gates and 124 functional gates (39 with a driver beside them), 188 nets for the tree builder
   cts: register trees balanced to 3.048 ns at the slow corner
   cts: after repair
   worst slack max -0.02
   worst slack min 0.02
   Total          2501205        607682           24.30%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure, slow
     - cts-10d
     - cts-11
   * - balance target
     - 3.263 ns
     - 3.048 ns
   * - root-delay buffers, three rounds
     - 312
     - 182
   * - leaf skew buffers, three rounds
     - 2,956
     - 2,452
   * - leaves on global routes, register
     - 3.324 to 3.433 ns
     - 3.186 to 3.299 ns
   * - core 0
     - 3.209 to 3.489 ns
     - 3.088 to 3.342 ns
   * - core 1
     - 3.251 to 3.583 ns
     - 3.006 to 3.292 ns
   * - core 2
     - 3.221 to 3.587 ns
     - 2.909 to 3.230 ns
   * - core 3
     - 3.172 to 3.432 ns
     - 3.050 to 3.270 ns
   * - global route overflow
     - 0
     - 0

The latest leaf on global routes moves from 3.587 to 3.342 ns and the spread
within each group stays at 0.22 to 0.32 ns. The spread over clk (2.909 to
3.342 ns) is 0.43 ns, set by the early end of core 2.

The route stage of commit 60b9fe9 (route-11) ran on cts-11. Its global
route had no overflow, repair on the global routes left one setup miss of
-0.28 ns (TNS -0.28 ns) and hold at +0.08 ns, and the detailed route ended
with no violation and 40 antenna nets.

eco-11: a net routed on another net's guides
--------------------------------------------

The ECO round of commit f127587 on route-10d read -1.70 ns of setup and
-0.09 ns of hold on its extraction before the edits. Sizing and 54 hold
buffers then brought the estimate to +0.060 and +0.080 ns. The detailed
route from the new guides stopped improving at three shorts on Metal5:

.. code-block:: text

   violation type: Short
       srcs: net:VSS net:net17336
       bbox = (776.7400, 541.8400) - (776.9400, 543.8400) on Layer Metal5
   [INFO ANT-0002] Found 51 net violations.
   [INFO GRT-0015] Inserted 80 diodes.
   [INFO DRT-0199]   Number of violations = 6.

``net17336`` joins two buffers at y 431 and 435 um, in the channels either
side of the gap between the columns, yet its guides ran west over the
slice 2 write buffer to x 122 um and north to y 1231 um. In route-10d the
same net drove three ``arrived_data[9]`` registers at those places. Repair
buffered it, and the net kept the guides stored with the route stage's
database through the round's global route. Why the global router left
them was not traced in its source. The detailed route followed them over the macro and jogged across
its supply straps. A query for nets with a pin more than 20 um from every
guide finds 6 such nets on the round's database and none on route-10d. The
round was stopped in its first antenna round.

Commit 497d09b clears every net's guides before the round's global route
and stops the round when any routed net has a pin away from its guides
(``flow/guides.tcl``, which reports the 6 nets on the eco-11 database).
It also explains the stored guides that missed their pins in eco-9b.

eco-11a and eco-11b: guides cleared, wires kept
-----------------------------------------------

The first fix cleared every net's guides ahead of the round's global route
and kept the wires until after it (commit 497d09b), on route-10d (eco-11a)
and on route-11 (eco-11b). The detailed route then read 1,079 guides and
routed 13,394 um of wire, so the global router had routed only the nets
that the edits had created, and every other net stayed without guides or
wire. The round ended without a router violation or an antenna net, since
nothing was left to check, and both runs were dropped. The guide check
passed them because it skipped nets without guides.

Commit f689162 removes every wire and guide before the global route, and
the guide check now also fails on a net with two or more pins and no
guides. On the eco-11b database it reports 54,208 nets, on eco-11 the 6
nets above, and on route-11 none. The detailed route of the next round
read 484,383 guides.
