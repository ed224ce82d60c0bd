// One port's bin writer and bin memory beside the macro on the ungated clock of release 1.1, both fed by
// the writer's outputs and the same reads. Every word of both macros and the read data must agree in every
// cycle. Directed parts: a stub in the first cycle after each reset, back-to-back stubs of one bin, a read
// of the word that is written in the same cycle, and scan_en high under traffic; then random traffic.
`timescale 1ns / 100fs

module bin_memory_tb;

  logic        clk = 0;
  logic        rst = 1;
  logic        scan_en = 0;
  logic        stub_valid = 0;
  logic [44:0] stub_word = '0;
  logic [11:0] crossing = 12'd200;
  logic        crossing_step = 0;
  logic        stub_enable = 1;
  logic        flush = 0;
  logic        bin_clear = 0;
  logic [3:0]  bin_index = '0;
  logic [3:0]  closed_count [2];
  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [31:0] ram_write_data;
  logic [1:0]  ram_write_half;
  logic [15:0] late_count;
  logic [15:0] early_count;
  logic [15:0] overflow_count;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic [63:0] reference_read_data;

  always #0.4455 clk = ~clk;

  ssr_bin_writer u_writer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .stub_valid        (stub_valid),
    .stub_word         (stub_word),
    .crossing          (crossing),
    .crossing_step     (crossing_step),
    .stub_enable       (stub_enable),
    .flush             (flush),
    .bin_clear         (bin_clear),
    .bin_index         (bin_index),
    .closed_count      (closed_count),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .ram_write_half    (ram_write_half),
    .late_count        (late_count),
    .early_count       (early_count),
    .overflow_count    (overflow_count)
  );

  ssr_bin_ram u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .write_half    (ram_write_half),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Release 1.1: both clock pins on the ungated clock
  fakeregfile_128x64 u_reference (
    .wclk      (clk),
    .wen_in    (ram_write_enable),
    .waddr_in  (ram_write_address),
    .wdata_in  ({ram_write_data, ram_write_data}),
    .wmask_in  ({{32{ram_write_half[1]}}, {32{ram_write_half[0]}}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (reference_read_data)
  );

  // Reads: from the bench's own registers, or the word that the writer writes in the same cycle
  logic       follow_writes = 0;
  logic       own_read_enable = 0;
  logic [6:0] own_read_address = '0;

  assign read_enable = follow_writes ? ram_write_enable : own_read_enable;
  assign read_address = follow_writes ? ram_write_address : own_read_address;

  // Comparison
  int mismatches = 0;
  int same_cycle_reads = 0;
  int scan_writes = 0;
  int writes = 0;
  int back_to_back = 0;
  bit write_before = 0;

  always @(negedge clk) begin
    for (int a = 0; a < 128; a++) begin
      if (u_ram.u_sram.memory[a] !== u_reference.memory[a]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $error("[%0.3f ns] word %0d: %h, ungated %h", $realtime, a, u_ram.u_sram.memory[a], u_reference.memory[a]);
        end
      end
    end
    if (read_data !== reference_read_data) begin
      mismatches++;
      if (mismatches <= 10) begin
        $error("[%0.3f ns] read data %h, ungated %h", $realtime, read_data, reference_read_data);
      end
    end
  end

  always @(posedge clk) begin
    if (ram_write_enable === 1'b1) begin
      writes++;
      back_to_back += write_before;
      scan_writes += scan_en;
      same_cycle_reads += read_enable === 1'b1 && read_address == ram_write_address;
    end
    write_before <= ram_write_enable === 1'b1;
  end

  // Stimulus, applied at falling edges
  function automatic logic [44:0] stub(int sector, int age, logic [31:0] data);
    logic [11:0] stub_crossing;
    stub_crossing = crossing - 12'(age);
    return {1'(sector), stub_crossing, data};
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic idle();
    stub_valid = 0;
    stub_word = '0;
  endtask

  // The first stub after a reset goes into the upper half of word 0 of its bin, three edges after it is taken
  int first_writes_checked = 0;

  task automatic reset_then_stub(int length, int sector, logic [31:0] data);
    logic [6:0] address;
    @(negedge clk);
    rst = 1;
    stub_valid = 1;
    stub_word = stub(sector, 0, ~data);
    cycles(length);
    rst = 0;
    stub_word = stub(sector, 0, data);
    address = {crossing[3:0], 1'(sector), 2'b00};
    @(negedge clk);
    idle();
    cycles(3);
    if (u_ram.u_sram.memory[address][63:32] !== data) begin
      mismatches++;
      $error("[%0.3f ns] first stub after a reset of %0d cycles: word %0d holds %h, expected %h in its upper half",
             $realtime, length, address, u_ram.u_sram.memory[address], data);
    end
    first_writes_checked++;
  endtask

  initial begin
    int seed;
    logic [31:0] value;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Resets, each with a stub in the first cycle after it
    cycles(4);
    reset_then_stub(1, 0, 32'h1111_0001);
    reset_then_stub(3, 1, 32'h2222_0002);
    crossing = crossing + 12'd1;
    reset_then_stub(2, 0, 32'h3333_0003);
    cycles(5);

    // Back to back: eight stubs of one bin, a ninth that overflows, then two bins alternating
    for (int n = 0; n < 9; n++) begin
      stub_valid = 1;
      stub_word = stub(1, 0, 32'hB000_0000 + n);
      @(negedge clk);
    end
    idle();
    cycles(4);
    for (int n = 0; n < 8; n++) begin
      if (u_ram.u_sram.memory[{crossing[3:0], 1'b1, 2'(n / 2)}][n % 2 ? 31 : 63 -: 32] !== 32'hB000_0000 + n) begin
        mismatches++;
        $error("stub %0d of the back-to-back burst is missing", n);
      end
    end
    crossing = crossing + 12'd1;
    cycles(2);
    for (int n = 0; n < 8; n++) begin
      stub_valid = 1;
      stub_word = stub(n % 2, 0, 32'hC000_0000 + n);
      @(negedge clk);
    end
    idle();
    cycles(4);

    // Reads of the word written in the same cycle, across a burst
    crossing = crossing + 12'd1;
    follow_writes = 1;
    for (int n = 0; n < 12; n++) begin
      stub_valid = 1;
      stub_word = stub(n % 3 == 0, 0, 32'hD000_0000 + n);
      @(negedge clk);
    end
    idle();
    cycles(4);
    follow_writes = 0;

    // scan_en high with writes and reads going on: every gate open
    crossing = crossing + 12'd1;
    scan_en = 1;
    for (int n = 0; n < 10; n++) begin
      stub_valid = n % 4 != 3;
      stub_word = stub(n % 2, 0, 32'hE000_0000 + n);
      own_read_enable = n % 3 == 0;
      own_read_address = 7'($urandom_range(127));
      @(negedge clk);
    end
    idle();
    own_read_enable = 0;
    cycles(3);
    scan_en = 0;
    cycles(2);

    // Random traffic with resets, steps, clears, flushes and scan_en windows
    for (int cycle = 0; cycle < 20000; cycle++) begin
      crossing_step = cycle % 28 == 0;
      if (crossing_step) begin
        crossing = crossing + 12'd1;
      end
      rst = $urandom_range(999) < 3;
      stub_valid = $urandom_range(9) < 7;
      stub_word = stub($urandom_range(1), $urandom_range(9) < 8 ? $urandom_range(3) : $urandom_range(12),
                       $urandom());
      stub_enable = $urandom_range(199) != 0;
      flush = $urandom_range(999) == 0;
      bin_clear = $urandom_range(99) == 0;
      bin_index = 4'($urandom_range(15));
      if ($urandom_range(499) == 0) begin
        scan_en = !scan_en;
      end
      follow_writes = $urandom_range(9) == 0;
      own_read_enable = $urandom_range(1);
      own_read_address = $urandom_range(3) == 0 ? ram_write_address : 7'($urandom_range(127));
      @(negedge clk);
    end
    idle();
    rst = 0;
    scan_en = 0;
    cycles(5);

    $display("bin memory: %0d writes (%0d back to back, %0d with scan_en high), %0d reads of the word written in the same cycle, %0d first stubs after a reset",
             writes, back_to_back, scan_writes, same_cycle_reads, first_writes_checked);
    if (writes < 1000 || back_to_back < 100 || scan_writes < 10 || same_cycle_reads < 20 || first_writes_checked != 3) begin
      mismatches++;
      $error("the run missed one of its cases");
    end
    if (mismatches > 0) begin
      $display("BIN MEMORY FAIL: %0d mismatches", mismatches);
      $fatal(1, "bin memory differs from the ungated macro");
    end
    $display("BIN MEMORY PASS");
    $finish;
  end

endmodule
