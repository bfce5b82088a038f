// ===========================================================================
// cdeq_stream_ctrl.sv : period steps, input handshake and global enable
// ===========================================================================

module cdeq_stream_ctrl
  import cdeq_pkg::*;
#(
  parameter int STEP_BITS = $clog2(PERIOD)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 core_reset,
  input  logic                 in_valid,
  output logic                 in_ready,
  output logic                 take,
  input  logic                 room,
  output logic                 run,
  output logic [3:0]           run_column,
  output logic [STEP_BITS-1:0] step,
  output logic                 half,
  output logic                 seg_valid,
  output logic                 boundary
);

  logic                 in_ready_q;
  logic                 run_next;
  logic                 in_ready_next;
  logic                 boundary_next;
  logic                 later_load;

  // Positions of this step, of the one after it and of the one after that
  logic step_overlap;
  logic step_turn;
  logic step_last;
  logic step_zero;
  logic following_overlap;
  logic following_turn;
  logic following_last;
  logic after_overlap;
  logic after_turn;
  logic after_last;

  // Positions of the step that the next cycle executes when it runs
  logic pending_overlap;
  logic pending_turn;
  logic pending_last;
  logic pending_zero;

  // Global enable copies, one for the west and one per tile column
  (* keep *) logic run_west;
  (* keep *) logic run_column_0;
  (* keep *) logic run_column_1;
  (* keep *) logic run_column_2;
  (* keep *) logic run_column_3;

  // Input handshake
  assign in_ready = in_ready_q & ~core_reset;
  assign take     = in_valid & in_ready;

  // The positions are kept in registers beside the counter, one and two
  // steps ahead, so that run_next lies a few gates behind flip-flops.
  assign after_overlap = (step >= STEP_BITS'(PERIOD - 2)) | (step < STEP_BITS'(OVERLAP - 2));
  assign after_turn    = step == STEP_BITS'(OVERLAP - 3);
  assign after_last    = step == STEP_BITS'(PERIOD - 3);

  assign pending_overlap = run ? following_overlap : step_overlap;
  assign pending_turn    = run ? following_turn : step_turn;
  assign pending_last    = run ? following_last : step_last;
  assign pending_zero    = run ? step_last : step_zero;

  // A taken beat always makes the next cycle a load step, because in_ready
  // was only raised when room allowed that step. Overlap steps wait for room.
  assign run_next = rst | take | (pending_overlap & room);

  // Raise in_ready one cycle ahead of each load step, so that a sustained
  // stream loses no cycle at the turn from overlap to load.
  assign later_load    = (~pending_overlap & ~pending_last)
                       | (pending_last & ~run_next)
                       | (pending_turn & run_next);
  assign in_ready_next = ~rst & room & later_load;
  assign boundary_next = rst | (run_next & pending_zero);

  always_ff @(posedge clk) begin
    run_west     <= run_next;
    run_column_0 <= run_next;
    run_column_1 <= run_next;
    run_column_2 <= run_next;
    run_column_3 <= run_next;
    in_ready_q   <= in_ready_next;
    boundary     <= boundary_next;
  end

  assign run        = run_west;
  assign run_column = {run_column_3, run_column_2, run_column_1, run_column_0};

  // Period state
  always_ff @(posedge clk) begin
    if (rst) begin
      step              <= '0;
      step_overlap      <= 1'b1;
      step_turn         <= 1'b0;
      step_last         <= 1'b0;
      step_zero         <= 1'b1;
      following_overlap <= 1'b1;
      following_turn    <= 1'b0;
      following_last    <= 1'b0;
      half              <= 1'b0;
      seg_valid         <= 1'b0;
    end else if (run) begin
      step              <= step_last ? '0 : step + 1'b1;
      step_overlap      <= following_overlap;
      step_turn         <= following_turn;
      step_last         <= following_last;
      step_zero         <= step_last;
      following_overlap <= after_overlap;
      following_turn    <= after_turn;
      following_last    <= after_last;
      if (step_last) begin
        half      <= ~half;
        seg_valid <= 1'b1;
      end
    end
  end

endmodule
