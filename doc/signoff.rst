DALKEY-SSR sign-off and own checks
==================================

DALKEY-SSR is signed off at two levels, the port with its rate mux ECO and the
top, by the sign-off command and by our own checks, which judge what the
command does not measure. One ``make signoff`` builds both levels from a clean
checkout and runs both. The README gives the status, the targets with their
figures and the open items. The design is described in *DALKEY-SSR design
plan*, the pins and registers in *DALKEY-SSR interface*, and what the chip
receives in *DALKEY-SSR integration*.

Sign-off
--------

The sign-off command ``signoff`` is the project's sign-off, and only
``SIGNOFF PASS`` counts as signed off. It reads one configuration a level:
``signoff/ssr_port_eco.toml`` for the port with the rate mux ECO and
``signoff/dalkey_ssr.toml`` for the top. Each includes the specification's
locked limits (``signoff/ssr_port.limits.toml`` and
``signoff/dalkey_ssr.limits.toml``) and the project's own settings
(``signoff/ssr_port_checks.toml`` and ``signoff/dalkey_ssr_checks.toml``); the
top's also includes its bump feed points (``signoff/dalkey_ssr_bumps.toml``).
``signoff/ssr_port.toml`` is the configuration of the port without the ECO,
which CI's early checks use. The design descriptions that the command reads
are in ``designs/``. The items that are open, with their reasons, are listed
in ``signoff/pending``.

``make signoff`` builds the release from a clean checkout and judges it. It
builds the port to GDS, applies the rate mux ECO (``eco/``: the RTL patch, the
ECO script and its cell table) to a copy of it, lays out the top anew on the
changed port, runs the sign-off command on the ECO's port and then on the top,
and then runs the own checks on those levels and on the patched RTL. The top
is always built on exactly the port views and GDS that the port's run judged,
and the top's ``levels`` check reads the port's verdict. The steps are
(``scripts/signoff.mk``):

.. list-table::
   :header-rows: 1

   * - Step
     - Waits for
     - Runs
   * - ``eco-rtl``
     - nothing
     - the patched RTL (``make eco-rtl``, with GNU patch), which both
       configurations read
   * - ``rtl-checks``
     - ``eco-rtl``
     - the own checks of the RTL (below)
   * - ``port-layout``, ``eco-port``
     - nothing, then the port's layout
     - the routed port and its views, then the ECO on it
   * - ``port-signoff``
     - ``eco-port`` and ``eco-rtl``
     - ``signoff run signoff/ssr_port_eco.toml``
   * - ``top-layout``
     - ``eco-port``
     - the top's views of the port, placement, DEF and routed top
   * - ``top-signoff``
     - ``port-signoff`` and ``top-layout``
     - ``signoff run signoff/dalkey_ssr.toml``
   * - ``layout-checks``
     - ``top-layout``
     - the own checks of the layouts (below)
   * - ``judged-checks``
     - ``top-signoff``
     - the own checks that read the sign-off runs' parasitics and activity

Steps that don't depend on each other run side by side, and each logs to
``build/signoff_steps``. Every step runs even when another fails, and the
target fails at the end if any did; a sign-off run passes only on ``SIGNOFF
PASS``. The layouts keep 8 threads, so that they come out the same from run to
run. ``SIGNOFF_FLAGS`` goes to both sign-off runs: ``--record`` writes their
figures to ``runs/signoff.csv``, which the ``record`` check of a later run
compares, and ``--release`` applies the release bars, under which an open item
fails. A release is signed off by one uninterrupted run with the release bars
from a fresh clone in an empty build folder; it took 39 minutes on 15 cores
in run ``release_1_4``. Both levels' runs must show ``PASS lock``. The command
finds the locked originals of the limits only next to a checkout in the
machine's work folder, and from a clone elsewhere it reports that check as not
applicable (record ``release_1_3_1``).

The figures of the README's target table come from the sign-off runs'
``report.json`` where the sign-off gives one (cells, outline, setup and hold
slack by mode and corner, drop, power, coverage, mutants, bench stubs), and
from the own checks for the rest (clock insertion and skew, SLVT share, scan
chains, flat timing, rate switch and duty). A setup figure by mode,
``setup_slack_MODE_SS_ns``, is the worst of the register, input and output
paths of that mode, so it can lie on an input or output budget rather than
between registers; record ``setup_paths`` names each one.

Own checks
----------

The own checks judge what the sign-off command does not measure, or measure
the design where the sign-off's bench does not reach. A check is seen to fail
on a broken input in ``tests/cases/`` (or beside its bench), mostly by a
target that ends in ``-fails`` and passes only when the check fails on the
finding it names. The table gives each check of ``make signoff``, the step
that runs it, what it judges and its broken input, or says that it has
none.

