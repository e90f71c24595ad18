Halmahera-DMC interface
=======================

Halmahera-DMC serves four cores, each on its own AXI4 slave port, from one
DDR2 device reached through a DFI 1:1 PHY. Each core owns two of the eight
banks and keeps its rows open there. Software sets the timings and the bank
map through an AXI4-Lite register file, initializes the device with direct
commands and then starts the controller. This page gives everything that is
seen at the ports and registers. The reference model in ``model/`` follows it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 140 MHz (7.14 ns). Every AXI4 and DFI port is timed on it.
   * - ``reg_clk``
     - in
     - Register clock, ``clk`` divided by two (14.28 ns). Its rising edges
       coincide with every other rising edge of ``clk``.
   * - ``test_clk``
     - in
     - Test clock, 100 MHz, used only while ``test_mode`` is high.
   * - ``rst_n``
     - in
     - Core-domain reset, active low, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register-domain reset, active low, asynchronous to ``reg_clk``.
   * - ``test_mode``
     - in
     - High selects ``test_clk`` for every flop. Held low in operation.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in operation.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs, one for each of the 16 chains.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. Driven low by the RTL. Scan insertion connects
       each to the last flop of its chain, so in operation they carry data
       that has no meaning outside shift.

``rst_n`` must stay low for at least 16 ``clk`` cycles and ``reg_rst_n`` for
at least 9 ``reg_clk`` cycles. Both clocks must run during either reset.
The length covers the two-stage reset synchronizer and the boundary flop
behind it, the boundary-first assertion order (one more edge), the longest
handshake between the two domains (four ``reg_clk`` cycles) and the DFI
command register.

Each reset is synchronized to its own clock. Registers whose outputs are
sampled by logic that keeps running (every DFI output, the AXI4 and AXI4-Lite
handshake outputs, and every value passed between the two domains) enter
reset on a clock edge at least one edge before the rest of their domain and
leave it at least one edge after. A port therefore never accepts a transfer
while the logic behind it is in reset, and a reset never presents a partial
DFI command or a half-updated value to the other domain.

AXI4 ports
----------

There are four AXI4 slave ports, ``axi0_`` to ``axi3_``, one for each core.
Every signal below exists once for each port, with the port's prefix.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
   * - ``awid``, ``arid``, ``bid``, ``rid``
     - in, in, out, out
     - 6
   * - ``awaddr``, ``araddr``
     - in
     - 32
   * - ``awlen``, ``arlen``
     - in
     - 8
   * - ``awsize``, ``arsize``
     - in
     - 3
   * - ``awburst``, ``arburst``
     - in
     - 2
   * - ``awvalid``, ``awready``, ``arvalid``, ``arready``
     - in, out, in, out
     - 1
   * - ``wdata``, ``wstrb``, ``wlast``, ``wvalid``, ``wready``
     - in, in, in, in, out
     - 64, 8, 1, 1, 1
   * - ``bresp``, ``bvalid``, ``bready``
     - out, out, in
     - 2, 1, 1
   * - ``rdata``, ``rresp``, ``rlast``, ``rvalid``, ``rready``
     - out, out, out, out, in
     - 64, 2, 1, 1, 1

Address map
~~~~~~~~~~~

Each port addresses its own 128 MiB. The address splits as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - ``[4:0]``
     - byte within the 32-byte block that one BL8 burst carries
   * - ``[11:5]``
     - column bits 9 to 3 (column bits 2 to 0 are zero on DFI)
   * - ``[12]``
     - bank select: 0 takes the core's first bank, 1 its second
   * - ``[26:13]``
     - row
   * - ``[31:27]``
     - must be zero

The bank map register (``BANK_MAP``) gives each core's two banks. No bank
may be given to two selects of enabled cores, whether of one core or of
two. The block does not check the map, and its timing checks assume it.
Block
``b`` of the device's byte space for core ``n`` holds the core's bytes
``32*b`` to ``32*b+31``. In the device, the 32-bit beat ``k`` (0 to 7) of a
burst carries bytes ``4k`` to ``4k+3`` of the block, so the 64-bit AXI word
``w`` of a block (address bits ``[4:3]``) is beats ``2w`` (low half) and
``2w+1`` (high half).

Accepted transfers
~~~~~~~~~~~~~~~~~~

Every accepted transfer maps to exactly one BL8 burst.

- A read is accepted when ``arburst`` is INCR (1) or WRAP (2), ``arsize`` is
  at most 3, ``arlen`` is at most 3, WRAP bursts have 2 or 4 beats and an
  address aligned to the size, and every beat lies in the 32-byte block of
  the first beat.
- A write follows the same rules with ``awsize`` of 2 or 3 (4 or 8 bytes).
- Byte strobes are honoured per 32-bit half of each 64-bit word. A half
  whose four strobes are all low is left unchanged in memory. A half with
  some, but not all, strobes high (a partly strobed half) makes the whole
  write fail: it receives SLVERR and memory does not change.
- A half that no beat of the write touches is left unchanged in memory.
  When several beats of one write touch the same half, the last beat wins.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Response
     - Memory
   * - accepted transfer
     - OKAY
     - read or written
   * - address bits ``[31:27]`` not zero, or the core's bank map entry
       disabled
     - DECERR
     - not accessed
   * - any other transfer outside the accepted forms, or a partly strobed
       half
     - SLVERR
     - not accessed
   * - read beat whose 64-bit word holds an uncorrectable (double-bit) error
       in either half
     - SLVERR on that beat, data as read, with a single-bit error in the
       other half corrected
     - read
   * - read beat with single-bit errors only
     - OKAY, data corrected
     - read

