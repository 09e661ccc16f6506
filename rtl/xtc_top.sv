module xtc_top (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        fwd_clk0,
  input  logic        fwd_clk1,
  input  logic        fwd_clk2,
  input  logic        fwd_clk3,
  input  logic [27:0] fe_data0,
  input  logic [27:0] fe_data1,
  input  logic [27:0] fe_data2,
  input  logic [27:0] fe_data3,
  input  logic        fe_valid0,
  input  logic        fe_valid1,
  input  logic        fe_valid2,
  input  logic        fe_valid3,
  input  logic        fe_start0,
  input  logic        fe_start1,
  input  logic        fe_start2,
  input  logic        fe_start3,
  output logic [31:0] fec_data,
  output logic [3:0]  fec_valid,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // must equal the default of xtc_lane
  localparam int TAPS = 2;

  logic [3:0]        lane_rst_n;
  logic              core_rst_n;
  logic              apb_rst_n;

  logic [3:0][27:0]  live_out;
  logic [3:0][83:0]  agg_live;
  logic [3:0][63:0]  dl_wdata;
  logic [3:0]        dl_wen;
  logic [3:0][35:0]  dl_rdata;
  logic [3:0][83:0]  agg_delayed;
  logic [3:0][7:0]   out_data;
  logic [3:0]        out_valid;

  logic [3:0]        lane_enable;
  logic              lms_enable;
  logic [3:0]        step;
  logic [3:0]        tap_write;
  logic [3:0]        tap_index;
  logic [11:0]       tap_wdata;
  logic [3:0][11:0]  tap_rdata;
  logic [3:0][3:0]   stat_corrected;
  logic [3:0][3:0]   stat_uncorrectable;
  logic [3:0]        stat_misalign;
  logic [3:0]        align_holding;
  logic [3:0]        align_running;
  logic [3:0]        align_go;
  logic [3:0]        align_miss;

  logic [6:0]        write_address;
  logic [6:0]        read_address;
  logic [3:0]        sram_write;
  logic [3:0]        sram_read;
  logic [3:0][63:0]  sram_data;
  logic [3:0][63:0]  read_data;

  logic [3:0][3:0]   lane_scan_in;
  logic [3:0][3:0]   lane_scan_out;

  xtc_reset u_reset (
    .core_clk   (core_clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .lane_rst_n (lane_rst_n),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  // lanes
  xtc_lane u_lane0 (
    .core_clk           (core_clk),
    .fwd_clk            (fwd_clk0),
    .lane_rst_n         (lane_rst_n[0]),
    .fe_data            (fe_data0),
    .fe_valid           (fe_valid0),
    .fe_start           (fe_start0),
    .live_out           (live_out[0]),
    .agg_live           (agg_live[0]),
    .dl_wdata           (dl_wdata[0]),
    .dl_wen             (dl_wen[0]),
    .dl_rdata           (dl_rdata[0]),
    .agg_delayed        (agg_delayed[0]),
    .out_data           (out_data[0]),
    .out_valid          (out_valid[0]),
    .cfg_enable         (lane_enable[0]),
    .cfg_lms_enable     (lms_enable),
    .cfg_step           (step),
    .tap_write          (tap_write[0]),
    .tap_index          (tap_index),
    .tap_wdata          (tap_wdata),
    .tap_rdata          (tap_rdata[0]),
    .stat_corrected     (stat_corrected[0]),
    .stat_uncorrectable (stat_uncorrectable[0]),
    .stat_misalign      (stat_misalign[0]),
    .align_holding      (align_holding[0]),
    .align_running      (align_running[0]),
    .align_go           (align_go[0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (lane_scan_in[0]),
    .scan_out           (lane_scan_out[0])
  );

  xtc_lane u_lane1 (
    .core_clk           (core_clk),
    .fwd_clk            (fwd_clk1),
    .lane_rst_n         (lane_rst_n[1]),
    .fe_data            (fe_data1),
    .fe_valid           (fe_valid1),
    .fe_start           (fe_start1),
    .live_out           (live_out[1]),
    .agg_live           (agg_live[1]),
    .dl_wdata           (dl_wdata[1]),
    .dl_wen             (dl_wen[1]),
    .dl_rdata           (dl_rdata[1]),
    .agg_delayed        (agg_delayed[1]),
    .out_data           (out_data[1]),
    .out_valid          (out_valid[1]),
    .cfg_enable         (lane_enable[1]),
    .cfg_lms_enable     (lms_enable),
    .cfg_step           (step),
    .tap_write          (tap_write[1]),
    .tap_index          (tap_index),
    .tap_wdata          (tap_wdata),
    .tap_rdata          (tap_rdata[1]),
    .stat_corrected     (stat_corrected[1]),
    .stat_uncorrectable (stat_uncorrectable[1]),
    .stat_misalign      (stat_misalign[1]),
    .align_holding      (align_holding[1]),
    .align_running      (align_running[1]),
    .align_go           (align_go[1]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (lane_scan_in[1]),
    .scan_out           (lane_scan_out[1])
  );

  xtc_lane u_lane2 (
    .core_clk           (core_clk),
    .fwd_clk            (fwd_clk2),
    .lane_rst_n         (lane_rst_n[2]),
    .fe_data            (fe_data2),
    .fe_valid           (fe_valid2),
    .fe_start           (fe_start2),
    .live_out           (live_out[2]),
    .agg_live           (agg_live[2]),
    .dl_wdata           (dl_wdata[2]),
    .dl_wen             (dl_wen[2]),
    .dl_rdata           (dl_rdata[2]),
    .agg_delayed        (agg_delayed[2]),
    .out_data           (out_data[2]),
    .out_valid          (out_valid[2]),
    .cfg_enable         (lane_enable[2]),
    .cfg_lms_enable     (lms_enable),
    .cfg_step           (step),
    .tap_write          (tap_write[2]),
    .tap_index          (tap_index),
    .tap_wdata          (tap_wdata),
    .tap_rdata          (tap_rdata[2]),
    .stat_corrected     (stat_corrected[2]),
    .stat_uncorrectable (stat_uncorrectable[2]),
    .stat_misalign      (stat_misalign[2]),
    .align_holding      (align_holding[2]),
    .align_running      (align_running[2]),
    .align_go           (align_go[2]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (lane_scan_in[2]),
    .scan_out           (lane_scan_out[2])
  );

  xtc_lane u_lane3 (
    .core_clk           (core_clk),
    .fwd_clk            (fwd_clk3),
    .lane_rst_n         (lane_rst_n[3]),
    .fe_data            (fe_data3),
    .fe_valid           (fe_valid3),
    .fe_start           (fe_start3),
    .live_out           (live_out[3]),
    .agg_live           (agg_live[3]),
    .dl_wdata           (dl_wdata[3]),
    .dl_wen             (dl_wen[3]),
    .dl_rdata           (dl_rdata[3]),
    .agg_delayed        (agg_delayed[3]),
    .out_data           (out_data[3]),
    .out_valid          (out_valid[3]),
    .cfg_enable         (lane_enable[3]),
    .cfg_lms_enable     (lms_enable),
    .cfg_step           (step),
    .tap_write          (tap_write[3]),
    .tap_index          (tap_index),
    .tap_wdata          (tap_wdata),
    .tap_rdata          (tap_rdata[3]),
    .stat_corrected     (stat_corrected[3]),
    .stat_uncorrectable (stat_uncorrectable[3]),
    .stat_misalign      (stat_misalign[3]),
    .align_holding      (align_holding[3]),
    .align_running      (align_running[3]),
    .align_go           (align_go[3]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (lane_scan_in[3]),
    .scan_out           (lane_scan_out[3])
  );

  // aggressor a of lane i is lane i+a+1 modulo 4
  for (genvar i = 0; i < 4; i++) begin : g_broadcast
    assign agg_live[i]    = {live_out[(i + 3) % 4], live_out[(i + 2) % 4], live_out[(i + 1) % 4]};
    assign agg_delayed[i] = {read_data[(i + 3) % 4][63:36], read_data[(i + 2) % 4][63:36], read_data[(i + 1) % 4][63:36]};
    assign dl_rdata[i]    = read_data[i][35:0];
  end

  // delay line
  sram_2p_128x64 u_sram0 (
    .clk           (core_clk),
    .write_enable  (sram_write[0]),
    .write_address (write_address),
    .write_data    (dl_wdata[0]),
    .read_enable   (sram_read[0]),
    .read_address  (read_address),
    .read_data     (sram_data[0])
  );

  sram_2p_128x64 u_sram1 (
    .clk           (core_clk),
    .write_enable  (sram_write[1]),
    .write_address (write_address),
    .write_data    (dl_wdata[1]),
    .read_enable   (sram_read[1]),
    .read_address  (read_address),
    .read_data     (sram_data[1])
  );

  sram_2p_128x64 u_sram2 (
    .clk           (core_clk),
    .write_enable  (sram_write[2]),
    .write_address (write_address),
    .write_data    (dl_wdata[2]),
    .read_enable   (sram_read[2]),
    .read_address  (read_address),
    .read_data     (sram_data[2])
  );

  sram_2p_128x64 u_sram3 (
    .clk           (core_clk),
    .write_enable  (sram_write[3]),
    .write_address (write_address),
    .write_data    (dl_wdata[3]),
    .read_enable   (sram_read[3]),
    .read_address  (read_address),
    .read_data     (sram_data[3])
  );

  xtc_core_delay_line u_delay_line (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_write    (dl_wen),
    .write_data    (dl_wdata),
    .sram_data     (sram_data),
    .write_address (write_address),
    .read_address  (read_address),
    .sram_write    (sram_write),
    .sram_read     (sram_read),
    .read_data     (read_data)
  );

  xtc_align u_align (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .lane_enable (lane_enable),
    .holding     (align_holding),
    .running     (align_running),
    .go          (align_go),
    .align_miss  (align_miss),
    .group       ()
  );

  xtc_regfile #(
    .TAPS (TAPS)
  ) u_regfile (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .scan_en       (scan_en),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata[11:0]),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_enable   (lane_enable),
    .lms_enable    (lms_enable),
    .step          (step),
    .tap_write     (tap_write),
    .tap_index     (tap_index),
    .tap_wdata     (tap_wdata),
    .tap_rdata     (tap_rdata),
    .corrected     (stat_corrected),
    .uncorrectable (stat_uncorrectable),
    .misalign      (stat_misalign),
    .align_miss    (align_miss),
    .holding       (align_holding),
    .running       (align_running)
  );

  xtc_output u_output (
    .clk        (core_clk),
    .lane_data  (out_data),
    .lane_valid (out_valid),
    .fec_data   (fec_data),
    .fec_valid  (fec_valid)
  );

  // three core_clk chains run through all lanes, one fwd_clk chain per lane;
  // the chain of the top's own flops is stitched on the database
  assign lane_scan_in[0] = {scan_in[3], scan_in[2:0]};
  assign lane_scan_in[1] = {scan_in[4], lane_scan_out[0][2:0]};
  assign lane_scan_in[2] = {scan_in[5], lane_scan_out[1][2:0]};
  assign lane_scan_in[3] = {scan_in[6], lane_scan_out[2][2:0]};

  assign scan_out = {1'b0, lane_scan_out[3][3], lane_scan_out[2][3], lane_scan_out[1][3], lane_scan_out[0][3], lane_scan_out[3][2:0]};

endmodule
