signoff-12: the shift reference balanced and the flow's wires estimated as sign-off extracts them
==================================================================================================

The flow of commit 870d33b (cts-12, route-12 and the ECO round eco-12b) ran
to GDS and the hand-off views in a separate worktree with ``make finish
views``. Then ``signoff run signoff/halmahera_dmc.toml --record`` and the
own checks (``make -k`` on the targets that ``make signoff`` runs after it)
ran side by side on that build, the same steps as ``make signoff
SIGNOFF_ARGS=--record`` in a different order. The flow files of main from
commit 2c8cac3 on are those of commit 870d33b, apart from two comments in
the tree stage corrected after this run (design review P24).

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN halmahera_dmc (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  slack        62 of 63 items passed, 459 s
         fail setup/func/slow_1p08V_125C: -0.69042 ns (at least 0), slice2.u_queue.credits[1]$_DFF_PN1_/Q to slice2.entry[26]$_DFFE_PP_/D; 9 of 22007 endpoints miss, by 3.027 ns in all
   OPEN  electrical   15 of 28 items passed, 450 s

Every hold, removal and output hold check passes in func, shift and
capture at slow, typical and fast, and so does every setup check but func
at slow. Shift, which missed by up to 2.2 ns on signoff-11, now has at
least +0.069 ns of hold and +0.226 ns of removal (both at fast). The
clocks, antenna, routing, DRC and LVS checks pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-11
     - signoff-12
   * - worst setup slack, func slow
     - -1.346 ns (216 endpoints, -56.5 ns)
     - -0.690 ns (9 endpoints, -3.03 ns)
   * - hold, func slow / typical / fast
     - +0.069 / +0.051 / +0.028 ns
     - +0.118 / +0.097 / +0.061 ns
   * - hold and removal in shift, worst corner
     - -2.232 ns hold, -1.889 ns removal (slow)
     - +0.069 ns hold (fast), +0.226 ns removal (fast)
   * - output setup in shift, ``dfi_cs_n``
     - -0.476 ns
     - met (shift setup +1.609 ns at worst)
   * - pins over the slew limit, slow / typical
     - 125 / not recorded
     - 20 / 1
   * - pins over the capacitance limit, slow / typical / fast
     - 111 / 68 / 26
     - 19 / 4 / 0
   * - ports meeting logic with no buffer
     - 1 (``test_clk``)
     - 1 (``test_clk``)
   * - power on the write workload; clock share
     - 106.4 mW; 47.4 mW
     - 106.5 mW; 47.5 mW
   * - IR drop at that power (sign-off)
     - 0.410%
     - 0.412%
   * - cell area, wire length
     - 1,141,813 um2, 4,264,230 um
     - 1,146,109 um2, 4,267,920 um

The worst path runs from ``slice2.u_queue.credits[1]`` through
``_38369_``, a ``nand3_1`` that drives 258 fF at 3.47 ns of slew into a
repair buffer (``wire22879``), to ``slice2.entry[26]``. That net is also
the worst slew pin. As on signoff-11, the slack and electrical misses lie
on nets that the ECO round routed afresh after its repair: the round's
input read -0.26 ns on its extraction and its own routes -0.69 ns
(eco-12b). The shift phase chain put sign-off's shift reference
(``clock_control.shift_phase[0]``) within 0.154 ns of the core groups at
slow and 0.033 ns at fast on the routed layout.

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
     - 18,861 um2, 1.65% of cell area, PASS
   * - TopMetal2 spacing, keep-out
     - PASS, PASS
   * - LEF abstract, view SDC
     - PASS, PASS
   * - Liberty views against the block
     - PASS in all seven sessions (func at three corners, shift and
       capture at slow and fast)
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
     - signoff-11
     - signoff-12
   * - skew within a group
     - 0.095 to 0.367 ns
     - 0.102 to 0.329 ns (core 0 0.269, core 1 0.329, core 2 0.324,
       core 3 0.236, register 0.102)
   * - skew over clk
     - 0.549 ns
     - 0.526 ns
   * - insertion on clk, reg_clk
     - 3.183, 3.147 ns
     - 3.165, 3.158 ns
   * - SRAM offsets
     - 0.798 to 0.905 ns
     - 0.784 to 0.915 ns, inside 0.70 to 1.00 ns

At fast the group skew is 0.050 to 0.132 ns and 0.169 ns over clk, inside
every limit. The tree stage is that of signoff-11 but for the shift phase
chain, which no group counts, so the misses at slow are those of the
clock_tree pending row.

Not run or not checked
----------------------

- The ECO round's log was overwritten after the round had ended (see
  eco-12b in the route-12 record); its lines there are those the session
  printed.
- The ECO round with a second repair on its own global routes (commit
  367010d, eco-12c) was stopped in its detailed route and is not part of
  this flow.
