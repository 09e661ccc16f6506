module xtc_core_delay_line (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       lane_write,
  input  logic [3:0][63:0] write_data,
  input  logic [3:0][63:0] sram_data,
  output logic [6:0]       write_address,
  output logic [6:0]       read_address,
  output logic [3:0]       sram_write,
  output logic [3:0]       sram_read,
  output logic [3:0][63:0] read_data
);

  localparam logic [6:0] DISTANCE = 7'd65;

  logic [6:0]       fill;
  logic             read_enable;
  logic [3:0]       quiet;
  logic [3:0]       zeroed;
  logic [3:0]       lane_enable;
  logic [3:0]       lane_clk;
  logic [3:0]       read_done;
  logic [3:0][7:0]  zero_writes;
  logic             common_enable;
  logic             common_clk;

  // After 128 zero writes in a row, counted from the first read, every word
  // of the lane's SRAM is zero. Further zero writes and all reads are then
  // dropped, and the read register loads zero in place of a dropped read.
  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign quiet[i]       = lane_write[i] && write_data[i] == '0;
    assign zeroed[i]      = zero_writes[i][7];
    assign sram_write[i]  = lane_write[i] && !(zeroed[i] && quiet[i]);
    assign sram_read[i]   = read_enable && !zeroed[i];
    assign lane_enable[i] = !rst_n || read_done[i] || !zeroed[i] || !quiet[i];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[i])
    );

    always_ff @(posedge lane_clk[i]) begin
      if (!rst_n || !read_enable || !quiet[i]) begin
        zero_writes[i] <= '0;
      end else if (!zeroed[i]) begin
        zero_writes[i] <= zero_writes[i] + 8'd1;
      end
    end

    always_ff @(posedge lane_clk[i]) begin
      read_done[i] <= sram_read[i];
    end

    // read register
    always_ff @(posedge lane_clk[i]) begin
      if (read_done[i]) begin
        read_data[i] <= sram_data[i];
      end else begin
        read_data[i] <= '0;
      end
    end
  end

  // addresses stop only while every SRAM is zeroed and stays so, because
  // then no word is written or read and any address reads zero
  assign common_enable = !rst_n || !(&zeroed) || !(&quiet);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (common_enable),
    .test_enable (scan_en),
    .gated_clk   (common_clk)
  );

  // addresses
  always_ff @(posedge common_clk) begin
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
  always_ff @(posedge common_clk) begin
    if (!rst_n) begin
      fill        <= '0;
      read_enable <= 1'b0;
    end else begin
      if (!read_enable && lane_write == 4'b1111) begin
        fill <= fill + 7'd1;
        if (fill == DISTANCE - 7'd1) begin
          read_enable <= 1'b1;
        end
      end
    end
  end

endmodule
