Hand-off views of both levels
=============================

The chip takes DALKEY-SSR as the routed top ``dalkey_ssr`` with the eight
``ssr_port`` partitions inside it, and needs each level's layout, abstract,
timing models, netlists, parasitics and constraints. ``make handoff`` writes
them into ``build/handoff/`` (not committed), one folder a level, with a
manifest of every file's size and sha256 (``manifest.tsv``) and the sources
and sign-off verdicts it was made from (``sources.txt``). The databases are
read through ``PORT_RESULTS``, ``PORT_FINAL``, ``PORT_VIEWS``,
``TOP_RESULTS``, ``TOP_FINAL`` and ``TOP_PORT``, and sign-off's runs through
``PORT_SIGNOFF`` and ``TOP_SIGNOFF``, so the target runs again unchanged on
every rebuild.

Before it writes anything the target checks that the views belong together:

* each level's sign-off run exported the layout that stands in the final
  folder now (its ``layout/final.def`` equals the flow's DEF but for the
  writer's comment line), read the GDS with the hash that the GDS has now,
  and read the project's sources as they are now;
* the top was built on the port's present LEF, Liberty and GDS (the copies in
  ``TOP_PORT`` equal ``PORT_VIEWS`` and ``PORT_FINAL``);
* the top's merged GDS holds the port's layout: the cell ``ssr_port`` and
  every cell below it have the same placements and shapes as the port's own
  GDS.

Views
-----

.. list-table::
   :header-rows: 1

   * - File (in ``ssr_port/`` and ``dalkey_ssr/``)
     - What it is
     - How it was made
   * - ``LEVEL.odb``
     - the routed database
     - copied from ``6_final.odb``; it is in the router's own format, so
       ``LEVEL.def`` is given too
   * - ``LEVEL.def``, ``LEVEL.gds``
     - the routed layout and its GDS; the top's GDS has the port's merged in
     - copied from the level's final folder
   * - ``LEVEL.lef``
     - the abstract
     - the port's from ``make port-views``; the top's by
       ``write_abstract_lef -bloat_occupied_layers`` on its routed database
   * - ``ssr_port_CORNER.lib``
     - the port's timing model at SS, TT and FF
     - copied from ``make port-views``, the same views the top was built on
   * - ``dalkey_ssr_MODE_CORNER.lib``
     - the top's timing model, one for each mode and corner (cell
       ``dalkey_ssr``)
     - ``write_timing_model`` in a session with that corner's libraries, the
       port's model of that corner, sign-off's parasitics and the mode's
       constraints without ``set_driving_cell``, as for the port's views
   * - ``LEVEL.v``, ``LEVEL_supplies.v``
     - the final netlist without and with supply pins
     - ``write_verilog`` on the routed database; the first leaves out the
       cells with supply pins alone (taps, decaps and fill), the second keeps
       every cell for LVS and power at the chip
   * - ``LEVEL_CORNER.spef``
     - parasitics at SS (maximum RC), TT and FF (minimum RC)
     - sign-off's own extraction from the run that judged the layout; for
       ASAP7 the three are one extraction (see *Flat timing of the routed top*,
       section "Sign-off's parasitics and budget references")
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of each mode as sign-off read them at each corner
     - the committed SDC with the files it sources written in, and each
       ``at_mean_arrival`` replaced by the reference pin that sign-off chose
       at that corner (taken from its ``effective.sdc``)

The constraints come one a corner because sign-off picks the register nearest
the mean clock arrival at each corner on its own. In the port's ``full`` mode
the cclk budgets count from ``u_regs/g_lane_const[7].r0_value[6]`` at SS and
from ``u_async_fifo/u_sync_write_reset/sync_stage1`` at FF. The target reads
each standalone SDC back on its routed level, writes it out with
``write_sdc`` and compares it with sign-off's ``effective.sdc``: every clock,
margin, pin delay, exception, case analysis, load, derate and driver must be
the same, with commands that run over several lines joined. The 18 files of
the run below matched (747 or 750 constraints in the port, 3,379 or 3,380 in
the top). ``make handoff-sdc-fails`` cuts one budget
of the top's ``shift`` file at FF from 4000 to 3999 ps and must fail on it.

Timing models against flat timing
---------------------------------

The top's models stand in for the routed top at the chip, so the target
compares them with flat timing at the top's pins (the ports as netlists, as
in ``make flat-timing``). For each pin, clock and arc in a model it times the
same arc flat with the pin delays at 0 from the clock's source, no clock
uncertainty, no driver and the constraints' 10 fF load, and reads the model's
tables at ideal edges and 10 fF. The figures are the input's setup or hold
requirement and the output's late or early clock-to-output time. A positive
difference is pessimism in the model.

