`timescale 1ps/1ps

module xtc_tb;

  localparam int LANES = 4;
  localparam int MAX_SLOTS = 16384;
  localparam int CASE_TAPS = 2;
  localparam int SETUP_WORDS = 9 + LANES * 3 * CASE_TAPS + 1;
  localparam int FINAL_WORDS = LANES * (2 + 3 * CASE_TAPS);
  localparam int GROUP = 64;
  localparam int DATA_CYCLES = 60;
  localparam int BUFFER_ENTRIES = 66;
  localparam int OUTPUT_LATENCY = 74;
  localparam int LATEST_JOIN = 5;
  localparam int LATEST_SEEN = 7;
  localparam int NEVER_JOIN = 10;
  localparam int SKEW_LIMIT = 4;
  localparam int START_FILL = 11;
  localparam int LEAST_FILL = 2;
  localparam int MOST_FILL = 21;
  localparam int SETTLE_GROUPS = 3;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int PCLK_PERIOD = 10000;
  localparam int APB_TIMEOUT = 400;
  localparam int ERROR_LIMIT = 20;
  localparam int REPORT_LIMIT = 10;
  localparam int DRAIN_CYCLES = 120;
  localparam int CORE_RESET_PS = 8000;
  localparam int APB_RESET_PS = 20000;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_071F;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_0F1F;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] CLEAR_ADDRESS = 12'h00C;

  typedef enum int {DRIVE_IDLE, DRIVE_CASE, DRIVE_RANDOM, DRIVE_RESTART, DRIVE_PATTERN} drive_t;
  typedef enum int {CHECK_OFF, CHECK_ZERO, CHECK_CASE, CHECK_VALID, CHECK_ANY} check_t;

  // ports
  logic        core_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        fwd_clk [LANES];

  // both resets start high, so that their fall at time 0 clears the reset synchronizers as the level would
  // in silicon; registers that the simulator fills at random are then cleared like in the device
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [27:0] fe_data [LANES];
  logic        fe_valid [LANES];
  logic        fe_start [LANES];
  wire  [31:0] fec_data;
  wire  [3:0]  fec_valid;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  xtc_top dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .fwd_clk0   (fwd_clk[0]),
    .fwd_clk1   (fwd_clk[1]),
    .fwd_clk2   (fwd_clk[2]),
    .fwd_clk3   (fwd_clk[3]),
    .fe_data0   (fe_data[0]),
    .fe_data1   (fe_data[1]),
    .fe_data2   (fe_data[2]),
    .fe_data3   (fe_data[3]),
    .fe_valid0  (fe_valid[0]),
    .fe_valid1  (fe_valid[1]),
    .fe_valid2  (fe_valid[2]),
    .fe_valid3  (fe_valid[3]),
    .fe_start0  (fe_start[0]),
    .fe_start1  (fe_start[1]),
    .fe_start2  (fe_start[2]),
    .fe_start3  (fe_start[3]),
    .fec_data   (fec_data),
    .fec_valid  (fec_valid),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.941;
  int     core_period = 941;
  int     pclk_phase = 0;
  int     phase [LANES];
  int     wander [LANES];
  int     wander_offset [LANES];
  int     skew [LANES];
  bit     stopped [LANES];
  int     taps = CASE_TAPS;
  int     errors = 0;
  int     reported = 0;

  // clock counters
  longint core_cycle = -1;

  // front-end drive
  drive_t drive_mode [LANES];
  longint stim_start = 0;
  int     restart_period = 0;
  int     restart_groups = 0;

  // slots of valid words and of starts for DRIVE_PATTERN, with random samples
  bit     pattern_valid [LANES][MAX_SLOTS];
  bit     pattern_start [LANES][MAX_SLOTS];
  int     pattern_slots = 0;

  // case data
  string       case_folder = "tests/cases";
  string       case_name = "";
  logic [31:0] stimulus [4*MAX_SLOTS];
  logic [11:0] expected [4*MAX_SLOTS];
  logic [31:0] setup [SETUP_WORDS];
  logic [31:0] final_state [FINAL_WORDS];
  int          slots = 0;
  int          first_slot = -1;
  int          run_start [LANES];
  int          run_stop [LANES];
  longint      start_until [LANES];
  logic [31:0] case_control = '0;

  // tap values known to the bench, to skip writes that change nothing
  int          tap_shadow [LANES][16];
  bit          tap_known [LANES][16];

  // output checker
  check_t check_mode = CHECK_OFF;
  bit     following = 1'b0;
  longint first_cycle = 0;
  longint last_slot = -1;
  longint lane_first [LANES];
  longint lane_last [LANES];
  longint lane_count [LANES];
  bit     apb_check = 1'b0;

  // failure reporting
  function automatic void fail(string text);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("error %0t ps cycle %0d: %s", $time, core_cycle, text);
      reported++;
    end
    if (errors >= ERROR_LIMIT) begin
      $display("%0d errors, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("note %0t ps cycle %0d: %s", $time, core_cycle, text);
  endfunction

  // register addresses
  function automatic logic [11:0] counter_address(int lane, int offset);
    return 12'h020 + 12'(16 * lane) + 12'(offset);
  endfunction

  function automatic logic [11:0] tap_address(int lane, int index);
    return 12'h100 + 12'(64 * lane) + 12'(4 * index);
  endfunction

  function automatic int aggressor_position(int lane, int aggressor);
    return (aggressor - lane - 1 + 2 * LANES) % LANES;
  endfunction

  function automatic int tap_value(logic [31:0] word);
    return int'(signed'(word[11:0]));
  endfunction

  function automatic logic [31:0] tap_word(int value);
    return {{20{value[11]}}, value[11:0]};
  endfunction

  function automatic void forget_taps();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 16; index++) begin
        tap_known[lane][index] = 1'b0;
      end
    end
  endfunction

  // rst_n clears every tap
  function automatic void taps_at_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 16; index++) begin
        tap_shadow[lane][index] = 0;
        tap_known[lane][index] = 1'b1;
      end
    end
  endfunction

  function automatic void learn_tap(logic [11:0] address, logic [31:0] data);
    if (address[11:8] == 4'h1 && address[1:0] == 2'b00) begin
      tap_shadow[address[7:6]][address[5:2]] = tap_value(data);
      tap_known[address[7:6]][address[5:2]] = 1'b1;
    end
  endfunction

  // clocks
  function automatic int wander_ps(int lane, longint cycle);
    longint span;
    longint position;
    if (wander[lane] == 0) begin
      return 0;
    end
    span = 4 * longint'(wander[lane]);
    position = (cycle + wander_offset[lane]) % span;
    if (position < wander[lane]) begin
      return int'(position);
    end
    if (position < 3 * wander[lane]) begin
      return int'(2 * wander[lane] - position);
    end
    return int'(position - span);
  endfunction

  task automatic run_core_clock();
    longint edge_time;
    for (longint cycle = 0; ; cycle++) begin
      edge_time = longint'(core_period) * (cycle + 1);
      #(edge_time - $time);
      core_clk = 1'b1;
      core_cycle = cycle;
      #(core_period / 2);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_pclk();
    longint edge_time;
    for (longint cycle = 0; ; cycle++) begin
      edge_time = longint'(PCLK_PERIOD) * (cycle + 1) + pclk_phase;
      #(edge_time - $time);
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
    end
  endtask

  // fwd_clk rising edge m falls between core_clk rising edges m and m+1 unless wander moves it across.
  // The falling edge, and the front-end drive with it, is put on a core_clk edge 30% to 80% of a period
  // later: every separate event time costs a full evaluation of the many gated clocks.
  task automatic run_forward_clock(int lane);
    longint edge_time;
    longint fall_time;
    longint target;
    longint half;
    half = longint'(core_period / 2);
    for (longint cycle = 0; ; cycle++) begin
      edge_time = longint'(core_period) * (cycle + 1) + phase[lane] + wander_ps(lane, cycle);
      #(edge_time - $time);
      fwd_clk[lane] = !stopped[lane];
      target = edge_time + longint'((3 * core_period) / 10);
      fall_time = (target / core_period) * core_period;
      if (fall_time < target) begin
        fall_time += half;
      end
      if (fall_time < target) begin
        fall_time += longint'(core_period) - half;
      end
      #(fall_time - $time);
      fwd_clk[lane] = 1'b0;
      drive_lane(lane, cycle + 1);
    end
  endtask

  // front end, changed at the falling edge for the next rising edge
  task automatic drive_lane(int lane, longint cycle);
    longint slot;
    logic [31:0] word;
    word = '0;
    slot = cycle - stim_start - skew[lane];
    case (drive_mode[lane])
      DRIVE_CASE: begin
        if (slot >= 0 && slot < slots) begin
          word = stimulus[4 * slot + lane];
          if (slot > start_until[lane]) begin
            word[29] = 1'b0;
          end
        end
      end
      DRIVE_RANDOM: begin
        word[27:0] = 28'($urandom);
        word[28] = ($urandom_range(3, 0) != 0);
        word[29] = ($urandom_range(15, 0) == 0);
      end

      // groups of valid words, each followed by valid words without a start that put the lane out of step
      DRIVE_RESTART: begin
        if (slot >= 0 && slot < longint'(restart_groups - 1) * restart_period + GROUP) begin
          word[27:0] = 28'($urandom);
          word[28] = 1'b1;
          word[29] = (slot % restart_period == 0);
        end
      end
      DRIVE_PATTERN: begin
        if (slot >= 0 && slot < pattern_slots && pattern_valid[lane][slot]) begin
          word[27:0] = 28'($urandom);
          word[28] = 1'b1;
          word[29] = pattern_start[lane][slot];
        end
      end
      default: begin
      end
    endcase
    fe_data[lane] = word[27:0];
    fe_valid[lane] = word[28];
    fe_start[lane] = word[29];
  endtask

  // patterns
  function automatic void pattern_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < MAX_SLOTS; slot++) begin
        pattern_valid[lane][slot] = 1'b0;
        pattern_start[lane][slot] = 1'b0;
      end
    end
    pattern_slots = 0;
  endfunction

  // valid words from first up to last, with a start every group from first if starts is set
  function automatic void pattern_words(int lane, int first, int last, bit starts);
    for (int slot = first; slot < last; slot++) begin
      pattern_valid[lane][slot] = 1'b1;
      pattern_start[lane][slot] = starts && (slot - first) % GROUP == 0;
    end
    pattern_slots = (last > pattern_slots) ? last : pattern_slots;
  endfunction

  // output checker
  function automatic string lane_text(logic [8:0] value);
    return $sformatf("%03h", {3'b0, value});
  endfunction

  function automatic void check_outputs();
    logic [8:0] got;
    logic [8:0] want;
    longint slot;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!fec_valid[lane] && fec_data[8*lane +: 8] != 8'h00) begin
        fail($sformatf("lane %0d fec_data %02h while fec_valid is low", lane, fec_data[8*lane +: 8]));
      end
      if (fec_valid[lane]) begin
        if (lane_count[lane] == 0) begin
          lane_first[lane] = core_cycle;
        end
        lane_last[lane] = core_cycle;
        lane_count[lane]++;
      end
    end
    case (check_mode)
      CHECK_ZERO: begin
        if (fec_valid != 4'h0) begin
          fail($sformatf("fec_valid %h where no lane may be valid", fec_valid));
        end
      end
      CHECK_CASE, CHECK_VALID: begin
        if (!following && fec_valid != 4'h0) begin
          if (first_slot < 0) begin
            fail($sformatf("fec_valid %h but case %s has no valid output", fec_valid, case_name));
          end else begin
            following = 1'b1;
            first_cycle = core_cycle;
            note($sformatf("first valid output, slot %0d, %0d cycles after it entered lane 0",
                           first_slot, core_cycle - stim_start - first_slot - skew[0]));
          end
        end
        if (following) begin
          slot = first_slot + (core_cycle - first_cycle);
          last_slot = slot;
          for (int lane = 0; lane < LANES; lane++) begin
            got = {fec_valid[lane], fec_data[8*lane +: 8]};
            want = (slot < slots) ? expected[4 * slot + lane][8:0] : 9'h000;
            if (check_mode == CHECK_VALID) begin
              got[7:0] = '0;
              want[7:0] = '0;
            end
            if (got != want) begin
              fail($sformatf("mismatch %s slot %0d lane %0d expected %s got %s",
                             case_name, slot, lane, lane_text(want), lane_text(got)));
            end
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (check_mode != CHECK_OFF) begin
      check_outputs();
    end
  end

  // every group gives exactly one burst of valid outputs, one per data cycle
  bit burst_check = 1'b0;
  int burst_length [LANES];
  int burst_count [LANES];
  longint burst_first [LANES];
  bit burst_entry [LANES][BUFFER_ENTRIES];

  // start cycle and length of every burst, and the words of the current one
  longint     burst_starts [LANES][$];
  int         burst_lengths [LANES][$];
  logic [7:0] burst_words [LANES][$];

  // every burst of every lane starts on the group grid of the first one
  bit     grid_check = 1'b0;
  longint grid_origin = -1;

  // every burst carries a run of consecutive valid words of the case, as sent
  bit     sent_check = 1'b0;
  longint sent_next [LANES];
  int     changed_words = 0;

  // the bit pairs that a case word was sent with, from the level nearest to each sample
  function automatic logic [7:0] sent_pairs(logic [31:0] word);
    logic [7:0] pairs;
    int sample;
    int level;
    for (int k = 0; k < 4; k++) begin
      sample = int'(signed'(word[7*k +: 7]));
      level = int'(sample >= -32) + int'(sample >= 0) + int'(sample >= 32);
      pairs[2*k+1] = level >= 2;
      pairs[2*k] = level == 1 || level == 2;
    end
    return pairs;
  endfunction

  // the run is searched from the end of the last one, since a lane that left RUN skips words
  function automatic void match_burst(int lane);
    int length;
    int equal;
    int best;
    longint best_first;
    logic [31:0] sent;
    length = burst_words[lane].size();
    best = 0;
    best_first = sent_next[lane];
    for (longint first = sent_next[lane]; first + length <= slots && first <= current_slot(); first++) begin
      equal = 0;
      for (int word = 0; word < length; word++) begin
        sent = stimulus[int'(4 * (first + word)) + lane];
        equal += (sent[28] && sent_pairs(sent) == burst_words[lane][word]) ? 1 : 0;
      end
      if (equal > best) begin
        best = equal;
        best_first = first;
      end
      if (equal == length) begin
        break;
      end
    end
    if (best < length) begin
      changed_words += length - best;
      fail($sformatf("lane %0d: the burst of %0d words that ended at cycle %0d is no run of words as sent, %0d differ at best",
                     lane, length, core_cycle, length - best));
    end
    sent_next[lane] = best_first + length;
  endfunction

  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (fec_valid[lane]) begin
        if (burst_length[lane] == 0) begin
          burst_first[lane] = (burst_count[lane] == 0) ? core_cycle : burst_first[lane];
          burst_entry[lane][core_cycle % BUFFER_ENTRIES] = 1'b1;
          burst_starts[lane].push_back(core_cycle);
          if (grid_check && grid_origin < 0) begin
            grid_origin = core_cycle;
          end else if (grid_check && (core_cycle - grid_origin) % GROUP != 0) begin
            fail($sformatf("lane %0d began a burst at cycle %0d, %0d cycles off the grid of the first burst", lane,
                           core_cycle, (core_cycle - grid_origin) % GROUP));
          end
        end
        burst_length[lane]++;
        burst_words[lane].push_back(fec_data[8*lane +: 8]);
      end else if (burst_length[lane] > 0) begin
        if (burst_check && burst_length[lane] != DATA_CYCLES) begin
          fail($sformatf("lane %0d gave %0d valid outputs in a row, not %0d", lane, burst_length[lane], DATA_CYCLES));
        end
        if (sent_check) begin
          match_burst(lane);
        end
        burst_lengths[lane].push_back(burst_length[lane]);
        burst_words[lane].delete();
        burst_count[lane]++;
        burst_length[lane] = 0;
      end
    end
  end

  task automatic clear_bursts();
    for (int lane = 0; lane < LANES; lane++) begin
      burst_length[lane] = 0;
      burst_count[lane] = 0;
      burst_first[lane] = -1;
      for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
        burst_entry[lane][entry] = 1'b0;
      end
      burst_starts[lane].delete();
      burst_lengths[lane].delete();
      burst_words[lane].delete();
      sent_next[lane] = 0;
    end
    grid_origin = -1;
  endtask

  function automatic bit burst_within(int lane, longint from, longint to);
    foreach (burst_starts[lane][i]) begin
      if (burst_starts[lane][i] >= from && burst_starts[lane][i] <= to) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit burst_at(int lane, longint cycle);
    return burst_within(lane, cycle, cycle);
  endfunction

  function automatic longint burst_first_last(int lane);
    return (burst_starts[lane].size() > 0) ? burst_starts[lane][burst_starts[lane].size() - 1] : -1;
  endfunction

  function automatic int burst_length_at(int lane, longint cycle);
    for (int i = 0; i < burst_starts[lane].size() && i < burst_lengths[lane].size(); i++) begin
      if (burst_starts[lane][i] == cycle) begin
        return burst_lengths[lane][i];
      end
    end
    return 0;
  endfunction

  // every align_go that a lane takes, with its read-side fill and whether it was a common start. Only the
  // RTL bench probes them, so the bench on a netlist checks no fill.
  longint take_cycles [$];
  int     take_lanes [$];
  int     take_fills [$];
  bit     take_common [$];

  function automatic void take_seen(int lane, int fill, bit common);
    take_cycles.push_back(core_cycle);
    take_lanes.push_back(lane);
    take_fills.push_back(fill);
    take_common.push_back(common);
    if (fill < LEAST_FILL || fill > MOST_FILL) begin
      fail($sformatf("lane %0d took align_go at a read-side fill of %0d", lane, fill));
    end
  endfunction

  // in every common start from cycle from on, the lane whose hold started the wait takes align_go at START_FILL.
  // A lane that already held when the last lane left RUN does not start the wait and can take it above that.
  function automatic void check_start_fills(longint from, string what);
    string fills;
    bit timed;
    fills = "";
    for (int i = 0; i < take_cycles.size(); i++) begin
      if (take_cycles[i] < from) begin
        continue;
      end
      fills = {fills, $sformatf(" %0d:%s%0d", take_lanes[i], take_common[i] ? "s" : "j", take_fills[i])};
      if (take_common[i] && (i == 0 || take_cycles[i - 1] != take_cycles[i])) begin
        timed = 1'b0;
        for (int j = i; j < take_cycles.size() && take_cycles[j] == take_cycles[i]; j++) begin
          timed = timed || take_fills[j] == START_FILL;
        end
        if (!timed) begin
          fail($sformatf("%s: no lane of the common start at cycle %0d took align_go at a fill of %0d", what,
                         take_cycles[i], START_FILL));
        end
      end
    end
    note($sformatf("%s: align_go taken (lane:start or join, fill)%s", what, fills));
  endfunction

  // every lane gives each group of a new grid from group SETTLE_GROUPS on, at the same cycles as lane 0. The
  // grid's earliest start word is at slot first, and the window ends when the last group's start word has
  // come out after the longest wait in the FIFO. Returns the group from which every lane gave every group.
  function automatic int check_new_grid(longint first, int groups, string what);
    longint base;
    longint earliest;
    longint latest;
    longint starts [LANES][$];
    int settled;
    base = stim_start + first + OUTPUT_LATENCY;
    earliest = base + SETTLE_GROUPS * GROUP;
    latest = base + longint'(groups - 1) * GROUP + SKEW_LIMIT + MOST_FILL + 6;

    // first group from which every lane ran
    settled = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = groups - 1; group >= 0; group--) begin
        if (!burst_within(lane, base + longint'(group) * GROUP, base + longint'(group + 1) * GROUP - 1)) begin
          settled = (group + 1 > settled) ? group + 1 : settled;
          break;
        end
      end
    end
    note($sformatf("%s: every lane ran from group %0d of the new grid on", what, settled));

    for (int lane = 0; lane < LANES; lane++) begin
      foreach (burst_starts[lane][i]) begin
        if (burst_starts[lane][i] >= earliest && burst_starts[lane][i] <= latest) begin
          starts[lane].push_back(burst_starts[lane][i]);
        end
      end
      if (starts[lane].size() != groups - SETTLE_GROUPS) begin
        fail($sformatf("%s: lane %0d gave %0d of the %0d groups of the new grid from group %0d on", what, lane,
                       starts[lane].size(), groups - SETTLE_GROUPS, SETTLE_GROUPS));
        continue;
      end
      if (starts[0].size() != starts[lane].size()) begin
        continue;
      end
      foreach (starts[lane][i]) begin
        if (starts[lane][i] != starts[0][i] || burst_length_at(lane, starts[lane][i]) != DATA_CYCLES
            || (i > 0 && starts[lane][i] - starts[lane][i - 1] != GROUP)) begin
          fail($sformatf("%s: lane %0d began group %0d of the new grid at cycle %0d with %0d words, lane 0 at %0d",
                         what, lane, SETTLE_GROUPS + i, starts[lane][i], burst_length_at(lane, starts[lane][i]),
                         starts[0][i]));
          break;
        end
      end
    end
    return settled;
  endfunction

  task automatic check_idle(check_t mode);
    following = 1'b0;
    check_mode = mode;
  endtask

  function automatic void clear_statistics();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_first[lane] = 0;
      lane_last[lane] = 0;
      lane_count[lane] = 0;
    end
  endfunction

  // apb monitor
  bit presetn_at_edge = 1'b0;
  int reset_edges = 0;

  always @(posedge pclk) begin
    presetn_at_edge <= presetn;
    reset_edges <= presetn ? 0 : reset_edges + 1;
  end

  always @(posedge pclk) begin
    if (apb_check && presetn && presetn_at_edge) begin
      if (!apb_ready && apb_rdata != 32'h0) begin
        fail($sformatf("apb_rdata %h without apb_ready", apb_rdata));
      end
    end
    if (apb_check && !presetn && reset_edges >= 2) begin
      if (apb_ready || apb_rdata != 32'h0) begin
        fail("apb_ready or apb_rdata not low during presetn");
      end
    end
  end

  // apb3 protocol at the pins, from each setup phase to its completion
  bit          apb_in_transfer = 1'b0;
  bit          apb_completed = 1'b0;
  int          apb_length = 0;
  int          apb_last_length = 0;
  int          apb_idle_edges = 0;
  logic [11:0] apb_held_address;
  bit          apb_held_write;
  logic [31:0] apb_held_wdata;

  // kinds of transfer seen
  int apb_transfers = 0;
  int apb_back_to_back = 0;
  int apb_one_idle = 0;
  int apb_dropped = 0;
  int apb_waited = 0;

  always @(posedge pclk) begin
    if (!apb_check || !presetn || !presetn_at_edge) begin
      apb_in_transfer = 1'b0;
      apb_completed = 1'b0;
      apb_idle_edges = 0;
    end else begin
      if (apb_ready && !(apb_sel && apb_enable)) begin
        fail($sformatf("apb_ready outside an access phase: apb_sel %0d apb_enable %0d", apb_sel, apb_enable));
      end
      if (apb_slverr && !apb_ready) begin
        fail("apb_slverr without apb_ready");
      end
      if (apb_enable && !apb_sel) begin
        fail("apb_enable without apb_sel");
      end

      if (apb_sel && !apb_enable) begin
        if (apb_in_transfer) begin
          fail($sformatf("setup phase while the transfer to %03h is open", apb_held_address));
        end
        if (apb_completed) begin
          apb_back_to_back++;
        end else if (apb_idle_edges == 1) begin
          apb_one_idle++;
        end
        apb_in_transfer = 1'b1;
        apb_length = 1;
        apb_held_address = apb_addr;
        apb_held_write = apb_write;
        apb_held_wdata = apb_wdata;
      end else if (apb_sel && apb_enable) begin
        if (!apb_in_transfer) begin
          fail($sformatf("access phase to %03h without a setup phase", apb_addr));
        end else begin
          apb_length++;
          if (apb_addr != apb_held_address || apb_write != apb_held_write
              || (apb_write && apb_wdata != apb_held_wdata)) begin
            fail($sformatf("transfer to %03h changed to %03h write %0d data %08h before completion", apb_held_address,
                           apb_addr, apb_write, apb_wdata));
          end
        end
      end else if (apb_in_transfer) begin
        fail($sformatf("apb_sel fell before the transfer to %03h completed", apb_held_address));
        apb_in_transfer = 1'b0;
      end

      if (!apb_sel && apb_completed) begin
        apb_dropped++;
      end
      apb_idle_edges = apb_sel ? 0 : apb_idle_edges + 1;
      apb_completed = 1'b0;
      if (apb_in_transfer && apb_enable && apb_ready) begin
        apb_in_transfer = 1'b0;
        apb_completed = 1'b1;
        apb_last_length = apb_length;
        apb_transfers++;
        apb_waited += (apb_length > 2) ? 1 : 0;
      end
    end
  end

  // apb master, driven and sampled at the falling edge of pclk; a transfer that follows at once starts
  // in the cycle after the previous one completed
  longint apb_free_time = -1;
  longint apb_setup_time = -1;

  // apb_sel stays high after completion, for a transfer that the caller starts at once
  bit     apb_keep_select = 1'b0;

  task automatic wait_setup(longint after);
    wait (apb_setup_time >= after);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted,
                              output int cycles);
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    cycles = 0;
    if ($time != apb_free_time) begin
      @(negedge pclk);
    end
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'h0;
    apb_setup_time = $time;
    @(negedge pclk);
    cycles = 1;
    if (presetn) begin
      apb_enable = 1'b1;
      while (presetn && !apb_ready && cycles < APB_TIMEOUT) begin
        @(negedge pclk);
        cycles++;
      end
    end
    if (!presetn) begin
      aborted = 1'b1;
    end else if (!apb_ready) begin
      fail($sformatf("apb access to %03h never ended", address));
      aborted = 1'b1;
    end else begin
      read_data = apb_rdata;
      error = apb_slverr;
      @(negedge pclk);
    end
    apb_sel = apb_keep_select && !aborted;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = 32'h0;
    apb_free_time = $time;
  endtask

  // idle cycles before the next transfer
  task automatic apb_idle(int cycles);
    repeat (cycles) @(negedge pclk);
    apb_free_time = $time;
  endtask

  task automatic apb_write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int cycles;
    apb_transfer(1'b1, address, data, read_data, error, aborted, cycles);
    if (error || aborted) begin
      fail($sformatf("write %08h to %03h: slverr %0d aborted %0d", data, address, error, aborted));
    end else begin
      learn_tap(address, data);
    end
  endtask

  task automatic apb_read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int cycles;
    apb_transfer(1'b0, address, 32'h0, data, error, aborted, cycles);
    if (error || aborted) begin
      fail($sformatf("read of %03h: slverr %0d aborted %0d", address, error, aborted));
    end else begin
      learn_tap(address, data);
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read_register(address, data);
    if (data !== value) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, value));
    end
  endtask

  task automatic expect_slverr(bit write, logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int cycles;
    apb_transfer(write, address, data, read_data, error, aborted, cycles);
    if (!error || aborted) begin
      fail($sformatf("%s of %03h ended without apb_slverr", write ? "write" : "read", address));
    end
  endtask

  // waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_slot(longint slot);
    while (core_cycle < stim_start + slot) begin
      @(posedge core_clk);
    end
  endtask

  function automatic longint current_slot();
    return core_cycle - stim_start;
  endfunction

  // resets
  task automatic pulse_core_reset(int length);
    rst_n = 1'b0;
    taps_at_reset();
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int length);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  task automatic all_lanes(drive_t mode);
    for (int lane = 0; lane < LANES; lane++) begin
      drive_mode[lane] = mode;
    end
  endtask

  // case files
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int slot_field(logic [31:0] word);
    return (word == 32'hFFFF_FFFF) ? -1 : int'(word);
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {case_folder, "/", name, "/"};
    case_name = name;
    for (int i = 0; i < 4 * MAX_SLOTS; i++) begin
      stimulus[i] = '1;
      expected[i] = '1;
    end
    foreach (setup[i]) begin
      setup[i] = '1;
    end
    foreach (final_state[i]) begin
      final_state[i] = '1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      run_start[lane] = -1;
      run_stop[lane] = -1;
      start_until[lane] = NEVER;
    end
    slots = 0;
    first_slot = -1;
    if (!file_exists({folder, "stimulus.hex"}) || !file_exists({folder, "expected.hex"})
        || !file_exists({folder, "setup.hex"}) || !file_exists({folder, "final.hex"})) begin
      fail($sformatf("case %s is missing in %s", name, case_folder));
      return;
    end
    if (taps != CASE_TAPS) begin
      fail($sformatf("case %s is written for TAPS %0d, the design has %0d", name, CASE_TAPS, taps));
      return;
    end
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "setup.hex"}, setup);
    $readmemh({folder, "final.hex"}, final_state);
    while (slots < MAX_SLOTS && stimulus[4 * slots] !== '1) begin
      slots++;
    end
    if (slots != int'(setup[SETUP_WORDS - 1]) || final_state[FINAL_WORDS - 1] === '1) begin
      fail($sformatf("case %s: %0d stimulus slots, setup says %0d", name, slots, setup[SETUP_WORDS - 1]));
    end
    for (int slot = 0; slot < slots; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected[4 * slot + lane] === '1) begin
          fail($sformatf("case %s: expected.hex is shorter than stimulus.hex", name));
          return;
        end
        if (expected[4 * slot + lane][8] && first_slot < 0) begin
          first_slot = slot;
        end
      end
    end
    case_control = setup[0];
    for (int lane = 0; lane < LANES; lane++) begin
      run_start[lane] = slot_field(setup[1 + lane]);
      run_stop[lane] = slot_field(setup[5 + lane]);
    end
    note($sformatf("case %s: %0d slots, RUN from %0d %0d %0d %0d, control %08h, skews %0d %0d %0d %0d", name, slots,
                   run_start[0], run_start[1], run_start[2], run_start[3], case_control, skew[0], skew[1], skew[2],
                   skew[3]));
  endtask

  function automatic logic [31:0] initial_tap(int lane, int index);
    return tap_word(tap_value(setup[9 + lane * 3 * CASE_TAPS + index]));
  endfunction

  function automatic logic [31:0] final_tap(int lane, int index);
    return tap_word(tap_value(final_state[lane * (2 + 3 * CASE_TAPS) + 2 + index]));
  endfunction

  function automatic logic [31:0] final_count(int lane, int offset);
    return final_state[lane * (2 + 3 * CASE_TAPS) + offset / 4];
  endfunction

  // case playback
  task automatic quiesce();
    all_lanes(DRIVE_IDLE);
    apb_write_register(CONTROL_ADDRESS, 32'h0);
    wait_core(DRAIN_CYCLES);
    check_idle(CHECK_ZERO);
  endtask

  // stop a case early, when what it left behind is not compared
  task automatic case_abort();
    all_lanes(DRIVE_IDLE);
    check_idle(CHECK_OFF);
    apb_write_register(CONTROL_ADDRESS, 32'h0);
    wait_core(DRAIN_CYCLES);
    check_idle(CHECK_ZERO);
  endtask

  // a fresh case starts from disabled lanes; otherwise running lanes keep their group counters
  task automatic case_prepare(string name, bit fresh, logic [31:0] control_mask = 32'hFFFF_FFFF);
    if (fresh) begin
      quiesce();
    end
    load_case(name);
    apb_write_register(CLEAR_ADDRESS, 32'hF);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 3 * taps; index++) begin
        if (!tap_known[lane][index] || tap_shadow[lane][index] != tap_value(initial_tap(lane, index))) begin
          apb_write_register(tap_address(lane, index), initial_tap(lane, index));
        end
      end
    end
    apb_write_register(CONTROL_ADDRESS, case_control & control_mask);
  endtask

  task automatic case_start(longint start = -1);
    clear_statistics();
    following = 1'b0;
    last_slot = -1;
    stim_start = (start < 0) ? core_cycle + 8 : start;
    forget_taps();
    check_mode = CHECK_CASE;
    all_lanes(DRIVE_CASE);
  endtask

  // the next start cycle that puts slot 0 on the previous case's group grid, plus an offset
  function automatic longint grid_start(int offset);
    longint start;
    start = stim_start + offset;
    while (start < core_cycle + 8) begin
      start += GROUP;
    end
    return start;
  endfunction

  // a lone start word one group ahead of the case's first starts. Lanes that run on another grid meet it as a
  // stray start and drop it, so that they leave RUN and start the case's grid with its first group.
  function automatic void lone_start();
    for (int lane = 0; lane < LANES; lane++) begin
      stimulus[4 * (run_start[lane] - GROUP) + lane][29:28] = 2'b11;
    end
  endfunction

  task automatic case_begin(string name);
    case_prepare(name, 1'b1);
    case_start();
  endtask

  function automatic int longest_skew();
    int longest = 0;
    foreach (skew[lane]) begin
      longest = (skew[lane] > longest) ? skew[lane] : longest;
    end
    return longest;
  endfunction

  task automatic case_end(bit check_final, bit check_taps = 1'b1);
    wait_slot(slots + longest_skew() + DRAIN_CYCLES);
    if (first_slot >= 0 && !following) begin
      fail($sformatf("case %s: no valid output, expected from slot %0d", case_name, first_slot));
    end else if (following && last_slot < slots - 1) begin
      fail($sformatf("case %s: output followed only to slot %0d of %0d", case_name, last_slot, slots));
    end
    check_mode = CHECK_ZERO;
    all_lanes(DRIVE_IDLE);
    if (check_final) begin
      compare_final(check_taps);
    end
  endtask

  task automatic compare_final(bit check_taps = 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(counter_address(lane, 0), final_count(lane, 0), $sformatf("%s lane %0d corrected", case_name, lane));
      expect_register(counter_address(lane, 4), final_count(lane, 4),
                      $sformatf("%s lane %0d uncorrectable", case_name, lane));
      for (int index = 0; index < 3 * taps && check_taps; index++) begin
        expect_register(tap_address(lane, index), final_tap(lane, index),
                        $sformatf("%s lane %0d tap %0d", case_name, lane, index));
      end
    end
  endtask

  task automatic expect_counters(int offset, int values [LANES], string what);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(counter_address(lane, offset), 32'(values[lane]), $sformatf("%s lane %0d", what, lane));
    end
  endtask

  // misalign counts, an alignment miss for each lane in missed and every lane in RUN
  task automatic expect_realigned(int misaligned [LANES], string what, logic [LANES-1:0] missed = '0);
    int misses [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      misses[lane] = int'(missed[lane]);
    end
    expect_counters(8, misaligned, $sformatf("misalign after %s", what));
    expect_counters(12, misses, $sformatf("alignment misses after %s", what));
    expect_register(STATUS_ADDRESS, 32'hF, $sformatf("status after %s", what));
  endtask

  // lanes enabled again with cleared counters, seeking from empty FIFOs
  task automatic fresh_lanes();
    quiesce();
    apb_write_register(CLEAR_ADDRESS, 32'hF);
    apb_write_register(CONTROL_ADDRESS, CONTROL_RESET);
    wait_core(40);
  endtask

  function automatic void no_skew();
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = 0;
      wander[lane] = 0;
    end
  endfunction

  // lanes in step, enabled again, and an empty pattern
  task automatic fresh_pattern();
    no_skew();
    fresh_lanes();
    pattern_clear();
  endtask

  // the pattern from the next cycles on, its bursts recorded from an empty record
  task automatic play_pattern();
    clear_bursts();
    check_idle(CHECK_ANY);
    stim_start = core_cycle + 8;
    all_lanes(DRIVE_PATTERN);
    wait_slot(pattern_slots + DRAIN_CYCLES);
    check_idle(CHECK_ZERO);
  endtask

  // the pattern with each burst held to a whole group, from being the cycle at which it began
  task automatic play_bursts(output longint from);
    burst_check = 1'b1;
    from = core_cycle;
    play_pattern();
    burst_check = 1'b0;
  endtask

  task automatic play_case(string name);
    case_begin(name);
    case_end(1'b1);
  endtask

  // initial reset and identification
  task automatic power_up();
    logic [31:0] id;
    rst_n = 1'b0;
    presetn = 1'b0;
    taps_at_reset();
    all_lanes(DRIVE_IDLE);
    wait_pclk(4);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(4);
    apb_check = 1'b1;
    check_idle(CHECK_ZERO);
    apb_read_register(ID_ADDRESS, id);
    if (id[31:8] != 24'h585443 || id[7:0] < 2 || id[7:0] > 4) begin
      fail($sformatf("ID reads %08h", id));
      taps = CASE_TAPS;
    end else begin
      taps = int'(id[7:0]);
    end
  endtask

  // idle lanes
  task automatic test_idle();
    expect_register(CONTROL_ADDRESS, CONTROL_RESET, "control after reset");
    check_idle(CHECK_ZERO);
    $display("FIGURE idle_start_ns %0d", $time / 1000);
    wait_core(3000);
    $display("FIGURE idle_end_ns %0d", $time / 1000);
`ifdef XTC_ROOT_GATES
    for (int lane = 0; lane < LANES; lane++) begin
      if (root_idle_cycles(lane) < 2000) begin
        fail($sformatf("lane %0d was idle in only %0d cycles of the idle run", lane, root_idle_cycles(lane)));
      end
    end
