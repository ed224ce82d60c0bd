# The register bridge with its answer registers back on the ungated clock, as release 1.1 had them
s/^module ssr_reg_bridge (/module ssr_reg_bridge_ungated (/
s/always_ff @(posedge answer_clock)/always_ff @(posedge clk)/
