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
  logic         seek_start;
  logic         align_enable;
  logic         align_clk;

  assign holding_enabled = holding & lane_enable;

  // a common start is timed from a hold that begins while no lane runs, since an older hold
  // has already used part of the wait
  assign holding_rise = holding_enabled & ~holding_seen;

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
      state        <= IDLE;
      count        <= '0;
      holding_seen <= '0;
      go           <= '0;
      go_delayed <= '0;
      align_miss <= '0;
      group      <= '0;
    end else begin
      holding_seen <= holding_enabled;
      go           <= '0;
      go_delayed   <= {go_delayed[0], go};
      align_miss <= '0;
      group      <= group + 6'd1;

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
          // it holds when go arrives, which is one cycle before c0
          default: begin
            if (group == GO_GROUP - 6'd1) begin
              go <= lane_enable & ~running;
            end
          end
        endcase
      end
    end
  end

endmodule