`endif
    expect_register(STATUS_ADDRESS, 32'h0, "status with idle lanes");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 16; offset += 4) begin
        expect_register(counter_address(lane, offset), 32'h0, "counter with idle lanes");
      end
    end
    disable_in_wait();
  endtask

  // the only holding lane is disabled inside the alignment wait, so no lane may start. A write takes
  // effect about 21 core_clk cycles after its setup phase, and the wait runs from 7 to 13 cycles after
  // the start word's slot, so the write is timed for the middle of the wait.
  task automatic disable_in_wait();
    longint setup_time;
    longint setup_cycle;
    load_case("preset");
    apb_write_register(CONTROL_ADDRESS, 32'h0000_0711);
    setup_time = pclk_phase + PCLK_PERIOD / 2;
    while (setup_time < $time + 80 * core_period) begin
      setup_time += PCLK_PERIOD;
    end
    setup_cycle = setup_time / core_period - 1;
    stim_start = setup_cycle + 21 - run_start[0] - 10;
    check_idle(CHECK_ZERO);
    all_lanes(DRIVE_CASE);
    // the transfer waits for the falling edge at setup_time; starting on that edge itself would race
    // the clock and skip the setup phase
    #(setup_time - 1000 - $time);
    apb_free_time = -1;
    apb_write_register(CONTROL_ADDRESS, 32'h0000_0710);
    wait_core(120);
    expect_register(STATUS_ADDRESS, 32'h0, "status with the holding lane disabled in the wait");

    // enabled again, the lane holds its next start and starts alone
    check_idle(CHECK_ANY);
    apb_write_register(CONTROL_ADDRESS, 32'h0000_0711);
    wait_core(160);
    expect_register(STATUS_ADDRESS, 32'h1, "status with lane 0 enabled again");
    expect_counters(12, '{0, 0, 0, 0}, "alignment misses with lane 0 disabled in the wait");
    quiesce();
  endtask

  // sustained traffic
  task automatic test_workload();
    real worst;
    real ratio;
    longint cycles;
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = $urandom_range(2, 0);
      wander[lane] = 300;
    end
    case_begin("workload");
    $display("FIGURE traffic_start_ns %0d", $time / 1000);
    case_end(1'b0);
    $display("FIGURE traffic_end_ns %0d", $time / 1000);
    worst = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_count[lane] > 0) begin
        cycles = lane_last[lane] - lane_first[lane] + 1;
        ratio = real'(cycles) / (real'(lane_count[lane]) / 15.0);
        note($sformatf("lane %0d: %0d valid cycles over %0d cycles", lane, lane_count[lane], cycles));
        worst = (ratio > worst) ? ratio : worst;
      end
    end
    $display("FIGURE cycles_per_codeword %0.3f", worst);
    if (worst == 0.0 || worst > 16.0) begin
      fail($sformatf("cycles per codeword %0.3f", worst));
    end
    compare_final();
    expect_counters(8, '{0, 0, 0, 0}, "misalign after the workload");
    expect_counters(12, '{0, 0, 0, 0}, "alignment misses after the workload");
  endtask

  // double errors, invalid words inside groups, a missed and a stray start, then recovery
  task automatic test_errors();
    int left [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = $urandom_range(3, 0);
      wander[lane] = 300;
    end
    play_case("errors");
    for (int lane = 0; lane < LANES; lane++) begin
      left[lane] = (run_stop[lane] >= 0) ? 1 : 0;
    end
    expect_counters(8, left, "misalign after a missed and a stray start");
    expect_counters(12, '{0, 0, 0, 0}, "alignment misses in the errors case");
    expect_register(STATUS_ADDRESS, 32'h3, "status with lanes 2 and 3 out of step");

    // lanes 2 and 3 come back on the grid that lanes 0 and 1 still run
    case_prepare("preset", 1'b0);
    case_start(grid_start(0));
    case_end(1'b1, 1'b0);
    expect_counters(8, '{0, 0, 0, 0}, "misalign after recovery");
    expect_register(STATUS_ADDRESS, 32'hF, "status after recovery");

    // a forwarded clock that stops lets its running lane's FIFO run empty
    stopped[1] = 1'b1;
    wait_core(40);
    stopped[1] = 1'b0;
    wait_core(20);
    expect_counters(8, '{0, 1, 0, 0}, "misalign after lane 1 ran empty");
    expect_register(STATUS_ADDRESS, 32'hD, "status after lane 1 ran empty");
  endtask

  // lane skew at alignment
  task automatic test_align();
    int order [LANES];
    int base;

    // 4 cycles apart, phases at random: every lane aligns
    order = '{0, 1, 2, 3};
    order.shuffle();
    skew[order[0]] = 0;
    skew[order[1]] = 4;
    skew[order[2]] = $urandom_range(4, 0);
    skew[order[3]] = $urandom_range(4, 0);
    play_case("preset");
    expect_counters(12, '{0, 0, 0, 0}, "alignment misses at 4 cycles of skew");
    expect_counters(8, '{0, 0, 0, 0}, "misalign at 4 cycles of skew");

    // an enabled lane that never sends a start
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = $urandom_range(4, 0);
    end
    case_prepare("disabled", 1'b1);
    apb_write_register(CONTROL_ADDRESS, case_control | 32'hF);
    start_until[3] = -1;
    case_start();
    case_end(1'b1, 1'b0);
    expect_counters(12, '{0, 0, 0, 1}, "alignment misses with lane 3 never starting");
    expect_counters(8, '{0, 0, 0, 0}, "misalign with lane 3 never starting");

    // absent at the common start, then joining a running group 5 cycles late
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = (lane == 2) ? LATEST_JOIN : 0;
    end
    case_begin("join");
    case_end(1'b1, 1'b0);
    expect_counters(12, '{0, 0, 1, 0}, "alignment misses with lane 2 absent at the start");
    expect_counters(8, '{0, 0, 0, 0}, "misalign with lane 2 absent at the start");

    // 5 cycles late: still in the common start
    order.shuffle();
    base = $urandom_range(2, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = (lane == order[0]) ? base + LATEST_JOIN : base;
    end
    play_case("preset");
    expect_counters(12, '{0, 0, 0, 0}, "alignment misses at 5 cycles of skew");
    expect_counters(8, '{0, 0, 0, 0}, "misalign at 5 cycles of skew");

    // 9 cycles late: left out of the common start, joins the next group with a fill of 2
    base = $urandom_range(2, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = (lane == 3) ? base + 9 : base;
    end
    play_case("late");
    expect_counters(12, '{0, 0, 0, 1}, "alignment misses with lane 3 late by 9 cycles");
    expect_counters(8, '{0, 0, 0, 0}, "misalign with lane 3 late by 9 cycles");

    // 10 cycles late: the lane holds with a fill of 1 when each go arrives, so it never joins
    align_after_enable(1 << 3, NEVER_JOIN, 6);
  endtask

  // lane 2 enabled in mid-traffic, 4 cycles ahead of lanes that set the read time
  task automatic test_join();
    longint enable_slot;
    int order [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = (lane == 2) ? 0 : 4;
      wander[lane] = 300;
    end
    case_prepare("join", 1'b1, 32'hFFFF_FFFB);
    case_start();
    enable_slot = run_start[2] - $urandom_range(150, 40);
    wait_slot(enable_slot);
    apb_write_register(CONTROL_ADDRESS, case_control);
    note($sformatf("lane 2 enabled at slot %0d", current_slot()));
    case_end(1'b1);
    expect_counters(12, '{0, 0, 0, 0}, "alignment misses with lane 2 enabled late");
    expect_counters(8, '{0, 0, 0, 0}, "misalign with lane 2 enabled late");

    // the other way round: lane 2 is the latest
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = (lane == 2) ? 4 : 0;
    end
    case_prepare("join", 1'b1, 32'hFFFF_FFFB);
    case_start();
    enable_slot = run_start[2] - $urandom_range(150, 40);
    wait_slot(enable_slot);
    apb_write_register(CONTROL_ADDRESS, case_control);
    case_end(1'b1, 1'b0);
    expect_counters(8, '{0, 0, 0, 0}, "misalign with lane 2 enabled late and latest");

    // every lane once 5 cycles behind, and pairs of lanes 6, 7 and 8 behind, each time just enabled
    order = '{0, 1, 2, 3};
    order.shuffle();
    align_after_enable((1 << order[0]) | (1 << order[1]), LATEST_JOIN);
    align_after_enable((1 << order[2]) | (1 << order[3]), LATEST_JOIN);
    align_after_enable((1 << order[1]) | (1 << order[2]), LATEST_JOIN + 1);
    align_after_enable((1 << order[0]) | (1 << order[3]), LATEST_SEEN);
    align_after_enable((1 << order[0]) | (1 << order[2]), LATEST_SEEN + 1);
  endtask

  // lanes enabled over APB seek from an empty FIFO, so without wander the alignment limits hold to the
  // cycle: a start up to 5 cycles after the first lane's joins the common start, one 6 to 9 cycles after it
  // joins the next group, with an alignment miss from 8 cycles on, and one 10 cycles after it never joins.
  // Wander is stopped before the lanes are disabled, since a crossing that gains a cycle while a lane seeks
  // leaves a word in its FIFO.
  task automatic align_after_enable(int late_lanes, int lateness, int groups = 2);
    int misses [LANES];
    int skipped [LANES];
    int joined [LANES];
    bit late;
    longint common;
    for (int lane = 0; lane < LANES; lane++) begin
      late = late_lanes[lane];
      skew[lane] = late ? lateness : 0;
      wander[lane] = 0;
      misses[lane] = (late && lateness > LATEST_SEEN) ? 1 : 0;
      skipped[lane] = (late && lateness > LATEST_JOIN) ? 1 : 0;
      joined[lane] = (late && lateness >= NEVER_JOIN) ? 0 : groups - skipped[lane];
    end
    quiesce();
    apb_write_register(CLEAR_ADDRESS, 32'hF);
    apb_write_register(CONTROL_ADDRESS, CONTROL_RESET);
    wait_core(40);
    restart_period = GROUP;
    restart_groups = groups;
    clear_bursts();
    burst_check = 1'b1;
    check_idle(CHECK_ANY);
    stim_start = core_cycle + 8;
    all_lanes(DRIVE_RESTART);
    wait_slot(groups * GROUP + lateness + DRAIN_CYCLES);
    burst_check = 1'b0;
    note($sformatf("lanes %b enabled and %0d cycles late: outputs from cycles %0d %0d %0d %0d, groups %0d %0d %0d %0d",
                   4'(late_lanes), lateness, burst_first[0], burst_first[1], burst_first[2], burst_first[3],
                   burst_count[0], burst_count[1], burst_count[2], burst_count[3]));
    common = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!late_lanes[lane]) begin
        common = burst_first[lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (burst_count[lane] != joined[lane]) begin
        fail($sformatf("lane %0d, %0d cycles late after its enable, gave %0d groups, not %0d", lane,
                       late_lanes[lane] ? lateness : 0, burst_count[lane], joined[lane]));
      end
      if (joined[lane] > 0 && (common < 0 || burst_first[lane] != common + GROUP * skipped[lane])) begin
        fail($sformatf("lane %0d, %0d cycles late after its enable, began its output at cycle %0d, not %0d", lane,
                       late_lanes[lane] ? lateness : 0, burst_first[lane], common + GROUP * skipped[lane]));
      end
    end
    expect_counters(12, misses, $sformatf("alignment misses %0d cycles late after the enable", lateness));
    expect_counters(8, '{0, 0, 0, 0}, $sformatf("misalign %0d cycles late after the enable", lateness));
  endtask

  // every lane restarts its groups off the running grid, once with a lone start and then in every group
  task automatic test_realign();
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = $urandom_range(4, 0);
      wander[lane] = 300;
    end
    case_begin("preset");
    case_end(1'b1, 1'b0);
    expect_register(STATUS_ADDRESS, 32'hF, "status after the first case");
    case_prepare("saturate", 1'b0);
    lone_start();
    case_start(grid_start(20));
    case_end(1'b1);
    expect_counters(8, '{1, 1, 1, 1}, "misalign after the restart off the grid");
    expect_counters(12, '{0, 0, 0, 0}, "alignment misses after the restart off the grid");

    // a restart in every group. The period is prime to the 66 entries of the group buffer, so some
    // restart puts its start word in each entry, and the 19 words after each group outlast the FIFO fill.
    // Wander is off, since a crossing that gains or loses a cycle moves the restarts off that pattern.
    for (int lane = 0; lane < LANES; lane++) begin
      wander[lane] = 0;
    end
    quiesce();
    apb_write_register(CLEAR_ADDRESS, 32'hF);
    apb_write_register(CONTROL_ADDRESS, CONTROL_RESET);
    restart_period = GROUP + 19;
    restart_groups = 66;
    clear_bursts();
    burst_check = 1'b1;
    check_idle(CHECK_ANY);
    stim_start = core_cycle + 8;
    all_lanes(DRIVE_RESTART);
    wait_slot(longint'(restart_groups) * restart_period + longest_skew() + DRAIN_CYCLES);
    burst_check = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      int entries;
      if (burst_count[lane] != restart_groups) begin
        fail($sformatf("lane %0d gave %0d bursts of valid outputs for %0d groups", lane, burst_count[lane],
                       restart_groups));
      end
      entries = 0;
      foreach (burst_entry[lane][entry]) begin
        entries += burst_entry[lane][entry];
      end
      note($sformatf("lane %0d: group starts in %0d of %0d buffer entries", lane, entries, BUFFER_ENTRIES));
      if (entries != BUFFER_ENTRIES) begin
        fail($sformatf("lane %0d: group starts in only %0d of %0d buffer entries", lane, entries, BUFFER_ENTRIES));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(counter_address(lane, 8), 32'(restart_groups - 1),
                      $sformatf("misalign of lane %0d after a restart in every group", lane));
    end
    expect_counters(12, '{0, 0, 0, 0}, "alignment misses after a restart in every group");
    expect_register(STATUS_ADDRESS, 32'hF, "status after a restart in every group");
    stray_starts();
  endtask

  // a whole group, then invalid words and a stray start at each group cycle from 1 to 24, and one more group on
  // the stray start's grid. The lanes leave RUN together at each stray start, drop it and align again on the
  // next start, so ALIGN_MISS counts none; it is read after each one, while the decode of the group before may
  // still be counting. The group after the stray start is followed by a valid word without a start, which
  // puts the lanes out of step again, so MISALIGN counts two a round.
  task automatic stray_starts();
    int cycles [$];
    int misaligned [LANES];
    longint origin;
    longint stray [$];
    for (int cycle = 1; cycle <= 24; cycle++) begin
      cycles.push_back(cycle);
    end
    pattern_clear();
    origin = 0;
    foreach (cycles[i]) begin
      stray.push_back(origin + GROUP + cycles[i]);
      for (int lane = 0; lane < LANES; lane++) begin
        pattern_words(lane, int'(origin), int'(origin) + GROUP, 1'b1);
        pattern_words(lane, int'(stray[i]), int'(stray[i]) + 2 * GROUP + 1, 1'b0);
        pattern_start[lane][stray[i]] = 1'b1;
        pattern_start[lane][stray[i] + GROUP] = 1'b1;
      end
      origin = stray[i] + 5 * GROUP;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      pattern_words(lane, int'(origin), int'(origin) + GROUP, 1'b1);
    end

    quiesce();
    apb_write_register(CLEAR_ADDRESS, 32'hF);
    apb_write_register(CONTROL_ADDRESS, CONTROL_RESET);
    wait_core(40);
    clear_bursts();
    burst_check = 1'b1;
    check_idle(CHECK_ANY);
    stim_start = core_cycle + 8;
    all_lanes(DRIVE_PATTERN);
    foreach (stray[i]) begin
      wait_slot(stray[i] + longest_skew() + 20);
      expect_counters(12, '{0, 0, 0, 0}, $sformatf("alignment misses after a stray start at group cycle %0d",
                                                   cycles[i]));
    end
    wait_slot(pattern_slots + longest_skew() + DRAIN_CYCLES);
    burst_check = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (burst_count[lane] != 2 * cycles.size() + 1) begin
        fail($sformatf("lane %0d gave %0d bursts of valid outputs for %0d groups around stray starts", lane,
                       burst_count[lane], 2 * cycles.size() + 1));
      end
      misaligned[lane] = 2 * cycles.size();
    end
    expect_counters(8, misaligned, "misalign after a stray start at each group cycle");
    expect_counters(12, '{0, 0, 0, 0}, "alignment misses after a stray start at each group cycle");
    expect_register(STATUS_ADDRESS, 32'hF, "status after a stray start at each group cycle");
  endtask

  // every lane invalid for over 300 cycles, then back on the old grid in the middle of a group, and after
  // a second gap on a new grid
  task automatic test_idle_gap();
    int idle_before [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = $urandom_range(4, 0);
      wander[lane] = 300;
    end
    case_begin("gap_phase");
`ifdef XTC_ROOT_GATES
    // the lanes must have gone idle inside the gap, so that they wake on their first words after it
    wait_slot(350);
    for (int lane = 0; lane < LANES; lane++) begin
      idle_before[lane] = root_idle_cycles(lane);
    end
    wait_slot(730);
    for (int lane = 0; lane < LANES; lane++) begin
      if (root_idle_cycles(lane) == idle_before[lane]) begin
        fail($sformatf("lane %0d was never idle in the gap of gap_phase", lane));
      end
    end
