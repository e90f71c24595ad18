Halmahera-DMC units
===================

The block is one flat level, ``halmahera_dmc``. Every unit below is one
Verilog module in one file under ``rtl/``. Signals between units are
registered at the sending side unless the table says otherwise, and the
long hauls between a core's region and the east region are given a full
cycle of wire. All state is reset by the reset of its own domain. The
port-level behaviour is in the interface manual. This page fixes the
module boundaries, so that each unit can be written and tested on its own.

Common conventions
------------------

- The top level holds only instances and the AND of the idle flags
  (``traffic_idle``); every other gate is inside a unit.

- ``clk`` in a module's port list is the gated group clock of its instance,
  and ``rst_n`` its internal reset; ``boundary_rst_n`` resets the registers
  that drive ports or cross to the other domain (interface manual, Resets).
- Timing fields come from ``dmc_config_shadow`` and are stable while the
  controller runs.
- Command codes on internal buses (``cmd``, 3 bits): 0 NOP, 1 PRE, 2 ACT,
  3 READ, 4 WRITE, 5 PREA, 6 REF, 7 MRS.
- ``OUTSTANDING`` (default 8, 8 to 24) sets the read and write table sizes.
  ``SLOT_BITS`` is 5.

Request entry
-------------

A queue entry is 31 bits, packed as ``{write, bank_select, bank[2:0],
row[13:0], column[6:0], slot[4:0]}`` from bit 30 down. ``column`` is column
bits 9 to 3 and ``slot`` is the read or write table index, which is also the
request's slot in its read or write buffer. Writes that fail and reads that
fail never become entries.

dmc_core_slice
--------------

Parameter ``OUTSTANDING``. Instantiates
``dmc_axi_front``, ``dmc_request_queue``, ``dmc_queue_head``,
``dmc_write_buffer`` and ``dmc_read_buffer`` with the core's three SRAM
wrappers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``boundary_rst_n``, ``scan_en``
     - in
     - 1
     - group clock, resets, scan enable (forces SRAM ``MEN`` low)
   * - ``axi_*``
     - 
     - 
     - the core's AXI4 port, names as in the interface manual without the
       ``axi<n>_`` prefix (``axi_awid`` and so on)
   * - ``ports_open``
     - in
     - 1
     - AW and AR may be accepted (running)
   * - ``bank_first``, ``bank_second``, ``map_enable``
     - in
     - 3, 3, 1
     - the core's entry of the shadow bank map
   * - ``slice_idle``
     - out
     - 1
     - no request in flight in the slice, registered
   * - ``offer_valid``, ``offer_cmd``, ``offer_bank``, ``offer_address``,
       ``offer_slot``, ``offer_hit``
     - out
     - 1, 3, 3, 14, 5, 1
     - queue head's offer (below)
   * - ``head_arrived``
     - out
     - 1
     - queue head's arrival pulse (below)
   * - ``grant``, ``grant_prea``
     - in
     - 1, 1
     - from the arbiter (below)
   * - ``stage_valid``, ``stage_data``, ``stage_keep``
     - out
     - 1, 64, 2
     - write staging stream to the data path
   * - ``stage_taken``
     - in
     - 1
     - data path took one staged write to DFI
   * - ``return_valid``, ``return_slot``, ``return_word``,
       ``return_data``, ``return_error``
     - in
     - 1, 5, 2, 64, 1
     - read return stream from the data path

dmc_queue_head
--------------

Placed beside the arbiter. Holds a two-entry buffer (head and next) fed by
the queue, and the core's two open-row registers, indexed by bank select.
Each register holds a row and a valid bit.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``entry_valid``, ``entry``
     - in
     - 1, 31
     - from the queue's output register; one entry a cycle at most
   * - ``entry_pop``
     - out
     - 1
     - registered one-cycle pulse after the head's READ or WRITE was
       granted; returns one credit to the queue (the queue starts with 2)
   * - ``offer_valid``
     - out
     - 1
     - a head entry exists; combinational from registers
   * - ``offer_cmd``
     - out
     - 3
     - PRE if the bank's open row is valid and differs, ACT if it is not
       valid, READ or WRITE if it equals the entry's row
   * - ``offer_bank``, ``offer_address``, ``offer_slot``, ``offer_hit``
     - out
     - 3, 14, 5, 1
     - bank; row for ACT, ``{column, 3'b000}`` for READ and WRITE, zero
       for PRE; the slot; the head is a row hit
   * - ``head_arrived``
     - out
     - 1
     - one-cycle pulse in the first cycle that a new entry is the head
   * - ``grant``
     - in
     - 1
     - the head's offer is granted in this cycle (combinational from the
       arbiter); PRE clears the bank's open row, ACT sets it, READ and
       WRITE pop the head; the open-row update takes effect in the next
       cycle's offer
   * - ``grant_prea``
     - in
     - 1
     - a PREA is granted in this cycle; clears both open rows

