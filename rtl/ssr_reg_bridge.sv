// Register bridge from hclk to cclk. The hclk side raises a request level and
// holds the access beside it; the cclk side sees the request through a
// synchronizer, runs one access on the cclk register bus and raises its
// acknowledge, and both lower again in turn (four phases). An access that has
// waited 64 hclk cycles ends with an error, but its request stays raised until
// the acknowledge has come and gone, so that a late acknowledge can never end
// a later access. Meanwhile, and while the core is seen in reset, new accesses
// are refused. hresetn ends the hclk side's accesses but not the handshake: a
// request still raised stays raised until its acknowledge has come, and the
// hclk side then waits for the acknowledge to fall, as after any access. The
// first access after hresetn waits behind it and, like any access, ends with
// an error after 64 cycles.
module ssr_reg_bridge (
  // hclk side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_core_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        refuse,
  output logic        response_done,
  output logic        response_error,
  output logic [31:0] response_rdata,

  // cclk side
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic [7:0]  port_select,
  output logic        top_select,
  output logic        bus_write,
  output logic [5:0]  bus_address,
  output logic [31:0] bus_wdata,
  input  logic [7:0]  port_ack,
  input  logic [31:0] port_rdata [8],
  input  logic        top_ack,
  input  logic [31:0] top_rdata
);

  localparam logic [6:0] TIME_OUT = 7'd63;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RELEASE,
    ORPHAN,
    ORPHAN_RELEASE,
    DRAIN
  } state_t;

  // hclk side: synchronized status
  logic        core_running;
  logic        core_in_reset;
  logic        acknowledge_seen;
  logic        acknowledge;
  logic        request_level;
  logic [31:0] cclk_rdata;

  ssr_sync u_core_reset_sync (
    .clk (hclk),
    .d   (rst_core_n),
    .q   (core_running)
  );

  ssr_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign core_in_reset = ~core_running;

  // hclk side: access held for the cclk side
  state_t      state;
  logic        pending;
  logic [6:0]  timer;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_wdata;
  logic        waiting;
  logic        expired;

  assign waiting = pending | (state == REQUEST);
  assign expired = (timer == TIME_OUT);
  assign refuse = core_in_reset | (state == ORPHAN) | (state == ORPHAN_RELEASE);

  assign response_done = (state == REQUEST) & acknowledge_seen & ~core_in_reset;
  assign response_error = waiting & ~response_done & (core_in_reset | expired);
  assign response_rdata = cclk_rdata;

  // The held access changes only while no request is raised. An access that
  // arrives while the request from before hresetn is still raised is taken
  // from the AHB slave when that request falls: the slave keeps its address
  // phase through the wait states, and the master keeps hwdata.
  logic drain_end;
  logic hold_load;

  assign drain_end = (state == DRAIN) & (core_in_reset | acknowledge_seen | ~request_level);
  assign hold_load = (request & ~request_level) | (drain_end & (request | pending));

  always_ff @(posedge hclk) begin
    if (hold_load) begin
      held_write <= request_write;
      held_address <= request_address;
      held_wdata <= request_wdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      // The handshake goes on: a raised request is drained, and a lowered one
      // waits for its acknowledge to fall. A core in reset drops the request,
      // as in any state, which also gives the request its power-up value.
      pending <= 1'b0;
      timer <= '0;
      state <= DRAIN;
      if (core_in_reset) begin
        request_level <= 1'b0;
      end
    end else begin
      if (request) begin
        pending <= 1'b1;
        timer <= '0;
      end else if (waiting) begin
        timer <= timer + 7'd1;
      end

      case (state)
        IDLE: begin
          if (pending && !core_in_reset && !expired) begin
            state <= REQUEST;
            pending <= 1'b0;
            request_level <= 1'b1;
          end else if (pending && response_error) begin
            pending <= 1'b0;
          end
        end

        REQUEST: begin
          if (core_in_reset || acknowledge_seen) begin
            state <= RELEASE;
            request_level <= 1'b0;
          end else if (expired) begin
            state <= ORPHAN;
          end
        end

        RELEASE: begin
          if (response_error) begin
            pending <= 1'b0;
            state <= ORPHAN_RELEASE;
          end else if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end

        ORPHAN: begin
          if (core_in_reset || acknowledge_seen) begin
            state <= ORPHAN_RELEASE;
            request_level <= 1'b0;
          end
        end

        // After hresetn, until the request from before it has been answered.
        // An access waiting behind it that times out ends with an error, and
        // the request becomes an orphan.
        DRAIN: begin
          if (response_error) begin
            pending <= 1'b0;
          end
          if (drain_end) begin
            state <= response_error ? ORPHAN_RELEASE : RELEASE;
            request_level <= 1'b0;
          end else if (response_error) begin
            state <= ORPHAN;
          end
        end

        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // cclk side
  // The held access is stable while the request is seen, so its bits cross
  // without synchronizers.
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_ACCESS,
    BUS_ACKNOWLEDGE
  } bus_state_t;

  bus_state_t  bus_state;
  logic        request_seen;
  logic [7:0]  answer_ack;
  logic [31:0] answer_rdata [8];
  logic [31:0] answer_merged;
  logic        answer_any;

  ssr_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  // Port answers registered on arrival
  // A port drives zero read data outside its acknowledge, so the answers
  // are merged by OR.
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_ack <= '0;
    end else begin
      answer_ack <= port_ack;
    end
  end

  // Only an access reads the answers. Each port's answer loads behind a gate
  // of its own, which then drives only registers near that port. The gates
  // open in the cycle the request is first seen and stay open through the
  // access, so that every cycle of an access sees the data of the cycle
  // before, as an ungated register would.
  logic answer_enable;

  assign answer_enable = (request_seen & (bus_state == BUS_IDLE)) | (bus_state == BUS_ACCESS);

  for (genvar port = 0; port < 8; port++) begin : gen_answer
    logic        answer_clock;
    logic [31:0] answer_register;

    ssr_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (answer_enable),
      .test_enable (scan_en),
      .gclk        (answer_clock)
    );

    always_ff @(posedge answer_clock) begin
      answer_register <= port_rdata[port];
    end

    assign answer_rdata[port] = answer_register;
  end

  always_comb begin
    answer_merged = top_rdata;
    for (int port = 0; port < 8; port++) begin
      answer_merged |= answer_rdata[port];
    end
  end

  assign answer_any = (|answer_ack) | top_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_state <= BUS_IDLE;
      acknowledge <= 1'b0;
      port_select <= '0;
      top_select <= 1'b0;
    end else begin
      port_select <= '0;
      top_select <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (request_seen) begin
            bus_state <= BUS_ACCESS;
            if (held_address[9]) begin
              port_select <= 8'(1) << held_address[8:6];
            end else begin
              top_select <= 1'b1;
            end
          end
        end

        BUS_ACCESS: begin
          if (answer_any) begin
            bus_state <= BUS_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        default: begin
          if (!request_seen) begin
            bus_state <= BUS_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (bus_state == BUS_IDLE && request_seen) begin
      bus_write <= held_write;
      bus_address <= held_address[5:0];
      bus_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_state == BUS_ACCESS && answer_any) begin
      cclk_rdata <= answer_merged;
    end
  end

endmodule
