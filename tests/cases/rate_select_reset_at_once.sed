# Release 1.5's core reset: the select returns to full in the reset's first cycle, also during a switch
s/^  assign reset_held = reset & (test_mode | reset_cycles\[RESET_HOLD_CYCLES-2\]);$/  assign reset_held = reset;/
