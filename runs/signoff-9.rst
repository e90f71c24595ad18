signoff-9: full sign-off of route-9d
====================================

``make signoff SIGNOFF_ARGS=--record`` ran on commit 84b8e57: the route
stage's database of route-9d (placement with the macro pin cells in their
channels, the cts-9 tree, repair on the global routes), passed on by the ECO
round without edits, then finishing, the hand-off views, ``signoff run`` in
full and the own checks.

.. code-block:: text

   SIGNOFF OPEN halmahera_dmc (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Routing, DRC and LVS pass, and so do the function checks with the new reset
tests, IR drop, power and the SDC checks. The removal misses of signoff-8
at the reset synchronizers are gone, since the flow now repairs that check.
Every failing item stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8
     - signoff-9
   * - worst setup slack, func slow
     - -1.432 ns (112 endpoints, -33.8 ns)
     - -2.112 ns (318 endpoints, -94.0 ns)
   * - worst hold slack, func slow / typical / fast
     - -0.079 / -0.005 / +0.006 ns
     - -0.137 / -0.064 / -0.029 ns
   * - shift hold, removal in the test modes
     - -0.190 ns, -0.456 ns
     - -0.033 ns, met
   * - pins over the slew and capacitance limits at slow
     - 75, 102
     - 123, 111
   * - nets over the antenna ratio
     - 21
     - 33 (up to 336 against 200)
   * - port register skew at slow (bar 0.5 ns)
     - met
     - 0.663 ns (51 of 1,667 registers)
   * - register clock pins over 150 ps at typical
     - 1
     - 10 (up to 230 ps)
   * - power on the write workload
     - 118.1 mW
     - 119.3 mW
   * - IR drop at that power
     - 0.547%
     - 0.500% (VSS), 0.419% (VDD)
   * - cell area, wire length
     - 1,171,458 um2, 4,178,200 um
     - 1,182,970 um2, 4,423,900 um

The worst setup path runs from the core 1 write buffer's ``fifo_head[0]`` to
its macro's ``A_DIN[59]``, and the setup misses sit mostly on SRAM inputs and
core 3 port registers. At global route the worst path was a core 3 port
path (-0.69 ns) whose register is clocked 0.76 ns ahead of the mean arrival
that the port budget counts from, with 1.58 ns of hold delay on it for the
registers of the same group clocked late. Both follow from the core 3 clock
leaves that detour round the stack (route-9, clk-9). The design review of
the placement change found that holding the macro pin cells moved the
detours one cell back rather than removing them (111 nets crossing a stack
became 2, and nets one cell back rose from 124 to 165), so the change did
not improve setup.

Electrical now also fails on 62 ports that meet logic with no buffer
between, among them the DFI mask outputs that the Liberty check flags. A
buffer on every port at placement fixes both.

The record check was not applicable because the run renewed
``runs/signoff.csv`` with ``--record``.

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
     - PASS
   * - IR drop at 1.25 times, limit 2%
     - 0.582% (func, VSS), 0.196% (shift, VSS), PASS
   * - hold buffers under 8%
     - 4.55%, PASS
   * - TopMetal2 spacing, keep-out
     - PASS, PASS
   * - clock skew, insertion and SRAM offset
     - FAIL (``doc/checks.rst``)
   * - flow SDC against the sign-off modes
     - FAIL, recovery at the four synchronizers, as listed
   * - hand-off views (``make check-views``)
     - LEF abstract PASS (1,410 pins), mode SDCs PASS, Liberty models FAIL
       with 36 misses a session on nine outputs fed from other ports' nets

