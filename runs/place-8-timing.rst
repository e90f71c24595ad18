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