.. list-table:: Model against flat, ps, range over the pins (each row about 1,690 arcs)
   :header-rows: 1

   * - Mode, corner
     - Input setup
     - Input hold
     - Output, late
     - Output, early
     - Outputs, 5% derate
   * - full SS
     - -46.9 to +0.1
     - -43.3 to 0.0
     - -39.2 to -12.9
     - -36.3 to -10.4
     - -6.3 to +6.5
   * - full FF
     - -22.6 to +0.1
     - -22.1 to 0.0
     - -22.1 to -6.6
     - -20.4 to -5.5
     - -3.3 to +3.8
   * - half SS
     - -46.9 to +0.1
     - -42.9 to 0.0
     - -39.2 to -12.9
     - -36.3 to -10.4
     - -6.3 to +6.9
   * - shift SS
     - -44.7 to +0.1
     - -42.9 to 0.0
     - -43.8 to -29.7
     - -42.6 to -24.1
     - -5.9 to +5.6
   * - shift FF
     - -21.3 to +0.1
     - -22.0 to 0.0
     - -25.4 to -17.0
     - -24.6 to -14.6
     - -3.4 to +3.8

The full table of all nine modes and corners is written to
``dalkey_ssr/model_against_flat.rst``. The models are optimistic by up to
46.9 ps, because the model writer leaves out the constraints' on-chip
variation (``set_timing_derate`` of 0.95 and 1.05). Flat, the late
clock-to-output times are 4 to 6% longer and the early ones 4 to 5% shorter
than the models give. With the chip's own 5% derate on the model's delay arcs,
the outputs agree within 6.9 ps. That derate does not reach the model's setup
and hold checks, which fall short by 5% of the data and clock paths inside the
block together. Until the models carry the derate, the chip must add 46.9 ps
of setup and 43.3 ps of hold at SS (22.6 and 22.1 ps at FF) on the top's
inputs. By the same reasoning, not measured here, the port's views leave the
top's own sign-off about 5% light on setup and hold at the port pins, which
only the flat run covers.

The asynchronous inputs ``bc0``, ``rst_core_n`` and ``rst_lane_n`` have setup
arcs in the models (the model writer leaves out exceptions with ``-to``), but
only a ``set_max_delay`` of 891 ps flat. They are not compared (11 arcs in
``full`` and ``half``, 3 in ``shift``), and the chip must bound them again
with its own ``set_max_delay`` from the pin.

Run
---

The run recorded here used the port of 12:24 and the top of 12:32 (built on
that port) on the working tree of 2026-12-20 (uncommitted). The port's
sign-off run was its whole run of 12:26 (verdict FAIL, on its record alone),
which read the port's DEF and GDS as they stand. No whole run of
the top had judged that layout, so ``TOP_SIGNOFF`` named a run of the top's
parasitics check alone, which exported the same DEF but read no GDS. The
check that the top's run judged its GDS was stood down for this run alone
(``signoff_judged`` set on the command line to leave out the top's GDS); every
other check ran. The top's port copies matched the port's views and GDS, and
the merged GDS held all 206 cells of the port, of which 204 (every standard
cell and via that the top and the port both define) hold their shapes twice,
the merge having added the port's copy to the top's. The same steps had run
before on the port of 10:47 and the top of 10:52, with the checks of both GDS
files stood down, and gave the same picture.

The target took 5.3 minutes on 4 threads: the 27 model and flat sessions are
most of it, at 10 to 25 s each. ``make handoff-sdc-fails`` took 2 s.

.. list-table:: Files of the run
   :header-rows: 1

   * - Level
     - Files
     - Largest
   * - ``ssr_port``
     - 21, 0.24 GB
     - the three SPEF files, the odb and the GDS
   * - ``dalkey_ssr``
     - 28, 0.42 GB
     - the odb, the GDS and the three SPEF files

Not checked
-----------

* The top's sign-off run behind this run was not a whole run, and the port's
  whole run failed on its record. The hand-off states each run's verdict in
  ``sources.txt`` and is not a sign-off; it must be made again from passing
  whole runs of both levels.
* The port's Liberty views were made by ``make port-views`` from the flow's
  ``6_final.spef``, whose wire capacitance is 12.6% above sign-off's
  extraction, while the top's models use sign-off's. They were left as the
  top was built on them.
* The routed database is copied, not compared with the DEF; both come from the
  same final step of the flow.
* The GDS's doubled shapes are harmless to the DRC and LVS decks, which merge
  them, but double the size of the cells that both GDS files define.
