Halmahera-DMC specification
===========================

Halmahera-DMC is the DDR2 memory controller of a quad-core avionics SoC,
built so that the latency of every request can be bounded. Each core reaches
the block on its own 64-bit AXI4 slave port and owns two of the eight banks of
one DDR2 device, where its rows are kept open. Every request is therefore a
row hit or a row miss in the core's own banks, and no other core can close
its rows. The PHY is outside the block on DFI at 1:1, and the device runs at
280 MT/s with 32 data bits and 7 check bits. The timings and the bank map are
held in an AXI4-Lite register file on a register clock of half the core rate.

The block is one flat level, ``halmahera_dmc``, implemented in IHP SG13G2 at
140 MHz with full scan and clock gating. Behaviour at the ports and registers
is specified in *Halmahera-DMC interface*, and the module boundaries and
internal signals in *Halmahera-DMC units*. Neither is repeated here. Faults
found in this plan and the tests that cover them are listed in
*Halmahera-DMC design review*.

Data flow
---------

The AXI4 front end (``dmc_axi_front``) registers every channel, checks the
transfer, allocates an entry in its read or write table and decodes the bank
and row. The request then enters the core's request queue
(``dmc_request_queue``, a 64-entry FIFO in a 64x64 SRAM beside the port), and
its write data enters the core's write buffer (``dmc_write_buffer``, 64 burst
slots in a 256x64 SRAM). The queue head (``dmc_queue_head``) is placed beside
the arbiter in the east region. It holds the two oldest entries and the
core's two open-row registers, and offers PRE, ACT, READ or WRITE to the
command arbiter (``dmc_arbiter``), which grants one command a cycle into the
DFI command register.

Write data is read from the write buffer into the core's staging register in
the data path (``dmc_datapath``), which adds the SEC-DED check bits on the way
to DFI. Read data is checked in the data path and returned to the core's read
buffer (``dmc_read_buffer``, a 256x64 SRAM), from which the front end sends
the R beats in AXI order. ``dmc_refresh`` issues the periodic refresh and the
direct commands, and ``dmc_config_shadow`` holds the core-domain copy of the
registers.

Request pipeline
----------------

Queue entry is the ordering point of a core (*Halmahera-DMC interface*,
Ordering). A row-hit read without contention passes the stages below, counted
from its AR handshake in cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - AR skid register, decode to bank and row, bank-map check, table
       allocation
   * - 2
     - queue write, or bypass into the head register when the queue is empty
   * - 3
     - head registered in ``dmc_queue_head`` beside the arbiter, after the
       long haul from the core's region
   * - 4
     - grant
   * - 5
     - command register, driving the DFI command pins

The uncontended latency is 5 cycles against the specification's limit of 8,
which leaves three cycles for a stage that timing closure may still need. The
grant takes one cycle. Each ready flag is registered as "met in the next cycle
if nothing is granted in this one" and is masked in the grant cycle by a
conflict table indexed by the type and bank of the previous grant. Every DDR2
spacing at 140 MHz is at least two cycles, so this single correction is
exact. It is also why no timing field may be set below 2 cycles.

Under contention a request waits for its own bank's precharge and activate,
for its write data to be staged, for at most one column command of each other
core, and for the command cycles that older heads take. The reference model
adds these waits for the request and for every request ahead of it in its
queue, adds the refreshes that fall in that time, and gives the bound that the
testbench checks for every request.

Throughput
----------

A BL8 burst carries 32 bytes and holds the DFI data bus for four cycles. The
bus therefore peaks at one burst every four cycles, 32 bytes / (4 x 7.14 ns)
= 1.12 GB/s. Row hits from the four cores in one direction reach that peak
between refreshes, because the column round-robin takes a burst from each
core in turn and each core's buffers need only a quarter of the bus. The
figures below are for the default timing registers. All but the two rows
for one core alone come from the reference model.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Cycles per burst
     - GB/s
   * - row hits in one direction from four cores, between refreshes
     - 4
     - 1.12
   * - cores 0 and 2 reading while cores 1 and 3 write
     - 7
     - 0.64
   * - four-core write stream over a long run, refresh included
     - 4.11
     - 1.09
   * - one core alone, reading
     - 8
     - 0.56
   * - one core alone, writing
     - 14
     - 0.32

