cts-8: clock tree of the frozen netlist
=======================================

The clock-tree stage (``flow/cts.tcl`` with ``flow/halmahera_dmc/clock.tcl``,
commit 1517f5f) ran on the placed database of the frozen netlist. The tree
builder makes the register trees below each group gate, with the SRAM clock
pins taken off them. The stage then balances the leaves within each group,
brings the five group trees of both domains to one mean latency, hangs each
core's SRAMs on a trunk from its group root, trims their offset, and brings
the two domains together on ``test_clk``.

.. code-block:: text

   cts: 2 clock nets over the fanout limit of 8 split
   cts: skew round 0, 2435 buffers on 1406 leaf nets
   cts: register trees balanced to 4.228 ns at the slow corner
   cts: test_clk reaches the register domain 0.456 ns after the core domain
   cts: test_clk reaches the register domain 0.052 ns after the core domain, after 2 rounds

Figures from ``make check-clock-skew`` and ``make check-hold-buffers`` on
the database of this run, with placement parasitics (before routing):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - mean insertion delay, clk / reg_clk
     - 4.266 / 4.267 ns
     - 2.055 / 1.827 ns
   * - skew within a group, worst
     - 0.200 ns (core 3)
     - 0.274 ns (core 2)
   * - skew over clk
     - 0.222 ns
     - 0.317 ns
   * - skew over test_clk in capture
     - 0.222 ns
     - 0.345 ns
   * - SRAM clock offset
     - 0.863 to 0.948 ns
     - 0.405 to 0.544 ns
   * - hold buffers
     - 1,421 ``sg13g2_dlygate4sd3_1``, 2.05% of cell area
     - 

Three faults of earlier runs of this stage were fixed first. The
functional one-period bound on ``rst_n`` covered the test-mode bypass in
the merged SDC (-3.60 ns in cts-dev). In the test modes the register domain
reached ``test_clk`` 0.44 ns after the core groups, because the trees are
balanced on ``clk`` and ``reg_clk``, which enter the two muxes from other
ports. And two functional gate trees had a root buffer with 16 loads,
over the kit's fanout limit of 8.

The tree holds 2,394 buffers from the tree builder and 3,724 delay buffers
added at leaf nets to bring early clusters up to each group's latest. Most
early clusters are registers without a functional clock gate, which the
tree builder balances only coarsely against the gated ones. The insertion
delay of 4.27 ns at slow, 60% of the period, follows from that and from
group trees that each span the die. It costs the cross-group paths about
0.4 ns of derate at slow. Shortening it (the tree builder's level
balancing, or gates with their own subtrees planned per region) is open.

After the tree, setup repair left one endpoint in the merged SDC, the
enable of the core 2 group gate (-0.94 ns), which the tree builder had
moved among its group 1.5 mm from the shift phase counter. That path
exists only in shift, where it has 10 ns, and its slew is repaired in the
route stage. Hold repair added the 1,421 delay cells above with a margin
of 0.03 ns.

A run of the same stage with the tree builder's ``-balance_levels`` on a
working copy added the same number of leaf delay buffers in the first round
(2,435) and reached the same group latencies, so level balancing does not
explain the early clusters.

The clock path of a core 3 register at slow shows where the 4.27 ns goes:
0.71 ns from the pin through the mux to the first tree buffers, 1.05 ns in
eleven ``delaybuf`` cells that the tree builder adds ahead of the group
gate to balance the gates' subtrees, 0.19 ns in the gate, 0.39 ns in the
stage's balance chain, 0.30 ns in two more tree-builder delay cells, five
H-tree levels (0.66 ns), and a leaf delay buffer and the leaf (0.26 ns). A
run with ``-no_insertion_delay`` on a working copy dropped the tree
builder's padding and reached 3.45 ns, but then needed 8,858 leaf delay
buffers instead of 3,724, because the functional gates' subtrees were no
longer balanced against the ungated leaves. It was not adopted. Delay put
once on each ungated branch, rather than on each leaf, is the change that
would shorten the tree without the extra cells.
