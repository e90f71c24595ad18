signoff-13: the ECO round repairs on global routes and keeps the route stage's guides
=====================================================================================

The flow of commit a928cd8 ran the ECO round eco-13 on route-12 (the route
stage is that of signoff-12) in a separate worktree, then ``make finish
views``. ``signoff run signoff/halmahera_dmc.toml --record`` ran on that
build, and the own checks (``make -k`` on the targets that ``make signoff``
runs after it) followed, the steps of ``make signoff SIGNOFF_ARGS=--record``.

Cause
-----

On signoff-12 the worst path crossed ``_15858_``, driven by the ``nand3_1``
``_38369_`` in the band below the core 2 stack at (483, 195) um into
``wire22879`` in the stack's inner channel at (678, 418) um. No signal
layer crosses a macro upright, and the net's guides go round the stack's
west end, about 1.2 mm for pins 418 um apart. It read 258 fF at slow. The
round had inserted ``wire22879`` itself, and its repair estimated every net
it made or changed on a Steiner tree of its pins, which misses such a
detour. The round then removed every wire and routed every net afresh, so
nets that repair never touched took new routes as well. Between the
extraction of route-12 and that of eco-12b, 308 nets grew by more than
0.02 pF (49 by more than 0.05 pF, ``net17421`` by 0.23 pF) and 334 shrank
by more than 0.02 pF, although the total stayed within 1%.

Fix
---

The round now removes every wire and routes globally before its repair.
Each net keeps its extracted value, and repair estimates every net it makes
or changes on its global route. Before the detailed route, every net whose
cells and pins repair left alone takes back the route stage's guides, so
that its detailed route follows the path that was extracted. Nets on a new,
resized or moved cell, or with changed pins (pin swaps among them), keep
their new global routes.

.. code-block:: text

   eco: before the edits, extracted parasitics
   worst slack max -0.26
   [INFO RSZ-0038] Inserted 132 buffers in 178 nets.
   [INFO RSZ-0094] Found 142 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 71 hold buffers.
   eco: after the edits, extracted parasitics, global routes for changed nets
   worst slack max 0.09
   worst slack min 0.08
   eco: 294 new or resized cells, 669 nets on new global routes, 54144 nets on the route stage's guides
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 47 net violations.
   [INFO ANT-0002] Found 3 net violations.
   [INFO ANT-0002] Found 0 net violations.
   eco: after the edits, extracted parasitics
   worst slack max -0.35
   tns max -1.90
   worst slack min 0.06

