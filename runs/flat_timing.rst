Flat timing of the routed top
=============================

The sign-off times ``dalkey_ssr`` through the port partitions' timing views,
so it never sees a path whole once it enters a port. This run timed the routed
top flat instead: the eight ports linked in as the routed ``ssr_port`` netlist,
the top's extracted parasitics, and the port's extracted parasitics read once
for each instance under its path (``read_spef -path u_port<p>``). Each mode was
timed at SS for setup and hold, and at TT and FF for hold, one corner a
session, with the kit's LVT, RVT and SLVT libraries of that corner and the bin
memory's typical view, which the constraints derate by 10%.

The runs used ``make flat-timing`` (``scripts/flat_timing.tcl`` on the router's
timer) on the working tree of 2026-12-20 (uncommitted). A session takes 20 to
30 s on 4 threads and about 1.5 GB for some 245,000 cells, and the nine
sessions 3.5 minutes. We did not need the open timer.

Inputs
------

Both levels were being run again, so the files were copied first and timed
from the copy. The port's copy is the run that the top's views of 07:27 came
from, so the netlists, parasitics and views belong together. The top was
routed again at 08:01 while we worked. The tables below are for that layout.
The layout of 07:49 passed and failed on the same paths, with the same capture
hold between the trees at FF (-11.8 ps) and the ``shift`` output misses within
1 ps (-36.5 ps at FF).

.. list-table::
   :header-rows: 1

   * - File
     - Taken from
     - Time stamp
   * - ``ssr_port_final.v``, ``ssr_port_final.spef``
     - the port's ``6_final.v`` and ``6_final.spef``
     - 07:26:34, 07:26:35
   * - ``dalkey_ssr_final.v``, ``dalkey_ssr_final.spef``
     - the top's ``6_final.v`` and ``6_final.spef``
     - 08:01:20, 08:01:22

Every driver has parasitics except 318 unused ``CON`` outputs of full adders,
which have no load. The script fails a run where a driver with a load has
none, because ``read_spef`` leaves a net as it was where the file lacks it.

What the flat run changes
-------------------------

We read each mode's own top constraints unchanged and then changed three
things, because the views stand in for parts that are now present.

*Rate mux.* The top holds the ports' unused clock pins at 0 (see *DALKEY-SSR
timing budgets*, section "Modes and the partition views"). Flat, a held
``u_port0/lclk_half`` reaches into the port and stops the rate mux's enable
flip-flops too. We checked that in full mode: with the pin held,
``u_rate_mux/on_half`` had no timed path, and once lifted it had one. The
script therefore lifts those pins and sets the port's own case analysis on
``u_port<p>/u_rate_mux/u_and_full/u_cell/B`` and ``u_and_half/u_cell/B`` (1 and
0 in ``full``, 0 and 1 in ``half``). In ``shift`` it sets none, because
``test_mode`` reaches each port's test mux from the top's pin.

*Crossings inside the ports.* The top's constraints have no exceptions for the
crossings inside a port, which the views hide. The script adds the port's own
ones on the top's clock names: 891 ps without clock latency and no hold check
between the word clocks and cclk (tclk in ``shift``), and between a port's two
word clocks. They hold only for paths with both ends in the ports. A path from
the column or a top pin into a port keeps the synchronous check that the top
gives it through the views. With the exceptions on every path, ``scan_in[11]``
to a lane register of ``u_port5`` missed by 121.4 ps at SS in ``full`` (layout
of 07:49), because the launch then counts the top's cclk latency while the
capture counts none.

*References.* The top's pin budgets count from the register nearest the mean
clock arrival. Flat, that mean takes in the ports' registers, which the views
hide. In ``shift`` the tclk reference moves from the column's registers to a
lane register of ``u_port6`` (arrival 461.4 to 541.2 ps at SS). The sector
outputs, whose hold counts from it, then miss by up to 26.7 ps at SS, where the
run through the views holds every path with 23.7 ps or more.

Slack
-----

