Halmahera-DMC integration notes
===============================

Halmahera-DMC is the DDR2 controller of the quad-core SoC, one flat block,
``halmahera_dmc``, in IHP SG13G2 at 140 MHz. It takes four AXI4 ports from
the cores on its west and south edges, drives the DDR PHY over DFI 1:1 on its
east edge, and has its AXI4-Lite register port, clocks, resets and scan pins
on the north edge. It is supplied from six TopMetal2 taps per rail on its
north and south edges and leaves a keep-out at its northeast corner for the
SoC's process monitor. Behaviour at the ports is specified in
*Halmahera-DMC interface*, and the floorplan and grid are derived in
*Halmahera-DMC floorplan* and *Power grid and static IR drop*.

The latest layout, that of run signoff-18, passes sign-off in every mode
and corner. It carries the current clock tree and the RTL of commit
97f369e, which the ``CTRL.CKE`` fixes have since changed, so the block is
not released. Its clock figures equal those of signoff-17, from which it
differs by one buffer, and are the ones given here. The pin tables were
generated from the DEF of signoff-14 and equal those of signoff-17 (run
pins-17), whose pins signoff-18 keeps. The supply figures come from
signoff-12 (run ir-snap12), and other layout figures from signoff-14. The
items still open are listed under Known limits. The figures will be
replaced by those of the release run.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/halmahera_dmc``
     - Target
   * - layout
     - ``final/final.gds``
     - ``make finish``
   * - scan-inserted netlist
     - ``views/halmahera_dmc.v`` (signal pins only) and
       ``views/halmahera_dmc_pg.v`` (with the ``VDD`` and ``VSS`` ports and
       every cell's and macro's supply pins; fill cells left out of both)
     - ``make views``
   * - abstract
     - ``views/halmahera_dmc.lef``
     - ``make views``
   * - timing models
     - ``views/halmahera_dmc_CORNER.lib`` (func, slow, typical and fast),
       ``views/halmahera_dmc_MODE_CORNER.lib`` (shift and capture, slow and
       fast)
     - ``make views``
   * - constraints
     - ``views/halmahera_dmc_MODE.sdc`` (func, shift and capture)
     - ``make views``
   * - parasitics
     - ``views/CORNER.spef``
     - ``make views``
   * - scan chain description
     - ``views/halmahera_dmc.chains``
     - ``make chain-view``
   * - IR maps
     - ``views/ir/MODE_RAIL.png`` and ``views/ir/MODE_RAIL.csv``
     - ``make ir-maps``

The runs behind the figures are listed below. The first three are recorded
under ``runs/``. The others were made for this page on the final database
of their sign-off run, the snap12 runs with the scripts of commit cb00233
and the snap14 runs with those of commit d6b03e8.

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
   * - route-12
     - detailed route with each layer's capacitance fitted to the extraction
       and scaled per corner (commit e6343b3)
   * - eco-14
     - the ECO round on route-12, repairing with changed nets on their
       global routes and routing the rest on the route stage's guides, with
       buffers beside slow stages, at SRAM pins and at the ``test_clk`` port
       (commit d6b03e8)
   * - signoff-14
     - ``make finish views`` on eco-14, then a full ``signoff run`` and the
       own checks (commit d6b03e8)
   * - pins-snap14
     - ``scripts/pin_table.py`` on the DEF written with the database of
       signoff-14; it gave the tables of pins-snap12 (signoff-12) unchanged
   * - ir-snap12
     - ``make ir ir-maps`` with ``IR_DB`` set to the database of signoff-12
   * - insertion-snap14
     - ``scripts/clock_insertion.tcl`` on the database of signoff-14, with
       the SPEF of each corner written by the views stage from the same
       database, one OpenROAD session for each corner and mode
   * - signoff-17
     - the full run of commit 97f369e through both ECO rounds, ``make finish
       views``, and ``make signoff`` with its own checks (commit 7d6c5af)
   * - signoff-18
     - the ``eco_final`` stage of commit 3a05b09 on the second ECO round of
       signoff-17, ``make finish views``, and ``make signoff`` with its own
       checks (commit ff05a0c)
   * - pins-17, insertion-17
     - ``scripts/pin_table.py`` on the DEF of signoff-17, and
       ``scripts/clock_insertion.tcl`` on its database at typical, as for the
       snap14 runs

