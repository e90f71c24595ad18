signoff-8: the first full sign-off
==================================

``make signoff SIGNOFF_ARGS=--record`` on commit bd260fd built the ECO
round, the final database, GDS and views from route-8b, then ran
``signoff run signoff/halmahera_dmc.toml`` in full and the project's own
checks. Four checks are open in ``signoff/pending`` (slack,
electrical, antenna, clocks). Three failed outright: ``record`` only because
its pending row was still in place while ``--record`` wrote
``runs/signoff.csv`` for the first time, and ``routing`` and ``drc`` because
of the ECO round below.

.. code-block:: text

   SIGNOFF FAIL halmahera_dmc (not signed off): 23 passed; failed: routing, drc, record; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Before it, a trial run of the whole sign-off on route-8's database (the
route stage without repair on the global routes, finished without the ECO
round, outside the flow) took 85 minutes, most of it DRC with the kit's
extra rules. It passed placement, macros, grid, routing, power, IR, DRC
(main and extra rules), LVS, corners and parasitics, and its timing led to
route-8b (runs/route-8.rst). The extra rules found nothing there, and this
run checks the main rules only, as a release of over 10,000 cells does.

ECO round
---------

The ECO round was written to size cells and repair hold on parasitics
extracted from the routed database, then route again incrementally. On
route-8's database, in a session of its own, it failed twice before any
edit reached the layout:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_26397_/Y' and net 'slice3.u_queue.sram_read' at grid (1378800, 190800): found route to 1 pins, expected 2
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 1005.48) end=(1.44, 1005.06), layer Metal3 on net axi1_rdata[18]

The first came from rebuffering on global routes that lacked the antenna
diodes; a fresh global route did not cure it, and setup repair without
buffering did (-1.90 to -0.23 ns on that database, with 523 hold cells).
The second is the detailed router reading its own wires at off-grid port
and macro pins back as non-orthogonal. With the 6,801 nets concerned
cleared and routed again, the first iteration reported 602,063 violations,
and the run was stopped. The round therefore makes no edit in this run and
passes the routed database on. Repair, diodes and a second detailed route
belong at the end of the route stage, in the router's own session, which
is the next change.

Own checks
----------

The own checks ran after the sign-off command, on the final layout. Their
figures are in ``doc/checks.rst``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset check (RTL and final netlist)
     - 35 control outputs known in each of 64 cycles after reset, PASS
   * - scan shift, 16 chains on the final netlist
     - 10,435 flops, groups in order 0 to 3, 795 shifts each, PASS
   * - floorplan and scan targets (placed database)
     - PASS
   * - IR drop at 1.25 times, limit 2%
     - 0.635% (func, VSS), 0.201% (shift, VSS), PASS
   * - hold buffers under 8%
     - 3.55%, PASS
   * - TopMetal2 spacing
     - PASS
   * - keep-out
     - 93 fill cells reach past the edge, FAIL
   * - clock skew and SRAM offset
     - 1.56 ns in the core 2 group at slow, offsets 0.56 to 1.15 ns, FAIL
       (skew corrected to 0.49 ns below, since the check counted antenna
       diodes as registers)
   * - clock-path slew
     - no SDC limit, N/A

Routing and DRC
---------------

With no edit, the ECO round wrote its database after extracting it, and
extraction drops the detailed router's patches:

.. code-block:: text

   fail rules/Min_Area/Metal2: 8341 in .../routing/violations.txt
   fail rules/Metal_Spacing/Metal2: 17 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail rule/M2.b: 6 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'

The same database finished straight from the route stage had passed
routing in the trial. The ECO round now passes the routed database on as a
file when it makes no edit. On route-8b passed on that way,
``signoff run --only routing,antenna,drc,lvs`` (signoff-8b) passed routing
(6 of 6 items), DRC (3 of 3) and LVS (11 of 11) in 19 minutes, with the
antenna check open as before.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, func slow
     - -1.432 ns (112 endpoints, -33.8 ns)
   * - worst hold slack
     - -0.079 ns func slow, -0.190 ns shift slow, removal -0.456 ns
   * - power on the write workload
     - 118.1 mW
   * - IR drop (sign-off, at the workload's power)
     - 0.547% (6.57 mV) against the 1.6% limit at that power
   * - cells placed, cell area, utilization
     - 54,751 cells, 1,171,458 um2, 55.5% over the core
   * - wire length
     - 4,178,200 um
   * - time
     - about 35 minutes for ``signoff run``

Clock check correction
----------------------

The clock check took every load below a group gate that is not a tree cell
for a register, so the antenna diodes that the route stage put on clock nets
counted as sinks. In the core 2 group one diode read 2.939 ns at slow, 1.07 ns
ahead of the earliest register, and it alone set the 1.557 ns figure. The
check now leaves ``sg13g2_antennanp`` out. Run again on the signoff-8 layout
and SPEF (run clock-8c), it reads:

.. list-table::
   :header-rows: 1

   * - Group (func, slow)
     - Registers
     - Latency (ns)
     - Skew (ns)
   * - register (``reg_clk``)
     - 364
     - 4.134 to 4.171
     - 0.037
   * - core 0
     - 2,668
     - 3.960 to 4.214
     - 0.254
   * - core 1
     - 2,633
     - 3.822 to 4.296
     - 0.474
   * - core 2
     - 2,565
     - 4.007 to 4.496
     - 0.488
   * - core 3
     - 2,213
     - 4.084 to 4.702
     - 0.618
   * - all of ``clk``
     - 10,079
     - 3.822 to 4.702
     - 0.881

The SRAM offsets are unchanged (0.56 to 1.21 ns at slow), and the check
still fails on skew in three groups, over the domain, and on the offsets. It
now also holds the functional insertion delay at slow to 3.0 ns, which the
layout misses at 4.70 ns.

