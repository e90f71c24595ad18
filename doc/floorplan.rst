Halmahera-DMC floorplan
=======================

The floorplan of ``halmahera_dmc`` is built by
``flow/halmahera_dmc/floorplan.tcl`` from the synthesized netlist, and its
power grid by ``flow/halmahera_dmc/pdn.tcl`` after scan replacement. Both
scripts find the macros and ports by name and derive every position from
the outline, so a new netlist gives a new floorplan without edits. The
settings that drive them are in ``flow/halmahera_dmc/floorplan.mk``.
The figures below come from the frozen netlist of 34,971 cells and 10,445
flops (``OUTSTANDING`` = 8), from which the outline was fixed at RTL freeze.

Outline
-------

The outline is a rectangle 1.2 times wider than tall. Its size is the
smallest, in whole rows, at which the standard cells and the macros fill 52%
of the core less the keep-out. Scan replacement follows the floorplan, so
every flop is counted at the area of ``sg13g2_sdfrbp_1`` (68.95 um2).
Replacement picks ``sg13g2_sdfrbpq_1`` (63.50 um2) for most flops, so the
measured utilization after it is slightly below 52%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Frozen value
   * - standard cells, flops as scan flops
     - from the netlist
     - 937,158 um2
   * - macros
     - 4 x 784.48 x 64.36 + 8 x 784.48 x 118.78 um
     - 947,401 um2
   * - core less keep-out, needed
     - (cells + macros) / 0.52
     - 3,624,152 um2
   * - die
     - W = 1.2 H, H in whole rows of 3.78 um
     - 2163.84 x 1803.06 um
   * - core
     - die less 9.60 um (20 sites) east and west and 11.34 um (3 rows)
       north and south
     - 2144.64 x 1780.38 um
   * - keep-out
     - x above W - W/4, y above H - H/5, edges moved out to the site and row
       grid
     - 540.96 x 362.88 um
   * - utilization
     - over the core less the keep-out
     - 51.9% (51.8% measured after scan replacement and placement)

The plan's 1930 x 1610 um rested on 600,000 um2 of cells. The frozen
netlist has 1.6 times that, which is why the outline is larger. At RTL freeze
the die size was written into ``FLOORPLAN_OUTLINE``, so it no longer follows
the netlist. Setting it empty sizes the outline from a new netlist again.

The margins between die and core carry only the signal pins, which are 1 um
deep. ``initialize_floorplan`` places the core's corner on the site and row
grid counted from the die's corner, so the margins are whole sites and rows.

Keep-out
--------

The northeast corner holds the SoC's process monitor. It is covered by a
hard placement blockage and by routing obstructions on every routing and cut
layer from Metal1 to TopMetal1. The rows under it are cut at its west edge,
so no cell, rail, strap or signal can be placed there. TopMetal2 above it is
left to the SoC.

Pins
----

Each interface's pins are spread evenly over their span in bus order
(``lsort -dictionary`` of the port names), alternating between two layers of
the edge's direction. Pin centres lie on the 0.48 um (vertical layers) or
0.42 um (horizontal layers) track grid. Every signal pin is on Metal2 to
Metal5.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
     - Layers
     - Pins
     - Frozen pitch (um)
   * - ``axi0_*``
     - west
     - height of the core 0 stack
     - Metal3, Metal5
     - 266
     - 1.46
   * - ``axi1_*``
     - west
     - height of the core 1 stack
     - Metal3, Metal5
     - 266
     - 1.46
   * - ``axi2_*``
     - south
     - width of the core 2 stack
     - Metal2, Metal4
     - 266
     - 2.95
   * - ``axi3_*``
     - south
     - width of the core 3 stack
     - Metal2, Metal4
     - 266
     - 2.95
   * - ``dfi_*``
     - east
     - core bottom to the keep-out
     - Metal3, Metal5
     - 198
     - 7.22
   * - ``axil_*``, ``irq``
     - north
     - first third between the core 0 stack and the keep-out
     - Metal2, Metal4
     - 107
     - 2.14
   * - clocks, resets, ``test_mode``
     - north
     - second third
     - Metal2, Metal4
     - 6
     - 38.2
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - last third
     - Metal2, Metal4
     - 33
     - 6.95

Core 0's pins therefore lie north of core 1's, and core 2's west of core 3's,
each beside its own stack.

Macro stacks
------------

Every SRAM pin is on the macro's bottom edge on Metal2, so a macro's pin edge
must face a channel. Each core's three macros form a stack 784.48 um wide,
top to bottom:

#. the write buffer (256x64), R0, pins down
#. a channel of at least 80 um
#. the read buffer (256x64), MX, pins up into the same channel
#. the queue (64x64), R0, under the read buffer with its pins down

