signoff-19: the current RTL signed off
======================================

Run signoff-19 takes the current RTL, with the ``CTRL.CKE`` fixes of
review items R6 to R11, from synthesis to sign-off with the flow of commit
7576fec, and passes in func, shift and capture at slow, typical and fast.
Every own check passes on it, the clock check among them.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 402 s
   PASS  slack        63 of 63 items passed, 412 s
   PASS  rebuilt      20 of 20 items passed, 15 s
   PASS  lvs          11 of 11 items passed, 1293 s
   PASS  drc          3 of 3 items passed, 1518 s
   SIGNOFF PASS halmahera_dmc: 30 passed; not applicable: frozen, levels, faults, record

How it was built
----------------

The stages ran in four parts, each reusing the databases of the last,
since no stage's inputs changed between them (the content stamps of
synthesis to the second ECO round matched before each part).

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Stages
   * - 1
     - 25a2a68
     - ``make route``: synthesis to the detailed route (synth-19 to route-19)
   * - 2
     - 860e2ac
     - ``make signoff``: the first ECO round, then the second until the
       session's runs stopped during its antenna repair
   * - 3
     - ad85ab9
     - ``make views chain-view ir-maps``: the second ECO round from its
       start, ``eco_final`` with the clock trim, GDS, views, chain
       description and IR maps
   * - 4
     - d2e99fc
     - ``make views-copy`` (committed), then ``signoff run
       signoff/halmahera_dmc.toml --record`` and, beside it on other cores,
       ``make -k`` of the own checks, which is what ``make signoff`` runs
       after its prerequisites

The second ECO round's scripts are those of 860e2ac in parts 2 and 3, and
``eco_final`` is that of 7576fec. Commit ad85ab9 adds the netlist with
supply pins to the views stage, which writes it beside the other netlist
and changes no other view.

ECO rounds and the last repair
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow on its input
     - Edits
     - Setup and hold on its own extraction
   * - route-19
     - 
     - 
     - -2.16 ns (flow extraction)
   * - ECO round 1
     - -2.16 ns, TNS -5.80 ns
     - 505 cells, buffers beside 22 slow stages and at 46 pins; 1,081 nets
       on new global routes; 41 antenna nets to 0 in two repairs
     - -0.05 ns, +0.07 ns
   * - ECO round 2
     - -0.05 ns, TNS -0.06 ns
     - 80 cells, buffers beside 1 slow stage and at 43 pins; 170 nets on new
       global routes; 20 antenna nets to 0 in two repairs
     - +0.10 ns, +0.07 ns
   * - ``eco_final``
     - +0.10 ns
     - one clock trim buffer, 2 nets routed again, 0 router violations, 0
       antenna nets; its second pass found no pin within the margins
     - +0.10 ns, +0.07 ns

The clock trim
--------------

The route stage's extraction showed one core 2 register,
``datapath.decode_low.data[15]``, alone on the net of the strip root
``clock_strip_root_35`` about 1 mm away and clocked 0.09 ns ahead of every
other core 2 register (checks-19b). The second ECO round left it the
same, and ``eco_final`` trimmed it in its first pass:

.. code-block:: text

   clock_trim: second round, slow, over clk 2.369 to 2.793 ns, spread 0.424
   clock_trim: datapath.decode_low.data\[15\]$_DFF_P_/CLK at 2.369 ns, 0.178 ns under the mean of clock_control.scan_group\[2\].core_gate.latch_gate, worst check at the register 0.249 ns, sg13g2_buf_2 at its clock pin
   eco_final: pass 1, 1 new cells, 2 nets routed again (clock_strip_root_net_35, clock_trim_net_1), 54400 nets keep their wires
   clock_trim: pass 1, slow, over clk 2.460 to 2.793 ns, spread 0.333
   eco_final: datapath.decode_low.data\[15\]$_DFF_P_/CLK after its clock trim, latency clk 2.540 test_clk 2.685 at slow, worst check at the register 0.185 ns

The register moved from 2.369 to 2.540 ns, more than the 0.096 ns that
trim-19 estimated on placement parasitics for the new nets. It is no
longer the group's earliest sink. Its worst check fell from +0.249 to
+0.185 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-18 (RTL of 97f369e)
     - signoff-19 (current RTL)
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - worst setup slack, func slow
     - +0.005 ns
     - +0.073 ns (``axi1_wvalid`` to ``axi1_wready``)
   * - worst setup slack, shift and capture slow
     - +0.431 ns, +0.570 ns
     - +1.527 ns, +1.717 ns
   * - hold, func slow / typical / fast
     - +0.254 / +0.142 / +0.070 ns
     - +0.230 / +0.127 / +0.067 ns
   * - worst hold or removal, any mode
     - +0.042 ns (removal, capture fast)
     - +0.067 ns (hold, func and capture fast)
   * - worst capacitance at slow
     - 58.9 of 64 fF
     - 54.4 of 64 fF (``A_DOUT[37]`` of the core 3 write buffer)
   * - worst slew at slow
     - 0.540 of 0.595 ns
     - 0.531 of 0.595 ns (``A_DIN[2]`` of the core 2 queue)
   * - clock slew, typical
     - 94.5 ps
     - 84.4 ps
   * - cells in sign-off's synthesis
     - 35,054
     - 35,130
   * - power on the write workload
     - 107.2 mW
     - 107.9 mW
   * - IR drop at that power (sign-off)
     - 0.429%
     - 0.478% (VSS)
   * - wire length
     - 4.34 m
     - 4.33 m
   * - mutants, all and control
     - 90%, 95%
     - 90%, 95%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

Own checks
----------

.. code-block:: text

   slow corner, func mode, capacitance*1.12
     group      clock      sinks     min    mean     max    skew
     register   reg_clk      366   2.585   2.643   2.675   0.090
     core 0     clk         2668   2.562   2.643   2.747   0.184
     core 1     clk         2636   2.582   2.673   2.780   0.197
     core 2     clk         2565   2.460   2.547   2.673   0.213
     core 3     clk         2213   2.617   2.690   2.793   0.176
     all        clk        10082   2.460   2.636   2.793   0.333
   SRAM offsets 0.777 to 0.896 ns at slow
   check_clock_skew: PASS
   hold buffers 20151 um2 of 1148864 um2 cell area, 1.75% (limit 8.0%)
   SCAN SHIFT PASS: 16 chains, 10440 flops and 0 lockup latches as described, 795 shifts each
   largest drop 0.543% (func, VSS)

The four-state reset check (RTL and netlist), keep-out, TopMetal2 spacing,
the floorplan and scan targets, the flow SDC against the sign-off modes and
the views (abstract, view SDC, Liberty against the block's own timing in
seven mode and corner pairs) passed as well. The clock slew check reads N/A
as before, since no SDC sets a clock-path slew limit.

The spread over ``clk`` is 0.333 ns against 0.40, the widest group 0.213
ns against 0.30, and the insertion delay 2.793 ns against 3.0, all at slow.

Not run on this layout: the throughput runs at ``OUTSTANDING`` 8 and 24,
which do not depend on it (outstanding-19 ran them on the current RTL).
