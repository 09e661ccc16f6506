module xtc_carry_save #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 8
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  // operands left after a given number of 3:2 levels
  function automatic int count_after(int levels);
    int count;
    count = OPERANDS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_total();
    int levels;
    levels = 0;
    while (count_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_total();

  for (genvar level = 0; level <= LEVELS; level++) begin : level_g
    localparam int COUNT = count_after(level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : input_g
      assign row = operand;
    end else begin : compress_g
      localparam int PREVIOUS = count_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      // one full adder per bit, carries moved up one bit
      for (genvar group = 0; group < GROUPS; group++) begin : group_g
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = level_g[level-1].row[3*group];
        assign b = level_g[level-1].row[3*group+1];
        assign c = level_g[level-1].row[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group+1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : pass_g
        assign row[2*GROUPS+rest] = level_g[level-1].row[3*GROUPS+rest];
      end
    end
  end

  assign sum = level_g[LEVELS].row[0];
  assign carry = level_g[LEVELS].row[1];

endmodule
