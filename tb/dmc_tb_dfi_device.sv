module dmc_tb_dfi_device
  import dmc_tb_pkg::*;
(
  input logic clk,
  input int cycle,
  input logic checking,
  input logic rst_n,
  input timing_t timing,
  input logic running,
  input logic cke_allowed,
  input logic odt_expected,
  input logic odt_check,
  input logic init_hold,

  input logic [13:0] dfi_address,
  input logic [2:0] dfi_bank,
  input logic dfi_ras_n,
  input logic dfi_cas_n,
  input logic dfi_we_n,
  input logic dfi_cs_n,
  input logic dfi_cke,
  input logic dfi_odt,
  input logic dfi_wrdata_en,
  input logic [79:0] dfi_wrdata,
  input logic [9:0] dfi_wrdata_mask,
  input logic dfi_rddata_en,
  output logic [79:0] dfi_rddata,
  output logic dfi_rddata_valid,
  input logic dfi_init_start,
  output logic dfi_init_complete,

  output logic [3:0] command,
  output logic [7:0] bank_open,
  output logic [7:0][13:0] bank_row,
  output int errors,
  output int refresh_count
);

  localparam int PHY_READ_DELAY = 4;
  localparam int PHY_INIT_CYCLES = 24;
  localparam int RESET_GRACE = 6;
  localparam int REFRESH_SLACK = 40;
  localparam int NEVER = -1000000;

  // the bench may change the PHY's latencies between tests
  int read_delay = PHY_READ_DELAY;
  int init_cycles = PHY_INIT_CYCLES;

  // stored bursts: eight 40-bit phases per bank, row and column
  logic [319:0] memory [logic [23:0]];

  // command decode
  always_comb begin
    command = CMD_NONE;
    if (!dfi_cs_n) begin
      case ({dfi_ras_n, dfi_cas_n, dfi_we_n})
        3'b011: command = CMD_ACT;
        3'b101: command = CMD_READ;
        3'b100: command = CMD_WRITE;
        3'b010: command = dfi_address[10] ? CMD_PREA : CMD_PRE;
        3'b001: command = CMD_REF;
        3'b000: command = CMD_MRS;
        3'b111: command = CMD_NOP;
        default: command = CMD_ILLEGAL;
      endcase
    end
  end

  function automatic logic [23:0] burst_key(logic [2:0] bank, logic [13:0] row, logic [9:0] column);
    return {bank, row, column[9:3]};
  endfunction

  function automatic logic [319:0] read_burst(logic [23:0] key);
    if (memory.exists(key)) return memory[key];
    return '0;
  endfunction

  task automatic flip_bits(input logic [23:0] key, input int phase, input logic [39:0] bits);
    logic [319:0] burst;
    burst = read_burst(key);
    burst[phase*40 +: 40] = burst[phase*40 +: 40] ^ bits;
    memory[key] = burst;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d dfi: %s", cycle, message);
  endtask

  task automatic require_spacing(input int since, input int least, input string name);
    if (cycle - since < least)
      fail($sformatf("%s spacing %0d, least %0d", name, cycle - since, least));
  endtask

  // bank and rank state
  logic [7:0] open_state = '0;
  logic [13:0] row_state [8];
  int last_act [8];
  int last_pre [8];
  int last_read_bank [8];
  int last_write_bank [8];
  int last_read = NEVER;
  int last_write = NEVER;
  int last_prea = NEVER;
  int last_ref = NEVER;
  int last_mrs = NEVER;
  int act_history [$];

  // data phases
  logic [63:0] rden_expect = '0;
  logic [63:0] wren_expect = '0;
  logic [23:0] write_keys [$];
  int write_words = 0;
  logic [79:0] read_words [$];
  logic [79:0] return_data [$];
  int return_due [$];

  // reset, init and refresh tracking
  int reset_cycles = 0;
  int release_cycles = 0;
  logic init_start_seen = 0;
  logic init_start_risen = 0;
  int complete_cycles = 0;
  int init_counter = 0;
  logic complete_state = 0;
  logic complete_held = 0;
  logic cke_previous = 0;
  logic cke_earlier = 0;
  logic running_previous = 0;
  int refresh_mark = NEVER;
  int previous_refresh = NEVER;

  initial begin
    errors = 0;
    refresh_count = 0;
    dfi_rddata = '0;
    dfi_rddata_valid = 0;
    dfi_init_complete = 0;
    bank_open = '0;
    bank_row = '0;
    for (int b = 0; b < 8; b++) begin
      row_state[b] = '0;
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_read_bank[b] = NEVER;
      last_write_bank[b] = NEVER;
    end
  end

  int read_to_pre;
  int write_to_pre;
  int write_to_read;
  assign read_to_pre = (4 + int'(timing.rtp) - 2 < 2) ? 2 : 4 + int'(timing.rtp) - 2;
  assign write_to_pre = int'(timing.cl) - 1 + 4 + int'(timing.wr);
  assign write_to_read = int'(timing.cl) - 1 + 4 + int'(timing.wtr);

  task automatic check_close(input int bank);
    require_spacing(last_act[bank], int'(timing.ras), $sformatf("ACT->PRE bank %0d", bank));
    require_spacing(last_read_bank[bank], read_to_pre, $sformatf("READ->PRE bank %0d", bank));
    require_spacing(last_write_bank[bank], write_to_pre, $sformatf("WRITE->PRE bank %0d", bank));
  endtask

  task automatic check_all_closed(input string name);
    if (open_state != 0) fail($sformatf("%s with banks %b open", name, open_state));
    require_spacing(last_prea, int'(timing.rpa), {"PREA->", name});
    for (int b = 0; b < 8; b++)
      require_spacing(last_pre[b], int'(timing.rp), $sformatf("PRE->%s bank %0d", name, b));
  endtask

  // in-flight data is lost once the controller is in reset
  task automatic drop_in_flight();
    rden_expect = '0;
    wren_expect = '0;
    write_keys.delete();
    write_words = 0;
    read_words.delete();
  endtask

  logic trace = 0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    logic suppress;
    logic in_reset;
    logic [23:0] key;
    logic [319:0] burst;

    if (!rst_n) reset_cycles++;
    else reset_cycles = 0;
    if (rst_n) release_cycles++;
    else release_cycles = 0;
    suppress = !rst_n && reset_cycles <= RESET_GRACE;
    in_reset = !rst_n && reset_cycles > RESET_GRACE;

    if (reset_cycles == RESET_GRACE + 1) drop_in_flight();

    // phy initialization
    if (dfi_init_start && !init_start_seen) begin
      complete_state = 0;
      init_counter = init_cycles;
    end else if (init_counter > 0) begin
      init_counter--;
      if (init_counter == 0) complete_state = 1;
    end
    init_start_seen = dfi_init_start;
    complete_held = init_hold;

    if (trace && (command != CMD_NONE || dfi_wrdata_en || dfi_rddata_en || dfi_rddata_valid))
      $display("trace %0d: command %0d bank %0d address %h wrdata_en %b rddata_en %b rddata_valid %b rddata %h",
               cycle, command, dfi_bank, dfi_address, dfi_wrdata_en, dfi_rddata_en, dfi_rddata_valid, dfi_rddata);

    if (checking) begin
      // reset and init rules
      if (in_reset) begin
        if (!dfi_cs_n) fail("command while rst_n is low");
        if (dfi_cke) fail("dfi_cke high while rst_n is low");
        if (dfi_init_start) fail("dfi_init_start high while rst_n is low");
        if (dfi_wrdata_en || dfi_rddata_en) fail("data enable while rst_n is low");
        init_start_risen = 0;
      end
      if (dfi_init_start) init_start_risen = 1;
      if (rst_n && release_cycles > 8 && !init_start_risen)
        fail("dfi_init_start did not rise after rst_n");
      if (dfi_init_start && dfi_init_complete) complete_cycles++;
      else complete_cycles = 0;
      if (complete_cycles > 4) fail("dfi_init_start still high after dfi_init_complete");
      if (!dfi_cs_n && !dfi_init_complete) fail("command while dfi_init_complete is low");

      // clock enable and termination
      // tXP of 2 tCK after power-down exit
      if (!dfi_cs_n && !(dfi_cke && cke_previous && cke_earlier))
        fail($sformatf("command with dfi_cke %b, %b and %b in the two cycles before", dfi_cke, cke_previous, cke_earlier));
      if (dfi_cke && !cke_allowed && !suppress) fail("dfi_cke high before CTRL.CKE was set");
      if (running && rst_n && !dfi_cke) fail("dfi_cke low while running");
      if (odt_check && dfi_odt != (dfi_wrdata_en && odt_expected))
        fail($sformatf("dfi_odt %b with dfi_wrdata_en %b", dfi_odt, dfi_wrdata_en));
      if (dfi_odt && !dfi_wrdata_en) fail("dfi_odt outside write data");

      // spacing after REF and MRS
      if (command != CMD_NONE && command != CMD_NOP) begin
        require_spacing(last_ref, int'(timing.rfc), "REF->command");
        require_spacing(last_mrs, 2, "MRS->command");
      end

      case (command)
        CMD_ACT: begin
          if (open_state[dfi_bank]) fail($sformatf("ACT to open bank %0d", dfi_bank));
          require_spacing(last_pre[dfi_bank], int'(timing.rp), "PRE->ACT");
          require_spacing(last_prea, int'(timing.rpa), "PREA->ACT");
          require_spacing(last_act[dfi_bank], int'(timing.rc), "ACT->ACT same bank");
          for (int b = 0; b < 8; b++)
            if (b != int'(dfi_bank)) require_spacing(last_act[b], int'(timing.rrd), "ACT->ACT other bank");
          if (act_history.size() >= 4) require_spacing(act_history[act_history.size() - 4], int'(timing.faw), "tFAW");
          act_history.push_back(cycle);
          if (act_history.size() > 4) void'(act_history.pop_front());
          open_state[dfi_bank] = 1;
          row_state[dfi_bank] = dfi_address;
          last_act[dfi_bank] = cycle;
        end
        CMD_READ, CMD_WRITE: begin
          if (!open_state[dfi_bank]) fail($sformatf("column command to closed bank %0d", dfi_bank));
          if (dfi_address[2:0] != 0 || dfi_address[10]) fail($sformatf("column address %h", dfi_address));
          require_spacing(last_act[dfi_bank], int'(timing.rcd), "ACT->column");
          key = burst_key(dfi_bank, row_state[dfi_bank], dfi_address[9:0]);
          if (command == CMD_READ) begin
            require_spacing(last_read, 4, "READ->READ");
            require_spacing(last_write, write_to_read, "WRITE->READ");
            burst = read_burst(key);
            for (int k = 0; k < 4; k++) read_words.push_back(burst[k*80 +: 80]);
            rden_expect |= 64'hF << ((timing.rden == 0) ? 1 : timing.rden);
            last_read = cycle;
            last_read_bank[dfi_bank] = cycle;
          end else begin
            require_spacing(last_write, 4, "WRITE->WRITE");
            require_spacing(last_read, int'(timing.rtw), "READ->WRITE");
            write_keys.push_back(key);
            wren_expect |= 64'hF << ((timing.wrlat == 0) ? 1 : timing.wrlat);
            last_write = cycle;
            last_write_bank[dfi_bank] = cycle;
          end
        end
        CMD_PRE: begin
          if (open_state[dfi_bank]) check_close(int'(dfi_bank));
          open_state[dfi_bank] = 0;
          last_pre[dfi_bank] = cycle;
        end
        CMD_PREA: begin
          for (int b = 0; b < 8; b++)
            if (open_state[b]) check_close(b);
          open_state = '0;
          last_prea = cycle;
        end
        CMD_REF: begin
          check_all_closed("REF");
          last_ref = cycle;
          refresh_count++;
          if (running && running_previous && previous_refresh > refresh_mark
              && cycle - previous_refresh < int'(timing.refi) - REFRESH_SLACK)
            fail($sformatf("refresh interval %0d, REFI %0d", cycle - previous_refresh, timing.refi));
          previous_refresh = cycle;
        end
        CMD_MRS: begin
          check_all_closed("MRS");
          last_mrs = cycle;
        end
        CMD_ILLEGAL: fail($sformatf("illegal command code %b", {dfi_ras_n, dfi_cas_n, dfi_we_n}));
        default: ;
      endcase

      // data enables against their commands
      if (!suppress) begin
        if (dfi_rddata_en != rden_expect[0]) fail($sformatf("dfi_rddata_en %b, expected %b", dfi_rddata_en, rden_expect[0]));
        if (dfi_wrdata_en != wren_expect[0]) fail($sformatf("dfi_wrdata_en %b, expected %b", dfi_wrdata_en, wren_expect[0]));
      end

      // refresh interval while running
      if (running && !running_previous) refresh_mark = cycle;
      if (running && cycle - ((last_ref > refresh_mark) ? last_ref : refresh_mark) > int'(timing.refi) + REFRESH_SLACK) begin
        fail($sformatf("no refresh for %0d cycles, REFI %0d", int'(timing.refi) + REFRESH_SLACK + 1, timing.refi));
        refresh_mark = cycle;
      end
    end
    rden_expect = rden_expect >> 1;
    wren_expect = wren_expect >> 1;
    running_previous = running;
    cke_earlier = cke_previous;
    cke_previous = dfi_cke;

    // write data into the array
    if (dfi_wrdata_en && write_keys.size() != 0) begin
      burst = read_burst(write_keys[0]);
      for (int lane = 0; lane < 10; lane++)
        if (!dfi_wrdata_mask[lane])
          burst[write_words*80 + lane*8 +: 8] = dfi_wrdata[lane*8 +: 8];
      memory[write_keys[0]] = burst;
      write_words++;
      if (write_words == 4) begin
        void'(write_keys.pop_front());
        write_words = 0;
      end
    end

    // read data back through the phy pipeline
    if (dfi_rddata_en) begin
      if (read_words.size() != 0) return_data.push_back(read_words.pop_front());
      else return_data.push_back({80{1'b1}});
      return_due.push_back(cycle + read_delay);
    end

    bank_open <= open_state;
    for (int b = 0; b < 8; b++) bank_row[b] <= row_state[b];
  end

  always @(negedge clk) begin
    dfi_init_complete <= complete_state && !complete_held;
    if (return_due.size() != 0 && return_due[0] == cycle + 1) begin
      dfi_rddata <= return_data.pop_front();
      dfi_rddata_valid <= 1;
      void'(return_due.pop_front());
    end else begin
      dfi_rddata <= '0;
      dfi_rddata_valid <= 0;
    end
  end

endmodule
