module xtc_align (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] lane_enable,
  input  logic [3:0] holding,
  input  logic [3:0] running,
  output logic [3:0] go,
  output logic [3:0] align_miss,
  output logic [5:0] group
);

  localparam logic [2:0] ALIGN_WAIT = 3'd7;

  // a go register set at group 62 puts the start word at c0 at group 0:
  // one cycle to the lane pin register, one to the front's state register
  localparam logic [5:0] GO_GROUP = 6'd62;

  // running arrives three cycles after go, so the check for lanes that
  // have left RUN waits in START until then
  localparam logic [2:0] START_CYCLES = 3'd2;

  // a hold seen for 3 to 11 cycles when go is decided is taken at a read-side
  // fill of 7 to 15, inside the lanes' window of 6 to 16 with a cycle to spare
  localparam logic [3:0] AGE_LOW  = 4'd3;
  localparam logic [3:0] AGE_HIGH = 4'd11;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    START,
    RUN
  } align_state_t;

  align_state_t state;
  logic [2:0]   count;
  logic [3:0]   holding_enabled;
  logic [3:0]   holding_seen;
  logic [3:0]   holding_rise;
  logic [3:0]   joining;
  logic [1:0][3:0] go_delayed;
  logic [3:0][3:0] hold_age;
  logic [3:0]   age_window;
  logic [3:0]   anchored;
  logic         anchor_running;
  logic         probe;
  logic [2:0]   probe_delayed;
  logic         seek_start;
  logic         align_enable;
  logic         align_clk;

  assign holding_enabled = holding & lane_enable;

  // a common start is timed from a hold that begins while no lane runs, since an older hold
  // has already used part of the wait
  assign holding_rise = holding_enabled & ~holding_seen;

  // holds that a go decided now finds inside the fill window
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      age_window[lane] = holding_enabled[lane] && hold_age[lane] >= AGE_LOW && hold_age[lane] <= AGE_HIGH;
    end
  end

  // a grid carried only by lanes that started outside the window may leave a
  // later or earlier lane of the same grid no fill to join with
  assign anchor_running = ((anchored & running & lane_enable) != 4'd0);

  // a lane given go counts as running until its running report arrives,
  // three cycles later, so that a join does not look like every lane leaving
  assign joining = go | go_delayed[0] | go_delayed[1];

  // common start needed
  assign seek_start = state == IDLE || (state == RUN && ((running | joining) & lane_enable) == 4'd0);

  // in IDLE with no lane holding only count and group move, and both are
  // loaded again on the way to RUN
  assign align_enable = !rst_n || state != IDLE || holding_enabled != 4'd0 || holding_seen != 4'd0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (align_enable),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      count         <= '0;
      holding_seen  <= '0;
      hold_age      <= '0;
      anchored      <= '0;
      probe         <= 1'b0;
      probe_delayed <= '0;
      go            <= '0;
      go_delayed    <= '0;
      align_miss    <= '0;
      group         <= '0;
    end else begin
      holding_seen  <= holding_enabled;
      go            <= '0;
      go_delayed    <= {go_delayed[0], go};
      probe         <= 1'b0;
      probe_delayed <= {probe_delayed[1:0], probe};
      align_miss    <= '0;
      group         <= group + 6'd1;

      for (int lane = 0; lane < 4; lane++) begin
        if (!holding_enabled[lane]) begin
          hold_age[lane] <= '0;
        end else if (hold_age[lane] != 4'd15) begin
          hold_age[lane] <= hold_age[lane] + 4'd1;
        end
      end

      // a lane that is still running three cycles after a probe started inside the window
      if (probe_delayed[2]) begin
        anchored <= anchored | (running & lane_enable);
      end

      if (seek_start) begin
        state <= IDLE;
        count <= 3'd1;
        if (holding_rise != 4'd0) begin
          state <= WAIT;
        end
      end else begin
        case (state)
          WAIT: begin
            count <= count + 3'd1;
            if (count == ALIGN_WAIT) begin
              state <= IDLE;
              if (holding_enabled != 4'd0) begin
                // every enabled lane gets go, so that a hold too recent to be seen here learns
                // that it missed the start
                state      <= START;
                count      <= '0;
                go         <= lane_enable;
                anchored   <= lane_enable & age_window;
                align_miss <= lane_enable & ~holding;
                group      <= GO_GROUP;
              end
            end
          end

          START: begin
            count <= count + 3'd1;
            if (count == START_CYCLES) begin
              state <= RUN;
            end
          end

          // joining lanes
          // go is offered to every enabled lane not running, because the
          // holding report is two cycles old here; a front takes it only if
          // it holds when go arrives, which is one cycle before c0. Without
          // an anchor the running lanes get go instead, and those that
          // started outside the window leave RUN.
          default: begin
            if (group == GO_GROUP - 6'd1) begin
              if (anchor_running) begin
                go       <= lane_enable & ~running;
                anchored <= (anchored & ~(lane_enable & ~running)) | (lane_enable & ~running & age_window);
              end else begin
                go    <= lane_enable & running;
                probe <= 1'b1;
              end
            end
          end
        endcase
      end
    end
  end

endmodule
