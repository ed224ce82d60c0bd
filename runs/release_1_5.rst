Release 1.5
===========

Release 1.5 is commit 4924592. It mends one fault that a test of the port at
its own pins found in release 1.4: a rate write that turned a port's rate
back while its mux still switched could turn both word clocks on at the mux
(below). The mux's select is now a register of the port registers that
follows the CONTROL rate bit only while the mux has settled on its present
select (commit 8f78060), ``make check-rate-reversal`` and ``make
check-rate-select-proof`` join the RTL checks (commit 8d38c8c), and the top's
clock tree repair holds the nets of its largest buffers 6 ps under the slew
limit (commit fbd5d1b). Both levels are laid out anew from the RTL on release
1.3's floorplans. It was signed off by one ``make signoff`` with the release
bars, started from a fresh clone of that commit in an empty build folder (a
cache folder linked as ``build/``), on a machine with 15 cores::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

The run started at 21:50:03 and ended at 22:31:30 on 2026-12-22 (41
minutes), with ``make signoff: every step passed``. No step was restarted.
From 22:09 CI ran beside it in another clone (26 of 26 passed on the same
commit). Its layouts equal those of the development build (below):

.. code-block:: text

   SHA-256 (first 16 digits)        development          release_1_5 (4924592)
   ssr_port final DEF               86b0826725dbd3d7     86b0826725dbd3d7
   ssr_port ECO DEF                 a52f36613b9da724     a52f36613b9da724
   ssr_port ECO netlist             29ad7eaa418972f7     29ad7eaa418972f7
   dalkey_ssr final DEF             7beea0b9cee96a41     7beea0b9cee96a41
   dalkey_ssr final netlist         e82bc572193e71ce     e82bc572193e71ce

The fault
---------

The port alone at full rate, with the lane soft reset set, was written
CONTROL 32'h2, 32'h3 and 32'h2 again, 3.6 ns apart. On release 1.4 the
select reached the mux's two sides through their own synchronizers. The half
side still saw half and had seen ``on_full`` low, while the full side already
saw full and had not yet seen ``on_half`` rise, so both enables came on
(+6.9 ns), the mux output had a 103 ps low phase and STATUS read
32'h30000000. ``make check-rate-reversal`` repeats such writes 800 times with
the word clocks drifting against cclk. On release 1.4's select
(``check-rate-reversal-fails``) it found:

.. code-block:: text

   rate reversal: rounds with both enables on by gap before the reversing write: 0:33/89 1:59/85 2:44/83 3:17/95 4:3/99 5:3/63 6:1/83 7:3/98 8:2/105
   rate reversal: shortest lclk phase 0.4454 ns high, 0.0127 ns low in 171440 phases, 42 under the bound
   rate reversal: 165 overlaps of on_full and on_half (longest 1.7824 ns), 56 STATUS answers with both bits

The mux itself is unchanged. Its select is held while a switch is in
progress, which is when STATUS's two mux bits or either side's view of the
other enable (the output of that side's synchronizer, now also brought into
cclk) disagree with the select. A write that arrives then takes effect once
the switch is over. Holding on the two STATUS bits alone is not enough: with a
synchronizer that takes a change one edge late, the side that must switch on
next can still hold a stale view of the other enable, and the proof finds
both enables on at step 12. On release 1.5 the same run gives:

.. code-block:: text

   rate reversal: rounds with both enables on by gap before the reversing write: 0:0/89 1:0/85 2:0/83 3:0/95 4:0/99 5:0/63 6:0/83 7:0/98 8:0/105
   rate reversal: longest settle 20.4 ns (limit 1000.0 ns)
   rate reversal: shortest lclk phase 0.4454 ns high, 0.4454 ns low in 175476 phases, 0 under the bound
   rate reversal: 0 overlaps of on_full and on_half (longest 0.0000 ns), 0 STATUS answers with both bits
   RATE REVERSAL PASS

and the proof (``make check-rate-select-proof``, about 12 s):