`endif
    case_end(1'b1);
    expect_counters(8, '{0, 0, 0, 0}, "misalign after a gap on the old grid");
    case_prepare("gap_regroup", 1'b0);
    lone_start();
    case_start(grid_start(37));
    case_end(1'b1);
    expect_counters(8, '{1, 1, 1, 1}, "misalign after a gap and a new grid");
    expect_counters(12, '{0, 0, 0, 0}, "alignment misses after a gap and a new grid");
    expect_register(STATUS_ADDRESS, 32'hF, "status after a gap and a new grid");

    // lone valid words in a gap, each pair of lanes in turn; the first of each lane reaches the delay line
    // after its SRAM is zeroed, and the final taps show whether its delayed samples came back
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = $urandom_range(4, 0);
    end
    play_case("lone_words");
  endtask

  // taps for lane 1 hold still while it is invalid, and stay near zero with no coupling
  task automatic test_lane1_idle();
    int idle_first;
    int idle_last;
    int frozen_first;
    int frozen_last;
    int length;
    int lanes [3];
    int indexes [$];
    int owners [$];
    int values [$];
    logic [31:0] data;
    int compared;
    int worst;
    int idle_before;

    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = $urandom_range(4, 0);
    end
    case_begin("lane1_idle");
`ifdef XTC_ROOT_GATES
    idle_before = root_idle_cycles(1);
