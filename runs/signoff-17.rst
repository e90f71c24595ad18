signoff-17: the current tree stage and RTL through both ECO rounds
===================================================================

Run signoff-17 is the first layout built from synthesis with the tree stage
of the third clock trial (``runs/cts-17.rst``), the ECO stage that routes the
shift phase stages it adds, the flow SDC that keeps recovery at the reset
synchronizers, and the RTL that answers a direct command by what reached the
DFI. The stages up to the detailed route are synth-17f to route-17f (commit
97f369e); ``make eco eco2 finish views`` then ran on route-17f, and ``make
signoff SIGNOFF_ARGS=--record`` on commit 7d6c5af, whose flow and RTL are
those of 97f369e. The own checks ran after sign-off on the same build.

Sign-off ended SIGNOFF FAIL on one capacitance pin. Every other check
passed, among them slack, clocks, DRC, LVS, antenna, rebuilt (the committed
views) and the bench.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 230 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst slice2.u_read_buffer.beat_data[5]$_DFF_P_/Q 300.4 fF (at most 300)
   PASS  slack        63 of 63 items passed, 245 s
   PASS  rebuilt      20 of 20 items passed, 34 s
   SIGNOFF FAIL halmahera_dmc (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

The ECO rounds
--------------

.. code-block:: text

   eco: before the edits, extracted parasitics
   worst slack max -1.90
   eco: buffers beside 7 slow stages and at 59 pins near or over their limits
   eco: 462 new or resized cells, 987 nets on new global routes, 53280 nets on the route stage's guides
   eco: after the edits, extracted parasitics
   worst slack max 0.03
   worst slack min 0.08
   (second round)
   eco: 90 new or resized cells, 180 nets on new global routes, 54177 nets on the route stage's guides
   eco: after the edits, extracted parasitics
   worst slack max 0.01
   worst slack min 0.07

The first round took the SRAM input behind the ``a22oi_1`` ``_40135_``
(-1.90 ns on route-17f) and the ECC address paths to +0.03 ns with buffers
at the driver, beside seven slow stages and at 59 SRAM pins. Each round
rerouted the whole block on the route stage's guides and needed two or three
antenna passes (68 and 23 diodes).

The capacitance miss
--------------------

``slice2.u_read_buffer.beat_data[5]`` is a scan flop (``sg13g2_sdfrbpq_1``)
placed in the macro channel at (439, 412) um, beside its SRAM's
``A_DOUT``. Its two loads, an ``a21oi_1`` and a ``nand3_1`` of the ECC
decoder, lie at about (580, 150) um in the band south of the stack, so the
net runs round the stack, the class of net that the first closure issue
named. The flow's extraction at slow, with sign-off's 1.12 capacitance
scale, reads its wire as follows:

.. list-table::
   :header-rows: 1

   * - Database
     - Wire
     - With pins
   * - route-17f
     - 238.7 fF
     - about 247 fF
   * - second round, before its edits
     - 244.6 fF
     - about 253 fF
   * - second round, after its reroute (final)
     - 291.9 fF
     - 300.4 fF at sign-off

Both rounds repair capacitance to 85% of each limit (255 fF here) before
they reroute, and this net lay just inside that. The second round's reroute
lengthened its detour by 47 fF, and no repair follows the last reroute. The
same mechanism left ``A_DOUT[32]`` over its limit at signoff-15. The fix
belongs in the ECO stage, as a last electrical repair on the extraction of
the rerouted database that routes only the nets it changes. It was not made
in this session, and the pin stands in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-16
     - signoff-17
   * - worst setup slack, func slow
     - +0.142 ns
     - +0.005 ns (``arbiter.cas_valid`` to ``dfi_wrdata[74]``)
   * - worst setup slack, shift and capture slow
     - +0.553 ns, +0.711 ns
     - +0.431 ns, +0.569 ns
   * - hold, func slow / typical / fast
     - +0.121 / +0.092 / +0.062 ns
     - +0.246 / +0.133 / +0.067 ns
   * - removal, worst (capture fast)
     - not recorded
     - +0.042 ns (``rst_n`` to ``core_reset.sync_first``)
   * - recovery and removal of the register-domain flops in the core
       domain (review R4), func
     - not timed
     - recovery +2.026 ns, removal +0.364 ns at worst, both at other
       endpoints
   * - pins over the slew or capacitance limit
     - 0
     - 1 (above)
   * - clock slew, typical
     - not recorded
     - 94.5 ps against 150, 0 of 10,449 pins over
   * - power on the write workload
     - 106.6 mW
     - 107.2 mW
   * - IR drop at that power (sign-off)
     - 0.410%
     - 0.363% VDD, 0.429% VSS
   * - cells in synthesis
     - 34,959
     - 35,054
   * - wire length
     - 4.27 m
     - 4.34 m

Own checks
----------

The own clock check passes with sign-off's capacitance:

.. code-block:: text

   slow corner, func mode, capacitance*1.12
     group      clock      sinks     min    mean     max    skew
     register   reg_clk      366   2.590   2.624   2.674   0.084
     core 0     clk         2668   2.540   2.682   2.785   0.245
     core 1     clk         2635   2.606   2.726   2.854   0.248
     core 2     clk         2565   2.500   2.646   2.737   0.237
     core 3     clk         2213   2.559   2.659   2.781   0.223
     all        clk        10081   2.500   2.679   2.854   0.354
   check_clock_skew: PASS

.. list-table::
   :header-rows: 1

   * - Figure (slow)
     - Limit
     - checks-16s (signoff-16)
     - signoff-17
   * - skew in a scan group, worst
     - 0.30 ns
     - 0.341 ns
     - 0.248 ns (core 1)
   * - skew over ``clk``
     - 0.40 ns
     - 0.530 ns
     - 0.354 ns
   * - latest insertion on ``clk``, ``reg_clk``
     - 3.0 ns
     - 3.244 ns, 3.191 ns
     - 2.854 ns, 2.674 ns
   * - SRAM clock offsets
     - 0.70 to 1.00 ns
     - 0.795 to 0.948 ns
     - 0.788 to 0.855 ns

In capture the latest ``test_clk`` register is at 2.986 ns. The clock slew
check reports N/A, because no SDC sets a clock-path slew limit, and sign-off
measured 94.5 ps at typical against its own 150 ps. The other own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (RTL and netlist)
     - PASS, 35 control outputs known in each of 64 ``clk`` cycles
   * - scan shift on the chain description
     - PASS, 16 chains of 640 to 667 flops, 10,439 flops, 795 shifts each
   * - IR drop at 1.25 times the power
     - PASS, 0.506% at worst (func, VSS); shift 0.171%
   * - hold buffers
     - PASS, 1,324 cells, 21,620 um2, 1.88% of cell area
   * - floorplan and scan targets
     - PASS, 52.3% placed utilization, aspect 1.2001
   * - TopMetal2 spacing, keep-out
     - PASS
   * - flow SDC against the sign-off modes (``check-sdc-modes``)
     - PASS, 25,009, 24,008 and 25,009 endpoints with a setup or recovery
       check in func, shift and capture
   * - views: LEF abstract, stand-alone SDC, the seven Liberty models
       within 0.020 ns of the block's own timing
     - PASS, 1,410 pins and 2,280 arcs in each model