dmc_arbiter
-----------

One instance. Registered ready flags per bank and per rank, a conflict mask
indexed by the previous grant's command and bank, an age matrix over the
four heads, the column round-robin pointer, and the DFI command register,
which drives the DFI command ports directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``offer_valid[n]`` and the other offer signals, ``head_arrived[n]``
     - in
     - 4 of each
     - the four heads' offers, flattened with core 0 in the low bits
   * - ``write_staged``
     - in
     - 4
     - core ``n``'s oldest write has its data in the data path's staging
       register; a WRITE offer is ready only with its bit set
   * - ``grant``
     - out
     - 4
     - one-hot, combinational, to the heads
   * - ``grant_prea``
     - out
     - 1
     - a PREA (refresh or direct) is granted this cycle
   * - ``maintenance_valid``, ``maintenance_cmd``, ``maintenance_bank``,
       ``maintenance_address``, ``maintenance_urgent``
     - in
     - 1, 3, 3, 14, 1
     - registered request from ``dmc_refresh``; urgent stops ACT, READ and
       WRITE grants so that banks can be closed for PREA
   * - ``maintenance_grant``
     - out
     - 1
     - combinational, to ``dmc_refresh``
   * - ``banks_open``
     - out
     - 8
     - registered, a bank is open in the device
   * - ``cas_valid``, ``cas_write``, ``cas_core``, ``cas_slot``,
       ``cas_bank``, ``cas_row``, ``cas_column``
     - out
     - 1, 1, 2, 5, 3, 14, 7
     - registered with the DFI command: a READ or WRITE leaves in this
       cycle
   * - ``dfi_address``, ``dfi_bank``, ``dfi_ras_n``, ``dfi_cas_n``,
       ``dfi_we_n``, ``dfi_cs_n``
     - out
     - 
     - DFI command register, reset by ``boundary_rst_n`` to deselect
   * - timing fields
     - in
     - 
     - ``t_rcd``, ``t_rp``, ``t_rpa``, ``t_ras``, ``t_rc``, ``t_rrd``,
       ``t_wtr``, ``t_wr``, ``t_rtp``, ``t_rtw``, ``t_faw``, ``t_rfc``,
       ``cas_latency``
   * - ``init_done``
     - in
     - 1
     - no command is granted while low
   * - ``hit_toggle``
     - out
     - 1
     - boundary register, flips on each READ or WRITE granted as a row hit
       (for ``HIT_COUNT``)

dmc_refresh
-----------

Periodic refresh while running, and the direct commands. Drives
``dfi_cke`` and ``dfi_init_start``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``running``
     - in
     - 1
     - periodic refresh is enabled
   * - ``start_prea``
     - in
     - 1
     - pulse: issue the PREA of a start (interface manual, Operating state)
   * - ``start_prea_done``
     - out
     - 1
     - pulse when that PREA is granted
   * - ``t_refi``
     - in
     - 12
     - refresh interval
   * - ``direct_valid``, ``direct_op``, ``direct_bank``, ``direct_address``
     - in
     - 1, 3, 3, 14
     - a direct command, held until ``direct_done``
   * - ``direct_done``
     - out
     - 1
     - pulse when it has been granted
   * - ``maintenance_*``
     - out/in
     - 
     - to and from the arbiter. ``maintenance_valid`` is a flop and is set
       only when ``dfi_cke`` will be high in the command's cycle and the two
       cycles before
   * - ``banks_open``
     - in
     - 8
     - from the arbiter; PREA before REF only when a bank is open
   * - ``cke_enable``, ``dfi_init_complete``
     - in
     - 1, 1
     - ``CTRL.CKE``, the PHY's input
   * - ``dfi_cke``, ``dfi_init_start``, ``init_done``
     - out
     - 1, 1, 1
     - boundary registers. ``dfi_cke`` is ``cke_enable | running`` delayed
       by two flops, and ``init_done`` is ``dfi_init_complete`` registered