`endif

    // longest run of invalid lane 1 words inside traffic
    idle_first = 0;
    idle_last = 0;
    length = 0;
    for (int slot = run_start[1]; slot < slots; slot++) begin
      if (!stimulus[4 * slot + 1][28]) begin
        length++;
        if (length > idle_last - idle_first) begin
          idle_last = slot + 1;
          idle_first = slot + 1 - length;
        end
      end else begin
        length = 0;
      end
    end
    note($sformatf("lane 1 invalid from slot %0d to %0d", idle_first, idle_last));
    if (idle_last - idle_first < 129) begin
      fail("lane1_idle has no gap of over 128 invalid words on lane 1");
    end

    // read after the last valid lane 1 word has passed the LMS, and again before the next one reaches it
    lanes = '{0, 2, 3};
    frozen_first = idle_first + 95;
    frozen_last = idle_last + 80;
    wait_slot(frozen_first);
    foreach (lanes[i]) begin
      for (int tap = 0; tap < taps; tap++) begin
        owners.push_back(lanes[i]);
        indexes.push_back(aggressor_position(lanes[i], 1) * taps + tap);
        apb_read_register(tap_address(owners[$], indexes[$]), data);
        values.push_back(tap_value(data));
      end
    end
    compared = 0;
    foreach (owners[i]) begin
      apb_read_register(tap_address(owners[i], indexes[i]), data);
      if (current_slot() < frozen_last) begin
        compared++;
        if (tap_value(data) != values[i]) begin
          fail($sformatf("lane %0d tap %0d for idle lane 1 moved from %0d to %0d", owners[i], indexes[i], values[i],
                         tap_value(data)));
        end
      end
    end
    note($sformatf("%0d of %0d taps for lane 1 read twice while it was invalid, up to slot %0d", compared,
                   owners.size(), current_slot()));
    if (compared != owners.size()) begin
      fail($sformatf("only %0d of %0d taps for lane 1 read twice inside the gap", compared, owners.size()));
    end
    case_end(1'b1);
`ifdef XTC_ROOT_GATES
    if (root_idle_cycles(1) - idle_before < 1000) begin
      fail($sformatf("lane 1 was idle in only %0d cycles of the case", root_idle_cycles(1) - idle_before));
    end
