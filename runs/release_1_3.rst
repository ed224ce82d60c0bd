Release 1.3
===========

Release 1.3 is commit f3eed4b: the port built anew from its RTL with the power
recovery of the plan's section "Power and drop on the sustained workload
(release 1.3)" and M3 straps in its grid, on release 1.0's floorplan, with
release 1.1's rate mux ECO applied to the new routed port, and the top laid
out anew on that port with the clock tree of commit 36ac5e3. Both levels count
power and drop over the workload's full-load phase (5,400 to 6,100 ns). It was
signed off by one ``make signoff`` with the release bars, started from a fresh
clone of that commit in an empty build folder (a cache folder linked as
``build/``), on a machine with 15 cores::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

The run started at 15:25:51 and ended at 16:24:02 on 2026-12-21 (58
minutes), with ``make signoff: every step passed``. Nothing else wrote into
the clone or its build while it ran, and no step was restarted. Its layouts
equal the development layouts of run ``power_window_release_1_3``, from which
the figures of the sign-off's ``record`` check were written (commits 9360874
and 62eb92a):

.. code-block:: text

   SHA-256 (first 16 digits)        power_window_release_1_3   release_1_3
   ssr_port final DEF               4b2e00cb2a601d3c           4b2e00cb2a601d3c
   ssr_port ECO DEF                 e1210fa81be40000           e1210fa81be40000
   ssr_port ECO netlist             dddbaca59a689190           dddbaca59a689190
   dalkey_ssr final DEF             6fa045c6c4c38a91           6fa045c6c4c38a91
   dalkey_ssr final netlist         a86079e017cbfa35           a86079e017cbfa35

Sign-off
--------

.. code-block:: text

   signoff 1.6d: ssr_port_eco (block, asap7)
   PASS  frozen       3 of 3 items passed, 54 s
   PASS  lvs          7 of 7 items passed, 115 s
   PASS  slack        51 of 51 items passed, 559 s
   PASS  power        5 of 5 items passed, 1103 s
   PASS  drc          3 of 3 items passed, 1300 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
           note: 22422 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1301 s
   PASS  mutants      2 of 2 items passed, 1485 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ssr_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   signoff 1.6d: dalkey_ssr (block, asap7)
   PASS  frozen       4 of 4 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 431 s
   PASS  power        20 of 20 items passed, 454 s
   PASS  ir           2 of 2 items passed, 599 s
   PASS  gatesim      24 of 24 items passed, 610 s
   PASS  drc          3 of 3 items passed, 1340 s
           note: the deck ran on 171 of the die's 855 windows; --seed draws others
           note: 86078 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1447 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dalkey_ssr: 31 passed; not applicable: antenna, rebuilt, faults

The port's run took 25 minutes on 6 threads beside the top's layout and the
layout checks, and the top's 24 minutes on 12 threads once the port had
passed. The port gives setup at SS of +24.0 / +46.9 / +30.6 ps (full, half,
shift; corrected, see the end), hold of +7.7 ps at FF, 5.706 mW on the window (goal at most 5.9 mW),
a drop of 0.137% on VDD and 0.126% on VSS, a mutant draw of 28 of 30 with two
more proved equivalent, and its ``[frozen]`` table passes against release
1.1's frame (pins, pin order, outline). The top gives setup at SS of +58.9 /
+87.4 / +222.3 ps and hold of +7.0 ps at FF in every mode, 86.35 mW with
each port at 5.706 mW and each SRAM at its Liberty's 2.74 mW (goal at most
89.0 mW), a drop of 1.294% on VDD and 1.302% on VSS, 99.5% of lines and 98.9%
of branches covered, and a mutant draw of 28 of 30 (control 19 of 20). Its
``[frozen]`` check found no change in the 16 macros' places, the pins, the
pin order or the outline against release 1.1's top.

Own checks
----------

