Route 12: global-route estimates against the extraction, and the shift reference
================================================================================

Global route against the extraction
-----------------------------------

On route-11 the route stage's repair left -0.28 ns of setup at global route,
and the ECO round's extraction of the same database read -1.30 ns. A query of
route-11 (the route stage's database with its global-route estimates, then
with the round's nominal extraction) traced the worst endpoint, the slice 0
read buffer's ``A_MEN``, through three nets whose capacitance grew from
0.194, 0.179 and 0.159 pF to 0.244, 0.275 and 0.202 pF, so the slack went from
+0.107 to -1.304 ns.

Over every signal net the two agree on the total (438 pF extracted against
470 pF estimated) but not on long nets. Of the 1,490 nets estimated above
50 fF, 357 were extracted at more than 1.3 times their estimate, and
``net14045`` (a ``buf_1`` driving a ``nand2_1`` 615 um along the same row)
at 3.0 times (53.6 against 161.4 fF). Fitting the extracted wire capacitance
to the routed length on each layer (``scripts/layer_capacitance.tcl`` and
``scripts/fit_layer_capacitance.py``, 10,076 nets over 50 um) shows the
cause:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit estimate, fF/um
     - Fitted to the extraction, fF/um
     - Routed length on route-11, um
   * - Metal2
     - 0.169
     - 0.156
     - 529,814
   * - Metal3
     - 0.183
     - 0.153
     - 833,148
   * - Metal4
     - 0.166
     - 0.164
     - 343,153
   * - Metal5
     - 0.086
     - 0.209
     - 419,185

The global router puts long horizontal nets on Metal5, where the kit's
estimate is 2.4 times too low. Sign-off also scales the extracted
capacitance by 1.12 at slow and 0.88 at fast, which the flow did not. Since
commit e6343b3 the route stage and the ECO round estimate each layer with
the fitted value and scale every capacitance per corner as sign-off does
(``flow/corner_rc.tcl``), and the round reads its SPEF once per corner with
the scaled unit. The SPEF reader stops on a file whose capacitance unit is
not ``1 PF`` (seen on ``tests/cases/spef_capacitance_in_ff.spef``).

The shift reference
-------------------

In shift, ``test_clk`` clocks only the two ``clock_control.shift_phase``
registers, and the test-port budgets count from them. On signoff-11 they
sat on the core clock mux output at 0.372 ns while the registers that the
ports feed are clocked near 3.3 ns. Commit 210fa4c puts a ``buf_2`` chain
ahead of them in the tree stage, balanced at slow to the core groups' mean
(cts-12):

.. code-block:: text

   cts: shift phase registers at 0.361 ns, core groups at 3.066 ns
   cts: shift phase registers at 2.547 ns, core groups at 3.066 ns
   cts: shift phase registers at 2.981 ns, core groups at 3.066 ns
   cts: shift phase registers at 3.103 ns, core groups at 3.066 ns
   cts: 2 shift phase registers on 25 delay buffers at 3.103 ns, core groups at 3.066 ns

The review of the change (design review P23) found the chain 0.105 ns
early at fast, where shift input hold then read -0.08 ns on 70 endpoints
with placement estimates. Commit 870d33b trims it at fast in the ECO round
on the extracted routes.

route-12
--------

The route stage of commit e6343b3 ran on cts-12 with the fitted layer
capacitance and the corner scaling, where route-11 had used the kit's
estimates at the nominal value. Its global route had no overflow.

.. list-table::
   :header-rows: 1

   * - Figure at global route, slow
     - route-11
     - route-12
   * - worst setup slack before repair
     - -2.16 ns (TNS -163.3 ns)
     - -4.00 ns (TNS -623.8 ns)
   * - after repair
     - -0.28 ns (TNS -0.28 ns)
     - -0.10 ns (TNS -0.10 ns)
   * - hold after repair
     - +0.08 ns
     - +0.08 ns
   * - worst pins over the slew and capacitance limits after repair
     - ``place13949/A`` 2.57 ns against 2.51; an SRAM output at its
       0.06 pF limit
     - ``slice3.u_write_buffer`` ``A_ADDR[2]`` 0.70 ns against 0.60; a
       register output at 0.31 pF against 0.30

eco-12a: the new round on route-11
-----------------------------------

The ECO round of commit 210fa4c (corner capacitance, buffering allowed,
slew and capacitance margins of 15% and a setup margin of 0.15 ns) ran on
route-11 in a scratch build on seven threads, to judge the repair before
route-12 reached the round. On the corner-scaled extraction route-11 read
-2.06 ns (TNS -124.0 ns), against -1.30 ns on the nominal extraction of
eco-11c.

.. code-block:: text

   eco: before the edits, extracted parasitics
   worst slack max -2.06
   tns max -123.97
   worst slack min -0.06
   [INFO RSZ-0038] Inserted 147 buffers in 310 nets.
   [INFO RSZ-0094] Found 462 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 151 hold buffers.
   [INFO RSZ-0098] No setup violations found
   eco: 454 new or resized cells, 949 nets on them
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 148 net violations.
   [INFO ANT-0002] Found 13 net violations.
   [INFO ANT-0002] Found 0 net violations.
   eco: after the edits, extracted parasitics
   worst slack max -0.82
   tns max -25.87
   worst slack min 0.02

Repair left no setup miss on its estimates, and the round's own routes then
read -0.82 ns on the corner-scaled extraction (``slice2.entry[0]``, and
``A_DIN[60]`` of the slice 1 write buffer at -0.80 ns). The round routes
every net afresh, so nets that no repair saw take new routes. Commit
367010d therefore repairs a second time on the round's own global routes,
as the route stage does. This scratch build was not signed off.

The detailed route of route-12 ended with no violation and 32 nets over
the antenna ratio, and read -0.10 ns on its global-route estimates
(55% utilization, 2,089,098 um2 of design area).

eco-12b: the round on route-12
------------------------------

The ECO round of commit 870d33b ran on route-12. Its log was overwritten
when a later ``make`` in the same worktree started the stage again before
it was stopped (its makefile had been read before commit 870d33b added the
clock scripts to the round's inputs). The stage's outputs date from before
that and were kept, and the lines below are those the session printed while
the round ran.

.. code-block:: text

   eco: shift phase registers +0.154 ns from the core groups at slow, +0.033 ns at fast; 0 stages of 0.046 ns at fast added
   eco: before the edits, extracted parasitics
   worst slack max -0.26
   tns max -1.95
   worst slack min 0.02
   [INFO RSZ-0038] Inserted 57 buffers in 178 nets.
   [INFO RSZ-0094] Found 102 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 70 hold buffers.
   eco: 234 new or resized cells, 454 nets on them
   eco: wires and guides of 54435 nets removed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 145 net violations.
   [INFO ANT-0002] Found 12 net violations.
   eco: after the edits, extracted parasitics
   worst slack max -0.69
   tns max -4.28
   worst slack min 0.06

On the routed chain the shift phase registers were 0.033 ns later than the
core groups' mean at fast and 0.154 ns later at slow, so the trim added no
stage. The corner-scaled extraction of route-12 read -0.26 ns before the
edits, where route-11 read -2.06 ns by the same measure, so the fitted
layer capacitance brought the route stage's repair within 0.16 ns of the
extraction. The round's own routes again moved the worst slack, to
-0.69 ns (TNS -4.28 ns), on nets that its repair had not seen.

eco-12d: repair on eco-12b with only the touched nets routed again
------------------------------------------------------------------

A scratch round on the eco-12b database (scratch script, not in the flow)
repaired on that round's own corner-scaled extraction and removed the
wires and guides of only the nets it touched, keeping every other net's
wires and guides, before the global and detailed route:

.. code-block:: text

   inc: before
   worst slack max -0.69
   [INFO RSZ-0038] Inserted 20 buffers in 95 nets.
   [INFO RSZ-0094] Found 19 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 15 hold buffers.
   eco: 51 new or resized cells, 100 nets on them
   inc: after the edits, estimated
   worst slack max -0.29
   inc: 0 nets off their guides:
   [INFO DRT-0157] Number of guides:     486247
   [INFO DRT-0199]   Number of violations = 2060.
   [INFO DRT-0199]   Number of violations = 1181.
   [INFO DRT-0199]   Number of violations = 1178.
   [ERROR DRT-0206] checkConnectivity error.

The global route gave the 100 nets guides that reach their pins, and the
detailed route read every net's guides, worked over the whole block for
about 20 minutes and stopped on six nets with a pin that no route reached
(``net23059``, ``_16001_``, ``_16002_``, ``_03752_`` among them, all
driven by a new or resized cell). Why the repair left -0.29 ns on its own
estimates, against its 0.05 ns margin, was not traced. This is the way
open for the last setup misses: a repair on the round's own routes that
does not route every net afresh.

eco-12e: the same repair with an incremental global route
---------------------------------------------------------

The scratch round of eco-12d was run again with ``global_route
-start_incremental`` ahead of the repair and ``-end_incremental`` after the
touched nets' wires were removed, the order of a metal-only ECO. It stopped
in the first repair, as eco-9b had on route-9d:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The eco-12b database's guides reach every net's pins (the guide check found
none astray on the same database in eco-12d), so stale guides are not the
cause here. Why the incremental router finds no segment at a pin in a new
session was not traced.
