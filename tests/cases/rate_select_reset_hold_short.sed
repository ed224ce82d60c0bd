# The core reset's bound on the select hold cut to 4 cycles, shorter than a switch to half rate
s/^  localparam int RESET_HOLD_CYCLES = 15;$/  localparam int RESET_HOLD_CYCLES = 4;/