A change of direction costs the read-to-write turnaround (tRTW, 6 cycles)
after a READ, or CL - 1 + 4 + tWTR = 8 cycles after a WRITE, so alternating
directions average (6 + 8) / 2 = 7 cycles a burst. A refresh costs 30 of
every 1,092 cycles (2.75%), made up of the write recovery of the last burst,
tRPA, tRFC and tRCD before the next column command. A WRITE is offered only
once its data is in the staging register, and a core's staging register
refills at most WRLAT + 14 = 15 cycles after its previous burst has left,
which is inside the 16 cycles of a four-core round. A core reading alone is
held to half the bus by its single-port read buffer, because each burst
takes four SRAM cycles on the AXI side and four on the DFI side. A core
writing alone is held to a burst every 14 cycles by the refill of its
staging register.

The workload run (``cycles_per_burst``) and the read-stream run
(``read_cycles_per_burst``) are each held to 4.0.

Memories
--------

The twelve macros are the kit's single-port SRAMs. They are instantiated only
in the ``dmc_sram_64x64`` and ``dmc_sram_256x64`` wrappers, with the BIST
inputs tied inactive and ``A_DLY`` tied high. Every signal pin is on the
bottom edge of a macro.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - request queue
     - 4
     - 784.48 x 64.36
     - 4 x 50,489 = 201,957
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - write and read buffers
     - 8
     - 784.48 x 118.78
     - 8 x 93,181 = 745,444
   * - total
     -
     - 12
     -
     - 947,401

With one port, a cycle is either a read or a write. The DFI side of a buffer
has priority, and the AXI side waits in a small flop FIFO. Every macro is
idle while ``scan_en`` is high (``A_MEN`` low), so that shift current is that
of the flops alone.

The figures below were read from the kit's Liberty models of both macros,
which agree within 5 ps. They are taken over a clock slew of 0.06 to 0.11 ns
and a data slew of 0.03 to 0.11 ns at the macro pins. The access time is the
range of the whole table for a rising output, the slower edge.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow, 1.08 V, 125 C
     - Fast, 1.32 V, -55 C
   * - clock to ``A_DOUT``
     - 5.15 to 5.46
     - 1.88 to 2.01
   * - hold, ``A_DIN`` and ``A_BM``
     - 0.86 to 1.06
     - 0.32 to 0.41
   * - hold, ``A_ADDR``
     - 0.65 to 0.92
     - 0.26 to 0.38
   * - hold, ``A_MEN``, ``A_WEN`` and ``A_REN``
     - 0.33 to 0.48
     - 0.13 to 0.23
   * - setup, ``A_DIN``, ``A_BM`` and ``A_ADDR``
     - -0.95 to -0.55
     - -0.30 to -0.15
   * - setup, ``A_MEN`` and ``A_WEN``
     - 0.24 to 0.49
     - 0.09 to 0.23

The registers around the macros are ``sg13g2_sdfrbp_1`` after scan insertion.
From the kit's cell Liberty, their clock-to-Q at slow is about 0.33 ns at a
light load and 0.41 ns at 10 fF, their setup is 0.34 ns with sharp edges, and
their clock-to-Q at fast is about 0.15 ns.

SRAM read path
~~~~~~~~~~~~~~

``A_DOUT`` goes straight into a register placed at the macro pins, with no
logic in between. At slow the 5.46 ns access becomes 5.73 ns with the 5% late
derate, and 7.14 - 0.2 - 5.73 = 1.21 ns is left for clock skew, wire and the
register's setup of 0.34 ns. The clock offset described below adds 0.85 ns to
this, because the capturing register is clocked later than the macro.

