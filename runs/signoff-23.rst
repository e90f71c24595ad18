signoff-23: late registers trimmed in the last stage
====================================================

Run signoff-23 reruns ``eco_final``, the GDS and the views on the routed
database of signoff-22 (``runs/signoff-22.rst``), in the same clone, with
the trim of late registers of ee87db5 and 6c65d54, then ``make -j4 signoff
SIGNOFF_ARGS=--record``. Every stage before ``eco_final`` was reused. The
first sign-off pass (6c65d54) passed every check but ``rebuilt``, since
``views/`` held signoff-22's views. They were renewed (6e808ba), and the
second pass on 6e808ba is the run recorded here.

Cause and fix
-------------

On signoff-22 the own skew check failed: four core 2 write-buffer
registers reached 3.031 ns at slow, behind a root delay buffer that took
0.472 ns once routed and two skew buffers that the tree stage had added on
placement estimates (design review S10). ``eco_final`` already gave early
registers a delay stage, so it now also takes skew buffers out ahead of
late ones. A skew buffer is taken out when every register it serves lies
more than 0.15 ns over its group's mean at slow, one 0.13 ns stage per
buffer and no further than the mean, and only if the hold of the paths
those registers launch and the setup of those they capture keep 0.05 ns
after the shift at slow and at fast. The first attempt called the trims
ahead of the pass's ``insert_buffer`` calls and stopped with EST-0104, so
the trims now follow every buffer of the pass (6c65d54).

.. code-block:: text

   clock_trim: clock_skew_1238 taken out ahead of 4 registers 0.393 ns over the mean (slice2.u_write_buffer.beats\[3\].beat\[50\]$_DFF_P_/CLK), worst checks at them 0.504 ns at slow and 0.176 ns at fast
   clock_trim: clock_skew_2071 taken out ahead of 4 registers 0.393 ns over the mean (...)
   clock_trim: clock_skew_1239 taken out ahead of 4 registers 0.292 ns over the mean (slice2.u_write_buffer.beats\[3\].beat\[54\]$_DFF_P_/CLK), ...
   (six more ahead of core 1 write-buffer registers 0.154 to 0.169 ns over their mean)
   clock_trim: pass 1, slow, over clk 2.508 to 2.872 ns, spread 0.363
   eco_final: pass 2, no pin within the margins

Nine buffers came out ahead of 35 registers. The lowest check left at a
trimmed register is +0.047 ns.

.. list-table::
   :header-rows: 1

   * - At slow, func
     - signoff-22
     - signoff-23
   * - core 2 spread (ns)
     - 0.494
     - 0.255
   * - core 1 spread (ns)
     - 0.237
     - 0.218
   * - spread over ``clk`` (ns)
     - 0.522
     - 0.363
   * - latest ``clk`` register (ns)
     - 3.031
     - 2.872
   * - ``check_clock_skew``
     - FAIL
     - PASS

Results
-------

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   SIGNOFF PASS halmahera_dmc: 30 passed; not applicable: frozen, levels, faults, record

Setup is +0.065 ns at worst (func, slow, ``axi3_rready`` to
``axi3_arready``) and hold +0.046 ns (func, fast); in shift and capture at
fast hold reads +0.054 and +0.047 ns, the latter at a trimmed register.
Clock pin slew is 60.2 ps at worst at typical. ``runs/signoff.csv`` holds
the figures as the second pass wrote them.

Every own check passes: reset clear (+0.362 ns at slow, +0.279 ns at fast),
clock offset (0.834 ns before to 0.923 ns after at slow, 0.296 ns before to
0.350 ns after at fast), clock skew (0.188 to 0.255 ns per core group,
0.363 ns over ``clk``, 2.872 ns insertion), hold buffers 2.05%, IR 0.566%
(func, VSS, at 1.25 times the power), scan shift on 16 chains, x-check,
keep-out, TopMetal2, floorplan, abstract LEF, views and SDC modes.
``check_clock_slew`` reports N/A, since no SDC sets a clock-path slew
limit.
