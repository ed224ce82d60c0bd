Release 1.6
===========

Release 1.6 is commit 3b6782e. It mends a second way to the fault of release
1.4: a core reset during a switch to half rate cleared a port's rate mux
select at once and could turn both word clocks on at the mux. The core reset
now returns the select to full the way a rate write does, once the mux has
settled on its present select, and at the latest in the reset's 15th cclk
cycle, or at once in test mode (commits f4d6062 and f347a96). The port's new
layout also moved the rate mux's rise-fall balance, so the rate mux ECO takes
a new cell table and the lane-input ECO a third LVT buffer (commits 70f8900
and 591ae5c). Both levels are laid out anew from the RTL on release 1.3's
floorplans. It was signed off by one ``make signoff`` with the release bars,
started from a fresh clone of that commit in the work folder with an empty
build folder (a cache folder linked as ``build/``), on a machine with 15
cores::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

The run started at 02:35:26 and ended at 03:10:34 on 2026-12-23 (35
minutes), with ``make signoff: every step passed``. No step was restarted.
From 02:35 CI ran beside it in another clone (26 of 26 passed on the same
commit, in 11 minutes). Its layouts equal those of the development build of
commit 591ae5c (below):

.. code-block:: text

   SHA-256 (first 16 digits)        development (591ae5c)   release_1_6 (3b6782e)
   ssr_port final DEF               25f3fe68cadec3cc        25f3fe68cadec3cc
   ssr_port ECO DEF                 6df29284fb7f418a        6df29284fb7f418a
   ssr_port ECO netlist             d97b61c5ca90ce8d        d97b61c5ca90ce8d
   dalkey_ssr final DEF             f39b754c76e9566d        f39b754c76e9566d
   dalkey_ssr final netlist         6981980c64f84210        6981980c64f84210

The fault
---------

Release 1.5 held the select while a switch was in progress only for rate
writes. The port alone at full rate was written CONTROL 32'h2 and 32'h3, and
``rst_core_n`` fell two cclk cycles after the second write's ``reg_sel``. The
select rose at +1.8 ns, the core reset cleared it at +5.3 ns while the half
side still saw half and had seen ``on_full`` low, the full side saw full
without having seen ``on_half`` rise, and both enables were on from +7.0 ns,
with an 83 ps low phase at the mux output.

The mend makes the core reset wait for a settled mux, as a rate write does.
A select that cannot settle (an unknown state at power-up, a stopped
half-rate clock) is forced to full in the reset's 15th cclk cycle. The proof
below shows that, with both word clocks running, a switch that began before
the reset has settled by then. In test mode a core reset of a few tclk
cycles would never reach the bound, and the select stayed unknown in the
four-state run: ``make check-test-clock`` and ``check-lane-clear`` failed on
f4d6062, so the reset clears the select at once in test mode (f347a96).

``make check-rate-reversal`` now adds 1,820 rounds in which ``rst_core_n``
falls 1 to 13 cclk cycles after the second write and stays low 16 to 20 ns
(commit 02afcf8). Release 1.5's core reset fails it
(``check-rate-reversal-fails``):

.. code-block:: text

   rate reversal: shortest lclk phase 0.4454 ns high, 0.0064 ns low in 659700 phases, 83 under the bound
   rate reversal reset: 317 overlaps of on_full and on_half (longest 1.7824 ns), shortest lclk phase 0.4454 ns high, 0.0064 ns low

and so does the bound cut to 4 cycles (33 overlaps). On release 1.6:

.. code-block:: text

   rate reversal: 2740 rounds (566 of three writes from full, 163 from half, 191 of four writes, 1820 with a core reset)
   rate reversal reset: rounds with both enables on by cclk cycle of the reset's fall after reg_sel of 32'h3: 1:0/140 2:0/140 3:0/140 4:0/140 5:0/140 6:0/140 7:0/140 8:0/140 9:0/140 10:0/140 11:0/140 12:0/140 13:0/140
   rate reversal reset: 0 overlaps of on_full and on_half (longest 0.0000 ns), shortest lclk phase 0.4454 ns high, 0.4454 ns low
   rate reversal reset: longest from the release to the mux on lclk_full alone 0.0 ns (from the fall 16.3 ns), to STATUS steady on full 9.8 ns (limit 1000.0 ns)
   RATE REVERSAL PASS

