Release 1.3.1
=============

Release 1.3.1 is commit bd17ef2. It keeps release 1.3's RTL, constraints,
layout scripts and settings, sign-off configurations, limits and open items,
and adds one own check to ``make ci`` and to the RTL checks of ``make
signoff``: ``make check-test-clock`` with its broken inputs, which catches
survivor 23 of the top's mutant draw (*DALKEY-SSR sign-off and own checks*,
section "Test clock"). The interface's section "Clocks" now says what test
mode does to the functional logic, and the pending row ``rate_switch_phase``
gives release 1.3's 92.2 ps of pulse width for the lane flops. The layouts
and every sign-off figure are release 1.3's.

The release was signed off by one ``make signoff`` with the release bars,
started from a fresh clone of bd17ef2 in an empty build folder (a cache
folder linked as ``build/``), on a machine with 15 cores::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

The run started at 20:00:55 and ended at 20:49:51 on 2026-12-21 (49
minutes), with ``make signoff: every step passed``. Nothing else wrote into
the clone or its build while it ran, and no step was restarted.

An earlier attempt from a clone in a cache folder (started 19:26:57) was
stopped at 19:54, during the top's sign-off. From that folder the sign-off
command found no locked copy of the limits to compare with and reported its
``lock`` check as not applicable (``SIGNOFF PASS ssr_port_eco: 28 passed;
not applicable: lock, ...``), so the run could not stand as the release. Its
five layout hashes were already equal to release 1.3's.

Layouts
-------

.. code-block:: text

   SHA-256 (first 16 digits)        release_1_3        release_1_3_1
   ssr_port final DEF               4b2e00cb2a601d3c   4b2e00cb2a601d3c
   ssr_port ECO DEF                 e1210fa81be40000   e1210fa81be40000
   ssr_port ECO netlist             dddbaca59a689190   dddbaca59a689190
   dalkey_ssr final DEF             6fa045c6c4c38a91   6fa045c6c4c38a91
   dalkey_ssr final netlist         a86079e017cbfa35   a86079e017cbfa35

The GDS files differ as written, because every write stamps its time into
the library and structure headers. With those dates set to zero
(``scripts/gds_undated_hash.py``) they are equal:

.. code-block:: text

                        as written (1.3 / 1.3.1)             dates zeroed
   ssr_port ECO GDS     72d312f36ef0b21a / 59179ea3f88cd3ba   ffa3eba5ff5b5b85
   dalkey_ssr GDS       f39f66f654421195 / 7470f8d66595550c   27c43a8b1aa654ec

The script gives another digest for a copy of the port's GDS with one
coordinate changed (d5854bc16c8a09c5) and stops on a copy cut in half. The
``inputs`` of both levels' ``report.json`` differ from release 1.3's in these
GDS hashes, and the top's also in the hash of the port's report. Every other
entry of both reports is equal apart from run times and folder names, and so
are the reports of the own checks (clock targets, clock duty, power window,
hold buffers, port rows).

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1242 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ssr_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1227 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dalkey_ssr: 31 passed; not applicable: antenna, rebuilt, faults

The checks and item counts are release 1.3's at both levels. The port's
run took 21 minutes on 6 threads beside the top's layout and the layout
checks, and the top's 21 minutes on 12 threads.

Test clock
----------

``make check-test-clock`` passed on the patched RTL in 2 s (20:01:52 to
20:01:54), each case 1,087 tclk cycles (10.87 us):

.. code-block:: text

   test clock: case stopped_low, first packet 294 tclk cycles after bc0, 27 and 27 packets on sectors 0 and 1, 3 and 3 of them with stubs, 1087 tclk cycles in all
   test clock: case stopped_high, first packet 294 tclk cycles after bc0, 27 and 27 packets on sectors 0 and 1, 3 and 3 of them with stubs, 1087 tclk cycles in all
   test clock: case running, first packet 294 tclk cycles after bc0, 27 and 27 packets on sectors 0 and 1, 3 and 3 of them with stubs, 1087 tclk cycles in all

``make check-test-clock-fails`` passed in 3 s (to 20:01:57), with these
first failing lines:

.. list-table::
   :header-rows: 1

   * - Broken input
     - Case
     - First ERROR line
   * - ``cclk_mux_select_held.sed`` (survivor 23)
     - stopped high
     - ``cclk logic: no packet on sector 0 within 405 tclk cycles of bc0``
   * - ``cclk_mux_select_held.sed``
     - running
     - ``cclk logic: sector 0 packet of crossing 1 starts 48 tclk cycles after
       bc0, expected 293 to 299``
   * - ``hclk_mux_select_held.sed``
     - stopped high
     - ``hclk logic: read of 4000, outside both ranges, ended with OKAY,
       expected ERROR``
   * - ``hclk_mux_select_held.sed``
     - running
     - ``hclk logic: ERROR response to 4000 without its first cycle (hreadyout
       1)``

Every other own check passed as in release 1.3.

Not run or not judged
---------------------

* The sign-off's draw still lists survivor 23 (28 of 30 caught), because its
  bench never sets ``test_mode``. The new check catches it beside the draw.
* With cclk and hclk stopped low, a changed mux gives exactly tclk, so that
  case passes on both broken inputs. Only port 0 carries stubs in the check,
  and its pins are read at tclk's falling edges in a simulation without
  delays. The bridge time-out that labels a cclk failure is reached only on a
  broken input.
* ``make handoff`` was not run. The layouts are release 1.3's, so its views
  are those of record ``release_1_3``, apart from the GDS dates.
* The open items of release 1.3 stand, with the DRC on a fifth of each die
  and the sign-off command's input hashes taken at the end of a run (rows
  ``rate_switch_phase`` and ``signoff_input_hashes``).
* The 'tool:' row ``signoff_input_hashes`` was tried again on signoff 1.6d
  with a placement-only run (own output folder) of a copy of the released
  port. Its DEF was cut in half 4 s into the run. The check passed with the
  full layout's figures (cell area 4347.4 um2), so it had read the whole file,
  and ``report.json`` gave the cut file's hash (ac50f68a26c00681, where the
  file as read hashes 6461e2c4b84e2f06). The row stays.