Repair inserted 132 buffers in repair_design where eco-12b, on Steiner
estimates, inserted 57. Between the extractions of route-12 and eco-13, 95
nets grew by more than 0.02 pF (6 by more than 0.05 pF) and 209 shrank.
The antenna rounds began from 47 nets, where eco-12b began from 145.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN halmahera_dmc (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  slack        62 of 63 items passed, 768 s
         fail setup/func/slow_1p08V_125C: -0.34792 ns (at least 0), arbiter.last_act$_DFF_PN0_/Q to dfi_address[3]$_DFF_PN0_/D; 11 of 22007 endpoints miss, by 1.897 ns in all
   OPEN  electrical   18 of 28 items passed, 741 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst slice3.u_write_buffer.u_sram.u_macro/A_ADDR[2] 0.6738 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 7 pins over; worst slice2.u_front.w_data[7]$_DFF_P_/Q 310.5 fF (at most 300), slice3.u_write_buffer.u_sram.u_macro/A_DOUT[63] 72.74 fF (at most 64)
         fail capacitance/func/typ_1p20V_25C: 1 pins over; worst slice3.u_write_buffer.u_sram.u_macro/A_DOUT[63] 65.57 fF (at most 64)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: test_clk

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12
     - signoff-13
   * - worst setup slack, func slow
     - -0.690 ns (9 endpoints, -3.03 ns)
     - -0.348 ns (11 endpoints, -1.90 ns)
   * - worst setup slack, shift and capture slow
     - met
     - +0.643 ns, +0.788 ns
   * - hold, func slow / typical / fast
     - +0.118 / +0.097 / +0.061 ns
     - +0.127 / +0.096 / +0.060 ns
   * - pins over the slew limit, slow / typical / fast
     - 20 / 1 / 0
     - 1 / 0 / 0
   * - pins over the capacitance limit, slow / typical / fast
     - 19 / 4 / 0
     - 7 / 1 / 0
   * - power on the write workload; clock share
     - 106.5 mW; 47.5 mW
     - 106.6 mW; 47.6 mW
   * - IR drop at that power (sign-off)
     - 0.412%
     - 0.410%
   * - cell area, wire length
     - 1,146,109 um2, 4,267,920 um
     - 1,146,403 um2, 4,265,785 um

Setup at typical and fast, every setup check in shift and capture, and
every hold, removal and output hold check in all three modes pass. Routing,
DRC, LVS, antenna, clocks, IR and the function checks pass.

What is left
------------

The 11 endpoints are ``dfi_address`` and ``arbiter.cas_column`` registers at
the end of the one-cycle grant path. The worst path runs from
``arbiter.last_act`` through 22 cells, and three single-load stages take
2.4 ns of it: a ``nand4_1`` driving 44 fF (0.755 ns), an ``a21oi_2``
driving 104 fF (0.622 ns) and the ``nand4_1`` that makes
``arbiter.next_address[3]``, driving 67 fF to a buffer at the register
(1.04 ns). The kit has no larger ``nand4``. In a scratch session the
eco-13 database was timed with its own extraction and then with route-12's
extraction read over every net that both hold: the same endpoint read
-0.35 ns and -0.17 ns, so about 0.18 ns comes from nets whose detailed
route differs from route-12's on the same guides, and the rest of the
0.44 ns between repair's view and the extraction from the nets on new
global routes.

None of the three drivers has a larger size in the kit, and repair left the
single-load stages unbuffered. In a scratch session on the eco-13 database
with placement estimates for every net, a ``buf_4`` beside each of the
three drivers (``insert_buffer``, then legalization) moved the slack at
``dfi_address[3]`` from +0.062 to +0.470 ns on those estimates, 0.41 ns
against the 0.348 ns miss. Two scratch repairs on the same database in a
new session, without a global route, stopped with signal 11 in the global
router's ``addDirtyNet`` on the first pin swap, so how far repair_timing
alone could go there was not measured.

The slew miss is the SRAM address pin ``A_ADDR[2]`` of the core 3 write
buffer, driven by an ``a21oi_1`` 72 um away. ``A_DOUT[63]`` of the same
macro drives 73 fF to a buffer (``wire20967``) 237 um along the channel.
Both misses were on route-12 as well and were left by every repair since.
Why repair_design does not upsize the ``a21oi_1`` or move the buffer to
the macro pin was not traced.

eco-13b: a second round on the round's own extraction
-----------------------------------------------------

A scratch change to the flow (not committed) ran the round a second time,
on the database and extraction of eco-13, with the same repair and guide
handling, in a separate build on eight threads:

.. code-block:: text

   eco: before the edits, extracted parasitics
   worst slack max -0.35
   [INFO RSZ-0038] Inserted 29 buffers in 66 nets.
   [INFO RSZ-0094] Found 41 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: after the edits, extracted parasitics, global routes for changed nets
   worst slack max -0.28
   tns max -1.52
   eco: 115 new or resized cells, 230 nets on new global routes, 54659 nets on the route stage's guides
   [INFO ANT-0002] Found 14 net violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 0 net violations.
   eco: after the edits, extracted parasitics
   worst slack max -0.36
   tns max -1.56

Repair moved the worst endpoint, ``dfi_address[3]``, from -0.348 ns only to
-0.276 ns on its own view, and the round's routes read -0.36 ns again, so a
second round does not reach the grant path and the change was not kept.
This build was not signed off.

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
   * - IR drop at 1.25 times the power
     - func 0.479% (VSS), shift 0.168% (VSS), PASS
   * - hold buffers
     - 1,156 cells, 18,877 um2, 1.65% of cell area, PASS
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
     - signoff-12
     - signoff-13
   * - skew within a group
     - 0.102 to 0.329 ns
     - 0.093 to 0.320 ns (core 0 0.268, core 1 0.307, core 2 0.320,
       core 3 0.218, register 0.093)
   * - skew over clk
     - 0.526 ns
     - 0.505 ns
   * - insertion on clk, reg_clk
     - 3.165, 3.158 ns
     - 3.163, 3.145 ns
   * - SRAM offsets
     - 0.784 to 0.915 ns
     - 0.794 to 0.920 ns, inside 0.70 to 1.00 ns

At fast the group skew is 0.042 to 0.134 ns and 0.157 ns over clk, inside
every limit. The tree stage is that of signoff-12, and the clock nets kept
the route stage's guides in the ECO round.

Global route against sign-off
-----------------------------

``scripts/compare_route_slack.tcl`` compared the route stage's 18 worst clk
endpoints at global route (route-12, after its repair) with sign-off's slow
extraction of this layout. Sign-off minus global route runs from -0.428 ns
to +0.551 ns, mean +0.379 ns. Between the two the ECO round repaired on
the extraction, so the difference is not the estimate's error alone. The
one endpoint that lost slack is ``dfi_address[3]`` (+0.080 ns at global
route, -0.348 ns at sign-off).

Not run or not checked
----------------------

- The global-route report of the route stage holds 18 clk endpoints, so
  18 and not 20 paths were compared.
- The scratch session that split the gap between repair's view and the
  extraction is not part of the flow.
