module xtc_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // carries into bits 1 and up come from a sklansky tree over the bits below the top
  localparam int SPAN = WIDTH - 1;

  function automatic int level_total();
    int levels;
    levels = 0;
    while ((1 << levels) < SPAN) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_total();

  logic [WIDTH-1:0] half;

  assign half = a ^ b;

  for (genvar level = 0; level <= LEVELS; level++) begin : level_g
    logic [SPAN-1:0] generate_bits;

    // a bit's propagate is kept only while its prefix is still open
    if (level < LEVELS) begin : chain_g
      logic [SPAN-1:(1<<level)] propagate_bits;
    end

    if (level == 0) begin : input_g
      assign generate_bits = a[SPAN-1:0] & b[SPAN-1:0];
      if (LEVELS > 0) begin : first_g
        assign level_g[0].chain_g.propagate_bits = half[SPAN-1:1];
      end
    end else begin : combine_g
      localparam int GROUP = 1 << (level - 1);

      for (genvar bit_index = 0; bit_index < SPAN; bit_index++) begin : bit_g
        localparam int SOURCE = ((bit_index / GROUP) * GROUP) - 1;

        logic generate_in;

        assign generate_in = level_g[level-1].generate_bits[bit_index];

        if ((bit_index / GROUP) % 2 == 1) begin : merge_g
          logic propagate_in;

          assign propagate_in = level_g[level-1].chain_g.propagate_bits[bit_index];
          assign generate_bits[bit_index] = generate_in | (propagate_in & level_g[level-1].generate_bits[SOURCE]);
          if (level < LEVELS && bit_index >= (1 << level)) begin : pass_g
            assign level_g[level].chain_g.propagate_bits[bit_index] = propagate_in & level_g[level-1].chain_g.propagate_bits[SOURCE];
          end
        end else begin : keep_g
          assign generate_bits[bit_index] = generate_in;
          if (level < LEVELS && bit_index >= (1 << level)) begin : pass_g
            assign level_g[level].chain_g.propagate_bits[bit_index] = level_g[level-1].chain_g.propagate_bits[bit_index];
          end
        end
      end
    end
  end

  assign sum = half ^ {level_g[LEVELS].generate_bits, 1'b0};

endmodule