SRAM input paths and the clock offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold times on ``A_DIN``, ``A_BM`` and ``A_ADDR`` exceed a launching
register's clock-to-Q by up to 0.7 ns at slow. With the macro and its
registers clocked together, the ``A_DIN`` hold slack would be
0.95 x 0.33 - 1.06 - 0.05 = -0.80 ns at slow and 0.95 x 0.15 - 0.41 - 0.05 =
-0.32 ns at fast, counting the 5% early derate and the 50 ps hold
uncertainty.

The clock tree is therefore built so that every macro clock pin is reached
about 0.85 ns earlier at slow than the registers around the macro. The offset
is buffer delay on the register branches, so it shrinks to about 0.43 ns at
fast, where the kit's buffers are about twice as fast. The ``A_DIN`` hold
slack then becomes 0.95 x (0.85 + 0.33) - 1.06 - 0.05 = +0.01 ns at slow and
0.95 x (0.43 + 0.15) - 0.41 - 0.05 = +0.09 ns at fast. ``A_ADDR`` keeps
+0.15 ns at slow, and ``A_MEN``, ``A_WEN`` and ``A_REN`` more than 0.5 ns.
These margins hold only inside the slew window above, so a pin that
placement leaves with a slower clock edge or a sharper data edge gets a delay
cell. The offset is propagated latency of the built tree and needs no timing
exception.

The offset costs the paths into the macro 0.85 ns. ``A_MEN`` and ``A_WEN``,
with a setup of up to 0.49 ns, keep 7.14 - 0.85 - 0.2 - 0.43 - 0.49 =
5.17 ns for logic and wire, where 0.43 ns is the derated clock-to-Q.
``A_DIN``, ``A_BM`` and ``A_ADDR`` have negative setup times and keep more.

Hold-buffer area
~~~~~~~~~~~~~~~~

The twelve macros have 1,660 inputs driven by registers (``A_DIN``, ``A_BM``,
``A_ADDR``, ``A_MEN``, ``A_WEN`` and ``A_REN``, 137 on a 64x64 macro and 139 on
a 256x64 macro). One ``sg13g2_dlygate4sd3_1`` of 16.33 um2 on each would take
27,100 um2, 3.5% of the estimated cell area of 777,000 um2 (see Size and
outline). One such cell delays about 0.5 to 0.6 ns at slow after the early
derate, short of the 0.80 ns that ``A_DIN`` and ``A_BM`` lack, so those 1,536
inputs would need two each. That makes 3,196 cells and 52,200 um2, or 6.7%,
and would leave little of the 8% budget for hold fixing on the scan paths and
elsewhere. The offset is built for this reason. The hold-buffer area script
measures the delay cells that remain against the 8% limit.

Timing budgets
--------------

Grant path
~~~~~~~~~~

The grant runs in one cycle from the registered ready flags, the conflict
mask and the four heads' offers to the DFI command register and to the heads'
open-row registers. The period less the setup uncertainty, a clock-to-Q of
0.41 ns and a setup of 0.34 ns leaves 7.14 - 0.2 - 0.41 - 0.34 = 6.19 ns. With
the 5% late derate that is 6.19 / 1.05 = 5.9 ns of logic and wire. The heads
and the arbiter are placed together in the east region so that the path
carries no long wire.

Long haul
~~~~~~~~~

A core's queue output travels up to about 1.5 mm from the core's region to
its head in the east region, and the write staging and read return streams
cover the same distance. Each crossing is given a full register-to-register
stage. With an ``sg13g2_buf_4`` every 500 um and the average signal-wire
figures of the IHP SG13G2 platform of OpenROAD-flow-scripts (2.07 ohm/um and
0.173 fF/um), 1.5 mm takes about 0.9 ns at slow, well inside the 5.9 ns of a
stage.

Port budgets
~~~~~~~~~~~~

