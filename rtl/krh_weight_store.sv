// Weight SRAM with its register window, the bias and scale copy, and the core commands.
module krh_weight_store
  import krh_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             cmd_strobe,
  input  command_t         cmd_kind,
  input  logic [8:0]       cmd_addr,
  input  logic [31:0]      cmd_wdata,
  input  logic [3:0]       cmd_wstrb,
  output logic             cmd_done,
  output logic             cmd_err,
  output logic [31:0]      cmd_rdata,
  output logic             cmd_pulse,
  input  logic             stopped,
  input  logic [1:0]       set_used,
  output logic [1:0]       commit_pulse,
  output logic             err_clear_pulse,

  input  logic             w_rd_en,
  input  logic [5:0]       w_rd_addr,
  output logic [255:0]     w_rd_data,

  input  logic             copy_request,
  output logic             weight_busy,
  output logic             params_valid,
  output logic [16*24-1:0] bias1,
  output logic [16*24-1:0] bias2,
  output logic [4*24-1:0]  bias3,
  output logic [4*16-1:0]  rq_scale,
  output logic [4*6-1:0]   rq_shift
);

  localparam logic [5:0] FIRST_PARAM_WORD = 6'd32;

  // STROBE EDGE
  logic strobe_seen;
  logic strobe_last;

  // Neither flop is reset. They follow the strobe through a core reset, so
  // the end of the reset cannot show a rising edge that never happened.
  always_ff @(posedge clk) begin
    strobe_seen <= cmd_strobe;
    strobe_last <= strobe_seen;
  end

  assign cmd_pulse = strobe_seen && !strobe_last;

  // COMMAND DECISION
  logic window_kind;
  logic window_accept;
  logic window_refuse;
  logic commit_refuse;
  logic [3:0] access_step;
  logic access_write;
  logic command_finish;

  assign window_kind = cmd_kind == CMD_WEIGHT_READ || cmd_kind == CMD_WEIGHT_WRITE;
  assign window_accept = cmd_pulse && window_kind && stopped && !weight_busy && !copy_request;
  assign window_refuse = cmd_pulse && window_kind && !window_accept;
  assign commit_refuse = (cmd_wdata[1:0] & set_used) != 2'b00 && !stopped;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_done <= 1'b0;
      cmd_err <= 1'b0;
      command_finish <= 1'b0;
      commit_pulse <= 2'b00;
      err_clear_pulse <= 1'b0;
    end else begin
      commit_pulse <= 2'b00;
      err_clear_pulse <= 1'b0;
      command_finish <= 1'b0;
      if (window_refuse || (cmd_pulse && cmd_kind == CMD_COMMIT && commit_refuse)) begin
        cmd_done <= 1'b1;
        cmd_err <= 1'b1;
      end else if (cmd_pulse) begin
        cmd_done <= 1'b0;
        cmd_err <= 1'b0;
        if (cmd_kind == CMD_COMMIT) begin
          commit_pulse <= cmd_wdata[1:0];
          command_finish <= 1'b1;
        end else if (cmd_kind == CMD_ERROR_CLEAR) begin
          err_clear_pulse <= 1'b1;
          command_finish <= 1'b1;
        end
      end else if (command_finish || access_step[2]) begin
        cmd_done <= 1'b1;
      end
    end
  end

  // WINDOW ACCESS
  // The word is read in steps 1 and 2, and a write puts it back with the new
  // bytes in step 3, merged from the SRAM output. Step 3 ends at the control
  // edge where the registers sample the result. A core reset that reaches
  // that edge blocks the write and also makes the response SLVERR, so an
  // access answered with SLVERR never changes the memory.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_step <= '0;
    end else begin
      access_step <= {access_step[2:0], window_accept};
    end
  end

  assign access_write = cmd_kind == CMD_WEIGHT_WRITE;

  // BIAS AND SCALE COPY
  logic [5:0] copy_read;
  logic [5:0] copy_load;
  logic       copy_last;
  logic       params_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_read <= '0;
      copy_last <= 1'b0;
    end else if (copy_request) begin
      copy_read <= 6'b000001;
      copy_last <= 1'b0;
    end else begin
      copy_read <= {copy_read[4:0], 1'b0};
      copy_last <= copy_read[5];
    end
  end

  // Capture gate enables, one cycle behind the reads
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_load <= '1;
    end else begin
      copy_load <= copy_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      params_ready <= 1'b0;
    end else if (copy_request) begin
      params_ready <= 1'b0;
    end else if (copy_last) begin
      params_ready <= 1'b1;
    end
  end

  assign params_valid = params_ready && !copy_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_busy <= 1'b0;
    end else if (window_accept || copy_request) begin
      weight_busy <= 1'b1;
    end else if (access_step[3] || copy_last) begin
      weight_busy <= 1'b0;
    end
  end

  // SRAM PORT
  logic         own_ce;
  logic         own_we;
  logic [5:0]   own_addr;
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_ce <= 1'b0;
      own_we <= 1'b0;
      own_addr <= '0;
    end else if (window_accept) begin
      own_ce <= 1'b0;
      own_we <= 1'b0;
      own_addr <= cmd_addr[8:3];
    end else if (access_step[0] || access_step[1]) begin
      own_ce <= 1'b1;
      own_we <= 1'b0;
    end else if (access_step[2]) begin
      own_ce <= access_write;
      own_we <= access_write;
    end else if (copy_request) begin
      own_ce <= 1'b1;
      own_we <= 1'b0;
      own_addr <= FIRST_PARAM_WORD;
    end else if (copy_read != 6'd0) begin
      own_ce <= !copy_read[5];
      own_we <= 1'b0;
      own_addr <= own_addr + 6'd1;
    end else begin
      own_ce <= 1'b0;
      own_we <= 1'b0;
    end
  end

  // The engine has the port whenever the store itself is not using it. The
  // core keeps the two apart, so no arbitration is needed.
  assign sram_ce = (own_ce && !rst) || w_rd_en;
  assign sram_we = own_ce && own_we && !rst;
  assign sram_addr = own_ce ? own_addr : w_rd_addr;

  // The kept bytes are masked with own_we, so the write data stays still
  // while the engine reads a new word every cycle.
  logic [31:0] byte_replace;
  logic [31:0] byte_keep;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      byte_replace[b] = cmd_addr[2:0] == 3'(b / 4) && cmd_wstrb[b % 4];
      byte_keep[b] = own_we && !byte_replace[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      sram_wdata[8*b +: 8] = (sram_rdata[8*b +: 8] & {8{byte_keep[b]}})
                           | (cmd_wdata[8*(b % 4) +: 8] & {8{byte_replace[b]}});
    end
  end

  krh_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  assign w_rd_data = sram_rdata;

  // WINDOW READ DATA
  logic rdata_enable;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_enable <= 1'b1;
    end else begin
      rdata_enable <= access_step[1] && !access_write;
    end
  end

  krh_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_enable),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      cmd_rdata <= '0;
    end else begin
      cmd_rdata <= sram_rdata[32*cmd_addr[2:0] +: 32];
    end
  end

  // BIAS AND SCALE REGISTERS
  // Each word has its own gate, open only in the cycle that captures it, so
  // these flops need neither a load mux nor a reset. params_valid covers them.
  logic [8*24-1:0] bias_half [4];

  for (genvar w = 0; w < 4; w++) begin : g_bias
    logic            bias_clk;
    logic [8*24-1:0] fields;

    krh_clock_gate u_gate (
      .clk       (clk),
      .enable    (copy_load[w]),
      .scan_en   (scan_en),
      .gated_clk (bias_clk)
    );

    always_ff @(posedge bias_clk) begin
      for (int j = 0; j < 8; j++) begin
        fields[24*j +: 24] <= sram_rdata[32*j +: 24];
      end
    end

    assign bias_half[w] = fields;
  end

  assign bias1 = {bias_half[1], bias_half[0]};
  assign bias2 = {bias_half[3], bias_half[2]};

  logic layer3_clk;
  logic scale_clk;

  krh_clock_gate u_layer3_gate (
    .clk       (clk),
    .enable    (copy_load[4]),
    .scan_en   (scan_en),
    .gated_clk (layer3_clk)
  );

  krh_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (copy_load[5]),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge layer3_clk) begin
    for (int n = 0; n < 4; n++) begin
      bias3[24*n +: 24] <= sram_rdata[32*n +: 24];
    end
  end

  always_ff @(posedge scale_clk) begin
    for (int n = 0; n < 4; n++) begin
      rq_scale[16*n +: 16] <= sram_rdata[32*n +: 16];
      rq_shift[6*n +: 6] <= sram_rdata[32*n+16 +: 6];
    end
  end

endmodule
