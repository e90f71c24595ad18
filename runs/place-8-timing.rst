place-8: placed timing of the grant path
========================================

Placement of the 34,971-cell netlist (``OUTSTANDING`` 8) with scan flops,
clock gates, 5% OCV and 0.2 ns uncertainty, on placement parasitics with
ideal clocks. The placement stage runs ``repair_design`` but not
``repair_timing``, which the flow leaves to the clock-tree stage.

.. code-block:: text

   tns max -75.391
   wns max -0.888
     worst_ns  failing  from unit -> to unit
       -0.888       14  arbiter -> top
       -0.880       71  arbiter -> slice0.u_head
       -0.865       18  arbiter -> arbiter
       -0.595       28  datapath.decode_low -> datapath

Every failing path starts at the arbiter's registered previous grant
(``last_act``) or ready flags and runs through the grant select into a head
register, the DFI command register or the arbiter's own offer registers:
the grant path of the plan. Its logic takes 6.85 ns from clock to the data
pin against the 5.9 ns budget before derate, with 20 cells, because
minimum-size cells drive the select's fanout (an ``a221oi_1`` driving
0.057 pF with a 1.18 ns slew, a ``nand2_1`` driving 0.066 pF). The second
group is the read-data SEC-DED decode into its output register.

The target of this stage, a worst slack no worse than -0.36 ns (5% of the
period), is not met. The arbiter alone met 7.14 ns after ``repair_timing``
on an unplaced netlist, so the next run adds setup repair to placement, and
the grant path is the first RTL candidate for a registered pre-select if
repair does not close it. The data path and arbiter also sit in the middle
of the die, about 1 mm from the DFI pins, because nothing holds them in the
east region; a region for them is the floorplan's next change.

Run place-8r (commit f666bdf) adds a short setup repair after scan stitching
(``repair_timing -setup -repair_tns 100 -skip_last_gasp``, about 8 s) and
shares each tie cell among at most eight loads. The grant path now arrives
with 5.86 ns of logic and wire after the 0.70 ns clock-to-output, against
the 5.9 ns budget, and the target of this stage is met.

.. code-block:: text

   clock            wns_ns     tns_ns    failing
   clk               0.036      0.000          0
   reg_clk           1.750      0.000          0
   test_clk          1.805      0.000          0
     worst_ns    < 0.5  from unit -> to unit
        0.036       52  arbiter -> slice2.u_head
        0.089       21  slice0.u_write_buffer.u_sram -> datapath
        0.123       24  arbiter -> top

.. list-table::
   :header-rows: 1

   * - Run
     - WNS on clk (ns)
     - TNS (ns)
     - Failing endpoints
   * - place-8 (no setup repair)
     - -0.888
     - -75.39
     - many, all from the arbiter and the read decode
   * - place-8r
     - +0.036
     - 0
     - 0

Three other placements of the same netlist without the repair read
-0.155, -0.160 and -0.464 ns, so the margin depends on the repair step.