.. list-table::
   :header-rows: 1

   * - Check and step
     - Judges
     - Broken input
   * - ``make check-memory-clocks`` (rtl-checks)
     - each bin memory's clock gates pass exactly the edges its writes and
       reads need, against an ungated copy
     - ``bin_ram_write_gate_on_read_enable.sed``, the write gate opened by the
       read enable (``check-memory-clocks-fails``)
   * - ``make check-register-gates`` (rtl-checks)
     - each fill count and answer register against an ungated copy, in the
       unit benches and in the top-level bench with shadows
     - ``count_gate_without_bin_clear.sed`` and
       ``answer_gate_without_request.sed`` (``check-register-gates-fails``)
   * - ``make check-power-window`` (rtl-checks)
     - the sign-off's power window covers the workload's full-load phase
       (below)
     - ``power_window_into_bring_up.sed``, a window from 4,800 ns
       (``check-power-window-fails``)
   * - ``make check-power-window-activity`` (judged-checks)
     - each level's activity against its window (below)
     - ``activity_cclk_tenth.sed`` (``check-power-window-activity-fails``)
   * - ``make check-drop-count`` (rtl-checks)
     - every DROP_COUNT answer is a count that the lane held at most 4 cclk
       edges before it was read, and the count wraps (a read at FF80 or above,
       and a later one below 0080)
     - ``drop_flag_one_cycle.sed``, the change flag held one lane cycle
       instead of four, and ``drop_count_saturates.sed``, a count that stops
       at FFFF (``check-drop-count-fails``)
   * - ``make check-capture-gate`` (rtl-checks)
     - no capture edge outside a change, the core reset or ``scan_en``
       (below)
     - ``capture_flag_stuck.sed`` and ``capture_without_reset.sed``
       (``check-capture-gate-fails``)
   * - ``make check-lane-clear`` (rtl-checks)
     - a one-cycle lane clear in test mode lets no earlier stub out late
       (below)
     - ``formatter_clear_kept.sed`` (``check-lane-clear-fails``)
   * - ``make check-test-clock`` (rtl-checks)
     - the top's RTL in test mode runs on tclk behind both clock roots, with
       cclk and hclk stopped low, stopped high or running (below)
     - ``cclk_mux_select_held.sed`` and ``hclk_mux_select_held.sed``, one
       test mux's select input held at 0 (``check-test-clock-fails``)
   * - ``make check-bridge-reset`` (rtl-checks)
     - the first access after ``hresetn`` waits behind the cclk side or ends
       with ERROR, never with OKAY while cclk stands still, and no access
       returns another's data or reports a lost write as done (below)
     - ``bridge_hresetn_to_idle.sed``, release 1.3.1's bridge under
       ``hresetn`` (``check-bridge-reset-fails``)
   * - ``make check-rate-reversal`` (rtl-checks)
     - rate writes that turn a port's rate back during a switch never turn
       both mux enables on, leave no lane-clock phase under half a full-rate
       period, and the mux settles on the last rate written within 1 us
       (below)
     - ``rate_select_not_held.sed``, release 1.4's select, which follows every
       CONTROL write at once (``check-rate-reversal-fails``)
   * - ``make check-rate-select-proof`` (rtl-checks)
     - the two mux enables are never on together, for any order of the
       three clocks' edges and any rate writes, by formal proof with
       SymbiYosys (``tb/proofs/``)
     - ``rate_select_not_held.sed`` and ``rate_select_status_only.sed`` (the
       select held on STATUS's two mux bits alone), which must not prove
   * - ``make check-four-state`` (layout-checks, in ``own-checks``)
     - no control or data output of the top is unknown once the resets have
       acted, on the RTL with four-state values
     - ``ahb_hresp_no_reset.sed`` and ``stream_out_valid_no_reset.sed``, each
       failing on its own output (``check-four-state-fails``, rtl-checks)
   * - ``make check-power-up`` (layout-checks, in ``own-checks``)
     - the power-up reset from an unknown start, from eight random two-state
       starts and, by ``make check-power-up-worst``, from the slowest rate mux
       starts, with at least four lane edges in reset (run
       ``power_up_worst``)
     - ``bridge_takes_access_in_core_reset.sed`` (``check-power-up-fails``)
       and ``power_up_reset_4ns.sed`` (``check-power-up-worst-fails``), both in
       rtl-checks
   * - ``make check-mutant-proofs`` (rtl-checks)
     - the port draw's survivor 27 (bit 1 of the aligner's bad-frame count
       inverted) is equivalent, at the readers only and as the draw builds
       it, by a formal proof with SymbiYosys and Yosys (``tb/proofs/``)
     - the control, bit 0 inverted (``aligner_bad_frames_bit0.sed`` and
       ``aligner_bad_frames_bit0_held.sed``), which must not prove, and for
       which a search from zeros must find a trace that breaks the count's map
   * - ``make check-clock-targets`` and ``check-clock-targets-top``
       (layout-checks, in ``own-checks``)
     - the lane trees after the rate mux (420 ps, 80 ps skew), cclk into the
       ports (600 ps, 100 ps) and hclk (350 ps, 80 ps), one corner a session
       at SS, TT and FF in full and half rate
     - ``clock_detour.tcl`` (``check-clock-targets-fails``, run by itself;
       record ``own_checks``)
   * - ``make check-vt-share`` (layout-checks, in ``own-checks``)
     - SLVT cells at most 25% of the port and of the whole design
     - ``netlist_all_slvt.sed`` (``check-vt-share-fails``, run by itself;
       record ``own_checks``)
   * - ``make check-rate-switch`` (layout-checks, in ``own-checks``)
     - port 5 from full to half rate and back under traffic on the RTL: no
       phase under 445.5 ps at the mux output, no stub lost or repeated
     - ``rate_mux_no_break_before_make.sed`` (``check-rate-switch-fails``, run
       by itself; record ``own_checks``)
   * - ``make rate-switch`` (layout-checks)
     - the same switch on the RTL and on the routed netlists with SDF at SS
       and FF (integration notes, section "Rate switch")
     - the mux without break-before-make on the RTL
       (``rate_mux_no_break_before_make.sed``) and in the routed netlist, and
       a sector stream that sends a word twice (``tests/rate_switch/``), all
       run by the target
   * - ``make check-floorplan`` and ``check-floorplan-top`` (layout-checks)
     - the port's utilization, size, blockages, pins, layers, scan and
       macros against its flow settings, and the top's macro orientations and
       channels
     - ``ssr_port_pin_wrong_edge.mk`` (``check-floorplan-fails``, in CI) and
       ``dalkey_ssr_port_unmirrored.mk`` (``check-floorplan-top-fails``, run by
       itself)
   * - ``make check-port-rows`` (layout-checks)
     - every row of the port (name, site, origin, orientation, count, step)
       against the frame of release 1.1's routed port, beside the sign-off's
       ``[frozen]`` table, which keeps pins, pin order and outline
     - ``frame_row_short.sed``, one row a site shorter
       (``check-port-rows-fails``)
   * - ``make check-bumps`` (layout-checks)
     - each bump feed point that the grid settings give lies on an M9 strap
       of its rail in the routed top, and ``signoff/dalkey_ssr_bumps.toml``
       equals what the settings give (integration notes, section "Power grid
       and bumps")
     - pads a quarter pitch off the bump grid (``check-bumps-fails``, run by
       itself)
   * - ``make check-gds-merge`` (layout-checks)
     - the top's merged GDS holds the port's cells as in the port's own GDS
       and the kit's cells as in the kit's, and no cell holds a shape twice
     - ``gds_merge_doubled.py``, the port's GDS read over the top's as the
       flow's own GDS step merges (``check-gds-merge-fails``)
   * - ``make check-scan-shift-port`` and ``check-scan-shift-top``
       (layout-checks)
     - every flop of the 18 chains of the routed netlists shifts in and out
       (integration notes, section "Scan")
     - ``scan_chain_cut.sed`` (``check-scan-shift-fails``, run by itself;
       record ``scan_shift``)
   * - ``make hold-buffers`` (layout-checks)
     - the hold buffers of both routed databases by path class (run
       ``hold_buffers``)
     - none: it counts and judges nothing
   * - ``make flat-timing`` (judged-checks)
     - the top with the ports' netlists and parasitics inside it, every mode
       at SS, TT and FF (run ``flat_timing``)
     - seven broken inputs (``flat-timing-fails``, run by itself; record
       ``flat_timing``)
   * - ``make clock-duty`` (judged-checks)
     - the word clocks' phases at every rate mux output and lane flop, flat
       at SS, TT and FF (run ``rate_switch_phase``). It fails on a missing
       input, point or figure, and reports the phases without judging them
       against the bound of 445.5 ps, which ``signoff/pending`` lists as open
       (row ``rate_switch_phase``)
     - ``rate_mux_test_cell_renamed.sed`` (``clock-duty-fails``)
   * - ``make gate-timing`` (judged-checks)
     - the top's clock tree nets under the tree builder's 70 ps slew limit,
       and the clock gates' enable timing
     - ``count_gate_late_enable.tcl``, a chain of buffers before one count
       gate's enable (``gate-timing-fails``)
   * - ``make power-breakdown`` (judged-checks)
     - the power of both sign-off runs by group, SRAM, module and clock load,
       adding up to each run's figure, with each SRAM at 1.2 mW at least
     - ``activity_no_sram_clocks.sed``, ``instances_cut_off.sed`` and
       ``instances_sram_starved.sed`` (``power-breakdown-fails``)

The gate checks are described with the gates in the plan, sections "Power
recovery (release 1.2)" and "Power and drop on the sustained workload (release
1.3)", the power-up reset in the integration notes, section "Resets", and the
hand-off's model comparison in their sections "Hand-off views" and "Reading
the top's models". ``make handoff`` runs that comparison, and ``make
handoff-compare-fails`` and ``make handoff-sdc-fails`` must fail on a model
written without the derate and on a changed test-input budget. Each
hand-off SDC is read back without the sign-off's variables and compared with
the constraints that sign-off read, clock latencies included; ``make
handoff-latency-fails`` must fail on the port's shift file at FF written as
before release 1.4, which reads those variables and, without them, gives tclk
the slow corner's lead.

Power window
~~~~~~~~~~~~

The sign-off's power and drop checks can count activity over a window of the
workload run alone, given in a level's configuration as ``from_ns`` and
``to_ns`` of its ``[power]`` table. The window is meant to cover the
workload's full-load phase, after bring-up and register configuration (which
run with the word clocks stopped) and after the lanes are set to three stubs a
lane and crossing, and to end before the lanes stop. Two own checks show that
it does.

