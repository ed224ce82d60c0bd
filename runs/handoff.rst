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
  GDS, every kit cell equals the kit's, and no other cell holds a shape
  twice.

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
     - ``write_timing_model`` in a session with that corner's libraries,
       sign-off's netlists and parasitics of both levels (the ports linked
       in as netlists) and the mode's constraints without
       ``set_driving_cell``; the clock-to-output and clock tree arcs are then
       derated by 0.95 early and 1.05 late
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
tables at ideal edges and at 10 fF plus the output's own capacitance, which
the timer adds. The figures are the input's setup or hold requirement and the
output's late or early clock-to-output time. A positive difference is
pessimism in the model. ``make handoff`` fails if any arc is optimistic by
more than 1 ps.

The first models were written from the routed top with the ports' Liberty
views and were optimistic by up to 46.9 ps in input setup at SS. We found two
causes. The model writer applies the constraints' ``set_timing_derate`` to the
setup and hold checks it writes, but not to its clock-to-output and clock tree
arcs (a 50% derate left those unchanged). And a port read as Liberty brings
its setup and hold at its pins as cell checks, which no delay derate reaches,
so the lane inputs lost 5% of the data and clock paths inside the port. The
models are now written with the ports linked in as netlists, as flat timing
sees them, and ``scripts/model_pins.py derate`` scales the clock-to-output and
clock tree tables by 1.05 (late arcs) and 0.95 (early arcs, those with an
``sdf_cond``). Transition tables and checks are left as written. No path
from an SRAM reaches an output (``find_timing_paths`` in full mode at FF), so
the SRAMs' wider derate (0.90 and 1.10) needs no share in the output arcs.

The comparison first read the output tables at 10 fF alone and showed the
derated clock-to-output times up to 5.0 ps short of flat at SS. The timer
adds the output pin's own capacitance to the load (4.9 fF at
``scan_out[16]``), which a test netlist around the full FF model confirmed
(357.94 ps late, 306.67 ps early at 10 fF). Read that way the outputs agree
within a ps.

.. list-table:: Worst arc against flat, ps (negative is optimistic)
   :header-rows: 1

   * - Mode, corner
     - Before: input setup
     - Before: input hold
     - Before: output late
     - Before: output early
     - After: worst arc
   * - full SS
     - -46.9
     - -43.1
     - -34.5
     - -35.6
     - -0.03
   * - full TT
     - -31.0
     - -29.9
     - -25.0
     - -25.8
     - -0.02
   * - full FF
     - -22.6
     - -22.1
     - -20.1
     - -20.4
     - -0.02
   * - half SS
     - -46.9
     - -42.7
     - -34.5
     - -35.6
     - -0.03
   * - half TT
     - -31.0
     - -29.7
     - -25.0
     - -25.7
     - -0.02
   * - half FF
     - -22.5
     - -21.9
     - -20.1
     - -20.4
     - -0.02
   * - shift SS
     - -44.7
     - -42.7
     - -39.7
     - -42.3
     - -0.03
   * - shift TT
     - -29.4
     - -29.7
     - -29.9
     - -31.2
     - -0.02
   * - shift FF
     - -21.3
     - -21.9
     - -24.5
     - -25.1
     - -0.02

Both columns come from ``make handoff`` on the layouts of run
``closure_signoff``, "before" with the models written the old way. The run
below, on earlier layouts, gave input figures within 0.2 ps of "before".
After, setup and hold agree with flat within 0.05 ps at every pin, and the
outputs range from -0.03 to +1.4 ps (the most optimistic one is an early
``sector1_slot`` output). The full table of all nine modes and corners, with
the tolerance and its reason, is written to ``dalkey_ssr/model_against_flat.rst``.

``make handoff-compare-fails`` must see the comparison fail twice at full FF:
on the model written the old way, from the ports' views without the derate,
and on the flat model before its delay arcs are derated. It failed on both,
the first among others with::

   Model against flat FAIL full FF: input setup -22.6 ps at lane21_data[7] (lclk_full_2), beyond the 1 ps tolerance

and the second with::

   Model against flat FAIL full FF: output late -20.3 ps at scan_out[0] (lclk_full_0), beyond the 1 ps tolerance

The asynchronous inputs ``bc0``, ``rst_core_n`` and ``rst_lane_n`` have setup
arcs in the models, but only a ``set_max_delay`` of 891 ps flat. They are not
compared (11 arcs in ``full`` and ``half``, 3 in ``shift``), and the chip
bounds them again with its own ``set_max_delay`` from the pin.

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

The derated models and the figures marked "after" above were made by
``make handoff THREADS=4`` on the layouts of run ``closure_signoff``, whose
whole sign-off runs of both levels passed (``sources.txt``). It took
14 minutes: the nine flat model sessions take about two minutes each and
the nine flat arc sessions about 40 s. ``make handoff-compare-fails`` took
1 minute.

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
* The models' minimum period, pulse width and clock tree arcs are not
  compared with flat timing. The clock tree arcs take the same factors as the
  clock-to-output arcs, and the writer derates the other two itself.
* The chip's reading of the models (one file for minimum and maximum, the
  late and early clock-to-output arcs side by side, the block left out of the
  chip's derate) was tried in our timer on one model, full FF, at one
  output. Other timers may treat the parallel arcs with an ``sdf_cond``
  differently.
* The port's views stay without a derate, so the top's own sign-off through
  them is about 5% light at the port pins. Only the flat run covers that.
* The port's Liberty views were made by ``make port-views`` from the flow's
  ``6_final.spef``, whose wire capacitance is 12.6% above sign-off's
  extraction, while the top's models use sign-off's. They were left as the
  top was built on them.
* The routed database is copied, not compared with the DEF; both come from the
  same final step of the flow.
* The GDS's doubled shapes are harmless to the DRC and LVS decks, which merge
  them, but double the size of the cells that both GDS files define.