DECERR takes precedence over SLVERR, so a write with address bits
``[31:27]`` set and a partly strobed half receives DECERR.

A read that fails returns ``arlen+1`` beats with ``rdata`` zero and the last
beat marked ``rlast``. A write that fails still takes all its W beats before
its B response.

Responses of each port come back in the order in which the requests were
accepted, B in AW order and R in AR order, whatever their IDs. ``rdata`` of
a narrow beat carries the whole 64-bit word at the beat's address, so the
bytes the beat addresses are on their usual lanes.

Ordering
~~~~~~~~

Each core has its own queue, and every request of a core is served in queue
order. The queue entry is the ordering point.

- A read enters its queue two cycles after its AR handshake.
- A write's ordering cycle is the cycle of the later of its AW handshake and
  its last W handshake. The write enters its queue one cycle after its
  ordering cycle.
- A read whose AR handshake is earlier than a write's ordering cycle is
  queued ahead of that write, and returns the data from before the write. A
  read whose AR handshake is in or after the write's ordering cycle is
  queued behind it, and returns the written data. This order holds whatever
  the entry cycles are, so when a read and a write enter in the same cycle
  the read goes first.
- A read never waits for W data of an earlier write.
- The write's B response is sent no earlier than its queue entry. A read
  whose AR handshake follows the B handshake therefore sees the new data.
- A write's column command is issued only once all of its data has reached
  the write buffer's SRAM and the data path's write staging register. The
  wait counts in the latency bound.

Between cores there is no shared address: each core's requests reach only
its own two banks, so the order between cores is free. Their commands are
served as described under Command arbitration.

Flow control
~~~~~~~~~~~~

Each core may have 8 reads and, separately, 8 writes in flight
(``OUTSTANDING``, 8 as built, settable from 8 to 24 when the block is
built). A read is
in flight from its AR handshake to its last R handshake, and a write from
its AW handshake until its B response is presented and, for an accepted
write, its data has left the write buffer for the data path. ``arready``
and ``awready`` are low while the table is full, and
``arready`` and ``wready`` also drop while the queue's four-entry intake
could overflow. ``wready`` stays low until the AW of the write it belongs to
has been accepted, so a write's ordering cycle is always that of its last W
handshake. The ports
accept no transfer while the controller is not running (``STATUS.RUNNING``
low), nor during a start until the start's PREA has been issued, although
``STATUS.RUNNING`` already reads 1 then. ``awready``, ``wready`` and
``arready`` are low at these times, except that ``wready`` stays high for
the W beats of writes accepted before a stop.

DFI
---

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``dfi_address[13:0]``, ``dfi_bank[2:0]``
     - out
     - Command address and bank.
   * - ``dfi_ras_n``, ``dfi_cas_n``, ``dfi_we_n``, ``dfi_cs_n``
     - out
     - Command. ``dfi_cs_n`` is low only in a cycle that carries a command.
   * - ``dfi_cke``
     - out
     - Clock enable, low from reset until ``CTRL.CKE`` is set. It is the OR
       of ``CTRL.CKE`` and ``STATUS.RUNNING`` two ``clk`` cycles late. It
       rises two cycles after the ``CTRL`` write that sets ``CKE`` takes
       effect, and falls two cycles after ``CKE`` is clear and the
       controller has stopped. It never rises for a single command, and it
       is high from the PREA of a start until the controller has stopped.
       No command is issued unless ``dfi_cke`` is high in the command's own
       cycle and the two cycles before, which meets tXP (2 tCK) after
       power-down exit.
   * - ``dfi_odt``
     - out
     - On-die termination, high in the cycles of ``dfi_wrdata_en`` when
       ``CTRL.ODT`` was set at the last start. The running controller takes
       it from its shadow copy, like the timings, so a register reset alone
       does not change it.
   * - ``dfi_wrdata_en``, ``dfi_wrdata[79:0]``, ``dfi_wrdata_mask[9:0]``
     - out
     - Write data, ``TIMING2.WRLAT`` cycles after the write command, for 4
       cycles.
   * - ``dfi_rddata_en``
     - out
     - High for 4 cycles, ``TIMING2.RDEN`` cycles after a read command.
   * - ``dfi_rddata[79:0]``, ``dfi_rddata_valid``
     - in
     - Read data, with ``dfi_rddata_valid`` high in four consecutive cycles
       for each read command, in command order.
   * - ``dfi_init_start``
     - out
     - High from the end of a core reset until ``dfi_init_complete`` is seen
       high.
   * - ``dfi_init_complete``
     - in
     - PHY initialization done. No command is issued while it is low.

A ``WRLAT`` or ``RDEN`` of 0 acts as 1. The controller tracks at most eight
read bursts between ``dfi_rddata_en`` and the return of their data, so
``RDEN`` plus the PHY's read latency must not exceed 28 cycles.

