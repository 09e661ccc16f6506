module xtc_output (
  input  logic            clk,
  input  logic [3:0][7:0] lane_data,
  input  logic [3:0]      lane_valid,
  output logic [31:0]     fec_data,
  output logic [3:0]      fec_valid
);

  // lanes already force out_data to zero while out_valid is low
  always_ff @(posedge clk) begin
    fec_data  <= lane_data;
    fec_valid <= lane_valid;
  end

endmodule
