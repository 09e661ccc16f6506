module xtc_lms #(
  parameter int TAPS = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [35:0]             dl_rdata,
  input  logic [83:0]             agg_delayed,
  input  logic                    valid_c71,
  input  logic                    valid_c72,
  input  logic                    first_c72,
  input  logic [7:0]              pairs_c72,
  input  logic [3:0]              keep_c72,
  input  logic                    lms_enable,
  input  logic [3:0]              step,
  input  logic                    tap_write,
  input  logic [3:0]              tap_index,
  input  logic [11:0]             tap_wdata,
  output logic [3*TAPS-1:0][11:0] taps,
  output logic [11:0]             tap_rdata,
  output logic                    tap_refresh
);

  localparam int PREVIOUS = TAPS - 1;
  localparam int COUNT = 3 * TAPS;

  logic update_c73;
  logic update_c74;
  logic update_c75;

  logic clk_c73;
  logic clk_c74;
  logic clk_c75;
  logic clk_tap;

  logic [3:0][8:0]               y_c73;
  logic [2:0][3:0][6:0]          delayed_c73;
  logic [2:0][PREVIOUS-1:0][6:0] previous_c73;
  logic [7:0]                    pairs_c73;
  logic [3:0]                    keep_c73;
  logic [3:0]                    nonzero_c74;
  logic [3:0]                    negative_c74;
  logic [2:0][3:0][6:0]          delayed_c74;
  logic [2:0][PREVIOUS-1:0][6:0] previous_c74;
  logic [COUNT-1:0]              negative_c75;
  logic [COUNT-1:0][8:0]         magnitude_c75;

  logic [3:0] nonzero;
  logic [3:0] negative;
  logic [3:0] read_index;
  logic       tap_written;

  // update valids
  always_ff @(posedge clk) begin
    if (rst) begin
      update_c73 <= 1'b0;
      update_c74 <= 1'b0;
      update_c75 <= 1'b0;
    end else begin
      update_c73 <= valid_c72;
      update_c74 <= update_c73 & lms_enable;
      update_c75 <= update_c74;
    end
  end

  // the delayed samples also serve as the previous word of the next valid word
  clock_gate u_gate_c73 (
    .clk         (clk),
    .enable      (valid_c72 | valid_c71),
    .test_enable (scan_en),
    .gated_clk   (clk_c73)
  );

  clock_gate u_gate_c74 (
    .clk         (clk),
    .enable      (update_c73 & lms_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_c74)
  );

  clock_gate u_gate_c75 (
    .clk         (clk),
    .enable      (update_c74),
    .test_enable (scan_en),
    .gated_clk   (clk_c75)
  );

  clock_gate u_gate_tap (
    .clk         (clk),
    .enable      (rst | update_c75 | tap_write),
    .test_enable (scan_en),
    .gated_clk   (clk_tap)
  );

  // c73 delayed word and reference
  always_ff @(posedge clk_c73) begin
    y_c73 <= dl_rdata;
    delayed_c73 <= agg_delayed;
    pairs_c73 <= pairs_c72;
    keep_c73 <= keep_c72;
  end

  for (genvar aggressor = 0; aggressor < 3; aggressor++) begin : previous_g
    always_ff @(posedge clk_c73) begin
      if (first_c72) begin
        previous_c73[aggressor] <= '0;
      end else begin
        previous_c73[aggressor] <= delayed_c73[aggressor][3:4-PREVIOUS];
      end
    end
  end

  // error sign against the reference level
  for (genvar slot = 0; slot < 4; slot++) begin : sign_g
    logic [9:0] level;
    logic [9:0] error;

    always_comb begin
      case (pairs_c73[2*slot+:2])
        2'b00:   level = -10'sd192;
        2'b01:   level = -10'sd64;
        2'b11:   level = 10'sd64;
        default: level = 10'sd192;
      endcase
    end

    assign error = 10'(signed'(y_c73[slot])) - level;
    assign nonzero[slot] = keep_c73[slot] & (error != '0);
    assign negative[slot] = error[9];
  end

  // c74 signs and delayed samples
  always_ff @(posedge clk_c74) begin
    nonzero_c74 <= nonzero;
    negative_c74 <= negative;
    delayed_c74 <= delayed_c73;
    previous_c74 <= previous_c73;
  end

  // c75 gradient sums as sign and magnitude
  for (genvar aggressor = 0; aggressor < 3; aggressor++) begin : aggressor_g
    for (genvar tap = 0; tap < TAPS; tap++) begin : tap_g
      localparam int INDEX = aggressor * TAPS + tap;

      logic [4:0][9:0] operand;
      logic [2:0]      negations;
      logic [9:0]      sum;
      logic [9:0]      carry;
      logic [9:0]      gradient;
      logic [8:0]      absolute;

      for (genvar slot = 0; slot < 4; slot++) begin : slot_g
        logic [6:0] sample;

        if (slot >= tap) begin : current_g
          assign sample = delayed_c74[aggressor][slot-tap];
        end else begin : earlier_g
          assign sample = previous_c74[aggressor][PREVIOUS+slot-tap];
        end

        assign operand[slot] = (10'(signed'(sample)) ^ {10{negative_c74[slot]}}) & {10{nonzero_c74[slot]}};
      end

      // the +1 of every negated sample
      assign negations = 3'(nonzero_c74[0] & negative_c74[0]) + 3'(nonzero_c74[1] & negative_c74[1])
                       + 3'(nonzero_c74[2] & negative_c74[2]) + 3'(nonzero_c74[3] & negative_c74[3]);
      assign operand[4] = 10'(negations);

      xtc_carry_save #(
        .OPERANDS (5),
        .WIDTH    (10)
      ) u_tree (
        .operand (operand),
        .sum     (sum),
        .carry   (carry)
      );

      xtc_adder #(
        .WIDTH (10)
      ) u_adder (
        .a   (sum),
        .b   (carry),
        .sum (gradient)
      );

      assign absolute = gradient[9] ? 9'(-gradient) : gradient[8:0];

      always_ff @(posedge clk_c75) begin
        negative_c75[INDEX] <= gradient[9];
        magnitude_c75[INDEX] <= absolute;
      end
    end
  end

  // c76 tap update, step applied to the magnitude so it rounds toward zero
  for (genvar index = 0; index < COUNT; index++) begin : update_g
    logic [8:0]  delta;
    logic        subtract;
    logic [12:0] addend;
    logic [12:0] total;
    logic [11:0] updated;

    assign delta = magnitude_c75[index] >> step;
    assign subtract = ~negative_c75[index];
    assign addend = subtract ? ~{4'd0, delta} : {4'd0, delta};
    assign total = {taps[index][11], taps[index]} + addend + 13'(subtract);
    assign updated = (total[12] == total[11]) ? total[11:0] : {total[12], {11{~total[12]}}};

    always_ff @(posedge clk_tap) begin
      if (rst) begin
        taps[index] <= '0;
      end else if (tap_write && tap_index == 4'(index)) begin
        taps[index] <= tap_wdata;
      end else if (update_c75) begin
        taps[index] <= updated;
      end
    end
  end

  // tap read back
  // the clock keeps running until tap_rdata has followed a new index or a written tap
  assign tap_refresh = tap_written | (tap_index != read_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_rdata <= '0;
    end else if (tap_index < 4'(COUNT)) begin
      tap_rdata <= taps[tap_index];
    end else begin
      tap_rdata <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_written <= 1'b0;
    end else begin
      tap_written <= tap_write;
    end
    read_index <= tap_index;
  end

endmodule