dmc_config_shadow
-----------------

Core-domain copy of the timing registers and bank map, and the operating
state (stopped, starting, running, stopping).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reg_timing0``, ``reg_timing1``, ``reg_timing2``, ``reg_bank_map``
     - in
     - 32 each
     - register values from the register domain; stable while a start is
       requested
   * - ``start_toggle``, ``stop_toggle``
     - in
     - 1, 1
     - from the register domain; each change is one request
   * - ``traffic_idle``
     - in
     - 1
     - every slice idle and nothing in flight in the data path
   * - ``init_done``, ``cke_enable``
     - in
     - 1, 1
     - a start waits for both
   * - ``start_prea``, ``start_prea_done``
     - out, in
     - 1, 1
     - to and from ``dmc_refresh``
   * - ``running``, ``ports_open``
     - out
     - 1, 1
     - ``ports_open`` is ``running`` and no stop pending
   * - ``core_ready``
     - out
     - 1
     - boundary register, low while the core domain is in reset, to the
       register file
   * - ``direct_toggle``, ``direct_op``, ``direct_bank``,
       ``direct_address``
     - in
     - 1, 3, 3, 14
     - from the register domain; each change of the toggle is one command
   * - ``direct_valid`` and payload, ``direct_done``
     - out, in
     - 
     - to and from ``dmc_refresh``; a waiting command is dropped while the
       register domain is in reset
   * - ``reg_boundary_rst_n``
     - in
     - 1
     - the register domain's boundary reset, for the registers that answer
       a direct command
   * - ``direct_ack_toggle``, ``direct_rejected``
     - out
     - 1, 1
     - flips when ``direct_done`` or a refusal arrives while ``core_ready``
       is high; the flag is set for a refusal and held until the next flip.
       Both are reset with the register domain, so an acknowledge sent just
       before a core reset still reaches the register file
   * - timing fields, bank map fields
     - out
     - 
     - shadow copies

dmc_datapath
------------

One instance in the east region. Per core a write staging register of four
64-bit words and their two keep bits each, filled by the slice's staging
stream. On a WRITE it drives ``dfi_wrdata_en`` ``t_wrlat`` cycles after
``cas_valid`` for four cycles, with SEC-DED check bits from two
``dmc_secded_encode``, and masks. On a READ it drives ``dfi_rddata_en``
``t_rden`` cycles after ``cas_valid`` for four cycles and records the core
and slot in a FIFO; read data is decoded by two ``dmc_secded_decode`` and
sent back to the core's slice four words in a row.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``stage_valid``, ``stage_data``, ``stage_keep``
     - in
     - 4, 256, 8
     - from the four slices, one word a cycle each, words 0 to 3 of a
       burst in order; a slice sends the next write's words only after
       ``stage_taken`` for the previous one
   * - ``stage_taken``
     - out
     - 4
     - pulse when the staged write has been sent to DFI
   * - ``write_staged``
     - out
     - 4
     - to the arbiter
   * - ``cas_*``
     - in
     - 
     - from the arbiter
   * - ``return_valid``, ``return_slot``, ``return_word``,
       ``return_data``, ``return_error``
     - out
     - 4, 20, 8, 256, 4
     - to the four slices
   * - ``ecc_corrected_toggle``, ``ecc_uncorrected_toggle``,
       ``ecc_address``
     - out
     - 1, 1, 26
     - boundary registers: each toggle flips once for each burst with such
       an error; ``{core, bank, row, column}`` of the last uncorrectable
       burst
   * - ``datapath_idle``
     - out
     - 1
     - no burst staged-and-granted or read outstanding
   * - ``stage_clk``, ``queue_clk``
     - in
     - 4, 1
     - group clocks: core ``n``'s staging register shifts on
       ``stage_clk[n]``, the outstanding-read queue on ``queue_clk``, so
       that the four scan groups hold a quarter of the flops each
   * - ``odt_enable``, ``t_wrlat``, ``t_rden``
     - in
     - 1, 4, 4
     - 
   * - ``dfi_wrdata_en``, ``dfi_wrdata``, ``dfi_wrdata_mask``,
       ``dfi_odt``, ``dfi_rddata_en``, ``dfi_rddata``, ``dfi_rddata_valid``
     - 
     - 
     - DFI data ports