``make check-power-window`` runs the workload on the RTL with a monitor beside
the bench as a second top, which reads the bench's and the design's signals by
their hierarchical names. It counts in 50 ns bins from the window's start,
takes the window from the top's configuration (``POWER_WINDOW_CONFIG``) and
writes the table of counts by bin and port, with the verdict, to
``build/checks/power_window/power_window.txt``. It passes when every rule
below holds.

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule in every bin
   * - ``cclk``, ``lclk_full`` and ``lclk_half`` at each port's pins, ``hclk``
     - rising edges within one of the bin's length over the period (0.891,
       0.891, 1.782 and 4.0 ns)
   * - Each port's ``stub_valid``
     - at least 90% of the port's own mean over the window, and the mean at
       least 90% of the window's cclk cycles
   * - Each lane's aligned stubs (``stub_valid`` of ``u_aligner``)
     - at least one stub
   * - Each sector stream
     - at least one packet closed, and at least 90% of the stream's mean number
       of stubs

A partial bin at the window's end is judged pro rata, and only on its clocks if
it is shorter than a crossing (28 cclk cycles), because a lane can be between
frames for that long.

``make check-power-window-activity`` runs after the sign-off runs and reads
the activity run of each level (``POWER_WINDOW_PORT_RUN`` and
``POWER_WINDOW_TOP_RUN``, by default ``PORT_SIGNOFF`` and ``TOP_SIGNOFF``,
each judged against the configuration of its name in ``signoff/`` or the one
that ``POWER_WINDOW_PORT_CONFIG`` and ``POWER_WINDOW_TOP_CONFIG`` name). The
rising edges that each clock's transitions per second in ``activity.tcl``
give over the window must lie within one of the window over the clock's
period, tclk must stand still, and each port's ``stub_valid`` must be high for
at least 90% of the window. The ``SIGNOFF clock`` lines of the run's log give
the periods, but they count the edges of the whole run even in a windowed run,
so their counts are listed and not judged. A run made without a window fails
on the word clocks, which stand still until the lanes start.

