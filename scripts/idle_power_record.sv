`timescale 1ps/1ps

module idle_power_record;

  xtc_tb bench ();

  // ports, grouped as the replay applies them
  wire [5:0] clocks = {bench.dut.core_clk, bench.dut.pclk, bench.dut.fwd_clk3, bench.dut.fwd_clk2, bench.dut.fwd_clk1,
                       bench.dut.fwd_clk0};
  wire [178:0] data = {bench.dut.rst_n, bench.dut.presetn,
                       bench.dut.fe_start3, bench.dut.fe_valid3, bench.dut.fe_data3,
                       bench.dut.fe_start2, bench.dut.fe_valid2, bench.dut.fe_data2,
                       bench.dut.fe_start1, bench.dut.fe_valid1, bench.dut.fe_data1,
                       bench.dut.fe_start0, bench.dut.fe_valid0, bench.dut.fe_data0,
                       bench.dut.apb_addr, bench.dut.apb_sel, bench.dut.apb_enable, bench.dut.apb_write,
                       bench.dut.apb_wdata, bench.dut.scan_en, bench.dut.scan_mode, bench.dut.scan_in};
  wire [77:0] outputs = {bench.dut.fec_data, bench.dut.fec_valid, bench.dut.apb_rdata, bench.dut.apb_ready,
                         bench.dut.apb_slverr, bench.dut.scan_out};

  int file;

  initial begin
    string name;
    name = "ports.txt";
    void'($value$plusargs("record_file=%s", name));
    file = $fopen(name, "w");
  end

  always @(clocks or data or outputs) begin
    $fwrite(file, "%0d %h %h %h\n", $time, clocks, data, outputs);
  end

  final begin
    $fclose(file);
  end

endmodule
