signoff-22: the layout of the reset and read-enable repairs
===========================================================

Run signoff-22 takes the RTL and flow of c09f535 from synthesis to the
views with ``make -j4 finish views chain-view ir-maps`` on a clean clone
(21:20 to 23:36 UTC), then ``make -j4 signoff SIGNOFF_ARGS=--record``
twice on the same clone. The first sign-off pass, on 6ea7a61, passed every
design check and failed only on the three rows left in ``signoff/pending``
and on ``rebuilt``, since ``views/`` still held signoff-21's views. Those
were renewed and the rows removed (483fb4f), and the second pass, on
483fb4f, is SIGNOFF PASS. No stage was rebuilt between the two passes.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 137 s
   PASS  slack        63 of 63 items passed, 205 s
   PASS  clocks       27 of 27 items passed, 584 s
   PASS  lvs          11 of 11 items passed, 747 s
   PASS  drc          3 of 3 items passed, 758 s
   SIGNOFF PASS halmahera_dmc: 30 passed; not applicable: frozen, levels, faults, record

Changes since signoff-21
------------------------

- ``dmc_reset_sync`` takes ``boundary_held`` from ``sync_second`` only, so
  each first stage feeds one flop. The boundary registers enter reset at the
  third edge after the pin falls, and the ``reg_rst_n`` minimum is 9
  ``reg_clk`` cycles.
- ``STATUS.IDLE`` is read from ``status_idle``, a register of
  ``dmc_config_shadow`` on the core's boundary reset, instead of the
  slices' ``slice_idle``.
- The read buffer's macro enable is ``arrived_valid`` or ``issue_ready``,
  one gate from ``arrived_valid``.
- The tree stage buffers every clock pin farther than 350 um from its tree
  buffer halfway (28 pins). The ECO rounds would put a delay cell on a
  clear pin under the hold margin at fast (none was needed), and
  ``eco_final`` buffers slow stages on paths under zero setup slack (three
  on this layout).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stages
     - End (UTC)
     - Outcome
   * - synthesis, floorplan, scan, grid, placement
     - 21:27
     - 36,842 logic cells in sign-off's synthesis
   * - clock tree
     - 21:38
     - 28 far clock pins buffered halfway; groups within +0.114 ns of
       their target
   * - route
     - 22:06
     - repair on global routes from -2.593 to -0.852 ns (-3.447 to
       -1.617 on signoff-21); 0 violations after detailed route
   * - ECO round 1
     - 22:45
     - -0.87 ns extracted before it (-1.82 on signoff-21), -0.24 after
   * - ECO round 2
     - 23:27
     - -0.20 ns in the flow SDC, at reset-tree bounds
   * - ``eco_final``, GDS, views
     - 23:36
     - three slow stages buffered; +0.11 ns on ``clk`` paths in the flow
       SDC
   * - sign-off and own checks (483fb4f)
     - 00:54
     - SIGNOFF PASS; the own clock skew check fails

The flow SDC's reset-tree bound of 2.0 ns reads -0.17 ns at the clear pins
of ``dfi_wrdata`` after ``eco_final``. The bound stands in for the clear
paths during repair, and ``make check-reset-clear``, which times those
paths on the final layout, passes (design review S7).

Own checks
----------

.. code-block:: text

   check_reset_clear: PASS   worst +0.362 ns at slow (core reset to config_shadow.direct_address[8]),
                             +0.279 ns at fast (register reset to config_shadow.direct_valid)
   reg_clk may arrive from 0.834 ns before to 0.923 ns after clk at the pins   (slow)
   reg_clk may arrive from 0.296 ns before to 0.350 ns after clk at the pins   (fast)
   check_clock_offset: PASS
   hold buffers 25376 um2 of 1238108 um2 cell area, 2.05% (limit 8.0%)
   func   VSS  110.00 mW  5.43 mV  scaled 6.79 mV  0.566%   (1.25 times the power)
   SCAN SHIFT PASS: 16 chains, 11053 flops and 0 lockup latches as described, 834 shifts each
   chains 678 to 706 flops; utilization 54.1% placed
   func slow: core 2 skew 0.494 ns, over clk 0.522 ns, insertion 3.031 ns
   check_clock_skew: FAIL

The keep-out, TopMetal2 spacing, floorplan, abstract LEF, hold buffer,
x-check, scan shift, view and SDC mode checks pass. ``check_clock_slew``
reports N/A, since no SDC sets a clock-path slew limit. Sign-off's own
clock slew check reads 60.2 ps at worst at typical.

The skew check fails on four core 2 write-buffer registers at 3.031 ns at
slow. Their branch leaves ``clock_gate_driver_139`` on a 0.356 pF net
shared with another strip root, the root delay buffer at its end takes
0.472 ns once routed, and the tree stage had added two skew buffers on that
leaf on placement estimates (design review S10).

Figures
-------

``runs/signoff.csv`` as written by the second pass: setup +0.065 ns (func,
slow, ``axi3_rready`` to ``axi3_arready``), hold +0.046 ns (func, fast),
116.16 mW on the workload, 36,872 cells in sign-off's synthesis,
1,238,108 um2 of cells and 4.62 m of wire. Sign-off's IR drop is 0.494%
(VSS), and removal at ``direct_rejected`` reads +0.084 ns at fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-21
     - signoff-22
   * - setup, func slow (ns)
     - -0.108
     - +0.065
   * - hold and removal, worst (ns)
     - -0.002
     - +0.046
   * - clock pin slew at typical, worst (ps)
     - 166.78
     - 60.24
   * - reset clear path, worst at slow (ns)
     - -1.180
     - +0.362
   * - skew over ``clk`` at slow (ns)
     - 0.400
     - 0.522