Commands use the DDR2 encoding on ``dfi_cs_n``, ``dfi_ras_n``, ``dfi_cas_n``
and ``dfi_we_n``: ACT 0011, READ 0101, WRITE 0100, PRE 0010 with
``dfi_address[10]`` low and PREA with it high, REF 0001, MRS and EMRS 0000
(bank selects the register), NOP 0111, and deselect with ``dfi_cs_n`` high.
READ and WRITE carry the column on ``dfi_address[9:0]`` with bits 2 to 0 and
bit 10 (no auto-precharge) low. Idle cycles are deselects.

Each DFI data cycle carries two DDR2 beats as two 40-bit phases, phase 0 in
bits ``[39:0]`` and phase 1 in ``[79:40]``. A phase holds the 32 data bits
in ``[31:0]``, the seven check bits in ``[38:32]`` and a zero in bit 39, so
that it is five byte lanes. Bit 39 of each phase of read data is ignored.
``dfi_wrdata_mask`` has one bit for each lane, bits ``[4:0]`` for phase 0
and ``[9:5]`` for phase 1, and a set bit masks the lane. A half that is
left unchanged is masked on all five of its lanes, check lane included.
Data cycle ``k`` of a burst (0 to 3) carries AXI word ``k`` of the block.

SEC-DED code
~~~~~~~~~~~~

The check bits form a (39,32) Hsiao code over each 32-bit beat. Check bit
``i`` is the even parity of the data bits whose column in the matrix below
has bit ``i`` set. The columns are the 32 weight-3 columns of seven rows in
ascending numeric order, starting with ``0000111``. A syndrome equal to one
column corrects that data bit, a syndrome of weight 1 is a check-bit error
and is corrected and counted as a corrected error, and any other non-zero
syndrome is an uncorrectable error. The reference model lists the columns.

Command arbitration
~~~~~~~~~~~~~~~~~~~

The controller issues at most one command a cycle. Each core's queue head
offers the next command for its oldest request: PRE when another row is
open in the bank, ACT when the bank is closed, and READ or WRITE when the
request's row is open. Among offers that meet every DDR2 timing constraint,
the head that has waited longest since it became head wins. A read becomes
head in cycle 4 after its AR handshake, and a write in cycle 3 after its
ordering cycle, if the column command of the request ahead of it in its
queue is on the DFI by then. Otherwise the request becomes head at most
four cycles after that column command is on the DFI. Requests that become
head in the same cycle are ordered freely. Column commands also follow a
round-robin order among the cores whose head is a row hit with tRCD met
and, for a write, its data staged: while such a core
waits for its turn, the other cores' column commands are held, and their
PRE and ACT go on. Bus turnaround (tWTR and read-to-write) therefore delays
the core whose turn it is, but never passes it over. A request waits for at
most three column commands of other cores besides the timing of its own
bank. Refresh takes the command bus when its interval expires.

Timing constraints
~~~~~~~~~~~~~~~~~~

Every constraint below is checked in every cycle. Values are in ``clk``
cycles, from the register fields. Each field's minimum legal value is 2,
because the arbiter corrects its registered ready flags only for the
previous cycle's grant.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Least spacing
   * - ACT
     - READ or WRITE, same bank
     - tRCD
   * - ACT
     - PRE, same bank
     - tRAS
   * - ACT
     - ACT, same bank
     - tRC
   * - ACT
     - ACT, any bank
     - tRRD
   * - any four ACT
     - the fifth ACT
     - tFAW window
   * - PRE
     - ACT, same bank
     - tRP
   * - PRE
     - REF, MRS or EMRS
     - tRP
   * - PREA
     - ACT, REF, MRS or EMRS
     - tRPA
   * - READ
     - READ or WRITE
     - 4 to a READ; tRTW to a WRITE
   * - WRITE
     - WRITE
     - 4
   * - WRITE
     - READ
     - CL - 1 + 4 + tWTR
   * - READ
     - PRE, same bank
     - 4 + tRTP - 2 (at least 2)
   * - WRITE
     - PRE, same bank
     - CL - 1 + 4 + tWR
   * - REF
     - any command
     - tRFC
   * - MRS or EMRS
     - any command
     - tMRD (2)

Refresh
~~~~~~~

While the controller is running, a refresh falls due every ``TIMING2.REFI``
cycles. When it falls due the controller stops granting ACT, READ and
WRITE, waits for every open bank's tRAS, tWR and tRTP, issues PREA if a
bank is open, and issues REF once tRPA after that PREA and tRP after every
PRE have passed. Column commands are held too, because a stream of
writes would otherwise keep some bank's write-to-PRE spacing pending. Heads that were waiting keep their requests. Every open-row register
is cleared by the PREA, so the next request of each core starts with ACT.

