Release 1.1
===========

Release 1.1 is commit 2c01fd0: release 1.0 (commit 08c9d53) with the rate mux
ECO of the plan's section "Rate mux ECO (release 1.1)". It was signed off by
one ``make signoff`` with the release bars, started from a fresh clone of that
commit in an empty build folder (a cache folder linked as ``build/``), on a
machine with 15 cores::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

The run started at 00:31:49 and ended at 02:01:57 on 2026-12-21 (90
minutes), with
``make signoff: every step passed``. Nothing else wrote into the clone or its
build while it ran, and no step was restarted. It built release 1.0's layouts
from their unchanged RTL and scripts, and they came out the same as in run
``release_1_0``:

.. code-block:: text

   SHA-256 (first 16 digits)        release_1_0        release_1_1
   ssr_port final DEF               620235dab1983f6f   620235dab1983f6f
   ssr_port final netlist           4af045cccca9c038   4af045cccca9c038
   dalkey_ssr final DEF             8e442cce34323712   8e442cce34323712
   dalkey_ssr final netlist         d47cac32a4ce9fcf   d47cac32a4ce9fcf

The ECO then took release 1.0's routed port (``make eco-port``, 1 minute),
wrote the changed port's DEF (``ac0f7ad3adf8274a``), netlist
(``b2ced2d395dd17df``), GDS and views, found its abstract equal to release
1.0's, and merged the changed port's GDS into release 1.0's top, whose DEF is
release 1.0's (``8e442cce34323712``). Both sign-off runs compared their
figures with the rows that ``--record`` runs of the same configurations wrote
to ``runs/signoff.csv`` (commits 85d96ed and 6a2e5eb).

A first start at 00:28 on commit 6a2e5eb was stopped three minutes in, during
the port's layout, and none of its results are used. The ECO script of that
commit named its new cells and nets with plain hierarchy dividers, and the
sign-off command's export of such a layout writes every flattened name
differently from the level's DEF, which the flat timing's check of the judged
layout would have refused. Commit 2c01fd0 names them as the flat netlist
does.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: ssr_port_eco (block, asap7)
   PASS  frozen       17 of 17 items passed, 129 s
   PASS  lvs          7 of 7 items passed, 185 s
   PASS  slack        51 of 51 items passed, 1100 s
   PASS  drc          3 of 3 items passed, 1628 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1930 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: cells_added=2 cells_removed=0 cells_resized=7 cells_moved=0 nets_rerouted=14
   SIGNOFF PASS ssr_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   signoff 1.6d: dalkey_ssr_eco (block, asap7)
   PASS  frozen       4 of 4 items passed, 108 s
   PASS  gatesim      24 of 24 items passed, 673 s
   PASS  lvs          7 of 7 items passed, 744 s
   PASS  ir           2 of 2 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 1994 s
           note: the deck ran on 171 of the die's 855 windows; --seed draws others
           note: 73866 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dalkey_ssr_eco: 31 passed; not applicable: antenna, rebuilt, faults

The port's run took 40 minutes on 6 threads beside the layout checks; the
top's took 33 minutes on 12 threads once the port had passed. Setup at SS is
+24.2 / +50.2 / +18.2 ps in the port (full, half, shift; release 1.0 +25.1 /
+50.2 / +18.3; in both the half-rate figure is the output ``stub_word[6]``,
record ``setup_paths``) and +63.7 / +104.7 / +228.7 ps in the top (+67.2 / +107.2 /
+228.7). Hold is +3.0 ps in the port and +3.6 ps in the top, both in shift at
FF (+6.7 and +3.6). IR drop is 0.17% and 1.56%, power 1.73 mW a port and
72.41 mW in all, as in release 1.0. The port's mutant draw on the patched RTL
caught 27 of 30 (90%, survivors 11, 16 and 27, run ``eco_port_mutants``) and
the top's 96.7%.

The port's ``[frozen]`` table starts from release 1.0's routed DEF and passed
with its listed exceptions: the three clock buffers at the port pins, the
four NAND cells in place of the AND, OR and AO22 cells, the two added NAND
cells, and fourteen rerouted nets (the nets of those cells' pins, and one via
stack that the router added to a lane tree leaf net beside the test mux). No
start cell moved or was removed. The top's table compares its netlist, clock
tree and logic with release 1.0's final netlist, because its DEF is release
1.0's routed DEF itself.

Own checks
----------