Every port except the clocks is registered at the boundary. The time inside
the block is the period less the outside delay and the setup uncertainty,
counted from the mean clock arrival at the port registers. It holds one
register's clock-to-Q or setup, a buffer and the wire to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Period (ns)
     - Outside (ns)
     - Uncertainty (ns)
     - Inside (ns)
   * - AXI4, four ports
     - ``clk``
     - 7.14
     - 2.9
     - 0.2
     - 4.0
   * - DFI
     - ``clk``
     - 7.14
     - 2.5
     - 0.2
     - 4.4
   * - AXI4-Lite and ``irq``
     - ``reg_clk``
     - 14.28
     - 7.1
     - 0.4
     - 6.8
   * - every port in shift and capture
     - ``test_clk``
     - 10
     - 4.0
     - 0.3
     - 5.7

The DFI registers are placed against the east pins, where the keep-out
crowds them onto the edge with the tightest budget. A port register that
ends up 1.5 mm from its pin would still fit, by the long-haul figure above.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
     - Use
   * - ``clk``
     - port ``clk``
     - 7.14
     - 0.2
     - core domain
   * - ``reg_clk``
     - port ``reg_clk``
     - 14.28
     - 0.4
     - register domain, made by the SoC from ``clk`` divided by two, with
       its rising edges aligned to every other rising edge of ``clk``
   * - ``test_clk``
     - port ``test_clk``
     - 10
     - 0.3
     - test only, asynchronous to both
   * - ``shift_clk0`` to ``shift_clk3``
     - group gate outputs
     - 40
     - 0.3
     - shift only, one for each scan group, 10 ns apart

The hold uncertainty is 0.05 ns for every clock. Setup is checked at slow
with 5% OCV, and hold at slow and at fast, in every mode. ``reg_clk`` is
derived from ``clk`` and aligned with it, so paths between the two domains
are timed as synchronous and no synchronizer is placed between them.

Clock control
~~~~~~~~~~~~~

``dmc_clock_control`` sits under the north clock pins. For each domain a
``dmc_clock_mux`` selects ``test_clk`` while ``test_mode`` is high, and four
``dmc_clock_gate`` group gates follow it, one for each scan group. A group
gate's enable is high in func and capture. In shift it is high only while a
two-bit phase counter equals the gate's group. The counter runs on the muxed
core clock, counts while ``scan_en`` is high and is held at zero while it is
low, so shift always starts with group 0. Group g then shifts on the
``test_clk`` rising edges 4k + g + 1, counted from the first edge with
``scan_en`` high, which is every fourth edge, at 25 MHz.

.. list-table::
   :header-rows: 1

   * - Group
     - Chains
     - Shift edges of ``test_clk``
     - Clock
     - Delay after group 0
   * - 0
     - 0 to 3
     - 1, 5, 9 and so on
     - ``shift_clk0``
     - 0 ns
   * - 1
     - 4 to 7
     - 2, 6, 10 and so on
     - ``shift_clk1``
     - 10 ns
   * - 2
     - 8 to 11
     - 3, 7, 11 and so on
     - ``shift_clk2``
     - 20 ns
   * - 3
     - 12 to 15
     - 4, 8, 12 and so on
     - ``shift_clk3``
     - 30 ns

In capture ``scan_en`` is low, every group gate is open, and all groups take
the same ``test_clk`` edge. The functional clock gates (``dmc_clock_gate``
with its test enable) sit below the group gates and are held open in shift.
The phase counter and the reset synchronizers are test control and are not
on a chain.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``reg_clk``
   * - ``shift``
     - 1
     - 1
     - ``test_clk`` and ``shift_clk0`` to ``shift_clk3``
   * - ``capture``
     - 1
     - 0
     - ``test_clk`` to every group

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain, each
through its own ``dmc_reset_sync``. What a reset of one domain alone does is
given in *Halmahera-DMC interface*, Resets.