A stop does not wait for a refresh that has fallen due, so
``STATUS.RUNNING`` can fall before the refresh is complete. The refresh is
then completed while the controller is stopped. If ``CTRL.CKE`` is clear
while it is still due, ``dfi_cke`` falls and the refresh waits, with its
PREA kept if it was already issued, until ``CTRL.CKE`` is set again. Its
next command then goes out in the third cycle of ``dfi_cke`` high at the
earliest, ahead of any direct command and of the PREA of a start.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low alone
     - All core-domain traffic is dropped without responses. The DFI outputs
       go to deselect with ``dfi_cke`` low at the third ``clk`` edge after
       ``rst_n`` falls. The AXI4 ports close. The
       register file keeps its contents, ``STATUS.RUNNING`` reads 0 and
       ``STATUS.CORE_RESET`` reads 1 until the reset has ended. ECC events
       of reads that the reset drops may or may not be counted.
   * - after ``rst_n`` ends
     - ``dfi_init_start`` rises. The ports stay closed until software has
       initialized the device with direct commands, starting with PREA, and
       written ``CTRL.RUN`` to 1 again. The controller does not know which
       spacings the device still owes to commands issued before the reset,
       so no command reaches the DFI before the 254th ``clk`` cycle after
       ``rst_n`` ends, which covers the longest spacing that the timing
       fields allow (tRFC of 255). A ``DCMD`` written before then waits,
       and the AXI4-Lite port takes no other transfer meanwhile.
   * - ``reg_rst_n`` low alone
     - Every register returns to its default, except the held ``DCMD``
       bytes, which keep their value. The controller keeps running
       on its shadow copy of the timings and bank map, and its traffic goes
       on. An AXI4-Lite transfer in progress is dropped without a response.
   * - after ``reg_rst_n`` ends
     - The AXI4-Lite port takes no transfer before the sixth rising edge of
       ``reg_clk``, counted from 1 at the first edge with ``reg_rst_n``
       high. An AR can be taken at that edge, and an AW from the eighth.
   * - both resets together
     - As after power-up.
   * - direct command written while ``rst_n`` is low
     - SLVERR, and no command is issued.
   * - ``rst_n`` low while a direct command waits
     - OKAY if the command reached the DFI before the reset, SLVERR
       otherwise.
   * - ``reg_rst_n`` low while a direct command waits
     - The write is dropped without a response. Its command is issued
       before ``reg_rst_n`` ends, or not at all.

A transfer offered in the first cycle after a reset has ended is accepted
or refused as the table above says, and never half taken.

Register file
-------------

The register file is an AXI4-Lite slave on ``reg_clk`` with a 12-bit address
and 32-bit data.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
   * - ``axil_awaddr``, ``axil_araddr``
     - in
     - 12
   * - ``axil_awvalid``, ``axil_awready``, ``axil_arvalid``, ``axil_arready``
     - in, out, in, out
     - 1
   * - ``axil_wdata``, ``axil_wstrb``, ``axil_wvalid``, ``axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
   * - ``axil_bresp``, ``axil_bvalid``, ``axil_bready``
     - out, out, in
     - 2, 1, 1
   * - ``axil_rdata``, ``axil_rresp``, ``axil_rvalid``, ``axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
   * - ``irq``
     - out
     - 1

The port takes one transfer at a time and each direction completes in order.
Byte strobes are honoured. An address that is not in the map below, or not a
multiple of 4, returns SLVERR and changes nothing. Writes to read-only fields
are ignored. Bits outside the fields read 0 and ignore writes, and ``DCMD``
reads 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Fields (bits, access, default)
   * - 0x000
     - ``ID``
     - ``[31:0]`` RO 0x444D4332
   * - 0x004
     - ``CTRL``
     - ``RUN`` [0] RW 0, ``CKE`` [1] RW 0, ``ODT`` [2] RW 0,
       ``IRQ_EN`` [3] RW 0
   * - 0x008
     - ``STATUS``
     - ``RUNNING`` [0] RO, ``IDLE`` [1] RO, ``INIT_DONE`` [2] RO,
       ``DCMD_BUSY`` [3] RO, ``CORE_RESET`` [4] RO
   * - 0x00C
     - ``DCMD``
     - ``OP`` [2:0], ``BANK`` [5:3], ``ADDR`` [19:6]; WO
   * - 0x010
     - ``TIMING0``
     - ``RCD`` [3:0] 3, ``RP`` [7:4] 3, ``RPA`` [11:8] 4, ``RAS`` [16:12] 7,
       ``RC`` [21:17] 9, ``RRD`` [25:22] 2, ``WTR`` [29:26] 2
   * - 0x014
     - ``TIMING1``
     - ``WR`` [3:0] 3, ``RTP`` [7:4] 2, ``RTW`` [11:8] 6, ``FAW`` [16:12] 7,
       ``RFC`` [24:17] 18, ``CL`` [28:25] 3
   * - 0x018
     - ``TIMING2``
     - ``REFI`` [11:0] 1092, ``WRLAT`` [15:12] 1, ``RDEN`` [19:16] 2
   * - 0x01C
     - ``BANK_MAP``
     - for core ``n``, ``[8n+2:8n]`` first bank (default ``2n``),
       ``[8n+5:8n+3]`` second bank (default ``2n+1``), ``[8n+7]`` enable
       (default 1)
   * - 0x020
     - ``ECC_COUNT``
     - ``CORRECTED`` [15:0], ``UNCORRECTED`` [31:16]; RO, default 0,
       saturating, any write clears both
   * - 0x024
     - ``ECC_ADDR``
     - last uncorrectable error: ``COL`` [6:0] (column bits 9 to 3),
       ``ROW`` [20:7], ``BANK`` [23:21], ``CORE`` [25:24]; RO, default 0
   * - 0x028
     - ``IRQ_STATUS``
     - ``UNCORRECTED`` [0], ``CORRECTED`` [1]; write 1 to clear, default 0
   * - 0x02C
     - ``HIT_COUNT``
     - ``[31:0]``, default 0, the READ and WRITE commands whose request
       needed no PRE or ACT after it became head, counted since the last
       write, saturating; any write clears it