``make check-power-window-fails`` must fail on a window that starts in
bring-up, and ``make check-power-window-activity-fails`` on the port's
activity with cclk's transitions cut to a tenth (``tests/cases/``). Why the
window was chosen, and what releases 1.0 to 1.2 counted instead, is in the
plan, section "The window", and in record ``power_window_release_1_2``.

Lane clear
~~~~~~~~~~

``make check-lane-clear`` runs the port RTL (``RTL_FOLDER``) at its pins in
test mode, with tclk on the lane tree and on ``cclk``. Once a trial, at each of
the 28 word positions of a frame, it gives ``rst_lane_n`` a 12 ns pulse over a
single tclk edge, which clears every lane for one lane cycle, and fails on any
stub of a frame sent before a pulse that leaves the port more than 6 cclk edges
after the first edge that sampled it low (interface, section "Resets"). It also
fails unless a one-cycle clear met a stub in every lane's formatter first
stage. ``make check-lane-clear-fails`` applies
``tests/cases/formatter_clear_kept.sed`` to the formatter of every lane, so
that its clear no longer empties ``valid_product``, and must fail on a late
stub. That change in lane 6 alone is survivor 16 of the port's mutant draw,
which the locked bench does not catch. It is reachable only in test mode. Both
take about a second.

Capture gates
~~~~~~~~~~~~~

