module xtc_regfile #(
  parameter int TAPS = 2
) (
  input  logic             pclk,
  input  logic             apb_rst_n,
  input  logic             scan_en,
  input  logic [11:0]      apb_addr,
  input  logic             apb_sel,
  input  logic             apb_write,
  input  logic [11:0]      apb_wdata,
  output logic [31:0]      apb_rdata,
  output logic             apb_ready,
  output logic             apb_slverr,
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic [3:0]       lane_enable,
  output logic             lms_enable,
  output logic [3:0]       step,
  output logic [3:0]       tap_write,
  output logic [3:0]       tap_index,
  output logic [11:0]      tap_wdata,
  input  logic [3:0][11:0] tap_rdata,
  input  logic [3:0][3:0]  corrected,
  input  logic [3:0][3:0]  uncorrectable,
  input  logic [3:0]       misalign,
  input  logic [3:0]       align_miss,
  input  logic [3:0]       holding,
  input  logic [3:0]       running
);

  logic        request;
  logic [6:0]  request_address;
  logic        request_write;
  logic [11:0] request_data;
  logic        acknowledge;
  logic        error;
  logic [15:0] snapshot;

  xtc_apb_slave #(
    .TAPS (TAPS)
  ) u_apb (
    .clk             (pclk),
    .rst_n           (apb_rst_n),
    .scan_en         (scan_en),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .error           (error),
    .snapshot        (snapshot)
  );

  xtc_core_registers u_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .error           (error),
    .snapshot        (snapshot),
    .lane_enable     (lane_enable),
    .lms_enable      (lms_enable),
    .step            (step),
    .tap_write       (tap_write),
    .tap_index       (tap_index),
    .tap_wdata       (tap_wdata),
    .tap_rdata       (tap_rdata),
    .corrected       (corrected),
    .uncorrectable   (uncorrectable),
    .misalign        (misalign),
    .align_miss      (align_miss),
    .holding         (holding),
    .running         (running)
  );

endmodule
