cts-16: tree stage balanced on the routed clock wire (trial)
============================================================

The clock tree of signoff-16 misses its own limits at slow (0.325 ns in the
core 1 group, 0.511 ns over ``clk``, 3.166 ns insertion). This record holds
a study of where those figures come from, a trial of a changed tree stage
run to the route stage on the placement of signoff-15, and the design
review of that change (*Halmahera-DMC design review*, Fitted clock wire,
split gate feeds and wider SRAM trunks). The third trial, which builds on
it, is now the flow's tree stage (runs/cts-17.rst).

Every latency here is the mean of early and late rising-edge arrival at a
register clock pin in func mode, as the own clock check measures it.
"Extracted" means a nominal extraction made as the flow's extraction script
makes one, read for every corner. Scratch OpenROAD sessions with two
threads and one corner each made the figures not taken from a stage log.

Where the skew and the insertion come from
------------------------------------------

On the signoff-15 final layout, which has the same tree as signoff-16, a
scratch query reproduces the own check exactly (0.509 ns over ``clk``,
0.340 ns in core 1, 3.163 and 3.144 ns insertion).

.. list-table::
   :header-rows: 1

   * - Leaf
     - Latency at slow
     - What sets it
   * - ``slice0.u_write_buffer.beats[1].beat[19]`` (latest ``clk``)
     - 3.163 ns
     - 0.881 ns of group balance (six ``buf_4``), a fanout split buffer
       behind the gate feed root (0.207 ns) and the functional gate
       (0.253 ns)
   * - ``datapath.decode_high.check[0]`` (earliest ``clk``, core 2)
     - 2.655 ns
     - seven root-delay ``buf_2`` (0.715 ns) and a five-level tree of
       long nets (0.646 ns)
   * - ``slice1.u_write_buffer.slot_keep[16]`` (latest core 1)
     - 3.066 ns
     - feed split (0.210 ns), gate (0.237 ns) and gate driver (0.170 ns)
   * - ``slice1.u_front.write_entries[1].record[34]`` (earliest core 1)
     - 2.725 ns
     - a 700 um feed net whose delay fell from 0.113 to 0.030 ns once
       routed

The clock paths of the tree stage's database and of the final layout are
the same cell for cell, so every change after the tree stage comes from the
parasitics. The tree stage balances on the kit's clock wire, 2.49 ohm/um.
Once routed, the group means fell by 0.037 ns (register) to 0.231 ns
(core 2), and branches of long wire fell much further than branches of
delay cells. The two ``clk`` leaves above were 0.179 ns apart on the tree
stage's estimate and 0.508 ns apart once routed.

The tech LEF gives Metal2 to Metal5, the layers the clock routes on,
0.103 ohm per square at 0.21 um, which is 0.49 ohm/um. The kit's clock wire
figure is close to the total resistance over length of routed clock nets,
most of it in the via stacks at the pins, which add little delay on a long
net. A clock wire of 0.5 ohm/um with the kit's capacitance put every group
mean of the signoff-15 tree within 0.012 ns of the extracted layout at slow
and within 0.024 ns at fast.

In every core group the latest unbalanced branch is a gated one (feed root,
fanout split, functional gate, gate driver), and every other branch is
delayed to it. The trunk to the core 2 queue SRAM takes 1.04 ns in eight
``buf_8`` stages, so with the 0.85 ns offset that macro alone holds the
balance target at 2.83 ns or more.

The change
----------

- After the tree builder, the stage balances on a clock wire of 0.5 ohm/um
  with the kit's capacitance.
- Each strip's gate feed root is split by position when it is built, at
  most 8 gate clock pins a root, which removes the fanout split stage.
- SRAM trunks use ``buf_16`` every 400 um in place of ``buf_8`` every
  250 um.
- A group that ends more than half a stage over its balance target loses
  its last balance buffer.

Trial
-----

The tree stage ran on the placement of signoff-15 (cts-16), then the route
stage (route-16). Only those two stages ran. The routed database was
extracted and the own clock check run on it, with that SPEF for every
corner.