Every own check of ``make signoff`` passed in the same run, on the ECO's
levels and on the patched RTL. The step logs are in ``build/signoff_steps``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 2 chains of the ECO port (21,561 bits) and 18 of the whole design
       (194,886 bits) on the routed netlists
   * - four-state run, broken inputs
     - no unknown or wrong output over 2,470 cclk cycles after reset, on the
       patched RTL; the broken hresp and stream-valid inputs fail
   * - power-up reset
     - bench run ``resets`` from an unknown four-state start, eight random
       two-state starts and the slowest rate mux starts, on the patched RTL;
       both broken inputs fail
   * - mutant proof
     - release 1.0's mutant 28 proved equivalent as its readers see it
       (the drawn form, with the register's hold path, is proved in the later
       commit c4ec97c, run ``eco_port_mutants``)
   * - flat timing
     - every mode at SS, TT and FF passes; setup +19.0 / +54.9 / +266.6 ps
       (full, half, shift, SS); hold +5.7 ps at FF in full and half, +1.8 ps
       in shift (release 1.0 +21.6, +5.7 and +0.1 ps)
   * - clock targets
     - pass at SS, TT and FF; the lane tree from the mux output 192.5 to
       223.3 ps with 30.8 ps of skew at SS; cclk into the ports 385.7 to
       460.9 ps with 75.2 ps of skew; hclk 2.7 ps
   * - SLVT share
     - 4.8% of the port, 4.8% of the design
   * - floorplan
     - both levels, on the ECO's routed databases; channels 7.956 to 8.024 um
   * - bumps
     - the feed points equal the committed ones
   * - merged GDS
     - 313 cells, each defined once; 256 equal the kit's; the ECO port's 206
       equal its GDS; the old merge fails
   * - rate switch
     - RTL shortest phase 445.5 ps; routed netlists with SDF at SS and FF, no
       phase around the switch under the steady clock's 439.6 and 445.1 ps,
       no stub lost or repeated; the broken mux fails with a 229.7 ps phase
   * - clock duty
     - shortest full-rate phase at a mux output 444.8 / 445.4 / 445.1 ps at
       SS, TT and FF in either tclk state (445.4 high and 445.6 low at SS with
       the largest pin capacitances); at a lane flop 442.4 / 442.2 /
       441.3 ps; the open row ``rate_switch_phase``; its broken input fails
   * - hold buffers
     - 1,053 in the port and 1,771 in the top, as in release 1.0

The SDF simulation's 439.6 ps at SS is the high phase, where the timer gives
445.3 ps. The SDF holds one delay for each arc and edge, taken at the worst
input slew the arc sees, and the NAND gates' slowest input slews come from
their enable pins. The combiner's rise from pin A is 29.6 ps in the SDF and
25.4 ps on the clock's own slew in the flat timing, for example.


Hand-off
--------

``make handoff THREADS=8`` ran on this build on the same commit once the run
had ended (02:02 to 02:12). With release 1.1 it writes the ECO's levels. It
found both sign-off runs PASS on the layouts in the final folders, the top
built on the ECO port's present views and GDS, and the merged GDS as the GDS
check wants it, and wrote 50 files (21 of the port, 0.23 GB, and 28 of the
top, 0.39 GB) with their manifest. Every standalone SDC, read back on its
routed level, gave the constraints that sign-off read (747 to 750 a mode and
corner in the port, 3,379 and 3,380 in the top). The top's nine timing models
carry the 5% derate, and every arc lies within the 1 ps tolerance of flat
timing:

.. code-block:: text

   * full SS: worst output early -0.03 ps at sector1_slot[3] (cclk)
   * half SS: worst output early -0.03 ps at sector1_slot[3] (cclk)
   * shift SS: worst output early -0.03 ps at sector1_slot[2] (tclk)
   * shift FF: worst output early -0.02 ps at sector1_slot[1] (tclk)
   Model against flat pass: 9 models within 1 ps

``make handoff-compare-fails handoff-sdc-fails`` on the ECO's levels then
failed as expected on the model written without the derate and on the changed
test-input budget. The port's LEF equals release 1.0's, and its Liberty views
are written anew from the changed port (their table indices and arcs differ
from release 1.0's in the last digits throughout, and more at the clock
pins).

Not run or not judged
---------------------

* The bound of half a full-rate period at the mux output is still missed, by
  0.7 ps at SS (row ``rate_switch_phase``).
* The sign-off command's DRC reads a fifth of each die in windows of 10 um
  (36 of the port's 84, 171 of the top's 855), and no further seeds were run
  on release 1.1. The ECO's changes all lie within 24.5 to 29.5 um by 0.5 to
  2.5 um of the port. The kit's deck run on a window of 20 to 34 um by 0 to
  10 um of both ports' GDS with every layer (``scripts/drc_window.py``, all
  layers) gave the same 1,701 markers at the same places in release 1.0 and
  release 1.1, so the ECO adds none there. Those markers are the deck's own
  view of a window cut out flat, whose rules the sign-off command's DRC
  judges differently, and were not examined one by one.
* The top's placement and wiring are not compared by ``[frozen]``; the DEF is
  release 1.0's byte for byte.
* The attempts before the released table were judged with the flow's own
  extraction only (run ``eco_rate_mux_duty``).