Outline and keep-out
--------------------

The origin is the lower left corner of the die. The keep-out reaches the
die's north and east edges. Every routing and cut layer from Metal1 to
TopMetal1 is obstructed there, so no rail, strap, pin or wire runs inside
it. TopMetal2 over it is left to the SoC. Placement and the rows stop four
sites (1.92 um) west of the keep-out and one row (3.78 um) south of it,
because the kit's cells draw well and implant layers up to 0.39 um past
their outline. This guard band is open to signal routing.
The abstract obstructs every layer through TopMetal1 over the whole outline,
the keep-out included, and TopMetal2 only over the landing bars outside the
tap sites, so that the SoC can route TopMetal2 across the block.

The outline, pin, landing-bar and tap tables on this page are generated by
``scripts/pin_table.py`` from the DEF of signoff-12 (run pins-snap12) and
pasted unchanged. The DEF of signoff-14 gives the same tables (pins-snap14).

.. pin_table.py: outline and keep-out

.. list-table::
   :header-rows: 1

   * - Area
     - Lower left (um)
     - Upper right (um)
     - Size (um)
     - Contents
   * - die
     - 0.00, 0.00
     - 2163.84, 1803.06
     - 2163.84 x 1803.06
     - pins
   * - core (rows)
     - 9.60, 11.34
     - 2154.24, 1791.72
     - 2144.64 x 1780.38
     - cells, macros and grid
   * - keep-out
     - 1622.88, 1440.18
     - 2163.84, 1803.06
     - 540.96 x 362.88
     - Metal1 to TopMetal1 blocked
   * - placement blockage
     - 1620.96, 1436.40
     - 2163.84, 1803.06
     - 542.88 x 366.66
     - the keep-out and its guard band

Pins
----

Each interface's pins are spread in bus order over the span given, and
alternate between the two layers of the edge. Every signal pin is 1 um deep
from the die edge. Core 0's pins lie north of core 1's, and core 2's west of
core 3's.

.. pin_table.py: signal pins by interface

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers (pins)
     - In
     - Out
     - Pin centres (um)
     - Mean pitch (um)
   * - ``axi0_*``
     - west
     - Metal3 133, Metal5 133
     - 180
     - 86
     - y 1402.80 to 1790.46
     - 1.46
   * - ``axi1_*``
     - west
     - Metal3 133, Metal5 133
     - 180
     - 86
     - y 809.34 to 1197.00
     - 1.46
   * - ``axi2_*``
     - south
     - Metal2 133, Metal4 133
     - 180
     - 86
     - x 151.68 to 933.12
     - 2.95
   * - ``axi3_*``
     - south
     - Metal2 133, Metal4 133
     - 180
     - 86
     - x 1153.44 to 1934.88
     - 2.95
   * - ``dfi_*``
     - east
     - Metal3 99, Metal5 99
     - 82
     - 116
     - y 14.70 to 1436.40
     - 7.22
   * - ``axil_*``, ``irq``
     - north
     - Metal2 54, Metal4 53
     - 65
     - 42
     - x 935.52 to 1162.56
     - 2.14
   * - clocks, resets, ``test_mode``
     - north
     - Metal2 3, Metal4 3
     - 6
     - 0
     - x 1183.20 to 1374.24
     - 38.21
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - Metal2 17, Metal4 16
     - 17
     - 16
     - x 1396.80 to 1619.04
     - 6.95

.. pin_table.py: pin shapes

.. list-table::
   :header-rows: 1

   * - Layer
     - Pin shape, x by y (um)
     - Pins
   * - Metal2
     - 0.2 x 1
     - 340
   * - Metal3
     - 1 x 0.2
     - 365
   * - Metal4
     - 0.2 x 1
     - 338
   * - Metal5
     - 1 x 0.2
     - 365

