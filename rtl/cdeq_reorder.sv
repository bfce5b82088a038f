// ===========================================================================
// cdeq_reorder.sv : output banks that restore symbol order
// ===========================================================================

module cdeq_reorder
  import cdeq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      core_reset,
  input  logic                      run,
  input  logic                      scan_en,
  input  logic [TILES*SYM_BITS-1:0] sym_data,
  input  logic [TILES-1:0]          sym_valid,
  output logic                      room,
  output logic                      out_valid,
  output logic [127:0]              out_data,
  input  logic                      out_ready
);

  localparam int BANKS = 4;
  localparam int WORD  = 4 * SYM_BITS;

  // ---------------------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------------------

  logic [TILES/2-1:0][WORD-1:0] early_word;
  logic [TILES/2-1:0][WORD-1:0] late_word;
  logic                         write_early;
  logic                         write_late;

  // Four valid outputs X0, Y0, X1, Y1 shift in from the top, so the first
  // ends in the low bits. Tiles 0 to 3 write from their four slots in the
  // step after the word completes.
  for (genvar tile = 0; tile < TILES / 2; tile++) begin : g_early
    logic            word_clk;
    logic [WORD-1:0] word_q;

    cdeq_clock_gate u_word_gate (
      .clk     (clk),
      .en      (run & sym_valid[tile]),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= {sym_data[tile*SYM_BITS +: SYM_BITS], word_q[WORD-1:SYM_BITS]};
    end

    assign early_word[tile] = word_q;
  end

  // Tiles 4 to 7 write one step later. Their registers hold a fifth slot and
  // always shift in the step after a word completes, valid output or not,
  // so their word then sits in the four lower slots.
  for (genvar tile = TILES / 2; tile < TILES; tile++) begin : g_late
    logic                     word_clk;
    logic [WORD+SYM_BITS-1:0] word_q;

    cdeq_clock_gate u_word_gate (
      .clk     (clk),
      .en      (run & (sym_valid[tile] | write_early)),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= {sym_data[tile*SYM_BITS +: SYM_BITS], word_q[WORD+SYM_BITS-1:SYM_BITS]};
    end

    assign late_word[tile-TILES/2] = word_q[WORD-1:0];
  end

  // ---------------------------------------------------------------------------
  // Write control
  // ---------------------------------------------------------------------------

  logic                  symbol;
  logic [6:0]            count;
  logic [6:0]            count_next;
  logic [4:0]            write_word;
  logic [BANKS-1:0][2:0] write_source;
  logic                  write_half;
  logic                  complete;
  logic                  last_write;

  // All tiles run in lockstep; the tile nearest the banks steers the count.
  assign symbol     = sym_valid[TILES-1];
  assign complete   = symbol & (count[1:0] == 2'd3);
  assign last_write = write_late & (write_word == 5'd31);
  assign count_next = (run & symbol) ? count + 1'b1 : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count       <= '0;
      write_half  <= 1'b0;
      write_early <= 1'b0;
      write_late  <= 1'b0;
    end else begin
      count <= count_next;
      if (run) begin
        write_early <= complete;
        write_late  <= write_early;
      end
      if (run & last_write) begin
        write_half <= ~write_half;
      end
    end
  end

  // Word w of tile t goes to bank (w + t) mod 4, tiles 0 to 3 first. Each
  // bank keeps its own copy of the tile it takes, as that steers 64 bits.
  always_ff @(posedge clk) begin
    if (run & complete) begin
      write_word <= count[6:2];
      for (int bank = 0; bank < BANKS; bank++) begin
        write_source[bank] <= {1'b0, 2'(2'(bank) - count[3:2])};
      end
    end else if (run & write_early) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_source[bank][2] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic                   write_clk;
  logic [BANKS-1:0][63:0] read_data;
  logic                   read_half;
  logic [6:0]             read_beat;
  logic                   read_issue;
  logic [1:0]             read_bank;

  cdeq_clock_gate u_write_gate (
    .clk     (clk),
    .en      (run & (write_early | write_late)),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  // Output beat q reads words 2q and 2q + 1 of tile q / 16, which lie side by
  // side in banks starting at (q / 16 + 2 q[0]) mod 4.
  assign read_bank = read_beat[5:4] + {read_beat[0], 1'b0};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [WORD-1:0] write_data;
    logic            read_enable;
    logic            read_clk;

    assign write_data = write_source[bank][2] ? late_word[write_source[bank][1:0]]
                                              : early_word[write_source[bank][1:0]];

    assign read_enable = read_issue & (2'(2'(bank) - read_bank) < 2'd2);

    cdeq_clock_gate u_read_gate (
      .clk     (clk),
      .en      (read_enable),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    cdeq_sram_2p u_sram (
      .wclk  (write_clk),
      .wen   (write_early | write_late),
      .waddr ({write_half, write_source[bank], write_word[4:2]}),
      .wdata (write_data),
      .rclk  (read_clk),
      .ren   (read_enable),
      .raddr ({read_half, read_beat[6:1]}),
      .rdata (read_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Read control
  // ---------------------------------------------------------------------------

  logic [1:0] ready;
  logic [1:0] ready_next;
  logic       held;
  logic [3:0] held_select;
  logic       skid_valid;
  logic       out_valid_q;
  logic       out_open;
  logic       last_read;

  // A half is readable once its last word is written, and free again once
  // its last beat has left the banks. The data held at the bank outputs count
  // as one stage, so a read is issued whenever that stage moves on, and
  // out_ready never reaches a bank.
  assign read_issue = ready[read_half] & (~held | ~skid_valid);
  assign last_read  = read_issue & (read_beat == 7'd127);

  always_comb begin
    ready_next = ready;
    if (last_read) begin
      ready_next[read_half] = 1'b0;
    end
    if (run & last_write) begin
      ready_next[write_half] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready     <= '0;
      read_half <= 1'b0;
      read_beat <= '0;
      held      <= 1'b0;
    end else begin
      ready <= ready_next;
      held  <= read_issue | (held & skid_valid);
      if (read_issue) begin
        read_beat <= read_beat + 1'b1;
      end
      if (last_read) begin
        read_half <= ~read_half;
      end
    end
  end

  // The bank of the low word is kept one-hot, as it steers 128 multiplexers.
  always_ff @(posedge clk) begin
    if (read_issue) begin
      held_select <= 4'b0001 << read_bank;
    end
  end

  // A segment may start its words only into a half that has been read out.
  // The flag falls after the step that brings the first output of a segment,
  // four steps ahead of its first write, which leaves room for the two steps
  // that the stream control may already have granted.
  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b1;
    end else begin
      room <= ~(ready[write_half] & (count_next != '0));
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid register
  // ---------------------------------------------------------------------------

  logic [127:0] incoming;
  logic [127:0] skid_data;
  logic         skid_select;
  logic         out_clk;
  logic         skid_clk;

  always_comb begin
    incoming = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      incoming[63:0]   |= held_select[bank] ? read_data[bank] : '0;
      incoming[127:64] |= held_select[(bank + BANKS - 1) % BANKS] ? read_data[bank] : '0;
    end
  end

  assign out_valid = out_valid_q & ~core_reset;
  assign out_open  = ~out_valid | out_ready;

  cdeq_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_open & (skid_valid | held)),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  cdeq_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (~out_open & held & ~skid_valid),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_select ? skid_data : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= incoming;
  end

  // A copy of skid_valid steers the 128 output multiplexers, so that the
  // read control sees a light load.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid  <= 1'b0;
      skid_select <= 1'b0;
    end else begin
      out_valid_q <= ~out_open | skid_valid | held;
      skid_valid  <= ~out_open & (skid_valid | held);
      skid_select <= ~out_open & (skid_valid | held);
    end
  end

  // ---------------------------------------------------------------------------
  // Fill checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // A segment brings 128 valid outputs a tile in consecutive steps, which
  // fill one half of 256 words. sym_valid moves only in a step, so a stall
  // holds both sides of these checks.
  a_write_read_half: assert property (@(posedge clk) disable iff (rst)
      run & (write_early | write_late) |-> ~ready[write_half])
    else $error("reorder half %0d written before all its words were read", $sampled(write_half));

  a_segment_short: assert property (@(posedge clk) disable iff (rst)
      ~sym_valid[TILES-1] |-> count == '0)
    else $error("reorder segment ended after %0d of 128 valid outputs a tile", $sampled(count));

  a_segment_long: assert property (@(posedge clk) disable iff (rst)
      run & sym_valid[TILES-1] & (count == 7'd127) |=> ~sym_valid[TILES-1])
    else $error("reorder segment has more than 128 valid outputs a tile, a half would take over 256 words");
`endif

endmodule
