module xtc_multiplier #(
  parameter int SAMPLE_WIDTH = 7,
  parameter int TAP_WIDTH = 12
) (
  input  logic signed [SAMPLE_WIDTH-1:0]           sample,
  input  logic signed [TAP_WIDTH-1:0]              tap,
  output logic signed [SAMPLE_WIDTH+TAP_WIDTH-1:0] product
);

  localparam int WIDTH = SAMPLE_WIDTH + TAP_WIDTH;

  logic [WIDTH-1:0]                    extended;
  logic [SAMPLE_WIDTH-1:0][WIDTH-1:0]  partial;
  logic [WIDTH-1:0]                    sum;
  logic [WIDTH-1:0]                    carry;

  assign extended = WIDTH'(tap);

  // partial products, the sample's sign bit carries negative weight
  for (genvar bit_index = 0; bit_index < SAMPLE_WIDTH - 1; bit_index++) begin : row_g
    logic [WIDTH-1:0] shifted;

    assign shifted = extended << bit_index;

    // the +1 of the negated top row rides in the free low bit of row 1
    if (bit_index == 1) begin : correction_g
      assign partial[bit_index] = (shifted & {WIDTH{sample[bit_index]}}) | WIDTH'(sample[SAMPLE_WIDTH-1]);
    end else begin : plain_g
      assign partial[bit_index] = shifted & {WIDTH{sample[bit_index]}};
    end
  end

  assign partial[SAMPLE_WIDTH-1] = ~(extended << (SAMPLE_WIDTH - 1)) & {WIDTH{sample[SAMPLE_WIDTH-1]}};

  xtc_carry_save #(
    .OPERANDS (SAMPLE_WIDTH),
    .WIDTH    (WIDTH)
  ) u_tree (
    .operand (partial),
    .sum     (sum),
    .carry   (carry)
  );

  xtc_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a   (sum),
    .b   (carry),
    .sum (product)
  );

endmodule
