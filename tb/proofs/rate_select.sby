[tasks]
prove ideal
search ideal
cover ideal
prove_skew prove skew
search_skew search skew
prove_reset_free prove reset_free
search_reset_free search reset_free
prove_reset_rise rise global
prove_reset prove reset_lemma global
search_reset timed_check global
cover_reset timed_cover global

[options]
prove: mode prove
search: mode bmc
search: depth 80
cover: mode cover
cover: depth 60
prove_reset_rise: mode bmc
prove_reset_rise: depth 130
search_reset: mode bmc
search_reset: depth 160
cover_reset: mode cover
cover_reset: depth 240
cover_reset: skip 200
multiclock on

[engines]
prove: abc pdr
search: abc bmc3
cover: smtbmc yices
prove_reset_rise: smtbmc yices
search_reset: abc bmc3
cover_reset: smtbmc yices

[script]
ideal: read_slang ssr_sync.sv @CLOCK_CELLS@ ssr_clock_gate.sv ssr_rate_mux.sv ssr_port_regs.sv asap7_cells.sv rate_select.sv --top rate_select_harness
skew: read_slang -D SYNC_SKEW @CLOCK_CELLS@ ssr_clock_gate.sv ssr_rate_mux.sv ssr_port_regs.sv asap7_cells.sv rate_select.sv --top rate_select_harness
reset_free: read_slang -D RESET_FREE ssr_sync.sv @CLOCK_CELLS@ ssr_clock_gate.sv ssr_rate_mux.sv ssr_port_regs.sv asap7_cells.sv rate_select.sv --top rate_select_harness
rise: read_slang -D SYNC_SKEW -D CLOCK_TIMED -D CLOCK_FREE_START @CLOCK_CELLS@ ssr_clock_gate.sv ssr_rate_mux.sv asap7_cells.sv rate_select.sv --top rate_mux_rise_harness
reset_lemma: read_slang -D SYNC_SKEW -D RESET_FREE -D RESET_LEMMA @CLOCK_CELLS@ ssr_clock_gate.sv ssr_rate_mux.sv ssr_port_regs.sv asap7_cells.sv rate_select.sv --top rate_select_harness
timed_check: read_slang -D SYNC_SKEW -D RESET_FREE -D CLOCK_TIMED @CLOCK_CELLS@ ssr_clock_gate.sv ssr_rate_mux.sv ssr_port_regs.sv asap7_cells.sv rate_select.sv --top rate_select_harness
timed_cover: read_slang -D SYNC_SKEW -D RESET_FREE -D CLOCK_TIMED -D RESET_LEMMA -D COVER_GUIDE @CLOCK_CELLS@ ssr_clock_gate.sv ssr_rate_mux.sv ssr_port_regs.sv asap7_cells.sv rate_select.sv --top rate_select_harness
~rise: prep -top rate_select_harness
rise: prep -top rate_mux_rise_harness
global: formalff -clk2ff w:global_clock %co1 t:$dff %i
skew: setundef -undriven -anyseq a:anyseq
global: setundef -undriven -anyseq a:anyseq
global: setundef -undriven -anyconst a:anyconst
~rise: setundef -undriven -init -zero

[files]
ssr_sync.sv
@CLOCK_CELLS@
ssr_clock_gate.sv
ssr_rate_mux.sv
ssr_port_regs.sv
asap7_cells.sv
rate_select.sv
