cts-dev: first clock tree of the placed netlist
===============================================

The clock-tree stage (``flow/cts.tcl`` with ``flow/halmahera_dmc/clock.tcl``)
ran on a working copy of the placed database. The SRAM clock pins hang on
an early branch of their group's tree, so that they are clocked ahead of
the registers beside them (review R6).

.. code-block:: text

   macro                                           offset     macro registers
   slice0.u_queue.u_sram.u_macro                    0.912     3.131     4.043
   slice1.u_queue.u_sram.u_macro                    0.868     3.132     4.000
   slice3.u_read_buffer.u_sram.u_macro              0.921     3.175     4.096

The offset is 0.87 to 0.93 ns at the slow corner against the planned 0.85 ns,
and the worst hold slack after repair is +0.03 ns, on an SRAM data input.
The insertion delay is about 3.1 ns to the macros and 4.0 ns to the
registers, which is long for a 7.14 ns period and the first thing to
shorten.

One path group fails: the reset ports reach the flops through the test-mode
bypass of the reset synchronizers in the flow's merged SDC, where
``test_mode`` is left free, and the one-period bound on ``rst_n`` then
covers a path that exists only in the test modes.

.. code-block:: text

   slice2.u_read_buffer.beat_count[5]$_DFFE_PN0P_/RESET_B    6.91   10.51   -3.60 (VIOLATED)

Next: bound the reset ports only in the functional mode of the merged SDC
and give the bypass path the scan budget. Global routing of this database
was still iterating on overflow when the session ended, so routing, GDS and
the full sign-off have not run.