The bench's synchronizers resolve ideally, so it passes any bound from 5 to
14 cycles as well. The proof (commit 4818a0d) tells them apart. Its first
part times the clocks in steps of 111 ps, with free phases, 37.5 to 62.5%
duty, a one-step stretch at most once in 8 half periods and skewed
synchronizers, and shows that from a select rising on a mux settled on full
the mux has settled on half, seen so by the port registers, at the 15th cclk
edge. It holds from the 14th edge and fails at the 13th, also with steps of
56 ps. In the slowest trace the full side sees ``on_half`` about 12.4 ns
after the select's change, against 13.4 ns for 15 cycles. The second part
assumes that with untimed clocks and the reset free at every cclk edge:

.. code-block:: text

   rate_select_rtl prove_reset_rise: PASS in 41 s (expected PASS)
   rate_select_rtl prove_reset: PASS in 5 s (expected PASS)
   rate_select_rtl cover_reset: PASS in 312 s (expected PASS)
   rate_select_reset_at_once prove_reset: FAIL at step 15 in 2 s (expected FAIL)
   rate_select_reset_at_once search_reset: FAIL at step 73 in 3 s (expected FAIL)
   rate_select_reset_hold_short prove_reset: FAIL at step 28 in 1 s (expected FAIL)
   rate_select_reset_hold_short search_reset: FAIL at step 81 in 7 s (expected FAIL)
   rate_select_rtl prove_reset_free: FAIL at step 49 in 1 s (reported only, FAIL foreseen)

A plain rate switch is as fast as before: the select takes a rate write at
the same edge as CONTROL when the mux has settled, and the rate-switch runs
on the RTL and the routed netlists pass as in release 1.5.

Power-up
--------

The power-up search (``tests/power_up/rate_mux_search.py``, commit 549e32c)
now models the port registers' side of the select, a write that reaches a
port before its core reset, and the bench's 16 ns reset (it used 12 ns). The
slowest starts, forced in ``make check-power-up-worst``:

.. code-block:: text

   POWER-UP port 0: first lane clock edge 3.3680 ns, first full-rate edge 16.7335 ns, 5 edges with rst_lane_n low, lane reset on the edge at 12.2780 ns
   POWER-UP port 1: first lane clock edge 3.1170 ns, first full-rate edge 16.4825 ns, 5 edges with rst_lane_n low, lane reset on the edge at 12.0270 ns
   POWER-UP port 2: first lane clock edge 6.2360 ns, first full-rate edge 15.1455 ns, 5 edges with rst_lane_n low, lane reset on the edge at 11.5820 ns

The select is full by 15.84 ns at the latest, but from these starts the mux
reaches ``lclk_full`` only after the release. The lane reset synchronizers
need three clean edges and see at least five. Release 1.5's slowest start
gave its first full-rate edge at 10.50 ns and at least nine edges.

Rate mux phase
--------------

With release 1.5's table the new port gave 443.8 / 444.6 / 445.4 ps at SS /
TT / FF (development build at f347a96), now with the high phase short, the
fall reaching the mux output 1.1 ps faster than the rise at SS. ``make
eco-cell-search`` gained wider sizes (xp5 to x1p5, the port pin buffer
BUFx16f), phases timed on the sign-off's extraction, the top's share as a
range over the ports and a ranking by the margin to release 1.4's figures.
Calibrated against that build's clock duty run, it predicts within about
0.15 ps. The best choice that keeps the full-rate arrival at the lane tree
within 4 ps early at SS and no later at FF, and tclk's path as it is, is
release 1.5's table with the combiner NAND2x1 instead of NAND2xp67
(``nand_retuned``), predicted at 444.63 / 445.30 / 445.18 ps.

.. list-table:: Shortest full-rate phase at any mux output, either tclk state (ps)
   :header-rows: 1

   * - Layout, table
     - SS
     - TT
     - FF
   * - release 1.4, ``nand_tuned``
     - 444.6
     - 445.3
     - 445.1
   * - release 1.5, ``nand_tuned``
     - 444.5
     - 445.2
     - 445.0
   * - release 1.6 RTL, ``nand_tuned`` (f347a96)
     - 443.8
     - 444.6
     - 445.4
   * - release 1.6 RTL, ``nand_retuned`` (70f8900, 591ae5c)
     - 444.8
     - 445.4
     - 445.3