.. code-block:: text

   rate_select_rtl prove: PASS in 1 s (expected PASS)
   rate_select_rtl prove_skew: PASS in 3 s (expected PASS)
   rate_select_rtl cover: PASS in 2 s (expected PASS)
   rate_select_not_held prove: FAIL at step 11 in 1 s (expected FAIL)
   rate_select_not_held search: FAIL at step 11 in 0 s (expected FAIL)
   rate_select_status_only prove_skew: FAIL at step 12 in 1 s (expected FAIL)
   rate_select_status_only search_skew: FAIL at step 11 in 1 s (expected FAIL)
   rate_select_status_only prove: PASS in 1 s (reported only, PASS foreseen)
   rate_select_rtl prove_reset_free: FAIL at step 27 in 1 s (reported only, FAIL foreseen)
   rate_select_rtl search_reset_free: FAIL at step 18 in 0 s (reported only, FAIL foreseen)

The 0.4454 ns phases are the full-rate clock's own while it runs 137 ppm
fast. The 20.4 ns is the longest time from the last write to a steady STATUS
on its rate, through a switch and its reversal. A plain switch is as fast as
in release 1.4, because the select takes the rate bit at the same edge as
CONTROL when the mux has settled: the rate-switch simulations below see
STATUS show the new clock in the first read after the write, as before, with
the mux output resting 3.79 and 2.00 ns around the two switches on the RTL,
as in release 1.4.
The last two proof lines show the one case the hold does not cover: a core
reset clears the select at once, because the 12 ns power-up reset needs the
mux on ``lclk_full`` early, so a core reset during a switch to half rate can
turn both enables on (*DALKEY-SSR interface*, section "Rate switch").

Sign-off
--------

.. code-block:: text

   signoff 1.6d: ssr_port_eco (block, asap7)
   PASS  lock         2 of 2 items passed
   PASS  rtl          5 of 5 items passed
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
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 171 of the die's 855 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dalkey_ssr: 31 passed; not applicable: antenna, rebuilt, faults

The port's run took 17 minutes on 6 threads beside the top's layout and the
layout checks, and the top's 18 minutes on 12 threads. The ``record`` checks
compared both levels with the figures recorded from the development layouts
(commit 2eb1470).

The port gives setup at SS of +22.5 / +37.5 / +17.1 ps (full, half, shift),
hold at FF of +9.0 ps in full and half rate and +0.4 ps in shift, 5.629 mW
on the window (goal at most 5.9 mW), a drop of 0.152% on VDD and 0.167% on
VSS, 100% of lines and 98.98% of branches covered, and a mutant draw of 28 of
30 with two more proved equivalent (control 20 of 20). The top gives setup at
SS of +62.1 / +79.6 / +193.1 ps and hold of +8.0 ps at FF in every mode,
85.918 mW with each port at 5.629 mW and each SRAM at its Liberty's 2.74 mW
(goal at most 89.0 mW), a drop of 0.996% on VDD and 1.304% on VSS (9.13 mV at
``clkbuf_slew_9``, x 270, y 54 um), 99.2% of lines and 97.9% of branches
covered, and a mutant draw of 28 of 30 (control 19 of 20). Both ``[frozen]``
checks pass against release 1.1's frames. The survivors are those of release
1.4 (port 16 and 27, top 14 and 23, control 91).

.. list-table:: Worst paths (setup at SS, hold at FF)
   :header-rows: 1

   * - Level, figure
     - Sign-off's figure
     - Path
   * - port, setup full
     - +22.5 ps
     - input ``lane5_data[1]`` to ``g_lane[5].u_capture/word[1]``
   * - port, setup half
     - +37.5 ps
     - ``u_regs/g_lane_const[3].pitch_value[1]`` to
       ``g_lane[3].u_formatter/product_low[14]``
   * - port, setup shift
     - +17.1 ps
     - input ``scan_en`` to the SE pin of ``u_regs/g_lane_const[3].phi0_value[7]``
   * - port, hold full and half
     - +9.0 ps
     - ``g_lane[8].u_formatter/crossing_product[5]`` to ``crossing_phi[5]``
   * - port, hold shift
     - +0.4 ps
     - input ``scan_in[0]`` to the scan input of ``g_lane[4].u_aligner/offset[0]``
   * - top, setup full
     - +62.1 ps
     - input ``lane57_data[3]`` to port 6's pin ``lane5_data[3]``
   * - top, setup half
     - +79.6 ps
     - ``u_bin_writer3/local_crossing[4]`` to ``judge_early_if_step``
   * - top, setup shift
     - +193.1 ps
     - input ``rst_core_n`` to port 0's pin ``rst_core_n``
   * - top, hold (every mode)
     - +8.0 ps
     - ``u_bin_writer2/ram_write_half[0]`` to the scan input of
       ``ram_write_enable``