``make check-capture-gate`` runs two cases of the drop-count testbench on the
port RTL. Every case of that testbench also watches each lane's capture gate,
and fails on a capture edge outside the core reset and ``scan_en`` that comes
more than 3 cclk edges after the fourth lane edge following the lane's last
change (plan, section "Power and drop on the sustained workload (release
1.3)"). Case ``quiet`` needs 1,000-cycle stretches without a capture edge at
both rates, and no edge in the lanes left without load while the others drop.
Case ``late_cclk`` stops cclk, clears every count with a lane reset, lets the
change flags end and then runs a core reset with cclk, after which every
DROP_COUNT must read the lane's count of 0. ``make check-capture-gate-fails``
must fail on ``tests/cases/capture_flag_stuck.sed`` (the synchronized flag
forced high in every lane, survivor 14 of the sign-off's main draw) and on
``tests/cases/capture_without_reset.sed`` (the enable without its core reset
term, survivor 91 of the control draw). Each takes about 2 s.

Test clock
~~~~~~~~~~

In test mode both clock roots of the top come from tclk through a test mux
(``u_cclk_mux`` and ``u_hclk_mux``), and with ``scan_en`` low the block must
work as in service, whatever cclk and hclk do (interface, section "Clocks").
``make check-test-clock`` runs the top's RTL (``RTL_FOLDER``) so, with tclk at
10 ns and the word clocks running, in three cases of one run each: cclk and
hclk stopped low, stopped high, and running at their own periods. Each case
must see, on tclk's edges, the AHB slave answer an address outside both
ranges and a byte access with ERROR at once, a bc0 start empty packets on
both sectors 293 to 299 tclk cycles later and then every 28 cycles, register
writes to port 0 read back through the bridge, STATUS aligned, stubs of port
0's lanes 0 and 2 leave on sectors 0 and 1 in bend order, and LATE_COUNT
count the stubs of a lane sent 20 crossings late. Each failure names the
side that failed (``hclk logic`` or ``cclk logic``).

``make check-test-clock-fails`` switches one mux at a time to a copy whose
inverter input (pin A of ``u_invert``) is held at 0, so that its root becomes
the functional clock ORed with tclk. On ``u_cclk_mux`` this is survivor 23 of
the top's draw (``tests/cases/cclk_mux_select_held.sed``), and
``tests/cases/hclk_mux_select_held.sed`` makes the same change on
``u_hclk_mux``. The stopped-high and running cases must each fail on the
changed side first and never on the other: the cclk change with no packet
after bc0 (stopped high) or a packet out of place (running), the hclk change
with an ERROR answer missing or cut short. With the clocks stopped low the
changed root is tclk exactly, so that case passes on both changes. Each
target takes about 2 s.

Register bridge across hresetn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-bridge-reset`` runs the top's RTL in service mode with hclk at 4
ns and cclk at 0.891 ns. In each round an access is started, ``hresetn`` is
low for two hclk edges while it is in flight, and a new access starts in the
first cycle after the release. With cclk running the new access must end
with OKAY (12 rounds, four of them with ``hresetn`` low for one edge). With
cclk stopped before the cclk side can have seen the old request (8 rounds),
after its acknowledge has risen (4) or anywhere in the old access (6), it must
end with ERROR. In 10 rounds cclk comes back within the new access, which may
then end either way. The registers touched are read back after every round
with cclk running. Every write carries a value that no other write gives, so
a read that returns another access's data names that access, and a write
reported done must be read back. The interface lets a write that ended ERROR
at the time-out, or that ``hresetn`` cut off, take effect later (13 of 26 in
the run did), and lets accesses end ERROR at once for a few cycles after cclk
restarts while the old handshake ends (up to 9 hclk cycles in the run). The
run takes about 2 s. ``make check-bridge-reset-fails`` puts back release
1.3.1's ``hresetn`` branch, which sends the hclk side straight to idle with
its request low, and must fail on an access that ends OKAY with cclk stopped
after the old acknowledge has risen. Only the rounds with cclk stopped after
the acknowledge catch that fault: with cclk running the cclk side ends the
handshake within one hclk period, and with cclk stopped before the request
is seen, dropping the request does no harm.

Rate writes during a switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-rate-reversal`` runs the port's RTL alone with the lane soft
reset set. Of its 2,740 rounds, 920 first let the mux settle, then write
CONTROL three times (32'h2, 32'h3, 32'h2, or the reverse from half rate) or
four times, with 0 to 8 idle cycles between writes, where 0 is the next
access the bus takes. The other 1,820 write CONTROL 32'h2 and 32'h3 and
assert ``rst_core_n`` for 16 to 20 ns, falling 1 to 13 cclk cycles after the
second write's ``reg_sel``. The word clocks run 104 to 193 ppm off cclk and
drift against each other in four phases of offsets (one with both fast), so the writes and the
reset meet the switch at every phase of both clocks. The run fails on both
enables on at once, on a high or low phase at the lane clock under 445.5 ps
(445.0 ps while a word clock runs fast, whose own phase is then shorter), on
STATUS not showing exactly the last rate within 1 us, on CONTROL not reading
back what was written, and after a core reset on the mux not being on
``lclk_full`` alone or CONTROL not reading 0 within 1 us of the release. It
takes about 2 s. ``make check-rate-reversal-fails`` must find both enables on
with release 1.4's select, with release 1.5's core reset, which cleared the
select at once (317 overlaps), and with the reset's bound on the select hold
cut to 4 cycles (33 overlaps).

``make check-rate-select-proof`` proves the same break-before-make on the
RTL of the mux and the port registers with every register starting at 0,
the core reset for the first two cclk edges and free clocks, so that every
ratio and phase of the three clocks is covered (``abc pdr``, about 2 s). It
proves once with the synchronizers as written and once with a model in which
each synchronizer may take a change one edge late, which stands for a first
stage that resolves late or a longer wire, within the one-period bound that
the constraints put on every crossing. Covers reach both settled states and
the way back. Release 1.4's select must fail, and so must the select held on
STATUS's two mux bits alone, which proves with ideal synchronizers but not
with skewed ones.

A core reset at any time needs time, because the reset forces the select
to full in its 15th cclk cycle whether or not the mux has settled. The check
proves it in two parts, both with skewed synchronizers. The first times the
clocks in steps of 111 ps (cclk and ``lclk_full`` 8 steps a period,
``lclk_half`` 16, each from a free phase, 37.5 to 62.5% high and stretched by
one step at most once in 8 half periods, far more than 200 ppm) and searches
every way from a select rising on a mux settled on full to the 15th cclk
edge after it. There the mux must have settled on half and the port
registers must see it. This holds from the 14th edge and fails at the 13th,
also with steps of 56 ps. The second assumes that result, with the clocks
otherwise free and the core reset rising and falling at any cclk edge, and
proves break-before-make, that the select rises only on a mux settled on
full, and that the reset's forced change comes at the 15th edge after the
rise or later (``abc pdr``). A timed cover reaches a reset during a switch to
half and both ways back to full. Release 1.5's core reset and the bound cut
to 4 cycles must fail both the second part and a timed search, which finds
both enables on 36 and 44 steps after the rise. With untimed clocks alone the
reset at any time still fails, because a switch may then last any number of
cclk cycles, and that run is kept for the record. The whole check takes
about 6.5 minutes (run ``release_1_6``).

Mutant survivors
----------------

Release 1.3's port draw catches 28 of 30, with two more proved equivalent by
the sign-off. Survivor 16 (the formatter's clear kept off ``valid_product``)
shows only for a lane reset of one lane cycle, which test mode can give, and
``make check-lane-clear`` catches it at the port's pins. Survivor 27 (bit 1 of
the aligner's bad-frame count inverted) is proved equivalent as the draw
builds it by ``make check-mutant-proofs``. The top's draw catches 28 of 30 and
its control draw 19 of 20. Survivor 14 (a synchronized drop-change flag stuck
at 1) changes only power, and control survivor 91 (the capture enable without
its core reset term) changes only a count read after a lane reset with cclk
stopped. ``make check-capture-gate`` catches both. Survivor 23 holds a test
mode input of the cclk test mux at 0, which no run of the locked bench can
see because none sets ``test_mode``. ``make check-test-clock`` catches it in
test mode with cclk stopped high and with cclk running (release 1.3.1).

Release 1.0's port draw passes at 26 of 30 and release 1.1's at 27 of 30.
Their survivors are the changes above under other numbers, and release 1.0's
12 and 14 move a capture edge to the falling edge and show at no pin in a
simulation without delays (runs ``verification_closure`` and
``eco_port_mutants``).

Continuous integration
----------------------

``make ci`` is the test command, which CI runs on every landing from a clean
checkout (``scripts/ci.sh``). It runs the design, testbench, mutant and
coverage checks of the sign-off command on the top, the lock and design checks
of the port's two configurations, the power window, drop-count, capture-gate,
lane-clear, test-clock, bridge-reset and rate-reversal checks with their
broken inputs, the port's flow through
placement with its constraint, placement, supply and floorplan checks and
their broken inputs, the equivalence proof of that netlist against the RTL,
and the early sign-off checks (constraints and taps) of both levels. Its last
line counts the steps that passed and failed (26 steps).

Levels made elsewhere
---------------------

The own checks of ``make signoff`` also run on levels made elsewhere, such as
a level changed after routing, without rebuilding them: ``PORT_WORK``,
``TOP_WORK``, ``PORT_SIGNOFF``, ``TOP_SIGNOFF`` and ``RTL_FOLDER`` name the
layouts, sign-off runs and RTL (every file of the design description, and any
module added), and ``CHECKS``, ``SCAN_SHIFT``, ``FLAT``, ``PORT_CHECKS`` and
``TOP_CHECKS`` the output folders. A level without stage databases of its own
names the ones it kept in ``PORT_FLOORPLAN_DB`` and ``PORT_PLACED_DB``, and
its placed database goes to make with ``-o``. ``CLOCK_DUTY_POINTS`` names the
cell outputs between a port's word clock pin and its mux output that ``make
clock-duty`` reports; a point may invert the clock. ``make signoff`` sets
these for the ECO's port and the patched RTL.

Other targets
-------------

``make handoff`` writes the views for the chip from the release's levels
(database, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both
levels, with a manifest) into ``build/handoff``; the integration notes say how
each was made. ``make port-final`` and ``make top-final`` build the routed
layouts with their GDS, ``make port-views`` the port's LEF and Liberty, and
``make port-final-timing`` and ``make top-final-timing`` the flow's routed
timing. ``make top-bumps`` writes the bump feed points of the sign-off
configuration from the grid settings. ``make rate-switch`` and ``make
clock-duty`` measure the word clocks (the duty cycle at every rate mux and
lane flop, flat at SS, TT and FF). ``make eco-port`` builds the ECO's port in
``build/eco``, and ``make eco-cell-search`` runs the search that chose the
ECO's cells. ``make memory-timing`` and ``make gate-timing`` report timing
around the clock gates of a routed top, and ``make memory-tap-load`` what the
memories' feeds do to the column's clock. ``make power-breakdown`` shows
where the power of both sign-off runs goes, by group, SRAM, module and clock
load. ``make signoff-frame`` and ``make signoff-port-frame`` cut the frames of
release 1.1's top and port for the ``[frozen]`` tables. ``build/`` holds every
result and is not committed; it may be a link to a cache folder.

Releases and their RTL
----------------------

The RTL was frozen at commit 48d610c. Release 1.1 changes it only by the
patch in ``eco/``, which make applies to a copy. Release 1.2 changes the top's
RTL for power, with its reason from the sign-off's power report (record
``power_release_1_1``): the clock gates of the bin memories, the fill counts
and the answers (commits 525c503, 856a9ad, 91d1dc4 and dc47a31). Release
1.3 changes the port's RTL for power on the sustained load, with its reason
from the window's power breakdown (record ``power_window_release_1_2``): the
drop counts' gate and change flag, the gated drop-count copies (commit
e4f096c) and the aligner's frame gates (commit 7d20fe9). make therefore builds
release 1.3's port, on which the same ECO works. The outline that the 58%
starting utilization of the port gives is a die of 566.838 x 141.480 um
(80,196 um2, 4.01:1), with ports of 53.244 x 132.840 um in a row around a 70 um
column. From here on an RTL change needs a reason from a report, a review or a
failing test. Release 1.3.1 (commit bd17ef2) changes no RTL and nothing that
is laid out, and adds ``make check-test-clock`` to the RTL checks, so its
layouts are release 1.3's (record ``release_1_3_1``).

Release 1.4 changes the RTL of both levels for two faults that the bench's
runs ``rate_switch`` and ``ahb_errors`` show on release 1.3.1 (record
``release_1_4``). A port clears its aligners in the lane cycle after its
synchronized rate select changes, so that no stub of a frame cut by a rate
switch leaves with words taken on both clocks (commit 3b92a26). Under
``hresetn`` the register bridge's hclk side keeps a raised request until the
cclk side has answered it or the request has timed out, and holds the next
access behind it, so that a late acknowledge or stale data can complete no
later access (commit d00d045). The port's ECO also puts the last two hold
buffers of each lane input chain on LVT of the same footprint
(``eco/lane_inputs.tcl``, commit c4ccb59), because flat timing at SS missed
the lane inputs of ports 3 to 7 by up to 2.5 ps on the port built anew. The
hand-off SDC files carry the sign-off's variables of their corner (commit
8b2f6f7), and ``make check-bridge-reset`` joins the RTL checks. make
therefore builds release 1.4's port and top, from the RTL, on the same
floorplans. The bench's twelve runs take about 35 s together.