.. pin_table.py: clock, reset and mode pins

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Layer
     - x (um)
     - y (um)
   * - ``clk``
     - north
     - Metal2
     - 1183.20
     - 1802.56
   * - ``reg_clk``
     - north
     - Metal4
     - 1221.12
     - 1802.56
   * - ``test_clk``
     - north
     - Metal2
     - 1335.84
     - 1802.56
   * - ``rst_n``
     - north
     - Metal4
     - 1297.44
     - 1802.56
   * - ``reg_rst_n``
     - north
     - Metal2
     - 1259.52
     - 1802.56
   * - ``test_mode``
     - north
     - Metal4
     - 1374.24
     - 1802.56

Supply
------

``VDD`` and ``VSS`` are the only supplies, at 1.2 V. The block carries one
TopMetal2 landing bar of each rail along the north and south edges of the
core, 6 um apart, so that the bars keep the kit's TM2.bR spacing. The north
bars end west of the keep-out. The block's supply pins are the six tap sites
of each rail, three on each edge, at 1/6, 1/2 and 5/6 of the span that both
bars of the edge cover. The SoC must land its TopMetal2 taps on these sites,
because the IR figures below are computed with them as the only sources.
A TopMetal2 line of the SoC that runs beside a bar for more than 50 um must
keep 5 um from it. The area under the keep-out is fed from the south bars
alone, since no TopMetal1 strap crosses the keep-out.

.. pin_table.py: landing bars

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Layer
     - x from (um)
     - x to (um)
     - y centre (um)
     - Width (um)
   * - VDD
     - north
     - TopMetal2
     - 24.60
     - 1554.60
     - 1762.22
     - 15.00
   * - VDD
     - south
     - TopMetal2
     - 24.60
     - 2114.60
     - 19.84
     - 15.00
   * - VSS
     - north
     - TopMetal2
     - 64.60
     - 1594.60
     - 1783.22
     - 15.00
   * - VSS
     - south
     - TopMetal2
     - 64.60
     - 2154.60
     - 40.84
     - 15.00

.. pin_table.py: supply taps

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Tap centres, x (um)
     - y (um)
     - Tap, x by y (um)
   * - VDD
     - north
     - 313.00, 810.00, 1306.00
     - 1762.22
     - 10 x 15
   * - VDD
     - south
     - 406.00, 1090.00, 1773.00
     - 19.84
     - 10 x 15
   * - VSS
     - north
     - 313.00, 810.00, 1306.00
     - 1783.22
     - 10 x 15
   * - VSS
     - south
     - 406.00, 1090.00, 1773.00
     - 40.84
     - 10 x 15

Power and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~

Power is computed at the typical corner (1.2 V, 25 C) on the extracted
layout. The write stream is the testbench's four-core row-hit write workload
(``FIGURE cycles_per_burst 4.000`` in the same run), recorded as SAIF over
47,095 ns. Shift has half of a group's flops toggling at each of its shifts,
with the SRAMs disabled (*Power grid and static IR drop*, Loads).

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Write stream
     - Shift
   * - clock network
     - 41.0
     - 8.28
   * - sequential cells
     - 39.9
     - 19.1
   * - SRAMs
     - 16.4
     - 3.25
   * - other logic
     - 2.78
     - 4.40
   * - total
     - 100
     - 35.1
   * - current per rail at 1.2 V (mA)
     - 83.3
     - 29.3
   * - current per rail at 1.25 times the power (mA)
     - 104.2
     - 36.6

These are the figures of ir-snap12, as its power report prints them.
Sign-off's own estimate of the write workload is 106.5 mW, of which 47.5 mW
is in the clock network (signoff-12). How the current divides between the
six taps of a rail was not measured.

The specification allows a static drop of 2% of 1.2 V (24 mV) per rail at
1.25 times the larger of the two loads, which is the write stream. That
limit covers the whole path from the SoC's supply to the cells, and the drops
of the levels add. The table gives the block's own drop, counted from its
taps, and the share left to the levels above for the same load.

