module xtc_lane #(
  parameter int TAPS = 2
) (
  input  logic        core_clk,
  input  logic        lane_rst_n,
  input  logic        fwd_clk,
  input  logic [27:0] fe_data,
  input  logic        fe_valid,
  input  logic        fe_start,
  output logic [27:0] live_out,
  input  logic [83:0] agg_live,
  output logic [63:0] dl_wdata,
  output logic        dl_wen,
  input  logic [35:0] dl_rdata,
  input  logic [83:0] agg_delayed,
  output logic [7:0]  out_data,
  output logic        out_valid,
  input  logic        cfg_enable,
  input  logic        cfg_lms_enable,
  input  logic [3:0]  cfg_step,
  input  logic        tap_write,
  input  logic [3:0]  tap_index,
  input  logic [11:0] tap_wdata,
  output logic [11:0] tap_rdata,
  output logic [3:0]  stat_corrected,
  output logic [3:0]  stat_uncorrectable,
  output logic        stat_misalign,
  output logic        align_holding,
  output logic        align_running,
  input  logic        align_go,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        reset_n;
  logic        rst;
  logic        enable_q;
  logic        lms_enable_q;
  logic [3:0]  step_q;
  logic        tap_write_q;
  logic [3:0]  tap_index_q;
  logic [11:0] tap_wdata_q;
  logic        align_go_q;

  // cycles after a valid word's c0 in which the gated branches still load
  localparam int HOLD_CYCLES = 76;

  logic [6:0]  hold_count;
  logic        busy;
  logic        lane_active;
  logic        wake;
  logic        fir_clk;
  logic        decoder_clk;
  logic        lms_clk;
  logic        tap_refresh;

  logic        word_valid;
  logic [27:0] word_data;
  logic [5:0]  word_group;
  logic        holding;
  logic        running;
  logic        misalign;

  logic                    valid_c6;
  logic                    start_c5;
  logic [7:0]              pairs_c6;
  logic                    valid_c71;
  logic                    valid_c72;
  logic                    first_c72;
  logic [7:0]              pairs_c72;
  logic [3:0]              keep_c72;
  logic [3*TAPS-1:0][11:0] taps;

  // pin registers
  always_ff @(posedge core_clk) begin
    reset_n <= lane_rst_n;
  end

  assign rst = ~reset_n;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      dl_wen <= 1'b0;
      stat_misalign <= 1'b0;
      align_holding <= 1'b0;
      align_running <= 1'b0;
    end else begin
      dl_wen <= 1'b1;
      stat_misalign <= misalign;
      align_holding <= holding;
      align_running <= running;
    end
  end

  // no reset here, to keep a gate out of the 100 ps input budget; the top
  // drives reset values for as long as the lane is in reset
  always_ff @(posedge core_clk) begin
    enable_q <= cfg_enable;
    lms_enable_q <= cfg_lms_enable;
    tap_write_q <= tap_write;
    align_go_q <= align_go;
    step_q <= cfg_step;
    tap_index_q <= tap_index;
    tap_wdata_q <= tap_wdata;
  end

  // capture, crossing and lane control
  xtc_lane_front u_front (
    .core_clk   (core_clk),
    .fwd_clk    (fwd_clk),
    .lane_rst_n (reset_n),
    .scan_en    (scan_en),
    .fe_data    (fe_data),
    .fe_valid   (fe_valid),
    .fe_start   (fe_start),
    .cfg_enable (enable_q),
    .align_go   (align_go_q),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_group (word_group),
    .holding    (holding),
    .running    (running),
    .misalign   (misalign)
  );

  // lane activity, held from each valid word until its last load
  assign busy = hold_count != '0;
  assign lane_active = word_valid | busy;
  assign wake = word_valid & ~busy;

  always_ff @(posedge fir_clk) begin
    if (rst) begin
      hold_count <= '0;
    end else if (word_valid) begin
      hold_count <= 7'(HOLD_CYCLES);
    end else if (busy) begin
      hold_count <= hold_count - 7'd1;
    end
  end

  // root clock gates at the lane clock entry
  clock_gate u_gate_fir (
    .clk         (core_clk),
    .enable      (rst | lane_active),
    .test_enable (scan_en),
    .gated_clk   (fir_clk)
  );

  clock_gate u_gate_decoder (
    .clk         (core_clk),
    .enable      (rst | lane_active),
    .test_enable (scan_en),
    .gated_clk   (decoder_clk)
  );

  // tap writes and reads are served while the lane is idle
  clock_gate u_gate_lms (
    .clk         (core_clk),
    .enable      (rst | lane_active | tap_write_q | tap_refresh),
    .test_enable (scan_en),
    .gated_clk   (lms_clk)
  );

  // canceller and slicer
  xtc_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk        (fir_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_first (word_group == 6'd0),
    .agg_live   (agg_live),
    .taps       (taps),
    .live_out   (live_out),
    .dl_wdata   (dl_wdata),
    .valid_c6   (valid_c6),
    .start_c5   (start_c5),
    .pairs_c6   (pairs_c6)
  );

  // deinterleave and decode
  xtc_decoder u_decoder (
    .clk                (decoder_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .wake               (wake),
    .word_group         (word_group),
    .running            (running),
    .valid_c6           (valid_c6),
    .start_c5           (start_c5),
    .pairs_c6           (pairs_c6),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .stat_corrected     (stat_corrected),
    .stat_uncorrectable (stat_uncorrectable),
    .valid_c71          (valid_c71),
    .valid_c72          (valid_c72),
    .first_c72          (first_c72),
    .pairs_c72          (pairs_c72),
    .keep_c72           (keep_c72)
  );

  // tap adaptation
  xtc_lms #(
    .TAPS (TAPS)
  ) u_lms (
    .clk         (lms_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .dl_rdata    (dl_rdata),
    .agg_delayed (agg_delayed),
    .valid_c71   (valid_c71),
    .valid_c72   (valid_c72),
    .first_c72   (first_c72),
    .pairs_c72   (pairs_c72),
    .keep_c72    (keep_c72),
    .lms_enable  (lms_enable_q),
    .step        (step_q),
    .tap_write   (tap_write_q),
    .tap_index   (tap_index_q),
    .tap_wdata   (tap_wdata_q),
    .taps        (taps),
    .tap_rdata   (tap_rdata),
    .tap_refresh (tap_refresh)
  );

  // chains are stitched on the database
  assign scan_out = '0;

endmodule
