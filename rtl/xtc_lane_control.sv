module xtc_lane_control (
  input  logic        core_clk,
  input  logic        lane_rst_n,
  input  logic        cfg_enable,
  input  logic        align_go,
  input  logic [5:0]  write_gray,
  output logic [4:0]  read_address,
  input  logic [29:0] read_word,
  output logic        word_valid,
  output logic [27:0] word_data,
  output logic [5:0]  word_group,
  output logic        holding,
  output logic        running,
  output logic        misalign
);

  typedef enum logic [1:0] {
    DISABLED,
    SEEK,
    HOLD,
    RUN
  } lane_state_t;

  lane_state_t state;
  lane_state_t state_next;
  logic [5:0]  write_gray_sync;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_next;
  logic [5:0]  read_gray;
  logic [5:0]  fill;
  logic        fifo_empty;
  logic        fifo_high;
  logic        fifo_lead;
  logic        fifo_window;
  logic        late_go;
  logic        anchor;
  logic        head_valid;
  logic        head_start;
  logic [5:0]  group_next;
  logic        pop;
  logic        load_pointer;
  logic        start_run;
  logic        out_of_step;

  synchronizer #(
    .WIDTH (6)
  ) u_write_sync (
    .clk      (core_clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  // gray to binary
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_pointer[i] = ^(write_gray_sync >> i);
    end
  end

  // read-side fill
  // empty compares gray pointers so that the subtraction stays off the pop path
  assign fill       = write_pointer - read_pointer;
  assign fifo_empty = write_gray_sync == read_gray;
  assign fifo_high   = fill >= 6'd22;
  assign fifo_lead   = fill >= 6'd2;
  assign fifo_window = fill >= 6'd6 && fill <= 6'd16;

  // head of the fifo
  assign read_address      = read_pointer[4:0];
  assign read_pointer_next = read_pointer + 6'd1;
  assign head_valid        = read_word[28];
  assign head_start        = read_word[29] & read_word[28];
  assign group_next        = word_group + 6'd1;

  // lane control
  always_comb begin
    state_next   = state;
    pop          = 1'b0;
    load_pointer = 1'b0;
    start_run    = 1'b0;
    out_of_step  = 1'b0;

    if (!cfg_enable) begin
      state_next   = DISABLED;
      load_pointer = 1'b1;
    end else begin
      case (state)
        DISABLED: begin
          state_next   = SEEK;
          load_pointer = 1'b1;
        end

        SEEK: begin
          pop = !fifo_empty;
          if (!fifo_empty && head_start) begin
            state_next = HOLD;
          end
        end

        HOLD: begin
          if (fifo_high) begin
            state_next   = SEEK;
            load_pointer = 1'b1;
          end else if (align_go && fifo_lead && (fifo_window || late_go)) begin
            // outside the window a start is taken only at the second go in a row, because a grid
            // taken up there could leave a lane 4 cycles later or earlier no fill to join with
            state_next = RUN;
            start_run  = 1'b1;
          end
        end

        RUN: begin
          pop = !fifo_empty;
          if (fifo_empty) begin
            state_next   = SEEK;
            load_pointer = 1'b1;
            out_of_step  = 1'b1;
          end else if (head_start && group_next != 6'd0) begin
            // the stray start word is dropped, since its age is that of the running fill
            state_next   = SEEK;
            load_pointer = 1'b1;
            out_of_step  = 1'b1;
          end else if (head_valid && !head_start && group_next == 6'd0) begin
            state_next   = SEEK;
            load_pointer = 1'b1;
            out_of_step  = 1'b1;
          end else if (align_go && !anchor) begin
            // go in RUN means that no lane started inside the window is left to carry the grid
            state_next   = SEEK;
            load_pointer = 1'b1;
            out_of_step  = 1'b1;
          end
        end
      endcase
    end
  end

  // state, pointer and c0 flags
  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      state        <= DISABLED;
      read_pointer <= '0;
      read_gray    <= '0;
      word_valid   <= 1'b0;
      word_group   <= '0;
      holding      <= 1'b0;
      running      <= 1'b0;
      misalign     <= 1'b0;
      late_go      <= 1'b0;
      anchor       <= 1'b0;
    end else begin
      state <= state_next;

      if (load_pointer) begin
        read_pointer <= write_pointer;
        read_gray    <= write_gray_sync;
      end else if (pop) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end

      word_valid <= start_run | (pop & head_valid & (state_next == RUN));
      word_group <= start_run ? 6'd0 : group_next;
      holding    <= state_next == HOLD;
      running    <= state_next == RUN;
      misalign   <= out_of_step;

      if (!cfg_enable || start_run) begin
        late_go <= 1'b0;
      end else if (align_go) begin
        late_go <= state == HOLD && !fifo_high && fifo_lead && !fifo_window;
      end

      if (start_run) begin
        anchor <= fifo_window;
      end
    end
  end

  // fifo read register
  always_ff @(posedge core_clk) begin
    if (pop && head_valid) begin
      word_data <= read_word[27:0];
    end
  end

endmodule
