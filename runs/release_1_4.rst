Release 1.4
===========

Release 1.4 is commit 2f2a7fb. It mends the two faults of record
``release_1_4_development``: a port clears its aligners when its rate select
changes (commit 3b92a26), and the register bridge keeps a request from before
``hresetn`` raised until the cclk side has answered it (commit d00d045). The
port's ECO puts the last two hold buffers of each lane input on LVT (commit
c4ccb59), each hand-off SDC holds its own corner's values of the sign-off's
variables (commit 8b2f6f7), and ``make check-bridge-reset`` joins the RTL
checks (commit 37a68d3). Both levels are laid out anew from the RTL on release
1.3's floorplans. It was signed off by one ``make signoff`` with the release
bars, started from a fresh clone of that commit in an empty build folder (a
cache folder linked as ``build/``), on a machine with 15 cores::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

The run started at 16:53:16 and ended at 17:31:47 on 2026-12-22 (39
minutes), with ``make signoff: every step passed``. Nothing else wrote into
the clone or its build while it ran, and no step was restarted. For its first
few minutes the top's sign-off run of an earlier release attempt (below) was
still running beside it. Its layouts equal those of the development build
(below):

.. code-block:: text

   SHA-256 (first 16 digits)        development (1d7f7cd)   release_1_4 (2f2a7fb)
   ssr_port final DEF               b3415b0bc61f6f88        b3415b0bc61f6f88
   ssr_port ECO DEF                 41c12c72fce8fd3c        41c12c72fce8fd3c
   ssr_port ECO netlist             a2d9b2d68166ba49        a2d9b2d68166ba49
   dalkey_ssr final DEF             9fb5d1b46a862a35        9fb5d1b46a862a35
   dalkey_ssr final netlist         5de4f81402654e70        5de4f81402654e70

Sign-off
--------

.. code-block:: text

   signoff 1.6d: ssr_port_eco (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 49 s
   PASS  lvs          7 of 7 items passed, 86 s
   PASS  rtl          5 of 5 items passed, 278 s
   PASS  slack        51 of 51 items passed, 376 s
   PASS  power        5 of 5 items passed, 740 s
   PASS  drc          3 of 3 items passed, 787 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
           note: 22167 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 901 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ssr_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   signoff 1.6d: dalkey_ssr (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 51 s
   PASS  slack        54 of 54 items passed, 92 s
   PASS  lvs          7 of 7 items passed, 300 s
   PASS  rtl          7 of 7 items passed, 332 s
   PASS  ir           2 of 2 items passed, 367 s
   PASS  gatesim      24 of 24 items passed, 384 s
   PASS  drc          3 of 3 items passed, 922 s
           note: the deck ran on 171 of the die's 855 windows; --seed draws others
           note: 85806 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 948 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dalkey_ssr: 31 passed; not applicable: antenna, rebuilt, faults

The port's run took 15 minutes on 6 threads beside the top's layout and the
layout checks, and the top's 16 minutes on 12 threads once the port had
passed. The ``report.json`` figures of both runs equal those of the
development build below, apart from the RTL simulation times.

The port gives setup at SS of +25.6 / +57.0 / +38.0 ps (full, half, shift),
hold at FF of +7.3 ps in full and half rate and +4.2 ps in shift, 5.720 mW on
the window (goal at most 5.9 mW), a drop of 0.142% on VDD and 0.170% on VSS,
a mutant draw of 28 of 30 with two more proved equivalent, and its
``[frozen]`` table passes against release 1.1's frame (pins, pin order,
outline). The top gives setup at SS of +72.4 / +113.0 / +189.3 ps and hold of
+8.8 ps at FF in every mode, 86.445 mW with each port at 5.720 mW and each SRAM
at its Liberty's 2.74 mW (goal at most 89.0 mW), a drop of 0.871% on VDD and
1.127% on VSS, 99.2% of lines and 97.8% of branches covered, and a mutant
draw of 28 of 30 (control 19 of 20). Its ``[frozen]`` check found no change in
the 16 macros' places, the pins, the pin order or the outline against release
1.1's top. The survivors are those of release 1.3 (port 16 and 27, top 14 and
23, control 91).

