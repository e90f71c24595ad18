signoff-11: the strip tree with gate drivers, signed off
========================================================

The flow of commit 05816bc (the tree of cts-11, route-11 and the ECO round
eco-11c) ran to GDS and the hand-off views in a separate worktree with
``make finish views``. Then ``signoff run signoff/halmahera_dmc.toml
--record`` and the own checks (``make -k`` on the targets that ``make
signoff`` runs after it) ran side by side on that build, the same steps as
``make signoff SIGNOFF_ARGS=--record`` in a different order. The flow files
of commit 05816bc are those of the main line from commit dbfd4c2.

eco-11c
-------

.. code-block:: text

   eco: before the edits, extracted parasitics
   worst slack max -1.30
   tns max -15.04
   worst slack min -0.07
   eco: 204 new or resized cells, 426 nets on them
   eco: wires and guides of 54208 nets removed
   [INFO DRT-0157] Number of guides:     484383
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 154 net violations.
   [INFO GRT-0015] Inserted 289 diodes.
   [INFO ANT-0002] Found 8 net violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 0 net violations.

The round sized 30 cells and added 149 hold buffers on route-11's
extraction, removed every wire and guide, routed globally and in detail
with no violation, and needed all three antenna rounds to reach 0 nets. It
took about 2 hours on eight threads, of which the first detailed route was
about 80 minutes while another round ran beside it. The guide check found
no net routed on guides other than its own.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL halmahera_dmc (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row halmahera_dmc:antenna: remove the row
   fail pending/*: nothing fails under the pending row halmahera_dmc:clocks: remove the row

The antenna and clocks checks failed only because their pending rows had
nothing left to cover: every item under them passed. Both rows were
removed, and ``signoff run --only antenna,clocks`` on the same build then
passed antenna. With the rows removed, every failing item of this layout
stands under the slack and electrical rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10
     - signoff-11
   * - worst setup slack, func slow
     - -1.143 ns (135 endpoints, -29.3 ns)
     - -1.346 ns (216 endpoints, -56.5 ns)
   * - hold, func slow / typical / fast
     - -0.029 / -0.025 / -0.028 ns
     - +0.069 / +0.051 / +0.028 ns
   * - hold and removal in capture, every corner
     - -0.093 ns hold at slow
     - met (hold +0.069 ns, removal +0.192 ns at worst)
   * - hold and removal in shift at slow
     - -0.035 ns hold
     - -2.232 ns hold (1,612 endpoints), -1.889 ns removal (1,441)
   * - pins over the slew and capacitance limits at slow
     - 97, 107
     - 125, 111
   * - ports meeting logic with no buffer
     - 62
     - 1 (``test_clk``, left to the tree)
   * - nets over the antenna ratio
     - 3
     - 0
   * - sign-off clocks check (port register skew, clock pin slew)
     - fails (0.674 ns, 13 pins)
     - passes
   * - power on the write workload; clock share
     - 119.3 mW
     - 106.4 mW; 47.4 mW clock
   * - IR drop at that power (sign-off)
     - 0.501%
     - 0.410%
   * - cell area, wire length
     - 1,185,812 um2, 4,424,700 um
     - 1,141,813 um2, 4,264,230 um

Capture and func hold now pass at every corner, and so do both clock rows.
Three classes are open.

Shift hold and removal. The test-port budgets count from the register
nearest the mean arrival of ``test_clk``. In shift, ``test_clk`` itself
clocks only the ``clock_control.shift_phase`` registers, and every other
register runs on ``shift_clk0`` to ``shift_clk3``. The strip tree leaves
those registers on the clock mux's output, unbalanced, so the reference is
``shift_phase[0]`` at 0.372 ns while the registers the ports feed are
clocked near 3.3 ns. On signoff-10 the old tree had put it at 4.370 ns.
Every port path in shift therefore reads about 3 ns of hold or removal
miss. The fix is to give the ``shift_phase`` registers a leaf of the
balanced tree, which is a tree-stage change and was not run.

Setup and slew. The worst path has an ``a221oi_1`` (``_38477_``) driving
202 fF with 3.92 ns of slew into a ``buf_2`` and the ``slice2.entry[13]``
register. The round repaired on the extraction of route-11 and then routed
every net again, so nets whose new route is longer than the old one are not
seen by any repair. The round's extraction after its own route does not
reach the timer either (it is not written and read back), so its
"after the edits" lines are not used.

A query of the two databases with their extractions (route-11 with the
round's input SPEF, the final layout with the views' slow SPEF) shows
that the worst net is also a placement fault. ``_38477_`` sits at
(320.6, 200.3) um below the core 2 stack and its load ``place13955`` at
(327.4, 631.3) um above it, so the net goes round the column's end. It had
0.12 pF on route-11 and 0.18 pF after the round's new route, and
``place13955`` then drives 0.11 pF to (953, 641) um. ``net17386`` went from
0.67 to 0.75 pF. Setup repair in the round skips buffering, because a
buffer on a macro input net once stopped its incremental global route
(eco-9b). Now that the round routes every net from scratch that reason no
longer holds, so the next round can buffer, and then repair a second time
on its own routes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset check (RTL and final netlist)
     - 35 control outputs known in each of 64 cycles after reset, PASS
   * - scan shift, 16 chains, read from the chain description
     - 10,435 flops, no lockup latch, 795 shifts each, PASS
   * - floorplan and scan targets (placed database)
     - aspect 1.2001, chains 640 to 667 flops, PASS
   * - IR drop at 1.25 times the power
     - func 0.479% (VSS), shift 0.168% (VSS), PASS
   * - hold buffers
     - 19,808 um2, 1.73% of cell area, PASS
   * - TopMetal2 spacing, keep-out
     - PASS, PASS
   * - LEF abstract, view SDC
     - PASS, PASS
   * - Liberty views against the block
     - PASS in all seven sessions (func at three corners, shift and
       capture at slow and fast), so the pending row is removed
   * - clock skew, insertion, SRAM offset
     - FAIL, see below
   * - clock pin slew
     - not applicable, since no SDC sets a clock-path slew limit
   * - flow SDC against the sign-off modes
     - FAIL, the 12 recovery checks at the reset synchronizers that the
       flow SDC leaves out on purpose

The clock check on the final layout with the views' extraction:

.. list-table::
   :header-rows: 1

   * - Figure, slow
     - signoff-10
     - signoff-11
   * - skew within a group
     - 0.315 to 0.561 ns
     - 0.095 to 0.367 ns (core 0 0.278, core 3 0.234, register 0.095)
   * - skew over clk
     - 1.009 ns
     - 0.549 ns
   * - insertion on clk, reg_clk
     - 4.463, 3.981 ns
     - 3.183, 3.147 ns
   * - SRAM offsets
     - 0.55 to 1.32 ns
     - 0.798 to 0.905 ns, inside 0.70 to 1.00 ns

At fast the group skew is 0.047 to 0.140 ns and 0.184 ns over clk, inside
every limit. The limits missed at slow are the core 1 and core 2 groups
(0.315 and 0.367 ns against 0.30), the domain (0.549 against 0.40) and
insertion (3.183 ns against 3.0).
