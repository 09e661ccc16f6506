module xtc_capture_fifo (
  input  logic        fwd_clk,
  input  logic        lane_rst_n,
  input  logic        scan_en,
  input  logic [27:0] fe_data,
  input  logic        fe_valid,
  input  logic        fe_start,
  output logic [5:0]  write_gray,
  input  logic [4:0]  read_address,
  output logic [29:0] read_word
);

  logic        capture_rst_n;
  logic [27:0] capture_data;
  logic        capture_valid;
  logic        capture_start;
  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_next;
  logic [29:0] entry_word [32];

  reset_sync u_reset_sync (
    .clk         (fwd_clk),
    .async_rst_n (lane_rst_n),
    .sync_rst_n  (capture_rst_n)
  );

  // capture register, the only loads of the pins
  always_ff @(posedge fwd_clk) begin
    capture_data  <= fe_data;
    capture_valid <= fe_valid;
    capture_start <= fe_start;
  end

  // write pointer
  assign write_pointer_next = write_pointer + 6'd1;

  always_ff @(posedge fwd_clk) begin
    if (!capture_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // entries
  // flags are written in every cycle, samples only for valid words
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic flags_enable;
    logic data_enable;
    logic flags_clk;
    logic data_clk;
    logic [1:0]  flags;
    logic [27:0] data;

    assign flags_enable = write_pointer[4:0] == 5'(i);
    assign data_enable  = flags_enable & capture_valid;

    clock_gate u_flags_gate (
      .clk         (fwd_clk),
      .enable      (flags_enable),
      .test_enable (scan_en),
      .gated_clk   (flags_clk)
    );

    clock_gate u_data_gate (
      .clk         (fwd_clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge flags_clk) begin
      flags <= {capture_start, capture_valid};
    end

    always_ff @(posedge data_clk) begin
      data <= capture_data;
    end

    assign entry_word[i] = {flags, data};
  end

  // read port
  assign read_word = entry_word[read_address];

endmodule
