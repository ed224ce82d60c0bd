# The bin writer with its fill counts back on the ungated clock, as release 1.1 had them
s/^module ssr_bin_writer (/module ssr_bin_writer_ungated (/
s/always_ff @(posedge count_clock)/always_ff @(posedge clk)/
