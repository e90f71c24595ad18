Power grid and static IR drop
=============================

Halmahera-DMC has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. The SoC lands
three TopMetal2 taps per rail on the north edge and three on the south edge,
and the block's supply pins are exactly these six sites per rail. From the
landing bars the current enters the vertical TopMetal1 straps, which reach the
Metal1 rails through via stacks and the SRAM supply pins through the Metal5
straps of the macro grids. No strap crosses the keep-out, so the area below it
is fed from the south alone.

Feed points
-----------

The scripts read the feed points from the database's supply pins on every run
and stop when a rail has other than three TopMetal2 pins on each edge, or a pin
on another layer. The analysis would otherwise fall back to sources of its own
choosing. On the placed database the sites are:

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - y (um)
     - x (um)
   * - ``VDD``
     - north
     - 1868.00
     - 328.00, 850.00, 1372.00
   * - ``VDD``
     - south
     - 17.34
     - 428.00, 1150.00, 1872.00
   * - ``VSS``
     - north
     - 1884.00
     - 328.00, 850.00, 1372.00
   * - ``VSS``
     - south
     - 33.34
     - 428.00, 1150.00, 1872.00

The north bars end at the keep-out, so the north sites sit further west than
the south ones.

Limit
-----

The specification limits the static drop to 2% of 1.2 V per rail at 1.25 times
the larger of two loads, the four-core write stream and scan shift. The grid is
linear and its sources are ideal, so the drop at 1.25 times a load's power is
1.25 times its drop at that power. A load therefore meets the limit when its
own drop is within 2 / 1.25 = 1.6% (19.2 mV), which is how sign-off reads it at
the write stream's power. The project's scripts hold both loads to 2% at 1.25
times their power, which is the same bound, and add shift, which sign-off does
not run.

The limit applies to each rail separately, so the supply seen by a cell can
shrink by up to twice the figure. It is counted from the block's own supply
pins. The SoC's grid up to the taps has its own share, since the drops of the
two levels add.

Loads
-----

The write stream is the testbench's workload run. Its activity is recorded as
SAIF from the first DFI write data of the stream to the first DFI read data
after it (47,095 ns, 6,596 ``clk`` cycles), so that initialization and the
read-back are left out. Every net that keeps its RTL name takes the recorded
toggle rate and duty at its driver. On the placed database these names cover
13,432 of the 13,581 register outputs, and the run stops below 90%, because
such a trace belongs to another netlist. The rest is propagated by OpenSTA.

The shift load follows from the clocking of the scan groups:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - ``test_clk``
     - 10 ns
     - tester clock through the clock muxes
   * - group clock
     - 40 ns, 25 MHz
     - each group gate passes one ``test_clk`` pulse in four
   * - clock density
     - 0.05 per ns
     - two transitions per 40 ns at every group gate output
   * - data density
     - 0.0125 per ns
     - half of a group's flops change at each of its shifts, 0.5 per 40 ns
   * - SRAMs
     - idle
     - ``A_MEN`` is low while ``scan_en`` is high

In every 10 ns phase one group shifts with half of its flops changing, which is
an eighth of all flops. The static analysis averages over the 40 ns shift
cycle, so the four groups are loaded together at a quarter of that rate each.
The total is the same as one group shifting in every phase. The concentration
of each phase in its own group's region is not analysed. The mode pins and the
resets are held at their shift values, the scan inputs change at the data
density and the other inputs are still. Tie cells are held still in both
modes, because OpenSTA would give their outputs the default input activity.

Analysis
--------

Power comes from the typical corner (1.2 V, 25 C, with the SRAMs' typical
views). Parasitics are extracted on a routed database and estimated from
placement otherwise. The database's layers carry the flow's ``set_layer_rc``
values (1.37 ohm per square on Metal1 and 2 ohm per cut on Via1, against the
kit's 0.135 and 20), so the scripts restore the sheet and cut resistances of
the kit's technology LEF before the grid is solved. OpenROAD's
``analyze_power_grid`` then solves each rail with the supply pins as its only
sources, and the check multiplies the worst drop by 1.25.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make ir-shift``
     - shift drop per rail at 1.25 times its power, fails above 2%
   * - ``make ir-func``
     - the same for the write stream
   * - ``make ir``
     - both, and the larger figure, which is the requirement's
   * - ``make ir-maps``
     - ``build/halmahera_dmc/views/ir/MODE_RAIL.png`` and ``MODE_RAIL.csv``

The database is ``build/halmahera_dmc/final/final.odb`` when it exists and the
placed database before that (``IR_DB`` overrides it). Each mode's folder under
``build/ir/`` holds the log, the power report, each rail's pin voltages and a
summary. A map shows, for every 4 um square of the die, the worst pin drop at
1.25 times the power in percent of 1.2 V, with the macros outlined in white,
the keep-out in black and the supply pins as white squares.

Results
-------

The figures below were made by ``make ir ir-maps`` on a copy of the place
stage's database, before clock tree synthesis, and are estimates until the
routed database is analysed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Power (mW)
     - Rail
     - Drop (mV)
     - At 1.25 times (mV)
     - At 1.25 times (%)
   * - shift
     - 33.1
     - ``VDD``
     - 2.70
     - 3.38
     - 0.281
   * - shift
     - 33.1
     - ``VSS``
     - 3.79
     - 4.74
     - 0.395
   * - write stream
     - 21.6
     - ``VDD``
     - 2.65
     - 3.31
     - 0.276
   * - write stream
     - 21.6
     - ``VSS``
     - 4.38
     - 5.48
     - 0.456

The larger figure is 0.456% on ``VSS`` in the write stream, against the limit
of 2%. On this database shift draws more power than the write stream, against
the plan's expectation, because the clock tree that the stream drives at
140 MHz is not built yet.

Known limits
------------

Without a clock tree each group gate drives up to about 1,660 clock pins directly,
with a slew of about 30 ns. OpenSTA limits a propagated or annotated toggle
rate to one transition per slew, so the clock power of these gates' nets is
underestimated (0.033 per ns instead of 0.05 per ns in shift) and the worst
pin of every run sits at the group gates (x 1235 um, y 1558 um).

In the grid that OpenROAD builds, each TopMetal1 strap reaches the south
landing bar only through a node in the middle of the strap, while the north bar
joins it near the north end. This was seen for every ``VDD`` strap in a
``write_pg_spice`` export of the same grid. The drop in the model therefore rises towards the south edge. A
missing conductance can only raise the drops of a resistive grid, so the
figures are high rather than low in this respect.