Assertion and release are both synchronized to the domain's clock through two
flops. Each synchronizer has two outputs. ``boundary_rst_n`` resets the
registers whose outputs are sampled by logic that keeps running, which are
every DFI output, the AXI4 and AXI4-Lite handshake outputs and every value
passed between the two domains. ``rst_n`` resets all other registers. The
boundary registers enter reset one edge before the internal ones and leave it
one edge after them. No port therefore accepts a transfer while the logic
behind it is in reset, and a reset never presents a partial DFI command or a
half-updated value to the other domain. With asynchronous assertion an
internal register could reset first and feed a boundary register a mixed
command in the last cycle. While ``test_mode`` is high both outputs follow
the pin, so that the tester controls reset directly.

The minimum lengths follow from the stages that a reset must pass and clear.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``rst_n`` (``clk`` cycles)
     - ``reg_rst_n`` (``reg_clk`` cycles)
   * - sampling of the asynchronous pin
     - 1
     - 1
   * - two-stage synchronizer
     - 2
     - 2
   * - boundary flop behind the synchronizer
     - 1
     - 1
   * - boundary registers ahead of the internal ones
     - 1
     - 1
   * - longest handshake between the domains (four ``reg_clk`` cycles)
     - 8
     - 4
   * - DFI command register
     - 1
     - 0
   * - sum
     - 14
     - 9
   * - minimum length (*Halmahera-DMC interface*, Clocks and resets)
     - 16
     - 9

Scan
----

Scan insertion replaces every functional flop of both domains with
``sg13g2_sdfrbp_1`` and stitches 16 chains, with ``scan_in[c]`` and
``scan_out[c]`` on chain c. Chains 4g to 4g + 3 form group g. Group g holds
core g's slice and a share of the shared units chosen by placement, so that
every group holds a quarter of the flops within 5%. Only a quarter of the flops are then clocked on any shift edge,
which is what the tester's supply allows.

Every chain lies inside one group, and the longest chain is at most 5% longer
than the shortest. At the estimated 8,280 flops a group holds about 2,070
flops and a chain about 520, so one load takes 520 x 40 ns = 20.8 us.

Should a chain have to cross groups, it must go from a later-shifting group
into an earlier-shifting one, through a ``dmc_lockup_latch`` that is open
while the launching group's clock is low. In the other direction the
receiving group would take the sender's new bit in the same shift cycle, and
one bit would be lost.

Size and outline
----------------

The cell count is planned at about 31,000 with ``OUTSTANDING`` at 16. The
flop counts below are estimates from the registers that each unit must hold.
The front ends are dominated by their read and write tables (about 2,200
cells a core at 16 entries) and by skid registers on five channels, and the
data path by its four staging registers of 4 x 66 bits. Each step of
``OUTSTANDING`` moves the total by about 550 cells, and it is set after the
first synthesis to bring the design nearest 31,000 cells.

The first synthesis of the full design (delay-mapped, slow corner) gave
42,318 cells at ``OUTSTANDING`` 16 and 34,971 at 8, so ``OUTSTANDING`` is set
to 8, the value nearest the estimate. The count stays about 4,000 cells above
it for two reasons. The design holds about 12,800 flops, where the estimate
assumed about 8,300, mostly in the front ends' skid registers and tables and
in the data path's staging. The logic is also mapped for delay, which gave
about 28% more cells than an area mapping of the same RTL (32,946 cells at
16). Throughput holds at 8 (the bench's ``bench-outstanding`` target runs the
workload and read stream at 8 and 24).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops (estimate)
   * - AXI4 front ends, four
     - 12,000
     - 2,800
   * - request queues and queue heads, four each
     - 4,000
     - 880
   * - write and read buffers, four each
     - 8,000
     - 2,000
   * - command arbiter
     - 3,000
     - 400
   * - data path with SEC-DED
     - 2,500
     - 1,700
   * - register file and configuration shadow
     - 1,200
     - 450
   * - refresh, clock control and reset synchronizers
     - 500
     - 50
   * - total
     - 31,200
     - 8,280

