// Bin memory beside release 1.1's: a shadow copy on the ungated clock with the macro model's rules, the
// read data compared with it every cycle, and the edges each clock gate passes against its enable
module memory_clock_check (
  input logic        clk,
  input logic        scan_en,
  input logic        write_enable,
  input logic [6:0]  write_address,
  input logic [31:0] write_data,
  input logic [1:0]  write_half,
  input logic        read_enable,
  input logic [6:0]  read_address,
  input logic [63:0] read_data,
  input logic        write_clock,
  input logic        read_clock
);

  // Shadow on the ungated clock
  logic [63:0] shadow [128];
  logic [63:0] shadow_read;
  logic [63:0] mask;

  assign mask = {{32{write_half[1]}}, {32{write_half[0]}}};

  always @(posedge clk) begin
    if (write_enable) begin
      shadow[write_address] <= (shadow[write_address] & ~mask) | ({write_data, write_data} & mask);
    end
    if (read_enable) begin
      shadow_read <= shadow[read_address];
    end
  end

  // Edges expected from the enables that stood before each clock edge
  longint cycle = 0;
  logic   write_expected = 1'b0;
  logic   read_expected = 1'b0;
  bit     write_seen = 0;
  bit     read_seen = 0;
  int     writes = 0;
  int     write_cycles = 0;
  int     read_cycles = 0;
  int     reads = 0;
  int     write_edges = 0;
  int     read_edges = 0;
  int     missed_edges = 0;
  int     extra_edges = 0;
  int     data_mismatches = 0;
  int     unknown_clocks = 0;
  int     same_cycle = 0;
  int     back_to_back = 0;
  int     back_to_back_same_word = 0;
  longint last_write [128];
  longint last_bin_write [32];
  longint last_write_cycle = -1;
  longint nearest_read = -1;
  longint nearest_bin_read = -1;
  bit     enables_known = 0;

  initial begin
    foreach (last_write[a]) begin
      last_write[a] = -1;
    end
    foreach (last_bin_write[b]) begin
      last_bin_write[b] = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    write_expected <= write_enable | scan_en;
    read_expected <= read_enable | scan_en;
    if (!$isunknown({write_enable, read_enable, scan_en})) begin
      enables_known <= 1;
    end
    if (write_enable === 1'b1 || (scan_en === 1'b1 && enables_known)) begin
      write_cycles++;
    end
    if (read_enable === 1'b1 || (scan_en === 1'b1 && enables_known)) begin
      read_cycles++;
    end
    if (write_enable === 1'b1) begin
      writes++;
      if (last_write_cycle == cycle - 1) begin
        back_to_back++;
      end
      if (last_write[write_address] == cycle - 1) begin
        back_to_back_same_word++;
      end
      last_write[write_address] = cycle;
      last_write_cycle = cycle;
      last_bin_write[write_address[6:2]] = cycle;
    end
    if (read_enable === 1'b1) begin
      reads++;
      if (write_enable === 1'b1 && write_address == read_address) begin
        same_cycle++;
      end
      if (last_write[read_address] >= 0 && (nearest_read < 0 || cycle - last_write[read_address] < nearest_read)) begin
        nearest_read = cycle - last_write[read_address];
      end
      if (last_bin_write[read_address[6:2]] >= 0
          && (nearest_bin_read < 0 || cycle - last_bin_write[read_address[6:2]] < nearest_bin_read)) begin
        nearest_bin_read = cycle - last_bin_write[read_address[6:2]];
      end
    end
  end

  // Edges from the first cycle whose enables are known; the unknown clocks before that count as edges
  always @(posedge write_clock) begin
    write_seen = 1;
    if (enables_known) begin
      write_edges++;
    end
  end

  always @(posedge read_clock) begin
    read_seen = 1;
    if (enables_known) begin
      read_edges++;
    end
  end

  always @(write_clock or read_clock) begin
    if (enables_known && $isunknown({write_clock, read_clock})) begin
      unknown_clocks++;
      if (unknown_clocks <= 5) begin
        $error("%m: unknown gated clock at %0.3f ns with known enables", $realtime);
      end
    end
  end

  task automatic edge_check(string name, logic expected, bit seen);
    if (expected === 1'b1 && !seen) begin
      missed_edges++;
      if (missed_edges <= 5) begin
        $error("%m: %s missed an edge at %0.3f ns", name, $realtime);
      end
    end else if (expected === 1'b0 && seen) begin
      extra_edges++;
      if (extra_edges <= 5) begin
        $error("%m: %s passed an edge with its enable low at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    edge_check("write clock", write_expected, write_seen);
    edge_check("read clock", read_expected, read_seen);
    write_seen = 0;
    read_seen = 0;
    if (read_data !== shadow_read) begin
      data_mismatches++;
      if (data_mismatches <= 5) begin
        $error("%m: read data %h, ungated copy %h at %0.3f ns", read_data, shadow_read, $realtime);
      end
    end
  end

  // Edge totals against the open cycles; the last cycle's edge may fall after the run ends
  final begin
    if (write_edges > write_cycles || write_edges + 1 < write_cycles || read_edges > read_cycles
        || read_edges + 1 < read_cycles) begin
      $error("%m: %0d write and %0d read edges for %0d and %0d open cycles", write_edges, read_edges, write_cycles,
             read_cycles);
    end
    $display("MEMORY CHECK %m: %0d writes (%0d back to back, %0d to the same word), %0d reads, %0d and %0d edges for %0d and %0d open cycles, %0d missed, %0d extra, %0d read data mismatches, %0d unknown clock events, %0d same-word read and write in one cycle, nearest read after a write to its word %0d cycles, to its bin %0d cycles",
             writes, back_to_back, back_to_back_same_word, reads, write_edges, read_edges, write_cycles, read_cycles,
             missed_edges, extra_edges, data_mismatches, unknown_clocks, same_cycle, nearest_read, nearest_bin_read);
  end

endmodule

bind ssr_bin_ram memory_clock_check u_memory_clock_check (.*);