The larger combiner brings the full-rate clock 2.4 ps earlier at SS. Flat
timing at SS in full rate then failed by 3.2 ps on the top's lane inputs
into the ports' capture registers:

.. code-block:: text

   Flat timing FAIL full SS: setup wns -3.2 ps; lanes setup -3.2 ps; top inputs setup -3.2 ps
   Startpoint: lane27_data[1] (input port clocked by lclk_full_3)
   Endpoint: u_port3/g_lane[0].u_capture/word[1]$_DFF_P_

The data path there holds eight hold buffers, five of them HB4xp67 on RVT.
The lane-input ECO now takes the three buffers nearest the capture register
to LVT instead of two. Flat setup at SS came to +16.1 ps and the lane inputs'
hold at FF went from 43.2 to 36.8 ps.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: ssr_port_eco (block, asap7)
   PASS  lock         2 of 2 items passed
   PASS  slack        51 of 51 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ssr_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   signoff 1.6d: dalkey_ssr (block, asap7)
   PASS  lock         3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 171 of the die's 855 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dalkey_ssr: 31 passed; not applicable: antenna, rebuilt, faults

The port's run took 15 minutes on 6 threads beside the top's layout and the
layout checks, and the top's 15 minutes. The ``record`` checks
compared both levels with the figures of the development build's
``--record`` run (commit 3b6782e holds them).

The port gives setup at SS of +23.7 / +23.7 / +19.2 ps (full, half, shift),
hold at FF of +10.9 ps in full and half rate and +0.085 ps in shift, 5.845 mW
on the window (goal at most 5.9 mW), a drop of 0.140% on VDD and 0.138% on
VSS, 100% of lines and 99.0% of branches covered, and a mutant draw of 28 of
30 with two more proved equivalent (control 20 of 20). The top gives setup at
SS of +60.5 / +63.8 / +190.1 ps and hold of +7.9 ps at FF in every mode,
87.057 mW with each port at 5.845 mW (goal at most 89.0 mW), a drop of 0.930%
on VDD and 1.117% on VSS (7.82 mV at ``hold15810``, x 261, y 55 um), 99.2% of
lines and 97.9% of branches covered, and a mutant draw of 28 of 30 (control
19 of 20). Both ``[frozen]`` checks pass against release 1.1's frames. The
survivors are those of release 1.5 (port 16 and 27, top 14 and 23, control
91).

.. list-table:: Worst paths (setup at SS, hold at FF)
   :header-rows: 1

   * - Level, figure
     - Sign-off's figure
     - Path
   * - port, setup full and half
     - +23.7 ps
     - input ``reg_wdata[21]`` to ``u_regs/wdata_q[21]``
   * - port, setup shift
     - +19.2 ps
     - input ``scan_en`` to the SE pin of ``u_async_fifo/read_valid``
   * - port, hold full and half
     - +10.9 ps
     - ``g_lane[1].u_formatter/crossing_position[8]`` to
       ``crossing_product[8]``
   * - port, hold shift
     - +0.085 ps
     - input ``scan_in[0]`` to the scan input of ``g_lane[4].u_aligner/offset[2]``
   * - top, setup full
     - +60.5 ps
     - input ``lane61_data[6]`` to port 6's pin ``lane1_data[6]``
   * - top, setup half
     - +63.8 ps
     - ``u_reg_bridge/gen_answer[0].answer_register[13]`` to
       ``u_reg_bridge/cclk_rdata[13]``
   * - top, setup shift
     - +190.1 ps
     - input ``rst_lane_n`` to port 7's pin ``rst_lane_n``
   * - top, hold (every mode)
     - +7.9 ps
     - ``u_bin_writer0/arrival_word[36]`` to the scan input of
       ``arrival_word[37]``

Own checks
----------