The area follows from the kit's cell sizes. The kit's flops all have a
reset, and the flop is taken as ``sg13g2_dfrbp_1`` (52.62 um2), which scan
insertion turns into ``sg13g2_sdfrbp_1`` (68.95 um2). Other cells are taken at
an average of 9.0 um2, between a two-input NAND (7.26 um2) and a two-input
multiplexer (18.14 um2).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - flops, 8,280 x 52.62
     - 435,700
   * - other cells, 22,920 x 9.0
     - 206,300
   * - cells before scan insertion
     - 642,000
   * - scan growth, 8,280 x (68.95 - 52.62)
     - 135,200
   * - cells after scan insertion
     - 777,200
   * - macros
     - 947,400
   * - total
     - 1,724,600

Scan insertion adds 21% to the cell area, so the outline is computed with it.
Utilization counts the cells with their scan flops and the macros over the
core less the keep-out, and starts at 52%. For a core of width W and height H
with W = 1.2 H, the keep-out takes (W / 4) x (H / 5) = W H / 20, which leaves
0.95 W H. Then 0.52 x 0.95 x W H = 1,724,600 um2 gives W H = 3,491,000 um2,
H = sqrt(3,491,000 / 1.2) = 1,706 um and W = 2,047 um. Over the whole core,
as sign-off reports utilization, the same fill reads 0.52 x 0.95 = 49.4%.

Every 1,000 flops more or fewer move the total by about 69,000 um2 (4%) and
each side of the outline by about 2%. The outline is therefore recomputed from
each synthesized netlist, with its scan flops, until RTL freeze, and is then
fixed.

RTL freeze is declared on the RTL of commit 6bd84fb (``OUTSTANDING`` 8).
The outline computed from that netlist at 52% is now fixed in
``FLOORPLAN_OUTLINE``. From freeze on, an RTL change needs a reason from a
report, a review or a failing test. Two changes have been made since, both
reviewed in *Halmahera-DMC design review*, Direct command across resets and
starts. The first answers a direct command correctly when a reset or a
start meets it (failing bench test ``reset_direct_command``). It adds four
flops and 95 cells (35,066 at ``OUTSTANDING`` 8, run synth-17f), and the
outline stays. The second refuses every direct command while ``CTRL.CKE``
is clear (failing bench test ``direct_without_cke``) and makes ``dfi_cke``
a level that every command follows by tXP. It adds one flop and has not
been synthesized yet.

.. list-table::
   :header-rows: 1

   * - Frozen outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 2163.84
     - 1803.06
     - 3,901,533
   * - core
     - 2144.64
     - 1780.38
     - 3,818,274
   * - core less the keep-out
     - 
     - 
     - 3,631,480

Stacks and channels
~~~~~~~~~~~~~~~~~~~

Each core's three macros form a stack 784.48 um wide near its own port.
Because every pin is on a macro's bottom edge, the write and read buffers face
each other across a shared channel. The lower buffer is mirrored about the x
axis so that its pins face up, and the upper one is not, while the 64x64
queue macro sits at the bottom of the stack with its pins facing the channel
below it. No macro is rotated. A channel between facing macros is at least
80 um deep, so a stack is 64.36 + 118.78 + 80 + 118.78 = 381.92 um, or about
382 um, tall.

The channel inside a stack holds the registers at the pins of both buffers,
about 430 scan flops or 29,600 um2, which is under half of its
784.48 x 80 = 62,760 um2 before the clock tree and repair.

Three stacks sit one above another on the west side, which with a 150 um
south band takes 150 + 3 x 382 + 2 x 80 = 1,456 um of the 1,706 um height.
The remaining 250 um widens the channels and the margin under the north
edge. Along the bottom, the 150 um west band and the stacks of cores 2 and 3
with a channel between them take 150 + 784 + 80 + 784 = 1,798 um of the
2,047 um width, which leaves 249 um beside the stack of core 3 for the lower
end of the east region.

Floorplan
---------

