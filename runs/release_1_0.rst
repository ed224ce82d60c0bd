Release 1.0
===========

Release 1.0 is commit 08c9d53. It was signed off by one ``make signoff`` with
the release bars, started from a fresh clone of that commit in an empty build
folder (a cache folder linked as ``build/``), on a machine with 15 cores::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

The run started at 17:25:25 and ended at 18:38:45 on 2026-12-20, with
``make signoff: every step passed``. Nothing else wrote into the clone or its
build while it ran, and no step was restarted. The layouts took 8 threads, as
in the recorded runs, and came out the same: the port's and the top's DEF and
netlist have the same SHA-256 as those of run ``closure_signoff``. Both
sign-off runs compared their figures with ``runs/signoff.csv`` (``record``, 16
of 16 within 2%). The sign-off command refuses ``--record`` together with
``--release`` ("write it in a run of your own"), so the figures recorded in
``closure_signoff`` stand.

An earlier start at 17:14 on commit 489751a was stopped at 17:25, four
minutes into the port's sign-off run, and none of its results are used. A separate run of the gate-level check on
the old layouts had failed the bench run ``resets`` from one random start: its
new power-up checks looked at the AHB outputs on a falling hclk at time 0,
where the netlist runs start the bench's variables at random. Commit 08c9d53
makes those checks wait for an hclk edge that has sampled ``hresetn`` low, and
the gate-level check then passed at both levels (24 of 24 each).

Sign-off
--------

.. code-block:: text

   signoff 1.6d: ssr_port (block, asap7)
   PASS  lvs          7 of 7 items passed, 157 s
   PASS  slack        51 of 51 items passed, 799 s
   PASS  drc          3 of 3 items passed, 1678 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1930 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ssr_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff 1.6d: dalkey_ssr (block, asap7)
   PASS  lvs          7 of 7 items passed, 681 s
   PASS  gatesim      24 of 24 items passed, 844 s
   PASS  ir           2 of 2 items passed, 911 s
   PASS  drc          3 of 3 items passed, 1837 s
           note: the deck ran on 171 of the die's 855 windows; --seed draws others
           note: 73866 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dalkey_ssr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The port's run took 32 minutes on 6 threads beside the top's layout and the
layout checks; the top's took 31 minutes on 12 threads once the port had
passed. The figures are those of run ``closure_signoff``: setup at SS +18.3 ps
(port, shift) and +67.2 ps (top, full), hold at FF +6.7 ps and +3.6 ps, IR
drop 0.17% and 1.56%, power 1.73 mW and 72.41 mW.

Own checks
----------

Every own check of ``make signoff`` passed in the same run. The step logs are
in ``build/signoff_steps``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 2 chains of the port (3,508 and 3,507 flops) and 18 of the whole
       design, 194,886 bits checked on the routed netlists
   * - four-state run, broken inputs
     - no unknown or wrong output over 2,470 cclk cycles after reset; the
       broken hresp and stream-valid inputs fail
   * - power-up reset
     - bench run ``resets`` from an unknown four-state start and from eight
       random two-state starts; the bridge that takes accesses in core reset
       fails
   * - mutant 28 proof
     - proved equivalent; the same change on the other bit, which does show,
       is found by the search
   * - flat timing
     - every mode at SS, TT and FF passes; setup +21.6 / +54.9 / +269.8 ps
       (full, half, shift, SS); hold +5.7 ps at FF in full and half, +0.1 ps
       in shift
   * - clock targets
     - pass at SS, TT and FF; cclk into the ports 385.7 to 460.9 ps with
       75.2 ps of skew at SS; lane tree 30.8 ps; hclk 2.7 ps
   * - SLVT share
     - 4.8% of the port, 4.7% of the design
   * - floorplan
     - both levels; channels 7.956 to 8.024 um
   * - bumps
     - 900 VDD and 825 VSS feed points equal the committed ones
   * - merged GDS
     - 313 cells, each defined once; 256 equal the kit's; the port's 205
       equal its GDS; the old merge fails
   * - rate switch
     - RTL shortest phase 445.5 ps; routed netlists with SDF at SS and FF,
       no phase around the switch under the steady 429.2 and 440.2 ps, no
       stub lost; the broken mux fails
   * - clock duty
     - shortest full-rate phase at a mux output 426.2 / 436.0 / 440.1 ps at
       SS, TT and FF (the open row ``rate_switch_phase``); its broken input
       fails
   * - hold buffers
     - 1,053 in the port and 1,771 in the top

Hand-off
--------

``make handoff THREADS=8`` ran on this build once the run had ended (18:40 to
18:52), from commit cb2410d, which adds the derated timing models and changes
no layout, constraint or sign-off input. It found both sign-off runs PASS on
the layouts in the final folders, the top built on the port's present views
and GDS, and the merged GDS as the GDS check wants it, and wrote 50 files
(21 of the port, 0.23 GB, and 28 of the top, 0.39 GB) with their manifest.
Every standalone SDC, read back on its routed level, gave the constraints that
sign-off read (747 a mode and corner in the port, 3,379 in the top).

The top's nine timing models carry the 5% derate (212 late and 212 early delay
arcs each), and every arc lies within the 1 ps tolerance of flat timing:

.. code-block:: text

   * full SS: worst output early -0.03 ps at sector1_slot[3] (cclk)
   * half SS: worst output early -0.03 ps at sector1_slot[3] (cclk)
   * shift SS: worst output early -0.03 ps at sector1_slot[2] (tclk)
   * shift FF: worst output early -0.02 ps at sector1_slot[1] (tclk)
   Model against flat pass: 9 models within 1 ps

``make handoff-compare-fails handoff-sdc-fails`` then failed as expected on
the model written without the derate and on the changed test-input budget.

Not run or not judged
---------------------

* The sign-off command's DRC reads a fifth of each die in windows of 10 um:
  36 of the port's 84 windows and 171 of the top's 855. Runs of that check
  alone with other seeds are listed under *Further DRC windows*.
* The flat timing and the clock duty read one extraction for all three
  corners, since the kit gives one set of RC rules.
* The sign-off bench runs in Verilator with every register at 0, so the
  power-up from unknown and random starts is only in ``make check-power-up``
  and in the gate-level runs from random starts.
* The power-up from the slowest rate mux starts was not part of this run.
  It was added to ``make check-power-up`` afterwards, on the same RTL and
  bench, and passes with at least four lane edges in reset (run
  ``power_up_worst``).

Further DRC windows
-------------------

The sign-off command's DRC check alone was run again on the release layouts
with other seeds, each drawing another fifth of the windows, after the
hand-off and with the release clone at commit cb2410d::

   signoff run signoff/dalkey_ssr.toml --only drc --seed N --out DIR -j 6
   signoff run signoff/ssr_port.toml --only drc --seed N --out DIR -j 4

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds
     - Windows a run
     - Violations
     - Stock markers a run
     - Distinct windows with the release run
   * - ``ssr_port``
     - 2 to 8
     - 36 of 84
     - 0 in every run
     - 13,306 to 14,352
     - at least 64 of 84
   * - ``dalkey_ssr``
     - 2 to 4
     - 171 of 855
     - 0 in every run
     - 71,881 to 74,552
     - at least 302 of 855

The distinct windows were counted by the centre of each window's cell layers
on a 10 um grid, which can merge neighbouring windows, so the counts are lower
bounds. About two thirds of the top's windows were never drawn and are not
checked. A top run took 32 to 35 minutes and a port run 11 to 12.