The ``record`` checks compared the port with the figures recorded from the
development layout of commit 3b92a26 (commit 731d3ec) and the top with release
1.3's (commit 62eb92a); both passed, and ``runs/signoff.csv`` was not written
again. The port's setup rose from +8.3 to +25.6 ps with the lane-input ECO.

The top's coverage leaves six lines and six branches. All six lines and five
of the branches are in the bridge (``ssr_reg_bridge.sv``): four lines and
four branches where an access times out while the bridge drains a request
from before ``hresetn`` (lines 170 to 177), and the idle state's branch for an
access that has timed out (lines 136 and 137). The locked bench stops cclk
only once the acknowledge has risen, so it never times out in the drain
state. ``make check-bridge-reset`` does, in its 8 rounds with cclk stopped
before the acknowledge, which end with ERROR at the time-out.

Setup and hold paths
~~~~~~~~~~~~~~~~~~~~

From the ``report.json`` of both runs, slack items. Setup is at SS and hold at
FF.

.. list-table::
   :header-rows: 1

   * - Level, figure
     - Sign-off's figure
     - Worst path to a register or port pin
     - Worst output path
   * - port, setup full
     - +25.6 ps
     - ``g_lane[6].u_formatter/position[1]`` to ``product_high[13]``
     - +48.3, ``g_lane[4].u_fifo/drop_count[11]`` to ``scan_out[1]``
   * - port, setup half
     - +57.0 ps
     - +60.2, ``u_regs/g_lane_const[6].pitch_value[6]`` to
       ``g_lane[6].u_formatter/product_high[13]``
     - +57.0, ``u_async_fifo/read_data[34]`` to ``stub_word[34]``
   * - port, setup shift
     - +38.0 ps
     - +38.0, input ``scan_en`` to the SE pin of
       ``u_async_fifo/read_binary[0]``
     - +57.0, the same output
   * - port, hold full and half
     - +7.3 ps
     - +7.3, input ``reg_wdata[1]`` to ``u_regs/wdata_q[1]``
     - +28.4, ``u_regs/rdata_low[0]`` to ``reg_rdata[0]``
   * - port, hold shift
     - +4.2 ps
     - +4.2, input ``scan_in[0]`` to the scan input of
       ``g_lane[4].u_aligner/crossing_last[2]``
     - +11.7, ``g_lane[3].u_fifo/g_entry[5].data[20]`` to ``scan_out[0]``
   * - top, setup full
     - +72.4 ps
     - +72.4, input ``lane58_data[1]`` to port 6's pin ``lane4_data[1]``
     - +130.5, port 0's ``scan_out[0]`` to ``scan_out[0]``
   * - top, setup half
     - +113.0 ps
     - +113.0, ``u_bin_writer4/ram_write_half[1]`` to ``u_bin_ram4``'s
       ``wmask_in[32]`` (an estimate, see ``runs/README.rst``)
     - +135.7, the same output
   * - top, setup shift
     - +189.3 ps
     - +189.3, input ``rst_lane_n`` to port 7's pin ``rst_lane_n``
     - +5,340.3, the same output
   * - top, hold (every mode)
     - +8.8 ps
     - +8.8, ``u_bin_writer2/local_crossing[0]`` to the scan input of
       ``local_crossing[1]``
     - +57.6 (full, half), ``hreadyout``, and +56.6 (shift),
       ``sector1_data[53]``

Own checks
----------