``irq`` is high while ``CTRL.IRQ_EN`` is set and either bit of
``IRQ_STATUS`` is set. ``STATUS.IDLE`` reads 1 while no AXI4 request is in
flight, no B response waits for its handshake and the data path holds no
burst. ``STATUS.DCMD_BUSY`` reads 0, because the port takes no transfer
while a ``DCMD`` waits.

Operating state
~~~~~~~~~~~~~~~

The timings and the bank map reach the controller only through its shadow
copy. The shadow copy follows the registers while the controller is
stopped, so direct commands use the register fields, and it holds from the
cycle in which a start is taken. A register reset that meets a start
waiting for its PREA therefore leaves the start on the timings it took.
Writing ``CTRL`` with ``RUN`` set while ``STATUS.RUNNING`` is low starts
the controller.
``STATUS.RUNNING`` reads 1 from the cycle in which the start is taken and
the controller leaves its stopped state, until a stop completes. The
controller issues PREA once tRPA has passed since any earlier command that
needs it, and tRFC since the REF of a refresh that
the start meets. It then clears every open-row register and opens the AXI4
ports. No transfer is therefore accepted before the start's PREA, although
``STATUS.RUNNING`` already reads 1 while the PREA waits. Writing ``RUN`` as
0 stops it: the ports close for new AW and AR, requests already accepted
complete, and ``STATUS.RUNNING`` falls once every queue is empty and every
response has been sent. A stop written while a start waits for its PREA
takes effect after that PREA, and the ports do not open. Writing ``RUN`` as
1 while running changes nothing;
the timings and bank map of a running controller are changed only by a stop
and a new start. A start needs ``STATUS.INIT_DONE`` (``dfi_init_complete``
seen high) and ``CTRL.CKE`` set; a start written without them waits for
them.

Direct commands
~~~~~~~~~~~~~~~

A write to ``DCMD`` issues one command while the controller is stopped.

.. list-table::
   :header-rows: 1

   * - ``OP``
     - Command
   * - 0
     - NOP
   * - 1
     - PREA
   * - 2
     - REF
   * - 3
     - MRS or EMRS, ``BANK`` selecting the mode register, ``ADDR`` its value
   * - 4
     - PRE of ``BANK``

The command is issued once ``dfi_init_complete`` is high and every timing
constraint above is met. The B response of the ``DCMD`` write is sent when
the command has been issued, and the port takes no other transfer until
then. A ``DCMD`` write is answered with SLVERR, and nothing is issued, in
these cases:

- ``rst_n`` holds the core domain in reset.
- The controller is running or a start has begun.
- ``OP`` is 5 to 7.
- ``CTRL.CKE`` is clear, whatever the ``OP``.

Software must therefore set ``CTRL.CKE`` before it writes any direct
command, NOP included. A command is refused rather than held while ``CKE``
is clear because the port could not take the ``CTRL`` write that sets it,
and no command may reach the DFI while ``dfi_cke`` is low.

Bytes of ``DCMD`` written with their strobes low keep their value from the
last ``DCMD`` write that waited for its command, and ``OP`` is judged after
this merge. The held bytes are 0 after ``rst_n``. A register reset alone
leaves them as they were.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk``, ``reg_clk``
   * - ``shift``
     - 1
     - 1
     - ``test_clk``, shifting one group in each cycle
   * - ``capture``
     - 1
     - 0
     - ``test_clk`` to every group

The 16 scan chains form four groups, chains ``4g`` to ``4g+3`` in group
``g``. In shift, group ``g`` shifts on the ``test_clk`` rising edges
``4k+g+1`` counted from the first edge with ``scan_en`` high, so each group
shifts at 25 MHz and group 0 first. A tester shifts a bit into chain ``c``
by holding ``scan_in[c]`` over its group's edge, and reads ``scan_out[c]``
after that edge. Every SRAM is idle while ``scan_en`` is high. The reset
synchronizers are bypassed while ``test_mode`` is high, so that ``rst_n``
and ``reg_rst_n`` reach the flops directly.

Scan chain description
----------------------

The scan chains are handed over as a text file, ``halmahera_dmc.chains``,
which ``make chain-view`` builds beside the other views from the chain record
of placement and the final netlist. The generator follows every chain through
the final netlist, across buffers and latches, and stops with an error where
the netlist and the record disagree or where a scan flop is on no chain. The
first line of the file is a comment that names the generator and its inputs.
Every other line is blank, a comment starting with ``#``, or a keyword with
its fields separated by single spaces. A reader must reject any other line.

The file opens with these lines, each given once, except that there is one
``mode`` line for each of ``func``, ``shift`` and ``capture``.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``format scan_chains 1``
     - format name and version
   * - ``design halmahera_dmc``
     - module that holds every instance named below
   * - ``test_clock test_clk``
     - clock port whose rising edges the shift edges count
   * - ``mode M test_mode T scan_en S``
     - levels of ``test_mode`` and ``scan_en`` in mode ``M``
   * - ``chains N``
     - number of chain blocks that follow