Own checks
----------

Every own check ran on the ECO's port, the new top and the patched RTL, and
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rate reversal and its proof (new)
     - as above; release 1.4's select fails both, the select held on STATUS
       alone fails the proof with skewed synchronizers
   * - bridge across ``hresetn``, power window, drop counts, capture gates,
       lane clear, memory and register clock gates, four-state, power-up,
       test clock, mutant proofs
     - as in release 1.4, each with its broken inputs failing; the slowest
       power-up starts give the same first edges (5.1500 ns, first full-rate
       edge 10.4955 ns) and at least 9 edges with ``rst_lane_n`` low
   * - scan shift
     - 18 chains (3,526 and 3,527 flops in a port's two, 3,089 in each of the
       top's two), 195,950 bits checked
   * - clock targets at SS
     - lane tree 199.2 to 238.7 ps from the mux output, 39.5 ps skew; cclk
       into the ports 369.3 to 431.6 ps, 62.3 ps skew; hclk 127.7 to 129.8 ps,
       2.1 ps skew; the column's cclk registers 362.4 to 426.8 ps, 64.4 ps
       apart (not a target, 82.5 ps in release 1.4)
   * - top clock tree slews and gate timing
     - no tree net over 70 ps at SS, TT or FF, worst 62.4 ps at SS; the broken
       enable fails
   * - SLVT share
     - 3.7% in the port, 4.0% in the whole design
   * - flat timing, three modes at SS, TT and FF
     - setup +16.8 ps at SS (full), +37.5 ps (half), +215.8 ps (shift); hold
       +20.9 / +14.0 / +8.0 ps at SS, TT and FF in every mode
   * - rate switch
     - RTL 445.5 ps; routed netlists with SDF: no phase around a switch
       shorter than the steady clock's 440.3 ps (SS) and 445.1 ps (FF), no
       stub of another port lost; the broken inputs fail, the broken netlist
       on a 228.8 ps low phase around the switch at SS
   * - clock duty
     - shortest full-rate phase at a mux output 444.5 / 445.2 / 445.0 ps at
       SS, TT and FF (open row ``rate_switch_phase``, 0.1 ps under release
       1.4 at each corner), the widest pulse that a lane flop's Liberty asks
       76.4 ps at SS; the broken input fails
   * - hold buffers by class
     - 1,201 a port and 2,574 at the top (below)
   * - power breakdown
     - the groups add up to each run's figure (85.918 mW at the top, SRAMs
       21.93 mW, ports 45.03 mW); both broken inputs fail

The SDF simulation at FF reports 382 timing-check violations on two
instances (84 on one in release 1.4). The checks are report-only and the
simulator does not name the instances; they were not traced. The port now
has four more synchronizer flops, whose first stages sample asynchronous
levels by design.

.. code-block:: text

   ssr_port: 1201                        dalkey_ssr: 2574
     between_trees  496 in 349 chains      between_trees     36 in  35 chains
     lane_inputs    555 in 104 chains      block_pins       508 in 245 chains
     register_bus    92 in  32 chains      memory_pins      148 in 137 chains
     scan            19 in  14 chains      port_boundaries  103 in 103 chains
     within_tree     39 in  39 chains      register_bus     606 in 263 chains
                                           scan             200 in 119 chains
                                           within_tree      973 in 500 chains

