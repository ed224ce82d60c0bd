// Lane FIFO. A stub that finds the FIFO full is dropped and counted in a
// Gray counter. The counter is clocked only on a drop or a reset, and a
// change flag, high from each change until four cycles after the last one,
// tells the register block when to copy the count into cclk.
// A disabled lane is cleared and reports idle once its pipeline is empty.
module ssr_lane_fifo #(
  parameter int DEPTH = 5
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [43:0] write_data,
  input  logic        pipeline_busy,
  input  logic        pop,
  output logic        not_empty,
  output logic [43:0] head,
  output logic        idle,
  output logic [15:0] drop_gray,
  output logic        drop_changed
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    full;
  logic                    accept;
  logic                    drop;

  assign full = count == COUNT_BITS'(DEPTH);
  assign not_empty = count != '0;
  assign accept = write_valid & ~full;
  assign drop = write_valid & full;

  // Pointers and fill count
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        if (write_pointer == LAST_ENTRY) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end

      if (pop) begin
        if (read_pointer == LAST_ENTRY) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end

      if (accept && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !accept) begin
        count <= count - 1'b1;
      end
    end
  end

  // Storage, one clock gate an entry
  logic [43:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    ssr_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    logic [43:0] data;

    always_ff @(posedge entry_clock) begin
      data <= write_data;
    end

    assign storage[i] = data;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (storage[i] & {44{read_pointer == POINTER_BITS'(i)}});
    end
  end

  // Drop counter, binary beside its Gray copy
  logic        drop_clock;
  logic [1:0]  drop_hold;
  logic [15:0] drop_count;
  logic [15:0] drop_count_next;

  ssr_clock_gate u_gate_drop (
    .clk         (clk),
    .enable      (reset | drop | drop_changed),
    .test_enable (scan_en),
    .gclk        (drop_clock)
  );

  assign drop_count_next = drop_count + 16'd1;

  always_ff @(posedge drop_clock) begin
    if (reset) begin
      drop_count <= '0;
      drop_gray <= '0;
    end else if (drop) begin
      drop_count <= drop_count_next;
      drop_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  // The flag stays high for four cycles after the count last changed, so
  // that the synchronized flag outlasts the change in cclk at either rate.
  always_ff @(posedge drop_clock) begin
    if (reset || drop) begin
      drop_hold <= 2'd3;
      drop_changed <= 1'b1;
    end else begin
      if (drop_hold != 2'd0) begin
        drop_hold <= drop_hold - 2'd1;
      end
      drop_changed <= drop_hold != 2'd0;
    end
  end

  // Idle status
  always_ff @(posedge clk) begin
    idle <= ~enable & ~pipeline_busy & ~not_empty;
  end

endmodule
