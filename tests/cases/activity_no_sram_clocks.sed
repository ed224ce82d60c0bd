# The SRAMs' clock pins left out of the activity
/u_sram\.[rw]clk)"/d
