`timescale 1ps/1ps

module idle_power_replay;

  logic [5:0]   clocks = '0;
  logic [178:0] data = '0;
  wire  [77:0]  outputs;

  xtc_top dut (
    .core_clk   (clocks[5]),
    .pclk       (clocks[4]),
    .fwd_clk3   (clocks[3]),
    .fwd_clk2   (clocks[2]),
    .fwd_clk1   (clocks[1]),
    .fwd_clk0   (clocks[0]),
    .rst_n      (data[178]),
    .presetn    (data[177]),
    .fe_start3  (data[176]),
    .fe_valid3  (data[175]),
    .fe_data3   (data[174:147]),
    .fe_start2  (data[146]),
    .fe_valid2  (data[145]),
    .fe_data2   (data[144:117]),
    .fe_start1  (data[116]),
    .fe_valid1  (data[115]),
    .fe_data1   (data[114:87]),
    .fe_start0  (data[86]),
    .fe_valid0  (data[85]),
    .fe_data0   (data[84:57]),
    .apb_addr   (data[56:45]),
    .apb_sel    (data[44]),
    .apb_enable (data[43]),
    .apb_write  (data[42]),
    .apb_wdata  (data[41:10]),
    .scan_en    (data[9]),
    .scan_mode  (data[8]),
    .scan_in    (data[7:0]),
    .fec_data   (outputs[77:46]),
    .fec_valid  (outputs[45:42]),
    .apb_rdata  (outputs[41:10]),
    .apb_ready  (outputs[9]),
    .apb_slverr (outputs[8]),
    .scan_out   (outputs[7:0])
  );

  // The bench changes every input of an instant before a register samples it, so data and clocks of an
  // instant are applied together. Outputs are compared at the start of the next instant, once settled.
  // The scan chains exist only in the netlist, so scan_out is not compared.
  initial begin
    string name;
    string trace;
    int file;
    longint from_ps;
    longint to_ps;
    longint time_ps;
    logic [5:0] next_clocks;
    logic [178:0] next_data;
    logic [77:0] next_expected;
    logic [77:0] expected;
    longint lines;
    longint mismatches;
    name = "ports.txt";
    trace = "activity.saif";
    from_ps = 0;
    to_ps = 0;
    void'($value$plusargs("record_file=%s", name));
    void'($value$plusargs("trace_file=%s", trace));
    if ($value$plusargs("trace_from_ns=%d", from_ps)) begin
      from_ps *= 1000;
    end
    if ($value$plusargs("trace_to_ns=%d", to_ps)) begin
      to_ps *= 1000;
    end
    file = $fopen(name, "r");
    if (file == 0 || to_ps <= from_ps) begin
      $display("REPLAY cannot read %s or the window %0d to %0d ps", name, from_ps, to_ps);
      $finish;
    end
    lines = 0;
    mismatches = 0;
    expected = '0;
    while ($fscanf(file, "%d %h %h %h\n", time_ps, next_clocks, next_data, next_expected) == 4
           && time_ps <= to_ps) begin
      if (time_ps > $time) begin
        if ($time <= from_ps && time_ps > from_ps) begin
          #(from_ps - $time);
          $dumpfile(trace);
          $dumpvars(0, dut);
        end
        #(time_ps - $time);
        mismatches += longint'($time > from_ps && outputs[77:8] !== expected[77:8]);
      end
      data = next_data;
      clocks = next_clocks;
      expected = next_expected;
      lines++;
    end
    if ($time > from_ps) begin
      #(to_ps - $time);
      mismatches += longint'(outputs[77:8] !== expected[77:8]);
      $display("REPLAY lines %0d mismatches %0d end_ns %0d", lines, mismatches, $time / 1000);
    end else begin
      $display("REPLAY the recording ends before the window");
    end
    $finish;
  end

endmodule