Every own check ran on the ECO's port, the new top and the patched RTL, and
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - power window on the RTL and on both runs' activity
     - every clock at its rate and stubs in every bin of the window; the
       windows into bring-up and the cut cclk activity fail
   * - drop counts, capture gates, lane clear
     - every answer a count the lane held at most 4 cclk edges before; no
       capture edge outside a change or the core reset; no stub out more
       than 6 cclk edges after a one-cycle lane clear; the four broken inputs
       fail
   * - memory and register clock gates
     - no mismatch against the ungated copies; the broken gates fail
   * - four-state run and power-up
     - no unknown output over 2,470 cycles after reset; the power-up bench
       passes from unknown, random and the slowest rate mux starts; the broken
       inputs fail
   * - mutant proofs
     - survivor 27's change proved equivalent in both forms, the controls not
   * - scan shift
     - 18 chains, 195,894 bits checked
   * - clock targets at SS, TT and FF
     - lane tree 191.3 to 232.5 ps from the mux output, 41.1 ps skew; cclk
       into the ports 373.2 to 429.1 ps, 55.9 ps skew; hclk 128.1 to 131.2 ps,
       3.2 ps skew (all at SS)
   * - top clock tree slews and gate timing (``make gate-timing``)
     - no tree net over 70 ps at SS or FF, worst 68.0 ps; the broken enable
       fails
   * - SLVT share
     - 5.1% in the port, 5.7% in the whole design
   * - flat timing, three modes at SS, TT and FF
     - setup +17.9 ps at SS (full), hold +7.0 ps at FF in full and half rate
       and +1.2 ps in shift
   * - rate switch
     - RTL 445.5 ps; routed netlists with SDF: no phase around a switch
       shorter than the steady clock's 439.2 ps (SS) and 445.1 ps (FF); the
       broken inputs fail
   * - clock duty
     - shortest full-rate phase at a mux output 444.6 / 445.3 / 445.1 ps at
       SS, TT and FF (open row ``rate_switch_phase``), the widest pulse that
       a lane flop's Liberty asks 92.2 ps at SS; the broken input fails
   * - hold buffers by class
     - 1,160 a port and 1,680 at the top
   * - power breakdown
     - the groups add up to each run's figure (86.352 mW at the top); both
       broken inputs fail
   * - floorplan, port rows, bumps, merged GDS
     - pass; the broken rows and merge fail

Hand-off
--------

``make handoff THREADS=8`` ran on this build on the same commit once the run
had ended (16:25 to 16:32). It found both sign-off runs PASS on the layouts in
the final folders, the top built on the ECO port's present views and GDS, and
the merged GDS as the GDS check wants it, and wrote 50 files (0.24 GB of the
port and 0.39 GB of the top) with their manifest. The top's nine timing
models carry the 5% derate, and every arc lies within the 1 ps tolerance of
flat timing:

.. code-block:: text

   * full TT: worst output early -0.02 ps at sector1_slot[4] (cclk)
   * shift SS: worst output early -0.02 ps at sector1_slot[4] (tclk)
   * shift FF: worst input setup -0.01 ps at haddr[10] (tclk)
   Model against flat pass: 9 models within 1 ps

``make handoff-compare-fails handoff-sdc-fails`` on the same levels then
failed as expected on the model written without the derate and on the changed
test-input budget. The top's abstract (``dalkey_ssr.lef``) is byte for byte
release 1.1's (SHA-256 ``b0259b2ff200d211``), and the port's LEF is byte for
byte release 1.2's (``92b172612e9fac98``). The port's Liberty views and GDS
and the top's models are new with the new layouts.

Not run or not judged
---------------------

* The bound of half a full-rate period at the mux output is missed by 0.9 ps
  at SS, 0.2 ps more than in releases 1.1 and 1.2 (row
  ``rate_switch_phase``).
* The sign-off command's DRC reads a fifth of each die in windows of 10 um
  (36 of the port's 84, 171 of the top's 855), and no further seeds were run
  on release 1.3.
* The sign-off command hashes its inputs at the end of a run (row
  ``signoff_input_hashes``); the layouts' hashes above were taken by hand
  after the run.

Corrections
-----------

* The port's setup at SS in half-rate mode was first given here as +51.8 ps,
  the worst register path of the sign-off's ``timing/half/SS/setup.rpt``. The
  run's own figure ``setup_slack_half_SS_ns`` is 0.046858 ns (+46.9 ps), at
  the output ``reg_rdata[1]`` from ``u_regs/rdata_low[1]``; the text above now
  gives it. The other setup and hold figures here equal the run's
  ``report.json`` (record ``setup_paths``).
* The clock duty row now also gives the widest pulse that a lane flop's
  Liberty asks at SS (92.2 ps, from this run's ``make clock-duty`` report),
  which the integration notes cite.