Every own check ran on the ECO's port, the new top and the patched RTL, and
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rate reversal and its proof
     - as above; release 1.5's core reset and the bound cut to 4 cycles fail
       both
   * - power-up, four-state, bridge across ``hresetn``, power window, drop
       counts, capture gates, lane clear, memory and register clock gates,
       test clock, mutant proofs
     - pass, each with its broken inputs failing; power-up figures above
   * - scan shift
     - 18 chains on the routed netlists
   * - clock targets at SS
     - lane tree 191.6 to 231.7 ps from the mux output, 40.1 ps skew; cclk
       into the ports 363.9 to 441.5 ps, 77.6 ps skew; hclk 130.2 to 133.3
       ps, 3.0 ps skew; the column's cclk registers 341.0 to 424.0 ps, 83.0
       ps apart (not a target)
   * - SLVT share
     - 4.3% in the port, 4.5% in the whole design
   * - flat timing, three modes at SS, TT and FF
     - setup +16.1 ps at SS (full), +22.0 ps (half), +214.5 ps (shift); hold
       +7.9 ps at FF in full and half rate and +0.8 ps in shift (port 1, from
       the cclk tree to the lane tree)
   * - rate switch
     - RTL 445.5 ps; routed netlists with SDF: no phase around a switch
       shorter than the steady clock's 440.9 ps at SS, no stub of another
       port lost; the broken inputs fail
   * - clock duty
     - shortest full-rate phase at a mux output 444.8 / 445.4 / 445.3 ps at
       SS, TT and FF in either tclk state (open row ``rate_switch_phase``),
       the widest pulse that a lane flop's Liberty asks 92.2 ps at SS; the
       broken input fails
   * - hold buffers
     - 1,389 a port and 1,374 at the top (1,201 and 2,574 in release 1.5)
   * - power breakdown
     - the groups add up to each run's figure (87.057 mW at the top, ports
       46.76 mW); both broken inputs fail

Hand-off
--------

``make handoff THREADS=8`` ran on this build on the same commit once the run
had ended (03:10 to 03:16, with the three broken-input targets below). It
found both sign-off runs PASS on the layouts in the final folders and wrote
50 files with their manifest. Every standalone SDC read back gave the
constraints that sign-off read, and the top's nine timing models lie within
the 1 ps tolerance of flat timing:

.. code-block:: text

   * full FF: worst input setup -0.01 ps at lane12_data[4] (lclk_full_1)
   * shift FF: worst input setup -0.01 ps at lane17_data[1] (tclk)
   Model against flat pass: 9 models within 1 ps

``make handoff-latency-fails handoff-sdc-fails handoff-compare-fails`` then
failed as expected: on the port's FF shift file with its environment reads
put back (``differs from ... in set_clock_latency``), on the changed
test-input budget (``in set_input_delay``) and on the models written without
the derate (``input setup -22.3 ps at lane26_data[1]``, ``output late -21.8 ps
at scan_out[17]``). The top's abstract is byte for byte release 1.1's
(SHA-256 ``b0259b2ff200d211``) and the port's release 1.2's
(``92b172612e9fac98``).

Development builds
------------------

The build folder was lost with the machine between sessions, so every
development build ran anew:

* f347a96 (with the bench of 02afcf8), 00:14 to 00:54: every own check
  passed, both sign-off runs failed only ``record`` (and the top
  ``levels``), against the figures of release 1.4's recording. The clock duty
  run gave the 443.8 ps above.
* 70f8900 with ``--record``, 01:02 to 01:36: both levels passed, flat timing
  failed as above, the phase was 444.8 / 445.4 / 445.3 ps.
* 591ae5c with ``--record``, 01:42 to 02:14: every step passed, and its
  figures are in ``runs/signoff.csv``.

The 'tool:' row ``signoff_input_hashes`` was tried again on the development
port of 591ae5c: a placement-only run of a copy read the whole DEF (cell area
4,390.6 um2) and recorded the hash of that DEF cut in half 4 s after the
start (``fdf31d65``, where the DEF it read hashes ``6df29284``). The row stays.

Not run or not judged
---------------------

* The bound of half a full-rate period at the mux output is missed by 0.7 ps
  at SS (row ``rate_switch_phase``). The table's predicted margin to release
  1.4's figures was as small as the search's error.
* The proof's timed part assumes both word clocks run and ``test_mode`` is 0.
  A stopped half-rate clock during a reset is not covered; the forced change
  then meets a half side that may still raise ``on_half`` when its clock
  returns.
* The power-up search has no delays and runs the clocks at 0 ppm.
* The port's power rose to 5.85 mW (goal at most 5.9 mW), the cclk skew into
  the ports to 77.6 ps, the port's shift hold fell to +0.085 ps and flat
  shift hold at FF to +0.8 ps. The causes were not traced.
* The sign-off command's DRC reads a fifth of each die in windows of 10 um.
* The sign-off command hashes its inputs at the end of a run (row
  ``signoff_input_hashes``); the layouts' hashes above were taken by hand
  after the run.
