module xtc_lane_front (
  input  logic        core_clk,
  input  logic        fwd_clk,
  input  logic        lane_rst_n,
  input  logic        scan_en,
  input  logic [27:0] fe_data,
  input  logic        fe_valid,
  input  logic        fe_start,
  input  logic        cfg_enable,
  input  logic        align_go,
  output logic        word_valid,
  output logic [27:0] word_data,
  output logic [5:0]  word_group,
  output logic        holding,
  output logic        running,
  output logic        misalign
);

  logic [5:0]  write_gray;
  logic [4:0]  read_address;
  logic [29:0] read_word;

  xtc_capture_fifo u_fifo (
    .fwd_clk      (fwd_clk),
    .lane_rst_n   (lane_rst_n),
    .scan_en      (scan_en),
    .fe_data      (fe_data),
    .fe_valid     (fe_valid),
    .fe_start     (fe_start),
    .write_gray   (write_gray),
    .read_address (read_address),
    .read_word    (read_word)
  );

  xtc_lane_control u_control (
    .core_clk     (core_clk),
    .lane_rst_n   (lane_rst_n),
    .cfg_enable   (cfg_enable),
    .align_go     (align_go),
    .write_gray   (write_gray),
    .read_address (read_address),
    .read_word    (read_word),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_group   (word_group),
    .holding      (holding),
    .running      (running),
    .misalign     (misalign)
  );

endmodule
