signoff-21: the layout of the current RTL
=========================================

Run signoff-21 takes the RTL of bc882b8 (read rate, hold-off after a core
reset, reset assertion) and its SDC (reset-tree bounds, clock offset) from
synthesis to the views with ``make -j4 signoff SIGNOFF_ARGS=--record`` on
a clean clone, 12 flow threads and 12 pinned cores. Sign-off fails on three
checks, and three own checks fail. Release 1.0 (signoff-19 and signoff-20,
RTL of 954050b) stays the signed-off layout.

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 173 s
           fail setup/func/slow_1p08V_125C: -0.10829 ns (at least 0), slice0.u_read_buffer.arrived_valid$_DFF_PN0_/Q to slice0.u_read_buffer.u_sram.u_macro/A_MEN; 2 of 23242 endpoints miss, by 0.1097 ns in all
           fail removal/func/fast_1p32V_m40C: -0.00244 ns (at least 0), register_reset.boundary_held$_DFF_P_/Q to config_shadow.direct_rejected$_DFFE_PN0P_/RESET_B; 1 of 2506 endpoints miss, by 0.00244 ns in all
   FAIL  crossings    5 of 6 items passed, 209 s
           fail reset/rst_n: ... stage 1 of 2 (core_reset.sync_first) must feed one flip-flop of its own clock and nothing else, and feeds core_reset.boundary_held, core_reset.sync_second
   FAIL  clocks       24 of 27 items passed, 556 s
           fail slew/func/typ_1p20V_25C: 166.78 ps (at most 150), slice1.u_write_buffer.beats[2].beat[72]$_DFF_P_/CLK; 1 of 11062 pins over
   PASS  drc          3 of 3 items passed, 774 s
   PASS  lvs          11 of 11 items passed, 785 s
   SIGNOFF FAIL halmahera_dmc (not signed off): 27 passed; failed: crossings, slack, clocks; not applicable: frozen, levels, faults, record

Stages
------

The run took four starts of the same clone, each reusing the databases of
the stages before the one that changed.

.. list-table::
   :header-rows: 1

   * - Stages
     - Start and end (UTC)
     - Outcome
   * - synthesis to the clock tree
     - 15:11 to 15:28
     - 937 hold buffers at the tree; worst setup -0.69 ns placed
   * - route (commit bc882b8)
     - 15:28 to 15:54
     - stopped: the incremental global route after repair left overflow
       (GRT-0116)
   * - route (9f1ea51, every net routed again after repair)
     - 16:08 to 16:45
     - 0 overflow, detailed route with 0 violations; -2.79 ns on global
       routes
   * - ECO round 1 (9f1ea51)
     - 16:45 to 18:04
     - stopped: the slow-stage reader took the reset-tree bounds'
       ``path_delay`` entries as paths (2253 read against 166 checks)
   * - ECO rounds 1 and 2 (5e51b6f), ``eco_final``, GDS, views
     - 18:05 to 19:56
     - -1.82 ns extracted before round 1, -0.37 after it, -0.11 ns
       after round 2 in the flow SDC (at the read buffer's ``A_MEN``)
   * - sign-off and own checks (de56a09, views of this layout committed)
     - 20:05 to 20:40
     - sign-off fails on slack, crossings and clocks; DRC, LVS, routing,
       power, IR, equivalence and the bench pass

Own checks
----------

.. code-block:: text

   func slow: skew 0.400 ns over the clk domain, over 0.4
   capture slow: skew 0.412 ns over the test_clk domain, over 0.4
   check_clock_skew: FAIL
   violated core max -1.180 ns core_reset.internal_held$_DFF_P_/Q -> axil_rdata[1]$_DFFE_PN0P_/D
   check_reset_clear: FAIL: 1 endpoints with negative slack          (slow; fast passes)
   reg_clk may arrive from 0.248 ns before to 0.404 ns after clk at the pins
   check_clock_offset: FAIL: the crossings do not meet the SDC's offset   (fast; slow 0.690 and 1.126)
   hold buffers 24246 um2 of 1240393 um2 cell area, 1.95% (limit 8.0%)
   largest drop 0.589% (func, VSS)

The keep-out, TopMetal2 spacing, floorplan, abstract LEF, hold buffer,
x-check and IR checks pass.

Causes
------

- Crossings. ``dmc_reset_sync`` takes ``boundary_held`` from ``sync_first``
  so that assertion passes two flops inside the specified minimum reset
  lengths. Sign-off's synchronizer rule wants the first stage to feed one
  flop only, the same hazard as design review S1.
- Setup at the read buffer's macro enable. The enable is ``arrived_valid``
  or a read issue, and the issue now chooses between the current and the
  following slot's readiness on ``pointer_moved`` (design review S9).
- Removal at ``direct_rejected`` and the fast clock offset window. Both are
  the register domain's boundary reset at a ``clk`` flop (R4), with the
  0.30 ns inter-clock hold uncertainty of the offset.
- Reset clear path. ``slice1.slice_idle``, reset by the core's internal
  reset, feeds ``STATUS.IDLE`` in the AXI4-Lite read data, so its clear arc
  reaches a ``reg_clk`` register within the cycle after the reset tree
  (design review S8).
- Clock slew and skew. One write-buffer register's clock pin sees
  166.78 ps at typical against 150 ps. The spread over ``clk`` reached 0.400 ns at slow (core 1's
  latest register 2.935 ns against 2.534 ns), and the trim of
  ``eco_final`` acts on early registers only (T4).

None of these was repaired in this run.

Figures
-------

``runs/signoff.csv`` as written by this run: setup -0.108 ns (func, slow),
hold and removal -0.002 ns, 114.80 mW, 36,864 cells in sign-off's
synthesis (35,130 for release 1.0), 1,240,390 um2 of cells and 4.54 m of
wire. The hold buffers take 1.95% of the cell area and the largest IR drop
is 0.589% (func, VSS).
