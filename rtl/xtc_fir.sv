module xtc_fir #(
  parameter int TAPS = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        word_valid,
  input  logic [27:0]                 word_data,
  input  logic                        word_first,
  input  logic [83:0]                 agg_live,
  input  logic [3*TAPS-1:0][11:0]     taps,
  output logic [27:0]                 live_out,
  output logic [63:0]                 dl_wdata,
  output logic                        valid_c6,
  output logic                        start_c5,
  output logic [7:0]                  pairs_c6
);

  localparam int PREVIOUS = TAPS - 1;
  localparam int OPERANDS = 3 * TAPS + 1;
  localparam int ACC_WIDTH = 24;

  logic valid_c1;
  logic valid_c2;
  logic valid_c3;
  logic valid_c4;
  logic valid_c5;
  logic first_c1;
  logic first_c2;
  logic first_c3;
  logic first_c4;
  logic first_c5;

  logic clk_c1;
  logic clk_c2;
  logic clk_c3;
  logic clk_c4;
  logic clk_c5;
  logic clk_c6;

  logic [27:0]                             own_c1;
  logic [27:0]                             own_c2;
  logic [27:0]                             own_c3;
  logic [27:0]                             own_c4;
  logic [2:0][3:0][6:0]                    agg_c2;
  logic [2:0][PREVIOUS-1:0][6:0]           previous_c2;
  logic [3:0][2:0][TAPS-1:0][18:0]         product_c3;
  logic [3:0][ACC_WIDTH-1:0]               acc_c4;

  // stage valids and group starts
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_c1 <= 1'b0;
      valid_c2 <= 1'b0;
      valid_c3 <= 1'b0;
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
      valid_c6 <= 1'b0;
      first_c1 <= 1'b0;
      first_c2 <= 1'b0;
      first_c3 <= 1'b0;
      first_c4 <= 1'b0;
      first_c5 <= 1'b0;
    end else begin
      valid_c1 <= word_valid;
      valid_c2 <= valid_c1;
      valid_c3 <= valid_c2;
      valid_c4 <= valid_c3;
      valid_c5 <= valid_c4;
      valid_c6 <= valid_c5;
      first_c1 <= word_first;
      first_c2 <= first_c1;
      first_c3 <= first_c2;
      first_c4 <= first_c3;
      first_c5 <= first_c4;
    end
  end

  // group start of a valid word, the only one that restarts the decoder's group count
  assign start_c5 = valid_c5 & first_c5;

  // stage clock gates
  clock_gate u_gate_c1 (
    .clk         (clk),
    .enable      (rst | word_valid | valid_c1),
    .test_enable (scan_en),
    .gated_clk   (clk_c1)
  );

  // the aggressor registers also serve as the previous word of the next valid word
  clock_gate u_gate_c2 (
    .clk         (clk),
    .enable      (word_valid | valid_c1),
    .test_enable (scan_en),
    .gated_clk   (clk_c2)
  );

  clock_gate u_gate_c3 (
    .clk         (clk),
    .enable      (valid_c2),
    .test_enable (scan_en),
    .gated_clk   (clk_c3)
  );

  clock_gate u_gate_c4 (
    .clk         (clk),
    .enable      (valid_c3),
    .test_enable (scan_en),
    .gated_clk   (clk_c4)
  );

  clock_gate u_gate_c5 (
    .clk         (clk),
    .enable      (rst | valid_c4 | valid_c5),
    .test_enable (scan_en),
    .gated_clk   (clk_c5)
  );

  clock_gate u_gate_c6 (
    .clk         (clk),
    .enable      (valid_c5),
    .test_enable (scan_en),
    .gated_clk   (clk_c6)
  );

  // c1 live samples
  always_ff @(posedge clk_c1) begin
    if (rst) begin
      live_out <= '0;
    end else if (word_valid) begin
      live_out <= word_data;
    end else begin
      live_out <= '0;
    end
  end

  always_ff @(posedge clk_c1) begin
    own_c1 <= word_data;
  end

  // c2 aggressor samples
  always_ff @(posedge clk_c2) begin
    agg_c2 <= agg_live;
    own_c2 <= own_c1;
  end

  for (genvar aggressor = 0; aggressor < 3; aggressor++) begin : previous_g
    always_ff @(posedge clk_c2) begin
      if (first_c1) begin
        previous_c2[aggressor] <= '0;
      end else begin
        previous_c2[aggressor] <= agg_c2[aggressor][3:4-PREVIOUS];
      end
    end
  end

  // c3 products
  for (genvar slot = 0; slot < 4; slot++) begin : slot_g
    for (genvar aggressor = 0; aggressor < 3; aggressor++) begin : aggressor_g
      for (genvar tap = 0; tap < TAPS; tap++) begin : tap_g
        logic [6:0]  sample;
        logic [18:0] product;

        if (slot >= tap) begin : current_g
          assign sample = agg_c2[aggressor][slot-tap];
        end else begin : earlier_g
          assign sample = previous_c2[aggressor][PREVIOUS+slot-tap];
        end

        xtc_multiplier u_multiplier (
          .sample  (sample),
          .tap     (taps[aggressor*TAPS+tap]),
          .product (product)
        );

        always_ff @(posedge clk_c3) begin
          product_c3[slot][aggressor][tap] <= product;
        end
      end
    end
  end

  always_ff @(posedge clk_c3) begin
    own_c3 <= own_c2;
  end

  // c4 sum per slot, rounding offset of 128 folded in
  for (genvar slot = 0; slot < 4; slot++) begin : sum_g
    logic [OPERANDS-1:0][ACC_WIDTH-1:0] operand;
    logic [ACC_WIDTH-1:0]               sum;
    logic [ACC_WIDTH-1:0]               carry;
    logic [ACC_WIDTH-1:0]               total;

    for (genvar aggressor = 0; aggressor < 3; aggressor++) begin : aggressor_g
      for (genvar tap = 0; tap < TAPS; tap++) begin : tap_g
        assign operand[aggressor*TAPS+tap] = ACC_WIDTH'(signed'(product_c3[slot][aggressor][tap]));
      end
    end

    assign operand[OPERANDS-1] = {{(ACC_WIDTH-17){own_c3[7*slot+6]}}, own_c3[7*slot+:7], 10'd128};

    xtc_carry_save #(
      .OPERANDS (OPERANDS),
      .WIDTH    (ACC_WIDTH)
    ) u_tree (
      .operand (operand),
      .sum     (sum),
      .carry   (carry)
    );

    xtc_adder #(
      .WIDTH (ACC_WIDTH)
    ) u_adder (
      .a   (sum),
      .b   (carry),
      .sum (total)
    );

    always_ff @(posedge clk_c4) begin
      acc_c4[slot] <= total;
    end
  end

  always_ff @(posedge clk_c4) begin
    own_c4 <= own_c3;
  end

  // c5 round, saturate and delay-line word
  for (genvar slot = 0; slot < 4; slot++) begin : output_g
    logic [ACC_WIDTH-1:0] acc;
    logic                 in_range;
    logic [8:0]           y;

    assign acc = acc_c4[slot];
    assign in_range = (acc[ACC_WIDTH-1:16] == '0) || (acc[ACC_WIDTH-1:16] == '1);
    assign y = in_range ? acc[16:8] : {acc[ACC_WIDTH-1], {8{~acc[ACC_WIDTH-1]}}};

    always_ff @(posedge clk_c5) begin
      if (rst) begin
        dl_wdata[9*slot+:9] <= '0;
        dl_wdata[36+7*slot+:7] <= '0;
      end else if (valid_c4) begin
        dl_wdata[9*slot+:9] <= y;
        dl_wdata[36+7*slot+:7] <= own_c4[7*slot+:7];
      end else begin
        dl_wdata[9*slot+:9] <= '0;
        dl_wdata[36+7*slot+:7] <= '0;
      end
    end
  end

  // c6 slicer, level index from the top two bits of y
  for (genvar slot = 0; slot < 4; slot++) begin : slicer_g
    logic negative;
    logic outer;

    assign negative = dl_wdata[9*slot+8];
    assign outer = dl_wdata[9*slot+8] ^ dl_wdata[9*slot+7];

    always_ff @(posedge clk_c6) begin
      pairs_c6[2*slot+1] <= ~negative;
      pairs_c6[2*slot] <= ~outer;
    end
  end

endmodule