Release 1.5 changes the port's RTL for one fault that a test of the port at
its own pins showed on release 1.4: a rate write that turned the rate back
while the mux still switched could turn both word clocks on at the mux
(commit 8f78060). The mux's select is now a register of its own, which follows
the CONTROL rate bit only while the mux has settled on its present select
(*DALKEY-SSR design plan*, section "Clocking and clock trees"), and ``make
check-rate-reversal`` and ``make check-rate-select-proof`` join the RTL checks.
make builds release 1.5's port and top from the RTL on the same floorplans,
with both ECO scripts of the earlier releases.

Release 1.6 mends a second way to the same fault: a core reset during a
switch to half rate cleared the select at once. The core reset now returns
the select to full once the mux has settled, and at the latest in its 15th
cclk cycle, or at once in test mode (commits f4d6062 and f347a96). The rate
reversal bench adds core reset rounds, the select proof proves the core
reset at any time under timed clocks, and the power-up search and its
worst-start bench model the new select. The port's layout changed the rate
mux's rise-fall balance, so the rate mux ECO takes a new cell table
(``eco/rate_mux/nand_retuned.tcl``, one size larger combiner), which brings
the full-rate clock 2.4 ps earlier at SS, and the lane-input ECO moves a
third hold buffer of each chain to LVT to keep flat setup at SS. make builds
release 1.6's port and top from the RTL on the same floorplans.