`endif

    // no coupling
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = $urandom_range(4, 0);
    end
    case_begin("nocoupling");
    worst = 0;
    wait_slot(run_start[0] + 4 * GROUP);
    while (current_slot() < slots - 100) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < 3 * taps; index++) begin
          apb_read_register(tap_address(lane, index), data);
          worst = (tap_value(data) > worst) ? tap_value(data) : (-tap_value(data) > worst) ? -tap_value(data) : worst;
        end
      end
    end
    note($sformatf("largest tap with no coupling: %0d", worst));
    if (worst > 16) begin
      fail($sformatf("a tap reached %0d with no coupling", worst));
    end
    case_end(1'b1);
  endtask

  // register file
  task automatic check_reset_values(string what, bit check_taps = 1'b1);
    expect_register(CONTROL_ADDRESS, CONTROL_RESET, what);
    expect_register(STATUS_ADDRESS, 32'h0, what);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 16; offset += 4) begin
        expect_register(counter_address(lane, offset), 32'h0, what);
      end
      for (int index = 0; index < 3 * taps && check_taps; index++) begin
        expect_register(tap_address(lane, index), 32'h0, what);
      end
    end
  endtask

  function automatic int pattern_tap(int lane, int index);
    int value;
    value = (lane * 3 * taps + index) * 113 - 1900;
    if (lane == 1 && index == 0) begin
      value = 2047;
    end
    if (lane == 2 && index == 1) begin
      value = -2048;
    end
    return value;
  endfunction

  task automatic write_tap_pattern();
    logic [31:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 3 * taps; index++) begin
        word = tap_word(pattern_tap(lane, index));
        word[31:12] = 20'hA5C3E ^ 20'(lane * 16 + index);
        apb_write_register(tap_address(lane, index), word);
      end
    end
  endtask

  task automatic check_tap_pattern(string what);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 3 * taps; index++) begin
        expect_register(tap_address(lane, index), tap_word(pattern_tap(lane, index)), what);
      end
    end
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [$];
    logic [11:0] misaligned [$];
    expect_register(CONTROL_ADDRESS, CONTROL_RESET, "control reset value");
    expect_register(STATUS_ADDRESS, 32'h0, "status with idle lanes");
    expect_register(CLEAR_ADDRESS, 32'h0, "CLEAR reads zero");

    // taps, sign extension and upper bits
    write_tap_pattern();

    // read-only registers
    expect_slverr(1'b1, ID_ADDRESS, 32'h0);
    expect_slverr(1'b1, STATUS_ADDRESS, 32'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 16; offset += 4) begin
        expect_slverr(1'b1, counter_address(lane, offset), 32'h1234);
      end
    end

    // unmapped and misaligned
    unmapped = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h060, 12'h064, 12'h0FC, 12'h200, 12'h204, 12'h304,
                 12'h404, 12'h800, 12'h804, 12'hFFC};
    for (int lane = 0; lane < LANES; lane++) begin
      unmapped.push_back(tap_address(lane, 3 * taps));
      unmapped.push_back(tap_address(lane, 15));
    end
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h00D, 12'h021, 12'h101, 12'h102,
                   12'h143, 12'h1C2};
    foreach (unmapped[i]) begin
      expect_slverr(1'b0, unmapped[i], 32'h0);
      expect_slverr(1'b1, unmapped[i], 32'h0000_0555);
    end
    foreach (misaligned[i]) begin
      expect_slverr(1'b0, misaligned[i], 32'h0);
      expect_slverr(1'b1, misaligned[i], 32'h0000_0F10);
    end

    // nothing but the tap writes took effect
    expect_register(ID_ADDRESS, 32'h5854_4300 + 32'(taps), "ID after writes");
    expect_register(STATUS_ADDRESS, 32'h0, "status after writes");
    expect_register(CONTROL_ADDRESS, CONTROL_RESET, "control after refused writes");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 16; offset += 4) begin
        expect_register(counter_address(lane, offset), 32'h0, "counter after refused writes");
      end
    end
    check_tap_pattern("tap pattern after refused writes");

    // control fields
    apb_write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
    expect_register(CONTROL_ADDRESS, CONTROL_MASK, "control with all bits written");
    apb_write_register(CONTROL_ADDRESS, 32'h0000_0A05);
    expect_register(CONTROL_ADDRESS, 32'h0000_0A05, "control");
    apb_write_register(CONTROL_ADDRESS, 32'hFFFF_F0E0);
    expect_register(CONTROL_ADDRESS, 32'h0, "control with no field bit written");
    apb_write_register(CONTROL_ADDRESS, CONTROL_RESET);
  endtask

  // a running lane: counters, settings and a tap written while the LMS moves it
  task automatic test_collisions();
    logic [31:0] data;
    logic [31:0] control;
    int counts [LANES];
    int start_value;
    int written;
    int first_read;
    int second_read;
    int step;
    longint write_cycle;
    longint read_cycle;
    int bound;

    // counters read while they count, and a setting rewritten unchanged
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = $urandom_range(4, 0);
      counts[lane] = 0;
    end
    case_begin("saturate");
    wait_slot(run_start[0] + GROUP);
    while (current_slot() < slots - GROUP) begin
      for (int lane = 0; lane < LANES; lane++) begin
        apb_read_register(counter_address(lane, 0), data);
        if (int'(data) < counts[lane]) begin
          fail($sformatf("lane %0d corrected count fell from %0d to %0d", lane, counts[lane], data));
        end
        counts[lane] = int'(data);
      end
      apb_write_register(CONTROL_ADDRESS, case_control);
    end
    case_end(1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      if (counts[lane] == 0 || counts[lane] > int'(final_count(lane, 0))) begin
        fail($sformatf("lane %0d corrected count read %0d in traffic, final %0d", lane, counts[lane],
                       final_count(lane, 0)));
      end
    end

    // clear one lane only
    apb_write_register(CLEAR_ADDRESS, 32'h4);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(counter_address(lane, 0), (lane == 2) ? 32'h0 : final_count(lane, 0), "corrected after CLEAR of lane 2");
      expect_register(counter_address(lane, 4), (lane == 2) ? 32'h0 : final_count(lane, 4),
                      "uncorrectable after CLEAR of lane 2");
    end

    // a tap written while the LMS updates it
    case_begin("workload");
    step = int'(case_control[11:8]);
    wait_slot(run_start[0] + 5 * GROUP);
    check_mode = CHECK_VALID;
    apb_read_register(tap_address(0, 0), data);
    start_value = tap_value(data);
    written = (start_value > 0) ? start_value - 1200 : start_value + 1200;
    apb_write_register(tap_address(0, 0), tap_word(written));
    write_cycle = core_cycle;
    apb_read_register(tap_address(0, 0), data);
    read_cycle = core_cycle;
    first_read = tap_value(data);
    bound = int'(read_cycle - write_cycle + 40) * ((256 >> step) + 1);
    if (first_read - written > bound || written - first_read > bound) begin
      fail($sformatf("tap written %0d reads %0d %0d cycles later", written, first_read, read_cycle - write_cycle));
    end
    wait_core(300);
    apb_read_register(tap_address(0, 0), data);
    second_read = tap_value(data);
    note($sformatf("tap 0 of lane 0: %0d, written %0d, then %0d and %0d", start_value, written, first_read, second_read));
    if ((written < start_value) ? !(second_read > first_read && second_read <= start_value + 64)
                                : !(second_read < first_read && second_read >= start_value - 64)) begin
      fail($sformatf("tap written %0d did not adapt from there toward %0d: reads %0d", written, start_value, second_read));
    end

    // the LMS held still by its enable and by the step
    control = case_control;
    control[4] = 1'b0;
    apb_write_register(CONTROL_ADDRESS, control);
    wait_core(80);
    apb_read_register(tap_address(0, 0), data);
    first_read = tap_value(data);
    wait_core(200);
    expect_register(tap_address(0, 0), tap_word(first_read), "tap with the LMS disabled");
    control = case_control;
    control[11:8] = 4'd15;
    apb_write_register(CONTROL_ADDRESS, control);
    wait_core(80);
    apb_read_register(tap_address(0, 0), data);
    first_read = tap_value(data);
    wait_core(200);
    expect_register(tap_address(0, 0), tap_word(first_read), "tap at step 15");
    apb_write_register(CONTROL_ADDRESS, case_control);
    wait_core(200);
    expect_register(STATUS_ADDRESS, 32'hF, "status after settings written in traffic");
    case_abort();
  endtask

  // register model of the protocol runs. CONTROL and the taps are known once written or read, and the
  // counters once cleared. In traffic the counters of running lanes only grow, and STATUS is known once
  // the lanes run.
  typedef enum int {ACCESS_CROSSING, ACCESS_LOCAL, ACCESS_REFUSED} access_t;

  localparam int CROSSING_CYCLES = 6;
  localparam int LOCAL_CYCLES = 2;

  logic [31:0] control_shadow;
  bit          control_known = 1'b0;
  bit          model_traffic = 1'b0;
  logic [31:0] model_status;
  bit          status_known = 1'b0;
  int          counter_floor [LANES][4];
  bit          counter_grows [LANES][4];

  function automatic access_t access_kind(bit write, logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (address[1:0] != 2'b00) begin
      return ACCESS_REFUSED;
    end
    if (word == 0) begin
      return write ? ACCESS_REFUSED : ACCESS_LOCAL;
    end
    if (word == 1) begin
      return ACCESS_CROSSING;
    end
    if (word == 2) begin
      return write ? ACCESS_REFUSED : ACCESS_CROSSING;
    end
    if (word == 3) begin
      return write ? ACCESS_CROSSING : ACCESS_LOCAL;
    end
    if (word >= 8 && word < 24) begin
      return write ? ACCESS_REFUSED : ACCESS_CROSSING;
    end
    if (address[11:8] == 4'h1 && int'(address[5:2]) < 3 * taps) begin
      return ACCESS_CROSSING;
    end
    return ACCESS_REFUSED;
  endfunction

  function automatic void clear_counter_model(logic [3:0] lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 4 && lanes[lane]; offset++) begin
        counter_floor[lane][offset] = 0;
      end
    end
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    if (address == CONTROL_ADDRESS) begin
      control_shadow = data & CONTROL_MASK;
      control_known = 1'b1;
    end else if (address == CLEAR_ADDRESS) begin
      clear_counter_model(data[3:0]);
    end else begin
      learn_tap(address, data);
    end
  endfunction

  function automatic void model_read(logic [11:0] address, logic [31:0] data);
    int word;
    int lane;
    int offset;
    word = int'(address[11:2]);
    if (address == ID_ADDRESS) begin
      if (data !== 32'h5854_4300 + 32'(taps)) begin
        fail($sformatf("ID reads %08h", data));
      end
    end else if (address == CONTROL_ADDRESS) begin
      if (control_known && data !== control_shadow) begin
        fail($sformatf("CONTROL reads %08h, last written %08h", data, control_shadow));
      end
      control_shadow = data;
      control_known = 1'b1;
    end else if (address == STATUS_ADDRESS) begin
      if (status_known && data !== model_status) begin
        fail($sformatf("STATUS reads %08h, expected %08h", data, model_status));
      end
    end else if (address == CLEAR_ADDRESS) begin
      if (data !== 32'h0) begin
        fail($sformatf("CLEAR reads %08h", data));
      end
    end else if (word >= 8 && word < 24) begin
      lane = (word - 8) / 4;
      offset = word % 4;
      if (counter_grows[lane][offset] ? (data < 32'(counter_floor[lane][offset]) || data > 32'hFFFF)
                                      : data !== 32'(counter_floor[lane][offset])) begin
        fail($sformatf("counter %03h reads %08h, expected %s%0d", address, data,
                       counter_grows[lane][offset] ? "at least " : "", counter_floor[lane][offset]));
      end
      counter_floor[lane][offset] = counter_grows[lane][offset] ? int'(data) : counter_floor[lane][offset];
    end else begin
      lane = int'(address[7:6]);
      offset = int'(address[5:2]);
      if (tap_known[lane][offset] && data !== tap_word(tap_shadow[lane][offset])) begin
        fail($sformatf("tap %03h reads %08h, last written %08h", address, data, tap_word(tap_shadow[lane][offset])));
      end
      learn_tap(address, data);
    end
  endfunction

  // one transfer, its response and its length against the register map
  task automatic protocol_access(bit write, logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int cycles;
    int length;
    access_t kind;
    kind = access_kind(write, address);
    status_known = !model_traffic || current_slot() >= run_start[0] + GROUP;
    apb_transfer(write, address, data, read_data, error, aborted, cycles);
    length = apb_last_length;
    if (aborted) begin
      fail($sformatf("%s of %03h did not end", write ? "write" : "read", address));
      return;
    end
    if (error != (kind == ACCESS_REFUSED)) begin
      fail($sformatf("%s of %03h: apb_slverr %0d", write ? "write" : "read", address, error));
      return;
    end
    if (length != ((kind == ACCESS_CROSSING) ? CROSSING_CYCLES : LOCAL_CYCLES)) begin
      fail($sformatf("%s of %03h took %0d pclk cycles from its setup phase to completion", write ? "write" : "read",
                     address, length));
    end
    if (error) begin
      return;
    end
    if (write) begin
      model_write(address, data);
    end else begin
      model_read(address, read_data);
    end
  endtask

  function automatic logic [11:0] unmapped_address();
    logic [11:0] choices [$];
    choices = '{12'h010, 12'h01C, 12'h060, 12'h0FC, 12'h200, 12'h804, 12'hFFC};
    choices.push_back(tap_address($urandom_range(LANES - 1, 0), 3 * taps));
    choices.push_back(tap_address($urandom_range(LANES - 1, 0), 15));
    return choices[$urandom_range(choices.size() - 1, 0)];
  endfunction

  function automatic logic [11:0] misaligned_address();
    logic [11:0] choices [$];
    choices = '{ID_ADDRESS, CONTROL_ADDRESS, STATUS_ADDRESS, CLEAR_ADDRESS};
    choices.push_back(counter_address($urandom_range(LANES - 1, 0), 0));
    choices.push_back(tap_address($urandom_range(LANES - 1, 0), 0));
    return choices[$urandom_range(choices.size() - 1, 0)] | 12'($urandom_range(3, 1));
  endfunction

  // random transfers over the register map; the tap writes go to tap_pool. The next gap is drawn first,
  // so that apb_sel stays high only when a transfer follows at once.
  task automatic protocol_accesses(int count, logic [11:0] tap_pool [$], longint until_slot = -1);
    int gap;
    int next_gap;
    int pick;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    next_gap = 1;
    for (int i = 0; ; i++) begin
      if (next_gap != 0 && (i >= count || (until_slot >= 0 && current_slot() >= until_slot))) begin
        break;
      end
      gap = next_gap;
      pick = $urandom_range(99, 0);
      next_gap = (pick < 45) ? 0 : (pick < 75) ? 1 : $urandom_range(4, 2);

      write = 1'b0;
      data = $urandom;
      pick = $urandom_range(99, 0);
      if (pick < 22) begin
        address = CONTROL_ADDRESS;
        write = 1'b1;
        data = model_traffic ? (case_control | (data & ~CONTROL_MASK)) : data;
      end else if (pick < 34) begin
        address = CONTROL_ADDRESS;
      end else if (pick < 68) begin
        address = tap_pool[$urandom_range(tap_pool.size() - 1, 0)];
        write = (pick < 54);
      end else if (pick < 75) begin
        address = ID_ADDRESS;
        write = (pick >= 73);
      end else if (pick < 81) begin
        address = STATUS_ADDRESS;
        write = (pick >= 79);
      end else if (pick < 87) begin
        address = CLEAR_ADDRESS;
        write = (pick >= 84);
        data = model_traffic ? {data[31:4], 4'h8} : data;
      end else if (pick < 93) begin
        address = counter_address($urandom_range(LANES - 1, 0), 4 * $urandom_range(3, 0));
        write = (pick >= 91);
      end else begin
        address = (pick < 96) ? unmapped_address() : misaligned_address();
        write = $urandom_range(1, 0);
      end

      if (gap > 0) begin
        apb_idle(gap);
      end
      apb_keep_select = (next_gap == 0);
      protocol_access(write, address, data);
      apb_keep_select = 1'b0;
    end
  endtask

  // transfers back to back with apb_sel held high, after one idle cycle or more, and with apb_sel dropped
  // after an access, each checked against the register model; idle lanes first, then in traffic
  task automatic test_apb_protocol();
    logic [11:0] tap_pool [$];
    int seen [4];
    int counts [4];
    string kinds [4];

    quiesce();
    apb_write_register(CLEAR_ADDRESS, 32'hF);
    model_traffic = 1'b0;
    model_status = 32'h0;
    control_known = 1'b0;
    forget_taps();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 4; offset++) begin
        counter_floor[lane][offset] = 0;
        counter_grows[lane][offset] = 1'b0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      tap_pool.push_back(tap_address($urandom_range(LANES - 1, 0), $urandom_range(3 * taps - 1, 0)));
    end
    seen = '{apb_back_to_back, apb_one_idle, apb_dropped, apb_waited};
    protocol_accesses(64, tap_pool);
    apb_idle(1);
    protocol_access(1'b0, CONTROL_ADDRESS, 32'h0);
    foreach (tap_pool[i]) begin
      protocol_access(1'b0, tap_pool[i], 32'h0);
    end
    counts = '{apb_back_to_back - seen[0], apb_one_idle - seen[1], apb_dropped - seen[2], apb_waited - seen[3]};
    kinds = '{"back to back", "after one idle cycle", "followed by an idle cycle", "with wait states"};
    note($sformatf("protocol run: %0d transfers back to back, %0d after one idle cycle, %0d followed by one",
                   counts[0], counts[1], counts[2]));
    note($sformatf("protocol run: %0d transfers with wait states", counts[3]));
    foreach (counts[i]) begin
      if (counts[i] < 4) begin
        fail($sformatf("only %0d transfers %s in the protocol run", counts[i], kinds[i]));
      end
    end

    // lane 3 is disabled, so its taps are free while the other lanes' outputs are compared
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = $urandom_range(4, 0);
    end
    case_prepare("disabled", 1'b1);
    model_traffic = 1'b1;
    control_shadow = case_control;
    control_known = 1'b1;
    model_status = 32'h7;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 4; offset++) begin
        counter_floor[lane][offset] = 0;
        counter_grows[lane][offset] = run_start[lane] >= 0 && offset < 2;
      end
    end
    tap_pool.delete();
    for (int index = 0; index < 3 * taps; index++) begin
      tap_pool.push_back(tap_address(3, index));
    end
    case_start();
    protocol_accesses(1000, tap_pool, slots - 100);
    for (int index = 0; index < 3 * taps; index++) begin
      if (!tap_known[3][index] || tap_shadow[3][index] != tap_value(initial_tap(3, index))) begin
        apb_write_register(tap_address(3, index), initial_tap(3, index));
      end
    end
    model_traffic = 1'b0;
    case_end(1'b1);
  endtask

  task automatic test_apb();
    test_registers();
    test_collisions();
    test_apb_protocol();
  endtask

  // presetn in each pclk cycle of a transfer
  task automatic interrupt_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input int cycle, output bit completed);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int cycles;
    fork
      begin
        apb_transfer(write, address, data, read_data, error, aborted, cycles);
        if (!aborted && error) begin
          fail($sformatf("transfer to %03h ended with apb_slverr", address));
        end
      end
      begin
        wait_setup($time);
        #(apb_setup_time + cycle * PCLK_PERIOD + 2500 - $time);
        pulse_apb_reset(APB_RESET_PS);
      end
    join
    completed = !aborted;
  endtask

  task automatic test_apb_reset_cycles();
    logic [31:0] read_data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] later_value;
    bit error;
    bit aborted;
    bit completed;
    int length;

    // length of an undisturbed write
    apb_transfer(1'b1, CONTROL_ADDRESS, CONTROL_RESET, read_data, error, aborted, length);
    note($sformatf("a control write takes %0d pclk cycles after its setup cycle", length));
    apb_write_register(tap_address(2, 1), tap_word(-1365));
    old_value = CONTROL_RESET;
    for (int cycle = 0; cycle <= length + 1; cycle++) begin
      new_value = old_value;
      new_value[11:8] = 4'(cycle + 1);
      interrupt_transfer(1'b1, CONTROL_ADDRESS, new_value, cycle, completed);

      // access in the first cycle after presetn
      apb_transfer(1'b0, CONTROL_ADDRESS, 32'h0, read_data, error, aborted, length);
      if (error || aborted) begin
        fail($sformatf("presetn in cycle %0d: first read ended with slverr %0d aborted %0d", cycle, error, aborted));
      end else if (read_data !== old_value && read_data !== new_value) begin
        fail($sformatf("presetn in cycle %0d: control reads %08h, neither %08h nor %08h", cycle, read_data,
                       old_value, new_value));
      end else if (cycle == 0 && read_data !== old_value) begin
        fail("presetn before the setup edge: the write was performed");
      end else if (completed && read_data !== new_value) begin
        fail($sformatf("presetn in cycle %0d: a completed write was lost", cycle));
      end
      note($sformatf("presetn in cycle %0d of a write: %s", cycle, (read_data === new_value) ? "performed" : "dropped"));

      // a replay would overwrite this value
      later_value = new_value;
      later_value[11:8] = 4'(cycle + 9);
      apb_write_register(CONTROL_ADDRESS, later_value);
      wait_pclk(20);
      expect_register(CONTROL_ADDRESS, later_value, $sformatf("control after presetn in cycle %0d", cycle));
      old_value = later_value;

      // an interrupted read leaves no response behind
      interrupt_transfer(1'b0, tap_address(2, 1), 32'h0, cycle, completed);
      expect_register(CONTROL_ADDRESS, old_value, $sformatf("first read after presetn in cycle %0d of a read", cycle));
    end
    expect_register(tap_address(2, 1), tap_word(-1365), "tap after the presetn sequence");
    apb_write_register(tap_address(2, 1), 32'h0);
    apb_write_register(CONTROL_ADDRESS, CONTROL_RESET);
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit completed;
    test_apb_reset_cycles();

    // presetn alone in mid-traffic, reads and unchanged writes interrupted
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = $urandom_range(4, 0);
    end
    case_begin("saturate");
    wait_slot(run_start[0]);
    for (int cycle = 0; cycle < 4; cycle++) begin
      interrupt_transfer(1'b0, STATUS_ADDRESS, 32'h0, cycle, completed);
      apb_read_register(counter_address(cycle, 0), data);
      interrupt_transfer(1'b1, CONTROL_ADDRESS, case_control, cycle, completed);
      expect_register(CONTROL_ADDRESS, case_control, "control after presetn in mid-traffic");
    end
    case_end(1'b1);
  endtask

  // rst_n at its minimum length, released just before a pclk edge that sees the next access
  task automatic core_reset_at_first_access(bit write, logic [11:0] address, logic [31:0] data,
                                            logic [31:0] reset_value);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int cycles;
    @(posedge pclk);
    #(PCLK_PERIOD - 5500);
    pulse_core_reset(CORE_RESET_PS);
    apb_transfer(write, address, data, read_data, error, aborted, cycles);
    if (aborted) begin
      fail("access in the first cycle after rst_n did not end");
    end else if (error) begin
      note($sformatf("%s in the first cycle after rst_n: apb_slverr", write ? "write" : "read"));
      // accesses are refused for up to 60 ns after rst_n rises
      wait_core(64);
      expect_register(address, reset_value, "register after a refused first access");
    end else if (write) begin
      note("write in the first cycle after rst_n: performed");
      expect_register(address, data, "register after a first access");
    end else if (read_data !== reset_value) begin
      fail($sformatf("first read after rst_n: %08h, expected %08h", read_data, reset_value));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int cycles;

    // rst_n in mid-traffic with an access waiting, traffic continuing
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = $urandom_range(4, 0);
    end
    case_begin("preset");
    wait_slot(slots / 2);
    fork
      begin
        apb_transfer(1'b1, tap_address(1, 0), tap_word(341), read_data, error, aborted, cycles);
        if (aborted || !error) begin
          fail($sformatf("access waiting at rst_n: slverr %0d aborted %0d", error, aborted));
        end
      end
      begin
        wait_setup($time);
        #(apb_setup_time + PCLK_PERIOD + 1000 - $time);
        check_mode = CHECK_OFF;
        pulse_core_reset(CORE_RESET_PS);
        wait_core(4);
        check_idle(CHECK_ZERO);
        wait_core(60);
        check_idle(CHECK_ANY);
        clear_statistics();
      end
    join
    wait_core(5 * GROUP);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_count[lane] == 0) begin
        fail($sformatf("lane %0d gave no output after rst_n", lane));
      end
    end

    // reset values, with an access in the first cycle after rst_n
    quiesce();
    apb_write_register(CONTROL_ADDRESS, 32'h0000_0315);
    apb_write_register(tap_address(3, 2), tap_word(-77));
    core_reset_at_first_access(1'b1, CONTROL_ADDRESS, 32'h0000_0C0F, CONTROL_RESET);
    apb_write_register(CONTROL_ADDRESS, 32'h0000_0315);
    core_reset_at_first_access(1'b0, CONTROL_ADDRESS, 32'h0, CONTROL_RESET);
    wait_core(20);
    check_reset_values("after rst_n");

    // traffic again
    play_case("disabled");

    // the front end in its last cycle in reset and its first out of it
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = 0;
    end
    front_end_after_reset(1'b0);
    front_end_after_reset(1'b1);

    // rst_n in each cycle of a write and of a read that cross
    core_reset_in_transfer(1'b1);
    core_reset_in_transfer(1'b0);
  endtask

  // rst_n released in the middle of a core_clk cycle. Counting the first core_clk edge that sees rst_n high
  // as edge 0, the lanes leave reset at edge 4, and each capture domain takes the word at the second fwd_clk
  // edge after that as its first. A start word there begins the common start, one a cycle earlier is lost.
  task automatic front_end_after_reset(bit first_taken);
    longint release_time;
    longint first_word;
    all_lanes(DRIVE_IDLE);
    check_idle(CHECK_OFF);
    release_time = longint'(core_period) * (core_cycle + 12) + core_period / 2;
    #(release_time - CORE_RESET_PS - $time);
    pulse_core_reset(CORE_RESET_PS);
    first_word = release_time / core_period + 5;
    restart_period = GROUP;
    restart_groups = first_taken ? 2 : 1;
    stim_start = first_taken ? first_word : first_word - 1;
    all_lanes(DRIVE_RESTART);
    clear_bursts();
    clear_statistics();
    burst_check = 1'b1;
    check_idle(first_taken ? CHECK_ANY : CHECK_ZERO);
    wait_slot(2 * GROUP + DRAIN_CYCLES);
    burst_check = 1'b0;
    check_idle(CHECK_ZERO);
    if (!first_taken) begin
      expect_register(STATUS_ADDRESS, 32'h0, "status after a start in the last front-end cycle in reset");
      expect_counters(12, '{0, 0, 0, 0}, "alignment misses after a start in the last front-end cycle in reset");
      return;
    end
    note($sformatf("start in the first front-end cycle after rst_n: first outputs %0d %0d %0d %0d cycles later",
                   burst_first[0] - first_word, burst_first[1] - first_word, burst_first[2] - first_word,
                   burst_first[3] - first_word));
    for (int lane = 0; lane < LANES; lane++) begin
      if (burst_count[lane] != 2 || burst_first[lane] != burst_first[0]) begin
        fail($sformatf("lane %0d: %0d groups from cycle %0d after a start in the first front-end cycle after rst_n",
                       lane, burst_count[lane], burst_first[lane]));
      end
    end
    if (burst_first[0] - first_word >= GROUP + OUTPUT_LATENCY) begin
      fail("the start in the first front-end cycle after rst_n was lost");
    end
    expect_register(STATUS_ADDRESS, 32'hF, "status after a start in the first front-end cycle after rst_n");
    expect_counters(12, '{0, 0, 0, 0}, "alignment misses after a start in the first front-end cycle after rst_n");
    quiesce();
  endtask

  // the access ends. One refused has no effect, a write performed before the reset is undone by it, and
  // one performed after it stays; nothing is performed later.
  task automatic core_reset_in_transfer(bit write);
    logic [31:0] read_data;
    logic [31:0] later_value;
    logic [31:0] value;
    bit error;
    bit aborted;
    int cycles;
    int length;
    string what;
    what = write ? "write" : "read";
    apb_transfer(write, CONTROL_ADDRESS, CONTROL_RESET, read_data, error, aborted, length);
    for (int cycle = 0; cycle <= length + 1; cycle++) begin
      apb_write_register(CONTROL_ADDRESS, 32'h0000_0315);
      fork
        begin
          apb_transfer(write, CONTROL_ADDRESS, 32'h0000_0C0A, read_data, error, aborted, cycles);
        end
        begin
          wait_setup($time);
          #(apb_setup_time + cycle * PCLK_PERIOD + 2500 - $time);
          pulse_core_reset(CORE_RESET_PS);
        end
      join
      wait_pclk(8);
      apb_read_register(CONTROL_ADDRESS, value);
      note($sformatf("rst_n in cycle %0d of a %s: %s, control then %08h", cycle, what, error ? "apb_slverr" : "done",
                     value));
      if (aborted) begin
        fail($sformatf("rst_n in cycle %0d of a %s: the access did not end", cycle, what));
      end else if (!write && !error && read_data !== 32'h0000_0315 && read_data !== CONTROL_RESET) begin
        fail($sformatf("rst_n in cycle %0d of a read: read %08h", cycle, read_data));
      end else if (error && value !== CONTROL_RESET) begin
        fail($sformatf("rst_n in cycle %0d of a %s: apb_slverr, but control reads %08h", cycle, what, value));
      end else if (!error && value !== CONTROL_RESET && !(write && value === 32'h0000_0C0A)) begin
        fail($sformatf("rst_n in cycle %0d of a %s: control reads %08h", cycle, what, value));
      end
      later_value = 32'h0000_0200 | 32'(cycle);
      apb_write_register(CONTROL_ADDRESS, later_value);
      wait_pclk(10);
      expect_register(CONTROL_ADDRESS, later_value, $sformatf("control after a write that followed rst_n in cycle %0d",
                                                              cycle));
    end
    apb_write_register(CONTROL_ADDRESS, CONTROL_RESET);
  endtask

  // both resets from a random state
  task automatic test_reset_both();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int cycles;
    int delay;
    string names [2];
    names = '{"preset", "disabled"};
    for (int round = 0; round < 2; round++) begin
      check_idle(CHECK_ANY);
      all_lanes(DRIVE_RANDOM);
      apb_write_register(CONTROL_ADDRESS, $urandom & CONTROL_MASK);
      for (int i = 0; i < 4; i++) begin
        apb_write_register(tap_address($urandom_range(3, 0), $urandom_range(3 * taps - 1, 0)), $urandom);
      end
      wait_core($urandom_range(600, 100));
      delay = $urandom_range(4 * PCLK_PERIOD, 0);
      fork
        begin
          apb_transfer(1'b1, tap_address(0, 0), $urandom, read_data, error, aborted, cycles);
        end
        begin
          #(delay);
          check_mode = CHECK_OFF;
          all_lanes(DRIVE_IDLE);
          rst_n = 1'b0;
          presetn = 1'b0;
          taps_at_reset();
          #(CORE_RESET_PS);
          rst_n = 1'b1;
          #(APB_RESET_PS - CORE_RESET_PS);
          presetn = 1'b1;
        end
      join
      wait_core(8);
      check_idle(CHECK_ZERO);
      apb_transfer(1'b0, CONTROL_ADDRESS, 32'h0, read_data, error, aborted, cycles);
      if (aborted || (!error && read_data !== CONTROL_RESET)) begin
        fail($sformatf("first read after both resets: %08h, slverr %0d aborted %0d", read_data, error, aborted));
      end
      wait_core(20);
      check_reset_values("after both resets", round == 0);
      for (int lane = 0; lane < LANES; lane++) begin
        skew[lane] = $urandom_range(4, 0);
      end
      case_begin(names[round]);
      case_end(1'b1, round == 1);
    end
  endtask

  // lanes that leave RUN between a go and its running report. Lane 0 leaves RUN on a valid word without a start
  // at the group start after four groups and holds its next start, one group later on the same grid, so the
  // controller gives it a go at group 61. Lanes 1 to 3 run on through invalid words and meet their new starts,
  // one cycle ahead of lane 0's, as stray starts before lane 0's running report is back. Lane 0 must still
  // count as running, so that lanes 1 to 3 join its grid one group later instead of starting a grid of their own.
  task automatic join_race_restart();
    int restart;
    int first;
    int expected [LANES];
    fresh_lanes();

    // four groups, then a group of valid words without a start on lane 0, half a group and invalid words on
    // lanes 1 to 3, then new groups
    restart = 4 * GROUP;
    pattern_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      first = restart + GROUP - ((lane == 0) ? 0 : 1);
      pattern_words(lane, 0, (lane == 0) ? restart : restart + GROUP / 2, 1'b1);
      if (lane == 0) begin
        pattern_words(lane, restart, first, 1'b0);
      end
      pattern_words(lane, first, first + 6 * GROUP, 1'b1);
    end
    grid_check = 1'b1;
    play_pattern();
    grid_check = 1'b0;
    note($sformatf("restart against a join: %0d %0d %0d %0d groups, the last from cycles %0d %0d %0d %0d",
                   burst_count[0], burst_count[1], burst_count[2], burst_count[3], burst_first_last(0),
                   burst_first_last(1), burst_first_last(2), burst_first_last(3)));

    // lane 0 runs every group after its own restart, lanes 1 to 3 drop their first new group
    expected = '{10, 10, 10, 10};
    for (int lane = 0; lane < LANES; lane++) begin
      if (burst_count[lane] != expected[lane]) begin
        fail($sformatf("lane %0d gave %0d groups around a restart that met a join, not %0d", lane, burst_count[lane],
                       expected[lane]));
      end
      if (burst_first_last(lane) != burst_first_last(0)) begin
        fail($sformatf("lane %0d ended its last group at cycle %0d, lane 0 at %0d", lane, burst_first_last(lane),
                       burst_first_last(0)));
      end
    end
    expect_realigned('{1, 1, 1, 1}, "a restart that met a join");
  endtask

  // lanes 0 and 1 enabled. Lane 1, disabled and enabled again, is given its go for group G while lane 0, the
  // only running lane, meets a stray start at group cycle 61 and leaves RUN. Lane 0 must join lane 1 at the
  // next group instead of starting alone.
  task automatic join_race_stray();
    int stray_group;
    int groups;
    longint origin;
    bit want;
    quiesce();
    apb_write_register(CLEAR_ADDRESS, 32'hF);
    apb_write_register(CONTROL_ADDRESS, 32'h0000_0703);
    wait_core(40);
    stray_group = 6;
    groups = 12;
    pattern_clear();
    for (int lane = 0; lane < 2; lane++) begin
      pattern_words(lane, 0, groups * GROUP, 1'b1);
    end
    pattern_start[0][stray_group * GROUP - 3] = 1'b1;
    clear_bursts();
    grid_check = 1'b1;
    check_idle(CHECK_ANY);
    stim_start = core_cycle + 8;
    all_lanes(DRIVE_PATTERN);

    // lane 1 off after two groups, then on again so that it seeks the start of the stray start's next group;
    // the write reaches the lane about 21 to 32 cycles after the call
    wait_slot(2 * GROUP + 10);
    apb_write_register(CONTROL_ADDRESS, 32'h0000_0701);
    wait_slot(stray_group * GROUP - 58);
    apb_write_register(CONTROL_ADDRESS, 32'h0000_0703);
    note($sformatf("lane 1 enabled again, call ended at slot %0d", current_slot()));
    wait_slot(pattern_slots + DRAIN_CYCLES);
    grid_check = 1'b0;
    check_idle(CHECK_ZERO);

    // lane 0 misses only the group whose go met its stray start; lane 1 runs from that group on
    origin = (burst_starts[0].size() > 0) ? burst_starts[0][0] : -1;
    note($sformatf("stray start against a join: lane 0 gave %0d groups, lane 1 %0d, from cycle %0d", burst_count[0],
                   burst_count[1], origin));
    for (int group = 0; group < groups; group++) begin
      want = group != stray_group;
      if (burst_at(0, origin + longint'(group) * GROUP) != want) begin
        fail($sformatf("lane 0 %s group %0d of lane 1's grid after its stray start", want ? "missed" : "ran",
                       group));
      end
      if (group >= stray_group && !burst_at(1, origin + longint'(group) * GROUP)) begin
        fail($sformatf("lane 1, enabled again, missed group %0d", group));
      end
    end
    expect_counters(8, '{1, 0, 0, 0}, "misalign after a stray start against a join");
    expect_counters(12, '{0, 0, 0, 0}, "alignment misses after a stray start against a join");
    expect_register(STATUS_ADDRESS, 32'h3, "status after a stray start against a join");
  endtask

  // the forwarded clocks brought in step with the latest one, with the lanes quiet; a phase only grows here,
  // so each clock's next edge comes later and none is lost
  task automatic clocks_in_step();
    int latest;
    quiesce();
    latest = phase[0];
    for (int lane = 1; lane < LANES; lane++) begin
      latest = (phase[lane] > latest) ? phase[lane] : latest;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      phase[lane] = latest;
    end
    wait_core(4);
  endtask

  task automatic test_join_race();
    no_skew();
    join_race_restart();
    join_race_stray();
  endtask

  // the front end restarts its groups on a new grid after a common start at a fill of 11. Lanes 0 and 3 send
  // valid words without a start through the old grid's next group start, so they seek, and lanes 1 and 2 send
  // invalid words and run on. The new starts of lanes 0, 2 and 3 reach the pins so that lanes 0 and 3 hold them
  // with a fill of lead when the old grid's go arrives, lane 1's 2 to 4 cycles later. A lead under 6 is not
  // taken at that go, lanes 1 and 2 drop their new starts as stray starts, and every lane must start again on
  // the new grid's second group.
  task automatic regrid_round(int lead, int lateness);
    int last_old;
    int new_start;
    int new_groups;
    int first;
    longint from;
    string what;
    last_old = 3 * GROUP;
    new_start = last_old + 2 * GROUP + START_FILL - lead;
    new_groups = 5;
    what = $sformatf("restart with lanes 0 and 3 at a fill of %0d, lane 1 %0d cycles late", lead, lateness);
    fresh_pattern();
    for (int lane = 0; lane < LANES; lane++) begin
      first = new_start + ((lane == 1) ? lateness : 0);
      pattern_words(lane, 0, last_old + GROUP, 1'b1);
      if (lane == 0 || lane == 3) begin
        pattern_words(lane, last_old + GROUP, new_start, 1'b0);
      end
      pattern_words(lane, first, first + new_groups * GROUP, 1'b1);
    end
    play_bursts(from);
    note($sformatf("%s: %0d %0d %0d %0d groups, the last from cycles %0d %0d %0d %0d", what, burst_count[0],
                   burst_count[1], burst_count[2], burst_count[3], burst_first_last(0), burst_first_last(1),
                   burst_first_last(2), burst_first_last(3)));
    for (int lane = 0; lane < LANES; lane++) begin
      if (burst_count[lane] != 3 + new_groups) begin
        fail($sformatf("%s: lane %0d gave %0d groups, not %0d", what, lane, burst_count[lane], 3 + new_groups));
      end else begin
        for (int group = 4; group < 3 + new_groups; group++) begin
          if (burst_starts[lane][group] != burst_starts[0][group]) begin
            fail($sformatf("%s: lane %0d began new group %0d %0d cycles after lane 0", what, lane, group - 3,
                           burst_starts[lane][group] - burst_starts[0][group]));
          end
        end
      end
    end
    void'(check_new_grid(new_start, new_groups, what));
    check_start_fills(from, what);
    expect_realigned('{1, 1, 1, 1}, {"the ", what});
  endtask

  // lanes 0 and 3 hold their new starts with a fill of 1, lane 1 later still
  task automatic test_regrid_skew();
    for (int round = 0; round < 8; round++) begin
      regrid_round(1, 2 + round % 3);
    end
  endtask

  // lanes 0 and 3 hold their new starts with a fill of 2 or 3, which a lane 2 or 4 cycles later cannot reach
  task automatic test_regrid_lead();
    for (int lead = 2; lead <= 3; lead++) begin
      regrid_round(lead, 2);
      regrid_round(lead, 4);
    end
  endtask

  // two restarts with every lane's words between the grids invalid. Lane 2's first new start reaches the pins at
  // the running grid's group cycle 58 and the other lanes' 3 cycles later; its second new start is 2 cycles
  // ahead of theirs, which lanes 0, 1 and 3 meet at their group cycle 58. Every lane meets its new start as a
  // stray start and seeks, so each new grid starts on its second group with lane 2 at the fill of 11.
  task automatic test_regrid_early();
    int groups;
    int lead [2];
    int first [2];
    int start;
    longint from;
    groups = 5;
    lead = '{3, 2};
    first[0] = 3 * GROUP + 58;
    first[1] = first[0] + lead[0] + groups * GROUP + 58 - lead[1];
    fresh_pattern();
    for (int lane = 0; lane < LANES; lane++) begin
      pattern_words(lane, 0, 3 * GROUP, 1'b1);
      foreach (first[grid]) begin
        start = first[grid] + ((lane == 2) ? 0 : lead[grid]);
        pattern_words(lane, start, start + groups * GROUP, 1'b1);
      end
    end
    play_bursts(from);
    note($sformatf("two restarts with lane 2 ahead: %0d %0d %0d %0d groups", burst_count[0], burst_count[1],
                   burst_count[2], burst_count[3]));
    for (int lane = 0; lane < LANES; lane++) begin
      if (burst_count[lane] != 3 + 2 * (groups - 1)) begin
        fail($sformatf("lane %0d gave %0d groups around two restarts with lane 2 ahead, not %0d", lane,
                       burst_count[lane], 3 + 2 * (groups - 1)));
      end
    end
    foreach (first[grid]) begin
      void'(check_new_grid(first[grid], groups, $sformatf("restart %0d with lane 2 %0d cycles ahead", grid,
                                                          lead[grid])));
    end
    check_start_fills(from, "two restarts with lane 2 ahead");
    expect_realigned('{2, 2, 2, 2}, "two restarts with lane 2 ahead");
  endtask

  // lane 2 leaves RUN on a valid word without a start after one group and seeks starts that it holds at a fill
  // of lead when the running lanes' go arrives, so it joins their grid at its second go in a row, in group 3.
  // The front end then restarts lanes 0, 1 and 3 on lane 2's grid, lane 3 lateness cycles behind the others;
  // invalid words carry them to their first new start, which they drop as a stray start. Lane 2 alone runs on
  // with no anchor, and lane 3 would hold its next start at a fill under 2 on that grid, so the probe must end
  // the grid and every lane run again from the new grid's third group.
  task automatic alone_round(int lead, int lateness);
    int restart;
    int first;
    int groups;
    int start;
    int finish;
    bit want;
    longint from;
    string what;
    restart = 4 * GROUP;
    first = restart + START_FILL - lead;
    groups = 4;
    what = $sformatf("lane 2 alone after a join at a fill of %0d, lane 3 %0d cycles late", lead, lateness);
    fresh_pattern();
    for (int lane = 0; lane < LANES; lane++) begin
      start = first + ((lane == 3) ? lateness : 0);
      finish = start + groups * GROUP;
      if (lane == 2) begin
        start = first - 2 * GROUP;
        pattern_words(lane, 0, GROUP, 1'b1);
        pattern_words(lane, GROUP, start, 1'b0);
      end else begin
        pattern_words(lane, 0, restart, 1'b1);
      end
      pattern_words(lane, start, finish, 1'b1);
    end
    play_bursts(from);
    note($sformatf("%s: %0d %0d %0d %0d groups", what, burst_count[0], burst_count[1], burst_count[2],
                   burst_count[3]));

    // lane 2 runs the old grid's groups 0 and 3 with lane 0
    for (int group = 0; group < 4 && group < burst_starts[0].size(); group++) begin
      want = group == 0 || group == 3;
      if (burst_at(2, burst_starts[0][group]) != want) begin
        fail($sformatf("%s: lane 2 %s group %0d of the old grid", what, want ? "missed" : "ran", group));
      end
    end
    if (check_new_grid(first, groups, what) != 2) begin
      fail($sformatf("%s: the lanes did not all run again from the new grid's third group", what));
    end
    check_start_fills(from, what);

    // a lane 3 that holds nothing yet when the probe ends the grid starts the wait itself, and lane 2, seeking
    // from an empty FIFO, misses that common start and joins a group later
    expect_realigned('{1, 1, 2, 1}, {"the ", what}, (lateness < lead) ? 4'b0000 : 4'b0100);
  endtask

  // lane 2 joins at a fill of 2 to 5, and lane 3 is late enough to hold under a fill of 2 on its grid
  task automatic test_regrid_alone();
    for (int lead = LEAST_FILL; lead < 6; lead++) begin
      alone_round(lead, (lead > 3) ? lead - 1 : 2);
    end
  endtask

  // lane 2 leaves RUN on a valid word without a start after one group and starts its groups lead cycles ahead of
  // the running lanes, so it holds at a fill of START_FILL plus lead when their go for group 3 arrives. A fill of 17
  // to 21 lets that go pass, the hold is abandoned at 22, and the next hold takes the go for group 4 at that fill.
  task automatic ahead_round(int fill);
    int lead;
    int groups;
    int join_group;
    int start;
    int joins;
    longint common;
    longint from;
    bit want;
    string what;
    lead = fill - START_FILL;
    groups = 6;
    join_group = 4;
    start = (join_group - 1) * GROUP - lead;
    what = $sformatf("lane 2 holding %0d cycles ahead at a fill of %0d", lead, fill);
    fresh_pattern();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 2) begin
        pattern_words(lane, 0, GROUP, 1'b1);
        pattern_words(lane, GROUP, start, 1'b0);
        pattern_words(lane, start, groups * GROUP - lead, 1'b1);
      end else begin
        pattern_words(lane, 0, groups * GROUP, 1'b1);
      end
    end
    play_bursts(from);
    check_start_fills(from, what);

    // one join of lane 2, timed in whole groups from the common start; the take probes exist only in the RTL
    // bench, so the bench on netlists judges the join by the groups below
`ifdef XTC_GATE_CHECKS
    common = -1;
    joins = 0;
    for (int i = 0; i < take_cycles.size(); i++) begin
      if (take_cycles[i] < from) begin
        continue;
      end
      if (take_common[i] && common < 0) begin
        common = take_cycles[i];
      end else if (!take_common[i] && take_lanes[i] == 2) begin
        joins++;
        if (common < 0 || take_cycles[i] != common + longint'(join_group) * GROUP || take_fills[i] != fill) begin
          fail($sformatf("%s: lane 2 joined %0d cycles after the common start at a fill of %0d, not group %0d at %0d",
                         what, take_cycles[i] - common, take_fills[i], join_group, fill));
        end
      end
    end
    if (joins != 1) begin
      fail($sformatf("%s: lane 2 joined %0d times, not once", what, joins));
    end
`endif

    // lane 2 runs groups 0 and 4 on with the others, which run every group
    for (int lane = 0; lane < LANES; lane++) begin
      if (burst_count[lane] != ((lane == 2) ? 1 + groups - join_group : groups)) begin
        fail($sformatf("%s: lane %0d gave %0d groups", what, lane, burst_count[lane]));
      end
    end
    for (int group = 0; group < groups && group < burst_starts[0].size(); group++) begin
      want = group == 0 || group >= join_group;
      if (burst_at(2, burst_starts[0][group]) != want) begin
        fail($sformatf("%s: lane 2 %s group %0d", what, want ? "missed" : "ran", group));
      end
    end
    expect_realigned('{0, 0, 1, 0}, {"the ", what});
  endtask

  // lane 2 holds ahead of the running grid at both ends of the upper fill range
  task automatic test_regrid_ahead();
    ahead_round(17);
    ahead_round(MOST_FILL);
  endtask

  // restarts on random new grids, the lanes' starts up to SKEW_LIMIT cycles apart. Between two grids a lane sends
  // invalid words, valid words without a start, or invalid and then valid words, so that at the new starts some
  // lanes still run on the old grid and others seek. Half of the new grids begin within 12 cycles of a group
  // start of the old one, where a seeking lane can join the running lanes.
  task automatic test_regrid_random();
    int grids;
    int groups;
    int first [$];
    int start [LANES];
    int finish [LANES];
    int valid_from;
    longint from;
    grids = 8;
    groups = 5;
    fresh_pattern();
    first.push_back(0);
    for (int grid = 0; grid < grids; grid++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        start[lane] = first[grid] + $urandom_range(SKEW_LIMIT, 0);
        if (grid > 0) begin
          case ($urandom_range(2, 0))
            0: valid_from = start[lane];
            1: valid_from = finish[lane];
            default: valid_from = $urandom_range(start[lane], finish[lane]);
          endcase
          pattern_words(lane, valid_from, start[lane], 1'b0);
        end
        finish[lane] = start[lane] + groups * GROUP;
        pattern_words(lane, start[lane], finish[lane], 1'b1);
      end
      if ($urandom_range(1, 0) == 1) begin
        first.push_back(first[grid] + (groups + 1) * GROUP + int'($urandom_range(24, 0)) - 12);
      end else begin
        first.push_back(first[grid] + groups * GROUP + SKEW_LIMIT + $urandom_range(2 * GROUP - 1, 0));
      end
    end
    from = core_cycle;
    play_pattern();
    for (int grid = 0; grid < grids; grid++) begin
      note($sformatf("random grid %0d from slot %0d", grid, first[grid]));
      void'(check_new_grid(first[grid], groups, $sformatf("random grid %0d", grid)));
    end
    check_start_fills(from, "random restarts");
    expect_register(STATUS_ADDRESS, 32'hF, "status after random restarts");
  endtask

  // clean coded traffic with the LMS off, so every valid output is the word as sent
  task automatic group_cut_begin();
    case_prepare("nocoupling", 1'b1, ~32'h0000_0010);
    clear_bursts();
    grid_check = 1'b1;
    sent_check = 1'b1;
  endtask

  task automatic group_cut_end(string what);
    wait_slot(slots + longest_skew() + DRAIN_CYCLES);
    check_mode = CHECK_ZERO;
    all_lanes(DRIVE_IDLE);
    grid_check = 1'b0;
    sent_check = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (burst_first_last(lane) != burst_first_last(0)) begin
        fail($sformatf("%s: lane %0d ended its last group at cycle %0d, lane 0 at %0d", what, lane,
                       burst_first_last(lane), burst_first_last(0)));
      end
    end
    expect_counters(0, '{0, 0, 0, 0}, $sformatf("corrected codewords with %s", what));
    expect_counters(4, '{0, 0, 0, 0}, $sformatf("uncorrectable codewords with %s", what));
    expect_counters(12, '{0, 0, 0, 0}, $sformatf("alignment misses with %s", what));
    expect_register(STATUS_ADDRESS, 32'hF, $sformatf("status after %s", what));
  endtask

  // group cycle at c0 when a write set up at a falling pclk edge reaches the lanes, about 21 cycles later
  function automatic int arrival_group(longint setup_time, longint grid_c0);
    return int'((setup_time / core_period + 21 - grid_c0) % GROUP);
  endfunction

  // a lane's enable cleared so that it reaches the lane inside a group, and set again about 150 cycles later
  task automatic enable_cuts(int count);
    logic [31:0] control;
    longint setup_time;
    longint grid_c0;
    int lane;
    int target;
    int cycle;
    int cuts [LANES];
    int short_bursts;
    string lengths;
    group_cut_begin();
    control = case_control & ~32'h0000_0010;
    case_start();
    check_mode = CHECK_ANY;
    wait (grid_origin >= 0);
    grid_c0 = grid_origin - OUTPUT_LATENCY;
    cuts = '{0, 0, 0, 0};
    for (int i = 0; i < count; i++) begin
      lane = $urandom_range(LANES - 1, 0);
      target = $urandom_range(52, 8);
      setup_time = pclk_phase + PCLK_PERIOD / 2;
      while (setup_time < $time + 2 * PCLK_PERIOD) begin
        setup_time += PCLK_PERIOD;
      end
      cycle = arrival_group(setup_time, grid_c0);
      while (cycle < target - 6 || cycle > target + 6) begin
        setup_time += PCLK_PERIOD;
        cycle = arrival_group(setup_time, grid_c0);
      end
      #(setup_time - 1000 - $time);
      apb_free_time = -1;
      apb_write_register(CONTROL_ADDRESS, control & ~(32'h1 << lane));
      wait_core(110);
      apb_write_register(CONTROL_ADDRESS, control);
      cuts[lane]++;
      wait_core(150);
    end
    group_cut_end("enables cleared inside groups");
    expect_counters(8, '{0, 0, 0, 0}, "misalign with enables cleared inside groups");

    // each enable cleared inside a group leaves one short group
    for (int lane = 0; lane < LANES; lane++) begin
      short_bursts = 0;
      lengths = "";
      for (int i = 0; i < burst_lengths[lane].size(); i++) begin
        if (burst_lengths[lane][i] < DATA_CYCLES) begin
          short_bursts++;
          lengths = {lengths, $sformatf(" %0d", burst_lengths[lane][i])};
        end
      end
      note($sformatf("lane %0d disabled %0d times, groups cut after%s words", lane, cuts[lane], lengths));
      if (short_bursts != cuts[lane]) begin
        fail($sformatf("lane %0d was disabled %0d times, but %0d groups were cut", lane, cuts[lane], short_bursts));
      end
    end
  endtask

  // one valid word with a start at group cycle 20 to 50 of one lane. The lane leaves RUN there, so that group
  // gives exactly the words before it, drops the stray word with the rest of its FIFO and joins at the next
  // group.
  task automatic stray_cuts(int count);
    int lane;
    int group;
    int cycle;
    int strays [LANES];
    int stray_lane [$];
    int stray_group [$];
    int stray_cycle [$];
    logic [31:0] misaligned;
    longint cut;
    string joined;
    group_cut_begin();
    strays = '{0, 0, 0, 0};
    for (int i = 0; i < count; i++) begin
      lane = i % LANES;
      group = 2 + 2 * i;
      cycle = $urandom_range(50, 20);
      stimulus[4 * (run_start[lane] + group * GROUP + cycle) + lane][29] = 1'b1;
      stray_lane.push_back(lane);
      stray_group.push_back(group);
      stray_cycle.push_back(cycle);
      strays[lane]++;
    end
    case_start();
    check_mode = CHECK_ANY;
    group_cut_end("stray starts");
    foreach (stray_lane[i]) begin
      cut = grid_origin + longint'(stray_group[i]) * GROUP;
      joined = burst_at(stray_lane[i], cut + GROUP) ? "the next group" : "not the next group";
      note($sformatf("lane %0d stray start at group cycle %0d of group %0d: %0d words, joined %s", stray_lane[i],
                     stray_cycle[i], stray_group[i], burst_length_at(stray_lane[i], cut), joined));
      if (burst_length_at(stray_lane[i], cut) != stray_cycle[i]) begin
        fail($sformatf("lane %0d gave %0d words of the group with a stray start at group cycle %0d", stray_lane[i],
                       burst_length_at(stray_lane[i], cut), stray_cycle[i]));
      end
      if (!burst_at(stray_lane[i], cut + GROUP)) begin
        fail($sformatf("lane %0d did not join the group after its stray start at group cycle %0d", stray_lane[i],
                       stray_cycle[i]));
      end
    end
    for (int index = 0; index < LANES; index++) begin
      apb_read_register(counter_address(index, 8), misaligned);
      note($sformatf("lane %0d: %0d stray starts, misalign %0d", index, strays[index], misaligned));
      if (int'(misaligned) != strays[index]) begin
        fail($sformatf("lane %0d left RUN out of step %0d times for %0d stray starts", index, misaligned,
                       strays[index]));
      end
    end
  endtask

  task automatic test_group_cut();
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = 0;
      wander[lane] = 0;
    end
    changed_words = 0;
    for (int play = 0; play < 4; play++) begin
      enable_cuts(4);
    end
    stray_cuts(12);
    note($sformatf("%0d words left changed", changed_words));
  endtask

  // with presetn low from power-up, before any pclk edge, the response outputs are low
  task automatic power_up_outputs();
    #(200);
    while ($time < longint'(PCLK_PERIOD) + pclk_phase - 100) begin
      if (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== 32'h0) begin
        fail($sformatf("apb_ready %b apb_slverr %b apb_rdata %h at power-up before the first pclk edge", apb_ready,
                       apb_slverr, apb_rdata));
        break;
      end
      #(500);
    end
  endtask

  // presetn falls in the cycle in which apb_ready is high, with the access phase held through it, and must
  // mask the response at once
  task automatic preset_in_response(bit write, logic [11:0] address, logic [31:0] data, bit error,
                                    logic [31:0] read_data, string what);
    longint access_time;
    longint ready_edge;
    longint fall_time;
    longint earliest;
    int cycles;
    if ($time != apb_free_time) begin
      @(negedge pclk);
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'h0;
    apb_setup_time = $time;
    access_time = $time + PCLK_PERIOD;
    ready_edge = -1;
    cycles = 0;
    fork
      begin
        #(PCLK_PERIOD);
        apb_enable = 1'b1;
      end
      begin
        while (ready_edge < 0 && cycles < APB_TIMEOUT) begin
          @(posedge pclk);
          #1;
          cycles++;
          ready_edge = apb_ready ? $time - 1 : -1;
        end
      end
    join
    if (ready_edge < 0) begin
      fail($sformatf("%s never ended", what));
    end else if (apb_slverr !== error || (!write && !error && apb_rdata !== read_data)) begin
      fail($sformatf("%s ended with apb_slverr %b apb_rdata %h", what, apb_slverr, apb_rdata));
    end

    // before the next rising edge, and once the access phase has begun
    earliest = (access_time > ready_edge) ? access_time : ready_edge;
    fall_time = earliest + 200 + $urandom_range(int'(ready_edge + PCLK_PERIOD - 700 - earliest), 0);
    #(fall_time - $time);
    presetn = 1'b0;
    #1;
    while ($time < fall_time + APB_RESET_PS) begin
      if (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== 32'h0) begin
        fail($sformatf("%s: apb_ready %b apb_slverr %b apb_rdata %h %0d ps after presetn fell %0d ps after the edge",
                       what, apb_ready, apb_slverr, apb_rdata, $time - fall_time, fall_time - ready_edge));
        break;
      end
      #(100);
    end
    #(fall_time + APB_RESET_PS - $time);
    presetn = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = 32'h0;
    note($sformatf("%s: presetn fell %0d ps after the edge that raised apb_ready", what, fall_time - ready_edge));
    wait_pclk(3);
    apb_free_time = -1;
    expect_register(ID_ADDRESS, 32'h5854_4300 + 32'(taps), $sformatf("ID after presetn in the response to a %s", what));
  endtask

  task automatic test_preset_response();
    apb_write_register(tap_address(1, 2), tap_word(-1365));
    for (int round = 0; round < 2; round++) begin
      preset_in_response(1'b0, ID_ADDRESS, 32'h0, 1'b0, 32'h5854_4300 + 32'(taps), "read of ID");
      preset_in_response(1'b0, tap_address(1, 2), 32'h0, 1'b0, tap_word(-1365), "read of a tap");
      preset_in_response(1'b1, ID_ADDRESS, 32'h0000_0555, 1'b1, 32'h0, "refused write");
    end
    expect_register(tap_address(1, 2), tap_word(-1365), "tap after presetn in responses");
  endtask

`ifdef XTC_GATE_CHECKS
  // the request into the core side and the registers that a write changes
  wire                probe_request = dut.u_regfile.request;
  wire [3:0]          probe_step = dut.u_regfile.u_core.step;
  wire [3*4*12-1:0]   probe_lane0_taps = dut.u_lane0.u_lms.taps;
  longint             request_rise = -1;

  always @(posedge probe_request) begin
    request_rise = $time;
  end

  function automatic logic [11:0] watched_register(bit tap, int index);
    return tap ? probe_lane0_taps[12*index +: 12] : {8'h0, probe_step};
  endfunction
`endif

  // core_clk edges after the edge of from_cycle up to the one that changes the tap or the step register to
  // value; 0 if it holds value already, -1 if it does not change in 200 cycles or without the probes
  task automatic edges_to_change(input bit tap, input int index, input logic [11:0] value, input longint from_cycle,
                                 output int edges);
    edges = -1;
`ifdef XTC_GATE_CHECKS
    begin
      logic [11:0] previous;
      previous = watched_register(tap, index);
      edges = (previous == value) ? 0 : -1;
      for (int cycle = 0; cycle < 200 && edges < 0; cycle++) begin
        @(posedge core_clk);
        #1;
        if (watched_register(tap, index) != previous) begin
          edges = int'(core_cycle - from_cycle);
        end
      end
    end
`endif
  endtask

  // the first falling pclk edge, at least two cycles ahead, whose setup phase raises the request at a pclk
  // edge with more than clearance ps before the next core_clk edge, and at least 30 ps after the last one
  function automatic longint setup_with_clearance(int clearance);
    longint setup_time;
    longint request_edge;
    setup_time = pclk_phase + PCLK_PERIOD / 2;
    request_edge = setup_time + 3 * PCLK_PERIOD / 2;
    while (setup_time < $time + 2 * PCLK_PERIOD || request_edge % core_period < 30
           || core_period - request_edge % core_period <= clearance) begin
      setup_time += PCLK_PERIOD;
      request_edge = setup_time + 3 * PCLK_PERIOD / 2;
    end
    return setup_time;
  endfunction

  // a write whose request rises at the second rising pclk edge after its setup phase begins, the edge that
  // moves it from waiting to transferring; presetn falls offset ps after that edge for 20 ns
  task automatic write_under_preset(bit tap, int lane, int index, logic [11:0] value, longint setup_time,
                                    longint offset, output int edges);
    logic [31:0] read_data;
    logic [11:0] address;
    longint request_edge;
    longint fall_cycle;
    bit error;
    bit aborted;
    int cycles;
    address = tap ? tap_address(lane, index) : CONTROL_ADDRESS;
    request_edge = setup_time + 3 * PCLK_PERIOD / 2;
    edges = -1;
    #(setup_time - 1000 - $time);
    apb_free_time = -1;
    fork
      begin
        apb_transfer(1'b1, address, tap ? tap_word(int'(signed'(value))) : {20'h0, value}, read_data, error, aborted,
                     cycles);
        if (!aborted) begin
          fail($sformatf("write to %03h ended although presetn fell %0d ps after its request", address, offset));
        end
      end
      begin
        #(request_edge + offset - $time);
        presetn = 1'b0;
        fall_cycle = core_cycle;
        fork
          begin
            #(APB_RESET_PS);
            presetn = 1'b1;
          end
          begin
            if (lane == 0 || !tap) begin
              edges_to_change(tap, index, tap ? value : {8'h0, value[11:8]}, fall_cycle, edges);
            end
          end
        join
      end
    join
`ifdef XTC_GATE_CHECKS
    if (request_rise != request_edge) begin
      fail($sformatf("the request of the write to %03h rose at %0d ps, not at the pclk edge at %0d ps", address,
                     request_rise, request_edge));
    end
`endif
    apb_free_time = -1;
    wait_pclk(4);
  endtask

  // presetn within 600 ps after the request rises, before a core_clk edge samples it: the write is not
  // performed. Later, once an edge has sampled it, the write is performed once, and the core_clk edges from
  // presetn to the register change are measured.
  task automatic test_preset_request();
    logic [31:0] data;
    logic [11:0] old_value;
    logic [11:0] new_value;
    longint setup_time;
    longint offset;
    longint gap;
    longint e1_cycle;
    int lane;
    int index;
    int edges;
    int performed;
    int latest [2];
    int fewest;
    int most;
    apb_write_register(CONTROL_ADDRESS, 32'h0000_070F);

    // request not yet sampled
    performed = 0;
    for (int round = 0; round < 16; round++) begin
      lane = round % LANES;
      index = round % (3 * taps);
      old_value = 12'(round * 97 - 700);
      new_value = 12'(-(round * 131) + 900);
      apb_write_register(tap_address(lane, index), tap_word(int'(signed'(old_value))));
      offset = 50 + round * 36;
      setup_time = setup_with_clearance(int'(offset) + 40);
      write_under_preset(1'b1, lane, index, new_value, setup_time, offset, edges);
      apb_read_register(tap_address(lane, index), data);
      if (data === tap_word(int'(signed'(new_value)))) begin
        performed++;
        fail($sformatf("tap write performed although presetn fell %0d ps after its request, before any core_clk edge",
                       offset));
      end else if (data !== tap_word(int'(signed'(old_value)))) begin
        fail($sformatf("tap reads %08h after a write dropped by presetn, expected %08h", data,
                       tap_word(int'(signed'(old_value)))));
      end
    end
    note($sformatf("writes performed with presetn before the first core_clk edge after the request: %0d of 16",
                   performed));

    // request sampled by one to five core_clk edges before presetn: performed once, on lane 0's tap and on step
    latest = '{-1, -1};
    for (int kind = 0; kind < 2; kind++) begin
      for (int sampled = 1; sampled <= 5; sampled++) begin
        index = sampled % (3 * taps);
        old_value = (kind == 0) ? 12'(sampled * 211 - 1000) : 12'(sampled);
        new_value = (kind == 0) ? 12'(-(sampled * 173) + 600) : 12'(sampled + 8);
        if (kind == 0) begin
          apb_write_register(tap_address(0, index), tap_word(int'(signed'(old_value))));
        end else begin
          apb_write_register(CONTROL_ADDRESS, {20'h0, old_value[3:0], 8'h0F});
        end
        setup_time = setup_with_clearance(0);
        gap = core_period - (setup_time + 3 * PCLK_PERIOD / 2) % core_period;
        offset = gap + longint'(sampled - 1) * core_period + 100;
        write_under_preset(kind == 0, 0, index, (kind == 0) ? new_value : {new_value[3:0], 8'h0F}, setup_time,
                           offset, edges);
        if (kind == 0) begin
          expect_register(tap_address(0, index), tap_word(int'(signed'(new_value))),
                          $sformatf("tap written with presetn after %0d core_clk edges sampled the request", sampled));
        end else begin
          expect_register(CONTROL_ADDRESS, {20'h0, new_value[3:0], 8'h0F},
                          $sformatf("control written with presetn after %0d core_clk edges sampled the request",
                                    sampled));
        end
        note($sformatf("%s write, presetn %0d ps after the request (%0d core_clk edges sampled it): %s",
                       (kind == 0) ? "tap" : "control", offset, sampled,
                       (edges > 0) ? $sformatf("register changed %0d core_clk edges after presetn", edges)
                       : (edges == 0) ? "register changed before presetn" : "no change seen"));
        latest[kind] = (edges > latest[kind]) ? edges : latest[kind];
      end
    end
    note($sformatf("latest change after presetn: tap %0d, control %0d core_clk edges", latest[0], latest[1]));

    // an undisturbed control write, counted from the rising pclk edge that ends its setup phase
    fewest = 1000;
    most = -1;
    for (int round = 0; round < 8; round++) begin
      setup_time = setup_with_clearance(0) + longint'(round % 3) * PCLK_PERIOD;
      #(setup_time - 1000 - $time);
      apb_free_time = -1;
      fork
        apb_write_register(CONTROL_ADDRESS, {20'h0, 4'(round + 1), 8'h0F});
        begin
          #(setup_time + PCLK_PERIOD / 2 - $time);
          #1;
          e1_cycle = core_cycle;
          edges_to_change(1'b0, 0, 12'(round + 1), e1_cycle, edges);
        end
      join
      fewest = (edges < fewest) ? edges : fewest;
      most = (edges > most) ? edges : most;
    end
    note($sformatf("control write: step register changed %0d to %0d core_clk edges after the pclk edge that ends the setup phase",
                   fewest, most));
    apb_write_register(CONTROL_ADDRESS, CONTROL_RESET);
  endtask

`ifdef XTC_GATE_CHECKS
  // clock gates inside the lanes. These probes reach into the design, so only tests/run_bench.sh builds
  // them; the bench that runs on netlists sees the ports alone.
  localparam int HISTORY = OUTPUT_LATENCY + 2;

  wire [LANES-1:0]          probe_reset_pin;
  wire [LANES-1:0]          probe_word_valid;
  wire [LANES-1:0]          probe_first_c6;
  wire [LANES-1:0]          probe_tap_write;
  wire [6:0]                probe_pointer [LANES];
  wire [7:0]                probe_pairs_c6 [LANES];
  wire [BUFFER_ENTRIES-1:0] probe_entry_gate [LANES];
  wire [BUFFER_ENTRIES-1:0] probe_entry_valid [LANES];
  wire [BUFFER_ENTRIES-1:0] probe_entry_first [LANES];
  wire [BUFFER_ENTRIES*8-1:0] probe_entry_pairs [LANES];

`define XTC_LANE_PROBES(LANE) \
  assign probe_reset_pin[LANE] = dut.u_lane``LANE.lane_rst_n; \
  assign probe_word_valid[LANE] = dut.u_lane``LANE.word_valid; \
  assign probe_first_c6[LANE] = dut.u_lane``LANE.u_decoder.first_c6; \
  assign probe_tap_write[LANE] = dut.u_lane``LANE.tap_write; \
  assign probe_pointer[LANE] = dut.u_lane``LANE.u_decoder.pointer; \
  assign probe_pairs_c6[LANE] = dut.u_lane``LANE.pairs_c6; \
  assign probe_entry_valid[LANE] = dut.u_lane``LANE.u_decoder.entry_valid; \
  assign probe_entry_first[LANE] = dut.u_lane``LANE.u_decoder.entry_first; \
  assign probe_entry_pairs[LANE] = dut.u_lane``LANE.u_decoder.entry_pairs; \
  for (genvar entry = 0; entry < BUFFER_ENTRIES; entry++) begin : entry_probe_``LANE \
    assign probe_entry_gate[LANE][entry] = dut.u_lane``LANE.u_decoder.entry_g[entry].u_gate_entry.enable \
                                         | dut.u_lane``LANE.u_decoder.entry_g[entry].u_gate_entry.test_enable; \
  end

  `XTC_LANE_PROBES(0)
  `XTC_LANE_PROBES(1)
  `XTC_LANE_PROBES(2)
  `XTC_LANE_PROBES(3)

  // takes of align_go. The controller is in START (encoded 2) while the go of a common start reaches the lanes.
  wire [LANES-1:0] probe_take;
  wire [LANES-1:0] probe_running_go;
  wire [5:0]       probe_fill [LANES];
  wire             probe_common = dut.u_align.state == 2'd2;
  int              running_gos = 0;

`define XTC_TAKE_PROBES(LANE) \
  assign probe_take[LANE] = dut.u_lane``LANE.u_front.u_control.start_run; \
  assign probe_running_go[LANE] = dut.u_lane``LANE.u_front.u_control.align_go \
                                  && dut.u_lane``LANE.u_front.u_control.running; \
  assign probe_fill[LANE] = dut.u_lane``LANE.u_front.u_control.fill;

  `XTC_TAKE_PROBES(0)
  `XTC_TAKE_PROBES(1)
  `XTC_TAKE_PROBES(2)
  `XTC_TAKE_PROBES(3)

  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (probe_take[lane]) begin
        take_seen(lane, int'(probe_fill[lane]), probe_common);
      end
    end
    running_gos += (probe_running_go != '0) ? 1 : 0;
  end

  // pipeline seen from c0, bit k of the history being the word k cycles ago
  bit [HISTORY-1:0] valid_history [LANES];
  bit               reset_pin_before [LANES];
  bit               tap_write_before [LANES];
  bit               tap_write_earlier [LANES];
  int               since_reset [LANES];
  bit               gate_checking = 1'b0;

  // group buffer as the pipeline fills it: an entry takes the word at c6 when that word or the word it
  // holds is valid or a group start, and keeps its content otherwise. The start flag is the decoder's
  // own, since group cycles are checked at the outputs.
  bit         buffer_predicted [LANES];
  bit         buffer_valid [LANES][BUFFER_ENTRIES];
  bit         buffer_first [LANES][BUFFER_ENTRIES];
  logic [7:0] buffer_pairs [LANES][BUFFER_ENTRIES];
  int         flagged_writes [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      valid_history[lane] = '0;
      reset_pin_before[lane] = 1'b0;
      tap_write_before[lane] = 1'b0;
      tap_write_earlier[lane] = 1'b0;
      since_reset[lane] = 0;
      buffer_predicted[lane] = 1'b0;
      flagged_writes[lane] = 0;
    end
  end

  function automatic void copy_buffer(int lane);
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      buffer_valid[lane][entry] = probe_entry_valid[lane][entry];
      buffer_first[lane][entry] = probe_entry_first[lane][entry];
      buffer_pairs[lane][entry] = probe_entry_pairs[lane][8*entry +: 8];
    end
  endfunction

  function automatic void compare_buffer(int lane);
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      if (buffer_valid[lane][entry] != probe_entry_valid[lane][entry]
          || buffer_first[lane][entry] != probe_entry_first[lane][entry]
          || buffer_pairs[lane][entry] != probe_entry_pairs[lane][8*entry +: 8]) begin
        fail($sformatf("lane %0d group buffer entry %0d holds valid %0d start %0d pairs %02h, expected %0d %0d %02h",
                       lane, entry, probe_entry_valid[lane][entry], probe_entry_first[lane][entry],
                       probe_entry_pairs[lane][8*entry +: 8], buffer_valid[lane][entry], buffer_first[lane][entry],
                       buffer_pairs[lane][entry]));
        copy_buffer(lane);
        return;
      end
    end
  endfunction

`ifdef XTC_ROOT_GATES
  // root gates at the lane clock entry. A lane is idle in a cycle when it is out of reset, scan_en is low
  // and no valid word has stood at c0 in that cycle or the HOLD_CYCLES cycles before it.
  int awake_cycles;

  initial begin
    awake_cycles = dut.u_lane0.HOLD_CYCLES;
    for (int lane = 0; lane < LANES; lane++) begin
      quiet[lane] = 0;
      lane_idle[lane] = 1'b0;
      tap_load_near[lane] = 1'b0;
      idle_cycles[lane] = 0;
      index_sampled[lane] = '0;
      index_read[lane] = '0;
    end
  end

  typedef enum int {BRANCH_FIR, BRANCH_DECODER, BRANCH_LMS} branch_t;

  wire [2:0] probe_root_enable [LANES];
  wire [2:0] probe_root_clock [LANES];

`define XTC_ROOT_PROBES(LANE) \
  assign probe_root_enable[LANE] = {dut.u_lane``LANE.u_gate_lms.enable \
                                      | dut.u_lane``LANE.u_gate_lms.test_enable, \
                                    dut.u_lane``LANE.u_gate_decoder.enable \
                                      | dut.u_lane``LANE.u_gate_decoder.test_enable, \
                                    dut.u_lane``LANE.u_gate_fir.enable \
                                      | dut.u_lane``LANE.u_gate_fir.test_enable}; \
  assign probe_root_clock[LANE] = {dut.u_lane``LANE.u_gate_lms.gated_clk, dut.u_lane``LANE.u_gate_decoder.gated_clk, \
                                   dut.u_lane``LANE.u_gate_fir.gated_clk};

  `XTC_ROOT_PROBES(0)
  `XTC_ROOT_PROBES(1)
  `XTC_ROOT_PROBES(2)
  `XTC_ROOT_PROBES(3)

  // the tap index at the lane's pin register; a tap read back follows it on an idle lane
  wire [3:0] probe_tap_index [LANES];
  assign probe_tap_index[0] = dut.u_lane0.tap_index_q;
  assign probe_tap_index[1] = dut.u_lane1.tap_index_q;
  assign probe_tap_index[2] = dut.u_lane2.tap_index_q;
  assign probe_tap_index[3] = dut.u_lane3.tap_index_q;
  logic [3:0] index_sampled [LANES];
  logic [3:0] index_read [LANES];

  int quiet [LANES];
  bit lane_idle [LANES];
  bit tap_load_near [LANES];
  int idle_cycles [LANES];

  // a branch loads while a valid word enters, stands in or leaves one of its stages, at reset, and for
  // the LMS when a tap written over APB reaches its register
  function automatic bit must_load(int lane, branch_t branch, bit reset_now);
    bit [HISTORY-1:0] history;
    history = valid_history[lane];
    case (branch)
      BRANCH_FIR: return reset_now || history[6:0] != '0;
      BRANCH_DECODER: return reset_now || history[OUTPUT_LATENCY - 1:5] != '0;
      default: return reset_now || history[OUTPUT_LATENCY + 1:OUTPUT_LATENCY - 3] != '0 || tap_write_before[lane];
    endcase
  endfunction

  function automatic void check_root_gates(int lane, bit reset_now);
    string names [3];
    names = '{"fir", "decoder", "lms"};
    for (int branch = 0; branch < 3; branch++) begin
      if (must_load(lane, branch_t'(branch), reset_now) && !probe_root_enable[lane][branch]) begin
        fail($sformatf("lane %0d root gate of the %s is closed in a cycle in which its registers must load", lane,
                       names[branch]));
      end
    end
    quiet[lane] = (reset_now || probe_word_valid[lane] || scan_en) ? 0 : quiet[lane] + 1;
    lane_idle[lane] = quiet[lane] > awake_cycles;
    // the written tap loads at the end of the cycle after the write reaches the pin, and tap_rdata one later
    tap_load_near[lane] = tap_write_before[lane] || tap_write_earlier[lane];
    index_sampled[lane] = probe_tap_index[lane];
    idle_cycles[lane] += lane_idle[lane] ? 1 : 0;
  endfunction

  function automatic int root_idle_cycles(int lane);
    return idle_cycles[lane];
  endfunction

  function automatic void root_clock_rose(int lane, branch_t branch);
    string names [3];
    bit tap_access;
    names = '{"fir", "decoder", "lms"};
    // the LMS gate also opens for a tap write and for a new tap index to read back
    tap_access = branch == BRANCH_LMS && (tap_load_near[lane] || index_sampled[lane] != index_read[lane]);
    if (branch == BRANCH_LMS) begin
      index_read[lane] = index_sampled[lane];
    end
    if (gate_checking && lane_idle[lane] && !tap_access) begin
      fail($sformatf("lane %0d root gate of the %s passed a clock edge while the lane was idle", lane,
                     names[branch]));
    end
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : root_edge_g
    always @(posedge probe_root_clock[lane][0]) root_clock_rose(lane, BRANCH_FIR);
    always @(posedge probe_root_clock[lane][1]) root_clock_rose(lane, BRANCH_DECODER);
    always @(posedge probe_root_clock[lane][2]) root_clock_rose(lane, BRANCH_LMS);
  end
`endif

  // sampled in the middle of each core_clk cycle
  always @(negedge core_clk) begin
    bit reset_now;
    bit valid_c6;
    bit first_c6;
    bit decoder_clocked;
    int pointer;
    for (int lane = 0; lane < LANES; lane++) begin
      // every lane input is a register at the pin, and a reset empties the pipeline
      reset_now = !reset_pin_before[lane];
      valid_history[lane] = reset_now ? '0 : {valid_history[lane][HISTORY-2:0], probe_word_valid[lane]};
      since_reset[lane] = reset_now ? 0 : since_reset[lane] + 1;
      gate_checking = gate_checking || (reset_now && rst_n);

      decoder_clocked = 1'b1;
`ifdef XTC_ROOT_GATES
      if (gate_checking) begin
        check_root_gates(lane, reset_now);
      end
      decoder_clocked = probe_root_enable[lane][BRANCH_DECODER];
`endif

      // the entry at the pointer takes the word at c6
      if (buffer_predicted[lane]) begin
        compare_buffer(lane);
      end else begin
        copy_buffer(lane);
      end
      buffer_predicted[lane] = gate_checking && since_reset[lane] > 7;
      pointer = int'(probe_pointer[lane]);
      valid_c6 = valid_history[lane][6];
      first_c6 = probe_first_c6[lane];
      if (buffer_predicted[lane] && pointer < BUFFER_ENTRIES && decoder_clocked) begin
        // an entry takes a valid word, with its start flag, and an invalid word over a valid one
        if (valid_c6) begin
          flagged_writes[lane]++;
          if (!probe_entry_gate[lane][pointer]) begin
            fail($sformatf("lane %0d group buffer entry %0d is not clocked for a valid word with start %0d", lane,
                           pointer, first_c6));
          end
        end
        if (valid_c6 || buffer_valid[lane][pointer]) begin
          buffer_valid[lane][pointer] = valid_c6;
          buffer_first[lane][pointer] = first_c6 && valid_c6;
          buffer_pairs[lane][pointer] = probe_pairs_c6[lane];
        end
      end
      reset_pin_before[lane] = probe_reset_pin[lane];
      tap_write_earlier[lane] = tap_write_before[lane];
      tap_write_before[lane] = probe_tap_write[lane];
    end
  end

  task automatic gate_check_report();
    note($sformatf("align_go given to running lanes %0d times", running_gos));
    for (int lane = 0; lane < LANES; lane++) begin
`ifdef XTC_ROOT_GATES
      note($sformatf("lane %0d gate checks: %0d flagged buffer writes, idle in %0d cycles", lane, flagged_writes[lane],
                     idle_cycles[lane]));
`else
      note($sformatf("lane %0d gate checks: %0d flagged buffer writes", lane, flagged_writes[lane]));
`endif
    end
  endtask
`endif

  // main
  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      fwd_clk[lane] = 1'b0;
      fe_data[lane] = '0;
      fe_valid[lane] = 1'b0;
      fe_start[lane] = 1'b0;
      drive_mode[lane] = DRIVE_IDLE;
      wander[lane] = 0;
      skew[lane] = 0;
      stopped[lane] = 1'b0;
      run_start[lane] = -1;
      run_stop[lane] = -1;
      start_until[lane] = NEVER;
      lane_first[lane] = 0;
      lane_last[lane] = 0;
      lane_count[lane] = 0;
    end
    clear_bursts();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = int'(period_ns * 1000.0);
    end
    void'($urandom(seed));
    pclk_phase = $urandom_range(PCLK_PERIOD - 1, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      phase[lane] = $urandom_range(core_period - 60, 60);
      wander_offset[lane] = $urandom_range(4000, 0);
    end

    // these runs are written for forwarded clocks in step
    if (test_name == "join_race" || test_name.substr(0, 6) == "regrid_" || test_name == "group_cut") begin
      for (int lane = 1; lane < LANES; lane++) begin
        phase[lane] = phase[0];
      end
    end
    note($sformatf("test %s seed %0d core_clk %0d ps fwd_clk phases %0d %0d %0d %0d ps", test_name, seed,
                   core_period, phase[0], phase[1], phase[2], phase[3]));
    fork
      run_core_clock();
      run_pclk();
      run_forward_clock(0);
      run_forward_clock(1);
      run_forward_clock(2);
      run_forward_clock(3);
    join_none
    if (test_name == "preset_response" || test_name == "reset_apb") begin
      fork
        power_up_outputs();
      join_none
    end
    power_up();
    case (test_name)
      "idle": test_idle();
      "workload": test_workload();
      "errors": begin
        test_errors();
        clocks_in_step();
        test_group_cut();
      end
      "align": test_align();
      "join": test_join();
      "realign": begin
        test_realign();
        clocks_in_step();
        test_join_race();
        test_regrid_skew();
        test_regrid_lead();
        test_regrid_early();
        test_regrid_alone();
        test_regrid_ahead();
        test_regrid_random();
      end
      "lane1_idle": begin
        test_lane1_idle();
        test_idle_gap();
      end
      "idle_gap": test_idle_gap();
      "apb": test_apb();
      "apb_protocol": test_apb_protocol();
      "reset_apb": begin
        test_reset_apb();
        test_preset_request();
        test_preset_response();
      end
      "reset_core": test_reset_core();
      "reset_both": test_reset_both();
      "join_race": test_join_race();
      "regrid_skew": test_regrid_skew();
      "regrid_lead": test_regrid_lead();
      "regrid_early": test_regrid_early();
      "regrid_alone": test_regrid_alone();
      "regrid_ahead": test_regrid_ahead();
      "regrid_random": test_regrid_random();
      "group_cut": test_group_cut();
      "preset_response": test_preset_response();
      "preset_request": test_preset_request();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(16);
`ifdef XTC_GATE_CHECKS
    gate_check_report();
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 80000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1000);
    $display("watchdog: no verdict after %0d ns", limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
