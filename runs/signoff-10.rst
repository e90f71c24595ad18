signoff-10: full sign-off after the ECO round with edits
========================================================

``make signoff SIGNOFF_ARGS=--record`` ran on commit 04690ca: the place,
tree and route stages of route-9d, unchanged, then the ECO round of eco-10
(repair on the extracted database, every wire routed again from new
guides), finishing, the hand-off views, ``signoff run`` in full and the own
checks. The run was made in a separate worktree whose build held route-9d's
stages, so the ``lock`` check, which compares the project with a folder
outside the repository, was not applicable there. ``signoff lock`` passes
on the repository itself.

.. code-block:: text

   SIGNOFF OPEN halmahera_dmc (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Routing, DRC and LVS pass after an ECO round that made edits, which closes
the ECO class of the closure work. Setup at slow in func went from -2.112 ns
to -1.143 ns and the missing endpoints from 318 to 135. Func hold at slow
went from -0.137 ns to -0.029 ns, and the SRAM ``A_DIN`` misses are gone.
The hold misses left are core 3 port paths, in every mode, and the antenna
ratio is broken on 3 nets instead of 33. Every failing item stands in
``signoff/pending``.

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
   * - hold in shift at slow, in capture at slow
     - -0.033 ns, -0.137 ns
     - -0.035 ns, -0.093 ns
   * - pins over the slew and capacitance limits at slow
     - 123, 111
     - 97, 107
   * - nets over the antenna ratio
     - 33 (up to 336 against 200)
     - 3 (up to 438 against 200)
   * - port register skew at slow (bar 0.5 ns)
     - 0.663 ns (51 of 1,667 registers)
     - 0.674 ns (61 of 1,667 registers)
   * - register clock pins over 150 ps at typical
     - 10 (up to 230 ps)
     - 13 (up to 247 ps)
   * - power on the write workload, IR drop at that power
     - 119.3 mW, 0.500% (VSS)
     - 119.3 mW, 0.501% (VSS)
   * - cell area, wire length
     - 1,182,970 um2, 4,423,900 um
     - 1,185,812 um2, 4,424,700 um

The worst setup path still runs from the core 1 write buffer's
``fifo_head[0]`` into its macro's ``A_DIN``. The worst hold path runs from
``axi3_araddr[11]`` into ``slice3.u_front.ar_address[11]``, a core 3 port
register clocked late against the mean arrival that the port budget counts
from. Both follow from the clock leaves that detour round the stacks.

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
     - 4.74%, PASS
   * - TopMetal2 spacing, keep-out
     - PASS, PASS
   * - clock skew, insertion and SRAM offset
     - FAIL: group skew 0.315 to 0.561 ns at slow, 1.009 ns over ``clk``,
       insertion 4.463 ns (``clk``) and 3.981 ns (``reg_clk``), SRAM
       offsets 0.550 to 1.321 ns at slow
   * - flow SDC against the sign-off modes
     - FAIL, recovery at the four synchronizers, as listed
   * - hand-off views (``make check-views``)
     - LEF abstract PASS, mode SDCs PASS, Liberty models FAIL with 36
       misses in each of the seven sessions (up to 0.165 ns at slow) on
       nine outputs fed from other ports' nets