Data flows from the AXI4 ports on the west and south edges to DFI on the east
edge. The macros block Metal1 to Metal4, and above them only Metal5
(horizontal) carries signals. Every north-south signal therefore passes
through a channel between stacks, and the east-west channels between stacks
carry the buses to the east region.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - west band
     - x below 150 um
     - AXI4 front ends of cores 0 and 1 beside their pins
   * - south band
     - y below 150 um
     - AXI4 front ends of cores 2 and 3 beside their pins
   * - core 0 stack
     - northwest, under the north edge
     - queue, write buffer and read buffer of core 0
   * - core 1 stack
     - west, middle
     - the same for core 1
   * - core 2 and core 3 stacks
     - side by side above the south band, core 2 to the west
     - the same for cores 2 and 3
   * - east region
     - east of the stacks, below the keep-out
     - arbiter, queue heads, data path, refresh and the DFI registers
       against the east pins
   * - north middle
     - under the north pins, west of the keep-out
     - register file, configuration shadow, clock control and reset
       synchronizers
   * - keep-out
     - northeast corner, W / 4 by H / 5 (about 512 x 341 um)
     - the SoC's process monitor beside the DDR PHY, blocked on every layer
       through TopMetal1

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Signal pins
     - Edge length (um)
     - Mean pitch (um)
   * - AXI4 of cores 0 and 1
     - west
     - 2 x 266 = 532
     - 1,706
     - 3.2
   * - AXI4 of cores 2 and 3
     - south
     - 2 x 266 = 532
     - 2,047
     - 3.8
   * - DFI
     - east, below the keep-out
     - 198
     - 1,365
     - 6.9
   * - AXI4-Lite, ``irq``, clocks, resets and test
     - north, west of the keep-out
     - 146
     - 1,535
     - 10.5

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - cell rails and signals
   * - Metal2, Metal3, Metal4
     - vertical, horizontal, vertical
     - signals outside the macros (Metal4 also holds the SRAM supply pins)
   * - Metal5
     - horizontal
     - signals, the only signal layer over the macros, and grid straps
   * - TopMetal1
     - vertical
     - grid straps, none over the keep-out
   * - TopMetal2
     - horizontal
     - landing bars and supply pins along the north and south edges

Signals use Metal1 to Metal5. The grid is made of the Metal1 rails,
horizontal Metal5 straps, which also cross and connect the SRAMs' vertical
Metal4 supply pins (``VDDARRAY`` joined to ``VDD``), and vertical TopMetal1
straps. The SoC lands three TopMetal2 taps per rail on the north edge and three on
the south edge. The block carries TopMetal2 landing
bars along both edges, and its supply pins are the six tap sites per rail.
Because no TopMetal1 strap crosses the keep-out, the area below it is fed
from the south alone. TopMetal2 lines, straps and bars included, are kept
5 um apart wherever one of them is wider than 5 um and they run side by side
for more than 50 um (the kit's rule TM2.bR). The strap pitch is set by the
first static IR run.

Power and IR drop
-----------------

The specification limits static IR drop to 2% per rail at 1.25 times the
larger of two loads, all four cores streaming writes and shift with half of
a group's flops toggling. Sign-off measures the drop at the power of the
workload run, which is the four-core write stream. With the stream as the
larger load, 2% at 1.25 times its power is 2 / 1.25 = 1.6% at its own power,
and 1.6% is the sign-off limit.

The stream is expected to be the larger load by a wide margin, though this is
an estimate until the first power run. In func every flop is clocked at
140 MHz unless gated, the buffers and the data path move a burst every four
cycles, and the macros are active. In shift each flop is clocked at 25 MHz,
an eighth of the flops toggle on each ``test_clk`` edge, and every macro is
idle. The IR map of shift is made from its own activity and held to the same
1.6%.

Estimates
---------

Until the first synthesis, the flop count, the cell area, the outline, the
chain lengths and the hold-buffer shares are estimates. Until the first
placement, so are the long-haul delay, the channel density, the grant-path
margin, the strap pitch and the IR figures. The SRAM timing comes from the
kit's Liberty models at slow and fast, and the macro outlines and pins from
their LEF abstracts.

Measured figures
----------------

No figure in this document is measured. Measured results are kept in the
table of targets of the README and in the run records under ``runs/``.
