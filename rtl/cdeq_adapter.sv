// ===========================================================================
// cdeq_adapter.sv : gradient sum, accumulators and tap broadcast
// ===========================================================================

module cdeq_adapter
  import cdeq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           run,
  input  logic                           scan_en,
  input  logic [TILES*GRAD_BUS_BITS-1:0] grad_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILES-1:0]               grad_row,
  input  logic [TILES-1:0]               grad_valid,
  input  logic [TILES-1:0]               smp_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                     adapt_mu,
  input  logic                           adapt_en,
  input  logic                           adapt_restart,
  input  logic [TAPSET_BITS-1:0]         init_taps,
  output logic                           restart_done,
  output logic [ROW_TAP_BITS-1:0]        tap_data
);

  // one field is the I or Q part of one term
  localparam int FIELDS  = GRAD_BUS_BITS / GRAD_BITS;
  localparam int COLUMNS = TILES / 2;
  localparam int ROWS    = 2;
  localparam int SHIFT   = ACC_BITS - TAP_BITS;

  localparam logic [3:0] MU_DEFAULT = 4'd6;

  // Taps 2 (row X, input X, k = 2) and 18 (row Y, input Y, k = 3) start at
  // 1.0, so their I fields, 4 and 16 of their rows, start at 256 and
  // 64 * 256. Row Y's window ends one sample later, so k = 3 takes the
  // sample of row X's k = 2.
  localparam int UNITY_FIELD [ROWS] = '{4, 16};

  // The tiles run in lockstep and their valid and row flags are equal, so
  // the flags of tile 0 stand for all eight.
  logic valid_3;
  logic row_3;
  logic valid_4;
  logic row_4;
  logic valid_5;

  // ===========================================================================
  // Step 3: pair sums at each tile column
  // ===========================================================================

  logic signed [GRAD_BITS:0] pair_sum [COLUMNS][FIELDS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic column_clk;

    cdeq_clock_gate u_gate (
      .clk     (clk),
      .en      (run),
      .scan_en (scan_en),
      .gclk    (column_clk)
    );

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      logic signed [GRAD_BITS-1:0] even_term;
      logic signed [GRAD_BITS-1:0] odd_term;
      logic signed [GRAD_BITS:0]   value;

      assign even_term = grad_data[(2*c)*GRAD_BUS_BITS + f*GRAD_BITS +: GRAD_BITS];
      assign odd_term  = grad_data[(2*c+1)*GRAD_BUS_BITS + f*GRAD_BITS +: GRAD_BITS];

      always_ff @(posedge column_clk) begin
        value <= (GRAD_BITS+1)'(even_term) + (GRAD_BITS+1)'(odd_term);
      end

      assign pair_sum[c][f] = value;
    end

    if (c == 0) begin : g_flags
      always_ff @(posedge column_clk) begin
        if (rst) begin
          valid_3 <= 1'b0;
        end else begin
          valid_3 <= grad_valid[0];
        end
        row_3 <= grad_row[0];
      end
    end
  end

  // ===========================================================================
  // Step 4: four-tile sums
  // ===========================================================================

  logic signed [GRAD_BITS+1:0] half_sum [2][FIELDS];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_clk;

    cdeq_clock_gate u_gate (
      .clk     (clk),
      .en      (run),
      .scan_en (scan_en),
      .gclk    (half_clk)
    );

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      logic signed [GRAD_BITS+1:0] value;

      always_ff @(posedge half_clk) begin
        value <= (GRAD_BITS+2)'(pair_sum[2*h][f]) + (GRAD_BITS+2)'(pair_sum[2*h+1][f]);
      end

      assign half_sum[h][f] = value;
    end

    if (h == 0) begin : g_flags
      always_ff @(posedge half_clk) begin
        if (rst) begin
          valid_4 <= 1'b0;
        end else begin
          valid_4 <= valid_3;
        end
        row_4 <= row_3;
      end
    end
  end

  // ===========================================================================
  // Step 5: eight-tile sum and segment settings
  // ===========================================================================

  logic signed [SUM_BITS-1:0] total [FIELDS];
  logic                       sum_clk;
  logic [3:0]                 mu_held;
  logic                       enable_held;
  logic                       restart_held;
  logic                       first;
  logic                       restart_now;
  logic                       restart_row_y;
  logic                       enable_next;
  logic [3:0]                 mu_active;
  logic                       enable_active;
  logic [ROWS-1:0]            add_5;

  cdeq_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (run),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  for (genvar f = 0; f < FIELDS; f++) begin : g_total
    logic signed [SUM_BITS-1:0] value;

    always_ff @(posedge sum_clk) begin
      value <= SUM_BITS'(half_sum[0][f]) + SUM_BITS'(half_sum[1][f]);
    end

    assign total[f] = value;
  end

  // The settings of a segment are taken with its first valid gradient, which
  // follows at least one invalid step. Late gradients of the previous segment
  // still use the previous settings. The settings change only at a boundary,
  // many steps before that gradient, so a local copy one step late serves and
  // keeps the wire from the configuration registers out of the fan-out.
  assign first       = valid_4 & ~valid_5;
  assign restart_now = first & restart_held;
  assign enable_next = first ? enable_held : enable_active;

  always_ff @(posedge sum_clk) begin
    mu_held      <= adapt_mu;
    enable_held  <= adapt_en;
    restart_held <= adapt_restart;
  end

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      valid_5       <= 1'b0;
      mu_active     <= MU_DEFAULT;
      enable_active <= 1'b1;
      add_5         <= '0;
      restart_row_y <= 1'b0;
    end else begin
      valid_5       <= valid_4;
      restart_row_y <= restart_now;
      if (first) begin
        enable_active <= enable_held;
        mu_active     <= mu_held;
      end
      for (int r = 0; r < ROWS; r++) begin
        add_5[r] <= valid_4 & enable_next & (row_4 == r[0]);
      end
    end
  end

  // ===========================================================================
  // Step 6: accumulators
  // ===========================================================================

  logic signed [ACC_BITS-1:0] delta [FIELDS];
  logic                       delta_round [FIELDS];
  logic signed [ACC_BITS-1:0] accumulator [ROWS][FIELDS];

  // rnd(S, mu) is floor(S / 2^mu) plus the bit below the cut, so S is
  // shifted with one guard bit and that bit becomes the carry in.
  for (genvar f = 0; f < FIELDS; f++) begin : g_delta
    logic signed [ACC_BITS:0] extended;
    logic signed [ACC_BITS:0] shifted;

    assign extended       = {ACC_BITS'(total[f]), 1'b0};
    assign shifted        = extended >>> mu_active;
    assign delta[f]       = shifted[ACC_BITS:1];
    assign delta_round[f] = shifted[0];
  end

  // A restart loads the initial taps of row X in the step before the first
  // gradient of its segment is added, and those of row Y one step later,
  // when row Y takes no update. Until then the broadcast still finds the
  // old row Y, which the tiles use in the step between.
  logic [ROWS-1:0] restart_row;

  assign restart_row = {restart_row_y, restart_now};

  // The flag holds over withheld steps, so the configuration registers see
  // it only at the edge at which row Y loads. Released earlier, they could
  // take a packet that changes the initial taps before that load.
  assign restart_done = restart_row_y & run;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic row_clk;

    cdeq_clock_gate u_gate (
      .clk     (clk),
      .en      (run & (rst | restart_row[r] | add_5[r])),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      logic signed [ACC_BITS:0]   sum;
      logic signed [ACC_BITS-1:0] value;

      assign sum = (ACC_BITS+1)'(value)
                 + (ACC_BITS+1)'(delta[f])
                 + (ACC_BITS+1)'(delta_round[f]);

      always_ff @(posedge row_clk) begin
        if (rst) begin
          value <= (f == UNITY_FIELD[r]) ? ACC_BITS'(256 << SHIFT) : '0;
        end else if (restart_row[r]) begin
          value <= {init_taps[(FIELDS*r + f)*TAP_BITS +: TAP_BITS], SHIFT'(0)};
        end else if (sum[ACC_BITS] != sum[ACC_BITS-1]) begin
          value <= {sum[ACC_BITS], {(ACC_BITS-1){~sum[ACC_BITS]}}};
        end else begin
          value <= sum[ACC_BITS-1:0];
        end
      end

      assign accumulator[r][f] = value;
    end
  end

  // ===========================================================================
  // Step 7: broadcast register
  // ===========================================================================

  // Tile flags
  // These copy the tiles' first-sample and row flags register for register,
  // from the same smp_first and reset, so the phase below matches the
  // tiles' row in every step, over withheld steps and after any reset.
  logic [2:0] tile_first;
  logic       tile_row;
  logic       phase;
  logic       flag_clk;

  cdeq_clock_gate u_flag_gate (
    .clk     (clk),
    .en      (run),
    .scan_en (scan_en),
    .gclk    (flag_clk)
  );

  // The phase is the row that the tiles use two steps after this edge,
  // which is the row that the broadcast register loads at the next edge.
  always_ff @(posedge flag_clk) begin
    if (rst) begin
      tile_first <= '0;
      tile_row   <= 1'b0;
      phase      <= 1'b0;
    end else begin
      tile_first <= {tile_first[1:0], smp_first[0]};
      tile_row   <= ~tile_first[2] & ~tile_row;
      phase      <= ~tile_first[0] & (tile_first[1] | (~tile_first[2] & ~tile_row));
    end
  end

  // Row in use
  // Reset sends row Y, which the tiles use in the first step after it.
  for (genvar f = 0; f < FIELDS; f++) begin : g_broadcast
    logic [ACC_BITS-1:0] selected;
    logic [TAP_BITS:0]   rounded;
    logic [TAP_BITS-1:0] value;

    assign selected = phase ? accumulator[1][f] : accumulator[0][f];

    // Only the positive end can overflow: 511 rounds up to 512.
    assign rounded = {selected[ACC_BITS-1], selected[ACC_BITS-1:SHIFT]}
                   + (TAP_BITS+1)'(selected[SHIFT-1]);

    always_ff @(posedge flag_clk) begin
      if (rst) begin
        value <= (f == UNITY_FIELD[1]) ? TAP_BITS'(256) : '0;
      end else if (rounded[TAP_BITS] != rounded[TAP_BITS-1]) begin
        value <= {1'b0, {(TAP_BITS-1){1'b1}}};
      end else begin
        value <= rounded[TAP_BITS-1:0];
      end
    end

    assign tap_data[f*TAP_BITS +: TAP_BITS] = value;
  end

endmodule