.. list-table::
   :header-rows: 1

   * - Load
     - Rail
     - Drop (mV)
     - At 1.25 times (mV)
     - At 1.25 times (%)
     - Left above the block (mV)
     - Left above the block (%)
   * - write stream
     - ``VDD``
     - 3.95
     - 4.94
     - 0.411
     - 19.1
     - 1.589
   * - write stream
     - ``VSS``
     - 4.60
     - 5.75
     - 0.479
     - 18.2
     - 1.521
   * - shift
     - ``VDD``
     - 1.31
     - 1.63
     - 0.136
     - 22.4
     - 1.864
   * - shift
     - ``VSS``
     - 1.61
     - 2.02
     - 0.168
     - 22.0
     - 1.832

The drops are the worst pin voltages of ir-snap12. The SoC's grid must
therefore keep its own static drop to the taps within 18.2 mV on ``VSS`` and
19.1 mV on ``VDD`` at 104.2 mA per rail. The worst ``VSS`` pin lies at the
west edge in the middle of the die's height, farthest from both rows of
taps (x 10, y 911 um). The worst ``VDD`` pin lies at x 1134, y 219 um, in the
channel between the core 2 and core 3 stacks. Sign-off's own analysis of the
write workload gave 4.95 mV (0.412%) on ``VSS`` at 106.5 mW against its limit
of 1.6% at that power (signoff-12).

IR maps
~~~~~~~

``make ir-maps`` writes a picture and a table for each mode (``func`` for the
write stream, ``shift``) and rail into ``views/ir``. ``IR_BUILD`` and
``IR_VIEWS`` move the analysis and the maps to other folders, and ``IR_DB``
names another database.

A picture shows the die at 4 um per pixel with axes in um. The colour is the
worst drop of the cell and macro supply pins in the pixel at 1.25 times the
power, in mV, on the scale at the right. A pixel without a pin takes the
worst pin within 12 um, and grey means that there is no pin (inside the
macros, whose supply pins are reported at their centres). The macros are
outlined in white, the keep-out is hatched and the supply taps are white
squares. The title gives the worst pin and the power.

A table is a CSV file with one header line and one row for each 10 um tile of
the die that holds at least one supply pin. Tiles are counted from the die
origin. The drop is 1.2 V less the pin voltage on ``VDD`` and the pin voltage
on ``VSS``.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``x_min_um``, ``y_min_um``, ``x_max_um``, ``y_max_um``
     - tile corners in um
   * - ``pins``
     - supply pins of the rail in the tile
   * - ``mean_drop_mv``, ``worst_drop_mv``
     - mean and worst drop of those pins at the analysed power, in mV
   * - ``worst_drop_scaled_mv``
     - worst drop at 1.25 times the analysed power, in mV

Clocks
------

``clk`` (140 MHz, 7.14 ns) clocks the AXI4 and DFI ports. ``reg_clk``
(70 MHz, 14.28 ns) is made by the SoC from ``clk`` divided by two, and its
rising edges must coincide with every other rising edge of ``clk`` at the
block's pins. Paths between the two domains are timed as synchronous, with no
synchronizer between them, so any offset between the two pins comes out of
their slack. ``test_clk`` (100 MHz, 10 ns) is asynchronous to both, is
selected by the block's clock muxes only while ``test_mode`` is high, and
must be stopped in operation.

