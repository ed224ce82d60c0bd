# The second word of each port's share of a packet repeats the first, so its two stubs leave twice
s/data <= {hold\[0\], hold\[1\]};/data <= data;/