Every macro lower edge is on the row grid, which rounds each part up to whole
rows.

.. list-table::
   :header-rows: 1

   * - Part
     - Height (um)
     - Whole rows (um)
   * - write buffer
     - 118.78
     - 120.96
   * - channel and read buffer
     - 80 + 118.78
     - 200.34 (channel 81.56)
   * - queue
     - 64.36
     - 68.04 (3.68 above it)
   * - stack
     - 381.92
     - 389.34

Macros are found by master and instance path: the slice number comes from
``slice<n>``, the 64x64 master is the queue, and ``write`` or ``read`` in the
path tells the two buffers apart. A missing, doubled or unrecognized macro
stops the stage. No macro is rotated.

The stacks stand in three rows. Core 0's top edge is the core's top edge,
core 1 is below it, and cores 2 and 3 are side by side at the bottom. The
core height left after three stacks is shared equally, in whole rows, by the
two channels between stack rows and the south band, and must be at least
80 um each. The queues of cores 0 and 1 face the channels between rows, and
those of cores 2 and 3 face the south band.

.. list-table::
   :header-rows: 1

   * - Space
     - Rule
     - Frozen value (um)
   * - west band
     - die edge to x = 150, stacks of cores 0, 1 and 2 start at 150.24
     - 140.64 of core
   * - channel inside a stack
     - at least 80, whole rows
     - 81.56
   * - channels between stack rows
     - (core height - 3 x 389.34) / 3, whole rows
     - 204.12
   * - south band
     - the rest
     - 204.12
   * - between the bottom stacks
     - half the width left beside them
     - 217.28
   * - east of the core 3 stack
     - the other half
     - 217.76

The east region below the keep-out, east of the core 0 and core 1 stacks and
above the core 3 stack, is left open for the arbiter, the queue heads, the
data path and the DFI registers. The north middle, under the north pins, is
left open for the register file, the clock control and the reset
synchronizers. Placement is not fenced, so these units are placed by their
connections and timing.

Rows are cut 9.6 um from the macros' sides and one row (3.78 um) from their
top and bottom, so that a channel of 81.56 um keeps 74 um of rows. Soft
placement blockages cover the first 60 um at each end of every buffer
channel, where the channel logic meets the traffic around the stack.

The channels were judged by global routing of the flow's own placement
(timing-driven, with scan stitching and repair buffers), with capacity
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. On the netlist
of 42,318 cells (``OUTSTANDING`` = 16), with 4.8 um side halos and no
blockages, it overflowed by 472, mostly at the ends of the core 3 stack's
channel. With the blockages and the 9.6 um halos the overflow fell to 67,
left at the same channel ends and, one track at a time, along the pin edge
of core 0's read buffer, where a routing cell lies almost wholly over the
macro. The present netlist's placement routed globally with no overflow.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch for each net (um)
     - Connection
   * - Metal1
     - rails on the rows
     - 0.44
     - 3.78 per rail pair
     - stacked vias to TopMetal1
   * - TopMetal1
     - vertical straps over the core, VDD and VSS 40 um apart
     - 10
     - 80
     - Metal1, Metal5, TopMetal2
   * - Metal5
     - horizontal straps over each SRAM only
     - 2
     - 2 or 3 per macro
     - Metal4 supply pins, TopMetal1
   * - TopMetal2
     - one VDD and one VSS bar along the north and south core edges, 1 um
       inside the core
     - 15, 6 apart
     - 2 per net
     - TopMetal1

Every cell and macro supply pin is connected by ``global_connect`` rules that
the floorplan stage stores in the database: ``VDD``, ``VDD!`` and
``VDDARRAY!`` to ``VDD``, and ``VSS`` and ``VSS!`` to ``VSS``. Later stages
only call ``global_connect``.

The SRAM supply pins run upright on Metal4, ``VDD!`` over the lower 38.8 um
of the macro and ``VDDARRAY!`` over the rest, and ``VSS!`` over the whole
height. The Metal5 straps of a 256x64 macro lie 19 and 99 um (VDD) and 59 um
(VSS) above its lower edge, so that a VDD strap crosses both pin groups
whether the macro is R0 or MX. Those of a 64x64 macro lie at 9 and 54 um
(VDD) and 31.5 um (VSS). Every Metal4 supply pin of all twelve macros gets a
Via4.

Horizontal Metal5 straps over the cells, as drawn in the specification's
floorplan, were left out because they run parallel to the Metal1 rails and so carry no cell
current, and because with them pdngen stopped on PDN-0179 (channels it could
not repair beside every strap). Metal5 over the cells stays free for
signals.