dmc_regfile
-----------

The AXI4-Lite slave on ``reg_clk``. Values passed to the core domain are
registers reset by the register domain's ``boundary_rst_n``. Status from the
core domain is sampled directly: the two clocks are synchronous, so no
synchronizer is used, and toggles carry events in both directions.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axil_*``, ``irq``
     - 
     - 
     - as in the interface manual
   * - ``reg_timing0`` to ``reg_timing2``, ``reg_bank_map``
     - out
     - 32 each
     - register values
   * - ``cke_enable``, ``odt_enable``
     - out
     - 1, 1
     - ``CTRL`` bits
   * - ``start_toggle``, ``stop_toggle``
     - out
     - 1, 1
     - flip on each write of ``CTRL.RUN`` as 1 and as 0
   * - ``direct_toggle``, ``direct_op``, ``direct_bank``, ``direct_address``
     - out
     - 1, 3, 3, 14
     - flips once for each accepted ``DCMD`` write; payload held
   * - ``direct_ack_toggle``, ``direct_rejected``
     - in
     - 1, 1
     - flips in the core domain when the command has been issued or
       refused; the flag marks a refusal. Sampled with ``core_ready`` on one
       edge, and the write is answered SLVERR on a refusal or a core reset
   * - ``status_running``, ``status_idle``, ``status_init_done``,
       ``core_ready``
     - in
     - 1 each
     - core-domain boundary registers; ``core_ready`` is low while the core
       domain is in reset
   * - ``ecc_corrected_toggle``, ``ecc_uncorrected_toggle``,
       ``ecc_address``, ``hit_toggle``
     - in
     - 1, 1, 26, 1
     - core-domain event toggles, captured by edge detection in the register
       domain

dmc_clock_control
-----------------

For each domain a ``dmc_clock_mux`` that selects ``test_clk`` while
``test_mode`` is high. The core domain has four ``dmc_clock_gate`` group
gates. The register domain holds only the register file, which shifts with
group 3, so it has that one group gate (``reg_clk_group3``). A
group gate's enable is high unless ``scan_en`` is high, and then only while
the two-bit phase counter equals its group. The counter runs on the muxed
core clock, counts while ``scan_en`` is high and is held at zero while it is
low. Outputs ``clk_group[3:0]`` and ``reg_clk_group3``.

dmc_reset_sync
--------------

Inputs ``clk``, ``reset_n`` (the pin), ``test_mode``. Outputs
``boundary_rst_n`` and ``rst_n``. Only the first stage samples the pin, and
no flop of the unit has an asynchronous clear, so the clock must run while
the pin is low. ``boundary_rst_n`` falls at the third edge after the pin
falls (first and second stage, then the boundary flop) and ``rst_n`` one edge
later.
``rst_n`` rises at the third edge after the pin rises (first and second
stage, then the internal flop) and ``boundary_rst_n`` one edge later. Both
assertion and release therefore pass two flops before any register sees
them. While ``test_mode`` is high both outputs follow the pin.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Cell
   * - ``dmc_sram_64x64``
     - ``clk``, ``enable``, ``write``, ``address[5:0]``, ``write_data[63:0]``,
       ``write_mask[63:0]``, ``read_data[63:0]``, ``scan_en``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``, BIST inputs low, ``A_DLY`` high,
       ``A_REN`` the inverse of ``write``, ``A_MEN`` low while ``scan_en``
       is high
   * - ``dmc_sram_256x64``
     - the same with ``address[7:0]``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - ``dmc_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``sg13g2_slgcp_1``
   * - ``dmc_clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - ``sg13g2_mux2_2``

``read_data`` of an SRAM wrapper is the macro's output, valid in the cycle
after a read, and must go straight into a register.
