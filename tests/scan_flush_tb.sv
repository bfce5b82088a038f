// ===========================================================================
// scan_flush_tb.sv : shifts a pattern through every scan chain of a level
// ===========================================================================

`timescale 1ns/1ps

module scan_flush_tb;

`ifdef FLUSH_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 4;
`endif

  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design, every functional input held low
  // ==========================================================================

`ifdef FLUSH_TOP
  cdeq_top dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .in_valid  (1'b0),
    .in_data   (192'b0),
    .in_ready  (),
    .out_valid (),
    .out_data  (),
    .out_ready (1'b0),
    .cfg_clk   (clk),
    .cfg_rst_n (1'b0),
    .cfg_valid (1'b0),
    .cfg_data  (32'b0),
    .cfg_ready (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  cdeq_tile dut (
    .clk        (clk),
    .rst        (1'b0),
    .run        (1'b0),
    .smp_data   (24'b0),
    .smp_valid  (1'b0),
    .smp_first  (1'b0),
    .cd_coef    ('0),
    .cd_mask    ('0),
    .cd_apply   (1'b0),
    .ctl_mode   (1'b0),
    .ctl_radius (16'b0),
    .tap_data   (400'b0),
    .grad_data  (),
    .grad_row   (),
    .grad_valid (),
    .sym_data   (),
    .sym_valid  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Every chain gets the same pattern, one bit a cycle from the first edge,
  // and its scan_in is unknown before and after it. scan_out is sampled
  // just ahead of each rising edge, so a chain of L flip-flops shows
  // pattern bit k in sample k + L.
  string pattern;
  int    cycles;
  string received [CHAINS];

  function automatic string level(logic value);
    case (value)
      1'b0:    return "0";
      1'b1:    return "1";
      default: return "x";
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("pattern=%s", pattern) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: give +pattern=BITS and +cycles=N");
      $fatal(1);
    end

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = 'x;
    for (int chain = 0; chain < CHAINS; chain++) begin
      received[chain] = "";
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain] = {received[chain], level(scan_out[chain])};
      end
      if (cycle < pattern.len()) begin
        scan_in = {CHAINS{pattern[cycle] == "1"}};
      end else begin
        scan_in = 'x;
      end
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d %s", chain, received[chain]);
    end
    $finish;
  end

endmodule