The insertion delay is the arrival of the rising clock edge at the register
clock pins, counted from the edge at the clock pin, with the OCV derates
removed. At slow and fast the figures are those of the own clock check on
signoff-17, equal on signoff-18, which scales each corner's wire capacitance as sign-off does
(1.12 at slow, 0.88 at fast). At typical they come from run insertion-17,
which counts two more ``clk`` and ``test_clk`` registers than the check.
``clk`` and ``reg_clk`` are measured in func,
and ``test_clk`` in capture, where it reaches every flop. In shift it passes
the same tree, with each group gate passing one edge in four, and the test
port budgets count from the two shift phase registers of the clock control.
The tree stage puts those registers on a delay chain to the core groups'
mean arrival, and on the routed layout they were 0.131 ns later than that
mean at slow and 0.025 ns later at fast (eco2-17f). The SRAM clock
pins are not counted, because the tree reaches them earlier than their
registers by design (1.875 ns on average at slow, 0.817 ns ahead of their
nearest registers).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Flops
     - Slow, mean (range) in ns
     - Typical, mean (range) in ns
     - Fast, mean (range) in ns
   * - ``clk``
     - func
     - 10,081
     - 2.679 (2.500 to 2.854)
     - 1.694 (1.586 to 1.802)
     - 1.134 (1.050 to 1.197)
   * - ``reg_clk``
     - func
     - 366
     - 2.624 (2.590 to 2.674)
     - 1.644 (1.618 to 1.670)
     - 1.104 (1.081 to 1.118)
   * - ``test_clk``
     - capture
     - 10,447
     - 2.809 (2.633 to 2.986)
     - 1.774 (1.668 to 1.885)
     - 1.188 (1.105 to 1.253)

Each corner and mode is one session of the measuring script, for example::

    INSERTION_DB=build/halmahera_dmc/final/final.odb \
    INSERTION_SPEF=build/halmahera_dmc/views/slow.spef \
    INSERTION_CORNER=slow INSERTION_MODE=func \
    openroad -exit -no_init -no_splash -threads 4 scripts/clock_insertion.tcl

The port budgets below are counted from the mean arrival at each corner, so
the SoC's tree must balance the block's clock pins against their mean
insertion delay. Inside the block ``reg_clk`` reaches its registers
0.055 ns before ``clk`` at slow, 0.050 ns before it at typical and 0.030 ns
before it at fast (signoff-17, insertion-17). ``test_clk`` passes one buffer at its
port ahead of both clock muxes.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low and asynchronous to their clocks, and each is synchronized to
its own clock through two flops. ``rst_n`` must be held low for at
least 16 ``clk`` cycles and ``reg_rst_n`` for at least 8 ``reg_clk`` cycles,
with both clocks running (*Halmahera-DMC specification*, Resets). While
``test_mode`` is high the synchronizers are bypassed and the pins reach the
flops directly.

After both resets the block starts as below. What a reset of one domain alone
does is given in *Halmahera-DMC interface*, Resets.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Seen at the ports
   * - 1
     - ``clk`` and ``reg_clk`` running, ``test_mode`` and ``scan_en`` low,
       both resets low for their minimum lengths, then released
     - DFI outputs deselected with ``dfi_cke`` low, AXI4 ports closed
   * - 2
     - PHY initializes
     - ``dfi_init_start`` high until ``dfi_init_complete`` is seen high,
       ``STATUS.INIT_DONE`` reads 1
   * - 3
     - software writes the timings and the bank map where the defaults do not
       fit, and sets ``CTRL.CKE``
     - ``dfi_cke`` high
   * - 4
     - software initializes the DDR2 device through ``DCMD``, starting with a
       precharge-all, then the mode registers and refreshes that the device
       needs
     - one command for each ``DCMD`` write, whose B response follows the
       command
   * - 5
     - software writes ``CTRL.RUN`` as 1
     - ``STATUS.RUNNING`` reads 1, and the controller loads its shadow
       copy, issues a precharge-all and then opens the AXI4 ports

Port budgets
------------

Every port except the clocks is registered at the boundary. The delays below
are set in the constraints of each mode and are counted from the mean clock
arrival at the block's registers at the same corner. Every input is driven by
an ``sg13g2_buf_4``, every output drives 10 fF and every DFI output 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside, in and out (ns)
     - Minimum, in and out (ns)
     - Setup uncertainty (ns)
     - Left inside (ns)
   * - ``axi0_*`` to ``axi3_*``
     - func
     - ``clk``
     - 2.9
     - 0
     - 0.2
     - 4.04
   * - ``dfi_*``
     - func
     - ``clk``
     - 2.5
     - 0
     - 0.2
     - 4.44
   * - ``axil_*``, ``irq``
     - func
     - ``reg_clk``
     - 7.1
     - 0
     - 0.4
     - 6.78
   * - ``scan_in``, ``scan_out``
     - func
     - ``clk``
     - 4.0
     - 0
     - 0.2
     - 2.94
   * - every port but the clocks and ``test_mode``
     - shift, capture
     - ``test_clk``
     - 4.0
     - 0
     - 0.3
     - 5.7

