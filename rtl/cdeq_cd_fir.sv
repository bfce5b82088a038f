// ===========================================================================
// cdeq_cd_fir.sv : folded dispersion FIR for both polarizations
// ===========================================================================

module cdeq_cd_fir
  import cdeq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   run,
  input  logic                   scan_en,
  input  logic [SMP_BITS-1:0]    smp_data,
  input  logic                   first,
  input  logic                   cd_apply,
  input  logic [COEF_BITS-1:0]   cd_coef,
  input  logic [CD_PAIRS-1:0]    cd_mask,
  output logic [CD_OUT_BITS-1:0] cd_out
);

  localparam int CENTRE      = CD_PAIRS;
  localparam int TOTAL_BITS  = 16 + $clog2(CD_COEFS);
  localparam int SCALED_BITS = TOTAL_BITS - 5;

  // Sample line
  logic [SMP_BITS-1:0] line [CD_TAPS];
  logic                apply_q;
  logic                line_clk;

  cdeq_clock_gate u_line_gate (
    .clk     (clk),
    .en      (run),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= smp_data;
    apply_q <= cd_apply;
    for (int k = 1; k < CD_TAPS; k++) begin
      line[k] <= line[k-1];
    end
  end

  // Sample components
  logic signed [5:0] tap_value [CD_TAPS][4];

  for (genvar k = 0; k < CD_TAPS; k++) begin : g_tap
    for (genvar c = 0; c < 4; c++) begin : g_component
      assign tap_value[k][c] = line[k][6*c +: 6];
    end
  end

  // Coefficients and mask
  // The set is taken from the pins in the step in which the first sample of
  // a period stands in the input register, and the top holds it for the
  // whole period. It then reaches the multipliers together with output 0.
  // A masked pair is loaded with a zero coefficient, so its held pre-adder
  // value contributes nothing and its multiplier stays still.
  logic [15:0]         coef_q [CD_COEFS];
  logic [CD_PAIRS-1:0] mask_q;
  logic                coef_enable;
  logic                coef_clk;

  assign coef_enable = run & (rst | (first & apply_q));

  cdeq_clock_gate u_coef_gate (
    .clk     (clk),
    .en      (coef_enable),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (rst) begin
      for (int m = 0; m < CD_PAIRS; m++) begin
        coef_q[m] <= '0;
      end
      coef_q[CENTRE] <= CD_CENTRE_DEFAULT;
      mask_q         <= '0;
    end else begin
      for (int m = 0; m < CD_PAIRS; m++) begin
        coef_q[m] <= cd_mask[m] ? '0 : cd_coef[16*m +: 16];
      end
      coef_q[CENTRE] <= cd_coef[16*CENTRE +: 16];
      mask_q         <= cd_mask;
    end
  end

  // Pre-adders, one clock gate per pair
  logic signed [6:0] operand [CD_COEFS][4];

  for (genvar m = 0; m < CD_PAIRS; m++) begin : g_pair
    logic              pair_enable;
    logic              pair_clk;
    logic signed [6:0] pre_q [4];

    assign pair_enable = run & ~mask_q[m];

    cdeq_clock_gate u_pair_gate (
      .clk     (clk),
      .en      (pair_enable),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      for (int c = 0; c < 4; c++) begin
        pre_q[c] <= tap_value[m][c] + tap_value[CD_TAPS-1-m][c];
      end
    end

    for (genvar c = 0; c < 4; c++) begin : g_component
      assign operand[m][c] = pre_q[c];
    end
  end

  // The centre sample is read one tap further on, where it stands in the
  // step in which the pre-adder registers hold the same output.
  for (genvar c = 0; c < 4; c++) begin : g_centre
    assign operand[CENTRE][c] = 7'(tap_value[CENTRE+1][c]);
  end

  // Complex products
  // The real part of a pair's product lies within +-16320 and needs one bit
  // less than the imaginary part, which reaches 16384.
  logic signed [7:0]  coef_real [CD_COEFS];
  logic signed [7:0]  coef_imag [CD_COEFS];
  logic signed [14:0] product_real_q [CD_COEFS][2];
  logic signed [15:0] product_imag_q [CD_COEFS][2];
  logic               product_clk;

  for (genvar m = 0; m < CD_COEFS; m++) begin : g_coef
    assign coef_real[m] = coef_q[m][7:0];
    assign coef_imag[m] = coef_q[m][15:8];
  end

  cdeq_clock_gate u_product_gate (
    .clk     (clk),
    .en      (run),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int m = 0; m < CD_COEFS; m++) begin
      for (int p = 0; p < 2; p++) begin
        product_real_q[m][p] <= operand[m][2*p] * coef_real[m] - operand[m][2*p+1] * coef_imag[m];
        product_imag_q[m][p] <= operand[m][2*p+1] * coef_real[m] + operand[m][2*p] * coef_imag[m];
      end
    end
  end

  // Tap sum, rounding and saturation
  logic signed [TOTAL_BITS-1:0]  total [4];
  logic signed [SCALED_BITS-1:0] scaled [4];
  logic [CD_OUT_BITS-1:0]        cd_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      total[2*p]   = TOTAL_BITS'(16);
      total[2*p+1] = TOTAL_BITS'(16);
      for (int m = 0; m < CD_COEFS; m++) begin
        total[2*p]   = total[2*p] + TOTAL_BITS'(product_real_q[m][p]);
        total[2*p+1] = total[2*p+1] + TOTAL_BITS'(product_imag_q[m][p]);
      end
    end

    for (int c = 0; c < 4; c++) begin
      scaled[c] = SCALED_BITS'(total[c] >>> 5);
      if (scaled[c] > SCALED_BITS'(127)) begin
        cd_next[8*c +: 8] = 8'h7f;
      end else if (scaled[c] < -SCALED_BITS'(128)) begin
        cd_next[8*c +: 8] = 8'h80;
      end else begin
        cd_next[8*c +: 8] = scaled[c][7:0];
      end
    end
  end

  always_ff @(posedge product_clk) begin
    cd_out <= cd_next;
  end

endmodule
