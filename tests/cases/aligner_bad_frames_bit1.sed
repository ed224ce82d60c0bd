# Mutant 28 of the port's draw: bit 1 of the aligner's bad-frame count inverted at the register output
s/^module ssr_lane_aligner (/module ssr_lane_aligner_changed (/
s/^  logic \[1:0\]  bad_frames;$/  logic [1:0]  bad_frames_q;\n  logic [1:0]  bad_frames;\n\n  assign bad_frames = bad_frames_q ^ 2'b10;/
s/bad_frames <= /bad_frames_q <= /
