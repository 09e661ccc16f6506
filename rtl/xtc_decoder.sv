module xtc_decoder (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       wake,
  input  logic [5:0] word_group,
  input  logic       running,
  input  logic       valid_c6,
  input  logic       start_c5,
  input  logic [7:0] pairs_c6,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic [3:0] stat_corrected,
  output logic [3:0] stat_uncorrectable,
  output logic       valid_c71,
  output logic       valid_c72,
  output logic       first_c72,
  output logic [7:0] pairs_c72,
  output logic [3:0] keep_c72
);

  localparam int ENTRIES = 66;

  // syndrome column h(p) of codeword bit p
  function automatic logic [6:0] column(int position);
    int value;
    int ones;
    int rank;

    if (position == 127) begin
      return '0;
    end else if (position >= 120) begin
      return 7'(1 << (position - 120));
    end
    value = 0;
    rank = -1;
    while (rank < position) begin
      value++;
      ones = 0;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        ones += (value >> bit_index) & 1;
      end
      if (ones >= 2) begin
        rank++;
      end
    end
    return 7'(value);
  endfunction

  // codeword bit of a single error from its syndrome
  function automatic logic [6:0] error_position(logic [6:0] syndrome);
    logic [2:0] top;
    logic       single_bit;

    top = '0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (syndrome[bit_index]) begin
        top = 3'(bit_index);
      end
    end
    single_bit = (syndrome & (syndrome - 7'd1)) == '0;

    if (syndrome == '0) begin
      return 7'd127;
    end else if (single_bit) begin
      return 7'd120 + 7'(top);
    end else begin
      return syndrome - 7'(top) - 7'd2;
    end
  endfunction

  logic [5:0]        group_c6;
  logic              first_c6;
  logic [6:0]        pointer;
  logic [6:0]        pointer_next;
  logic [6:1]        running_c;
  logic              intact;
  logic              intact_c6;
  logic              done;
  logic              pending;
  logic              active;
  logic [5:0]        group_c72;
  logic [5:0]        group_c73;

  logic              clk_accumulate;
  logic              clk_capture;
  logic              clk_position;

  logic [3:0][6:0]   syndrome_acc;
  logic [3:0]        parity_acc;
  logic [3:0][6:0]   syndrome_c71;
  logic [3:0]        parity_c71;
  logic [3:0]        error_c72;
  logic [3:0]        uncorrectable_c72;
  logic [3:0][6:0]   position_c72;

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      entry_first;
  logic [ENTRIES-1:0][7:0] entry_pairs;
  logic                    read_first;
  logic [7:0]              read_pairs;
  logic                    output_c72;

  logic [63:0][6:0]  even_table;
  logic [63:0][6:0]  odd_table;
  logic [6:0]        column_even;
  logic [6:0]        column_odd;
  logic [7:0]        bits_c6;

  // group cycle and buffer pointer
  // the clock stops on an idle lane, so a waking word reloads the count from
  // its group at c0, five words ahead; only a valid start restarts it
  assign pointer_next = (pointer == 7'(ENTRIES - 1)) ? '0 : pointer + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_c6 <= '0;
      pointer <= '0;
    end else begin
      if (wake) begin
        group_c6 <= word_group - 6'd5;
      end else if (start_c5) begin
        group_c6 <= '0;
      end else begin
        group_c6 <= group_c6 + 6'd1;
      end
      pointer <= pointer_next;
    end
  end

  assign first_c6 = group_c6 == '0;

  // syndrome and parity accumulation, an invalid word adds nothing
  clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (rst | valid_c6 | first_c6),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulate)
  );

  for (genvar group = 0; group < 64; group++) begin : column_g
    localparam logic [6:0] EVEN = column(2 * group);
    localparam logic [6:0] ODD = column(2 * group + 1);

    assign even_table[group] = EVEN;
    assign odd_table[group] = ODD;
  end

  assign column_even = even_table[group_c6];
  assign column_odd = odd_table[group_c6];
  assign bits_c6 = pairs_c6 & {8{valid_c6}};

  for (genvar slot = 0; slot < 4; slot++) begin : accumulate_g
    logic [6:0] syndrome_base;
    logic       parity_base;

    assign syndrome_base = first_c6 ? '0 : syndrome_acc[slot];
    assign parity_base = first_c6 ? 1'b0 : parity_acc[slot];

    always_ff @(posedge clk_accumulate) begin
      syndrome_acc[slot] <= syndrome_base ^ (column_even & {7{bits_c6[2*slot+1]}}) ^ (column_odd & {7{bits_c6[2*slot]}});
      parity_acc[slot] <= parity_base ^ bits_c6[2*slot+1] ^ bits_c6[2*slot];
    end
  end

  // a group is decoded once its word at group cycle 63 is in, unless the
  // lane left RUN within it: the words it dropped would enter the syndromes
  // as zeros and name a bit of a word that was received
  assign intact_c6 = (first_c6 | intact) & running_c[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      running_c <= '0;
      intact <= 1'b0;
      done <= 1'b0;
      pending <= 1'b0;
    end else begin
      running_c <= {running_c[5:1], running};
      intact <= intact_c6;
      done <= group_c6 == 6'd63 && intact_c6;
      pending <= done;
    end
  end

  // c70 syndrome capture
  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    syndrome_c71 <= syndrome_acc;
    parity_c71 <= parity_acc;
  end

  // c71 decode
  clock_gate u_gate_position (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (clk_position)
  );

  for (genvar slot = 0; slot < 4; slot++) begin : decode_g
    always_ff @(posedge clk_position) begin
      error_c72[slot] <= parity_c71[slot];
      uncorrectable_c72[slot] <= ~parity_c71[slot] & (syndrome_c71[slot] != '0);
      position_c72[slot] <= error_position(syndrome_c71[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_corrected <= '0;
      stat_uncorrectable <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        stat_corrected[slot] <= pending & parity_c71[slot];
        stat_uncorrectable[slot] <= pending & ~parity_c71[slot] & (syndrome_c71[slot] != '0);
      end
    end
  end

  // group buffer, each entry read in the cycle it is overwritten
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_g
    logic       clk_entry;
    logic       valid;
    logic       first;
    logic [7:0] pairs;

    // written only when it holds or gets a valid word
    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (rst | ((pointer == 7'(entry)) & (valid_c6 | valid))),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      if (rst) begin
        valid <= 1'b0;
        first <= 1'b0;
      end else begin
        valid <= valid_c6;
        first <= valid_c6 & first_c6;
      end
      pairs <= pairs_c6;
    end

    assign entry_valid[entry] = valid;
    assign entry_first[entry] = first;
    assign entry_pairs[entry] = pairs;
  end

  assign valid_c72 = entry_valid[pointer];
  assign valid_c71 = entry_valid[pointer_next];
  assign read_first = entry_first[pointer];
  assign read_pairs = entry_pairs[pointer];

  // group cycle of the word at c72, restarted by its stored flag
  // a waking word reloads it from its group 72 words ahead; the entries read
  // in the 66 cycles after a wake are invalid and carry no flag
  assign group_c72 = read_first ? '0 : group_c73 + 6'd1;

  // error positions hold for the 64 words of the decoded group
  always_ff @(posedge clk) begin
    if (rst) begin
      group_c73 <= '0;
      active <= 1'b0;
    end else begin
      if (wake) begin
        group_c73 <= word_group - 6'd8;
      end else begin
        group_c73 <= group_c72;
      end
      if (pending) begin
        active <= 1'b1;
      end else if (group_c72 == 6'd63) begin
        active <= 1'b0;
      end
    end
  end

  // c72 correction
  for (genvar slot = 0; slot < 4; slot++) begin : correct_g
    logic flip;

    assign flip = active & error_c72[slot] & (group_c72 == position_c72[slot][6:1]);
    assign pairs_c72[2*slot+1] = read_pairs[2*slot+1] ^ (flip & ~position_c72[slot][0]);
    assign pairs_c72[2*slot] = read_pairs[2*slot] ^ (flip & position_c72[slot][0]);
    assign keep_c72[slot] = ~(active & uncorrectable_c72[slot]);
  end

  assign first_c72 = group_c72 == '0;
  assign output_c72 = valid_c72 & (group_c72 < 6'd60);

  // c73 output
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= output_c72;
      if (output_c72) begin
        out_data <= pairs_c72;
      end else begin
        out_data <= '0;
      end
    end
  end

endmodule
