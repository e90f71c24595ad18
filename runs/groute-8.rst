groute-8: global-route layer adjustments from the congestion map
================================================================

The first global route of the clock-tree database (stage script of
commit 29cd5fe, adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5) did not converge. After 50 extra iterations the router
took the non-default rule off a clock net and started another 50, and the
run was stopped after about 30 minutes.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_clock_control.scan_group\[3\].core_gate.gated_clk_regs
   [INFO GRT-0102] Start extra iteration 1/50

Global routes with a capped number of iterations and ``-allow_congestion``
then located the overflow. It sat on the horizontal layers, Metal3 and
Metal5, in 80 small regions of one or two tracks each: along the channel
inside the core 2 and core 3 stacks (y from 400 to 490 um) and at both
ends of those channels, where the SRAM data nets run east and west to
their registers. Metal2 and Metal4 were below half their derated capacity.

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:22 usage:23 overflow:1
     bbox = (223.2000, 446.4000) - (230.4000, 453.6000) on Layer -

The horizontal layers therefore keep more of their tracks. Metal2 stays the
most derated, since crowding it slows detailed routing most.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Metal2 / Metal3 / Metal4 / Metal5
     - Iterations
     - Overflow (Metal3, Metal5)
   * - groute-8a
     - clock tree, clock nets not identified (no SDC read)
     - 0.65 / 0.5 / 0.15 / 0.15
     - 15
     - 1,504 (425, 289), and 790 on Metal2 and Metal4
   * - groute-8b
     - the same
     - 0.45 / 0.35 / 0.15 / 0.15
     - 15
     - 102 (42, 59)
   * - groute-8e
     - clock tree with the route stage's ties and repair, flow SDC read
     - 0.45 / 0.35 / 0.15 / 0.15
     - 20
     - 17 (7, 10)
   * - groute-8f
     - the same
     - 0.4 / 0.25 / 0.1 / 0.1
     - 14
     - 0, in 2 minutes 35 seconds

A run with 0.3 on every layer had not converged after 20 iterations and
was stopped. The route stage now uses the adjustments of groute-8f. These
runs were made on working copies of the stage scripts after commit
b8785d7, and none went on to detailed routing.
