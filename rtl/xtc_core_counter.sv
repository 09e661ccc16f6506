module xtc_core_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [EVENTS-1:0] events,
  output logic [15:0]       count,
  output logic              active
);

  logic [2:0]  increment;
  logic [16:0] sum;

  function automatic logic [2:0] ones(input logic [EVENTS-1:0] value);
    logic [2:0] total;
    total = '0;
    for (int i = 0; i < EVENTS; i++) begin
      total = total + 3'(value[i]);
    end
    return total;
  endfunction

  assign sum    = {1'b0, count} + {14'd0, increment};
  assign active = increment != '0;

  always_ff @(posedge clk) begin
    increment <= ones(events);
  end

  // a clear wins over an increment in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hffff;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
