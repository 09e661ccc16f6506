module xtc_core_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic [6:0]       request_address,
  input  logic             request_write,
  input  logic [11:0]      request_data,
  output logic             acknowledge,
  output logic             error,
  output logic [15:0]      snapshot,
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

  // cycles of a transfer after the one that captures it
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] CAPTURE = 3'd4;
  localparam logic [2:0] LAST = 3'd5;

  typedef enum logic [1:0] {
    READ_COUNTER,
    READ_CONTROL,
    READ_STATUS,
    READ_TAP
  } read_source_t;

  logic             request_seen;
  logic [4:0]       error_hold;
  logic [2:0]       phase;
  logic [6:0]       address;
  logic             write;
  logic [11:0]      data;
  logic             is_tap;
  logic [4:0]       word;
  logic [1:0]       lane;
  logic [3:0]       counter_index;
  logic             decode_write;
  logic [3:0]       clear;
  logic [7:0]       status;
  logic [11:0]      tap_value;
  logic [15:0]      read_value;
  logic [15:0][15:0] counts;
  logic [15:0]      counter_select;
  logic [15:0]      selected_count;
  logic [15:0]      count_value;
  read_source_t     source;
  logic             transfer_enable;
  logic             transfer_clk;
  logic [15:0]      counter_active;
  logic [3:0]       lane_events;
  logic [3:0]       lane_clk;

  synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // transfer registers load only while a transfer is open or err is high
  assign transfer_enable = !rst_n || request_seen || acknowledge || error || phase != 3'd0;

  clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (transfer_enable),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  // rst_n raises error, which falls only once request has been seen low,
  // so a request left over from before the reset is never performed. It is
  // held for 32 cycles first, so that a request that the pclk side raised
  // before its synchronizer showed error has reached this side by then.
  always_ff @(posedge transfer_clk) begin
    if (!rst_n) begin
      error_hold <= '1;
    end else if (error_hold != '0) begin
      error_hold <= error_hold - 5'd1;
    end
  end

  always_ff @(posedge transfer_clk) begin
    if (!rst_n) begin
      phase       <= '0;
      acknowledge <= 1'b0;
      error       <= 1'b1;
    end else if (error) begin
      if (!request_seen && error_hold == '0) begin
        error <= 1'b0;
      end
    end else if (acknowledge) begin
      if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end else if (phase == LAST) begin
      phase       <= '0;
      acknowledge <= 1'b1;
    end else if (phase != 3'd0 || request_seen) begin
      phase <= phase + 3'd1;
    end
  end

  // the pclk side holds these while request is high
  always_ff @(posedge transfer_clk) begin
    if (phase == 3'd0 && request_seen && !acknowledge && !error) begin
      address <= request_address;
      write   <= request_write;
      data    <= request_data;
    end
  end

  // decode
  assign is_tap        = address[6];
  assign lane          = address[5:4];
  assign word          = address[4:0];
  assign counter_index = 4'(word - 5'd8);
  assign decode_write  = phase == DECODE && write;

  // control
  always_ff @(posedge transfer_clk) begin
    if (!rst_n) begin
      lane_enable <= 4'hf;
      lms_enable  <= 1'b1;
      step        <= 4'd7;
    end else if (decode_write && !is_tap && word == 5'd1) begin
      lane_enable <= data[3:0];
      lms_enable  <= data[4];
      step        <= data[11:8];
    end
  end

  // clear
  always_ff @(posedge transfer_clk) begin
    if (!rst_n) begin
      clear <= '0;
    end else if (decode_write && !is_tap && word == 5'd3) begin
      clear <= data[3:0];
    end else begin
      clear <= '0;
    end
  end

  // tap access
  always_ff @(posedge transfer_clk) begin
    if (!rst_n) begin
      tap_write <= '0;
      tap_index <= '0;
      tap_wdata <= '0;
    end else begin
      tap_write <= '0;
      if (phase == DECODE && is_tap) begin
        tap_index <= address[3:0];
        if (write) begin
          tap_write[lane] <= 1'b1;
          tap_wdata       <= data;
        end
      end
    end
  end

  // read source
  always_ff @(posedge transfer_clk) begin
    if (phase == DECODE) begin
      counter_select <= 16'd1 << counter_index;
      if (is_tap) begin
        source <= READ_TAP;
      end else if (word == 5'd1) begin
        source <= READ_CONTROL;
      end else if (word == 5'd2) begin
        source <= READ_STATUS;
      end else begin
        source <= READ_COUNTER;
      end
    end
  end

  always_comb begin
    selected_count = '0;
    for (int i = 0; i < 16; i++) begin
      selected_count = selected_count | (counts[i] & {16{counter_select[i]}});
    end
  end

  // tap_rdata follows tap_index by two cycles at the lane pins
  always_ff @(posedge transfer_clk) begin
    if (phase == CAPTURE) begin
      tap_value   <= tap_rdata[lane];
      count_value <= selected_count;
    end
  end

  // counters
  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign lane_events[i] = !rst_n
                         || clear[i]
                         || corrected[i] != '0
                         || uncorrectable[i] != '0
                         || misalign[i]
                         || align_miss[i]
                         || counter_active[4 * i +: 4] != '0;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (lane_events[i]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[i])
    );

    xtc_core_counter #(
      .EVENTS (4)
    ) u_corrected (
      .clk    (lane_clk[i]),
      .rst_n  (rst_n),
      .clear  (clear[i]),
      .events (corrected[i]),
      .count  (counts[4 * i]),
      .active (counter_active[4 * i])
    );

    xtc_core_counter #(
      .EVENTS (4)
    ) u_uncorrectable (
      .clk    (lane_clk[i]),
      .rst_n  (rst_n),
      .clear  (clear[i]),
      .events (uncorrectable[i]),
      .count  (counts[4 * i + 1]),
      .active (counter_active[4 * i + 1])
    );

    xtc_core_counter u_misalign (
      .clk    (lane_clk[i]),
      .rst_n  (rst_n),
      .clear  (clear[i]),
      .events (misalign[i]),
      .count  (counts[4 * i + 2]),
      .active (counter_active[4 * i + 2])
    );

    xtc_core_counter u_align_miss (
      .clk    (lane_clk[i]),
      .rst_n  (rst_n),
      .clear  (clear[i]),
      .events (align_miss[i]),
      .count  (counts[4 * i + 3]),
      .active (counter_active[4 * i + 3])
    );
  end

  // status is read only at LAST, so it need not follow the lanes between transfers
  always_ff @(posedge transfer_clk) begin
    status <= {holding, running};
  end

  // read snapshot
  always_comb begin
    case (source)
      READ_CONTROL: read_value = {4'd0, step, 3'd0, lms_enable, lane_enable};
      READ_STATUS:  read_value = {8'd0, status};
      READ_TAP:     read_value = {{4{tap_value[11]}}, tap_value};
      default:      read_value = count_value;
    endcase
  end

  // no reset: after rst_n the pclk side can still sample it under an old
  // acknowledge, so it changes only in a transfer
  always_ff @(posedge transfer_clk) begin
    if (phase == LAST && !write) begin
      snapshot <= read_value;
    end
  end

endmodule
