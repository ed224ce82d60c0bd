# The write clock gate opened by the read enable
/u_write_clock_gate/,/);/s/\.enable      (write_enable)/.enable      (read_enable)/
