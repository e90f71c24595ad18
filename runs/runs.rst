Runs
====

Each row is one run of the flow or of the sign-off command on the commit
named. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty, on placement parasitics and ideal clocks
unless the stage says otherwise. A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells / area
   * - synth-16
     - de437ee
     - synthesis, ``OUTSTANDING`` 16
     - 
     - 
     - 
     - 
     - 
     - 42,318 cells
   * - place-16
     - RTL 3055ab4, flow scripts before 8a1729d
     - detailed placement
     - 
     - 
     - 
     - 
     - 
     - 42,318 cells; chains 749 to 1,049 flops
   * - groute-16
     - RTL 3055ab4, flow scripts before 8a1729d
     - global route of place-16
     - 
     - 
     - 
     - 472, then 67 with channel-mouth blockages
     - 
     - 
   * - synth-8
     - 6bd84fb
     - synthesis, ``OUTSTANDING`` 8
     - 
     - 
     - 
     - 
     - 
     - 34,971 cells
   * - place-8
     - 8a1729d
     - detailed placement
     - -0.888
     - -75.39
     - 
     - 0 (global route of the same netlist and floorplan)
     - 
     - 41,335 placed instances, 932,680 um2 cells, 947,401 um2 macros,
       51.8% utilization, die 2163.84 x 1803.06 um
   * - function-8
     - 6bd84fb
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass; mutants 27/30 and 19/20; lines 99.8%,
       branches 99.8%
   * - ir-place-16
     - scripts 94fe7b8, database of place-16
     - ``make ir`` on place-16's database
     - 
     - 
     - 
     - 
     - 
     - worst drop at 1.25 times: 0.456% (write stream, VSS), 0.395%
       (shift, VSS)
   * - place-8r
     - f666bdf
     - detailed placement with a short setup repair
     - +0.036 (clk), +1.750 (reg_clk), +1.805 (test_clk)
     - 0
     - 
     - 
     - 
     - 34,971 cells synthesized, 1,292 shared tie cells added; chains
       640 to 667 flops
   * - cts-dev
     - scripts of f666bdf on a working copy, placed database of that copy
     - clock tree with setup and hold repair; global route started
     - reset-port path -3.60 (max delay), clk met
     - 
     - +0.03 (SRAM A_DIN)
     - global route still iterating when the session ended
     - 
     - SRAM clock offset 0.87 to 0.93 ns at slow
   * - cts-8
     - 1517f5f
     - clock tree with setup and hold repair, on the frozen netlist
     - -0.94 (group gate enable, shift only; every other endpoint met)
     - -0.94
     - +0.02
     - 
     - 
     - 54% utilization in the stage's report; 1,421 hold cells (2.05%
       of cell area); insertion 4.27 ns at slow
   * - groute-8a to 8f
     - working copies after b8785d7
     - global route of the cts-8 database with capped iterations
     - 
     - 
     - 
     - 1,504, 102, 17 and 0 (runs/groute-8.rst)
     - 
     - 
   * - route-8
     - 1517f5f
     - detailed route of cts-8; sign-off trial on it (signoff-8t)
     - -3.870 (sign-off, func slow)
     - -264.2
     - -0.465 (shift), -0.255 (func)
     - 0
     - 0 router markers; 33 antenna nets; DRC with extra rules and LVS
       clean in the trial
     - 53,428 cells, 1,149,194 um2, 54.9%
   * - route-8b
     - 3980a2d
     - detailed route with repair on the global routes
     - -0.03 at global route; -1.432 (sign-off, func slow)
     - -33.8 (sign-off)
     - +0.03 at global route; -0.079 (sign-off, func slow)
     - 0
     - 0 router markers; 21 antenna nets
     - 
   * - signoff-8
     - bd260fd
     - ``make signoff`` on route-8b, full ``signoff run`` and own checks
     - -1.432 (func slow)
     - -33.8
     - -0.190 (shift), -0.079 (func), removal -0.456
     - 0
     - routing 8,341 Min_Area markers and DRC 6 M2.b from the ECO round's
       write after extraction; LVS clean
     - 54,751 cells, 1,171,458 um2, 55.5%; 118.1 mW; IR 0.547%
   * - signoff-8b
     - working tree after bd260fd with the ECO fix
     - ``signoff run --only routing,antenna,drc,lvs`` on route-8b passed on
       by the fixed ECO round
     - 
     - 
     - 
     - 0
     - routing, DRC (main rules) and LVS pass; 21 antenna nets
     - 
   * - ci-bd260fd
     - bd260fd
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in about 16 minutes
   * - clock-8c
     - cd3312c
     - clock check, without antenna diodes as sinks, on the signoff-8
       layout and SPEF
     - 
     - 
     - 
     - 
     - 
     - skew at slow 0.254 to 0.618 ns per group, 0.881 ns over ``clk``
   * - place-9
     - cd3312c
     - placement with the macro pin cells held in their channels
     - -0.109 (``clk``, 27 endpoints)
     - -1.4
     - 
     - 
     - 
     - 1,428 cells held, 631 moved
   * - cts-9
     - cd3312c
     - clock tree of place-9 and repair
     - -1.03 (core 2 group gate enable, shift-only path)
     - -1.5
     - +0.02
     - 
     - 
     - 57% utilization in the stage's report; insertion 3.94 ns at slow
   * - route-9a
     - cd3312c
     - global route of cts-9 and clock balance on it, stopped
     - -2.05 at global route, before repair
     - -489.4
     - -0.67
     - 0
     - 
     - 6,850 leaf delay buffers; group latencies 5.0 to 6.7 ns
   * - route-9b
     - 822b3c6
     - clock tree with the strip moves and repair, stopped
     - -3.29 (placement estimates)
     - -683.6
     - -0.48
     - 
     - 
     - insertion 6.5 ns at slow
   * - route-9c
     - e3f04ce
     - global route of cts-9 and repair on it, stopped before hold repair
     - -0.655 at global route after setup repair
     - -56.7
     - -0.67 before hold repair
     - 0
     - 
     - 
   * - clk-9
     - cd3312c
     - clock leaves of cts-9 on placement estimates and on global routes
     - 
     - 
     - 
     - 
     - 
     - core 3 leaves 3.853 to 4.006 ns estimated, 4.224 to 5.422 ns on the
       global routes
   * - function-9
     - working tree after a862c81
     - ``signoff run --only lock,design,bench,coverage,mutants`` with the
       reset tests
     - 
     - 
     - 
     - 
     - 
     - 5 of 5 checks pass; ``make bench-misses`` fails on
       ``reset_direct_command`` as listed
   * - route-9d
     - e3f04ce
     - global route of cts-9, repair on it, detailed route
     - -0.69 at global route after repair
     - -39.0
     - -0.14 at global route
     - 0
     - 0 router markers; 33 antenna nets
     - 56% utilization in the stage's report
   * - signoff-9
     - 84b8e57
     - ``make signoff SIGNOFF_ARGS=--record`` on route-9d, full ``signoff
       run`` and own checks
     - -2.112 (func slow)
     - -94.0
     - -0.137 (func slow), -0.033 (shift), removal met
     - 0
     - routing, DRC and LVS clean; 33 antenna nets
     - 1,182,970 um2; 119.3 mW; IR 0.500%
   * - eco-9b
     - a5e5b82 to 3dbc5de and working copies
     - the ECO round with edits on route-9d
     - -1.40 before, -0.215 estimated after sizing
     - 
     - -0.14 before, +0.081 after hold repair (estimated)
     - 0
     - stopped in the global router (GRT-0703), then in the detailed
       router (DRT-1231)
     - 209 new or resized cells
   * - ci-region
     - 3dbc5de
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 15 minutes 36 seconds
   * - pins-snap8, ir-snap8, insertion-snap8
     - working tree after cd3312c
     - pin table, IR maps and clock insertion for the integration notes,
       on the final database of signoff-8 (route-8b)
     - 
     - 
     - 
     - 
     - 
     - IR 0.635% (func, VSS) at 1.25 times; ``clk`` insertion 4.152 ns mean
       at slow
   * - ci-2db1ae7
     - 2db1ae7
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 15 minutes 3 seconds
   * - place-10a
     - working copy after 60ac897
     - placement holding each macro pin's cone; stopped in the second
       placement (GPL-0305), then completed with legalization first
     - -0.232 (``clk``)
     - -0.790
     - 
     - 
     - 
     - 5,635 cells held; round-the-end length 458.9 mm (place-9 313.7)
   * - place-10b
     - working copy after 60ac897 (flow SDC without the reset false path)
     - placement with spreading behind the mouths and port buffers
     - -0.077 (``clk``)
     - -1.216
     - 
     - 
     - 
     - 1,404 of 1,410 ports buffered
   * - clk-10
     - working copies after 60ac897
     - scratch tree-stage runs of the strip tree on place-9's database
     - 
     - 
     - 
     - 
     - 
     - gated registers 0.8 to 1.3 ns after the rest when clocked at a leaf
   * - cts-10
     - working copy after 60ac897
     - strip tree on place-10b
     - -0.91 (reset bound of the flow SDC), -0.01 (``clk``)
     - -1.84
     - -0.12 (reset removal)
     - 
     - 
     - groups 3.367 to 3.464 ns at slow
   * - place-10c, cts-10c
     - 176fd51
     - placement spread over the whole channel, strip tree with spine
       repeaters; global route of the placement alone
     - -0.137 placed; -0.01 after the tree
     - -0.830 placed; -0.01 after the tree
     - +0.03 after the tree
     - 30 (core 0 channel), 14 minutes
     - 
     - groups 3.177 to 3.297 ns at slow; clock check on global routes
       timed out after 3,600 s
   * - eco-10a
     - working copy after 60ac897
     - ECO round with edits on route-9d, every wire destroyed, diodes on
       the new guides; stopped in the antenna repair's global route after
       45 minutes
     - -1.40 before
     - 
     - -0.14 before
     - 0
     - 
     - 749 diodes
   * - eco-10
     - 04690ca
     - ECO round with edits on route-9d, every wire destroyed, detailed
       route from the new guides
     - -1.40 before, -0.215 estimated after sizing
     - 
     - -0.14 before, +0.081 after hold repair (estimated)
     - 0
     - 0 router violations after 57 minutes; 3 antenna nets
     - 209 new or resized cells
   * - signoff-10
     - 04690ca
     - ``make signoff SIGNOFF_ARGS=--record`` on route-9d and eco-10, full
       ``signoff run`` and own checks
     - -1.143 (func slow)
     - -29.3
     - -0.029 (func slow), -0.035 (shift), -0.093 (capture)
     - 0
     - routing, DRC and LVS clean; 3 antenna nets
     - 1,185,812 um2; 119.3 mW; IR 0.501%
   * - place-10d, cts-10d
     - working copy equal to b18dc3e
     - placement of route-9d with port buffers, strip tree, global route
       of the tree in a session of its own
     - -0.085 placed; -0.03 after the tree; -2.47 on global routes
     - -1.152 placed; -0.05 after the tree
     - +0.03 after the tree; -0.00 on global routes
     - 0 (12 extra iterations, 105 s)
     - 
     - leaves 3.172 to 3.587 ns at slow on global routes
   * - route-10d
     - b18dc3e
     - route stage of cts-10d: global route, repair, detailed route
     - -0.29 at global route after repair; -0.28 after the detailed route
       (global-route parasitics)
     - -0.29
     - +0.04
     - 0
     - 0 router violations; 49 antenna nets
     - 55% utilization in the stage's report
   * - ci-7e1df5b
     - 7e1df5b
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 15 minutes 30 seconds
   * - ci-3fdbce9
     - 3fdbce9
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 14 minutes 1 second
   * - clk-11
     - b18dc3e
     - clock check on route-10d with the ECO round's nominal extraction
       standing in for both corners
     - 
     - 
     - 
     - 
     - 
     - insertion 3.480 ns; group skew 0.397 to 0.505 ns; 0.572 ns over clk
       (slow)
   * - eco-11
     - f127587
     - ECO round on route-10d, stopped in the first antenna round
     - -1.70 before the edits (extracted), +0.060 after sizing (estimated)
     - -90.67 before
     - -0.09 before, +0.080 after hold repair (estimated)
     - 0
     - 3 router violations (Metal5 shorts to the macro straps on net17336,
       routed on another net's guides); 51 antenna nets
     - 365 new or resized cells
   * - cts-11
     - 60b9fe9
     - tree stage with a driver beside every multi-strip functional gate,
       global route of the tree in a session of its own
     - -0.02 after the tree; -2.05 on global routes
     - -0.04 after the tree
     - +0.02 after the tree; +0.05 on global routes
     - 0 (147 s)
     - 
     - leaves 2.909 to 3.342 ns at slow on global routes
   * - route-11
     - 60b9fe9
     - route stage of cts-11
     - -0.28 at global route after repair; -0.28 after the detailed route
       (global-route parasitics)
     - -0.28
     - +0.06
     - 0
     - 0 router violations; 40 antenna nets
     - 55% utilization in the stage's report
   * - eco-11a, eco-11b
     - 497d09b
     - ECO round on route-10d and on route-11 with the guides cleared and
       the wires kept, dropped
     - 
     - 
     - 
     - 
     - 13,394 um of wire from 1,079 guides; nothing else routed
     - 
   * - ci-4673519
     - 4673519
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 14 minutes 28 seconds
   * - eco-11c
     - 05816bc
     - ECO round on route-11, every wire and guide removed before the
       global route
     - -1.30 before the edits (extracted)
     - -15.04 before
     - -0.07 before
     - 
     - 0 router violations; antenna 154, 8, 1 and 0 nets over three rounds
     - 204 new or resized cells, 149 hold buffers
   * - signoff-11
     - 05816bc (flow equal to dbfd4c2)
     - ``make finish views``, then ``signoff run --record`` and the own
       checks side by side, on route-11 and eco-11c
     - -1.346 (func slow)
     - -56.5
     - met in func and capture at every corner; shift -2.232 (port budgets
       from an unbalanced reference)
     - 0
     - routing, DRC and LVS clean; 0 antenna nets
     - 1,141,813 um2; 106.4 mW; IR 0.410%
   * - ci-e13e3b3
     - e13e3b3
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 14 minutes 29 seconds
   * - cts-12
     - 210fa4c
     - clock tree with the shift phase registers on a 25-stage ``buf_2``
       chain, on place-10d
     - -0.02 after repair
     - -0.04
     - +0.02
     - 
     - 
     - 2,061,606 um2 design area
   * - route-12
     - e6343b3
     - route stage with each layer's capacitance fitted to the extraction
       and scaled per corner
     - -0.10 at global route after repair (-4.00 before)
     - -0.10
     - +0.08
     - 0
     - 0 router violations; 32 antenna nets
     - 2,089,098 um2 design area
   * - eco-12a
     - 210fa4c (scratch build, seven threads)
     - ECO round on route-11 with corner capacitance and buffering
     - -0.82 after the round's route (-2.06 before, extracted)
     - -25.87
     - +0.02
     - 
     - 0 router violations; antenna 148, 13 and 0 nets
     - 454 new or resized cells; not signed off
   * - eco-12b
     - 870d33b
     - ECO round on route-12, shift phase chain trimmed at fast (no stage
       needed)
     - -0.69 after the round's route (-0.26 before, extracted)
     - -4.28
     - +0.06
     - 
     - 0 router violations; antenna 145 and 12 nets in the first two
       rounds (the rest of the log was lost), 0 in sign-off
     - 234 new or resized cells
   * - eco-12c
     - 367010d
     - ECO round on route-12 with a second repair on its own global
       routes; stopped in the detailed route
     - -0.74 on its global routes after the second repair (-0.91 before)
     - -1.12
     - +0.08
     - 
     - 
     - not finished
   * - eco-12d
     - 870d33b (scratch script on eco-12b)
     - repair on eco-12b's extraction, only the 100 touched nets routed
       again; stopped in the detailed route (DRT-0206 on six nets)
     - -0.29 estimated after the edits (-0.69 before, extracted)
     - -1.29
     - +0.04
     - 
     - 
     - 51 new or resized cells; not finished
   * - eco-12e
     - 870d33b (scratch script on eco-12b)
     - as eco-12d with an incremental global route around the repair;
       stopped in the first repair (GRT-0703)
     - 
     - 
     - 
     - 
     - 
     - not finished
   * - signoff-12
     - 870d33b (flow equal to main from 2c8cac3)
     - ``make finish views``, then ``signoff run --record`` and the own
       checks side by side, on route-12 and eco-12b
     - -0.690 (func slow)
     - -3.03
     - met in every mode and corner (+0.061 at worst, fast)
     - 0
     - routing, DRC and LVS clean; 0 antenna nets
     - 1,146,109 um2; 106.5 mW; IR 0.412%
   * - ci-cb00233
     - cb00233
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass
   * - ci-fd7cb68
     - fd7cb68
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass
   * - eco-13
     - a928cd8
     - ECO round on route-12: global route first, repair with changed nets
       on their global routes, every other net back on the route stage's
       guides
     - -0.35 after the round's route (+0.09 on repair's view, -0.26
       before)
     - -1.90
     - +0.06
     - 
     - 0 router violations; antenna 47, 3 and 0 nets
     - 294 new or resized cells; 669 nets on new global routes
   * - signoff-13
     - a928cd8
     - ``make finish views``, then ``signoff run --record`` and the own
       checks, on route-12 and eco-13
     - -0.348 (func slow)
     - -1.90
     - met in every mode and corner (+0.060 at worst, fast)
     - 0
     - routing, DRC and LVS clean; 0 antenna nets
     - 1,146,403 um2; 106.6 mW; IR 0.410%
   * - eco-13b
     - a928cd8 with a second round (scratch change)
     - the round again on eco-13's database and extraction
     - -0.36 after the round's route (-0.28 on repair's view, -0.35
       before)
     - -1.56
     - +0.08
     - 
     - 0 router violations; antenna 14, 1 and 0 nets
     - 115 new or resized cells; not signed off
   * - ci-f9647f9
     - f9647f9
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass
   * - ci-ddfbf08
     - ddfbf08
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass
   * - pins-snap13, insertion-snap13
     - ddfbf08
     - ``scripts/pin_table.py`` and ``scripts/clock_insertion.tcl`` on the
       final database of signoff-13 (``doc/integration.rst``)
     - 
     - 
     - 
     - 
     - 
     - pin tables unchanged; ``clk`` insertion 2.901 ns mean at slow
   * - ci-6ec06ae
     - 6ec06ae
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass
   * - eco-14a
     - b2d6d16
     - ECO round with the slow-stage, SRAM pin and ``test_clk`` port
       buffers, the port buffer ahead of any repair
     - -0.26 before the edits
     - -1.95
     - +0.02
     - 
     - 
     - stopped with signal 8 in ``insert_buffer`` (legalizer), nothing
       written
   * - ci-8462e08
     - 8462e08
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass
   * - eco-14
     - d6b03e8
     - ECO round on route-12 with buffers beside 13 slow stages, at 43 SRAM
       pins and one register output, and at the ``test_clk`` port
     - +0.02 after the round's route (+0.20 on repair's view, -0.26
       before)
     - 0.00
     - +0.07
     - 
     - 0 router violations; antenna 37, 3 and 0 nets
     - 352 new or resized cells; 782 nets on new global routes
   * - signoff-14
     - d6b03e8
     - ``make finish views``, then ``signoff run --record`` and the own
       checks, on route-12 and eco-14
     - +0.019 (func slow)
     - 0.00
     - met in every mode and corner (+0.059 at worst, capture fast)
     - 0
     - routing, DRC and LVS clean; 0 antenna nets; 3 slew and 2
       capacitance misses at slow
     - 1,147,176 um2; 106.6 mW; IR 0.411%
   * - pins-snap14, insertion-snap14
     - d6b03e8
     - ``scripts/pin_table.py`` and ``scripts/clock_insertion.tcl`` on the
       final database of signoff-14 (``doc/integration.rst``)
     - 
     - 
     - 
     - 
     - 
     - pin tables unchanged; ``clk`` insertion 2.903 ns mean at slow,
       ``test_clk`` 3.054 ns
   * - check14
     - d6b03e8 with the pending rows of the next commit
     - ``signoff run --only slack,electrical`` on the build of signoff-14
     - +0.019 (func slow)
     - 
     - 
     - 
     - 
     - slack PASS (63 of 63 items), electrical open
   * - ci-4fca338
     - 4fca338
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass
   * - eco2-15
     - 2b5d77f (second round), on eco-14
     - second ECO round on the database and extraction of eco-14
     - +0.12 after the round's route (+0.09 on repair's view, +0.02
       before)
     - 0.00
     - +0.08
     - 
     - 0 router violations; antenna 15 and 0 nets
     - 35 new or resized cells; 68 nets on new global routes
   * - signoff-15
     - e12d411
     - ``make finish views`` on eco2-15, then ``signoff run --record`` and
       the own checks
     - +0.123 (func slow)
     - 0.00
     - met in every mode and corner (+0.063 at worst, capture fast)
     - 0
     - routing, DRC and LVS clean; 0 antenna nets; 1 capacitance miss at
       slow (64.99 fF against 64)
     - 1,147,945 um2; 106.6 mW; IR 0.410%
   * - ci-b1c898d
     - b1c898d
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass
   * - eco2-16
     - 0f75b4d (second round), on eco-14
     - second ECO round on the database and extraction of eco-14, SRAM
       outputs buffered from 70% of their limit
     - +0.14 after the round's route (+0.09 on repair's view, +0.02
       before)
     - 0.00
     - +0.07
     - 
     - 0 router violations; antenna 24, 2 and 0 nets
     - 76 new or resized cells; 150 nets on new global routes; 49 SRAM
       pin buffers
   * - signoff-16a
     - 0f75b4d with the pending rows of signoff-15
     - ``make finish views`` on eco2-16, then ``signoff run --record``
     - +0.142 (func slow)
     - 0.00
     - met in every mode and corner
     - 0
     - SIGNOFF FAIL only because the electrical row of the pending list
       had nothing left to fail
     - 1,148,600 um2
   * - signoff-16
     - 0f75b4d with the electrical row taken out of the pending list, as
       the next commit does
     - ``signoff run --record`` on the same build, then the own checks
     - +0.142 (func slow)
     - 0.00
     - met in every mode and corner (+0.058 at worst, capture fast)
     - 0
     - SIGNOFF PASS, 29 checks; routing, DRC, LVS and antenna clean;
       no slew, capacitance or fanout miss
     - 1,148,600 um2; 106.6 mW; IR 0.410%
   * - ci-dcde1da
     - dcde1da
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass
   * - cts-16
     - b1c898d with the trial change, which is not in the flow
     - tree stage balanced on a 0.5 ohm/um clock wire (runs/cts-16.rst)
     - -0.02
     - -0.04
     - +0.02
     - 
     - 
     - balance target 2.662 ns (3.048 before); 739 hold buffers
   * - route-16
     - the same trial
     - global and detailed route, then extraction and the own clock check
     - +0.03 on its own extraction (-0.46 on global routes)
     - 
     - -0.01 at fast on its own extraction
     - 
     - 0 router violations
     - own clock check PASS (0.330 ns over ``clk``, 2.856 ns insertion);
       one clock pin at 0.154 ns slew at typical
   * - cts-16b
     - the first trial with the review's findings answered, not in the flow
     - tree stage, feed roots split on the gates' final positions
       (runs/cts-16.rst)
     - -0.03
     - -0.07
     - +0.02
     - 
     - 
     - balance target 2.566 ns; 741 hold buffers
   * - route-16b
     - the same trial
     - global and detailed route, then extraction and the own clock check
     - +0.15 on its own extraction (-0.17 on global routes)
     - 
     - +0.04 at fast on its own extraction
     - 
     - 0 router violations
     - own clock check PASS (0.329 ns over ``clk``, 2.782 ns insertion);
       9 clock pins over 0.150 ns slew at typical, worst 0.203 ns
   * - ci-e58e774
     - e58e774
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 13 minutes 59 seconds
   * - checks-16s
     - 2bcf651
     - own clock check on the signoff-16 final layout, each corner's SPEF
       read with sign-off's capacitance scale
     - 
     - 
     - 
     - 
     - 
     - FAIL: at slow 0.097 to 0.341 ns within a group (core 1 0.341, core 2
       0.322), 0.530 ns over ``clk``, insertion 3.244 ns on ``clk`` and
       3.191 ns on ``reg_clk``; SRAM offsets 0.795 to 0.948 ns
   * - cts-17
     - 98c7161, the third clock trial (runs/cts-17.rst)
     - tree stage on the placement of signoff-16
     - -0.01
     - -0.02
     - +0.03
     - 
     - 
     - balance target 2.695 ns; 902 hold buffers; SRAM offsets 0.775 to
       0.868 ns
   * - route-17
     - the same trial
     - global and detailed route, then extraction and the own clock check of
       2bcf651
     - -0.26 at slow on its own extraction with sign-off's capacitance
       (-0.14 on global routes)
     - -1.99
     - +0.05 at fast on its own extraction
     - 
     - 0 router violations, 38 antenna nets
     - own clock check PASS (0.227 ns worst group, 0.240 ns over ``clk``,
       2.849 ns insertion, SRAM 0.773 to 0.889 ns); worst clock pin slew
       0.132 ns at typical
   * - sdc-17
     - the flow SDC of this change and of e58e774
     - ``make check-sdc-modes`` on the placed and final databases of
       signoff-16
     - 
     - 
     - 
     - 
     - 
     - placed: PASS (12 recovery lines with the earlier flow SDC); final:
       FAIL with 3,181 shift hold lines at fast under either flow SDC
   * - eco-17a
     - 98c7161 with 2bcf651, the third clock trial
     - first ECO round on route-17
     - 
     - 
     - 
     - 
     - 
     - stopped in legalization (DPL-0033): the shift phase stage that the
       round added was held in place and overlapped the phase register it
       drives; fixed in a848be4
   * - function-17
     - b6477e1, the direct command change in its first form
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - 5 of 5 pass: bench 17 of 17, 100% lines and branches, mutants 90%
       and 95% (the four survivors of function-8)
   * - function-17b
     - f673e2d, with the refusal flag and the start-race test
     - ``signoff run --only lock,design,bench,coverage,mutants``, then
       ``make bench-misses``
     - 
     - 
     - 
     - 
     - 
     - 5 of 5 pass: bench 17 of 17, 100% lines and branches, mutants 90%
       and 95% (the same four survivors); ``direct_without_cke`` fails in
       ``make bench-misses``
   * - synth-17f
     - 97f369e
     - synthesis, ``OUTSTANDING`` 8
     - 
     - 
     - 
     - 
     - 
     - 35,066 cells, 10,449 flops
   * - place-17f
     - 97f369e, flow SDC of 176d014, tree stage of a848be4
     - detailed placement
     - -0.09 (placement estimates)
     - -15.9
     - 
     - 
     - 
     - grant path 6.040 ns after clock-to-output (6.111 ns on the placement
       of signoff-16)
   * - eco-17b
     - a848be4, the third clock trial
     - first ECO round on route-17
     - +0.10 at slow on its own extraction with sign-off's capacitance
     - 0.00
     - +0.06 at fast
     - 
     - 0 router violations, 0 antenna nets
     - own clock check PASS (0.229 ns worst group, 0.243 ns over ``clk``,
       2.841 ns insertion, SRAM 0.767 to 0.888 ns); worst clock pin slew
       0.133 ns at typical; 278 new or resized cells
   * - ci-4980bf6
     - 4980bf6
     - ``.ci/run`` on a clean clone with an empty HOME, beside the flow's
       runs
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in about 46 minutes
   * - sdc-17f
     - 97f369e
     - ``make check-sdc-modes`` on place-17f
     - 
     - 
     - 
     - 
     - 
     - PASS: 25,009, 24,008 and 25,009 endpoints with a setup or recovery
       check in func, shift and capture
   * - outstanding-17f
     - f673e2d
     - ``make bench-outstanding``
     - 
     - 
     - 
     - 
     - 
     - 4.0 cycles per burst, writes and reads, at ``OUTSTANDING`` 8 and 24
   * - cts-17f
     - 97f369e, the full run from synthesis
     - tree stage on place-17f
     - -0.25
     - -3.49
     - +0.03
     - 
     - 
     - balance target 2.635 ns; 891 hold buffers; SRAM offsets 0.776 to
       0.849 ns
   * - route-17f
     - the same run
     - global and detailed route, then extraction and the own clock check
     - -1.90 at slow on its own extraction with sign-off's capacitance
       (-1.98 on global routes, -4.81 before repair)
     - -6.36
     - +0.04 at fast on its own extraction
     - 
     - 0 router violations, 29 antenna nets
     - own clock check PASS (0.255 ns worst group, 0.363 ns over ``clk``,
       2.855 ns insertion, SRAM 0.785 to 0.859 ns); worst clock pin slew
       0.134 ns at typical; the worst path ends at ``slice2.u_write_buffer``
       ``A_DIN[34]``, behind an ``a22oi_1`` driving 0.405 pF with a 5.18 ns
       slew; the ECO rounds were not run
   * - ci-032dff2
     - 032dff2
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 984 s
   * - eco-17f
     - 97f369e, on route-17f
     - first ECO round, rerouted, on its own extraction with sign-off's
       capacitance
     - +0.03 (-1.90 before)
     - 0.00
     - +0.08 at fast
     - 
     - 0 router violations, 0 antenna nets (68 diodes)
     - 462 new or resized cells; buffers beside 7 slow stages and at 59
       SRAM pins
   * - eco2-17f
     - the same run
     - second ECO round, rerouted, then ``make finish views``
     - +0.01
     - 0.00
     - +0.07 at fast
     - 
     - 0 router violations, 0 antenna nets (23 diodes)
     - 90 new or resized cells
   * - signoff-17
     - 7d6c5af, the layout of eco2-17f
     - ``make signoff SIGNOFF_ARGS=--record``: full sign-off and the own
       checks
     - +0.005 (func, slow)
     - 0.00
     - +0.042 (removal, capture, fast)
     - 
     - DRC, LVS, routing and antenna clean
     - SIGNOFF FAIL on electrical alone: ``beat_data[5]`` of the core 2 read
       buffer drives 300.4 fF against 300 at slow; 29 checks pass, rebuilt
       among them; every own check passes (clock: 0.248 ns worst group,
       0.354 ns over ``clk``, 2.854 ns insertion); 107.2 mW; 35,054 cells
   * - function-18
     - 5ad1fff, the CKE and direct command fixes
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - PASS: bench 17 of 17 (4.0 cycles per burst, 5-cycle hit read),
       100% lines and branches, mutants 90% and 95% with the same four
       survivors; ``stop_clears_cke`` fails in ``make bench-misses`` (R12)
   * - ci-e83b83d
     - e83b83d
     - ``.ci/run`` on a clean clone with an empty HOME, beside another CI run
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 934 s
   * - ci-25a2a68
     - 25a2a68
     - ``.ci/run`` on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 915 s
   * - function-19
     - 097885f, R12 resolved in the interface, ``stop_clears_cke`` in the
       refresh run
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - PASS: bench 17 of 17 (4.0 cycles per burst, 5-cycle hit read),
       100% lines and branches, mutants 90% and 95% with the same four
       survivors; no listed bench misses
   * - place-19
     - 25a2a68, the current RTL
     - synthesis to detailed placement, within ``make route``
     - 
     - 
     - 
     - 
     - 
     - 35,142 cells in the flow's synthesis; grant path 6.110 ns after
       clock-to-output (``arbiter.last_act`` to ``arbiter.cas_column[1]``),
       against 6.040 ns on place-17f
   * - route-19
     - 25a2a68, the current RTL
     - ``make route``: synthesis to the detailed route
     - -2.16 at slow on the ECO stage's extraction with sign-off's
       capacitance (-1.40 on global routes)
     - -5.80
     - +0.02 on the same extraction
     - 
     - 0 router violations, 32 antenna nets
     - 35,142 cells in the flow's synthesis
   * - eco-final-17a
     - a trial of the ``eco_final`` script on eco2-17f, before commit
       3a05b09, with the clock nets' tree rules kept
     - one buffer, detailed route of the two changed nets
     - 
     - 
     - 
     - 
     - 1,068 router violations after the first pass, 1,039 after the
       third, 1,038 of them spacing on clock nets; stopped
     - 
   * - eco-final-17b
     - the same trial with the tree rules set aside on the kept nets, first
       router pass only
     - as above
     - 
     - 
     - 
     - 
     - 30 router violations after the first pass, all at the new net
     - 
   * - eco-final-17
     - 3a05b09, on eco2-17f
     - ``make eco-final``: the last electrical repair, then ``make finish
       views chain-view ir-maps``
     - +0.01 on its own extraction
     - 0.00
     - +0.07
     - 
     - 0 router violations, 0 antenna nets
     - one ``buf_8`` at ``beat_data[5]`` of the core 2 read buffer, two
       nets routed again, 20 minutes on 8 threads
   * - signoff-18
     - ff05a0c, the layout of eco-final-17
     - ``make signoff SIGNOFF_ARGS=--record``: full sign-off and the own
       checks
     - +0.005 (func, slow)
     - 0.00
     - +0.042 (removal, capture, fast)
     - 
     - DRC, LVS, routing and antenna clean
     - SIGNOFF PASS, 30 checks; every own check passes with the clock
       figures of signoff-17; 107.2 mW; 35,054 cells
   * - ci-86a2f38
     - 86a2f38
     - ``.ci/run`` on a clean clone with an empty HOME, beside the ECO
       rounds of signoff-19
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 963 s
   * - eco-final-17c
     - 6ea032d with both margins raised to 10% in the working copy, on
       eco2-17f
     - ``eco_final`` with repeated passes
     - +0.01 on its own extraction
     - 0.00
     - +0.07
     - 
     - 0 router violations, 0 antenna nets
     - pass 1 buffered ``A_DIN[30]`` of the core 1 queue (0.540 ns),
       ``beat_data[5]`` and ``A_DOUT[29]`` of the core 1 read buffer
       (58.9 fF) and routed six nets; pass 2 found no pin within 10%; 21
       minutes
   * - checks-19a
     - the clock check of this commit on cts-19 (tree database of signoff-19)
     - ``scripts/check_clock_skew.py`` on placement estimates with the tree
       stage's clock wire
     - 
     - 
     - 
     - 
     - 
     - PASS at slow: 0.181 ns worst group (core 1), 0.277 ns over ``clk``,
       2.746 ns insertion
   * - checks-19b
     - the same check on route-19
     - ``scripts/check_clock_skew.py`` with the route stage's extraction
       (the ECO stage's ``route.spef``) at every corner
     - 
     - 
     - 
     - 
     - 
     - FAIL at slow: 0.419 ns over ``clk`` against 0.40 (core 2 from
       2.380 ns, core 3 up to 2.800 ns), 0.295 ns in the core 2 group,
       2.800 ns insertion; fast 0.196 ns over ``clk``. The 2.380 ns sink is
       one flop, ``datapath.decode_low.data[15]`` at (2137, 306) um, alone
       on the net of the strip root ``clock_strip_root_35`` (``buf_8`` at
       (1169, 204) um); the next core 2 sink is at 2.470 ns, and without
       that flop the spread over ``clk`` is 0.33 ns
   * - outstanding-19
     - 0610db7, the current RTL
     - ``make bench-outstanding``
     - 
     - 
     - 
     - 
     - 
     - 4.0 cycles per burst, writes and reads, at ``OUTSTANDING`` 8 and 24
   * - trim-19
     - the clock trim of this commit on route-19
     - ``trim_early_sinks`` in a session on route-19's extraction, the
       changed nets on placement estimates; no legalization or routing
     - 
     - 
     - 
     - 
     - 
     - one register trimmed, ``datapath.decode_low.data[15]``, 2.380 to
       2.476 ns at slow (1.028 to 1.035 ns at fast), worst check at it
       +0.241 ns before and +0.247 ns after; spread over ``clk`` 0.419 to
       0.329 ns at slow and 0.196 to 0.189 ns at fast, core 2 group 0.295
       to 0.205 ns
   * - ci-7576fec
     - 7576fec
     - ``.ci/run`` on a clean clone with an empty HOME, beside the second
       ECO round of signoff-19
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 1283 s
   * - formal-19
     - RTL of 7576fec, proofs of this row's commit
     - ``make formal-survivors`` (``runs/formal-19.rst``)
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 tasks as expected: survivors 13, 25, 31 and 103 proven
       equivalent by k-induction, each job's tasks that must fail fail
   * - eco2-19a
     - 860e2ac
     - second ECO round of signoff-19, from ``make signoff``
     - 
     - 
     - 
     - 
     - 
     - stopped with the session's runs during its antenna repair, after its
       detailed route had written ``eco_detailed.odb``; rerun from its
       start in eco2-19
   * - eco2-19
     - ad85ab9, round scripts of 860e2ac
     - second ECO round of signoff-19, from ``make views chain-view ir-maps``
     - +0.10 on its own extraction
     - 0.00
     - +0.07
     - 
     - 0 router violations, 0 antenna nets
     - 80 new or resized cells, 170 nets on new global routes
   * - eco-final-19
     - ad85ab9, ``eco_final`` of 7576fec
     - ``eco_final`` on eco2-19
     - +0.10 on its own extraction
     - 0.00
     - +0.07
     - 
     - 0 router violations, 0 antenna nets
     - one clock trim buffer at ``datapath.decode_low.data[15]``, spread
       over ``clk`` 0.424 to 0.333 ns at slow; pass 2 found no pin within
       the margins
   * - signoff-19
     - d2e99fc
     - ``signoff run --record`` and the own checks (``runs/signoff-19.rst``)
     - +0.073 (func slow)
     - 0.000
     - +0.067
     - 
     - clean
     - SIGNOFF PASS, 30 checks; 35,130 cells; every own check passes,
       0.333 ns over ``clk``, 0.213 ns in the widest group, 2.793 ns
       insertion
   * - pins-19
     - d2e99fc
     - ``scripts/pin_table.py`` on the DEF of signoff-19
     - 
     - 
     - 
     - 
     - 
     - the integration notes' pin tables unchanged
   * - insertion-19
     - d2e99fc
     - ``scripts/clock_insertion.tcl`` on signoff-19 at typical, func and
       capture
     - 
     - 
     - 
     - 
     - 
     - ``clk`` 1.669 ns (1.553 to 1.775), ``reg_clk`` 1.658 ns,
       ``test_clk`` 1.757 ns
   * - release-1.0
     - 4718745
     - ``signoff run --release`` on the layout of signoff-19
       (``runs/release-1.0.rst``)
     - +0.073 (func slow)
     - 0.000
     - +0.067
     - 
     - clean
     - SIGNOFF PASS, 31 checks, figures equal to the record
   * - ci-cbce222
     - cbce222
     - ``.ci/run`` on a clean clone with an empty HOME, pinned to 7 cores
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 851 s
   * - formal-20
     - RTL of 7576fec, proofs of this row's commit
     - ``make formal-survivors`` (``runs/formal-20.rst``)
     - 
     - 
     - 
     - 
     - 
     - 15 of 15 tasks as expected in 11.9 min: formal-19's twelve, and the
       read request hold of ``dmc_axi_front`` proven, its two tasks that
       must fail fail
   * - ci-babce20
     - babce20
     - ``.ci/run`` on a clean clone with an empty HOME, pinned to 6 cores
       beside the route of signoff-20
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 1050 s
   * - signoff-20
     - 345b6da, then 4c84739
     - ``make -j4 signoff SIGNOFF_ARGS=--record`` from a clean checkout
       (``runs/signoff-20.rst``)
     - +0.073 (func slow)
     - 0.000
     - +0.067
     - 
     - clean
     - SIGNOFF PASS, 30 checks, every own check passes; first sign-off
       run failed on the IR maps made from the placed database, fixed in
       4c84739; every database equal to signoff-19's
   * - ci-a6c6a0b
     - a6c6a0b
     - ``.ci/run`` on a clean clone with an empty HOME, pinned to 8 cores
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 527 s
   * - function-21
     - a56134b
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - bench 17 of 17, lines and branches 100%, mutants 90% (all) and 95%
       (control), the four survivors of formal-20; a lone core reads a
       burst every 7.85 to 7.94 cycles (``one_core_read_rate``)
   * - rate-a6c6a0b
     - the RTL of a6c6a0b with the bench of a56134b
     - ``+test=one_core_read_rate`` in a Verilator build at -O0
     - 
     - 
     - 
     - 
     - 
     - BENCH FAIL, 4 errors: a lone core reads a burst every 11.396 to
       11.440 cycles, against 8
   * - bound-21
     - 6fd81ae
     - the twelve sign-off bench runs and a directed stream (three requests
       of core 0, the third at several delays, every read and write mix,
       row hits and misses) in a copy of the bench that records when each
       request is first offered, Verilator at -O0
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass; a request offered later than the cycle after
       the grant ahead once in the bench runs and 26 times of 1,564 in the
       directed stream (1 or 2 cycles late); least margin to the latency
       bound 237 cycles over the bench runs, 417 in the late cases
   * - formal-21
     - 53fd420
     - ``make formal-survivors``, pinned to one core
     - 
     - 
     - 
     - 
     - 
     - 15 of 15 tasks as expected in 21.3 min; the read hold harness
       follows the three-entry R skid, the arbiter tasks hold the inputs
       idle past the hold-off after ``rst_n``
   * - outstanding-21
     - 53fd420
     - ``make bench-outstanding``
     - 
     - 
     - 
     - 
     - 
     - 4.0 cycles per burst writing and reading at ``OUTSTANDING`` 8 and 24;
       a lone core reads a burst every 7.944 cycles at 8 and 7.748 at 24
       (worst core)
   * - ci-82c5b80
     - 82c5b80
     - ``.ci/run`` on a clean clone with an empty HOME, pinned to 3 cores
       beside the route of signoff-21
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 1208 s
   * - signoff-21
     - bc882b8, then 9f1ea51, 5e51b6f and de56a09
     - ``make -j4 signoff SIGNOFF_ARGS=--record`` from a clean checkout
       (``runs/signoff-21.rst``)
     - -0.108 (func slow, at an SRAM enable)
     - -0.110
     - removal -0.002 (func fast)
     - 0
     - 
     - sign-off fails on slack, crossings and clocks; own checks fail on clock
       skew, the reset clear path at slow and the clock offset at fast
   * - ci-6a2e6c9
     - 6a2e6c9
     - ``.ci/run`` on a clean clone with an empty HOME, pinned to 8 cores
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 13 min 39 s
   * - formal-22
     - eb2dd33 (RTL of c09f535)
     - ``make formal-survivors``, one sby job at a time
     - 
     - 
     - 
     - 
     - 
     - 15 of 15 tasks as expected in 16.6 min; the register file harness
       holds the pin low for 9 cycles at every reset and compares outputs
       from the third edge
   * - function-22
     - 6ea7a61 (RTL of c09f535)
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - bench 17 of 17, lines 100% (1,105) and branches 100% (487), mutants
       90% (all) and 95% (control), the four survivors of formal-22; a lone
       core reads a burst every 7.848 to 7.944 cycles
   * - signoff-22
     - c09f535 (layout), sign-off on 483fb4f
     - ``make -j4 finish views chain-view ir-maps``, then ``make -j4
       signoff SIGNOFF_ARGS=--record`` twice on the same clean clone
       (``runs/signoff-22.rst``)
     - +0.065 (func slow)
     - 0
     - +0.046 (func fast)
     - 0
     - 0
     - SIGNOFF PASS with 30 checks; 36,872 cells in sign-off's synthesis,
       1,238,108 um2; the own clock skew check fails (0.522 ns over
       ``clk`` at slow)
   * - outstanding-22
     - 4871e90 (RTL of c09f535)
     - ``make bench-outstanding``, pinned to 5 cores
     - 
     - 
     - 
     - 
     - 
     - 4.0 cycles per burst writing and reading at ``OUTSTANDING`` 8 and 24;
       a lone core reads a burst every 7.944 cycles at 8 and 7.748 at 24
       (worst core)
   * - signoff-23
     - 6c65d54 (``eco_final`` on signoff-22's routed database), sign-off
       on 6e808ba
     - ``make -j4 signoff SIGNOFF_ARGS=--record`` twice on the clone of
       signoff-22 (``runs/signoff-23.rst``)
     - +0.065 (func slow)
     - 0
     - +0.046 (func fast)
     - 0
     - 0
     - SIGNOFF PASS with 30 checks; every own check passes; 9 skew buffers
       taken out ahead of 35 late registers, 0.363 ns over ``clk`` at slow
   * - ci-6e808ba
     - 6e808ba
     - ``.ci/run`` on a clean clone with an empty HOME, pinned to 6 cores
       beside the second sign-off pass of signoff-23
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 steps pass in 13 min 5 s
