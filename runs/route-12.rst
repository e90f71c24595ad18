Route 12: global-route estimates against the extraction, and the shift reference
================================================================================

Global route against the extraction
-----------------------------------

On route-11 the route stage's repair left -0.28 ns of setup at global route,
and the ECO round's extraction of the same database read -1.30 ns. A query of
route-11 (the route stage's database with its global-route estimates, then
with the round's nominal extraction) traced the worst endpoint, the slice 0
read buffer's ``A_MEN``, through three nets whose capacitance grew from
0.194, 0.179 and 0.159 pF to 0.244, 0.275 and 0.202 pF, so the slack went from
+0.107 to -1.304 ns.

Over every signal net the two agree on the total (438 pF extracted against
470 pF estimated) but not on long nets. Of the 1,490 nets estimated above
50 fF, 357 were extracted at more than 1.3 times their estimate, and
``net14045`` (a ``buf_1`` driving a ``nand2_1`` 615 um along the same row)
at 3.0 times (53.6 against 161.4 fF). Fitting the extracted wire capacitance
to the routed length on each layer (``scripts/layer_capacitance.tcl`` and
``scripts/fit_layer_capacitance.py``, 10,076 nets over 50 um) shows the
cause:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit estimate, fF/um
     - Fitted to the extraction, fF/um
     - Routed length on route-11, um
   * - Metal2
     - 0.169
     - 0.156
     - 529,814
   * - Metal3
     - 0.183
     - 0.153
     - 833,148
   * - Metal4
     - 0.166
     - 0.164
     - 343,153
   * - Metal5
     - 0.086
     - 0.209
     - 419,185

The global router puts long horizontal nets on Metal5, where the kit's
estimate is 2.4 times too low. Sign-off also scales the extracted
capacitance by 1.12 at slow and 0.88 at fast, which the flow did not. Since
commit e6343b3 the route stage and the ECO round estimate each layer with
the fitted value and scale every capacitance per corner as sign-off does
(``flow/corner_rc.tcl``), and the round reads its SPEF once per corner with
the scaled unit. The SPEF reader stops on a file whose capacitance unit is
not ``1 PF`` (seen on ``tests/cases/spef_capacitance_in_ff.spef``).

The shift reference
-------------------

In shift, ``test_clk`` clocks only the two ``clock_control.shift_phase``
registers, and the test-port budgets count from them. On signoff-11 they
sat on the core clock mux output at 0.372 ns while the registers that the
ports feed are clocked near 3.3 ns. Commit 210fa4c puts a ``buf_2`` chain
ahead of them in the tree stage, balanced at slow to the core groups' mean
(cts-12):

.. code-block:: text

   cts: shift phase registers at 0.361 ns, core groups at 3.066 ns
   cts: shift phase registers at 2.547 ns, core groups at 3.066 ns
   cts: shift phase registers at 2.981 ns, core groups at 3.066 ns
   cts: shift phase registers at 3.103 ns, core groups at 3.066 ns
   cts: 2 shift phase registers on 25 delay buffers at 3.103 ns, core groups at 3.066 ns

The review of the change (design review P23) found the chain 0.105 ns
early at fast, where shift input hold then read -0.08 ns on 70 endpoints
with placement estimates. Commit 870d33b trims it at fast in the ECO round
on the extracted routes.

route-12
--------

The route stage of commit e6343b3 ran on cts-12 with the fitted layer
capacitance and the corner scaling, where route-11 had used the kit's
estimates at the nominal value. Its global route had no overflow.

.. list-table::
   :header-rows: 1

   * - Figure at global route, slow
     - route-11
     - route-12
   * - worst setup slack before repair
     - -2.16 ns (TNS -163.3 ns)
     - -4.00 ns (TNS -623.8 ns)
   * - after repair
     - -0.28 ns (TNS -0.28 ns)
     - -0.10 ns (TNS -0.10 ns)
   * - hold after repair
     - +0.08 ns
     - +0.08 ns
   * - worst pins over the slew and capacitance limits after repair
     - ``place13949/A`` 2.57 ns against 2.51; an SRAM output at its
       0.06 pF limit
     - ``slice3.u_write_buffer`` ``A_ADDR[2]`` 0.70 ns against 0.60; a
       register output at 0.31 pF against 0.30