The hold uncertainty is 0.05 ns for every clock. In func each reset is
bounded to one period of its own clock from its pin to the first stages of
its synchronizer (7.14 ns for ``rst_n``, 14.28 ns for ``reg_rst_n``), with no
removal check, because the second stage releases it on a later edge. In shift
and capture the resets are tester channels like the other ports.

Test
----

The block has full scan with 16 chains in four groups, chains 4g to 4g+3 in
group g, on ``scan_in[15:0]`` and ``scan_out[15:0]``. In shift each group
shifts on its own ``test_clk`` edge, so that only a quarter of the flops are
clocked together, which is what the tester's supply allows. Capture clocks
every group on every edge. The chains are handed over in the scan chain
description, whose format is given in *Halmahera-DMC interface*, Scan chain
description.

.. list-table::
   :header-rows: 1

   * - Step
     - ``test_mode``
     - ``scan_en``
     - ``test_clk``
   * - load and unload
     - 1
     - 1
     - group g shifts on rising edges 4k+g+1, counted from 1 at the first
       edge with ``scan_en`` high
   * - capture
     - 1
     - 0
     - every group takes every rising edge

``scan_en`` must change only while ``test_clk`` is stopped, and the two
resets must be held high while shifting, because every scan flop has an
asynchronous reset that the bypass connects to the pins. Each group shifts
at 25 MHz. A tester shifts a bit into chain c by holding ``scan_in[c]`` over
its group's edge, and reads ``scan_out[c]`` after that edge. A load of the
longest chain takes 4 x 667 = 2,668 ``test_clk`` cycles, 26.7 us.

.. list-table::
   :header-rows: 1

   * - Group
     - Chains
     - Shift edges
     - Flops per chain
   * - 0
     - 0 to 3
     - 4k+1
     - 667, 667, 667, 667
   * - 1
     - 4 to 7
     - 4k+2
     - 658, 658, 658, 659
   * - 2
     - 8 to 11
     - 4k+3
     - 640, 640, 640, 641
   * - 3
     - 12 to 15
     - 4k+4
     - 643, 643, 643, 644

The lengths are those of the chain description of signoff-14. They hold
10,435 flops and differ by 4.0%. The register domain's flops are in group
3. The 10 flops of the shift phase counter and the reset synchronizers are
not on a chain (10,445 flops in all, insertion-snap14). No chain crosses
groups, so the final netlist holds no lockup latch. The scan shift
simulation of signoff-14 passed all 16 chains on the final netlist, with
795 shifts each.

The SRAMs are not on a chain and the block gives no access to their BIST. Every
``A_BIST_*`` input is tied inactive and ``A_DLY`` is tied high. ``A_MEN`` is
held low while ``scan_en`` is high, so the macros are idle in shift. In
capture they follow the logic, and the registers at ``A_DOUT`` (64 for each
of the 12 macros) take the macro's last read data, which a scan load does not
set. A test program must therefore mask those registers or model the macros.

Known limits
------------

The following are open. The first stands in ``signoff/pending`` with its
figures.

- The RTL of signoff-18 holds the AXI4-Lite port on a ``DCMD`` other than
  NOP written with ``CTRL.CKE`` clear, until ``reg_rst_n``, and can raise
  ``dfi_cke`` for a single command. Software must set ``CKE`` before it
  writes any ``DCMD``. The current RTL refuses such a write with SLVERR and
  holds every command to tXP. Its layout, run signoff-19, had not reached
  sign-off when this was written.
- Setup at slow is met by 0.005 ns on signoff-18 (func, at the
  ``dfi_wrdata[74]`` register), with no margin left for a change of the
  routes.
- The shift IR figure averages the four shift phases over the 40 ns cycle.
  The concentration of each phase in its own group's region is not analysed
  (*Power grid and static IR drop*, Loads).