.. list-table::
   :header-rows: 1

   * - Figure at slow (limit)
     - signoff-15 route stage
     - route-16
   * - skew within groups, register / core 0 / 1 / 2 / 3 (0.30 ns)
     - 0.097 / 0.267 / 0.325 / 0.331 / 0.217 ns
     - 0.050 / 0.192 / 0.247 / 0.173 / 0.251 ns
   * - skew over ``clk`` (0.40 ns)
     - 0.503 ns
     - 0.330 ns
   * - insertion, ``clk`` / ``reg_clk`` (3.0 ns)
     - 3.161 / 3.146 ns
     - 2.856 / 2.684 ns
   * - SRAM offsets (0.70 to 1.00 ns)
     - 0.784 to 0.917 ns
     - 0.872 to 0.965 ns
   * - own clock check, func and capture, slow and fast
     - FAIL
     - PASS
   * - balance target of the tree stage (stage log)
     - 3.048 ns
     - 2.662 ns
   * - hold buffers, tree stage / route stage
     - 857 / 228
     - 739 / 647
   * - setup / hold on the route stage's own extraction (func)
     - +0.13 ns slow / +0.04 ns fast
     - +0.03 ns slow / -0.01 ns fast

The 0.5 ohm/um estimate predicted the routed group means of route-16
within 0.02 ns. The global-route estimate read every group 0.14 to 0.27 ns
later than the extraction, on both trees, and the own check on a tree
database, which uses the kit's wire, now fails a tree that passes once
routed.

Review findings
---------------

The design review found the change not ready (items P28 to P33):

- P28 (high). One functional-gate clock pin reads 0.154 ns at typical on
  route-16 against sign-off's 0.150 ns clock-pin limit. The feed roots are
  cut into equal chunks by rank in x, ignoring gaps, and before the tree
  builder, which then moves the gates to their registers.
- P29 (medium). The top SRAM offset is 0.965 ns routed, and 0.994 ns with
  the capacitance that sign-off uses at slow.
- P30 (low). The group-balance trim never ran in the trial.
- P31 (low). The route stage added 647 hold buffers, 357 of them on input
  port paths that its global-route view reads late.

Second trial on the review findings
-----------------------------------

A second change on top of the first (cts-16b, route-16b) kept the
0.5 ohm/um wire, the ``buf_16`` trunks and the trim, and answered P28 to
P30. Each strip again gets one feed root at its end before the tree
builder. After it, a root with more than 8 gates, or with a gate more than
200 um away, is split by the gates' final positions into clusters of at
most 8 gates within 100 um, each with a root of its own on the spine tap
net. SRAM macros are trimmed above 0.90 ns, and the trim keeps a group's
stage when a macro of that group would fall under 0.75 ns.

.. list-table::
   :header-rows: 1

   * - Route stage, extracted
     - route-16
     - route-16b
   * - own clock check, func and capture, slow and fast
     - PASS
     - PASS
   * - worst group skew / over ``clk`` at slow
     - 0.251 / 0.330 ns
     - 0.290 / 0.329 ns
   * - insertion ``clk`` / ``reg_clk`` at slow
     - 2.856 / 2.684 ns
     - 2.782 / 2.591 ns
   * - SRAM offsets at slow, nominal / capacitance times 1.12
     - 0.872 to 0.965 / up to 0.994 ns
     - 0.808 to 0.965 / up to 1.005 ns
   * - worst clock-network pin slew at typical (limit 0.150 ns)
     - 0.154 ns
     - 0.203 ns (``clock_strip_root_gates_17/A``)
   * - clock pins over 0.150 / 0.140 ns at typical
     - 1 / 4
     - 9 / 15
   * - route stage hold buffers
     - 647
     - 462
   * - func setup slow / hold slow / hold fast, own extraction
     - +0.03 / +0.06 / -0.01 ns
     - +0.15 / +0.11 / +0.04 ns

No functional gate is now more than 192 um from its feed root, but every
pin over the slew limit is on one of four spine tap nets of about 1,100 um
(half-perimeter) that now reach roots moved in among their gates: the
roots' inputs, the first root-delay ``buf_2`` after them and an antenna
diode. The tap nets need a repeater where they enter a strip, as the spine
has one every 400 um, or the moved roots a bound on their distance from
the strip end. Routing moved the SRAM offsets by up to +0.088 ns, twice as
far as in the first trial, which puts one macro over 1.00 ns with sign-off's
capacitance at slow. The cause was not analysed. The trim did not fire, so
its SRAM floor was not exercised. Neither trial went into the flow as it
stood.

Not run or not checked
----------------------

- The ECO rounds, finish, views and sign-off on either trial. Every routed
  figure above is the route stage's.
- Shift at slow and typical, and the typical corner in func. In the second
  trial, slew was read at typical only, and the tap nets' routed lengths
  were not measured.