.. list-table:: Flat, and through the views for the same layout (run top_routed, 6_final, in ``runs/runs.csv``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Through the views: setup / hold WNS (ps)
   * - full
     - SS
     - 16.3 / 0.0
     - 23.7 / 0.0
     - 74.2 / 23.7
   * - full
     - TT
     -
     - 16.9 / 0.0
     - 16.9 (hold)
   * - full
     - FF
     -
     - 5.8 / 0.0
     - 5.8 (hold)
   * - half
     - SS
     - 18.2 / 0.0
     - 23.7 / 0.0
     - 74.8 / 23.7
   * - half
     - TT
     -
     - 16.9 / 0.0
     - 16.9 (hold)
   * - half
     - FF
     -
     - 5.8 / 0.0
     - 5.8 (hold)
   * - shift
     - SS
     - 266.6 / 0.0
     - -26.7 / -742.0
     - 210.5 / 23.7
   * - shift
     - TT
     -
     - -32.8 / -2722.2
     - 16.9 (hold)
   * - shift
     - FF
     -
     - -36.1 / -4316.6
     - 5.8 (hold)

The flat setup WNS in ``full`` and ``half`` lies inside the ports, where the
views do not look: 16.3 ps on a lane path of ``lclk_full_<p>`` in ``full``, and
18.2 ps in both modes on the lane constants into the formatter, a crossing
from cclk that the port's exception bounds at 891 ps. The port's own run had
14.0 and 18.2 ps. Hold inside the ports came out as in the port's own run,
7.7 ps at FF on the lane clocks, and not worse.
``full`` and ``half`` pass at every corner.

``shift`` fails at every corner on two kinds of path. The larger misses are
the sector outputs (``sector1_data[57]`` and the like), from the moved
reference above. The other is the capture hold between a port's two trees.
The TNS counts both.

Port edge
---------

Worst over the eight ports, ``full`` mode, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup (ps)
     - Hold (ps)
     - Worst path (setup)
   * - stub words
     - 335.5
     - 37.5
     - ``u_port7/u_async_fifo/read_valid`` to ``u_bin_writer7/arrival_valid``
   * - register bus
     - 153.5
     - 89.3
     - ``u_reg_bridge/bus_wdata[23]`` to ``u_port0/u_regs/wdata_q[23]``
   * - register answer
     - 154.3
     - 38.4
     - ``u_port0/u_regs/rdata_low[7]`` to ``u_reg_bridge/answer_rdata[0][7]``
   * - resets
     - 448.1
     - no check
     - ``rst_lane_n`` to ``u_port0/u_reset_lane/sync_stage1``
   * - lanes
     - 111.8
     - 41.3
     - ``lane27_data[0]`` to ``u_port3/g_lane[0].u_capture/word[0]``
   * - scan
     - 87.0
     - 59.7
     - ``u_port4/g_lane[6].u_aligner/stub[9]`` to ``scan_out[8]``

``half`` differs by 1.3 ps or less but for the lanes, which have 618.0 ps of
setup at the half rate. In ``shift`` every group holds with 37.5 ps or more.

Lane tree and cclk tree
-----------------------

In ``shift`` a port's lane tree runs from tclk through its test mux, and its
cclk tree from the top's cclk mux, which also passes tclk. The paths between
them are the capture hold that only a flat run checks (*DALKEY-SSR timing
budgets*, section "Test mode"). The script traces each tree from its root to
the register clock pins (6,597 registers in the lane tree and 794 in the cclk
tree of every port) and times both directions.

.. list-table:: Worst hold between the trees, over the eight ports
   :header-rows: 1

   * - From, to
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - lane tree to cclk tree
     - 41.4 (``u_port6``)
     - 35.7 (``u_port6``)
     - 33.1 (``u_port6``)
   * - cclk tree to lane tree
     - 17.8 (``u_port3``)
     - -2.2 (``u_port3``)
     - -11.8 (``u_port3``)

At FF all eight ports miss, from -3.1 ps (``u_port6``) to -11.8 ps
(``u_port3``), all on a lane constant into the formatter's product register.
From the report of ``u_port3`` at FF:

.. code-block:: text

   Startpoint: u_port3/u_regs/g_lane_const[4].pitch_value[3]$_DFF_P_
   Endpoint: u_port3/g_lane[4].u_formatter/product_low[13]$_DFF_P_
    148.5 ^ clkbuf_leaf_2__07333_/Y (BUFx6f_ASAP7_75t_L)          column, into the cclk pin
    242.0 ^ u_port3/u_regs/g_lane_const[4].pitch_value[3]$_DFF_P_/CLK
    352.3   data arrival time
    190.3 ^ tclk_delay_313281/Y (BUFx4f_ASAP7_75t_L)              column, into the tclk pin
    352.7 ^ u_port3/g_lane[4].u_formatter/product_low[13]$_DFF_P_/CLK
    364.1   data required time
    -11.8   slack (VIOLATED)

Two offsets add up to the 110 ps between launch and capture. The column brings
tclk to this port's ``tclk`` pin about 42 ps after cclk reaches its ``cclk``
pin, where the budgets ask for about the same latency. Inside the port the
lane tree, through the test mux and the formatter's clock gate, is about 70 ps
longer than the cclk tree. The port's own ``shift`` run takes both pins at the
same edge, and its hold misses there were on ``scan_in`` only. Setup between
the trees has 4,299 ps or more.

Failing inputs
--------------

``make flat-timing-fails`` runs the script on three broken inputs and
expects each to fail on its own finding. All three did:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``full`` constraints with the cclk period cut to 700 ps
       (``tests/cases/dalkey_ssr_full_short_cclk.sed``)
     - ``Flat timing FAIL full SS: setup wns -803.0 ps; register bus setup
       -37.5 ps; register answer setup -36.7 ps; ...``
   * - a port SPEF with one net (``tests/cases/ssr_port_no_nets.spef``)
     - ``FAIL 100 or more loaded drivers have no parasitics, such as
       u_port0/_20635_/Y ...``
   * - no port SPEF at the given path
     - ``FAIL input FLAT_PORT_SPEF is missing``

Not checked
-----------

* The flow extracts one SPEF for each level, so every corner uses the same
  parasitics. The RC spread between corners is not in these figures.
* The top's 450 ps share from its reset pins to the partitions' reset pins is
  not checked flat, because a partition pin is no endpoint there (the timer
  warns that no path can end at ``u_port0/rst_core_n``). The whole 891 ps
  from the top pin to the first synchronizer stage is checked, with 448.1 ps
  to spare.
* The sector output misses in ``shift`` depend on which registers the mean
  arrival counts. We report them as the constraints give them flat and have
  not decided which mean the logic around the block should follow.
* The run does not repeat the port's 400 ps share from its own reset pins, or
  its pin budgets, which the real paths replace.
* The layout of the top and the port are both being run again. The figures
  are for the port of 07:26 and the top of 08:01, and must be run again on the
  next pair.

Sign-off's parasitics and budget references
-------------------------------------------

The run above read the flow's ``6_final.spef`` of each level at every corner,
and counted the top's pin budgets from a mean clock arrival that took in the
ports' registers. Both now follow the top's sign-off, and ``shift`` no longer
misses at the top's pins. The figures below are for the port of 10:47 and the
top of 10:52 (built on that port), timed on the working tree of 2026-12-20
(uncommitted) with ``make flat-timing``.

Parasitics
~~~~~~~~~~

Sign-off extracts each level afresh and writes ``parasitics/SS.spef``,
``TT.spef`` and ``FF.spef`` into its run folder, beside the final netlist it
wrote from the same layout (``layout/final.v``). For ASAP7 the kit has one
rule set, so the three files are the same extraction: minimum, maximum and
typical RC are equal, and the flat run can show no RC spread between corners.
The three files of each level had the same sha256.

We compared sign-off's port extraction with two other sources on the port's
layout of 10:47, and its top extraction with the flow's file of the top of
10:52.

.. list-table:: Sign-off's extraction against each source, median over the nets
   :header-rows: 1

   * - Source
     - Wire capacitance
     - Resistance
   * - the flow's ``6_final.spef`` (the router's own extractor), port
     - 12.6% less (19.6 pF in all against 21.9)
     - 2.1% more
   * - the same, top
     - 11.8% less (48.9 pF against 53.3)
     - 1.9% more
   * - OpenROAD, ``define_process_corner`` and ``extract_parasitics`` on the
       port's final DEF with the platform's rules
     - equal
     - 2.8 times (7.61 Mohm in all against 3.55)

