// ===========================================================================
// cdeq_tb.sv : self-checking testbench of cdeq_top
// ===========================================================================

`timescale 1ns/1ps

module cdeq_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int BEATS      = 128;
  localparam int SLOTS      = 2;
  localparam int IN_DEPTH   = 32768;
  localparam int OUT_DEPTH  = 32768;
  localparam int CFG_DEPTH  = 4096;
  localparam int SEG_DEPTH  = 256;
  localparam int ERROR_STOP = 20;
  localparam int STALL_STOP = 6000;
  localparam int CYCLE_STOP = 400000;

  localparam int GAPS_NONE   = 0;
  localparam int GAPS_RANDOM = 1;
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_STALLS = 1;

  localparam logic [31:0] CUT_HEADER = 32'h8000_0700;
  localparam real         CFG_START_NS = 0.377;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [191:0] in_data;
  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_ready;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         cfg_valid;
  logic [31:0]  cfg_data;
  logic         cfg_ready;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  cdeq_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_valid (cfg_valid),
    .cfg_data  (cfg_data),
    .cfg_ready (cfg_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run settings and vectors
  // ==========================================================================

  string test_name;
  string cases_dir;
  int    seed;
  real   period_ns;
  real   cfg_period_ns;
  real   reset_ns;
  bit    setup_done;
  bit    dump_on;

  // two cases side by side, the second one only for the core reset runs
  logic [191:0] in_mem       [IN_DEPTH];
  logic [127:0] out_mem      [OUT_DEPTH];
  int           cfg_seg_mem  [CFG_DEPTH];
  logic [31:0]  cfg_word_mem [CFG_DEPTH];
  string        case_name    [SLOTS];
  int           in_base      [SLOTS];
  int           in_count     [SLOTS];
  int           out_base     [SLOTS];
  int           out_count    [SLOTS];
  int           cfg_first    [SLOTS];
  int           cfg_count    [SLOTS];
  int           cd_taps      [SLOTS];
  int           mode_dd      [SLOTS][SEG_DEPTH];
  real          power_ref    [SLOTS][SEG_DEPTH];
  bit           power_known  [SLOTS][SEG_DEPTH];
  int           cfg_loaded;
  int           overlap;

  // ==========================================================================
  // Run state
  // ==========================================================================

  int  errors;
  bit  finishing;

  // random streams: gaps, sink, idle data
  logic [31:0] rng [3];

  // clk side
  int          core_iter;
  real         core_edge_time;
  int          core_idle;
  logic        core_rst_target;
  int          core_fall_iter;
  int          core_rise_iter;
  int          core_window_from;
  bit          core_zone;
  real         core_on_time;
  bit          core_on;
  real         core_off_time;
  bit          core_ended;
  bit          out_switch_pending;
  int          out_switch_slot;
  bit          in_switch_pending;
  int          in_switch_slot;
  int          in_switch_limit;
  bit          valid_watch;
  real         core_rise_time;

  int          in_slot;
  int          beat_next;
  int          park_limit;
  int          gap_mode;
  int          gap_burst;
  int          gap_idle;
  int          ready_low;
  bit          ready_low_counting;
  bit          overlap_watch;
  int          seg_start_iter [SEG_DEPTH];
  bit          seg_parked     [SEG_DEPTH];

  int          out_slot;
  int          out_index;
  int          out_expect;
  int          sink_mode;
  int          sink_phase;
  int          sink_left;
  bit          sink_force;
  bit          stall_prev;
  logic        ready_sampled;
  logic [127:0] stall_data;
  longint      distance_sum [SEG_DEPTH];
  int          mismatches;
  bit          flush_on;
  int          flush_beats;
  int          out_idle;
  int          gap_cycles;
  int          gap_count;
  int          gap_single;
  int          gap_cma;
  int          gap_dd;
  int          low_run;
  bit          low_run_gap;
  int          stall_cycles;
  int          held_cycles;

  bit          x_check_on;
  bit          x_reported [5];

  string       sub_run;
  int          sub_run_misses;

  // cfg_clk side
  int          cfg_iter;
  real         cfg_edge_time;
  logic        cfg_rst_target;
  int          cfg_fall_iter;
  int          cfg_rise_iter;
  int          cfg_window_from;
  real         cfg_off_time;
  bit          cfg_ended;
  logic [31:0] cfg_queue [$];
  int          cfg_taken;
  logic        cfg_ready_sampled;
  int          cfg_core_edges;
  bit          cfg_core_counting;
  bit          cfg_rise_pending;
  int          cfg_rise_edges;
  int          cfg_first_high_iter;
  int          cfg_first_take_iter;
  bit          ready_watch;
  bit          ready_watch_low;
  bit          ready_watch_high;
  bit          ready_watch_early;
  int          ready_watch_left;

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic finish_run();
    if (!finishing) begin
      finishing = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d problems in test %s", errors, test_name);
      end
      $finish;
    end
  endtask

  task automatic fail(string text);
    errors++;
    $display("ERROR at %s: %s", now_text(), text);
    if (errors >= ERROR_STOP) begin
      $display("ERROR: stopping after %0d problems", errors);
      finish_run();
    end
  endtask

  function automatic logic [31:0] next_random(int stream);
    logic [31:0] x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(next_random(stream) % (high - low + 1));
  endfunction

  function automatic int slice_distance(logic [7:0] value);
    int y;
    int d;
    y = int'($signed(value));
    if (y >= 32) begin
      d = 48;
    end else if (y >= 0) begin
      d = 16;
    end else if (y >= -32) begin
      d = -16;
    end else begin
      d = -48;
    end
    return (d - y) * (d - y);
  endfunction

  function automatic bit has_cfg(int slot, int segment);
    for (int i = 0; i < cfg_count[slot]; i++) begin
      if (cfg_seg_mem[cfg_first[slot] + i] == segment) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int segments_in(int slot);
    return in_count[slot] / BEATS;
  endfunction

  // The output file holds one segment fewer than the input file, and a run
  // that feeds only part of the input expects the matching part of it.
  function automatic int outputs_for(int slot, int segments);
    int lag;
    int beats;
    lag = segments_in(slot) - out_count[slot] / BEATS;
    beats = (segments - lag) * BEATS;
    if (beats > out_count[slot]) begin
      beats = out_count[slot];
    end
    if (beats < 0) begin
      beats = 0;
    end
    return beats;
  endfunction

  // ==========================================================================
  // Vector files
  // ==========================================================================

  function automatic int count_words(string path);
    int fd;
    int count;
    int got;
    string line;
    logic [191:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    count = 0;
    while (!$feof(fd)) begin
      got = $fgets(line, fd);
      if (got == 0) begin
        break;
      end
      if ($sscanf(line, "%h", value) == 1) begin
        count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_case(int slot, string name, int in_at, int out_at);
    string dir;
    string line;
    string key;
    string mode;
    int fd;
    int got;
    int segment;
    int value;
    real power;
    logic [31:0] word;

    dir = {cases_dir, "/", name};
    case_name[slot] = name;
    in_base[slot] = in_at;
    out_base[slot] = out_at;
    cd_taps[slot] = 0;
    for (int s = 0; s < SEG_DEPTH; s++) begin
      mode_dd[slot][s] = -1;
      power_ref[slot][s] = 0.0;
      power_known[slot][s] = 1'b0;
    end

    // beats
    in_count[slot] = count_words({dir, "/in.hex"});
    out_count[slot] = count_words({dir, "/out.hex"});
    if (in_count[slot] <= 0 || out_count[slot] <= 0) begin
      fail($sformatf("cannot read the vectors of case %s in %s", name, dir));
      finish_run();
    end
    if (in_count[slot] % BEATS != 0 || out_count[slot] % BEATS != 0) begin
      fail($sformatf("case %s: %0d input and %0d output beats are not whole segments",
                     name, in_count[slot], out_count[slot]));
    end
    $readmemh({dir, "/in.hex"}, in_mem, in_at, in_at + in_count[slot] - 1);
    $readmemh({dir, "/out.hex"}, out_mem, out_at, out_at + out_count[slot] - 1);

    // configuration words
    cfg_first[slot] = cfg_loaded;
    cfg_count[slot] = 0;
    fd = $fopen({dir, "/cfg.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/cfg.txt", dir));
    end else begin
      while (!$feof(fd)) begin
        got = $fgets(line, fd);
        if (got == 0) begin
          break;
        end
        if ($sscanf(line, "%d %h", segment, word) == 2) begin
          cfg_seg_mem[cfg_loaded] = segment;
          cfg_word_mem[cfg_loaded] = word;
          cfg_loaded++;
          cfg_count[slot]++;
        end
      end
      $fclose(fd);
    end

    // segment modes, reference power and tap count
    fd = $fopen({dir, "/meta.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/meta.txt", dir));
    end else begin
      while (!$feof(fd)) begin
        got = $fgets(line, fd);
        if (got == 0) begin
          break;
        end
        if ($sscanf(line, "%s", key) != 1) begin
          continue;
        end
        if (key == "taps") begin
          if ($sscanf(line, "taps %d", value) == 1) begin
            cd_taps[slot] = value;
          end
        end else if (key == "power") begin
          if ($sscanf(line, "power %d %f", segment, power) == 2 && segment >= 0 && segment < SEG_DEPTH) begin
            power_ref[slot][segment] = power;
            power_known[slot][segment] = 1'b1;
          end
        end else if (key == "mode") begin
          if ($sscanf(line, "mode %d %s", segment, mode) == 2 && segment >= 0 && segment < SEG_DEPTH) begin
            mode_dd[slot][segment] = (mode == "DD") ? 1 : 0;
          end
        end
      end
      $fclose(fd);
    end
    if (cd_taps[slot] < 7 || cd_taps[slot] > 13) begin
      fail($sformatf("case %s: meta.txt gives no valid tap count", name));
    end

    $display("case %s: %0d input beats, %0d output beats, %0d configuration words, T = %0d",
             name, in_count[slot], out_count[slot], cfg_count[slot], cd_taps[slot]);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The configuration clock starts off phase, and its period is no multiple
  // of the core period, so its edges drift through every phase of clk.
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    cfg_period_ns = 2.0;
    #(CFG_START_NS);
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // ==========================================================================
  // Start values
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    cfg_valid = 1'b0;
    cfg_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    errors = 0;
    finishing = 1'b0;
    cfg_loaded = 0;
    overlap = 12;
    for (int s = 0; s < SLOTS; s++) begin
      in_count[s] = 0;
      out_count[s] = 0;
      cfg_count[s] = 0;
      cfg_first[s] = 0;
      cd_taps[s] = 9;
    end

    core_iter = 0;
    core_edge_time = 0.0;
    core_idle = 0;
    core_rst_target = 1'b0;
    core_fall_iter = 0;
    core_rise_iter = -1;
    core_window_from = 8;
    core_zone = 1'b1;
    core_on_time = 4.0;
    core_on = 1'b1;
    core_off_time = 0.0;
    core_ended = 1'b0;
    out_switch_pending = 1'b0;
    out_switch_slot = 0;
    in_switch_pending = 1'b0;
    in_switch_slot = 0;
    in_switch_limit = 0;
    valid_watch = 1'b0;
    core_rise_time = 0.0;

    in_slot = 0;
    beat_next = 0;
    park_limit = 0;
    gap_mode = GAPS_NONE;
    gap_burst = 0;
    gap_idle = 0;
    ready_low = 0;
    ready_low_counting = 1'b0;
    overlap_watch = 1'b0;
    for (int s = 0; s < SEG_DEPTH; s++) begin
      seg_start_iter[s] = -1;
      seg_parked[s] = 1'b0;
      distance_sum[s] = 0;
    end

    out_slot = 0;
    out_index = 0;
    out_expect = 0;
    sink_mode = SINK_ALWAYS;
    sink_phase = 0;
    sink_left = 0;
    sink_force = 1'b0;
    stall_prev = 1'b0;
    ready_sampled = 1'b0;
    stall_data = '0;
    mismatches = 0;
    flush_on = 1'b0;
    flush_beats = 0;
    out_idle = 0;
    gap_cycles = 0;
    gap_count = 0;
    gap_single = 0;
    gap_cma = 0;
    gap_dd = 0;
    low_run = 0;
    low_run_gap = 1'b0;
    stall_cycles = 0;
    held_cycles = 0;

    x_check_on = 1'b0;
    for (int i = 0; i < 5; i++) begin
      x_reported[i] = 1'b0;
    end

    sub_run = "";
    sub_run_misses = 0;

    cfg_iter = 0;
    cfg_edge_time = 0.0;
    cfg_rst_target = 1'b0;
    cfg_fall_iter = 0;
    cfg_rise_iter = -1;
    cfg_window_from = 4;
    cfg_off_time = 0.0;
    cfg_ended = 1'b0;
    cfg_taken = 0;
    cfg_ready_sampled = 1'b0;
    cfg_core_edges = 0;
    cfg_core_counting = 1'b0;
    cfg_rise_pending = 1'b0;
    cfg_rise_edges = 0;
    cfg_first_high_iter = -1;
    cfg_first_take_iter = -1;
    ready_watch = 1'b0;
    ready_watch_low = 1'b0;
    ready_watch_high = 1'b0;
    ready_watch_early = 1'b0;
    ready_watch_left = 0;
  end

  // ==========================================================================
  // Core side: drive a quarter period after the edge, sample just before it
  // ==========================================================================

  function automatic bit core_window(int iter);
    return core_fall_iter >= 0 && iter >= core_window_from && (core_rise_iter < 0 || iter <= core_rise_iter + 1);
  endfunction

  // The stream ends with its last segment still in flight, so the drain
  // offers zero beats until that segment starts to leave, and again only
  // if its output stops for two periods.
  function automatic bit flush_wanted();
    return out_index < out_expect && (out_index <= out_expect - BEATS || out_idle > 2 * (BEATS + overlap));
  endfunction

  task automatic note_core_fall();
    core_fall_iter = core_iter;
    core_rise_iter = -1;
    core_window_from = core_iter + 2;
    core_zone = 1'b1;
    core_ended = 1'b0;
    overlap_watch = 1'b0;
  endtask

  task automatic note_core_rise();
    core_rise_iter = core_iter;
    core_rise_time = $realtime;
    ready_watch = 1'b1;
    ready_watch_low = 1'b0;
    ready_watch_high = 1'b0;
    ready_watch_early = 1'b0;
    ready_watch_left = 16;
  endtask

  task automatic core_drive();
    bit offer;
    bit gap_now;
    int segment;

    // reset
    if (rst_n !== core_rst_target) begin
      rst_n = core_rst_target;
      if (core_rst_target == 1'b0) begin
        note_core_fall();
      end else begin
        note_core_rise();
      end
    end
    if (!rst_n && core_iter == core_fall_iter + 2) begin
      core_on_time = core_edge_time;
      core_on = 1'b1;
      if (out_switch_pending) begin
        out_switch_pending = 1'b0;
        out_slot = out_switch_slot;
        out_index = 0;
        stall_prev = 1'b0;
      end
      if (in_switch_pending) begin
        in_switch_pending = 1'b0;
        in_slot = in_switch_slot;
        beat_next = 0;
        park_limit = in_switch_limit;
      end
    end
    if (core_rise_iter >= 0 && core_iter == core_rise_iter + 2) begin
      core_off_time = core_edge_time;
      core_on = 1'b0;
      core_zone = 1'b0;
      core_ended = 1'b1;
      cfg_rise_pending = 1'b1;
      cfg_rise_edges = 0;
      ready_low = 0;
      ready_low_counting = 1'b1;
    end

    // input beats
    offer = beat_next < park_limit && beat_next < in_count[in_slot] || flush_on && flush_wanted();
    gap_now = 1'b0;
    if (offer && gap_mode == GAPS_RANDOM) begin
      if (gap_idle > 0) begin
        gap_idle--;
        offer = 1'b0;
      end else if (gap_burst > 0) begin
        gap_burst--;
      end else begin
        case (random_range(0, 0, 99)) inside
          [0:44]:  gap_idle = 1;
          [45:74]: gap_idle = random_range(0, 2, 6);
          [75:94]: gap_idle = random_range(0, 7, 40);
          default: gap_idle = random_range(0, 100, 300);
        endcase
        case (random_range(0, 0, 9)) inside
          [0:3]:   gap_burst = random_range(0, 1, 3);
          [4:7]:   gap_burst = random_range(0, 4, 40);
          default: gap_burst = random_range(0, 41, 300);
        endcase
        gap_idle--;
        gap_count++;
        offer = 1'b0;
        segment = beat_next / BEATS;
        if (segment < SEG_DEPTH && mode_dd[in_slot][segment] == 1) begin
          gap_dd++;
        end else if (segment < SEG_DEPTH && mode_dd[in_slot][segment] == 0) begin
          gap_cma++;
        end
      end
      if (!offer) begin
        gap_cycles++;
        gap_now = 1'b1;
      end
    end

    // A single-cycle gap is one random gap cycle with in_valid high on
    // either side. Gaps that run into a park are not counted.
    if (offer) begin
      if (low_run == 1 && low_run_gap) begin
        gap_single++;
      end
      low_run = 0;
    end else begin
      low_run_gap = low_run == 0 ? gap_now : low_run_gap && gap_now;
      low_run++;
    end
    if (offer && beat_next < in_count[in_slot]) begin
      in_valid = 1'b1;
      in_data = in_mem[in_base[in_slot] + beat_next];
    end else if (offer) begin
      in_valid = 1'b1;
      in_data = '0;
    end else begin
      in_valid = 1'b0;
      in_data = {next_random(2), next_random(2), next_random(2), next_random(2), next_random(2), next_random(2)};
    end

    // output sink, held off until the first reset has acted
    if (!x_check_on) begin
      out_ready = 1'b0;
    end else if (sink_force || sink_mode == SINK_ALWAYS) begin
      out_ready = 1'b1;
    end else begin
      if (sink_left == 0) begin
        sink_phase = (sink_phase + 1) % 3;
        case (sink_phase)
          0:       sink_left = random_range(1, 20, 300);
          1:       sink_left = random_range(1, 150, 700);
          default: sink_left = random_range(1, 50, 300);
        endcase
      end
      sink_left--;
      case (sink_phase)
        0:       out_ready = 1'b1;
        1:       out_ready = 1'b0;
        default: out_ready = next_random(1) % 2 == 0;
      endcase
    end
  endtask

  // A sub-run reports only its first differing beat and word, so that the
  // later sub-runs of the same run are still reached.
  task automatic note_sub_run_miss(logic [127:0] expected, logic [127:0] got);
    int word;
    sub_run_misses++;
    if (sub_run_misses > 1) begin
      return;
    end
    word = 0;
    while (word < 3 && got[32 * word +: 32] === expected[32 * word +: 32]) begin
      word++;
    end
    fail($sformatf("%s, %s: first mismatch at output beat %0d (segment %0d, beat %0d), word %0d (symbol %0d): expected %h, got %h",
                   case_name[out_slot], sub_run, out_index, out_index / BEATS, out_index % BEATS, word,
                   4 * (out_index % BEATS) + word, expected[32 * word +: 32], got[32 * word +: 32]));
  endtask

  task automatic core_sample();
    logic ready_now;
    logic valid_now;
    logic [127:0] data_now;
    bit in_fire;
    bit out_fire;
    int segment;
    int beat;
    logic [127:0] expected;

    ready_now = in_ready;
    valid_now = out_valid;
    data_now = out_data;
    ready_sampled = ready_now;

    // unknown values
    if (x_check_on) begin
      if ($isunknown(ready_now) && !x_reported[0]) begin
        x_reported[0] = 1'b1;
        fail("in_ready is unknown after reset");
      end
      if ($isunknown(valid_now) && !x_reported[1]) begin
        x_reported[1] = 1'b1;
        fail("out_valid is unknown after reset");
      end
      if (valid_now === 1'b1 && $isunknown(data_now) && !x_reported[2]) begin
        x_reported[2] = 1'b1;
        fail($sformatf("out_data is unknown while out_valid is high: %h", data_now));
      end
      // A netlist with stitched chains drives scan_out from the last
      // flip-flop of each chain, which may have no reset. SCAN_STITCHED
      // leaves scan_out unchecked there.
`ifndef SCAN_STITCHED
      if ($isunknown(scan_out) && !x_reported[3]) begin
        x_reported[3] = 1'b1;
        fail($sformatf("scan_out is unknown after reset: %b", scan_out));
      end
