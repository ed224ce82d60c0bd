# Control for the proof of mutant 28: bit 0 inverted instead, which unlocks a lane after two bad frames
s/^module ssr_lane_aligner (/module ssr_lane_aligner_changed (/
s/^  logic \[1:0\]  bad_frames;$/  logic [1:0]  bad_frames_q;\n  logic [1:0]  bad_frames;\n\n  assign bad_frames = bad_frames_q ^ 2'b01;/
s/bad_frames <= /bad_frames_q <= /
