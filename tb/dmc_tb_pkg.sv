package dmc_tb_pkg;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  // decoded dfi commands
  localparam logic [3:0] CMD_NONE = 4'd0;
  localparam logic [3:0] CMD_NOP = 4'd1;
  localparam logic [3:0] CMD_ACT = 4'd2;
  localparam logic [3:0] CMD_READ = 4'd3;
  localparam logic [3:0] CMD_WRITE = 4'd4;
  localparam logic [3:0] CMD_PRE = 4'd5;
  localparam logic [3:0] CMD_PREA = 4'd6;
  localparam logic [3:0] CMD_REF = 4'd7;
  localparam logic [3:0] CMD_MRS = 4'd8;
  localparam logic [3:0] CMD_ILLEGAL = 4'd9;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DCMD = 12'h00C;
  localparam logic [11:0] REG_TIMING0 = 12'h010;
  localparam logic [11:0] REG_TIMING1 = 12'h014;
  localparam logic [11:0] REG_TIMING2 = 12'h018;
  localparam logic [11:0] REG_BANK_MAP = 12'h01C;
  localparam logic [11:0] REG_ECC_COUNT = 12'h020;
  localparam logic [11:0] REG_ECC_ADDR = 12'h024;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h028;
  localparam logic [11:0] REG_HIT_COUNT = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h444D4332;
  localparam logic [31:0] TIMING0_DEFAULT = {2'b0, 4'd2, 4'd2, 5'd9, 5'd7, 4'd4, 4'd3, 4'd3};
  localparam logic [31:0] TIMING1_DEFAULT = {3'b0, 4'd3, 8'd18, 5'd7, 4'd6, 4'd2, 4'd3};
  localparam logic [31:0] TIMING2_DEFAULT = {12'b0, 4'd2, 4'd1, 12'd1092};
  localparam logic [31:0] BANK_MAP_DEFAULT = 32'hBEAC9A88;

  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_CKE = 32'h2;
  localparam logic [31:0] CTRL_ODT = 32'h4;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h8;

  typedef struct packed {
    logic [3:0] rcd;
    logic [3:0] rp;
    logic [3:0] rpa;
    logic [4:0] ras;
    logic [4:0] rc;
    logic [3:0] rrd;
    logic [3:0] wtr;
    logic [3:0] wr;
    logic [3:0] rtp;
    logic [3:0] rtw;
    logic [4:0] faw;
    logic [7:0] rfc;
    logic [3:0] cl;
    logic [11:0] refi;
    logic [3:0] wrlat;
    logic [3:0] rden;
  } timing_t;

  typedef struct packed {
    int unsigned tag;
    logic [1:0] core;
    logic write;
    logic half_strobes;
    logic [5:0] id;
    logic [31:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [3:0][63:0] data;
    logic [3:0][7:0] strb;
    int start;
    int w_start;
    int unsigned after_tag;
    logic [1:0] after_kind;
    int after_offset;
  } axi_request_t;

  localparam logic [1:0] AFTER_NONE = 2'd0;
  localparam logic [1:0] AFTER_AW = 2'd1;
  localparam logic [1:0] AFTER_B = 2'd2;
  localparam logic [1:0] AFTER_WLAST = 2'd3;

  typedef struct packed {
    int unsigned tag;
    logic [5:0] id;
    logic [31:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [1:0] resp;
    logic [255:0] block;
    logic [7:0] skip;
    logic [3:0] ecc_error;
    int beat;
    int ar_cycle;
  } read_expect_t;

  typedef struct packed {
    int unsigned tag;
    logic write;
    logic [23:0] key;
    logic [2:0] bank;
    logic [13:0] row;
    logic [6:0] column;
    int order_cycle;
    int entry_cycle;
    logic [7:0] halves;
    logic [255:0] block;
  } column_entry_t;

  typedef struct packed {
    logic [23:0] key;
    logic [7:0] halves;
    logic [1:0] word;
    logic [79:0] data;
    logic [9:0] mask;
  } write_word_t;

  // rows of the check matrix whose columns are the first 32 weight-3 values of seven bits, ascending
  localparam logic [31:0] CHECK_ROWS [7] = '{32'h44B12CB7, 32'h8952555B, 32'h12649A6D, 32'h2388E38E,
                                             32'h3C0F03F0, 32'hC00FFC00, 32'hFFF00000};

  function automatic logic [6:0] secded_encode(logic [31:0] data);
    logic [6:0] check;
    for (int i = 0; i < 7; i++) check[i] = ^(data & CHECK_ROWS[i]);
    return check;
  endfunction

  function automatic logic [39:0] secded_phase(logic [31:0] data);
    return {1'b0, secded_encode(data), data};
  endfunction

  function automatic int beat_bytes(logic [2:0] size);
    return 1 << size;
  endfunction

  function automatic logic [31:0] beat_address(logic [31:0] addr, logic [7:0] len, logic [2:0] size,
                                               logic [1:0] burst, int beat);
    logic [31:0] bytes;
    logic [31:0] total;
    logic [31:0] base;
    bytes = 32'(beat_bytes(size));
    if (burst == BURST_WRAP) begin
      total = bytes * (32'(len) + 1);
      base = addr & ~(total - 1);
      return base + ((addr - base + 32'(beat) * bytes) % total);
    end
    if (beat == 0) return addr;
    return (addr & ~(bytes - 1)) + 32'(beat) * bytes;
  endfunction

  function automatic logic form_ok(logic write, logic [31:0] addr, logic [7:0] len, logic [2:0] size,
                                   logic [1:0] burst);
    logic [31:0] bytes;
    logic [31:0] aligned;
    if (burst != BURST_INCR && burst != BURST_WRAP) return 0;
    if (size > 3) return 0;
    if (write && size < 2) return 0;
    if (len > 3) return 0;
    bytes = 32'(beat_bytes(size));
    aligned = addr & ~(bytes - 1);
    if (burst == BURST_WRAP) return (len == 1 || len == 3) && aligned == addr;
    return ((aligned + (32'(len) + 1) * bytes - 1) >> 5) == (addr >> 5);
  endfunction

  // requests are built in this class because verilator inlines module tasks at every call and unrolls the
  // loops around them, which made the bench take minutes to compile, while class methods stay out of line
  class traffic;
    static axi_request_t pending [$];
    static int unsigned next_tag = 1;

    static function int unsigned add(int core, logic write, logic [31:0] addr, int len = 3, int size = 3,
                                     logic [1:0] burst = BURST_INCR, int start = 0, int w_start = -1,
                                     logic [31:0] strobes = 32'hFFFFFFFF, logic half_strobes = 0,
                                     int unsigned after_tag = 0, logic [1:0] after_kind = AFTER_NONE,
                                     int after_offset = 0);
      axi_request_t r;
      logic [31:0] address;
      r = '0;
      r.tag = next_tag++;
      r.core = 2'(core);
      r.write = write;
      r.id = 6'($urandom);
      r.addr = addr;
      r.len = 8'(len);
      r.size = 3'(size);
      r.burst = burst;
      r.start = start;
      r.w_start = (w_start < 0) ? start : w_start;
      r.after_tag = after_tag;
      r.after_kind = after_kind;
      r.after_offset = after_offset;
      for (int k = 0; k < 4; k++) begin
        r.data[k] = {$urandom, $urandom};
        address = beat_address(addr, r.len, r.size, burst, k);
        r.strb[k] = half_strobes ? (address[2] ? 8'hF0 : 8'h0F) : strobes[8*k +: 8];
      end
      pending.push_back(r);
      return r.tag;
    endfunction

    // mostly legal requests over a few rows, with some narrow, wrapping, masked and failing ones
    static function int add_random(int core, int start, int rows, int columns, int error_percent);
      int kind;
      int offset;
      int len;
      int size;
      logic [1:0] burst;
      logic write;
      logic [31:0] addr;
      logic [31:0] strobes;
      logic half_strobes;
      kind = $urandom_range(99);
      write = kind >= 45;
      addr = {5'b0, 14'(1 + $urandom_range(rows - 1)), 1'($urandom_range(1)), 7'($urandom_range(columns - 1)), 5'b0};
      len = 3;
      size = 3;
      burst = BURST_INCR;
      strobes = 32'hFFFFFFFF;
      half_strobes = 0;
      if ($urandom_range(99) < 40) begin
        size = write ? $urandom_range(3, 2) : $urandom_range(3);
        len = $urandom_range(3);
        burst = ($urandom_range(3) == 0) ? BURST_WRAP : BURST_INCR;
        offset = $urandom_range(31);
        if (burst == BURST_WRAP || write) offset = offset & ~((1 << size) - 1);
        addr[4:0] = 5'(offset);
        half_strobes = write && size == 2;
      end
      if (write && !half_strobes && $urandom_range(99) < 30)
        for (int k = 0; k < 8; k++) strobes[4*k +: 4] = {4{1'($urandom)}};
      if (kind >= 100 - error_percent) begin
        case ($urandom_range(3))
          0: burst = BURST_FIXED;
          1: len = $urandom_range(7, 4);
          2: begin
            if (write) begin
              strobes[7:0] = 8'h3C;
              half_strobes = 0;
              size = 3;
              addr[2:0] = 0;
            end else begin
              size = $urandom_range(7, 4);
            end
          end
          default: addr[27 + $urandom_range(4)] = 1;
        endcase
      end
      start += $urandom_range(6);
      void'(add(core, write, addr, len, size, burst, start,
                start + (($urandom_range(3) == 0) ? $urandom_range(12) : 0), strobes, half_strobes));
      return start;
    endfunction
  endclass

endpackage