Both TopMetal2 bars of an edge run side by side for the whole edge and are
wider than 5 um, so they are kept 6 um apart against the kit's TM2.bR rule
(5 um). The TopMetal1 straps stop at the keep-out's south edge, and the
north bars end at the last strap that reaches them, west of the keep-out.
The area under the keep-out is therefore fed from the south bars alone.

The block's supply pins are six tap sites for each net, 10 um wide on the
bars: three on the north edge and three on the south edge, at 1/6, 1/2 and
5/6 of the span that both bars of the edge cover. These are the points where
the SoC lands its TopMetal2 taps, and the sources to give sign-off for the
IR check. ``pdn.tcl`` prints them. Frozen values:

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - x (um)
     - y (um)
   * - VDD
     - north
     - 313, 810, 1306
     - 1762.22
   * - VSS
     - north
     - 313, 810, 1306
     - 1783.22
   * - VDD
     - south
     - 406, 1090, 1773
     - 19.84
   * - VSS
     - south
     - 406, 1090, 1773
     - 40.84

IR drop estimate
----------------

The sign-off limit is 1.6% of the supply at the write stream's own power,
19.2 mV at 1.2 V for each net. For the estimate the block is taken at
200 mW, 167 mA for each net, spread evenly over the core less the keep-out
at 4.6e-8 A/um2.

A TopMetal1 strap of width w at pitch p with both ends fed drops
J p L^2 r / 8, where r = 0.021 / w ohm/um. Between the bars, L is 1740 um and
the drop is 2.9 mV. A strap south of the keep-out is fed from one end only
and drops J p L^2 r / 2 over L = 1420 um, 7.8 mV. The south bars carry about
100 mA of each net, half the core's current and the rest of the keep-out
columns', so each south tap carries about 33 mA. Along a 15 um bar, with
its load spread 375 um either side of the tap, the drop is about 3.0 mV. The
rails and the stacked vias add well under 1 mV. The worst column, under the
keep-out, is estimated at about 11 mV (0.9%) at the average current density.

``analyze_power_grid`` was run on this grid with the netlist of 42,318
cells (``OUTSTANDING`` = 16), over a placement made for wirelength before the
clock tree and tie repair, with the typical corner and 20% activity on the
inputs, which gave 191 mW. Five cells that drive unbuffered nets of more than
a thousand pins (the tie cell and the four scan-group clock gates) showed up
to 130 mV, from the current that the assumed activity puts on those nets.
Elsewhere the worst drop was 12.0 mV on VDD and 15.4 mV on VSS (1.3% of
1.2 V), the latter in the west band, where the front ends are denser than the
average. These are estimates. The sign-off figure comes from the write
stream's activity on the routed design.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed database or DEF, the
settings in ``floorplan.mk`` and ``setup.tcl``, and the scan chain
description written by the placement stage to the targets below. It fails,
with one line for each fault, on any miss, and it stops with an error when
a file, setting or line of the chain description cannot be read.

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
   * - settings
     - utilization 0.52, aspect 1.2, signal layers ending at Metal5, 16
       chains in 4 groups
   * - aspect
     - die width over height within 0.5% of 1.2, and the frozen outline once
       it is set
   * - utilization
     - cells and macros over the core less the keep-out, reported; within
       3 points of 52% once the outline is frozen
   * - keep-out
     - a hard placement blockage and an obstruction on every layer from
       Metal1 to TopMetal1 over the northeast W/4 by H/5; no instance, row,
       supply shape or pin in it
   * - pins
     - every signal port on its edge by prefix, on Metal2 to Metal5, DFI
       and north pins clear of the keep-out, core 0 north of core 1, core 2
       west of core 3
   * - macros
     - twelve, R0 or MX only, on the manufacturing grid, inside the core,
       and 80 um of core free of macros in front of each pin edge
   * - routing
     - the database's top signal routing layer is Metal5
   * - chains
     - chains 0 to 15, chain c in group c/4, stated lengths equal to the
       listed flops, lengths within 5% of the longest, every scan flop on
       exactly one chain and every listed flop a scan flop in the layout

``make check-floorplan`` runs it on ``build/halmahera_dmc/place/place.odb``
and its ``chains.txt``. ``tests/cases/floorplan_bad.def`` and
``tests/cases/floorplan_bad_chains.txt`` break the aspect, keep-out, pin,
macro, routing and chain rules, and the check must fail on them::

    CHECK_LAYOUT=tests/cases/floorplan_bad.def \
    CHECK_CHAINS=tests/cases/floorplan_bad_chains.txt make check-floorplan
