// ===========================================================================
// cdeq_corner_turn.sv : input banks that turn beats into tile regions
// ===========================================================================

module cdeq_corner_turn
  import cdeq_pkg::*;
#(
  parameter int STEP_BITS = $clog2(PERIOD)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       run,
  input  logic [3:0]                 run_column,
  input  logic                       scan_en,
  input  logic                       take,
  input  logic [TILES*SMP_BITS-1:0]  in_data,
  input  logic [STEP_BITS-1:0]       step,
  input  logic                       half,
  input  logic                       seg_valid,
  output logic [TILES*SMP_BITS-1:0]  smp_data,
  output logic [TILES-1:0]           smp_valid,
  output logic [TILES-1:0]           smp_first
);

  localparam int BANKS     = 8;
  localparam int PAIR_BITS = 2 * SMP_BITS;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic                          input_clk;
  logic [4*PAIR_BITS-1:0]        beat_data;
  logic [6:0]                    write_address;
  logic [3:0][1:0]               write_source;
  logic [3:0][PAIR_BITS-1:0]     write_lane;
  logic [6:0]                    beat_count;
  logic [BANKS-1:0]              write_enable;
  logic [BANKS-1:0]              write_select;
  logic [3:0][1:0]               write_choice;
  logic [1:0]                    written;

  cdeq_clock_gate u_input_gate (
    .clk     (clk),
    .en      (take),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  // Beat b of region r writes pair i into bank r + 4 b[0] + i, modulo 8,
  // so banks n and n + 4 always take the same pair. Each of these lanes
  // keeps its own copy of the choice, as it steers 48 bits.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_select[bank] = 3'(3'(bank) - beat_count[6:4] - {beat_count[0], 2'b00}) < 3'd4;
    end
    for (int lane = 0; lane < 4; lane++) begin
      write_choice[lane] = 2'(lane) - beat_count[5:4];
    end
  end

  // Input registers, loaded with every beat taken
  always_ff @(posedge input_clk) begin
    beat_data     <= in_data;
    write_address <= {half, beat_count[6:1]};
    write_source  <= write_choice;
  end

  // Beat counter and write strobes. A taken beat always makes the next cycle
  // a step, so the strobe alone stands for run here.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count   <= '0;
      write_enable <= '0;
      written      <= '0;
    end else begin
      write_enable <= take ? write_select : '0;
      if (take) begin
        beat_count <= beat_count + 1'b1;
      end
      if (|write_enable) begin
        written[write_address[6]] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read request, one pair per bank every two steps
  // ---------------------------------------------------------------------------

  logic                     pipe_clk;
  logic [5:0]               pair;
  logic                     overlap;
  logic [BANKS-1:0][6:0]    bank_address;
  logic [BANKS-1:0][6:0]    request_address;
  logic                     request_read;
  logic [2:0]               request_rotation;
  logic                     request_upper;
  logic [1:0]               request_keep;
  logic                     request_first;
  logic                     request_valid;

  cdeq_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (run),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Window sample j of tile t is pair (j - o) / 2 of region t, or of region
  // t - 1 while j < o. Every tile reads the same pair index in its own bank.
  assign pair    = step[6:1] - 6'(OVERLAP / 2);
  assign overlap = step < STEP_BITS'(OVERLAP);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [2:0] region;
      logic       older;
      region             = 3'(bank) - pair[2:0];
      older              = overlap & (region == 3'd7);
      bank_address[bank] = {~half ^ older, region, pair[5:3]};
    end
  end

  always_ff @(posedge pipe_clk) begin
    request_address  <= bank_address;
    request_rotation <= pair[2:0] - 3'(overlap);
    request_upper    <= step[0];
  end

  // Overlap steps give tile 0 the tail of region 7 of the segment before,
  // which lies in the half now being loaded. A half not written since reset
  // reads as zero.
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      request_read  <= 1'b0;
      request_keep  <= '0;
      request_first <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_read    <= ~step[0];
      request_keep[0] <= overlap ? written[half] : written[~half];
      request_keep[1] <= written[~half];
      request_first   <= step == '0;
      request_valid   <= seg_valid & ~overlap;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic                          read_clk;
  logic [BANKS-1:0][63:0]        read_data;

  cdeq_clock_gate u_read_gate (
    .clk     (clk),
    .en      (run & request_read),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign write_lane[lane] = beat_data[write_source[lane]*PAIR_BITS +: PAIR_BITS];
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic write_clk;

    cdeq_clock_gate u_write_gate (
      .clk     (clk),
      .en      (write_enable[bank]),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    cdeq_sram_2p u_sram (
      .wclk  (write_clk),
      .wen   (write_enable[bank]),
      .waddr (write_address),
      .wdata ({{(64-PAIR_BITS){1'b0}}, write_lane[bank%4]}),
      .rclk  (read_clk),
      .ren   (request_read),
      .raddr (request_address[bank]),
      .rdata (read_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Access step, while the banks read
  // ---------------------------------------------------------------------------

  logic [2:0]       fetch_rotation;
  logic [BANKS-1:0] fetch_upper;
  logic [1:0]       fetch_keep;
  logic             fetch_first;
  logic             fetch_valid;

  // Each bank gets its own copy of the sample select, which steers 24
  // multiplexers beside it.
  always_ff @(posedge pipe_clk) begin
    fetch_rotation <= request_rotation;
    fetch_upper    <= {BANKS{request_upper}};
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      fetch_keep  <= '0;
      fetch_first <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_keep  <= request_keep;
      fetch_first <= request_first;
      fetch_valid <= request_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation from banks to tiles
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][SMP_BITS-1:0] bank_sample;
  logic [TILES-1:0][SMP_BITS-1:0] turn_sample;
  logic [1:0]                     turn_keep;
  logic                           turn_first;
  logic                           turn_valid;

  // Read data hold until the next read, which comes two steps later, so odd
  // steps take the upper sample of the same word.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_sample[bank] = fetch_upper[bank] ? read_data[bank][SMP_BITS +: SMP_BITS]
                                            : read_data[bank][0 +: SMP_BITS];
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      turn_sample[tile] <= bank_sample[3'(tile) + fetch_rotation];
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      turn_keep  <= '0;
      turn_first <= 1'b0;
      turn_valid <= 1'b0;
    end else begin
      turn_keep  <= fetch_keep;
      turn_first <= fetch_first;
      turn_valid <= fetch_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample registers at each tile column
  // ---------------------------------------------------------------------------

  for (genvar column = 0; column < TILES / 2; column++) begin : g_column
    logic column_clk;

    cdeq_clock_gate u_column_gate (
      .clk     (clk),
      .en      (run_column[column]),
      .scan_en (scan_en),
      .gclk    (column_clk)
    );

    for (genvar side = 0; side < 2; side++) begin : g_tile
      localparam int TILE = 2 * column + side;
      localparam int KEEP = (TILE == 0) ? 0 : 1;

      logic [SMP_BITS-1:0] data_q;
      logic                valid_q;
      logic                first_q;

      always_ff @(posedge column_clk) begin
        if (rst) begin
          data_q  <= '0;
          valid_q <= 1'b0;
          first_q <= 1'b0;
        end else begin
          data_q  <= turn_keep[KEEP] ? turn_sample[TILE] : '0;
          valid_q <= turn_valid;
          first_q <= turn_first;
        end
      end

      assign smp_data[TILE*SMP_BITS +: SMP_BITS] = data_q;
      assign smp_valid[TILE]                     = valid_q;
      assign smp_first[TILE]                     = first_q;
    end
  end

endmodule
