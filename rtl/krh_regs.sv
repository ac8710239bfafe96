// AXI4-Lite register slave of the head, with the register sets and the weight window.
module krh_regs
  import krh_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output set_t        set0,
  output set_t        set1,
  output logic        enable,

  output logic        cmd_strobe,
  output command_t    cmd_kind,
  output logic [8:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic [3:0]  cmd_wstrb,
  input  logic        cmd_done,
  input  logic        cmd_err,
  input  logic [31:0] cmd_rdata,

  input  logic        core_rst,
  input  logic        stopped,
  input  logic [1:0]  set_used,
  input  logic        err_valid,
  input  logic [39:0] err_addr,
  input  logic [1:0]  err_resp,
  input  logic [7:0]  queue_count,
  input  logic        queue_empty,
  input  logic [31:0] match_count,
  input  logic [31:0] tile_count
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // REGISTER OFFSETS, WORD ADDRESS BITS 11:2
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_COMMIT = 10'h002;
  localparam logic [9:0] ADDR_ERR_ADDR_LO = 10'h003;
  localparam logic [9:0] ADDR_ERR_ADDR_HI = 10'h004;
  localparam logic [9:0] ADDR_ERR_INFO = 10'h005;
  localparam logic [9:0] ADDR_MATCH_COUNT = 10'h006;
  localparam logic [9:0] ADDR_TILE_COUNT = 10'h007;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    READ_TAKE,
    STROBE,
    WAIT,
    SAMPLE,
    RESPOND
  } state_t;

  function automatic logic [31:0] byte_mask(input logic [3:0] strobes);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++) begin
      mask[8*b +: 8] = {8{strobes[b]}};
    end
    return mask;
  endfunction

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobes
  );
    logic [31:0] mask;
    mask = byte_mask(strobes);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  // ADDRESS DECODE
  logic [9:0] write_word;
  logic [9:0] read_word;
  logic       write_is_set;
  logic       read_is_set;
  logic       write_is_window;
  logic       read_is_window;
  logic       write_is_error_clear;
  logic       write_is_command;
  logic       read_is_command;

  assign write_word = s_axil_awaddr[11:2];
  assign read_word = s_axil_araddr[11:2];
  assign write_is_set = s_axil_awaddr[11:6] == 6'b000001;
  assign read_is_set = s_axil_araddr[11:6] == 6'b000001;
  assign write_is_window = s_axil_awaddr[11];
  assign read_is_window = s_axil_araddr[11];
  assign write_is_error_clear = write_word == ADDR_ERR_INFO && s_axil_wdata[8] && s_axil_wstrb[1];
  assign write_is_command = write_is_window || write_word == ADDR_COMMIT || write_is_error_clear;
  assign read_is_command = read_is_window;

  // TRANSACTION SEQUENCE
  state_t state;
  state_t next_state;
  logic   write_offered;
  logic   read_pending;
  logic   cut_off;
  logic   command_error;

  assign write_offered = s_axil_awvalid && s_axil_wvalid;

  // A write whose address or data arrives alone holds back a read, so that a
  // write and a read offered together are served in that order.
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (write_offered) begin
          next_state = WRITE_TAKE;
        end else if (s_axil_arvalid && !s_axil_awvalid && !s_axil_wvalid) begin
          next_state = READ_TAKE;
        end
      end
      WRITE_TAKE: begin
        if (write_is_command && !core_rst) begin
          next_state = STROBE;
        end else begin
          next_state = RESPOND;
        end
      end
      READ_TAKE: begin
        if (read_is_command && !core_rst) begin
          next_state = STROBE;
        end else begin
          next_state = RESPOND;
        end
      end
      STROBE: next_state = WAIT;
      WAIT: next_state = SAMPLE;
      SAMPLE: next_state = RESPOND;
      RESPOND: begin
        if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
          next_state = IDLE;
        end
      end
      default: next_state = IDLE;
    endcase
  end

  assign command_error = cut_off || core_rst || !cmd_done || cmd_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (state == IDLE) begin
      read_pending <= next_state == READ_TAKE;
    end
  end

  // HANDSHAKE FLOPS
  logic write_ready;
  logic read_ready;
  logic write_valid;
  logic read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      cmd_strobe <= 1'b0;
    end else begin
      write_ready <= next_state == WRITE_TAKE;
      read_ready <= next_state == READ_TAKE;
      write_valid <= next_state == RESPOND && !read_pending;
      read_valid <= next_state == RESPOND && read_pending;
      cmd_strobe <= next_state == STROBE;
    end
  end

  // The synchronized reset also closes the ports in its first cycle, before
  // the handshake flops have been cleared, so no transfer is taken and lost.
  assign s_axil_awready = write_ready && !rst;
  assign s_axil_wready = write_ready && !rst;
  assign s_axil_arready = read_ready && !rst;
  assign s_axil_bvalid = write_valid && !rst;
  assign s_axil_rvalid = read_valid && !rst;

  // A core reset seen at any control edge from the strobe to the sample
  // fails the command, even if the core result looks complete.
  always_ff @(posedge clk) begin
    if (rst || state == WRITE_TAKE || state == READ_TAKE) begin
      cut_off <= 1'b0;
    end else if (state == STROBE || state == WAIT) begin
      cut_off <= cut_off || core_rst;
    end
  end

  // RESPONSE
  logic [1:0] response;

  always_ff @(posedge clk) begin
    if (rst) begin
      response <= RESP_OKAY;
    end else if (state == WRITE_TAKE) begin
      response <= (write_is_command && core_rst) ? RESP_SLVERR : RESP_OKAY;
    end else if (state == READ_TAKE) begin
      response <= (read_is_command && core_rst) ? RESP_SLVERR : RESP_OKAY;
    end else if (state == SAMPLE) begin
      response <= command_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign s_axil_bresp = response;
  assign s_axil_rresp = response;

  // CLOCK GATE ENABLES
  logic [1:0] set_gate_enable;
  logic       data_gate_enable;
  logic       rdata_gate_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_gate_enable <= 2'b11;
      data_gate_enable <= 1'b1;
      rdata_gate_enable <= 1'b1;
    end else begin
      set_gate_enable[0] <= next_state == WRITE_TAKE && write_is_set && !s_axil_awaddr[5];
      set_gate_enable[1] <= next_state == WRITE_TAKE && write_is_set && s_axil_awaddr[5];
      data_gate_enable <= next_state == WRITE_TAKE || next_state == READ_TAKE;
      rdata_gate_enable <= next_state == READ_TAKE || (next_state == SAMPLE && read_pending);
    end
  end

  // REGISTER SETS
  set_t [1:0] set_value;

  function automatic logic [31:0] set_word(input set_t value, input logic [2:0] index);
    logic [31:0] word;
    word = '0;
    case (index)
      3'd0: word[31:5] = value.base_a[31:5];
      3'd1: word[7:0] = value.base_a[39:32];
      3'd2: word[31:5] = value.base_b[31:5];
      3'd3: word[7:0] = value.base_b[39:32];
      3'd4: begin
        word[9:0] = value.width_m1;
        word[25:16] = value.height_m1;
      end
      3'd5: word[23:5] = value.pitch[23:5];
      default: word = '0;
    endcase
    return word;
  endfunction

  logic [31:0] set_old;
  logic [31:0] set_merged;

  assign set_old = set_word(set_value[s_axil_awaddr[5]], s_axil_awaddr[4:2]);
  assign set_merged = merge_bytes(set_old, s_axil_wdata, s_axil_wstrb);

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic        set_clk;
    logic        set_write;
    logic [39:5] base_a;
    logic [39:5] base_b;
    logic [9:0]  width_m1;
    logic [9:0]  height_m1;
    logic [23:5] pitch;

    krh_clock_gate u_gate (
      .clk       (clk),
      .enable    (set_gate_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    assign set_write = state == WRITE_TAKE && write_is_set && s_axil_awaddr[5] == s;

    always_ff @(posedge set_clk) begin
      if (rst) begin
        base_a <= '0;
        base_b <= '0;
        width_m1 <= '0;
        height_m1 <= '0;
        pitch <= '0;
      end else if (set_write) begin
        case (s_axil_awaddr[4:2])
          3'd0: base_a[31:5] <= set_merged[31:5];
          3'd1: base_a[39:32] <= set_merged[7:0];
          3'd2: base_b[31:5] <= set_merged[31:5];
          3'd3: base_b[39:32] <= set_merged[7:0];
          3'd4: begin
            width_m1 <= set_merged[9:0];
            height_m1 <= set_merged[25:16];
          end
          3'd5: pitch <= set_merged[23:5];
          default: ;
        endcase
      end
    end

    assign set_value[s] = {base_a, 5'd0, base_b, 5'd0, width_m1, height_m1, pitch, 5'd0};
  end

  assign set0 = set_value[0];
  assign set1 = set_value[1];

  // CONTROL AND COMMAND REGISTERS
  logic data_clk;

  krh_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (state == WRITE_TAKE && write_word == ADDR_CTRL && s_axil_wstrb[0]) begin
      enable <= s_axil_wdata[0];
    end
  end

  // The command registers have no reset. A control reset that falls on a
  // command in flight must not change the word that the core is writing.
  always_ff @(posedge data_clk) begin
    if (state == WRITE_TAKE && write_is_command && !rst) begin
      if (write_is_window) begin
        cmd_kind <= CMD_WEIGHT_WRITE;
      end else if (write_word == ADDR_COMMIT) begin
        cmd_kind <= CMD_COMMIT;
      end else begin
        cmd_kind <= CMD_ERROR_CLEAR;
      end
      cmd_addr <= s_axil_awaddr[10:2];
      cmd_wdata <= s_axil_wdata & byte_mask(s_axil_wstrb);
      cmd_wstrb <= s_axil_wstrb;
    end else if (state == READ_TAKE && !rst) begin
      cmd_kind <= CMD_WEIGHT_READ;
      cmd_addr <= s_axil_araddr[10:2];
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic        rdata_clk;

  always_comb begin
    read_value = '0;
    if (read_is_set) begin
      read_value = set_word(set_value[s_axil_araddr[5]], s_axil_araddr[4:2]);
    end else begin
      case (read_word)
        ADDR_CTRL: read_value[0] = enable;
        ADDR_STATUS: begin
          read_value[0] = stopped;
          read_value[1] = core_rst;
          read_value[3:2] = set_used;
          read_value[4] = err_valid;
          read_value[5] = queue_empty;
          read_value[15:8] = queue_count;
        end
        ADDR_ERR_ADDR_LO: read_value = err_addr[31:0];
        ADDR_ERR_ADDR_HI: read_value[7:0] = err_addr[39:32];
        ADDR_ERR_INFO: begin
          read_value[1:0] = err_resp;
          read_value[8] = err_valid;
        end
        ADDR_MATCH_COUNT: read_value = match_count;
        ADDR_TILE_COUNT: read_value = tile_count;
        default: read_value = '0;
      endcase
    end
  end

  krh_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      s_axil_rdata <= '0;
    end else if (state == READ_TAKE) begin
      s_axil_rdata <= read_is_command ? 32'd0 : read_value;
    end else if (state == SAMPLE) begin
      s_axil_rdata <= command_error ? 32'd0 : cmd_rdata;
    end
  end

endmodule
