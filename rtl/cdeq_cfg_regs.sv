// ===========================================================================
// cdeq_cfg_regs.sv : FIFO reader, packet parser and configuration registers
// ===========================================================================

module cdeq_cfg_regs
  import cdeq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   boundary,
  input  logic                   seg_valid,
  input  logic [255:0]           fifo_words,
  input  logic [3:0]             fifo_wptr,
  input  logic                   rx_clear,
  output logic [3:0]             fifo_rptr,
  output logic                   core_clear,
  output logic [COEF_BITS-1:0]   cd_coef,
  output logic [CD_PAIRS-1:0]    cd_mask,
  output logic                   cd_apply,
  output logic                   ctl_mode,
  output logic [15:0]            ctl_radius,
  output logic [3:0]             adapt_mu,
  output logic                   adapt_en,
  output logic                   adapt_restart,
  output logic [TAPSET_BITS-1:0] init_taps,
  input  logic                   restart_done
);

  localparam int DEPTH      = 8;
  localparam int DATA_BITS  = 20;
  localparam int INIT_TAPS  = 2 * 2 * BF_TAPS;

  // register map
  localparam logic [7:0] ADDR_COEF   = 8'h00;
  localparam logic [7:0] ADDR_MASK   = 8'h08;
  localparam logic [7:0] ADDR_TAP    = 8'h10;
  localparam logic [7:0] ADDR_CTRL   = 8'h30;
  localparam logic [7:0] ADDR_RADIUS = 8'h31;
  localparam logic [7:0] ADDR_DD     = 8'h32;

  // defaults
  localparam logic [19:0] TAP_UNITY  = 20'h00100;
  localparam logic [3:0]  MU_DEFAULT = 4'd6;
  localparam logic [15:0] DD_DEFAULT = 16'd16;

  function automatic logic covers(input logic [7:0] addr, input logic [7:0] base, input logic [2:0] last);
    logic [8:0] offset;
    offset = {1'b0, addr} - {1'b0, base};
    return offset[8:3] == '0 && offset[2:0] <= last;
  endfunction

  // ===========================================================================
  // Crossings
  // ===========================================================================

  logic       rx_clear_sync;
  logic [3:0] wptr_sync;

  cdeq_sync u_clear_sync (
    .clk (clk),
    .d   (rx_clear),
    .q   (rx_clear_sync)
  );

  cdeq_sync #(.WIDTH(4)) u_wptr_sync (
    .clk (clk),
    .d   (fifo_wptr),
    .q   (wptr_sync)
  );

  // ===========================================================================
  // Clear handshake
  // ===========================================================================

  logic       rst_d1;
  logic       rst_d2;
  logic [1:0] clear_history;
  logic       clear_seen;
  logic       clear_raise;
  logic       clear_lower;
  logic       reader_run;

  // A reset raises core_clear only after core_clear has been low for three
  // cycles, so that the receiver always sees the low of a handshake that has
  // just ended. A short reset inside that window needs no handshake, because
  // the receiver still holds cfg_ready low and the FIFO is empty. The term
  // with rst_d1 and rst_d2 starts from any state once a reset has lasted
  // three cycles, as at power-up.
  assign clear_raise = (rst & rst_d1 & rst_d2)
                     | (rst & ~core_clear & ~clear_history[0] & ~clear_history[1])
                     | rx_clear_sync;
  assign clear_lower = core_clear & clear_seen & ~rx_clear_sync & ~rst;

  always_ff @(posedge clk) begin
    rst_d1        <= rst;
    rst_d2        <= rst_d1;
    clear_history <= {clear_history[0], core_clear};
    core_clear    <= clear_raise | (core_clear & ~clear_lower);
    clear_seen    <= core_clear & ~clear_lower & (clear_seen | rx_clear_sync);
  end

  assign reader_run = ~core_clear & ~rx_clear_sync & ~rst;

  // ===========================================================================
  // FIFO reader
  // ===========================================================================

  logic [3:0]           rptr_bin;
  logic [3:0]           rptr_bin_next;
  logic                 pop;
  logic                 word_valid;
  logic                 word_header;
  logic [DATA_BITS-1:0] word_data;
  logic                 word_taken;
  // Payload bits above the widest register are not stored by the receiver.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          fifo_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // A word is read only into an empty word register, one word in two cycles,
  // which is faster than the port can deliver and keeps the parser out of
  // the pointer path.
  assign fifo_word = fifo_words[32*rptr_bin[2:0] +: 32];
  assign pop = reader_run && fifo_rptr != wptr_sync && !word_valid;

  always_comb begin
    rptr_bin_next = rptr_bin;
    if (core_clear && rx_clear_sync) begin
      rptr_bin_next = '0;
    end else if (pop) begin
      rptr_bin_next = rptr_bin + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    rptr_bin  <= rptr_bin_next;
    fifo_rptr <= rptr_bin_next ^ (rptr_bin_next >> 1);
  end

  // The parser drops its word and packet as soon as rx_clear is seen, one
  // cycle before core_clear rises.
  always_ff @(posedge clk) begin
    if (!reader_run) begin
      word_valid <= 1'b0;
    end else if (pop) begin
      word_valid <= 1'b1;
    end else if (word_taken) begin
      word_valid <= 1'b0;
    end
  end

  logic word_clk;

  cdeq_clock_gate u_word_gate (
    .clk     (clk),
    .en      (pop),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_header <= fifo_word[31];
    word_data   <= fifo_word[DATA_BITS-1:0];
  end

  // ===========================================================================
  // Packet parser
  // ===========================================================================

  logic                 packet_open;
  logic [2:0]           last_index;
  logic [2:0]           index;
  logic [2:0]           slot;
  logic                 is_header;
  logic                 is_data;
  logic                 is_last;
  logic                 commit;
  logic                 commit_block;
  logic                 pending;
  logic                 restart_flag;
  logic                 apply;
  logic                 restart_now;
  logic [DATA_BITS-1:0] slot_data [DEPTH];

  // hit flags, one per register, decoded from the header
  logic [CD_COEFS-1:0]  hit_coef;
  logic                 hit_mask;
  logic [INIT_TAPS-1:0] hit_tap;
  logic                 hit_ctrl;
  logic                 hit_radius;
  logic                 hit_dd;

  assign apply       = boundary & pending;
  assign restart_now = apply & restart_flag;

  // While a restart waits for its first gradient no packet is committed, so
  // that the restart loads the initial taps of its own boundary. A restart
  // applied in this very step blocks a commit too.
  assign commit_block = adapt_restart | restart_now;

  assign is_header  = word_valid & word_header;
  assign is_data    = word_valid & ~word_header & packet_open;
  assign is_last    = is_data && index == last_index;
  assign commit     = is_last & ~commit_block & reader_run;
  assign word_taken = word_valid & ~(is_last & commit_block);

  always_ff @(posedge clk) begin
    if (!reader_run) begin
      packet_open <= 1'b0;
    end else if (is_header) begin
      packet_open <= 1'b1;
    end else if (commit) begin
      packet_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (is_header) begin
      last_index <= word_data[10:8];
      index      <= 3'd0;
      slot       <= word_data[2:0];
    end else if (is_data && !is_last) begin
      index <= index + 3'd1;
      slot  <= slot + 3'd1;
    end
  end

  // header decode
  always_ff @(posedge clk) begin
    if (is_header) begin
      for (int m = 0; m < CD_COEFS; m++) begin
        hit_coef[m] <= covers(ADDR_COEF + 8'(m), word_data[7:0], word_data[10:8]);
      end
      for (int i = 0; i < INIT_TAPS; i++) begin
        hit_tap[i] <= covers(ADDR_TAP + 8'(i), word_data[7:0], word_data[10:8]);
      end
      hit_mask   <= covers(ADDR_MASK, word_data[7:0], word_data[10:8]);
      hit_ctrl   <= covers(ADDR_CTRL, word_data[7:0], word_data[10:8]);
      hit_radius <= covers(ADDR_RADIUS, word_data[7:0], word_data[10:8]);
      hit_dd     <= covers(ADDR_DD, word_data[7:0], word_data[10:8]);
    end
  end

  // Each data word is kept in the slot given by the low address bits of its
  // register, so every register reads one fixed slot at the commit.
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic                 slot_clk;
    logic [DATA_BITS-1:0] value;

    cdeq_clock_gate u_gate (
      .clk     (clk),
      .en      (is_data && !is_last && slot == s),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= word_data;
    end

    assign slot_data[s] = (slot == s) ? word_data : value;
  end

  // ===========================================================================
  // Register file
  // ===========================================================================

  logic [15:0]         coef_reg [CD_COEFS];
  logic [CD_PAIRS-1:0] mask_reg;
  logic [3:0]          mu_reg;
  logic                en_reg;
  logic [15:0]         radius_reg;
  logic [15:0]         dd_reg;

  for (genvar m = 0; m < CD_COEFS; m++) begin : g_coef
    logic        coef_clk;
    logic [15:0] value;

    cdeq_clock_gate u_gate (
      .clk     (clk),
      .en      (rst | (commit & hit_coef[m])),
      .scan_en (scan_en),
      .gclk    (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      if (rst) begin
        value <= (m == CD_COEFS - 1) ? CD_CENTRE_DEFAULT : 16'd0;
      end else begin
        value <= slot_data[(int'(ADDR_COEF) + m) % DEPTH][15:0];
      end
    end

    assign coef_reg[m] = value;
  end

  for (genvar i = 0; i < INIT_TAPS; i++) begin : g_tap
    logic        tap_clk;
    logic [19:0] value;

    cdeq_clock_gate u_gate (
      .clk     (clk),
      .en      (rst | (commit & hit_tap[i])),
      .scan_en (scan_en),
      .gclk    (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (rst) begin
        value <= (i == 2 || i == 18) ? TAP_UNITY : 20'd0;
      end else begin
        value <= slot_data[(int'(ADDR_TAP) + i) % DEPTH];
      end
    end

    assign init_taps[20*i +: 20] = value;
  end

  // mask, control, radius and segment count
  logic mask_clk;
  logic ctrl_clk;
  logic radius_clk;
  logic dd_clk;

  cdeq_clock_gate u_mask_gate (
    .clk     (clk),
    .en      (rst | (commit & hit_mask)),
    .scan_en (scan_en),
    .gclk    (mask_clk)
  );

  cdeq_clock_gate u_ctrl_gate (
    .clk     (clk),
    .en      (rst | (commit & hit_ctrl)),
    .scan_en (scan_en),
    .gclk    (ctrl_clk)
  );

  cdeq_clock_gate u_radius_gate (
    .clk     (clk),
    .en      (rst | (commit & hit_radius)),
    .scan_en (scan_en),
    .gclk    (radius_clk)
  );

  cdeq_clock_gate u_dd_gate (
    .clk     (clk),
    .en      (rst | (commit & hit_dd)),
    .scan_en (scan_en),
    .gclk    (dd_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (rst) begin
      mask_reg <= '0;
    end else begin
      mask_reg <= slot_data[int'(ADDR_MASK) % DEPTH][CD_PAIRS-1:0];
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      mu_reg <= MU_DEFAULT;
      en_reg <= 1'b1;
    end else begin
      mu_reg <= slot_data[int'(ADDR_CTRL) % DEPTH][3:0];
      en_reg <= slot_data[int'(ADDR_CTRL) % DEPTH][4];
    end
  end

  always_ff @(posedge radius_clk) begin
    if (rst) begin
      radius_reg <= RADIUS_DEFAULT;
    end else begin
      radius_reg <= slot_data[int'(ADDR_RADIUS) % DEPTH][15:0];
    end
  end

  always_ff @(posedge dd_clk) begin
    if (rst) begin
      dd_reg <= DD_DEFAULT;
    end else begin
      dd_reg <= slot_data[int'(ADDR_DD) % DEPTH][15:0];
    end
  end

  // RESTART is a command. A write of 1 holds until the next boundary takes it,
  // and a later write of 0 does not cancel it.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_flag <= 1'b0;
    end else if (commit && hit_ctrl && slot_data[int'(ADDR_CTRL) % DEPTH][8]) begin
      restart_flag <= 1'b1;
    end else if (apply) begin
      restart_flag <= 1'b0;
    end
  end

  // A commit in a boundary step sets pending again and waits for the next
  // boundary.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= commit | (pending & ~boundary);
    end
  end

  // ===========================================================================
  // Outputs, changed at boundaries
  // ===========================================================================

  logic output_clk;

  cdeq_clock_gate u_output_gate (
    .clk     (clk),
    .en      (rst | apply),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      for (int m = 0; m < CD_COEFS; m++) begin
        cd_coef[16*m +: 16] <= (m == CD_COEFS - 1) ? CD_CENTRE_DEFAULT : 16'd0;
      end
      cd_mask    <= '0;
      ctl_radius <= RADIUS_DEFAULT;
      adapt_mu   <= MU_DEFAULT;
      adapt_en   <= 1'b1;
    end else begin
      for (int m = 0; m < CD_COEFS; m++) begin
        cd_coef[16*m +: 16] <= coef_reg[m];
      end
      cd_mask    <= mask_reg;
      ctl_radius <= radius_reg;
      adapt_mu   <= mu_reg;
      adapt_en   <= en_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cd_apply <= 1'b0;
    end else if (boundary) begin
      cd_apply <= pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_restart <= 1'b0;
    end else if (restart_now) begin
      adapt_restart <= 1'b1;
    end else if (restart_done) begin
      adapt_restart <= 1'b0;
    end
  end

  // segment index and mode
  logic [15:0] next_index;
  logic [15:0] index_after;

  assign index_after = next_index + {15'd0, ~&next_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= 16'd0;
      ctl_mode   <= 1'b0;
    end else if (boundary && seg_valid) begin
      next_index <= restart_now ? 16'd1 : index_after;
      ctl_mode   <= restart_now ? dd_reg == 16'd0 : next_index >= dd_reg;
    end else if (restart_now) begin
      next_index <= 16'd0;
    end
  end

endmodule
