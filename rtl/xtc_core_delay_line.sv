module xtc_core_delay_line (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane_write,
  input  logic [3:0][63:0] sram_data,
  output logic [6:0]       write_address,
  output logic [6:0]       read_address,
  output logic             read_enable,
  output logic [3:0][63:0] read_data
);

  localparam logic [6:0] DISTANCE = 7'd65;

  logic [6:0] fill;
  logic       read_valid;

  // addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address  <= -DISTANCE;
    end else begin
      write_address <= write_address + 7'd1;
      read_address  <= read_address + 7'd1;
    end
  end

  // reads start once the read address holds a word written since reset,
  // so the delayed buses carry zeros rather than stale or unknown words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill        <= '0;
      read_enable <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      read_valid <= read_enable;
      if (!read_enable && lane_write == 4'b1111) begin
        fill <= fill + 7'd1;
        if (fill == DISTANCE - 7'd1) begin
          read_enable <= 1'b1;
        end
      end
    end
  end

  // read registers
  always_ff @(posedge clk) begin
    if (!read_valid) begin
      read_data <= '0;
    end else begin
      read_data <= sram_data;
    end
  end

endmodule