An extraction of our own with OpenROAD is not equal to sign-off's, because sign-off first gives the via layers the
platform's resistances (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for
V6 and V7, 6.3 for V8 and V9), which the kit's LEF lacks. Repeating that set-up
would mean copying sign-off's, so the flat run takes sign-off's own files:
each level's ``layout/final.v`` and ``parasitics/CORNER.spef`` from the run
that judged the layout (``PORT_SIGNOFF`` and ``TOP_SIGNOFF``, by default
``build/signoff/ssr_port`` and ``build/signoff/dalkey_ssr``). The script
refuses a SPEF whose name is not the session's corner or whose design is not
its level.

Sign-off's ``report.json`` lists a hash of each file it read, but takes it
when the run ends. A run that exported the port's DEF at 10:48 recorded the
hash of the DEF that the next port run wrote at 10:56, which it never read.
The copy step therefore compares the run's own export of the layout
(``layout/final.def``, equal to the flow's DEF but for the writer's comment
line) with the level's DEF now, and still requires the project's sources that
the run read (the constraints among them) to be unchanged.

Budget references
~~~~~~~~~~~~~~~~~

Sign-off times the top with the ports as views, so its ``at_mean_arrival``
sees the top's own registers only. The flat run now takes the reference pin
that the top's sign-off chose for each clock, mode and corner from its
``timing/MODE/CORNER/effective.sdc``, and hands it to the constraints in place
of the helper's own search. The script fails if the SDC does not ask for it
or if the pin lies in a port. It prints the reference's arrival beside the
mean over the top's registers, for example in ``shift`` at FF::

   tclk budgets count from u_read_scheduler/gen_sequencer[2].read_register[35]$_DFF_P_/CLK,
   arrival 224.6 to 259.4 ps; mean of the top's 6196 registers 242.0 ps

