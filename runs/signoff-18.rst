signoff-18: a last electrical repair after the second ECO round
================================================================

Run signoff-18 takes the layout of signoff-17 (flow and RTL of commit
97f369e, through both ECO rounds) through the new stage ``eco_final`` and
signs it off. The stage was added in commit 3a05b09 on top of 7d6c5af, the
commit that signoff-17 was signed off on, so every stage up to the second
ECO round kept its stamp and its database, and only ``eco_final``,
``finish``, the views, the chain description and the IR maps ran again.
The small views were then renewed with ``make views-copy`` (commit ff05a0c),
and ``make signoff SIGNOFF_ARGS=--record`` ran on that commit.

Sign-off passed in func, shift and capture at slow, typical and fast.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 356 s
   PASS  slack        63 of 63 items passed, 374 s
   PASS  rebuilt      20 of 20 items passed, 20 s
   PASS  drc          3 of 3 items passed, 1571 s
   PASS  lvs          11 of 11 items passed, 1630 s
   SIGNOFF PASS halmahera_dmc: 30 passed; not applicable: frozen, levels, faults, record

The RTL of this layout is that of 97f369e. The ``CTRL.CKE`` fixes came
later (review items R6 to R11 of the direct command section) and have no
layout yet, so this run does not sign off the current RTL.

The stage
---------

The second ECO round routes the whole block again after its repair, and its
repair never sees those routes. On signoff-17 that reroute took
``slice2.u_read_buffer.beat_data[5]`` from about 253 to 300.4 fF against
the 300 fF limit of its ``sdfrbpq_1`` (``runs/signoff-17.rst``).
``eco_final`` reads the second round's database and its extraction, with
sign-off's capacitance scale at each corner, and buffers every pin within
5% of its slew or capacitance limit with an ``sg13g2_buf_8`` at the net's
driver. Only the new cell is legalized, and only the nets whose pins
changed lose their wires and get a global route. Every other net keeps its
wires and the guides that drew them, and the detailed router runs on that
database.

In the first trial the router read the kept clock wires against their tree
rules (double spacing at default width) and found 1,068 violations after
its first pass, 1,038 of them spacing on clock nets to the rails and pins
near their Metal1 and Metal2 vias. The count did not fall in the next two
passes, and the trial was stopped. The rules are now set aside on the kept
nets for the route and put back afterwards.

.. code-block:: text

   eco_final: slice2.u_read_buffer.beat_data[5]$_DFF_P_/Q 0.3004 of 0.3000 capacitance, sg13g2_buf_8 at slice2.u_read_buffer.beat_data[5]$_DFF_P_/Q for 3 loads
   eco_final: 1 new cells, 2 nets routed again (slice2.u_read_buffer.beat_data\[5\], eco_final_net19607), 54356 nets keep their wires
   eco_final: routing rules set aside on 398 kept nets
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The stage took 20 minutes on 8 threads, against about 100 minutes for an
ECO round that routes every net again.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco2-17f (signoff-17)
     - eco-final-17 (signoff-18)
   * - ``beat_data[5]`` of the core 2 read buffer, wire at nominal
     - 260.6 fF, 300.4 fF with pins at slow
     - 0.5 fF to the buffer, which drives 205.2 fF of wire
   * - nets whose extracted capacitance moved by more than 0.1 fF
     - 
     - 56 besides the two routed again: 17 less (up to 29.5 fF,
       ``beat_data[37]`` beside it), 39 more (up to 10.8 fF)
   * - worst slew and capacitance, flow extraction at slow
     - 0.5402 of 0.5952 ns, 0.3004 of 0.3000 pF
     - 0.5402 of 0.5952 ns, 0.0589 of 0.0640 pF
   * - setup and hold, flow extraction
     - +0.01 ns, +0.07 ns
     - +0.01 ns, +0.07 ns

So the router did move some neighbours while it cleared the new net's
shorts, and the stage's own check on its new extraction is what shows that
no pin came near a limit. The stage of commit 3a05b09 did not repeat its
repair if one did. Commit 6ea032d makes it repeat the repair on its own
extraction, up to three passes, with each extraction in a session of its
own. A trial of that on eco2-17f with the margins raised to 10% (run
eco-final-17c) buffered three pins in its first pass and found none in its
second.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-17
     - signoff-18
   * - verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS, 30 checks
   * - worst setup slack, func slow
     - +0.005 ns
     - +0.005 ns (0.005096)
   * - worst setup slack, shift and capture slow
     - +0.431 ns, +0.569 ns
     - +0.431 ns, +0.570 ns
   * - hold, func slow / typical / fast
     - +0.246 / +0.133 / +0.067 ns
     - +0.254 / +0.142 / +0.070 ns
   * - hold or removal at worst (capture fast)
     - +0.042 ns
     - +0.042 ns
   * - worst capacitance at slow
     - 300.4 of 300 fF
     - 58.9 of 64 fF (``A_DOUT[29]`` of the core 1 read buffer)
   * - worst slew at slow
     - 0.540 of 0.595 ns
     - 0.540 of 0.595 ns (``A_DIN[30]`` of the core 1 queue)
   * - clock slew, typical
     - 94.5 ps
     - 94.5 ps
   * - power on the write workload
     - 107.2 mW
     - 107.2 mW
   * - IR drop at that power (sign-off)
     - 0.429%
     - 0.429%
   * - wire length
     - 4.34 m
     - 4.34 m

Own checks
----------

Every own check passed after sign-off on the same build. The clock check,
read with sign-off's capacitance, gives the figures of signoff-17. The
extracted capacitance of one clock net moved by 3.6 fF and that of every
other clock net by less than 0.15 fF:

.. code-block:: text

   slow corner, func mode, capacitance*1.12
     group      clock      sinks     min    mean     max    skew
     register   reg_clk      366   2.590   2.624   2.674   0.084
     core 1     clk         2635   2.606   2.726   2.854   0.248
     all        clk        10081   2.500   2.679   2.854   0.354
   SRAM offsets 0.788 to 0.855 ns at slow
   check_clock_skew: PASS

The other own checks: four-state reset (rtl and netlist), scan shift through
16 chains of 10,439 flops, hold buffers 1.88% of the cell area, IR drop at
1.25 times the power 0.506% at worst (func, VSS), keep-out, TopMetal2
spacing, the floorplan targets, the flow SDC against the sign-off modes,
and the views (abstract, view SDC, Liberty against the block's own timing
in seven mode and corner pairs). The clock slew check reads N/A as before,
since no SDC sets a clock-path slew limit; sign-off's clocks check measured
94.5 ps at typical.

Not run on this layout: the throughput runs at ``OUTSTANDING`` 8 and 24,
which do not depend on it.