A block follows for each chain, in chain order from 0, with its lines in the
order of the table below. The ``flop`` and ``latch`` lines come after
``lockup_latches`` and before ``end``.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``chain C``
     - chain number
   * - ``group G``
     - scan group whose clock gate clocks every flop of the chain
   * - ``scan_in scan_in[I]``
     - input port that feeds the first flop
   * - ``scan_out scan_out[O]``
     - output port that the last flop drives
   * - ``shift_edges Pk+F``
     - the chain shifts on ``test_clk`` rising edges ``Pk+F`` (k = 0, 1, 2
       and so on), counted from 1 at the first rising edge with ``scan_en``
       high
   * - ``length N``
     - number of ``flop`` lines
   * - ``lockup_latches L``
     - number of ``latch`` lines
   * - ``flop NAME``
     - one scan flop, in shift order from ``scan_in``
   * - ``latch NAME``
     - one lockup latch, between the ``flop`` lines of the two flops that it
       joins
   * - ``end``
     - end of the block

Names are instance names of the final netlist without the Verilog escape, so
``datapath.stage_data[14]$_DFF_P_`` is ``\datapath.stage_data[14]$_DFF_P_``
in the netlist. Flop positions count from 0 at ``scan_in``. After the chain's
shift edge n, the flop at position p holds the bit that was on ``scan_in`` at
shift edge n - p, and ``scan_out`` shows the last flop. A lockup latch adds
no position. The shift edges are those of the group's shift clock in the
shift-mode constraints, so every chain of a group has the same edges. In
capture every group takes every ``test_clk`` edge, and the file gives no
capture edges. As placed, no chain crosses groups, so every block has
``lockup_latches 0``.

A block of the file reads as follows, with the middle of its flop list left
out::

    chain 5
    group 1
    scan_in scan_in[5]
    scan_out scan_out[5]
    shift_edges 4k+2
    length 658
    lockup_latches 0
    flop slice1.u_write_buffer.beats[3].beat[59]$_DFF_P_
    ...
    flop slice1.u_front.read_entries[0].record[4]$_DFF_P_
    end

Reset tests
-----------

Each reset test holds a reset at its minimum length (16 ``clk`` cycles for
``rst_n``, 9 ``reg_clk`` or 18 ``clk`` cycles for ``reg_rst_n``) and asserts it
at a random point within a ``clk`` cycle, unless the table below says
otherwise. From the third edge of the reset's own clock until the reset
ends, the outputs of the reset's own domain must be low. For ``rst_n`` these are every AXI4 ready and valid
output, every DFI command and both DFI data enables, and for ``reg_rst_n``
every AXI4-Lite ready and valid output and ``irq``. After the reset the
testbench requires the outcomes of the Resets table above and no response
to a transfer that the reset dropped. A first transfer is offered in the
first cycle after the reset, and must be refused while the ports are closed
and then completed with the right response and data. A reset in
mid-traffic is asserted only while a read burst and a write burst are both
partly through their ports and write data is still due on the DFI.

A transfer between the clocks is a start or stop request, a direct command
with its acknowledge, or an ECC error report with its address.
``reset_crossings`` (and ``reset_direct_command`` for the direct command)
first runs each transfer without a reset and counts the
``clk`` cycles from its launch (the AXI4-Lite write, or the AXI4 read for the
error report) to its last event at the pins, plus two ``reg_clk`` cycles for
the value to reach the other domain. It then asserts ``rst_n`` alone,
``reg_rst_n`` alone and both resets in each of those cycles. The AXI4-Lite
write is launched while the register file offers AW, so that a given cycle
falls at the same point of the transfer in every pass.

Tests are selected with ``+test=``, which may list several tests for one
simulation run. Each test after the first starts from both resets at their
minimum length. ``power_up`` must come first, in a run that starts from
random register and memory contents (``+verilator+rand+reset+2``), and it
fails if the run starts from zeros.

The results are those of run function-17b, the sign-off bench with
coverage and mutants on commit f673e2d (``signoff run
signoff/halmahera_dmc.toml --only lock,design,bench,coverage,mutants``),
and of ``make bench-misses`` on the same commit. The cycle counts of the
transfers come from the sign-off bench run of 2026-12-25 10:35 UTC and were
not measured again. The rows for ``CTRL.CKE`` clear and for the held
``OP`` come instead from ``make bench-runs`` on commit dc3092a, with the DFI
device model requiring ``dfi_cke`` high in a command's cycle and the two
before. The sign-off bench ran them on commit 5ad1fff (run function-18),
with the same results. The row for a stop that clears ``CKE`` comes from
the sign-off bench of run function-19, with the operating state revised for
a start that meets a refresh. The rows for the spacings across a reset and
for reset assertion come from the sign-off bench of run function-21.

