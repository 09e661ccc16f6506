module xtc_reset (
  input  logic       core_clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  output logic [3:0] lane_rst_n,
  output logic       core_rst_n,
  output logic       apb_rst_n
);

  logic core_sync_rst_n;
  logic core_stage_rst_n;

  reset_sync u_core_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  reset_sync u_apb_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  // two registers to every lane and to the top, so all leave reset together
  always_ff @(posedge core_clk) begin
    core_stage_rst_n <= core_sync_rst_n;
    lane_rst_n       <= {4{core_stage_rst_n}};
    core_rst_n       <= core_stage_rst_n;
  end

endmodule