Every own check ran on the ECO's port, the new top and the patched RTL, and
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bridge across ``hresetn`` (new)
     - cclk running 12 of 12 OKAY; cclk stopped before the acknowledge 8 of
       8, after it 4 of 4 and anywhere 6 of 6 ERROR; restarted within the
       access 9 OKAY and 1 ERROR, each with its own data; 106 writes, no
       error; release 1.3.1's ``hresetn`` branch fails
   * - power window on the RTL and on both runs' activity
     - every clock at its rate and stubs in every bin of the window; the
       windows into bring-up and the cut cclk activity fail
   * - drop counts, capture gates, lane clear
     - every answer a count the lane held at most 4 cclk edges before, and
       the count wraps; no capture edge outside a change or the core reset;
       no stub out more than 6 cclk edges after a one-cycle lane clear; the
       five broken inputs fail
   * - memory and register clock gates
     - no mismatch against the ungated copies; the broken gates fail
   * - four-state run, power-up, test clock
     - no unknown output after reset; the power-up bench passes from unknown,
       random and the slowest rate mux starts; test mode runs on tclk behind
       both roots; the broken inputs fail
   * - mutant proofs
     - survivor 27's change proved equivalent in both forms, the controls not
   * - scan shift
     - 18 chains (3,526 flops in each of a port's two, 3,089 in each of the
       top's two), 195,886 bits checked
   * - clock targets at SS, TT and FF
     - lane tree 196.5 to 235.4 ps from the mux output, 38.9 ps skew; cclk
       into the ports 343.4 to 406.1 ps, 62.7 ps skew; hclk 127.2 to 130.4 ps,
       3.2 ps skew (all at SS); the column's cclk registers 320.1 to 402.6 ps,
       82.5 ps apart (not a target)
   * - top clock tree slews and gate timing (``make gate-timing``)
     - no tree net over 70 ps at SS or FF, worst 64.1 ps; the broken enable
       fails
   * - SLVT share
     - 4.6% in the port, 4.9% in the whole design
   * - flat timing, three modes at SS, TT and FF
     - setup +25.1 ps at SS (full) and +60.1 ps (half), +266.0 ps (shift);
       hold +21.9 / +14.7 / +8.8 ps at SS, TT and FF in every mode
   * - rate switch
     - RTL 445.5 ps; routed netlists with SDF: no phase around a switch
       shorter than the steady clock's 439.5 ps (SS) and 445.1 ps (FF), no
       stub of another port lost; the broken inputs fail
   * - clock duty
     - shortest full-rate phase at a mux output 444.6 / 445.3 / 445.1 ps at
       SS, TT and FF (open row ``rate_switch_phase``), the widest pulse that
       a lane flop's Liberty asks 93.8 ps at SS; the broken input fails
   * - hold buffers by class
     - 1,267 a port and 2,351 at the top (below)
   * - power breakdown
     - the groups add up to each run's figure (86.445 mW at the top, SRAMs
       21.93 mW, ports 45.76 mW); both broken inputs fail
   * - floorplan, port rows, bumps, merged GDS
     - pass; the broken rows and merge fail

Flat timing at full SS had missed by 2.5 ps at the lane inputs of ports 3 to
7 before the lane-input ECO (record ``release_1_4_development``); it now
passes with +25.1 ps, and flat hold in shift at FF went from +1.2 ps (release
1.3) to +8.8 ps.

The hold buffers by class (``make hold-buffers``):

.. code-block:: text

   ssr_port: 1267                        dalkey_ssr: 2351
     between_trees  508 in 296 chains      between_trees     18 in  17 chains
     lane_inputs    552 in 103 chains      block_pins       355 in 218 chains
     register_bus    87 in  32 chains      memory_pins      348 in 283 chains
     scan            13 in  11 chains      port_boundaries  182 in 123 chains
     within_tree    107 in 106 chains      register_bus     563 in 243 chains
                                           scan             103 in  68 chains
                                           within_tree      782 in 666 chains

Release 1.3 had 1,160 a port and 1,680 at the top. The classes of release 1.3
were not kept, so the rise at the top is not split by class. Most of it is
likely within one tree, where the column's cclk registers now spread over
82.5 ps at SS; this was not traced further.

