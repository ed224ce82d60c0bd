[tasks]
prove proof
prove_held proof
search

[options]
proof: mode prove
proof: depth 6
search: mode bmc
search: depth 100
multiclock on

[engines]
proof: smtbmc yices
search: abc bmc3

[script]
prove: read_slang -D STATE_MAP ssr_lane_aligner.sv ssr_lane_aligner_changed.sv ssr_clock_gate.sv asap7_cells.sv aligner_bad_frames.sv --top aligner_bad_frames_miter
prove_held: read_slang -D STATE_MAP -D HOLD_FEEDBACK ssr_lane_aligner.sv ssr_lane_aligner_changed.sv ssr_clock_gate.sv asap7_cells.sv aligner_bad_frames.sv --top aligner_bad_frames_miter
search: read_slang -D STATE_MAP ssr_lane_aligner.sv ssr_lane_aligner_changed.sv ssr_clock_gate.sv asap7_cells.sv aligner_bad_frames.sv --top aligner_bad_frames_miter
prep -top aligner_bad_frames_miter
setundef -undriven -init -zero

[files]
ssr_lane_aligner.sv
ssr_lane_aligner_changed.sv
ssr_clock_gate.sv
asap7_cells.sv
aligner_bad_frames.sv
