[tasks]
prove ideal
search ideal
cover ideal
prove_skew prove skew
search_skew search skew
prove_reset_free prove reset_free
search_reset_free search reset_free

[options]
prove: mode prove
search: mode bmc
search: depth 80
cover: mode cover
cover: depth 60
multiclock on

[engines]
prove: abc pdr
search: abc bmc3
cover: smtbmc yices

[script]
ideal: read_slang ssr_sync.sv @CLOCK_CELLS@ ssr_clock_gate.sv ssr_rate_mux.sv ssr_port_regs.sv asap7_cells.sv rate_select.sv --top rate_select_harness
skew: read_slang -D SYNC_SKEW @CLOCK_CELLS@ ssr_clock_gate.sv ssr_rate_mux.sv ssr_port_regs.sv asap7_cells.sv rate_select.sv --top rate_select_harness
reset_free: read_slang -D RESET_FREE ssr_sync.sv @CLOCK_CELLS@ ssr_clock_gate.sv ssr_rate_mux.sv ssr_port_regs.sv asap7_cells.sv rate_select.sv --top rate_select_harness
prep -top rate_select_harness
skew: setundef -undriven -anyseq a:anyseq
setundef -undriven -init -zero

[files]
ssr_sync.sv
@CLOCK_CELLS@
ssr_clock_gate.sv
ssr_rate_mux.sv
ssr_port_regs.sv
asap7_cells.sv
rate_select.sv
