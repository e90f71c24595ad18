route-10: a clock tree per strip, port buffers, and the ECO round re-routed
==========================================================================

This round changes the placement and the clock tree stage of the
route-9d layout, and reroutes the ECO round from its guides. The RTL, the
floorplan and the synthesis netlist are those of route-9d.

place-10a: macro pin cones held in their channels
-------------------------------------------------

The placement of route-9 holds only the cells next to a macro pin. The
design review (P4) found that the detours had moved one cell back, so this
run held each macro input's fan-in back to its launching registers, and
each output's fan-out forward to its capturing registers, up to eight levels
and ending at any net with more than four loads.

.. code-block:: text

   place: 5635 cells held in their macro's channel (1428 on macro pin nets, the rest in their cones), 2604 moved, 0 claimed by two channels left free
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Held where they were moved to, the cells overlapped and the second global
placement diverged. With every cell legalized ahead of the second placement
the stage completed, but nets crossing a macro (the review's measure, cell
centres) rose in every class except the one next to the held cells:

.. list-table::
   :header-rows: 1

   * - Nets crossing a macro
     - place-9
     - place-10a
   * - macro pin nets
     - 2 (1.4 mm)
     - 4 (1.9 mm)
   * - one cell back from the held cells
     - 165 (66.5 mm)
     - 124 (53.1 mm)
   * - nets with a scan input (flop outputs)
     - 337 (146.7 mm)
     - 478 (195.0 mm)
   * - clock
     - 14 (2.0 mm)
     - 24 (5.4 mm)
   * - tie
     - 64 (21.7 mm)
     - 59 (18.9 mm)
   * - other
     - 189 (75.4 mm)
     - 447 (184.6 mm)
   * - round-the-end length, all nets
     - 313.7 mm
     - 458.9 mm

Placed, ``clk`` read -0.232 ns (18 endpoints) against -0.109 ns on place-9.
A held cone pulls registers whose other loads lie on the far side, so the
crossings move to their other nets. The cones were taken out again.

