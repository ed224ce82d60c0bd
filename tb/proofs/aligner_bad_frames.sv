// Equivalence of the lane aligner with a changed copy whose bad-frame count is stored differently. Both
// start from zeros and see the same inputs, with scan_en at 0. A locked lane in the copy must hold the
// count that the aligner holds under the map from 0, 1, 2, 3 to 2, 1, 0, 3. For the proof, that map and
// every other register equal are asserted as well, so that induction closes in a few steps.
// With HOLD_FEEDBACK the copy's hold path reads the inverted bit as well, so bit 1 toggles in every cycle
// without a count update. Every frame has an even number of cycles (28, 14, or 32 across a rate change),
// so the map is then the count with bit 1 XORed with bit 0 of the phase.
module aligner_bad_frames_miter (
  input logic       clk,
  input logic       clear,
  input logic       rate_half,
  input logic [7:0] word
);

  logic        stub_valid [2];
  logic [18:0] stub [2];
  logic [11:0] crossing [2];
  logic        locked [2];

  ssr_lane_aligner u_golden (
    .clk        (clk),
    .clear      (clear),
    .rate_half  (rate_half),
    .word       (word),
    .scan_en    (1'b0),
    .stub_valid (stub_valid[0]),
    .stub       (stub[0]),
    .crossing   (crossing[0]),
    .locked     (locked[0])
  );

  ssr_lane_aligner_changed u_changed (
    .clk        (clk),
    .clear      (clear),
    .rate_half  (rate_half),
    .word       (word),
    .scan_en    (1'b0),
    .stub_valid (stub_valid[1]),
    .stub       (stub[1]),
    .crossing   (crossing[1]),
    .locked     (locked[1])
  );

  // Outputs, in every step
  always @* begin
    assert (stub_valid[0] == stub_valid[1]);
    assert (stub[0] == stub[1]);
    assert (crossing[0] == crossing[1]);
    assert (locked[0] == locked[1]);
  end

  // State map, for induction
`ifdef STATE_MAP
  always @* begin
    assert (u_golden.history == u_changed.history);
    assert (u_golden.header_valid == u_changed.header_valid);
    assert (u_golden.following == u_changed.following);
    assert (u_golden.second_header == u_changed.second_header);
    assert (u_golden.offset == u_changed.offset);
    assert (u_golden.phase == u_changed.phase);
    assert (u_golden.crossing_last == u_changed.crossing_last);
    assert (u_golden.crossing_next == u_changed.crossing_next);
    assert (u_golden.stubs_left == u_changed.stubs_left);
    assert (u_golden.stub_wait == u_changed.stub_wait);
    assert (u_golden.u_gate_stub.u_cell.enable_latched == u_changed.u_gate_stub.u_cell.enable_latched);
    assert (u_golden.frame_moved == u_changed.frame_moved);
    assert (u_golden.u_gate_frame.u_cell.enable_latched == u_changed.u_gate_frame.u_cell.enable_latched);
    assert (u_golden.u_gate_next.u_cell.enable_latched == u_changed.u_gate_next.u_cell.enable_latched);
`ifdef HOLD_FEEDBACK
    assert (!u_golden.locked || u_changed.bad_frames == (u_golden.bad_frames ^ {u_golden.phase[0], 1'b0}));
`else
    assert (!u_golden.locked || u_changed.bad_frames == 2'(2'd2 - u_golden.bad_frames));
`endif
  end
`endif

endmodule
