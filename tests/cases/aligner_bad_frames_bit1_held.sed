# Bit 1 of the aligner's bad-frame count inverted at the register output, as the sign-off's draw builds it
# (release 1.0's mutant 28, release 1.1's mutant 27): the register's own hold path reads the inverted bit too,
# so the stored bit toggles in every cycle that assigns no count
s/^module ssr_lane_aligner (/module ssr_lane_aligner_changed (/
s/^  logic \[1:0\]  bad_frames;$/  logic [1:0]  bad_frames_q;\n  logic [1:0]  bad_frames;\n\n  assign bad_frames = bad_frames_q ^ 2'b10;/
s/bad_frames <= /bad_frames_q <= /
s/^    if (clear) begin$/    bad_frames_q <= bad_frames;\n    if (clear) begin/
