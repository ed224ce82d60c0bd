// Glitch-free switch between the full-rate and half-rate word clocks,
// followed by the test mux to tclk. Each side synchronizes the rate select
// into its own clock and enables itself only after it has seen the other
// side's enable low. The enables change on the falling edge of their own
// clock, while that clock is low at the AND cell, so the output never
// carries a pulse shorter than a phase of either clock.
module ssr_rate_mux (
  input  logic lclk_full,
  input  logic lclk_half,
  input  logic tclk,
  input  logic test_mode,
  input  logic rate_half,
  output logic lclk,
  output logic on_full,
  output logic on_half,
  output logic full_saw_half,
  output logic half_saw_full
);

  // Full-rate side
  logic half_selected_full;
  logic half_on_seen;

  ssr_sync u_sync_select_full (
    .clk (lclk_full),
    .d   (rate_half),
    .q   (half_selected_full)
  );

  ssr_sync u_sync_half_on (
    .clk (lclk_full),
    .d   (on_half),
    .q   (half_on_seen)
  );

  always_ff @(negedge lclk_full) begin
    on_full <= ~half_selected_full & ~half_on_seen;
  end

  // The select's source holds the select until both sides' views agree with
  // the enables. A select that reversed during a switch could meet the two
  // sides with different selects and stale views, and both would enable.
  assign full_saw_half = half_on_seen;

  // Half-rate side
  logic half_selected_half;
  logic full_on_seen;

  ssr_sync u_sync_select_half (
    .clk (lclk_half),
    .d   (rate_half),
    .q   (half_selected_half)
  );

  ssr_sync u_sync_full_on (
    .clk (lclk_half),
    .d   (on_full),
    .q   (full_on_seen)
  );

  always_ff @(negedge lclk_half) begin
    on_half <= half_selected_half & ~full_on_seen;
  end

  assign half_saw_full = full_on_seen;

  // Clock cells
  logic gated_full;
  logic gated_half;
  logic rate_clock;

  ssr_clock_and u_and_full (
    .clk    (lclk_full),
    .enable (on_full),
    .gclk   (gated_full)
  );

  ssr_clock_and u_and_half (
    .clk    (lclk_half),
    .enable (on_half),
    .gclk   (gated_half)
  );

  ssr_clock_or u_or_rate (
    .clk_a (gated_full),
    .clk_b (gated_half),
    .clk   (rate_clock)
  );

  ssr_test_clock_mux u_test_mux (
    .clk       (rate_clock),
    .tclk      (tclk),
    .test_mode (test_mode),
    .clk_out   (lclk)
  );

endmodule
