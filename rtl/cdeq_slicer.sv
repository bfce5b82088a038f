// ===========================================================================
// cdeq_slicer.sv : 16QAM decision and CMA or decision-directed error
// ===========================================================================

module cdeq_slicer
  import cdeq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   run,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic                   ctl_mode,
  input  logic [RADIUS_BITS-1:0] ctl_radius,
  input  logic [SYM_BITS-1:0]    symbol,
  output logic [SYM_BITS-1:0]    error
);

  // Mode and radius of the period
  logic                   mode_q;
  logic [RADIUS_BITS-1:0] radius_q;
  logic                   control_enable;
  logic                   control_clk;

  assign control_enable = run & (rst | load);

  cdeq_clock_gate u_control_gate (
    .clk     (clk),
    .en      (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      mode_q   <= 1'b0;
      radius_q <= RADIUS_DEFAULT;
    end else begin
      mode_q   <= ctl_mode;
      radius_q <= ctl_radius;
    end
  end

  logic stage_clk;

  cdeq_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (run),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // CMA residual
  logic signed [7:0]   symbol_real;
  logic signed [7:0]   symbol_imag;
  logic signed [17:0]  radius_signed;
  logic signed [16:0]  residual_q;
  logic [SYM_BITS-1:0] symbol_a_q;

  assign symbol_real   = symbol[7:0];
  assign symbol_imag   = symbol[15:8];
  assign radius_signed = {2'b00, radius_q};

  always_ff @(posedge stage_clk) begin
    residual_q <= 17'(radius_signed - symbol_real * symbol_real - symbol_imag * symbol_imag);
    symbol_a_q <= symbol;
  end

  // CMA products, rounded
  logic signed [7:0]   symbol_a [2];
  logic signed [11:0]  cma_q [2];
  logic [SYM_BITS-1:0] symbol_b_q;

  assign symbol_a[0] = symbol_a_q[7:0];
  assign symbol_a[1] = symbol_a_q[15:8];

  always_ff @(posedge stage_clk) begin
    for (int c = 0; c < 2; c++) begin
      cma_q[c] <= 12'((symbol_a[c] * residual_q + 25'sd2048) >>> 12);
    end
    symbol_b_q <= symbol_a_q;
  end

  // Decision, error and mode select
  // The decision-directed error lies within -79 to 80 and needs no
  // saturation.
  logic signed [7:0] symbol_b [2];
  logic signed [7:0] decision [2];
  logic [7:0]        error_cma [2];
  logic [7:0]        error_dd [2];

  assign symbol_b[0] = symbol_b_q[7:0];
  assign symbol_b[1] = symbol_b_q[15:8];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (symbol_b[c] >= 8'sd32) begin
        decision[c] = 8'sd48;
      end else if (symbol_b[c] >= 8'sd0) begin
        decision[c] = 8'sd16;
      end else if (symbol_b[c] >= -8'sd32) begin
        decision[c] = -8'sd16;
      end else begin
        decision[c] = -8'sd48;
      end

      error_dd[c] = decision[c] - symbol_b[c];

      if (cma_q[c] > 12'sd127) begin
        error_cma[c] = 8'h7f;
      end else if (cma_q[c] < -12'sd128) begin
        error_cma[c] = 8'h80;
      end else begin
        error_cma[c] = cma_q[c][7:0];
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (mode_q) begin
      error <= {error_dd[1], error_dd[0]};
    end else begin
      error <= {error_cma[1], error_cma[0]};
    end
  end

endmodule
