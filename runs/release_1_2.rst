Release 1.2
===========

Release 1.2 is commit b0e39f1: release 1.1's port (release 1.0's routed port
with the rate mux ECO) and a top laid out anew from the RTL with the clock
gates of the plan's section "Power recovery (release 1.2)". It was signed off
by one ``make signoff`` with the release bars, started from a fresh clone of
that commit in an empty build folder (a cache folder linked as ``build/``), on
a machine with 15 cores::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

The run started at 08:38:26 and ended at 09:58:18 on 2026-12-21 (80
minutes), with ``make signoff: every step passed``. Nothing else wrote into
the clone or its build while it ran, and no step was restarted. It
built release 1.0's port from its unchanged RTL and scripts and applied the
ECO, and both came out as in run ``release_1_1``. The top's layout equals the
development layout r7 of run ``power_recovery`` (commit 56e3361), from which
the power and wire-length figures were recorded for the sign-off's ``record``
check (commits bb8f9ed and b0e39f1):

.. code-block:: text

   SHA-256 (first 16 digits)        release_1_1        release_1_2
   ssr_port final DEF               620235dab1983f6f   620235dab1983f6f
   ssr_port ECO DEF                 ac0f7ad3adf8274a   ac0f7ad3adf8274a
   ssr_port ECO netlist             b2ced2d395dd17df   b2ced2d395dd17df
   dalkey_ssr final DEF             8e442cce34323712   1c7e7936c4721a3f
   dalkey_ssr final netlist         d47cac32a4ce9fcf   ce67012b6f3be633

Three earlier starts were stopped or failed, and none of their results are
used. The first, on commit bf840d0 at 06:41, got as far as the layout checks,
and the top's layout came out as it does here. A development run of the top's
sign-off on the same layout showed that its ``record`` check would fail,
because ``runs/signoff.csv`` still held release 1.0's power figure (72.41 mW
against 30.72 mW). A ``--record`` run of the power check on that layout wrote
the new figure (commit bb8f9ed), and the run was stopped. The second, on
bb8f9ed at 07:25, was stopped a minute in, because the power breakdown of the
judged checks did not know the 0.79 mW that the top's configuration adds to
each SRAM and would have failed its sum (fixed in commit 0ce9a33). The third,
on aaec5f3 from 07:26 to 08:36, passed every step but the top's sign-off,
whose ``record`` check found the wire length 2.6% off the recorded 324,090 um
(332,438 um); only the power figure had been recorded anew. A ``--record``
run of the routing check on the same layout wrote it (commit b0e39f1). This
run repeats the third, whose layouts and figures it reproduced.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: ssr_port_eco (block, asap7); logs in /var/cache/dalkey/release12_build/signoff/ssr_port_eco
   PASS  frozen       17 of 17 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 202 s
   PASS  slack        51 of 51 items passed, 478 s
   PASS  drc          3 of 3 items passed, 1906 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
           note: 13439 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2114 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ssr_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   signoff 1.6d: dalkey_ssr (block, asap7); logs in /var/cache/dalkey/release12_build/signoff/dalkey_ssr
   PASS  frozen       4 of 4 items passed, 175 s
   PASS  gatesim      24 of 24 items passed, 678 s
   PASS  lvs          7 of 7 items passed, 737 s
   PASS  power        20 of 20 items passed, 764 s
   PASS  ir           2 of 2 items passed, 950 s
   PASS  drc          3 of 3 items passed, 1955 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 171 of the die's 855 windows; --seed draws others
           note: 74411 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dalkey_ssr: 31 passed; not applicable: antenna, rebuilt, faults

The port's run took 36 minutes on 6 threads beside the top's layout
and the layout checks; the top's took 33 minutes on 12 threads once
the port had passed. The port is release 1.1's, and its figures are release
1.1's: setup at SS +24.2 / +50.2 / +18.2 ps (full, half, shift), hold +3.0 ps
in shift at FF (the half-rate setup at the output ``stub_word[6]``, the shift
hold at the input ``scan_in[0]``, as record ``setup_paths`` lists them), IR drop 0.17%, 1.73 mW, mutant draw 27 of 30, and the
``[frozen]`` figures of the ECO (2 cells added, 7 resized, none moved, 14 nets
routed again). The top gives setup at SS of +58.5 / +80.6 / +166.8 ps and hold
of +7.9 ps at FF in every mode, an IR drop of 0.69% (4.9 mV) at 30.72 mW, with
each SRAM counted at 1.2 mW, 99.5% of lines and 98.9% of branches covered,
and a mutant draw of 29 of 30 (96.7%), the same draw as release 1.1's. Its
``[frozen]`` check found no change in the 16 macros' places, the pins, the pin
order or the outline against release 1.1's top, and its goals (bench stubs,
die area and power) passed. Both runs' ``record`` checks passed 16 of 16.

