# The power window starts at 4800 ns, during bring-up, while the word clocks are stopped
s/^from_ns = .*/from_ns = 4800.0/