.. list-table::
   :header-rows: 1

   * - Case
     - Tests
     - Result
   * - ``rst_n`` alone, in mid-traffic
     - ``reset_first_access``, and ``core_reset`` and ``resets``, which do not
       check that traffic is under way when the reset falls
     - pass
   * - ``reg_rst_n`` alone, in mid-traffic
     - ``reset_first_access``, and ``reg_reset`` and ``resets``
     - pass
   * - Access in the first cycle after ``rst_n``
     - ``reset_first_access`` (AW, W and AR on every port, a ``DCMD``
       precharge-all), ``core_reset`` (one AR)
     - pass
   * - Access in the first cycle after ``reg_rst_n``
     - ``reset_first_access`` (a ``TIMING2`` write), ``reg_reset`` (an ``ID``
       read)
     - pass
   * - Access in the first cycle after both resets
     - ``power_up``, ``reset_first_access`` (every AXI4 port and an ``ID``
       read)
     - pass
   * - ``rst_n`` alone at its minimum length
     - ``resets``, ``reset_first_access``, ``reset_crossings``
     - pass
   * - ``reg_rst_n`` alone at its minimum length
     - ``resets``, ``reset_first_access``, ``reset_crossings``
     - pass
   * - Both resets together at their minimum length
     - ``resets``, ``power_up``, ``reset_first_access``, ``reset_crossings``
     - pass
   * - Both resets at their minimum length from a random start state
     - ``power_up``
     - pass
   * - Each reset in each cycle of a start (24 cycles)
     - ``reset_crossings``, and ``resets`` for ``reg_rst_n`` in the first 12
       cycles
     - pass
   * - Each reset in each cycle of a stop (20 cycles)
     - ``reset_crossings``
     - pass
   * - Each reset in each cycle of a direct command (28 cycles)
     - ``reset_direct_command``, and ``resets`` for ``rst_n`` and
       ``reg_rst_n`` in the first 12 cycles
     - pass
   * - Each reset in each cycle of a direct command held back by tRFC, at
       both ``reg_clk`` phases (31 cycles each)
     - ``reset_direct_delayed``
     - pass
   * - A direct command while running, or in each cycle of a start
     - ``direct_refused``
     - pass
   * - A direct command that meets the first cycle of a start, with each
       reset in each cycle of it
     - ``direct_meets_start``
     - pass
   * - A direct command other than NOP with ``CTRL.CKE`` clear, a
       ``CTRL`` write behind it, and ``OP`` held from the last command
     - ``direct_without_cke``
     - pass
   * - ``OP`` held through ``reg_rst_n`` alone, and 0 after ``rst_n`` alone
     - ``direct_without_cke``
     - pass
   * - A NOP with ``CTRL.CKE`` clear, written or held
     - ``direct_nop_without_cke``
     - pass
   * - A stop that clears ``CTRL.CKE``, launched 0 to 46 cycles before a
       refresh's precharge-all is due, with a row open on every core
     - ``stop_clears_cke``
     - pass
   * - Each reset in each cycle of an ECC error report (33 cycles)
     - ``reset_crossings``
     - pass
   * - ``rst_n`` after a REF with tRFC 255, and after an ACT or a WRITE
       launched in each cycle of an AXI4-Lite transfer, with a direct
       command as soon as the reset ends
     - ``spacing_across_reset``
     - pass
   * - Each reset falling 40% and 97% into a cycle of its clock, with every
       output of its domain held until the third edge
     - ``reset_assertion``
     - pass

A direct command is answered by what reached the DFI. The acknowledge
from the core domain is reset with the register domain and counts only
while the core domain is out of reset, and a refusal travels with it as a
held flag, so an OKAY means that the command was issued, whichever reset or
start meets it. A register reset drops a waiting command as it drops the
write. A reset falls at a random point of its cycle, so the cycles of a
sweep move a little with the seed.

``direct_without_cke`` writes a precharge-all with ``CTRL.CKE`` clear and
queues a ``CTRL`` write that sets ``CKE`` behind it. The ``DCMD`` write must
be answered with SLVERR and the ``CTRL`` write must complete within 400
``clk`` cycles, or the test reports the port as hung. No command may reach
the DFI until 60 cycles after ``CKE`` is set. A precharge-all written next
must be answered OKAY once it has been issued, and so must a ``DCMD`` whose
``OP`` byte strobe is low and whose written ``OP`` is 0, which must be
issued as a precharge-all, the held ``OP``. ``CKE`` is then cleared, and the
same unstrobed write and a PRE of bank 2 must be answered with SLVERR with
nothing issued. The held bytes are then checked across each reset alone.
After a precharge-all with ``CKE`` set, ``reg_rst_n`` is pulsed alone and
``CKE`` set again, and a ``DCMD`` with its ``OP`` byte strobe low and
``OP`` 0 written must be issued as a precharge-all. After ``rst_n`` alone,
the same write with ``OP`` 1 written must be issued as a NOP. The test runs
in the sign-off bench. Before the refusal, the interface held such a
command until it was issued, and the test expected OKAY. It now expects
SLVERR, with the same scenario and the same hang check. On the RTL before
the refusal it fails with the hang::

    ERROR cycle 459: AXI4-Lite port hung: a DCMD precharge-all written with CTRL.CKE clear is unanswered after 400 cycles, and the CTRL write that sets CKE waits behind it

