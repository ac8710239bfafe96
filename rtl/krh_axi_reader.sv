// AXI4 read master for tile rows, with in-order routing of the returning beats.
module krh_axi_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [34:0]  req_address,
  input  logic [3:0]   req_length,
  input  logic [1:0]   req_slot,
  input  logic [7:0]   req_word,
  input  logic         load_busy_next,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  output logic         beat_write,
  output logic [1:0]   beat_slot,
  output logic [7:0]   beat_word,
  output logic [255:0] beat_data,
  output logic         beat_error,
  output logic [2:0]   slot_pending,
  output logic         reader_idle,

  input  logic         err_clear_pulse,
  output logic         err_valid,
  output logic [39:0]  err_addr,
  output logic [1:0]   err_resp
);

  localparam int DEPTH = 8;

  // CLOCK GATES
  logic burst_clk;
  logic burst_gate_enable;
  logic beat_clk;
  logic beat_gate_enable;

  krh_clock_gate u_burst_gate (
    .clk       (clk),
    .enable    (burst_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (burst_clk)
  );

  krh_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  // READ ADDRESS CHANNEL
  logic        arvalid_q;
  logic        arvalid_d;
  logic [34:0] araddr_q;
  logic [3:0]  arlen_q;
  logic [3:0]  outstanding;
  logic [3:0]  outstanding_d;
  logic        push;
  logic        pop;

  assign req_ready = ~arvalid_q & (outstanding != 4'(DEPTH));
  assign push = req_valid & req_ready;
  assign arvalid_d = push | (arvalid_q & ~m_axi_arready);

  always_ff @(posedge burst_clk) begin
    if (rst) begin
      arvalid_q <= 1'b0;
      araddr_q <= '0;
      arlen_q <= '0;
    end else begin
      arvalid_q <= arvalid_d;
      if (push) begin
        araddr_q <= req_address;
        arlen_q <= req_length;
      end
    end
  end

  // Both outputs drop in the first cycle of a core reset, before the flops
  // have been cleared.
  assign m_axi_arvalid = arvalid_q & ~rst;
  assign m_axi_araddr = {araddr_q, 5'b00000};
  assign m_axi_arlen = {4'b0000, arlen_q};
  assign m_axi_rready = 1'b1;

  // BURST DESCRIPTORS
  logic [DEPTH-1:0][34:0] fifo_address;
  logic [DEPTH-1:0][1:0]  fifo_slot;
  logic [DEPTH-1:0][7:0]  fifo_word;
  logic [2:0]             fifo_write;
  logic [2:0]             fifo_read;
  logic [2:0][3:0]        slot_count;
  logic [3:0]             beat_index;

  assign outstanding_d = outstanding + 4'(push) - 4'(pop);

  always_ff @(posedge burst_clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      outstanding <= '0;
      slot_count <= '0;
      beat_index <= '0;
    end else begin
      fifo_write <= fifo_write + 3'(push);
      fifo_read <= fifo_read + 3'(pop);
      outstanding <= outstanding_d;
      for (int s = 0; s < 3; s++) begin
        slot_count[s] <= slot_count[s] + 4'(push & (req_slot == 2'(s))) - 4'(pop & (beat_slot == 2'(s)));
      end
      if (beat_write) begin
        beat_index <= pop ? 4'd0 : beat_index + 4'd1;
      end
    end
  end

  always_ff @(posedge burst_clk) begin
    if (push) begin
      fifo_address[fifo_write] <= req_address;
      fifo_slot[fifo_write] <= req_slot;
      fifo_word[fifo_write] <= req_word;
    end
  end

  // Beat word for the next cycle, so the SRAM address leaves a register.
  // A burst pushed into the entry that is read next is taken from the request.
  logic [2:0] fifo_read_d;
  logic [3:0] beat_index_d;
  logic [7:0] base_word_d;
  logic [7:0] beat_word_q;

  assign fifo_read_d = fifo_read + 3'(pop);
  assign beat_index_d = beat_write ? (pop ? 4'd0 : beat_index + 4'd1) : beat_index;
  assign base_word_d = (push & (fifo_write == fifo_read_d)) ? req_word : fifo_word[fifo_read_d];

  always_ff @(posedge burst_clk) begin
    beat_word_q <= {base_word_d[7:4], base_word_d[3:0] + beat_index_d};
  end

  for (genvar s = 0; s < 3; s++) begin : g_pending
    assign slot_pending[s] = slot_count[s] != 4'd0;
  end

  assign reader_idle = outstanding == 4'd0;

  // READ DATA CAPTURE
  // A beat counts only while a burst is outstanding, so a beat of a burst
  // issued before a core reset is dropped. The beat gate stays open for the
  // cycle after a captured beat, so rvalid_q is never left standing.
  logic         rvalid_d;
  logic         rvalid_q;
  logic         data_keep;
  logic [255:0] rdata_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;

  assign rvalid_d = m_axi_rvalid & (outstanding != 4'd0);

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= rvalid_d;
    end
  end

  always_ff @(posedge beat_clk) begin
    rresp_q <= m_axi_rresp;
    rlast_q <= m_axi_rlast;
  end

  // The data register feeds the SRAM write data pins directly, so the error
  // mask and the idle zeros are applied here, a cycle ahead of the write. It
  // holds zeros in every cycle without a beat write, as the zero fill needs,
  // and the beat gate closes only after such a cycle.
  assign data_keep = rvalid_d & (outstanding_d != 4'd0) & ~m_axi_rresp[1] & ~rst;

  always_ff @(posedge beat_clk) begin
    rdata_q <= data_keep ? m_axi_rdata : '0;
  end

  // BEAT ROUTING
  assign beat_write = rvalid_q & (outstanding != 4'd0);
  assign pop = beat_write & rlast_q;
  assign beat_slot = fifo_slot[fifo_read];
  assign beat_word = beat_word_q;
  assign beat_error = rresp_q[1];
  assign beat_data = rdata_q;

  // ERROR CAPTURE
  logic        error_hit;
  logic        error_take;
  logic [34:0] err_address_q;
  logic [1:0]  err_resp_q;

  assign error_hit = beat_write & beat_error;
  assign error_take = error_hit & (~err_valid | err_clear_pulse);

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= (err_valid & ~err_clear_pulse) | error_hit;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      err_address_q <= '0;
      err_resp_q <= '0;
    end else if (error_take) begin
      err_address_q <= fifo_address[fifo_read] + 35'(beat_index);
      err_resp_q <= rresp_q;
    end
  end

  assign err_addr = {err_address_q, 5'b00000};
  assign err_resp = err_resp_q;

  // GATE ENABLES
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_gate_enable <= 1'b1;
      beat_gate_enable <= 1'b1;
    end else begin
      burst_gate_enable <= load_busy_next | arvalid_d | (outstanding_d != 4'd0);
      beat_gate_enable <= (outstanding_d != 4'd0) | rvalid_d;
    end
  end

endmodule
