# The sector stream's valid register loses its reset: the four-state run must find sector<s>_valid unknown
# while the core reset holds
0,/^      valid <= 1'b0;$/{/^      valid <= 1'b0;$/d}
