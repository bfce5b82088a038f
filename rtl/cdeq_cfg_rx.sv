// ===========================================================================
// cdeq_cfg_rx.sv : configuration port, FIFO write side and clear handshake
// ===========================================================================

module cdeq_cfg_rx (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_ready,
  input  logic         scan_en,
  output logic [255:0] fifo_words,
  output logic [3:0]   fifo_wptr,
  output logic         rx_clear,
  input  logic [3:0]   fifo_rptr,
  input  logic         core_clear
);

  localparam int DEPTH     = 8;
  localparam int DATA_BITS = 20;

  typedef enum logic [1:0] {
    RUN     = 2'b00,
    HOLD    = 2'b10,
    RELEASE = 2'b01
  } clear_state_t;

  // ===========================================================================
  // Reset and crossings
  // ===========================================================================

  logic       cfg_rst_n_sync;
  logic       cfg_rst;
  logic       core_clear_sync;
  logic [3:0] rptr_sync;

  cdeq_sync u_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign cfg_rst = ~cfg_rst_n_sync;

  cdeq_sync u_clear_sync (
    .clk (cfg_clk),
    .d   (core_clear),
    .q   (core_clear_sync)
  );

  cdeq_sync #(.WIDTH(4)) u_rptr_sync (
    .clk (cfg_clk),
    .d   (fifo_rptr),
    .q   (rptr_sync)
  );

  // ===========================================================================
  // Clear handshake
  // ===========================================================================

  clear_state_t state;
  clear_state_t state_next;
  logic [2:0]   confirm;
  logic [2:0]   confirm_next;
  logic         pointer_clear;

  // rx_clear falls only after core_clear has been seen high in three
  // successive cycles. A shorter run can be the tail of the previous
  // handshake, after which the reader may already be running. Bit k of
  // confirm is set after k + 1 such cycles.
  assign confirm_next  = {3{state == HOLD && core_clear_sync}} & {confirm[1:0], 1'b1};
  assign pointer_clear = (state == HOLD) && core_clear_sync && confirm[0];

  always_comb begin
    state_next = state;
    case (state)
      RUN:     if (core_clear_sync) state_next = HOLD;
      HOLD:    if (confirm[2]) state_next = RELEASE;
      RELEASE: if (!core_clear_sync) state_next = RUN;
      default: state_next = HOLD;
    endcase
    if (cfg_rst) begin
      state_next = HOLD;
    end
  end

  always_ff @(posedge cfg_clk) begin
    state   <= state_next;
    confirm <= confirm_next;
  end

  assign rx_clear = state[1];

  // ===========================================================================
  // Write pointer and ready
  // ===========================================================================

  logic [3:0] wptr_bin;
  logic [3:0] wptr_bin_next;
  logic [3:0] wptr_gray_next;
  logic       push;
  logic       full_next;
  logic       ready_reg;

  assign push = cfg_valid & cfg_ready;

  always_comb begin
    wptr_bin_next = wptr_bin;
    if (pointer_clear) begin
      wptr_bin_next = '0;
    end else if (push) begin
      wptr_bin_next = wptr_bin + 4'd1;
    end
  end

  assign wptr_gray_next = wptr_bin_next ^ (wptr_bin_next >> 1);
  assign full_next = wptr_gray_next == {~rptr_sync[3:2], rptr_sync[1:0]};

  always_ff @(posedge cfg_clk) begin
    wptr_bin  <= wptr_bin_next;
    fifo_wptr <= wptr_gray_next;
    ready_reg <= (state_next == RUN) && !full_next;
  end

  // cfg_ready also falls in the cycle in which core_clear is seen, one cycle
  // ahead of its register, to stay within four cycles of a core reset.
  assign cfg_ready = ready_reg & ~cfg_rst & ~core_clear_sync;

  // ===========================================================================
  // Storage
  // ===========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic                 word_clk;
    logic                 word_write;
    logic                 header;
    logic [DATA_BITS-1:0] payload;

    assign word_write = push && wptr_bin[2:0] == i;

    cdeq_clock_gate u_gate (
      .clk     (cfg_clk),
      .en      (word_write),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      header  <= cfg_data[31];
      payload <= cfg_data[DATA_BITS-1:0];
    end

    // Only the header flag and the bits of the widest register are stored.
    assign fifo_words[32*i +: 32] = {header, {(31 - DATA_BITS){1'b0}}, payload};
  end

endmodule
