Setup and hold figures and their paths
======================================

The README's target table gave the port's setup at SS in half-rate mode as
+51.8 ps for release 1.3. That is the worst register path of the sign-off's
``timing/half/SS/setup.rpt``. The sign-off's own figure,
``setup_slack_half_SS_ns`` in ``report.json``, is the worst of the register,
input and output paths of the mode, and is 0.046858 ns (+46.9 ps), at the
output ``reg_rdata[1]`` from ``u_regs/rdata_low[1]``. The table, the records
``release_1_3`` and ``power_window_release_1_3`` now give +46.9 ps, and every
setup and hold figure of the README names its path where it is not a path
between registers. This record lists the paths.

Release 1.3
-----------

From the ``report.json`` of both levels' sign-off runs of run ``release_1_3``
(commit f3eed4b), slack check items. Setup is at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Level, figure
     - Sign-off's figure
     - Worst path to a register or port pin
     - Worst output path
   * - port, setup full
     - +24.0 ps
     - +24.0, input ``lane3_data[5]`` to ``g_lane[3].u_capture/word[5]``
     - +46.9, ``u_regs/rdata_low[1]`` to ``reg_rdata[1]``
   * - port, setup half
     - +46.9 ps
     - +51.8, ``u_regs/g_lane_const[1].pitch_value[1]`` to
       ``g_lane[1].u_formatter/product_low[14]``
     - +46.9, ``u_regs/rdata_low[1]`` to ``reg_rdata[1]``
   * - port, setup shift
     - +30.6 ps
     - +30.6, input ``scan_en`` to the SE pin of
       ``u_regs/g_lane_const[6].u_gate_const1``
     - +46.9, ``u_regs/rdata_low[1]`` to ``reg_rdata[1]``
   * - port, hold (every mode)
     - +7.7 ps
     - +7.7, ``g_lane[2].u_formatter/product_low[4]`` to the scan input of
       ``product_low[8]``
     - +34.6 (full, half) and +15.3 (shift)
   * - top, setup full
     - +58.9 ps
     - +58.9, input ``lane46_data[5]`` to port 5's pin ``lane7_data[5]``
     - +140.5, port 1's ``scan_out[0]`` to ``scan_out[2]``
   * - top, setup half
     - +87.4 ps
     - +87.4, input ``scan_in[14]`` to port 7's pin ``scan_in[0]``
     - +146.6, the same output
   * - top, setup shift
     - +222.3 ps
     - +222.3, input ``rst_core_n`` to port 0's pin ``rst_core_n``
     - +5,313.7, the same output
   * - top, hold (every mode)
     - +7.0 ps
     - +7.0, ``u_bin_writer7/arrival_word[44]`` to the scan input of
       ``arrival_word[34]``
     - +41.9 (full, half) and +41.8 (shift)

Only the port's half-rate figure differed from what the documents gave. At
the top, a port pin is a timing check of the port's view, so the top's worst
setup paths end at ports' inputs.

Releases 1.0 to 1.2
-------------------

Their sign-off reports were not kept, so the slack check alone was run again
on their port layouts with each release's own configuration, in a clone of
that commit and with its own output folder, on 2026-12-21 (ended 18:11)::

   signoff run signoff/ssr_port_eco.toml --only slack -j 4 --out ...   # at b0e39f1
   signoff run signoff/ssr_port.toml --only slack -j 4 --out ...       # at 08c9d53

The layouts are those of run ``release_1_2``'s build: its ECO port, whose DEF
(``ac0f7ad3adf8274a``) is that of releases 1.1 and 1.2, and release 1.0's
routed port (``620235dab1983f6f``), as the records ``release_1_1`` and
``release_1_2`` list them. Both runs passed the slack check (51 of 51 items)
with the recorded figures: ``setup_slack_ns`` 0.018222 and ``hold_slack_ns``
0.003001 for the ECO port, 0.018343 and 0.006711 for release 1.0's port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 1.1 and 1.2
     - Release 1.0
     - Path
   * - setup full
     - +24.2 ps
     - +25.1 ps
     - input ``lane5_data[6]`` to ``g_lane[5].u_capture/word[6]``
   * - setup half
     - +50.2 ps
     - +50.2 ps
     - output ``stub_word[6]`` from ``u_async_fifo/read_data[6]``; the worst
       register path is +54.9 ps in both
   * - setup shift
     - +18.2 ps
     - +18.3 ps
     - input ``scan_en`` to the SE pin of
       ``u_regs/g_lane_const[1].u_gate_const0``
   * - hold at FF, shift
     - +3.0 ps
     - +6.7 ps
     - input ``scan_in[0]`` to the scan input of ``g_lane[1].u_aligner/stub[0]``
   * - hold at FF, full and half
     - +9.7 ps
     - +9.7 ps
     - ``u_regs/g_sync_drop[8].u_sync`` first to second stage

So the +50.2 ps that the records give for releases 1.0 to 1.2 is the
sign-off's figure, on an output path, and stands. The top layouts of releases
1.0 to 1.2 were not kept, and their top figures (release 1.2: +58.5 / +80.6 /
+166.8 ps, hold +7.9 ps) were not read again.
