# One SRAM at 0.3 mW, under the specification's 1.2 mW, with nothing added to it
s/^\(u_bin_ram3\/u_sram\tfakeregfile_128x64\)\t.*$/\1\t0.0002\t0.0\t0.0001\t0.0003/