The same clock had counted from ``u_port2/g_lane[2].u_fifo/g_entry[3].data[5]``
at 268.0 to 310.4 ps, so the outputs' hold requirement fell by about 43 ps. No
budget was changed. The parasitics are also read again after the constraints,
as sign-off does, because ``set_load`` is timed wrongly until then.

Before and after
~~~~~~~~~~~~~~~~

*Before* is the committed script (the flow's SPEF, references over every
register), *SPEF only* the committed script with sign-off's netlists and
parasitics, and *after* both changes. The port's ``6_final.spef`` of 10:47 had
been rewritten by then, so *before* read a fresh extraction of the same
database by the router, which differed from the flow's file only in the last
digits of some couplings. Each cell gives WNS and TNS in ps: setup
at SS, hold at every corner.

.. list-table:: Flat slack, port of 10:47 and top of 10:52
   :header-rows: 1

   * - Mode, corner
     - Before
     - SPEF only
     - After
     - Worst top output hold, after (ps)
   * - full SS
     - setup 17.1 / 0.0, hold 25.9 / 0.0
     - setup 22.9 / 0.0, hold 25.6 / 0.0
     - setup 22.9 / 0.0, hold 25.6 / 0.0
     - 80.5
   * - full TT
     - 14.3 / 0.0
     - 14.1 / 0.0
     - 14.1 / 0.0
     - 48.3
   * - full FF
     - 7.4 / 0.0
     - 7.8 / 0.0
     - 7.8 / 0.0
     - 28.6
   * - half SS
     - setup 17.1 / 0.0, hold 25.9 / 0.0
     - setup 22.9 / 0.0, hold 25.6 / 0.0
     - setup 22.9 / 0.0, hold 25.6 / 0.0
     - 80.5
   * - half TT
     - 14.3 / 0.0
     - 14.1 / 0.0
     - 14.1 / 0.0
     - 48.3
   * - half FF
     - 7.4 / 0.0
     - 7.8 / 0.0
     - 7.8 / 0.0
     - 28.6
   * - shift SS
     - setup 269.8 / 0.0, hold -20.0 / -1312.9
     - setup 272.1 / 0.0, hold -20.4 / -1386.8
     - setup 272.1 / 0.0, hold 25.6 / 0.0
     - 75.7
   * - shift TT
     - -29.4 / -2894.1
     - -27.7 / -2831.0
     - 6.3 / 0.0
     - 42.0
   * - shift FF
     - -34.5 / -4140.5
     - -33.4 / -4161.1
     - -4.8 / -12.6
     - 22.1

Sign-off's parasitics move flat setup by up to 5.8 ps and hold by 1.7 ps or
less. The references clear the top's outputs in ``shift``: the worst is now
``hresp`` with 22.1 ps at FF, where ``sector0_data[17]`` missed by 34.5 ps
before. ``full`` and ``half`` pass at every corner either way.

