// DALKEY-SSR top level: eight port partitions around the bin memories, the
// read scheduler, the sorter, the two sector streams and the register slave.
module dalkey_ssr (
  input  logic [7:0]  lane0_data,
  input  logic [7:0]  lane1_data,
  input  logic [7:0]  lane2_data,
  input  logic [7:0]  lane3_data,
  input  logic [7:0]  lane4_data,
  input  logic [7:0]  lane5_data,
  input  logic [7:0]  lane6_data,
  input  logic [7:0]  lane7_data,
  input  logic [7:0]  lane8_data,
  input  logic [7:0]  lane9_data,
  input  logic [7:0]  lane10_data,
  input  logic [7:0]  lane11_data,
  input  logic [7:0]  lane12_data,
  input  logic [7:0]  lane13_data,
  input  logic [7:0]  lane14_data,
  input  logic [7:0]  lane15_data,
  input  logic [7:0]  lane16_data,
  input  logic [7:0]  lane17_data,
  input  logic [7:0]  lane18_data,
  input  logic [7:0]  lane19_data,
  input  logic [7:0]  lane20_data,
  input  logic [7:0]  lane21_data,
  input  logic [7:0]  lane22_data,
  input  logic [7:0]  lane23_data,
  input  logic [7:0]  lane24_data,
  input  logic [7:0]  lane25_data,
  input  logic [7:0]  lane26_data,
  input  logic [7:0]  lane27_data,
  input  logic [7:0]  lane28_data,
  input  logic [7:0]  lane29_data,
  input  logic [7:0]  lane30_data,
  input  logic [7:0]  lane31_data,
  input  logic [7:0]  lane32_data,
  input  logic [7:0]  lane33_data,
  input  logic [7:0]  lane34_data,
  input  logic [7:0]  lane35_data,
  input  logic [7:0]  lane36_data,
  input  logic [7:0]  lane37_data,
  input  logic [7:0]  lane38_data,
  input  logic [7:0]  lane39_data,
  input  logic [7:0]  lane40_data,
  input  logic [7:0]  lane41_data,
  input  logic [7:0]  lane42_data,
  input  logic [7:0]  lane43_data,
  input  logic [7:0]  lane44_data,
  input  logic [7:0]  lane45_data,
  input  logic [7:0]  lane46_data,
  input  logic [7:0]  lane47_data,
  input  logic [7:0]  lane48_data,
  input  logic [7:0]  lane49_data,
  input  logic [7:0]  lane50_data,
  input  logic [7:0]  lane51_data,
  input  logic [7:0]  lane52_data,
  input  logic [7:0]  lane53_data,
  input  logic [7:0]  lane54_data,
  input  logic [7:0]  lane55_data,
  input  logic [7:0]  lane56_data,
  input  logic [7:0]  lane57_data,
  input  logic [7:0]  lane58_data,
  input  logic [7:0]  lane59_data,
  input  logic [7:0]  lane60_data,
  input  logic [7:0]  lane61_data,
  input  logic [7:0]  lane62_data,
  input  logic [7:0]  lane63_data,
  input  logic [7:0]  lane64_data,
  input  logic [7:0]  lane65_data,
  input  logic [7:0]  lane66_data,
  input  logic [7:0]  lane67_data,
  input  logic [7:0]  lane68_data,
  input  logic [7:0]  lane69_data,
  input  logic [7:0]  lane70_data,
  input  logic [7:0]  lane71_data,
  input  logic        lclk_full_0,
  input  logic        lclk_full_1,
  input  logic        lclk_full_2,
  input  logic        lclk_full_3,
  input  logic        lclk_full_4,
  input  logic        lclk_full_5,
  input  logic        lclk_full_6,
  input  logic        lclk_full_7,
  input  logic        lclk_half_0,
  input  logic        lclk_half_1,
  input  logic        lclk_half_2,
  input  logic        lclk_half_3,
  input  logic        lclk_half_4,
  input  logic        lclk_half_5,
  input  logic        lclk_half_6,
  input  logic        lclk_half_7,
  output logic [63:0] sector0_data,
  output logic [4:0]  sector0_slot,
  output logic        sector0_valid,
  output logic        sector0_last,
  output logic [63:0] sector1_data,
  output logic [4:0]  sector1_slot,
  output logic        sector1_valid,
  output logic        sector1_last,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        hresetn,
  input  logic        cclk,
  input  logic        hclk,
  input  logic        tclk,
  input  logic        rst_core_n,
  input  logic        rst_lane_n,
  input  logic        bc0,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // Clock roots
  logic cclk_root;
  logic hclk_root;

  ssr_test_clock_mux u_cclk_mux (
    .clk       (cclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .clk_out   (cclk_root)
  );

  ssr_test_clock_mux u_hclk_mux (
    .clk       (hclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .clk_out   (hclk_root)
  );

  // Core reset
  logic core_reset;

  ssr_reset_sync u_core_reset_sync (
    .clk         (cclk_root),
    .rst_async_n (rst_core_n),
    .rst         (core_reset)
  );

  // Port partitions
  // Ports 4 to 7 are mirrored, so their lane j is top lane 8 - j of the group.
  logic        stub_valid [8];
  logic [44:0] stub_word [8];
  logic [7:0]  port_select;
  logic        bus_write;
  logic [5:0]  bus_address;
  logic [31:0] bus_wdata;
  logic [7:0]  port_ack;
  logic [31:0] port_rdata [8];

  ssr_port u_port0 (
    .lane0_data  (lane0_data),
    .lane1_data  (lane1_data),
    .lane2_data  (lane2_data),
    .lane3_data  (lane3_data),
    .lane4_data  (lane4_data),
    .lane5_data  (lane5_data),
    .lane6_data  (lane6_data),
    .lane7_data  (lane7_data),
    .lane8_data  (lane8_data),
    .lclk_full   (lclk_full_0),
    .lclk_half   (lclk_half_0),
    .cclk        (cclk_root),
    .tclk        (tclk),
    .rst_core_n  (rst_core_n),
    .rst_lane_n  (rst_lane_n),
    .stub_valid  (stub_valid[0]),
    .stub_word   (stub_word[0]),
    .reg_sel     (port_select[0]),
    .reg_write   (bus_write),
    .reg_addr    (bus_address),
    .reg_wdata   (bus_wdata),
    .reg_ack     (port_ack[0]),
    .reg_rdata   (port_rdata[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  ssr_port u_port1 (
    .lane0_data  (lane9_data),
    .lane1_data  (lane10_data),
    .lane2_data  (lane11_data),
    .lane3_data  (lane12_data),
    .lane4_data  (lane13_data),
    .lane5_data  (lane14_data),
    .lane6_data  (lane15_data),
    .lane7_data  (lane16_data),
    .lane8_data  (lane17_data),
    .lclk_full   (lclk_full_1),
    .lclk_half   (lclk_half_1),
    .cclk        (cclk_root),
    .tclk        (tclk),
    .rst_core_n  (rst_core_n),
    .rst_lane_n  (rst_lane_n),
    .stub_valid  (stub_valid[1]),
    .stub_word   (stub_word[1]),
    .reg_sel     (port_select[1]),
    .reg_write   (bus_write),
    .reg_addr    (bus_address),
    .reg_wdata   (bus_wdata),
    .reg_ack     (port_ack[1]),
    .reg_rdata   (port_rdata[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  ssr_port u_port2 (
    .lane0_data  (lane18_data),
    .lane1_data  (lane19_data),
    .lane2_data  (lane20_data),
    .lane3_data  (lane21_data),
    .lane4_data  (lane22_data),
    .lane5_data  (lane23_data),
    .lane6_data  (lane24_data),
    .lane7_data  (lane25_data),
    .lane8_data  (lane26_data),
    .lclk_full   (lclk_full_2),
    .lclk_half   (lclk_half_2),
    .cclk        (cclk_root),
    .tclk        (tclk),
    .rst_core_n  (rst_core_n),
    .rst_lane_n  (rst_lane_n),
    .stub_valid  (stub_valid[2]),
    .stub_word   (stub_word[2]),
    .reg_sel     (port_select[2]),
    .reg_write   (bus_write),
    .reg_addr    (bus_address),
    .reg_wdata   (bus_wdata),
    .reg_ack     (port_ack[2]),
    .reg_rdata   (port_rdata[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  ssr_port u_port3 (
    .lane0_data  (lane27_data),
    .lane1_data  (lane28_data),
    .lane2_data  (lane29_data),
    .lane3_data  (lane30_data),
    .lane4_data  (lane31_data),
    .lane5_data  (lane32_data),
    .lane6_data  (lane33_data),
    .lane7_data  (lane34_data),
    .lane8_data  (lane35_data),
    .lclk_full   (lclk_full_3),
    .lclk_half   (lclk_half_3),
    .cclk        (cclk_root),
    .tclk        (tclk),
    .rst_core_n  (rst_core_n),
    .rst_lane_n  (rst_lane_n),
    .stub_valid  (stub_valid[3]),
    .stub_word   (stub_word[3]),
    .reg_sel     (port_select[3]),
    .reg_write   (bus_write),
    .reg_addr    (bus_address),
    .reg_wdata   (bus_wdata),
    .reg_ack     (port_ack[3]),
    .reg_rdata   (port_rdata[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  ssr_port u_port4 (
    .lane0_data  (lane44_data),
    .lane1_data  (lane43_data),
    .lane2_data  (lane42_data),
    .lane3_data  (lane41_data),
    .lane4_data  (lane40_data),
    .lane5_data  (lane39_data),
    .lane6_data  (lane38_data),
    .lane7_data  (lane37_data),
    .lane8_data  (lane36_data),
    .lclk_full   (lclk_full_4),
    .lclk_half   (lclk_half_4),
    .cclk        (cclk_root),
    .tclk        (tclk),
    .rst_core_n  (rst_core_n),
    .rst_lane_n  (rst_lane_n),
    .stub_valid  (stub_valid[4]),
    .stub_word   (stub_word[4]),
    .reg_sel     (port_select[4]),
    .reg_write   (bus_write),
    .reg_addr    (bus_address),
    .reg_wdata   (bus_wdata),
    .reg_ack     (port_ack[4]),
    .reg_rdata   (port_rdata[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  ssr_port u_port5 (
    .lane0_data  (lane53_data),
    .lane1_data  (lane52_data),
    .lane2_data  (lane51_data),
    .lane3_data  (lane50_data),
    .lane4_data  (lane49_data),
    .lane5_data  (lane48_data),
    .lane6_data  (lane47_data),
    .lane7_data  (lane46_data),
    .lane8_data  (lane45_data),
    .lclk_full   (lclk_full_5),
    .lclk_half   (lclk_half_5),
    .cclk        (cclk_root),
    .tclk        (tclk),
    .rst_core_n  (rst_core_n),
    .rst_lane_n  (rst_lane_n),
    .stub_valid  (stub_valid[5]),
    .stub_word   (stub_word[5]),
    .reg_sel     (port_select[5]),
    .reg_write   (bus_write),
    .reg_addr    (bus_address),
    .reg_wdata   (bus_wdata),
    .reg_ack     (port_ack[5]),
    .reg_rdata   (port_rdata[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  ssr_port u_port6 (
    .lane0_data  (lane62_data),
    .lane1_data  (lane61_data),
    .lane2_data  (lane60_data),
    .lane3_data  (lane59_data),
    .lane4_data  (lane58_data),
    .lane5_data  (lane57_data),
    .lane6_data  (lane56_data),
    .lane7_data  (lane55_data),
    .lane8_data  (lane54_data),
    .lclk_full   (lclk_full_6),
    .lclk_half   (lclk_half_6),
    .cclk        (cclk_root),
    .tclk        (tclk),
    .rst_core_n  (rst_core_n),
    .rst_lane_n  (rst_lane_n),
    .stub_valid  (stub_valid[6]),
    .stub_word   (stub_word[6]),
    .reg_sel     (port_select[6]),
    .reg_write   (bus_write),
    .reg_addr    (bus_address),
    .reg_wdata   (bus_wdata),
    .reg_ack     (port_ack[6]),
    .reg_rdata   (port_rdata[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  ssr_port u_port7 (
    .lane0_data  (lane71_data),
    .lane1_data  (lane70_data),
    .lane2_data  (lane69_data),
    .lane3_data  (lane68_data),
    .lane4_data  (lane67_data),
    .lane5_data  (lane66_data),
    .lane6_data  (lane65_data),
    .lane7_data  (lane64_data),
    .lane8_data  (lane63_data),
    .lclk_full   (lclk_full_7),
    .lclk_half   (lclk_half_7),
    .cclk        (cclk_root),
    .tclk        (tclk),
    .rst_core_n  (rst_core_n),
    .rst_lane_n  (rst_lane_n),
    .stub_valid  (stub_valid[7]),
    .stub_word   (stub_word[7]),
    .reg_sel     (port_select[7]),
    .reg_write   (bus_write),
    .reg_addr    (bus_address),
    .reg_wdata   (bus_wdata),
    .reg_ack     (port_ack[7]),
    .reg_rdata   (port_rdata[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[17:16] = 2'b00;

  // Crossing counter
  logic [11:0] orbit_offset;
  logic        aligned;
  logic [11:0] crossing;
  logic        crossing_step;
  logic        stub_enable;
  logic        flush;
  logic        close;
  logic [3:0]  close_index;
  logic        close_launch;
  logic [4:0]  launch_slot;
  logic [15:0] realign_count;
  logic        reading_busy;

  ssr_crossing_counter u_crossing_counter (
    .clk           (cclk_root),
    .rst           (core_reset),
    .bc0           (bc0),
    .orbit_offset  (orbit_offset),
    .reading_busy  (reading_busy),
    .aligned       (aligned),
    .crossing      (crossing),
    .crossing_step (crossing_step),
    .stub_enable   (stub_enable),
    .flush         (flush),
    .close         (close),
    .close_index   (close_index),
    .close_launch  (close_launch),
    .launch_slot   (launch_slot),
    .realign_count (realign_count)
  );

  // Bin writers and memories
  logic [7:0]  bin_clear;
  logic [3:0]  closed_count [8][2];
  logic        ram_write_enable [8];
  logic [6:0]  ram_write_address [8];
  logic [31:0] ram_write_data [8];
  logic [1:0]  ram_write_half [8];
  logic [7:0]  ram_read_enable;
  logic [6:0]  ram_read_address [8];
  logic [63:0] ram_read_data [8];
  logic [15:0] late_count [8];
  logic [15:0] early_count [8];
  logic [15:0] overflow_count [8];

  ssr_bin_writer u_bin_writer0 (
    .clk               (cclk_root),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .stub_valid        (stub_valid[0]),
    .stub_word         (stub_word[0]),
    .crossing          (crossing),
    .crossing_step     (crossing_step),
    .stub_enable       (stub_enable),
    .flush             (flush),
    .bin_clear         (bin_clear[0]),
    .bin_index         (close_index),
    .closed_count      (closed_count[0]),
    .ram_write_enable  (ram_write_enable[0]),
    .ram_write_address (ram_write_address[0]),
    .ram_write_data    (ram_write_data[0]),
    .ram_write_half    (ram_write_half[0]),
    .late_count        (late_count[0]),
    .early_count       (early_count[0]),
    .overflow_count    (overflow_count[0])
  );

  ssr_bin_ram u_bin_ram0 (
    .clk           (cclk_root),
    .scan_en       (scan_en),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address[0]),
    .write_data    (ram_write_data[0]),
    .write_half    (ram_write_half[0]),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[0]),
    .read_data     (ram_read_data[0])
  );

  ssr_bin_writer u_bin_writer1 (
    .clk               (cclk_root),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .stub_valid        (stub_valid[1]),
    .stub_word         (stub_word[1]),
    .crossing          (crossing),
    .crossing_step     (crossing_step),
    .stub_enable       (stub_enable),
    .flush             (flush),
    .bin_clear         (bin_clear[1]),
    .bin_index         (close_index),
    .closed_count      (closed_count[1]),
    .ram_write_enable  (ram_write_enable[1]),
    .ram_write_address (ram_write_address[1]),
    .ram_write_data    (ram_write_data[1]),
    .ram_write_half    (ram_write_half[1]),
    .late_count        (late_count[1]),
    .early_count       (early_count[1]),
    .overflow_count    (overflow_count[1])
  );

  ssr_bin_ram u_bin_ram1 (
    .clk           (cclk_root),
    .scan_en       (scan_en),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address[1]),
    .write_data    (ram_write_data[1]),
    .write_half    (ram_write_half[1]),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[1]),
    .read_data     (ram_read_data[1])
  );

  ssr_bin_writer u_bin_writer2 (
    .clk               (cclk_root),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .stub_valid        (stub_valid[2]),
    .stub_word         (stub_word[2]),
    .crossing          (crossing),
    .crossing_step     (crossing_step),
    .stub_enable       (stub_enable),
    .flush             (flush),
    .bin_clear         (bin_clear[2]),
    .bin_index         (close_index),
    .closed_count      (closed_count[2]),
    .ram_write_enable  (ram_write_enable[2]),
    .ram_write_address (ram_write_address[2]),
    .ram_write_data    (ram_write_data[2]),
    .ram_write_half    (ram_write_half[2]),
    .late_count        (late_count[2]),
    .early_count       (early_count[2]),
    .overflow_count    (overflow_count[2])
  );

  ssr_bin_ram u_bin_ram2 (
    .clk           (cclk_root),
    .scan_en       (scan_en),
    .write_enable  (ram_write_enable[2]),
    .write_address (ram_write_address[2]),
    .write_data    (ram_write_data[2]),
    .write_half    (ram_write_half[2]),
    .read_enable   (ram_read_enable[2]),
    .read_address  (ram_read_address[2]),
    .read_data     (ram_read_data[2])
  );

  ssr_bin_writer u_bin_writer3 (
    .clk               (cclk_root),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .stub_valid        (stub_valid[3]),
    .stub_word         (stub_word[3]),
    .crossing          (crossing),
    .crossing_step     (crossing_step),
    .stub_enable       (stub_enable),
    .flush             (flush),
    .bin_clear         (bin_clear[3]),
    .bin_index         (close_index),
    .closed_count      (closed_count[3]),
    .ram_write_enable  (ram_write_enable[3]),
    .ram_write_address (ram_write_address[3]),
    .ram_write_data    (ram_write_data[3]),
    .ram_write_half    (ram_write_half[3]),
    .late_count        (late_count[3]),
    .early_count       (early_count[3]),
    .overflow_count    (overflow_count[3])
  );

  ssr_bin_ram u_bin_ram3 (
    .clk           (cclk_root),
    .scan_en       (scan_en),
    .write_enable  (ram_write_enable[3]),
    .write_address (ram_write_address[3]),
    .write_data    (ram_write_data[3]),
    .write_half    (ram_write_half[3]),
    .read_enable   (ram_read_enable[3]),
    .read_address  (ram_read_address[3]),
    .read_data     (ram_read_data[3])
  );

  ssr_bin_writer u_bin_writer4 (
    .clk               (cclk_root),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .stub_valid        (stub_valid[4]),
    .stub_word         (stub_word[4]),
    .crossing          (crossing),
    .crossing_step     (crossing_step),
    .stub_enable       (stub_enable),
    .flush             (flush),
    .bin_clear         (bin_clear[4]),
    .bin_index         (close_index),
    .closed_count      (closed_count[4]),
    .ram_write_enable  (ram_write_enable[4]),
    .ram_write_address (ram_write_address[4]),
    .ram_write_data    (ram_write_data[4]),
    .ram_write_half    (ram_write_half[4]),
    .late_count        (late_count[4]),
    .early_count       (early_count[4]),
    .overflow_count    (overflow_count[4])
  );

  ssr_bin_ram u_bin_ram4 (
    .clk           (cclk_root),
    .scan_en       (scan_en),
    .write_enable  (ram_write_enable[4]),
    .write_address (ram_write_address[4]),
    .write_data    (ram_write_data[4]),
    .write_half    (ram_write_half[4]),
    .read_enable   (ram_read_enable[4]),
    .read_address  (ram_read_address[4]),
    .read_data     (ram_read_data[4])
  );

  ssr_bin_writer u_bin_writer5 (
    .clk               (cclk_root),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .stub_valid        (stub_valid[5]),
    .stub_word         (stub_word[5]),
    .crossing          (crossing),
    .crossing_step     (crossing_step),
    .stub_enable       (stub_enable),
    .flush             (flush),
    .bin_clear         (bin_clear[5]),
    .bin_index         (close_index),
    .closed_count      (closed_count[5]),
    .ram_write_enable  (ram_write_enable[5]),
    .ram_write_address (ram_write_address[5]),
    .ram_write_data    (ram_write_data[5]),
    .ram_write_half    (ram_write_half[5]),
    .late_count        (late_count[5]),
    .early_count       (early_count[5]),
    .overflow_count    (overflow_count[5])
  );

  ssr_bin_ram u_bin_ram5 (
    .clk           (cclk_root),
    .scan_en       (scan_en),
    .write_enable  (ram_write_enable[5]),
    .write_address (ram_write_address[5]),
    .write_data    (ram_write_data[5]),
    .write_half    (ram_write_half[5]),
    .read_enable   (ram_read_enable[5]),
    .read_address  (ram_read_address[5]),
    .read_data     (ram_read_data[5])
  );

  ssr_bin_writer u_bin_writer6 (
    .clk               (cclk_root),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .stub_valid        (stub_valid[6]),
    .stub_word         (stub_word[6]),
    .crossing          (crossing),
    .crossing_step     (crossing_step),
    .stub_enable       (stub_enable),
    .flush             (flush),
    .bin_clear         (bin_clear[6]),
    .bin_index         (close_index),
    .closed_count      (closed_count[6]),
    .ram_write_enable  (ram_write_enable[6]),
    .ram_write_address (ram_write_address[6]),
    .ram_write_data    (ram_write_data[6]),
    .ram_write_half    (ram_write_half[6]),
    .late_count        (late_count[6]),
    .early_count       (early_count[6]),
    .overflow_count    (overflow_count[6])
  );

  ssr_bin_ram u_bin_ram6 (
    .clk           (cclk_root),
    .scan_en       (scan_en),
    .write_enable  (ram_write_enable[6]),
    .write_address (ram_write_address[6]),
    .write_data    (ram_write_data[6]),
    .write_half    (ram_write_half[6]),
    .read_enable   (ram_read_enable[6]),
    .read_address  (ram_read_address[6]),
    .read_data     (ram_read_data[6])
  );

  ssr_bin_writer u_bin_writer7 (
    .clk               (cclk_root),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .stub_valid        (stub_valid[7]),
    .stub_word         (stub_word[7]),
    .crossing          (crossing),
    .crossing_step     (crossing_step),
    .stub_enable       (stub_enable),
    .flush             (flush),
    .bin_clear         (bin_clear[7]),
    .bin_index         (close_index),
    .closed_count      (closed_count[7]),
    .ram_write_enable  (ram_write_enable[7]),
    .ram_write_address (ram_write_address[7]),
    .ram_write_data    (ram_write_data[7]),
    .ram_write_half    (ram_write_half[7]),
    .late_count        (late_count[7]),
    .early_count       (early_count[7]),
    .overflow_count    (overflow_count[7])
  );

  ssr_bin_ram u_bin_ram7 (
    .clk           (cclk_root),
    .scan_en       (scan_en),
    .write_enable  (ram_write_enable[7]),
    .write_address (ram_write_address[7]),
    .write_data    (ram_write_data[7]),
    .write_half    (ram_write_half[7]),
    .read_enable   (ram_read_enable[7]),
    .read_address  (ram_read_address[7]),
    .read_data     (ram_read_data[7])
  );

  // Read scheduler
  logic        bin_valid;
  logic        bin_sector;
  logic [2:0]  bin_port;
  logic [31:0] bin_stub [8];
  logic [7:0]  bin_empty;

  ssr_read_scheduler u_read_scheduler (
    .clk              (cclk_root),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .close            (close),
    .close_index      (close_index),
    .close_launch     (close_launch),
    .reading_busy     (reading_busy),
    .bin_clear        (bin_clear),
    .closed_count     (closed_count),
    .ram_read_enable  (ram_read_enable),
    .ram_read_address (ram_read_address),
    .ram_read_data    (ram_read_data),
    .bin_valid        (bin_valid),
    .bin_sector       (bin_sector),
    .bin_port         (bin_port),
    .bin_stub         (bin_stub),
    .bin_empty        (bin_empty)
  );

  // Sorter
  logic        sorted_valid;
  logic        sorted_sector;
  logic [2:0]  sorted_port;
  logic [31:0] sorted_stub [6];
  logic [1:0]  sorted_tail_empty;

  ssr_bitonic_sorter u_sorter (
    .clk            (cclk_root),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .in_valid       (bin_valid),
    .in_sector      (bin_sector),
    .in_port        (bin_port),
    .in_stub        (bin_stub),
    .in_empty       (bin_empty),
    .out_valid      (sorted_valid),
    .out_sector     (sorted_sector),
    .out_port       (sorted_port),
    .out_stub       (sorted_stub),
    .out_tail_empty (sorted_tail_empty)
  );

  // Sector streams
  logic [15:0] trunc_count [2];

  ssr_stream_out #(
    .SECTOR (1'b0)
  ) u_stream0 (
    .clk            (cclk_root),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .bin_valid      (sorted_valid),
    .bin_sector     (sorted_sector),
    .bin_port       (sorted_port),
    .bin_stub       (sorted_stub),
    .bin_tail_empty (sorted_tail_empty),
    .launch_slot    (launch_slot),
    .data           (sector0_data),
    .slot           (sector0_slot),
    .valid          (sector0_valid),
    .last           (sector0_last),
    .trunc_count    (trunc_count[0])
  );

  ssr_stream_out #(
    .SECTOR (1'b1)
  ) u_stream1 (
    .clk            (cclk_root),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .bin_valid      (sorted_valid),
    .bin_sector     (sorted_sector),
    .bin_port       (sorted_port),
    .bin_stub       (sorted_stub),
    .bin_tail_empty (sorted_tail_empty),
    .launch_slot    (launch_slot),
    .data           (sector1_data),
    .slot           (sector1_slot),
    .valid          (sector1_valid),
    .last           (sector1_last),
    .trunc_count    (trunc_count[1])
  );

  // AHB-Lite slave and register bridge
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        refuse;
  logic        response_done;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        top_select;
  logic        top_ack;
  logic [31:0] top_rdata;

  ssr_ahb_slave u_ahb_slave (
    .clk             (hclk_root),
    .resetn          (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .refuse          (refuse),
    .response_done   (response_done),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  ssr_reg_bridge u_reg_bridge (
    .hclk            (hclk_root),
    .hresetn         (hresetn),
    .rst_core_n      (rst_core_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .refuse          (refuse),
    .response_done   (response_done),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .clk             (cclk_root),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .port_select     (port_select),
    .top_select      (top_select),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_wdata       (bus_wdata),
    .port_ack        (port_ack),
    .port_rdata      (port_rdata),
    .top_ack         (top_ack),
    .top_rdata       (top_rdata)
  );

  ssr_top_regs u_top_regs (
    .clk            (cclk_root),
    .rst            (core_reset),
    .select         (top_select),
    .write          (bus_write),
    .address        (bus_address),
    .wdata          (bus_wdata[11:0]),
    .ack            (top_ack),
    .rdata          (top_rdata),
    .orbit_offset   (orbit_offset),
    .aligned        (aligned),
    .crossing       (crossing),
    .realign_count  (realign_count),
    .trunc_count    (trunc_count),
    .late_count     (late_count),
    .early_count    (early_count),
    .overflow_count (overflow_count)
  );

endmodule