The review's count of scan nets crossing a stack (P5) is of flop output
nets, most of which cross for their functional loads. The scan links
themselves (the net from one flop to the next flop's scan input) cross a
macro 10 times on place-9 and 9 times on place-10a, so the scan order was
left as it is.

place-10b: the run taken on
---------------------------

The placement of this round keeps the hold of route-9 and changes three
things. A cell moved into its channel is spread over the channel's depth
and kept out of the 60 um mouths instead of being clamped to the channel
edge (review P6). Every cell is legalized before the second global
placement. Every port that switches gets a buffer after the scan chains are
stitched (sign-off's ``port_buffers`` item and the Liberty view's nine
outputs that shared nets with other ports).

.. code-block:: text

   place: 1428 cells on macro pin nets held in their channels, 653 moved, 0 facing two channels left free
   [INFO RSZ-0027] Inserted 883 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 514 sg13g2_buf_1 output buffers.
   place: 1404 of 1410 ports on a net of their own with one cell

Placed, ``clk`` read -0.077 ns (28 endpoints, -1.216 ns) against -0.109 ns
(27) on place-9. The four group clock gates no longer face two channels,
since clock gates are now left out of the hold.

cts-10 and cts-10c: a tree for each group and strip
---------------------------------------------------

The tree stage of commit 176fd51 builds a tree for each scan group and
strip. A strip is the rows between two macros of a column (nine strips).
Each group gate drives roots at the strip ends nearer the gate, through a
spine of taps and repeaters in the open space between the columns, and only
the roots' nets go to the tree builder. Functional clock gates hang on
feed roots beside the strip's register root, and get a root in each further
strip that their registers occupy. Balance delay goes ahead of each strip
root before the leaf rounds, limited by the latest roots below it. The SRAM
trunks run along the spine and then along the strip that the macro pins
face.

A scratch run on the place-9 database (clk-10) showed why the functional
gates need roots of their own. Clocked at a leaf of their strip's tree, the
gated registers came 0.8 to 1.3 ns after the group's other registers, and
balancing every root to them shifted the whole group later in each round.

.. list-table::
   :header-rows: 1

   * - Tree stage, slow corner, placement estimates
     - cts-9
     - cts-10
     - cts-10c
   * - group mean latency (ns)
     - 3.935 to 4.003
     - 3.367 to 3.464
     - 3.177 to 3.297
   * - delay buffers ahead of strip roots
     - none
     - 295
     - 250
   * - leaf delay buffers
     - 3,180
     - 3,071
     - 3,097
   * - setup after repair (ns)
     - -1.03
     - -0.91 (reset bound, see below)
     - -0.01
   * - hold after repair (ns)
     - +0.02
     - -0.12
     - +0.03

cts-10 ran on place-10b, whose SDC had lost the ``-setup`` false path from
the resets. The flow SDC then bounded the reset to the synchronizers by one
period with the tester's 4.0 ns input delay counted in, a path no sign-off
mode times (-0.91 ns), and hold repair left a removal miss at
``core_reset.sync_first`` (-0.12 ns). The false path was put back
(design review P12).

A design review of cts-10 (doc/design_review.rst, P10 to P19) found that
the nets kept from the tree builder broke the fanout limit (feed roots of
9 to 20 gates, typed as signal nets so that the fanout split missed them)
and the clock slew limit (a spine of about 1.3 mm without repeaters,
0.706 ns at a tap input), and that the tree builder moved every root from
its strip end to the centre of its loads. cts-10c marks the gate outputs as
clock nets, puts repeaters on the spine every 400 um, and holds the roots
and taps in place while the tree builder runs. On placement estimates the
review found no clock net except nine gate outputs crossing a macro (against
118 on cts-9), group skew of 0.083 to 0.256 ns in every mode and corner,
and SRAM offsets of 0.855 to 0.949 ns at slow and 0.407 to 0.564 ns at
fast, inside both windows.

Global route of place-10c
-------------------------

The placement under cts-10c (place-10c: the spreading over the whole
channel, port buffers, the false path back) was routed globally alone, with
the route stage's layer settings and four threads. It needed all 50 extra
iterations and 14 minutes, and ended with overflow, where route-9d's global
route needed 13 iterations and 3 minutes and ended with none:

.. code-block:: text

   Metal2          441859        153813           34.81%             0 /  1 /  4
   Metal3          635373        249939           39.34%             1 /  0 / 10
   Metal4          650426         72927           11.21%             0 /  1 /  2
   Metal5          773547        129202           16.70%             1 /  0 / 14
   Total          2501205        605881           24.22%             2 /  2 / 30
   [WARNING GRT-0115] Global routing finished with congestion.

The overflow lies in the core 0 stack's channel, at x 216 to 273 um and
784 to 835 um, y 1605 to 1685 um, just inside the mouths, on the core 0
front's write data and the read buffer's arrived data. The route stage
stops on any overflow, so the tree of cts-10c could not be taken to a
detailed route. Its clock measurement on global routes (the clock check's
``--global-route`` option, func at slow and fast) had not ended after an
hour. The strip tree, the spreading and the port buffers were taken out
again (commit f945b53), and the round's sign-off was made on route-9d with
the new ECO round.

eco-10: edits, and every wire routed again from the guides
----------------------------------------------------------

eco-9b had shown that repair on the extracted route-9d database works, and
that the incremental detailed route then stops in pin access (DRT-1231) on
pins that repair had not touched. The sign-off tool's help on closing
(section on ASAP7 at 20,000 cells and more) describes the same stop after
an ECO and two ways past it: destroy the wires of the nets that it names
and route again, or destroy every wire and keep the guides. The round now does the second (commit 04690ca). After the edits
and legalization, every net is routed globally, every signal and clock
wire is destroyed, and the detailed route starts from the new guides.

The first run (eco-10a) also put diodes on the new guides ahead of the
detailed route, as the route stage does. It inserted 749 diodes, and the
incremental global route inside the antenna repair was still in maze
routing after 45 minutes, on one thread, so it was stopped and that step
left out. The second run (eco-10) routed.

.. code-block:: text

   eco: before the edits, extracted parasitics
   worst slack max -1.40
   worst slack min -0.14
   [INFO RSZ-0032] Inserted 144 hold buffers.
   eco: 209 new or resized cells, 431 nets on them
   eco: wires of 55738 nets destroyed, guides kept
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 3 net violations.

The detailed route took 57 minutes on eight threads and ended with no
violation. The antenna loop after it ran once, as its bound allowed: the
log of the round shows 34 nets found after the detailed route, 42 diodes
inserted and a second detailed route of 10 minutes, after which 3 nets
stood (the ``ANT-0002`` line above is the last check's). An earlier
reading of this log took the loop for not run; the bound is now three
rounds (commit f127587). Read back in a new session, the database written
right after the first detailed route gives 34 nets, as the log does. The
round's own extraction after the route, in the same session, read setup
+0.84 ns and hold -0.74 ns, far from sign-off's figures below, so these lines are
not used.

signoff-10
----------

``make signoff SIGNOFF_ARGS=--record`` ran on commit 04690ca in a separate
worktree, whose build holds route-9d's place, tree and route stages and the
eco-10 round (runs/signoff-10.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9
     - signoff-10
   * - worst setup slack, func slow
     - -2.112 ns (318 endpoints, -94.0 ns)
     - -1.143 ns (135 endpoints, -29.3 ns)
   * - worst hold slack, func slow / typical / fast
     - -0.137 / -0.064 / -0.029 ns
     - -0.029 / -0.025 / -0.028 ns
   * - hold in shift, in capture at slow
     - -0.033 ns, -0.137 ns
     - -0.035 ns, -0.093 ns
   * - pins over the slew and capacitance limits at slow
     - 123, 111
     - 97, 107
   * - nets over the antenna ratio
     - 33
     - 3
   * - routing, DRC, LVS
     - pass
     - pass

cts-10d: the strip tree on the route-9d placement, judged at global route
-------------------------------------------------------------------------

The placement of route-9d (cells clamped into their channels) with a buffer
on every port (place-10d) and the tree stage of cts-10c were run again, and
the tree was routed globally in a session of its own with the route stage's
layer settings (``scripts/clock_at_global_route.tcl``, six threads).

.. code-block:: text

   cts: register trees balanced to 3.263 ns at the slow corner
   cts: after repair
   worst slack max -0.03
   worst slack min 0.03
   Total          2501205        608706           24.34%             0 /  0 /  0
   global route 105 s

Global routing needed 12 extra iterations and ended with no overflow. The
leaves now route as they were estimated:

.. list-table::
   :header-rows: 1

   * - Group, slow
     - Placement estimate (ns)
     - Global routes (ns)
     - Global routes, clk-9 (ns)
   * - register
     - 3.205 to 3.315
     - 3.324 to 3.433
     - 4.103 to 4.144
   * - core 0
     - 3.137 to 3.300
     - 3.209 to 3.489
     - 3.840 to 4.147
   * - core 1
     - 3.179 to 3.372
     - 3.251 to 3.583
     - 3.857 to 4.452
   * - core 2
     - 3.203 to 3.340
     - 3.221 to 3.587
     - 3.581 to 4.298
   * - core 3
     - 3.147 to 3.319
     - 3.172 to 3.432
     - 4.224 to 5.422

The figures are leaf-net means. The spread within a group is 0.11 to
0.37 ns, against up to 1.2 ns on cts-9, and over ``clk`` 0.42 ns, with the
latest leaf at 3.59 ns. Setup on the global routes before repair read
-2.47 ns (route-9d: -2.05 ns) and hold -0.00 ns (route-9d: -0.67 ns). The
tree stage of this run is the flow's from commit b18dc3e on. Its route
stage was started at the end of the round and is not part of any figure
here, so the design has not been signed off with this tree.

route-10d: the route stage of the strip tree
--------------------------------------------

The route stage of commit b18dc3e ran on cts-10d at the end of the round.
Its global route ended with no overflow in 2 minutes 46 seconds, and its
repair on the global routes left one setup miss:

.. code-block:: text

   route: timing at global route
   worst slack max -1.97
   tns max -160.01
   worst slack min -0.03
   route: timing at global route after repair
   worst slack max -0.29
   tns max -0.29
   worst slack min 0.04

The miss is the SEC-DED syndrome path into
``datapath.ecc_corrected_toggle`` (-0.29 ns), and one SRAM data pin is over
the slew limit (``slice2.u_read_buffer`` ``A_DIN[60]``, 0.63 ns against
0.38). route-9d read -0.69 ns and -39.0 ns at the same point with hold at
-0.14 ns. The detailed route then converged in the same number of
iterations as route-9d's (30,188, 8,786 and down to 0 violations):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 49 net violations.
   route: timing after detailed route, global-route parasitics
   worst slack max -0.28
   worst slack min 0.04
   Design area 2093927 um^2 55% utilization.

49 nets break the antenna ratio after the detailed route (route-9d: 33).
The ECO round and the sign-off of this layout are for the next round.