``shift`` at FF still fails on this pair, on the hold between a port's cclk
and lane trees alone: -4.8 ps in ``u_port7`` (-3.2 ps with the flow's SPEF),
with all other ports passing. That miss is in the layout, and the later
layouts below hold it.

Later pairs
~~~~~~~~~~~

Both levels were routed again three times while this was written. The latest
pair, the port of 12:24 and the top of 12:32 (built on it), was timed by
``make flat-timing`` with every check of the copy step: the port's whole
sign-off run of 12:26 (verdict FAIL, on its record alone) and a run of the top's
parasitics check alone (``TOP_SIGNOFF`` set to its folder). *Before* is the
committed script on the flow's files of the same pair.

.. list-table:: Flat slack, port of 12:24 and top of 12:32 (WNS / TNS, ps)
   :header-rows: 1

   * - Mode, corner
     - Before
     - After
     - Worst top output hold, after (ps)
   * - full SS
     - setup 14.9 / 0.0, hold 18.0 / 0.0
     - setup 17.7 / 0.0, hold 18.2 / 0.0
     - 89.9
   * - full TT
     - 11.8 / 0.0
     - 11.9 / 0.0
     - 62.3
   * - full FF
     - 7.0 / 0.0
     - 7.0 / 0.0
     - 34.4
   * - half SS
     - setup 20.6 / 0.0, hold 18.0 / 0.0
     - setup 21.9 / 0.0, hold 18.2 / 0.0
     - 89.9
   * - half TT
     - 11.8 / 0.0
     - 11.9 / 0.0
     - 62.3
   * - half FF
     - 7.0 / 0.0
     - 7.0 / 0.0
     - 34.4
   * - shift SS
     - setup 267.0 / 0.0, hold 18.0 / 0.0
     - setup 269.8 / 0.0, hold 18.2 / 0.0
     - 83.9
   * - shift TT
     - 11.8 / 0.0
     - 11.9 / 0.0
     - 52.0
   * - shift FF
     - 7.0 / 0.0
     - 7.0 / 0.0
     - 32.8

Every mode and corner passes on this pair, before and after. The trees' hold
in ``shift`` holds with 12.1 ps at FF, and the top's outputs with 32.8 ps,
where the reference over every register left 18.5 ps. On the pair before it
(port of 11:57, top of 12:04, inputs copied by hand from runs of the
parasitics check alone because both levels were routed again before the flat
run) the committed script failed ``full`` at SS on the lanes
(``lane57_data[1]`` into ``u_port6``, -7.0 ps), and sign-off's parasitics
gave that path 18.6 ps. The lanes count from the word clock at the pin, not
from a reference, so that difference is the parasitics' alone.

Broken inputs
~~~~~~~~~~~~~

``make flat-timing-fails`` now runs seven broken inputs, and each failed on
its own finding:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - cclk period cut to 700 ps
     - ``Flat timing FAIL full SS: setup wns -800.2 ps; ...``
   * - a port SPEF with one net
     - ``FAIL 100 or more loaded drivers have no parasitics, such as
       u_port0/_20625_/Y ...``
   * - no port SPEF at the given path
     - ``FAIL input FLAT_PORT_SPEF is missing``
   * - the top's SS extraction read at FF
     - ``FAIL FLAT_TOP_SPEF is not the FF extraction``
   * - the top's SPEF given as the port's
     - ``FAIL FLAT_PORT_SPEF is of dalkey_ssr, not ssr_port``
   * - a tclk reference inside ``u_port6``
     - ``FAIL reference pin u_port6/u_async_fifo/u_sync_write_reset/sync_stage1$_DFF_P_/CLK
       of tclk lies in a port``
   * - a port GDS other than the one the top was built on
     - ``the top was built on another port GDS than ...``

The last check is new in the copy step: the port's netlist and parasitics are
timed inside the top only if the top was built on the same port GDS
(``TOP_PORT`` against ``PORT_FINAL``). Its first run on the build folder
refused it, because the port had been routed again at 10:56 and the top not
yet on it.

A session took 20 to 30 s on 4 threads, the nine 3.4 minutes, and the broken
inputs 1.3 minutes.

Not checked
~~~~~~~~~~~

* Only the port's parasitics of the latest pair come from a whole sign-off
  run. The top's come from a run of the parasitics check alone (with its own
  output folder), whose extraction is the same step, and the flat run must be
  repeated on the top's whole run.
* The RC spread between corners is still not in the figures, because the kit
  has one rule set.
* A layout whose export matches may still have a GDS that sign-off did not
  judge. The flat run reads no GDS, and the hand-off checks the GDS against
  the report's hash, with the weakness above.