Releases 1.0 to 1.2 stay signed off on commits 08c9d53, 2c01fd0 and b0e39f1
(runs ``release_1_0``, ``release_1_1`` and ``release_1_2``) and build from
those commits, each into an empty build folder, with ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff``. Their sign-off configurations
count power over the whole workload run, so their power and drop figures are
those of the whole run, with the word clocks stopped for most of it (record
``power_window_release_1_2``). Main builds none of their layouts, because both
levels' RTL has changed since. ``make signoff-1.0``, ``make eco-top`` and
``make eco-attempt-NAME`` are gone for that reason; the port's ECO and its
cell search remain.

What the checks leave out
-------------------------

* The sign-off command's DRC reads a fifth of each die in 10 um windows (36 of
  the port's 84, 171 of the top's 855). Runs with seven more seeds on the port
  and three on the top of release 1.0 found no violation either, and together
  reached at least 64 of the port's windows and 302 of the top's (run
  ``release_1_0``). No further seeds were run on the layouts of releases 1.3
  to 1.6, and the rest of the die is not checked.
* The sign-off command hashes its inputs when a run ends, not when it reads
  them (``signoff/pending``, row ``signoff_input_hashes``, a 'tool:' row, seen
  again on version 1.6d for releases 1.3 to 1.6). The flat timing and the hand-off
  check the layout themselves.