Against release 1.4 the top has fewer buffers at the memory pins (148 from
348) and more within one tree (973 from 782) and at the block pins (508 from
355). The cause was not traced.

Hand-off
--------

``make handoff THREADS=8`` ran on this build on the same commit once the run
had ended (22:32 to 22:37, with the three broken-input targets below). It
found both sign-off runs PASS on the layouts in the final folders, the top
built on the ECO port's present views and GDS, and the merged GDS as the GDS
check wants it, and wrote 50 files with their manifest. Every standalone SDC
read back without the sign-off's variables gave the constraints that sign-off
read, clock latencies included (two ``set_clock_latency`` lines in each of the
port's shift files, each at its own corner's tclk lead). The top's nine
timing models carry the 5% derate, and every arc lies within the 1 ps
tolerance of flat timing:

.. code-block:: text

   * full SS: worst output early -0.01 ps at hrdata[17] (hclk)
   * shift SS: worst input setup -0.02 ps at haddr[12] (tclk)
   Model against flat pass: 9 models within 1 ps

``make handoff-latency-fails handoff-sdc-fails handoff-compare-fails`` on the
same levels then failed as expected: on the port's FF shift file with its
environment reads put back (``differs from ... in set_clock_latency``), on the
changed test-input budget (``in set_input_delay``) and on the models written
without the derate (``output late -19.9 ps at scan_out[3]``). The top's
abstract is byte for byte release 1.1's (SHA-256 ``b0259b2ff200d211``) and
the port's release 1.2's (``92b172612e9fac98``). The port's Liberty views and
GDS and the top's models are new with the new layouts.

Development build
-----------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on commit 8f78060 (the
RTL change alone), in a clone with its own build folder, ran from 20:24 to
21:09 and failed five steps, each mended before the release run:

* ``check-register-gates`` and its broken input: the answer gate bench still
  connected the port registers' old ``rate_half`` output and did not
  elaborate (commit 090b3a3).
* ``rate-switch``: the broken netlist, which tied every load of the mux
  synchronizers' outputs, also cut the port registers' new view of the mux,
  so the run failed on 18 lost stubs and a 1 us switch rather than on the
  short phase it must find. The script now ties only the input of each
  enable's D driver (commit 49e3fcc), and on that build's netlist the run
  then failed on a 228.8 ps phase as expected.
* The port's sign-off: ``record`` found 10,914 excepted endpoints against
  10,901 recorded. A ``--record`` run of its exceptions and constrained
  checks wrote them, with 51,549 timed endpoints.
* ``gate-timing``: a leaf-level net of the top's largest clock buffer, which
  the placement estimate put at 67.4 ps, came to 70.5 ps at SS after routing.
  The repair now takes those nets down to 64 ps by the estimate (commit
  fbd5d1b). The top laid out again on the same port had no net over 62.4 ps.
* The top's sign-off: ``levels`` (the port's report still held the failed
  record) and ``record`` (wire length 338,450 um against 328,235 um). A
  whole ``--record`` run on the top laid out again passed every check but
  ``levels`` and wrote its figures (commit 2eb1470).

The 'tool:' row ``signoff_input_hashes`` was tried again on the development
port: a placement-only run of a copy inside the build folder read the whole
DEF (cell area 4,380 um2) and recorded the hash of the DEF cut in half 4 s
after the start (``4826e71f``, where the DEF it read hashes ``a52f3661``).

Not run or not judged
---------------------

* The bound of half a full-rate period at the mux output is missed by 1.0 ps
  at SS (row ``rate_switch_phase``).
* A core reset during a switch to half rate can turn both enables on; the
  proof runs it for the record only.
* The rate reversal bench and proof run on the RTL only. The bench passes the
  select held on STATUS alone, which only the proof's skewed synchronizers
  tell apart.
* The sign-off command's DRC reads a fifth of each die in windows of 10 um,
  and no further seeds were run on release 1.5.
* The sign-off command hashes its inputs at the end of a run (row
  ``signoff_input_hashes``); the layouts' hashes above were taken by hand
  after the run.
