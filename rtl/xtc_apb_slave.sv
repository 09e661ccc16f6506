module xtc_apb_slave #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_write,
  input  logic [11:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        request,
  output logic [6:0]  request_address,
  output logic        request_write,
  output logic [11:0] request_data,
  input  logic        acknowledge,
  input  logic        error,
  input  logic [15:0] snapshot
);

  localparam logic [31:0] ID = 32'h5854_4300 + 32'(TAPS);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    TRANSFER,
    RESPOND
  } apb_state_t;

  apb_state_t  state;
  logic [9:0]  word;
  logic        aligned;
  logic        is_id;
  logic        is_control;
  logic        is_status;
  logic        is_clear;
  logic        is_counter;
  logic        is_tap;
  logic        refused;
  logic        local_read;
  logic        acknowledge_seen;
  logic        error_seen;
  logic [31:0] read_value;
  logic        access_enable;
  logic        access_clk;
  logic        ready_q;
  logic        slverr_q;
  logic [31:0] rdata_q;

  synchronizer #(
    .WIDTH (2)
  ) u_response_sync (
    .clk      (clk),
    .data_in  ({error, acknowledge}),
    .data_out ({error_seen, acknowledge_seen})
  );

  // the access registers hold while idle without apb_sel
  assign access_enable = !rst_n || apb_sel || state != IDLE;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // address check
  assign word       = apb_addr[11:2];
  assign aligned    = apb_addr[1:0] == 2'd0;
  assign is_id      = word == 10'd0;
  assign is_control = word == 10'd1;
  assign is_status  = word == 10'd2;
  assign is_clear   = word == 10'd3;
  assign is_counter = word >= 10'd8 && word < 10'd24;
  assign is_tap     = apb_addr[11:8] == 4'd1 && apb_addr[5:2] < 4'(3 * TAPS);

  assign refused    = !aligned
                   || !(is_id || is_control || is_status || is_clear || is_counter || is_tap)
                   || (apb_write && (is_id || is_status || is_counter));
  assign local_read = !apb_write && (is_id || is_clear);

  // tap snapshots arrive sign-extended to 16 bits
  assign read_value = request_address[6] ? {{16{snapshot[15]}}, snapshot} : {16'd0, snapshot};

  // The synchronized presetn asserts at once, but these registers reset
  // only at the next pclk edge, so it masks the response outputs meanwhile.
  assign apb_ready  = ready_q & rst_n;
  assign apb_slverr = slverr_q & rst_n;
  assign apb_rdata  = rdata_q & {32{rst_n}};

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      ready_q   <= 1'b0;
      slverr_q  <= 1'b0;
      rdata_q   <= '0;
    end else begin
      case (state)
        // the access phase of an access that began while presetn was still
        // being synchronized is served like a setup phase
        IDLE: begin
          if (apb_sel) begin
            state <= WAIT;
            if (refused) begin
              state    <= RESPOND;
              ready_q  <= 1'b1;
              slverr_q <= 1'b1;
            end else if (local_read) begin
              state   <= RESPOND;
              ready_q <= 1'b1;
              rdata_q <= is_id ? ID : 32'd0;
            end
          end
        end

        // a new request waits for the previous acknowledge to fall
        WAIT: begin
          if (error_seen) begin
            state    <= RESPOND;
            ready_q  <= 1'b1;
            slverr_q <= 1'b1;
          end else if (!acknowledge_seen) begin
            state <= TRANSFER;
          end
        end

        TRANSFER: begin
          if (acknowledge_seen) begin
            state   <= RESPOND;
            ready_q <= 1'b1;
            if (!request_write) begin
              rdata_q <= read_value;
            end
          end else if (error_seen) begin
            state    <= RESPOND;
            ready_q  <= 1'b1;
            slverr_q <= 1'b1;
          end
        end

        default: begin
          state    <= IDLE;
          ready_q  <= 1'b0;
          slverr_q <= 1'b0;
          rdata_q  <= '0;
        end
      endcase
    end
  end

  // req drops as soon as presetn falls, so that no core_clk edge takes a
  // request once the APB side is in reset. A transfer the core side has
  // already taken is acknowledged and released within about 14 ns, well
  // before this side leaves a 20 ns reset, so no old acknowledge ends a new
  // access.
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (state == WAIT && !error_seen && !acknowledge_seen) begin
      request <= 1'b1;
    end else if (state == TRANSFER && (acknowledge_seen || error_seen)) begin
      request <= 1'b0;
    end
  end

  // held while request is high
  always_ff @(posedge access_clk) begin
    if (state == WAIT && !error_seen && !acknowledge_seen) begin
      request_address <= apb_addr[8:2];
      request_write   <= apb_write;
      request_data    <= apb_wdata;
    end
  end

endmodule
