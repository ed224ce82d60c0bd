# Control for the proof of the drawn mutant: bit 0 inverted at the register output, hold path included
s/^module ssr_lane_aligner (/module ssr_lane_aligner_changed (/
s/^  logic \[1:0\]  bad_frames;$/  logic [1:0]  bad_frames_q;\n  logic [1:0]  bad_frames;\n\n  assign bad_frames = bad_frames_q ^ 2'b01;/
s/bad_frames <= /bad_frames_q <= /
s/^    if (clear) begin$/    bad_frames_q <= bad_frames;\n    if (clear) begin/