Own checks
----------

Every own check ran on the ECO's port, the new top and the patched RTL
(release 1.2's RTL), and passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - memory clock gates (``make check-memory-clocks``)
     - the bin memory bench and four bench runs (``workload``, ``resets``,
       ``age_window``, ``lane_burst``): every memory's gated edges equal its
       open cycles, no read data differs from an ungated copy, no unknown
       clock or stream output; the broken gate fails
   * - register clock gates (``make check-register-gates``)
     - count and answer benches beside ungated copies, and four bench runs
       with shadows of the ungated fill counts and answers: no mismatch; the
       count gates open in 11.3 to 11.7% of the workload's cycles and the
       answer gates in 11.4%; three broken gates fail
   * - four-state run and power-up
     - no unknown output over 2,470 cycles after reset; the power-up bench
       passes from unknown, from eight random starts and from the slowest rate
       mux starts; the broken inputs fail
   * - scan shift
     - 18 chains, 194,886 bits checked
   * - clock targets at SS, TT and FF
     - cclk into the ports 346.3 to 434.8 ps, skew 88.5 ps at SS; hclk 127.6 to
       129.9 ps; the port's trees as in release 1.1
   * - SLVT share
     - 4.8% in the port and in the whole design
   * - flat timing, three modes at SS, TT and FF
     - setup +13.9 ps at SS (full), hold +7.9 ps at FF
   * - rate switch
     - RTL 445.5 ps; routed netlists with SDF: no phase around a switch
       shorter than the steady clock's 439.6 ps (SS) and 445.1 ps (FF); the
       broken inputs fail
   * - clock duty
     - shortest full-rate phase at a mux output 444.8 / 445.4 / 445.1 ps at
       SS, TT and FF (open row ``rate_switch_phase``); the broken input fails
   * - hold buffers by class
     - 1,053 a port and 1,764 at the top
   * - power breakdown
     - the groups add up to each run's figure (30.723 mW at the top); both
       broken inputs fail
   * - floorplan, bumps, merged GDS
     - pass; the broken merge fails

Hand-off
--------

``make handoff THREADS=8`` ran on this build on the same commit once the run
had ended (09:58 to 10:12). It found both sign-off runs PASS on the layouts in
the final folders, the top built on the ECO port's present views and GDS, and
the merged GDS as the GDS check wants it, and wrote 50 files (0.23 GB of the
port and 0.39 GB of the top) with their manifest. The top's nine timing
models carry the 5% derate, and every arc lies within the 1 ps tolerance of
flat timing:

.. code-block:: text

   * full SS: worst output early -0.01 ps at sector1_data[35] (cclk)
   * shift SS: worst input setup -0.01 ps at lane12_data[2] (tclk)
   * shift FF: worst input setup -0.01 ps at lane0_data[7] (tclk)
   Model against flat pass: 9 models within 1 ps

``make handoff-compare-fails handoff-sdc-fails`` on the same levels then
failed as expected on the model written without the derate and on the changed
test-input budget. The top's abstract (``dalkey_ssr.lef``) is byte for byte release 1.1's
(SHA-256 ``b0259b2ff200d211``): the same size, the same 871 pins with the same
shapes, and the same obstructions. The port's LEF and Liberty views equal
release 1.1's as well.

Not run or not judged
---------------------

* The bound of half a full-rate period at the mux output is still missed, by
  0.7 ps at SS (row ``rate_switch_phase``); the port is release 1.1's.
* The sign-off command's DRC reads a fifth of each die in windows of 10 um
  (36 of the port's 84, 171 of the top's 855), and no further seeds were run
  on release 1.2.
* ``make gate-timing`` is not part of the run and fails on the tree builder's
  own 70 ps slew target at 10 nets at SS (record ``power_recovery``).
* Every SRAM figure rests on the macro's typical-only Liberty, and the power
  figure holds 6.32 mW that the configuration adds to bring each SRAM to the
  specification's 1.2 mW.