* The rate reversal bench and proof run on the RTL only. The proof starts
  every register at 0, and the power-up from other states is left to ``make
  check-power-up``. Its timed part resolves 111 ps, models a metastable
  synchronizer only as one late edge, and assumes that both word clocks run
  and ``test_mode`` is 0; a stopped half-rate clock is not covered. The
  bench's phase bound is 445.0 ps while a word clock runs fast, and the
  select held on STATUS's two mux bits alone passes the bench, which has no
  synchronizer that resolves late. Only the proof's skewed model tells it
  apart. The bench's synchronizers resolve ideally, so it cannot tell the
  reset's bound of 15 cycles from one of 5 to 14.
* The clock gates are shown to pass exactly the edges their registers and
  memories need by ``make check-memory-clocks``, ``make
  check-register-gates`` and ``make check-capture-gate``, and not by the
  sign-off's bench.
* Power and drop are counted on the window of the workload's full-load phase.
  The window comes from the bench's default seed. The SRAM's Liberty has only
  a typical view and puts no energy on its address, data and mask pins
  (7.2 mW over the eight SRAMs on the window by its own tables, which the
  sign-off does not count), so every SRAM figure is an estimate. On the
  window each SRAM draws 2.74 mW of Liberty power, above the specification's
  1.2 mW, so the sign-off counts it as Liberty gives it.
* The ECO's attempts and the cell search were timed with the flow's own
  extraction, and release 1.6's search also with the sign-off's; only the
  released table went through the sign-off runs. The search predicts the
  phases within about 0.15 ps of ``make clock-duty``, which is as much as
  the margin of release 1.6's table to release 1.4's figures.
* The port's Liberty views carry no derate, so the top's own timing through
  them is about 5% light at the port pins, which only flat timing covers.
  For ASAP7 the three corners' parasitics are one extraction.
* The four-state run deposits the reset synchronizers' states at time 0 on the
  RTL. The sign-off bench starts from zeros, so the power-up from unknown and
  random starts is only in ``make check-power-up`` and the gate-level runs.
  The bench's own checks do not notice a lane domain that missed its pin
  reset; only the checks of run ``power_up_worst`` do.
* The lane clear and capture gate checks run on the RTL only, with one seed.
* The rate-switch simulation with SDF finds 440.3 ps at SS for the steady
  full-rate clock of release 1.5 (440.9 ps in release 1.6), where the timer finds 444.5 ps (444.8 ps), because the SDF gives each
  arc one delay, taken at the worst input slew of the NAND gates of the rate
  mux, which their enable pins set. Record ``release_1_1`` shows the same for
  release 1.1's 439.6 ps.

Repository layout
-----------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - the RTL, one module per file
   * - ``model/``, ``tb/``
     - the reference model and the top-level testbench; ``tb/models/`` holds
       simulation models of the SRAM and of the few library cells that the RTL
       instantiates
   * - ``constraints/``
     - the SDC of both levels in full, half and shift
   * - ``flow/``
     - the flow's settings and scripts (floorplan, pins, grid, scan, clock tree,
       repair)
   * - ``signoff/``
     - the sign-off configurations, the specification's locked limits and the
       list of open items
   * - ``designs/``
     - the design descriptions that the sign-off command reads
   * - ``eco/``
     - the rate mux ECO of release 1.1: the RTL patch, the ECO script, the
       cell tables of the attempts (built by make from commit 2c01fd0) and the
       search that chose the cells
   * - ``scripts/``, ``tests/``
     - own checks, their benches and their broken inputs (``tests/cases/``)
   * - ``runs/``
     - the table of runs and a record of each run that decided something
   * - ``tools/``
     - everything that names the team's tools