``direct_nop_without_cke`` writes a NOP with ``CTRL.CKE`` clear, then a
``DCMD`` with its ``OP`` byte strobe low and ``OP`` 1 written over the held
NOP (0 after both resets). Both must be answered with SLVERR. No command may
reach the DFI, and ``dfi_cke`` must stay low, until 60 cycles after the
second response. The scenario is the one the test had when the interface
still issued a NOP with ``CKE`` clear. It then expected OKAY with the NOP
issued, and it failed on every RTL because the controller raised
``dfi_cke`` for the NOP's cycle alone. With the revised interface it
expects SLVERR with nothing issued. Run alone on the RTL of commit 30d36d2
(``+test=direct_nop_without_cke``), it fails at each write, the first
with the lines below. It passes on commit dc3092a::

    ERROR cycle 73: dfi_cke rose while CTRL.CKE is clear and the controller is stopped
    ERROR cycle 73: command 1 bank 0 address 0000 where none may be issued
    ERROR cycle 73: command 1 bank 0 address 0000 with no direct command
    ERROR cycle 73 dfi: command with dfi_cke 1, 0 in the cycle before
    ERROR cycle 73 dfi: dfi_cke high before CTRL.CKE was set
    ERROR cycle 79: register write 00c response 0, expected 2

The test runs in the sign-off bench after ``direct_without_cke``.

``stop_clears_cke`` sweeps a ``CTRL`` write that clears ``RUN`` and ``CKE``
together across the point where a refresh falls due, with ``TIMING2.REFI``
set to 400 to keep the run short. After each start the test runs a short
load, opens a row on every core and waits for a refresh while the banks
are idle. The interface does not fix when the first refresh after a start
falls due, so the next refresh is timed from this one, whose precharge-all
it follows by ``TIMING2.REFI`` cycles. The test opens the rows again and
launches the write 0 to 46 cycles, in steps of 2, before that precharge-all
is due. The register port offers its next transfer as soon as a read
completes, so the R of a ``STATUS`` read is held until the launch cycle and
the write follows it. A refresh that fell due before the controller
stopped must end with its REF, and ``dfi_cke`` must be high in the REF's
cycle and the one before. After the stop, ``dfi_cke`` must not rise until
``CKE`` is set, and it must be low 100 cycles after ``STATUS.RUNNING``
reads 0. ``CKE`` is then set on its own 100 cycles before a start at the
launches 0, 4 and every fourth cycle after, and in the start's own write
at the others. A start that meets the refresh's REF must wait out tRFC
before its precharge-all. ``STATUS.RUNNING`` must read 1 once the start is
taken, and the precharge-all must follow within tRFC plus tRPA plus 40
cycles of the ``STATUS`` read that returned 1. On every core ``awready`` and
``arready``, and ``wready`` for a new write, must be low in every cycle from
the start's ``CTRL`` write to its precharge-all. A refresh whose
precharge-all was issued during the stop must have its REF no later than
60 cycles after ``STATUS.RUNNING`` reads 1 again, at most one refresh may
fall between the stop and that point, and the load after the start must
complete. A stop whose write was accepted
nearer to the refresh than that of a stop that had the refresh done must
have it done too. The launch 0 cycles before must have it done and the one
46 cycles before must not, so that the sweep is known to cross the point
where it falls due. Run alone on the RTL of commit 30d36d2
(``+test=stop_clears_cke``), each write is accepted 10 cycles after its
launch. The refresh is done at the launches 0 to 18 cycles before and not
at the others, and at the launches 16 and 18 cycles before its REF follows
the fall of ``dfi_cke``::

    ERROR cycle 9037: dfi_cke rose while CTRL.CKE is clear and the controller is stopped
    ERROR cycle 9037 dfi: command with dfi_cke 1, 0 in the cycle before
    note cycle 9275: errors above from the stop launched 16 cycles before the refresh

On commit dc3092a the refresh is done at the launches 0 to 18 cycles
before, before ``STATUS.RUNNING`` fell at 0 to 14 and after ``CKE`` was set
at 16 and 18, and no command is issued without ``dfi_cke``. At the launch 18
cycles before, where ``CKE`` is set in the start's write, the refresh's REF
is issued at cycle 10192 and the start's precharge-all at cycle 10210,
while ``STATUS.RUNNING`` already reads 1 at cycle 10197. Before the
operating state was revised, the test expected ``STATUS.RUNNING`` to read
1 only after the start's precharge-all, and it failed there::

    ERROR cycle 10197: controller running without a PREA at start
    note cycle 10197: errors above from the stop launched 18 cycles before the refresh

It now expects ``STATUS.RUNNING`` to read 1 once the start is taken and the
ports to stay closed until the precharge-all, with the same scenario and
the other checks unchanged. It passes in the sign-off bench (run
function-19) with the same outcome at each launch. With
``tests/cases/start_ports_open_before_prea.patch`` applied to a copy of the
RTL, which opens the ports when the start is taken, the test run alone
fails at every start until the bench stops at 24 errors, with the ports of
every core open while the start waits for its precharge-all::

    ERROR cycle 1373: core 0 accepts requests before the PREA of the start
    ERROR cycle 1374: core 0 accepts requests before the PREA of the start
    note cycle 1379: errors above from the stop launched 0 cycles before the refresh

The test runs in the sign-off bench after ``refresh``, in the same run.
With ``tests/cases/refresh_gate_without_dfi_cke.patch``
applied to a copy of the RTL, which drops the ``dfi_cke`` term of the
request gate in ``dmc_refresh``, the DFI device model's tXP rule fails at
the launches 16 and 18 cycles before::

    ERROR cycle 9157 dfi: command with dfi_cke 1, 1 and 0 in the two cycles before
    ERROR cycle 10191 dfi: command with dfi_cke 1, 1 and 0 in the two cycles before