`endif
    end

    in_fire = in_valid === 1'b1 && ready_now === 1'b1 && x_check_on;
    out_fire = valid_now === 1'b1 && out_ready === 1'b1 && x_check_on;

    // core reset
    if (core_window(core_iter)) begin
      if (ready_now !== 1'b0) begin
        fail($sformatf("in_ready is %b during core reset", ready_now));
      end
      if (valid_now !== 1'b0) begin
        fail($sformatf("out_valid is %b during core reset", valid_now));
      end
      if (in_fire) begin
        fail("an input beat was taken during core reset");
        in_fire = 1'b0;
      end
      if (out_fire) begin
        fail("an output beat left during core reset");
        out_fire = 1'b0;
      end
    end

    // held output
    if (stall_prev && !core_zone) begin
      if (valid_now !== 1'b1) begin
        fail("out_valid fell while out_ready was low");
      end else if (data_now !== stall_data) begin
        fail($sformatf("out_data changed while stalled: %h became %h", stall_data, data_now));
      end
    end
    stall_prev = valid_now === 1'b1 && out_ready !== 1'b1;
    if (out_ready !== 1'b1) begin
      stall_cycles++;
    end
    if (in_valid === 1'b1 && ready_now !== 1'b1) begin
      held_cycles++;
    end
    stall_data = data_now;

    // source held on through a core reset
    if (valid_watch) begin
      if (in_valid !== 1'b1) begin
        fail("in_valid fell during the core reset");
        valid_watch = 1'b0;
      end else if (in_fire && core_ended) begin
        valid_watch = 1'b0;
        $display("in_valid high through the core reset, first beat of the new stream taken at %0.3f ns",
                 core_edge_time + period_ns);
      end
    end

    // overlap steps
    if (ready_low_counting && ready_now !== 1'b1) begin
      ready_low++;
    end

    // An overlap step only completes the writes of the segment before it, so
    // it is never withheld, and in_ready is low for exactly o cycles after a
    // segment's last beat whatever out_ready does.
    if (overlap_watch && ready_now === 1'b1) begin
      overlap_watch = 1'b0;
    end else if (overlap_watch && ready_low > overlap) begin
      fail($sformatf("in_ready low for more than %0d cycles before segment %0d, an overlap step was withheld",
                     overlap, beat_next / BEATS));
      overlap_watch = 1'b0;
    end

    if (in_fire) begin
      beat = beat_next % BEATS;
      segment = beat_next / BEATS;
      if (beat == 0) begin
        if (ready_low_counting && ready_low < overlap) begin
          fail($sformatf("beat 0 of segment %0d was taken after only %0d cycles with in_ready low (overlap %0d)",
                         segment, ready_low, overlap));
        end
        if (segment < SEG_DEPTH) begin
          seg_start_iter[segment] = core_iter;
        end
        ready_low_counting = 1'b0;
      end
      if (beat == BEATS - 1) begin
        ready_low = 0;
        ready_low_counting = 1'b1;
        overlap_watch = 1'b1;
      end
      if (beat_next >= park_limit) begin
        flush_beats++;
      end
      beat_next++;
    end

    // output beats
    if (out_fire && dump_on) begin
      $display("out_beat %h", data_now);
    end
    if (out_fire) begin
      if (out_index >= out_count[out_slot]) begin
        fail($sformatf("output beat %0d of case %s is beyond the %0d beats of out.hex: %h",
                       out_index, case_name[out_slot], out_count[out_slot], data_now));
      end else begin
        expected = out_mem[out_base[out_slot] + out_index];
        if (data_now !== expected) begin
          mismatches++;
          if (sub_run != "") begin
            note_sub_run_miss(expected, data_now);
          end else begin
            fail($sformatf("mismatch in case %s, output beat %0d (segment %0d, beat %0d): expected %h, got %h",
                           case_name[out_slot], out_index, out_index / BEATS, out_index % BEATS, expected, data_now));
          end
        end
        segment = out_index / BEATS;
        if (out_slot == 0 && segment < SEG_DEPTH) begin
          for (int i = 0; i < 16; i++) begin
            distance_sum[segment] += slice_distance(data_now[8 * i +: 8]);
          end
        end
      end
      out_index++;
      out_idle = 0;
    end else begin
      out_idle++;
    end

    // progress watchdog
    if (in_fire || out_fire || cfg_valid === 1'b1 && cfg_ready_sampled === 1'b1) begin
      core_idle = 0;
    end else begin
      core_idle++;
    end
    if (setup_done && core_idle > STALL_STOP) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles (beat %0d of %0d offered up to %0d, output beat %0d of %0d)",
                     STALL_STOP, beat_next, in_count[in_slot], park_limit, out_index, out_expect));
      finish_run();
    end
    if (core_iter > CYCLE_STOP) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_STOP));
      finish_run();
    end
  endtask

  initial begin : core_side
    forever begin
      @(posedge clk);
      core_iter++;
      core_edge_time = $realtime;
      #(period_ns * 0.25);
      core_drive();
      #(period_ns * 0.6);
      core_sample();
    end
  end

  // ==========================================================================
  // Configuration side: drive 0.5 ns after the edge, sample 0.3 ns before
  // ==========================================================================

  function automatic bit cfg_window(int iter);
    return cfg_fall_iter >= 0 && iter >= cfg_window_from && (cfg_rise_iter < 0 || iter <= cfg_rise_iter + 1);
  endfunction

  task automatic cfg_drive();
    if (cfg_rst_n !== cfg_rst_target) begin
      cfg_rst_n = cfg_rst_target;
      if (cfg_rst_target == 1'b0) begin
        cfg_fall_iter = cfg_iter;
        cfg_rise_iter = -1;
        cfg_window_from = cfg_iter + 2;
        cfg_ended = 1'b0;
      end else begin
        cfg_rise_iter = cfg_iter;
      end
    end
    if (cfg_rise_iter >= 0 && cfg_iter == cfg_rise_iter + 2) begin
      cfg_off_time = cfg_edge_time;
      cfg_ended = 1'b1;
      cfg_rise_pending = 1'b1;
      cfg_rise_edges = 0;
    end

    if (cfg_queue.size() > 0 && gap_mode == GAPS_RANDOM && cfg_valid !== 1'b1 && next_random(0) % 3 == 0) begin
      cfg_valid = 1'b0;
      cfg_data = next_random(2);
    end else if (cfg_queue.size() > 0) begin
      cfg_valid = 1'b1;
      cfg_data = cfg_queue[0];
    end else begin
      cfg_valid = 1'b0;
      cfg_data = next_random(2);
    end
  endtask

  task automatic cfg_sample();
    logic ready_now;
    bit fire;
    real later_end;

    ready_now = cfg_ready;
    if (x_check_on && $isunknown(ready_now) && !x_reported[4]) begin
      x_reported[4] = 1'b1;
      fail("cfg_ready is unknown after reset");
    end
    fire = cfg_valid === 1'b1 && ready_now === 1'b1;

    // configuration reset
    if (cfg_window(cfg_iter)) begin
      if (ready_now !== 1'b0) begin
        fail($sformatf("cfg_ready is %b during configuration reset", ready_now));
      end
      if (fire) begin
        fail("a configuration word was taken during configuration reset");
        fire = 1'b0;
      end
    end

    // core reset, seen within 4 cfg_clk cycles
    if (core_on && !core_ended) begin
      if (!cfg_core_counting) begin
        cfg_core_counting = 1'b1;
        cfg_core_edges = cfg_edge_time > core_on_time ? 1 : 0;
      end else begin
        cfg_core_edges++;
      end
      if (cfg_core_edges >= 4 && ready_now !== 1'b0) begin
        fail($sformatf("cfg_ready is %b %0d cfg_clk cycles into a core reset", ready_now, cfg_core_edges));
      end
    end else begin
      cfg_core_counting = 1'b0;
    end

    // cfg_ready low from the rise of rst_n until the FIFO clear is over,
    // then high for the next 16 cycles
    if (ready_watch && cfg_edge_time + cfg_period_ns > core_rise_time) begin
      assert (ready_now !== 1'b1 || ready_watch_low)
      else begin
        if (!ready_watch_early) begin
          ready_watch_early = 1'b1;
          fail($sformatf("cfg_ready is high at the cfg_clk edge at %0.3f ns, after rst_n rose at %0.3f ns and before the FIFO clear",
                         cfg_edge_time + cfg_period_ns, core_rise_time));
        end
        if (fire) begin
          fail($sformatf("a configuration word was taken at the cfg_clk edge at %0.3f ns, before the FIFO clear",
                         cfg_edge_time + cfg_period_ns));
        end
      end
      assert (ready_now !== 1'b0 || !ready_watch_high)
      else begin
        fail($sformatf("cfg_ready fell again at the cfg_clk edge at %0.3f ns, after the FIFO clear that followed the rise of rst_n",
                       cfg_edge_time + cfg_period_ns));
        ready_watch = 1'b0;
      end
      if (ready_now === 1'b0) begin
        ready_watch_low = 1'b1;
      end else if (ready_now === 1'b1 && ready_watch_low && !ready_watch_high) begin
        ready_watch_high = 1'b1;
        $display("FIFO clear after the rise of rst_n at %0.3f ns is over, cfg_ready high from the edge at %0.3f ns",
                 core_rise_time, cfg_edge_time + cfg_period_ns);
      end
      if (ready_watch_high) begin
        ready_watch_left--;
        if (ready_watch_left <= 0) begin
          ready_watch = 1'b0;
        end
      end
    end

    // rise after the later reset end
    if (cfg_rise_pending && core_ended && cfg_ended) begin
      later_end = core_off_time > cfg_off_time ? core_off_time : cfg_off_time;
      if (cfg_edge_time > later_end) begin
        cfg_rise_edges++;
      end
      if (ready_now === 1'b1) begin
        cfg_rise_pending = 1'b0;
        cfg_rise_edges = 0;
        cfg_first_high_iter = cfg_iter;
      end else if (cfg_rise_edges >= 16) begin
        fail("cfg_ready did not rise within 16 cfg_clk cycles of the end of reset");
        cfg_rise_pending = 1'b0;
        cfg_rise_edges = 0;
      end
    end

    if (fire) begin
      void'(cfg_queue.pop_front());
      cfg_taken++;
      if (cfg_first_take_iter < 0) begin
        cfg_first_take_iter = cfg_iter;
      end
    end
    cfg_ready_sampled = ready_now;
  endtask

  initial begin : cfg_side
    forever begin
      @(posedge cfg_clk);
      cfg_iter++;
      cfg_edge_time = $realtime;
      #(0.5);
      cfg_drive();
      #(cfg_period_ns - 0.8);
      cfg_sample();
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic push_cfg(int slot, int segment);
    for (int i = 0; i < cfg_count[slot]; i++) begin
      if (cfg_seg_mem[cfg_first[slot] + i] == segment) begin
        cfg_queue.push_back(cfg_word_mem[cfg_first[slot] + i]);
      end
    end
  endtask

  task automatic push_cut_packet();
    cfg_queue.push_back(CUT_HEADER);
    for (int i = 0; i < 8; i++) begin
      cfg_queue.push_back({1'b0, 15'h0, 8'(8'h35 + 8'(29 * i)), 8'(8'hA3 - 8'(17 * i))});
    end
  endtask

  task automatic wait_cfg_sent();
    while (cfg_queue.size() > 0) begin
      @(posedge cfg_clk);
    end
    @(posedge clk);
  endtask

  task automatic wait_beat(int beat);
    while (beat_next < beat) begin
      @(posedge clk);
    end
  endtask

  // Park before a segment's first beat. Past segment 0 the period's overlap
  // steps must have run before the packet lands, so the sink is held ready
  // and the bench waits for in_ready, up to two periods.
  task automatic park_before(int segment);
    int waited;
    @(posedge clk);
    park_limit = segment * BEATS;
    wait_beat(park_limit);
    if (segment > 0) begin
      if (segment < SEG_DEPTH) begin
        seg_parked[segment] = 1'b1;
      end
      sink_force = 1'b1;
      waited = 0;
      while (ready_sampled !== 1'b1 && waited < 2 * (BEATS + overlap)) begin
        @(posedge clk);
        waited++;
      end
    end
  endtask

  // Words that must change nothing: data words outside a packet, a packet
  // to addresses outside the register map, and a packet cut short by the
  // next header.
  task automatic push_stray_words();
    cfg_queue.push_back(32'h0000_1234);
    cfg_queue.push_back(32'h7FFF_FFFF);
    cfg_queue.push_back(32'h8000_0140);
    cfg_queue.push_back(32'h0000_0055);
    cfg_queue.push_back(32'h0000_00AA);
    cfg_queue.push_back(32'h8000_0009);
    cfg_queue.push_back(32'h0000_003F);
    cfg_queue.push_back(32'h8000_0300);
    cfg_queue.push_back(32'h0000_7F7F);
    cfg_queue.push_back(32'h0000_8080);
  endtask

  task automatic send_segment_cfg(int slot, int segment);
    @(posedge cfg_clk);
    if (gap_mode == GAPS_RANDOM) begin
      push_stray_words();
    end
    push_cfg(slot, segment);
    wait_cfg_sent();
    wait_core(100);
  endtask

  // Configuration reset in the middle of a packet, then the segment's own
  // packets in the first cycle that cfg_ready is high again.
  task automatic cut_by_cfg_reset(int slot, int segment);
    int base;
    @(posedge cfg_clk);
    base = cfg_taken;
    push_cut_packet();
    while (cfg_taken < base + 3) begin
      @(posedge cfg_clk);
    end
    cfg_rst_target = 1'b0;
    while (cfg_fall_iter < 0 || cfg_rst_n !== 1'b0 || cfg_iter < cfg_fall_iter + 3) begin
      @(posedge cfg_clk);
    end
    cfg_queue.delete();
    push_cfg(slot, segment);
    cfg_first_high_iter = -1;
    cfg_first_take_iter = -1;
    wait_cfg(6);
    cfg_rst_target = 1'b1;
    wait_cfg_sent();
    check_first_cycle("configuration");
    wait_core(100);
  endtask

  task automatic check_first_cycle(string which);
    if (cfg_first_high_iter < 0 || cfg_first_take_iter != cfg_first_high_iter) begin
      fail($sformatf("after the %s reset the first word was taken in cfg_clk cycle %0d, cfg_ready rose in %0d",
                     which, cfg_first_take_iter, cfg_first_high_iter));
    end else begin
      $display("after the %s reset the first word was taken in the first cycle with cfg_ready high", which);
    end
  endtask

  // Stream a case up to a number of segments, parking for configuration.
  task automatic stream_case(int slot, int segments, bit first_sent, int cut_segment);
    for (int s = 0; s < segments; s++) begin
      if (!has_cfg(slot, s) || (s == 0 && first_sent)) begin
        continue;
      end
      park_before(s);
      if (s == cut_segment) begin
        cut_by_cfg_reset(slot, s);
      end else begin
        send_segment_cfg(slot, s);
      end
      sink_force = 1'b0;
    end
    @(posedge clk);
    park_limit = segments * BEATS;
    out_expect = outputs_for(slot, segments);
    wait_beat(park_limit);
    sink_force = 1'b1;
    flush_on = 1'b1;
    while (out_index < out_expect) begin
      @(posedge clk);
    end
    flush_on = 1'b0;
    wait_core(2 * (BEATS + overlap));
  endtask

  function automatic real edge_distance(real at, real first_edge, real period);
    real phase;
    phase = at - first_edge;
    phase = phase - period * $floor(phase / period);
    return phase < period - phase ? phase : period - phase;
  endfunction

  // Either end of the pulse must keep clear of every rising edge, so that
  // the synchronizers see it at a known edge in every simulator.
  function automatic bit near_edge(real at);
    return edge_distance(at, period_ns / 2.0, period_ns) < 0.05 ||
           edge_distance(at, CFG_START_NS + cfg_period_ns / 2.0, cfg_period_ns) < 0.05;
  endfunction

  // Core reset alone, timed in ns from a point between the clock edges.
  task automatic pulse_core_reset(real width);
    real start;
    start = $realtime + 0.31;
    while (near_edge(start) || near_edge(start + width)) begin
      start = start + 0.037;
    end
    #(start - $realtime);
    core_rst_target = 1'b0;
    rst_n = 1'b0;
    note_core_fall();
    $display("core reset from %0.3f ns for %0.3f ns, at input beat %0d, output beat %0d",
             $realtime, width, beat_next, out_index);
    #(width);
    core_rst_target = 1'b1;
    rst_n = 1'b1;
    note_core_rise();
  endtask

  task automatic start_resets();
    wait_cfg(10);
    cfg_rst_target = 1'b1;
    wait_core(24);
    core_rst_target = 1'b1;
    while (!(core_ended && cfg_ended)) begin
      @(posedge clk);
    end
    wait_core(1);
    x_check_on = 1'b1;
    while (cfg_ready_sampled !== 1'b1 && core_iter < 200) begin
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic report_workload();
    int count;
    int span;
    int cycles;

    // segment period
    cycles = -1;
    count = 0;
    for (int s = 0; s + 1 < segments_in(0) && s + 1 < SEG_DEPTH; s++) begin
      if (seg_start_iter[s] < 0 || seg_start_iter[s + 1] < 0 || seg_parked[s + 1]) begin
        continue;
      end
      span = seg_start_iter[s + 1] - seg_start_iter[s];
      if (cycles < 0) begin
        cycles = span;
      end else if (span != cycles) begin
        fail($sformatf("segment %0d took %0d cycles where earlier segments took %0d", s, span, cycles));
      end
      count++;
    end
    if (count == 0) begin
      fail("no two consecutive segments were streamed without a pause");
    end else begin
      $display("FIGURE segment_cycles %0d", cycles);
      $display("FIGURE cd_taps %0d", cd_taps[0]);
      if (cycles != BEATS + overlap) begin
        fail($sformatf("a segment takes %0d cycles in steady state, not 128 + T + 3 = %0d", cycles, BEATS + overlap));
      end
    end

    report_modes();
  endtask

  // Slicer distance power of each output segment by its mode, which must
  // fall through the CMA segments and further in the DD segments.
  task automatic report_modes();
    int first;
    int dd_first;
    int dd_last;
    int cma_last;
    int segments;
    real power [SEG_DEPTH];
    real tolerance;

    segments = out_count[0] / BEATS;
    first = -1;
    cma_last = -1;
    dd_first = -1;
    dd_last = -1;
    for (int s = 0; s < segments && s < SEG_DEPTH; s++) begin
      power[s] = real'(distance_sum[s]) / (4.0 * BEATS * 2.0);
      tolerance = 0.01 + 1e-4 * power_ref[0][s];
      $display("segment %3d  %s  power %10.3f", s, mode_dd[0][s] == 1 ? "DD " : mode_dd[0][s] == 0 ? "CMA" : "?  ",
               power[s]);
      if (power_known[0][s] && (power[s] - power_ref[0][s] > tolerance || power_ref[0][s] - power[s] > tolerance)) begin
        fail($sformatf("segment %0d power %0.3f differs from the model's %0.3f", s, power[s], power_ref[0][s]));
      end
      if (mode_dd[0][s] == 0) begin
        if (first < 0) begin
          first = s;
        end
        cma_last = s;
      end else if (mode_dd[0][s] == 1) begin
        if (dd_first < 0) begin
          dd_first = s;
        end
        dd_last = s;
      end
    end
    if (first < 0 || dd_first < 0 || dd_first < cma_last) begin
      fail("the workload has no CMA segments followed by DD segments");
    end else begin
      if (!(power[cma_last] < power[first])) begin
        fail($sformatf("power does not fall during CMA: segment %0d %0.3f, segment %0d %0.3f",
                       first, power[first], cma_last, power[cma_last]));
      end
      if (!(power[dd_last] < power[cma_last])) begin
        fail($sformatf("power does not fall further in DD: segment %0d %0.3f, segment %0d %0.3f",
                       cma_last, power[cma_last], dd_last, power[dd_last]));
      end
      $display("power falls from %0.3f to %0.3f in CMA and to %0.3f in DD", power[first], power[cma_last],
               power[dd_last]);
    end
  endtask

  // Workload stream up to a beat in the middle of its fourth segment.
  task automatic run_into_workload();
    int stop_beat;
    stop_beat = 3 * BEATS + 40;
    if (stop_beat >= in_count[0]) begin
      stop_beat = in_count[0] / 2;
    end
    if (has_cfg(0, 0)) begin
      park_before(0);
      send_segment_cfg(0, 0);
    end
    @(posedge clk);
    park_limit = in_count[0];
    wait_beat(stop_beat);
  endtask

  // Core reset in the middle of the workload stream and of a packet, then
  // a new case from its first segment.
  task automatic core_reset_test();
    int base;

    run_into_workload();

    // cut packet, then reset
    @(posedge cfg_clk);
    base = cfg_taken;
    push_cut_packet();
    while (cfg_taken < base + 3) begin
      @(posedge cfg_clk);
    end
    @(posedge clk);
    out_switch_slot = 1;
    out_switch_pending = 1'b1;
    core_rst_target = 1'b0;
    $display("core reset asserted at input beat %0d, output beat %0d", beat_next, out_index);
    wait_core(30);
    while (cfg_ready_sampled !== 1'b0) begin
      @(posedge clk);
    end

    // new case behind the reset
    @(posedge cfg_clk);
    cfg_queue.delete();
    push_cfg(1, 0);
    cfg_first_high_iter = -1;
    cfg_first_take_iter = -1;
    @(posedge clk);
    in_slot = 1;
    beat_next = 0;
    park_limit = 0;
    core_rst_target = 1'b1;
    wait_cfg_sent();
    if (has_cfg(1, 0)) begin
      check_first_cycle("core");
    end
    wait_core(100);
    stream_case(1, segments_in(1), 1'b1, -1);
  endtask

  task automatic cfg_reset_test();
    int segment;
    segment = -1;
    for (int s = segments_in(0) - 1; s > 0; s--) begin
      if (has_cfg(0, s)) begin
        segment = s;
      end
    end
    if (segment < 0) begin
      fail("case cfg_reset has no configuration words past segment 0");
    end
    stream_case(0, segments_in(0), 1'b0, segment);
  endtask

  // Short core reset in mid-traffic. The packet is on the port from the
  // first cfg_clk edge after rst_n rises, and the stream stays parked until
  // the core has taken it.
  task automatic short_reset_test();
    run_into_workload();
    out_switch_slot = 1;
    out_switch_pending = 1'b1;
    in_switch_slot = 1;
    in_switch_limit = 0;
    in_switch_pending = 1'b1;
    pulse_core_reset(reset_ns);

    @(posedge cfg_clk);
    cfg_queue.delete();
    push_cfg(1, 0);
    cfg_first_high_iter = -1;
    cfg_first_take_iter = -1;
    wait_cfg_sent();
    check_first_cycle("core");
    wait_core(100);
    stream_case(1, segments_in(1), 1'b1, -1);
  endtask

  // Core reset with the source offering beats throughout, so that segment 0
  // of the new stream is taken as soon as the core is ready and adapts from
  // the reset values. Later packets land on parked boundaries.
  task automatic reacquire_test();
    run_into_workload();
    out_switch_slot = 1;
    out_switch_pending = 1'b1;
    in_switch_slot = 1;
    in_switch_limit = BEATS;
    in_switch_pending = 1'b1;
    valid_watch = 1'b1;
    pulse_core_reset(reset_ns);
    stream_case(1, segments_in(1), 1'b1, -1);
    if (valid_watch) begin
      fail("no beat of the new stream was taken after the core reset");
    end
    for (int s = 0; s < out_count[1] / BEATS; s++) begin
      if (has_cfg(1, s)) begin
        $display("segment %2d  %s  after a packet", s, mode_dd[1][s] == 1 ? "DD " : "CMA");
      end else begin
        $display("segment %2d  %s", s, mode_dd[1][s] == 1 ? "DD " : "CMA");
      end
    end
  endtask

  // Restart of segment 1 with its row Y load withheld. The first gradient
  // reaches the eight-tile sum, and row X loads, in the step of beat 18 of
  // segment 2, so the gap before beat 19 withholds the row Y load. INIT_TAP
  // 17 is written while the restart waits, and row Y must still load the
  // taps of segment 1's boundary.
  task automatic restart_gap_test(int gap);
    int held_beat;
    int resume_beat;
    real resume_time;
    int cycles;

    held_beat = 2 * BEATS + 2;
    resume_beat = 2 * BEATS + 19;
    sub_run = $sformatf("gap %0d", gap);
    sub_run_misses = 0;

    // fresh start on the gap case
    out_switch_slot = 1;
    out_switch_pending = 1'b1;
    in_switch_slot = 1;
    in_switch_limit = held_beat;
    in_switch_pending = 1'b1;
    pulse_core_reset(reset_ns);

    // restart packet during the load of segment 1
    wait_beat(BEATS + 8);
    @(posedge cfg_clk);
    push_cfg(1, 1);
    wait_cfg_sent();

    // INIT_TAP packet, parked before beat 2 of segment 2
    wait_beat(held_beat);
    @(posedge cfg_clk);
    push_cfg(1, 2);
    wait_cfg_sent();
    wait_core(60);

    // beats 2 to 18 back to back, then the gap before beat 19
    park_limit = resume_beat;
    resume_time = $realtime;
    wait_beat(resume_beat);
    wait_core(gap);
    park_limit = in_count[1];
    wait_beat(resume_beat + 1);
    cycles = int'(($realtime - resume_time) / period_ns);
    if (cycles != 18 + gap) begin
      fail($sformatf("%s: beats 2 to 19 of segment 2 took %0d cycles, not 18 + %0d", sub_run, cycles, gap));
    end

    // rest of the stream and drain
    out_expect = outputs_for(1, segments_in(1));
    wait_beat(park_limit);
    flush_on = 1'b1;
    while (out_index < out_expect) begin
      @(posedge clk);
    end
    flush_on = 1'b0;
    wait_core(2 * (BEATS + overlap));
    $display("restart_gap, %s: %0d output beats compared, %0d mismatches", sub_run, out_index, sub_run_misses);
    sub_run = "";
  endtask

  initial begin : sequencer
    setup_done = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 12.0;
    end
    if (reset_ns <= 0.0) begin
      fail($sformatf("reset_ns is %0.3f, not a width", reset_ns));
      finish_run();
    end
    rng[0] = 32'h9E37_79B9 ^ 32'(seed * 7919);
    rng[1] = 32'h85EB_CA6B ^ 32'(seed * 104729);
    rng[2] = 32'hC2B2_AE35 ^ 32'(seed * 15485863);
    for (int i = 0; i < 3; i++) begin
      if (rng[i] == 32'h0) begin
        rng[i] = 32'h1;
      end
    end
    #(0.001);
    $display("test %s, seed %0d, clk period %0.3f ns, cfg_clk period %0.3f ns", test_name, seed, period_ns,
             cfg_period_ns);

    // output beats printed for a bit-for-bit comparison
    dump_on = $test$plusargs("dump");

    case (test_name)
      "core_reset", "short_reset", "reacquire": begin
        load_case(0, "workload", 0, 0);
        load_case(1, test_name, IN_DEPTH / 2, OUT_DEPTH / 2);
      end
      "gaps", "backpressure", "reset_x": begin
        load_case(0, "workload", 0, 0);
      end
      "workload", "cfg_reset", "masked", "saturation", "defaults": begin
        load_case(0, test_name, 0, 0);
      end
      "restart": begin
        load_case(0, test_name, 0, 0);
        load_case(1, "restart_gap", IN_DEPTH / 2, OUT_DEPTH / 2);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    overlap = cd_taps[0] + 3;
    setup_done = 1'b1;

    start_resets();

    case (test_name)
      "workload": begin
        stream_case(0, segments_in(0), 1'b0, -1);
        report_workload();
      end
      "gaps": begin
        gap_mode = GAPS_RANDOM;
        stream_case(0, segments_in(0), 1'b0, -1);
        report_modes();
      end
      "backpressure": begin
        sink_mode = SINK_STALLS;
        stream_case(0, segments_in(0), 1'b0, -1);
      end
      "core_reset": begin
        core_reset_test();
      end
      "short_reset": begin
        short_reset_test();
      end
      "reacquire": begin
        reacquire_test();
      end
      "cfg_reset": begin
        cfg_reset_test();
      end
      "reset_x": begin
        stream_case(0, 3, 1'b0, -1);
      end
      "restart": begin
        stream_case(0, segments_in(0), 1'b0, -1);
        for (int gap = 1; gap <= 3; gap++) begin
          restart_gap_test(gap);
        end
      end
      default: begin
        stream_case(0, segments_in(0), 1'b0, -1);
      end
    endcase

    $display("test %s: %0d output beats compared, %0d mismatches, %0d cycles", test_name, out_index, mismatches,
             core_iter);
    $display("in_valid gaps: %0d in %0d cycles, out_ready low: %0d cycles, beat held by in_ready: %0d cycles",
             gap_count, gap_cycles, stall_cycles, held_cycles);
    $display("in_valid single-cycle gaps: %0d", gap_single);
    $display("in_valid gaps by segment mode: %0d in CMA, %0d in DD", gap_cma, gap_dd);
    $display("beats past the end of the stream to drain the last segment: %0d", flush_beats);
    if (out_index < out_expect) begin
      fail($sformatf("only %0d of %0d output beats arrived", out_index, out_expect));
    end
    finish_run();
  end

endmodule