Hand-off
--------

``make handoff THREADS=8`` ran on this build on the same commit once the run
had ended (17:35 to 17:40, with the three broken-input targets below). It
found both sign-off runs PASS on the layouts in the final folders, the top built on the ECO port's present views and GDS, and
the merged GDS as the GDS check wants it, and wrote 50 files (0.24 GB of the
port and 0.39 GB of the top) with their manifest. Every standalone SDC read
back without the sign-off's variables gave the constraints that sign-off
read, clock latencies included: the port's shift files give tclk -156 / -126,
-121 / -91 and -101 / -71 ps at SS, TT and FF, each its own corner's lead. The
top's nine timing models carry the 5% derate, and every arc lies within the
1 ps tolerance of flat timing:

.. code-block:: text

   * full SS: worst output late -0.06 ps at sector0_data[51] (cclk)
   * full FF: worst output early -0.01 ps at hrdata[0] (hclk)
   * shift SS: worst input setup -0.01 ps at haddr[11] (tclk)
   Model against flat pass: 9 models within 1 ps

``make handoff-latency-fails handoff-sdc-fails handoff-compare-fails`` on the
same levels then failed as expected: on the port's FF shift file with its
environment reads put back (``differs from ... in set_clock_latency``), on the
changed test-input budget and on the models written without the derate. The
top's abstract (``dalkey_ssr.lef``) is byte for byte release 1.1's (SHA-256
``b0259b2ff200d211``), and the port's LEF byte for byte release 1.2's
(``92b172612e9fac98``). The port's Liberty views and GDS and the top's models
are new with the new layouts.

Development build and an earlier release attempt
------------------------------------------------

``make signoff THREADS=8`` without the release bars on commit 1d7f7cd, in the
main checkout with its build folder emptied first, ran from 15:36 to 16:16
(40 minutes) and passed every step: ``SIGNOFF PASS ssr_port_eco`` (29 passed,
record included) and ``SIGNOFF PASS dalkey_ssr`` (31 passed, register match
and levels included). ``make handoff`` on that build (5 minutes) wrote 50
files and their manifest and passed the model comparison, and each read-back compared the clock
latencies: two ``set_clock_latency`` lines in each of the port's shift files,
with tclk at -156 / -126, -121 / -91 and -101 / -71 ps at SS, TT and FF.
``make handoff-latency-fails`` failed as expected on the port's FF shift file
with the environment reads put back::

   ssr_port_shift_FF_written.sdc differs from .../timing/shift/FF/effective.sdc in set_clock_latency
     set_clock_latency: 2 lines only in ours, such as ['set_clock_latency -source -early -0.1560 [get_clocks {tclk}]'],
     and 2 only in sign-off's, such as ['set_clock_latency -source -early -0.1010 [get_clocks {tclk}]']

``make handoff-sdc-fails`` and ``make handoff-compare-fails`` failed as
expected too. A release run from a fresh clone of commit d04d1e2 passed the
port's sign-off (``SIGNOFF PASS ssr_port_eco``, 16:47). It was stopped at
16:53 once ``make check-bridge-reset`` had been written, so that the release
run would include it; its top sign-off run went on until 16:59, beside the
release run, and was then stopped too.

Not run or not judged
---------------------

* The bound of half a full-rate period at the mux output is missed by 0.9 ps
  at SS, as in release 1.3 (row ``rate_switch_phase``).
* The sign-off command's DRC reads a fifth of each die in windows of 10 um
  (36 of the port's 84, 171 of the top's 855), and no further seeds were run
  on release 1.4.
* The sign-off command hashes its inputs at the end of a run (row
  ``signoff_input_hashes``, tried again on this release's development
  layout); the layouts' hashes above were taken by hand after the run.
* The locked bench does not reach the bridge's time-out while it drains a
  request from before ``hresetn``; only ``make check-bridge-reset`` does, on
  the RTL and with one timing of each case.
