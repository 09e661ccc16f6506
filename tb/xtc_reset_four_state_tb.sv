`timescale 1ps/1ps

module xtc_reset_four_state_tb;

  localparam int LANES = 4;
  localparam int CORE_PERIOD = 941;
  localparam int PCLK_PERIOD = 10000;
  localparam int CORE_RESET = 8000;
  localparam int APB_RESET = 20000;
  localparam int GROUP = 64;
  localparam int QUIET_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 1200;
  localparam int REPORT_LIMIT = 10;

  // arbitrary phases of the first rising edges
  localparam int CORE_PHASE = 137;
  localparam int FORWARD_PHASE = 389;
  localparam int FORWARD_STEP = 224;
  localparam int PCLK_PHASE = 3300;

  logic        core_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        fwd_clk [LANES];
  logic        rst_n;
  logic        presetn;
  logic [27:0] fe_data [LANES];
  logic        fe_valid [LANES];
  logic        fe_start [LANES];
  wire  [31:0] fec_data;
  wire  [3:0]  fec_valid;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire  [7:0]  scan_out;

  xtc_top dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .fwd_clk0   (fwd_clk[0]),
    .fwd_clk1   (fwd_clk[1]),
    .fwd_clk2   (fwd_clk[2]),
    .fwd_clk3   (fwd_clk[3]),
    .fe_data0   (fe_data[0]),
    .fe_data1   (fe_data[1]),
    .fe_data2   (fe_data[2]),
    .fe_data3   (fe_data[3]),
    .fe_valid0  (fe_valid[0]),
    .fe_valid1  (fe_valid[1]),
    .fe_valid2  (fe_valid[2]),
    .fe_valid3  (fe_valid[3]),
    .fe_start0  (fe_start[0]),
    .fe_start1  (fe_start[1]),
    .fe_start2  (fe_start[2]),
    .fe_start3  (fe_start[3]),
    .fec_data   (fec_data),
    .fec_valid  (fec_valid),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // clocks
  initial begin
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD - CORE_PERIOD / 2);
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_forward
    initial begin
      fwd_clk[lane] = 1'b0;
      #((FORWARD_PHASE + FORWARD_STEP * lane) % CORE_PERIOD);
      forever begin
        fwd_clk[lane] = 1'b1;
        #(CORE_PERIOD / 2);
        fwd_clk[lane] = 1'b0;
        #(CORE_PERIOD - CORE_PERIOD / 2);
      end
    end
  end

  // front end, driven at the falling edge of each forwarded clock
  logic traffic = 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_front_end
    integer word = 0;
    integer seed = lane + 1;

    initial begin
      fe_data[lane] = '0;
      fe_valid[lane] = 1'b0;
      fe_start[lane] = 1'b0;
    end

    always @(negedge fwd_clk[lane]) begin
      if (traffic) begin
        fe_data[lane] <= $random(seed);
        fe_valid[lane] <= 1'b1;
        fe_start[lane] <= word % GROUP == 0;
        word <= word + 1;
      end else begin
        fe_data[lane] <= '0;
        fe_valid[lane] <= 1'b0;
        fe_start[lane] <= 1'b0;
        word <= 0;
      end
    end
  end

  // checks
  logic   core_check = 1'b0;
  logic   apb_check = 1'b0;
  integer errors = 0;
  integer core_cycles = 0;
  integer apb_cycles = 0;
  integer valid_cycles = 0;
  integer responses = 0;

  task automatic unknown(input string name, input string value);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("error %0t ps: %s is %s", $time, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_check) begin
      core_cycles = core_cycles + 1;
      if ((^fec_valid) === 1'bx) begin
        unknown("fec_valid", $sformatf("%b", fec_valid));
      end
      if ((^fec_data) === 1'bx) begin
        unknown("fec_data", $sformatf("%h", fec_data));
      end
      if (fec_valid !== 4'd0) begin
        valid_cycles = valid_cycles + 1;
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_check) begin
      apb_cycles = apb_cycles + 1;
      if ((^apb_ready) === 1'bx) begin
        unknown("apb_ready", $sformatf("%b", apb_ready));
      end
      if ((^apb_slverr) === 1'bx) begin
        unknown("apb_slverr", $sformatf("%b", apb_slverr));
      end
      if (apb_ready === 1'b1 && (^apb_rdata) === 1'bx) begin
        unknown("apb_rdata", $sformatf("%h", apb_rdata));
      end
    end
  end

  // apb master, driven at the falling edge of pclk
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    integer cycles;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    cycles = 0;
    while (apb_ready !== 1'b1 && cycles < 100) begin
      @(negedge pclk);
      cycles = cycles + 1;
    end
    if (apb_ready === 1'b1) begin
      responses = responses + 1;
      $display("apb %s %h: rdata %h slverr %b", write ? "write" : "read ", address, apb_rdata, apb_slverr);
    end else begin
      errors = errors + 1;
      $display("error %0t ps: access to %h never ended", $time, address);
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = '0;
  endtask

  task automatic quiet(input integer cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // both resets fall from unknown after the first picosecond, so their
  // asynchronous assertion is seen before the first clock edge
  initial begin
    #1;
    rst_n = 1'b0;
    #(CORE_RESET);
    rst_n = 1'b1;
    core_check = 1'b1;
  end

  initial begin
    #1;
    presetn = 1'b0;
    #(APB_RESET);
    presetn = 1'b1;
    apb_check = 1'b1;

    // lanes invalid, apb idle
    quiet(QUIET_CYCLES);

    // traffic and accesses
    traffic = 1'b1;
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h004, '0);
    apb_access(1'b1, 12'h004, 32'h0000_071F);
    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b0, 12'h020, '0);
    apb_access(1'b1, 12'h100, 32'h0000_0000);
    apb_access(1'b0, 12'h144, '0);
    apb_access(1'b0, 12'h0F0, '0);
    apb_access(1'b1, 12'h000, 32'h1);
    quiet(TRAFFIC_CYCLES);

    // lanes invalid again, apb idle
    traffic = 1'b0;
    quiet(QUIET_CYCLES);

    $display("checked %0d core_clk cycles (%0d with a lane valid) and %0d pclk cycles, %0d apb responses",
             core_cycles, valid_cycles, apb_cycles, responses);
    if (valid_cycles == 0) begin
      errors = errors + 1;
      $display("error: no lane ever became valid");
    end
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
