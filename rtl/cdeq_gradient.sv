// ===========================================================================
// cdeq_gradient.sv : error times conjugate window, one term per tap
// ===========================================================================

module cdeq_gradient
  import cdeq_pkg::*;
(
  input  logic                           clk,
  input  logic                           run,
  input  logic                           scan_en,
  input  logic [SYM_BITS-1:0]            error,
  input  logic [BF_TAPS*CD_OUT_BITS-1:0] window,
  output logic [GRAD_BUS_BITS-1:0]       grad_data
);

  localparam int TERMS       = 2 * BF_TAPS;
  localparam int SCALED_BITS = GRAD_BITS + 1;

  // Multiplier operands
  logic signed [7:0] error_real;
  logic signed [7:0] error_imag;
  logic signed [7:0] sample_real [TERMS];
  logic signed [7:0] sample_imag [TERMS];

  assign error_real = error[7:0];
  assign error_imag = error[15:8];

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    for (genvar k = 0; k < BF_TAPS; k++) begin : g_term
      localparam int TERM = BF_TAPS * p + k;
      assign sample_real[TERM] = window[CD_OUT_BITS*k+16*p +: 8];
      assign sample_imag[TERM] = window[CD_OUT_BITS*k+16*p+8 +: 8];
    end
  end

  // Rounded products
  // The imaginary term lies within +-510 and never saturates, so it is
  // registered at the port width. The real term lies within -508 to 512,
  // so only its top is clamped.
  logic signed [SCALED_BITS-1:0] product_real_q [TERMS];
  logic signed [GRAD_BITS-1:0]   product_imag_q [TERMS];
  logic                          product_clk;

  cdeq_clock_gate u_product_gate (
    .clk     (clk),
    .en      (run),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int t = 0; t < TERMS; t++) begin
      product_real_q[t] <= SCALED_BITS'((error_real * sample_real[t] + error_imag * sample_imag[t] + 17'sd32) >>> 6);
      product_imag_q[t] <= GRAD_BITS'((error_imag * sample_real[t] - error_real * sample_imag[t] + 17'sd32) >>> 6);
    end
  end

  // Saturation into the port register
  logic [GRAD_BUS_BITS-1:0] grad_next;
  logic                     port_clk;

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      if (product_real_q[t] > SCALED_BITS'(511)) begin
        grad_next[2*GRAD_BITS*t +: GRAD_BITS] = 10'h1ff;
      end else begin
        grad_next[2*GRAD_BITS*t +: GRAD_BITS] = product_real_q[t][GRAD_BITS-1:0];
      end
      grad_next[2*GRAD_BITS*t+GRAD_BITS +: GRAD_BITS] = product_imag_q[t];
    end
  end

  cdeq_clock_gate u_port_gate (
    .clk     (clk),
    .en      (run),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    grad_data <= grad_next;
  end

endmodule
