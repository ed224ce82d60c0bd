DALKEY-SSR design review
========================

The plan was reviewed against the specification by readers who had no part in
writing it. They worked concrete cases through it
(area and pins against the floorplan, budgets across boundaries and corners,
the clock and power plans and the design's own hazards) and reported only
faults that they could show with a failing case. Every finding was checked
against the plan, and the plan was fixed. Findings 1 to 16 come from the review
of the first plan and 17 to 20 from a second review of the revised plan.
Findings 21 to 25 come from a review of the plan's section "Rate mux ECO
(release 1.1)" by a reader with no part in the ECO, who worked a rate switch
in each direction, test mode and shift, the power-up from the slowest mux
starts, hold on the enable flops at FF and the pin names of the constraints
and scripts through the section, the RTL patch and the ECO script, and timed
the first cell choice flat. Findings 26 to 29 come from a review of the
plan's section "Power recovery (release 1.2)" by a reader with no part in it,
who worked a write in the first cycle after each reset, back-to-back writes to
one bin, a read and a write of one word in the same cycle, the four-state run,
scan shift and capture around the SRAMs, the gates' enable timing at SS, hold
at the SRAM pins at FF with the tree built through the gates, and the IR grid
through the section, the RTL and the first routed layout with the gates.
Findings 30 to 33 come from a second reader with no part in the change, who
worked the fill count and answer gates (every cause of a change in the gate's
cycle, stores with clears, flushes and resets, accesses answered in their
first cycle, back to back, timed out and reset), their enable timing and hold
cost, and the revised memory taps through the section and a routed layout.
Findings 34 to 45 come from a review of the plan's section "Power and drop on
the sustained workload (release 1.3)" by a reader with no part in the change,
who worked a window that starts in a pause, a drop next to a read, a count at
its wrap, each reset alone in mid-traffic with a read right after it, a rate
switch while a count changes, a stopped word clock, scan and the four-state
power-up, the new gates' enable timing and the port's trees through the
section, the RTL and the first routed port of the release, and wrote ``make
check-drop-count``.

The covering runs are the bench runs named below and steps of the flow and of
sign-off. The status column is updated as those runs land.

.. list-table::
   :header-rows: 1
   :widths: 3 7 30 30 18 8

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - high
     - ``bc0`` is asynchronous, so its synchronizer may take it a cycle early
       or late from one orbit to the next. The first plan re-aligned on any
       pulse off the running count and so flushed every open bin (up to 1,152
       stubs) on ordinary jitter.
     - A pulse within one cycle of the expected position is on count. Only two
       successive pulses that agree on a position two or more cycles away
       re-align, which flushes, suppresses the flushed crossings' packets and
       counts.
     - bench run ``bc0_align``
     - passes, commit 48d610c (the one-cycle moves are made by ORBIT_OFFSET within one orbit)
   * - 2
     - high
     - With an eight-crossing boxcar in every frame, the stubs of one crossing
       arrive over up to 15 crossings, and the window of ages 0 to 8 drops good
       stubs at ordinary loads.
     - A lane frame carries one crossing (28 words at full rate, 14 at half).
       The eight crossings of allowed lateness are then the spread of module
       and fibre latency plus queueing.
     - bench run ``age_window``
     - passes, commit 48d610c
   * - 3
     - high
     - The formatter used the strip number alone, so the same strip on two
       chips of one module got the same phi and sector.
     - The module position is chip x 254 + strip, and the one multiply takes
       that position.
     - bench run ``constants``
     - passes, commit 48d610c
   * - 4
     - medium
     - With aligned eight-crossing boxcars the merge sat idle half the time and
       the FIFO depth set the throughput, although the specification lets the
       depth change only the burst tolerance.
     - Frames of one crossing. The sustained rate is the merge's (28 stubs a
       crossing at full rate, 14 at half), and ``LANE_FIFO_DEPTH`` sets the
       burst tolerance (see 20).
     - bench runs ``workload`` and ``lane_burst``
     - passes, commit 48d610c
   * - 5
     - medium
     - The fields given to the 4-byte header added up to more than 32 bits,
       and its stub count did not match what a frame can hold.
     - Sync byte, 12-bit crossing number, 4-bit stub count, module type and
       7 check bits. At most 8 stubs at full rate and 3 at half.
     - bench run ``lane_frames``
     - passes, commit 48d610c
   * - 6
     - high
     - ``hresetn`` passed a synchronizer, so the slave stayed in reset for two
       cycles after the fabric released it and lost the first transfer while
       answering OKAY.
     - ``hresetn`` is released synchronously by the fabric, so it is timed as
       an hclk input and used without a synchronizer.
     - bench run ``resets``
     - passes, commit 48d610c
   * - 7
     - medium
     - Module constants crossed into lclk as static values, but a core reset
       or an ordinary rewrite changed them while stubs were in the formatter,
       and stubs built from old or mixed constants could reach the top later.
     - A disabled lane empties its pipeline and FIFO and reports idle. A
       constant write is ignored unless the lane is disabled and idle, and a
       core reset returns every lane enable to 0.
     - bench runs ``resets`` and ``constants``
     - passes, commit 48d610c
   * - 8
     - medium
     - The mode table stopped the unused word clock. That left the enable
       flip-flops of the rate mux unclocked in the constraints, and a clock
       that really stops hangs the glitch-free mux.
     - Every clock is defined in every mode and case analysis selects. Both
       word clocks run whenever the block is powered (an integration
       requirement). The mux selection can be read, and software gives up
       after 1 us.
     - early sign-off check in all modes at both levels, bench run
       ``rate_switch``, and the rate-switch simulation with its pulse-width
       check at a resolution that represents 445.5 ps
     - bench run ``rate_switch`` passes, commit 48d610c; early sign-off passes at both levels in CI; the rate-switch simulation passes on RTL and netlists (run ``own_checks``)
   * - 9
     - medium
     - An AHB access that met a core reset waited for an acknowledge that
       never came, and stalled the fabric.
     - ERROR while the cclk domain is seen in reset and after a 64-cycle
       time-out. A new request starts only when the acknowledge is low again.
     - bench runs ``resets`` and ``ahb_errors``
     - passes, commit 48d610c
   * - 10
     - high
     - The row of ports did not fit the planned 480 um die
       (8 x 43.5 + 8 x 10 + 64 = 492 um), and 24,000 cells with 4,500 scan
       flops need about 0.14 um2 a cell, not 0.12.
     - The port is sized from the cell estimate at 58% (about 47 x 120 um)
       and the die from the row (about 518 x 130 um). The outline is fixed at
       RTL freeze from the measured area.
     - first placement of the port and the top, floorplan check in CI
     - port and top placed and routed; the floorplan checks of both levels pass (utilization 57.97%, channels 7.96 to 8.02 um)
   * - 11
     - medium
     - With VDD and VSS sharing one 50 um bump grid, the top's drop scaled
       from the kit's figures is about 3.8%, more than the whole 3%.
     - Each rail has its own 50 um bump grid. The drop is shared as 2.5% at
       the top and 0.5% in a port, and the grid is fixed only after a power
       estimate from the workload run.
     - IR check of each level in sign-off
     - closed: the share moved to 2.75% at the top and 0.25% in a port, and the top's grid was designed again for the SRAMs' Liberty power; port 0.17%, top 1.56% (runs ``top_grid`` and ``closure_signoff``)
   * - 12
     - medium
     - A stub accepted at age 8 in the last cycle of crossing X+8 could still
       be in the writer pipeline when the scheduler read and cleared its bin
       at the start of X+9.
     - Age is judged at the fill-count stage, and the reads of closed bins
       start only after the writer pipeline has drained.
     - bench run ``age_window``
     - passes, commit 48d610c; a stub at the edge is only held to being counted once
   * - 13
     - lesser
     - Eight entries of asynchronous FIFO only just cover the pointer round
       trip at one stub a cycle.
     - Kept at 8, because the round trip is at most 8 cycles with full and
       empty decoded from the synchronizer outputs. A saturated merge must
       still deliver one stub a cycle with lclk slightly fast.
     - bench run ``merge_saturate`` (lclk 200 ppm fast)
     - passes, commit 48d610c (shown as no drop at 28 stubs a crossing over 60 crossings)
   * - 14
     - lesser
     - The throughput workload could load one sector only, leaving the other
       stream short of 48 stubs a crossing.
     - The workload loads both sectors of every port with at least six stubs
       a bin.
     - bench run ``workload`` (``FIGURE sector_stubs_per_crossing``)
     - passes, commit 48d610c: 48 stubs a crossing on each stream
   * - 15
     - lesser
     - The specification's pulse bound equals a 50% phase of the full-rate
       clock exactly, so the duty cycle and the time resolution decide the
       check.
     - Word clocks of exactly 50% duty and a time resolution that represents
       445.5 ps.
     - rate-switch simulation
     - the RTL passes with 445.5 ps. With routed delays the clock path shortens the steady clock's low phase to 429.2 ps at SS, switch or not, so the netlist runs judge the switch against the steady clock, and pass; listed in ``signoff/pending`` (runs ``rate_switch`` and ``closure_signoff``)
   * - 16
     - lesser
     - Channel repeaters and edge-strip buffers had no supply straps in the
       plan.
     - The top has rails and M5 straps wherever it places cells.
     - power grid check at the top in sign-off
     - the top's grid check passes (run ``top_signoff``)
   * - 17
     - high
     - Scan capture between clock trees was not timed in any mode. With
       ``test_mode`` at 1 every tree runs from tclk, so paths between the lclk
       and cclk registers of a port become synchronous, but ``full`` and
       ``half`` treat them as asynchronous and ``shift`` held ``scan_en`` at 1.
     - The ``shift`` constraints leave ``scan_en`` free, so the functional
       paths between trees are checked for setup and hold on tclk.
     - sign-off timing in ``shift``, early sign-off check in CI
     - passes (run ``release_1_5``). The port's shift mode checks hold between its trees at their common edge, and flat timing in shift has +8.0 ps of hold at FF (+8.8 ps in release 1.4, +1.2 ps in release 1.3)
   * - 18
     - high
     - After an AHB time-out, the late acknowledge of the old request could
       complete the next access.
     - The bridge keeps the old request up until its acknowledge returns and
       falls, and answers ERROR meanwhile. It drops the request at once if the
       core goes into reset.
     - bench run ``ahb_errors``
     - passes, commit 48d610c
   * - 19
     - high
     - Re-aligning the crossing counter during a packet could cut the packet
       short or send it empty without notice.
     - A started packet is completed with its stored stubs through word 24
       and ``last``. Incoming stubs are dropped and counted as late until its
       last bin has been read. Then every bin is emptied and the packets of
       crossings C-9 to C are suppressed.
     - bench run ``bc0_align``
     - passes, commit 48d610c
   * - 20
     - medium
     - Lane FIFOs of depth 4 lose stubs in an aligned burst of six stubs a
       lane, because the lane served last needs 5 entries.
     - Tolerance derived from the worst lane's peak rather than the average:
       depth 5 is the smallest for six-stub bursts. The design uses depth 8
       (the sizing parameter), which takes a full frame of 8 stubs a lane.
     - bench run ``lane_burst``
     - passes, commit 48d610c; the design uses depth 8

   * - 21
     - high
     - The ECO still misses the specification's pulse bound at the mux
       output: with the first cell choice the shortest phase was 444.2 ps at
       SS and 445.2 ps at TT and FF, because the top's own wire and the
       corners move the rise-fall difference in different directions and the
       bound leaves nothing for it. The section gave no measured figure.
     - The plan and ``signoff/pending`` give release 1.1's figures and why no
       choice of cells reaches the bound at every corner. The target is not
       relaxed.
     - ``make clock-duty`` on release 1.1's levels, runs
       ``eco_rate_mux_duty`` and ``release_1_1``
     - open, 444.8 ps at SS in releases 1.1 and 1.2, 444.6 ps in release
       1.3 and 444.8 ps in release 1.6 (row ``rate_switch_phase``, runs
       ``release_1_1``, ``release_1_3`` and ``release_1_6``)
   * - 22
     - high
     - Flat shift-mode hold at FF fails with the first cell choice: -2.5 ps
       from ``u_port1/u_regs`` (cclk tree) to the lane formatter (lane tree),
       where release 1.0 has +0.1 ps. The NAND2xp67 mux cell drives the lane
       tree's root buffer with twice the AO22's slew, so tclk reaches the lane
       registers 2.3 ps later, and the delay check stopped at the mux output.
     - The cells are chosen again against each clock's arrival at the root
       buffer's output: tclk no later at FF, the full-rate clock no later at FF
       and at most 4 ps earlier at SS. The mux cell is now NAND2x1.
     - flat timing of release 1.1 in every mode and corner (``make signoff``),
       runs ``eco_rate_mux_duty`` (+1.2 ps) and ``release_1_1`` (+1.8 ps)
     - fixed, commit 39edecd
   * - 23
     - medium
     - The section said each clock's delay to the mux output stays within
       4 ps of release 1.0's. The falling edge was 13 ps faster at SS, and the
       full-rate lane inputs lost 3.2 ps of flat setup.
     - The section gives the limits the choice keeps at the root buffer and
       names the run with the measured delays.
     - run ``eco_rate_mux_duty``, flat timing of release 1.1
     - fixed, commit 770bd75
   * - 24
     - lesser
     - The section said the enable flip-flops and synchronizers keep their
       cells and wires, but the pin buffers' outputs, the enables and
       ``test_mode`` are routed again.
     - The section names the rerouted nets, and the ECO's sign-off lists them
       in its ``[frozen]`` table with a goal on their number.
     - ``frozen`` and ``goals`` of the ECO port's sign-off
     - fixed, commit 770bd75
   * - 25
     - medium
     - The reviewed commit ran none of the own checks (rate switch, power-up,
       four-state, flat timing) on release 1.1, which is how finding 22 went
       unseen.
     - ``make signoff`` runs every own check of release 1.0 on the ECO's
       levels and on the patched RTL, and the section lists them.
     - ``make signoff``, run ``release_1_1``
     - fixed, commit 67c8a07
   * - 26
     - medium
     - With the SRAMs' clocks gated, an SRAM draws 0.41 mW of its Liberty's
       power on the workload, and the sign-off's drop counted it so. The
       specification counts each SRAM at 1.2 mW for the drop, and the plan and
       the limits relied on the Liberty's 6.17 mW being the larger figure.
     - The top's sign-off configuration adds 0.79 mW to each SRAM
       (``power.macro_mw``), so the drop and the power figure count the
       specification's 1.2 mW an SRAM on the workload. The grid keeps its
       design for 6.17 mW.
     - ``ir`` and ``power`` of the top's sign-off, run ``release_1_2``
     - fixed, commit 015f16e
   * - 27
     - medium
     - The flow chose each memory's tap against the column's mean arrival
       taken before any memory hung on the tree (419.0 ps, 437.5 ps after),
       and hung six BUFx12f feeds on one second-level net. The memories came
       out 24 ps later than their target, the edges below that net slowed to
       158 ps at SS against the tree's 70 ps, and the column's skew at FF rose
       from 48 to 75 ps.
     - The feeds are BUFx4f and stay off the four nets nearest the root, the
       levels are chosen a second time with every memory on the tree, and the
       column's mean is measured again before the ports are aligned to it
       (finding 31 gives the rest).
     - the top's clock tree step and ``make memory-timing``, run
       ``release_1_2``
     - fixed, commits 46c6ace and b2c5f88
   * - 28
     - low
     - The plan gave about 600 ps of enable setup slack at the gates at SS
       and a 100 ps lead of the gate's clock. The routed layout has 381.9 ps
       (617 ps is the FF figure), because the gate sits about 110 ps ahead of
       the SRAM pin and so about 180 ps ahead of the launching register, and
       its setup is 73.5 ps.
     - The plan's figures are corrected.
     - ``make memory-timing``, run ``release_1_2``
     - fixed, commit bf840d0
   * - 29
     - low
     - The four-state run drives no lane traffic, so it never writes or reads
       an SRAM, though the plan cited it for an unknown SRAM clock at
       power-up.
     - ``make check-memory-clocks`` runs four bench tests with each bin memory
       compared with an ungated copy, its gates' edges counted against its
       enables, and the stream outputs checked for unknowns, and a bench of
       the bin writer and memory against the macro on an ungated clock. Both
       run with the RTL checks of ``make signoff``.
     - ``make check-memory-clocks`` and its broken input
     - fixed, commit 63bc3b6
   * - 30
     - medium
     - The answer gate stayed open until the request fell, about 19 cycles an
       access, so on the workload it was open in 44% of the cycles and saved
       about 0.20 mW, not the plan's 0.35 mW.
     - The gates open in the cycle the request is first seen and stay open
       through the access state only: 11% of the workload's cycles.
     - ``make check-register-gates`` (open share and shadow of the ungated
       answers) and its broken input, ``power`` of the top's sign-off
     - fixed, commit 91d1dc4
   * - 31
     - medium
     - With the four nets nearest the root left out, the 90 ps lead could not
       be reached with the RTL's gate: every memory went to the highest net
       allowed and came 41 ps ahead, and hold at the SRAM inputs at FF was
       13.7 ps, not the plan's 21.7 ps, which came from an earlier layout.
     - The memory gates become ICGx4 in LVT in the flow (about 55 ps at SS
       against 105 ps), the lead target is 60 ps, about one level of the tree,
       and the plan gives the measured figures of the release.
     - the top's clock tree step and ``make memory-timing``, run
       ``release_1_2``
     - fixed, commit b2c5f88
   * - 32
     - low
     - Clock slews on the routed top exceed the tree builder's own 70 ps
       target: the net that fed all eight memories (72.5 ps), the branch of
       the one answer gate across 252 um (88.5 ps) and leaves as in release
       1.1 (worst 114.2 ps there). The memory feeds are hung after the tree
       builder's net repair, and no step checks slews after that.
     - The answer gates are one a port, and the memory feeds have small
       inputs. Release 1.2 still left ten nets at SS over 70 ps, the worst
       148.5 ps at the input of ``u_bin_ram5``'s feed buffer, whose tap net
       reached it over 220 um of wire. The tree builder now aims 10 ps under
       the 70 ps limit, each feed hangs on a tree net within 60 um of it, and
       after the feeds every net of cclk's tree over its bound by the
       placement estimate is mended. The routed top has no net over 70 ps at
       SS or FF (worst 64.8 ps on release 1.2's placement, 68.0 ps in release
       1.3).
     - ``make gate-timing`` at SS and FF, part of ``make signoff`` since
       release 1.3, runs ``clock_slews`` and ``release_1_3``
     - fixed, commit 36ac5e3, signed off in release 1.3; release 1.2's
       layout keeps the ten nets
   * - 33
     - low
     - The single answer gate's branch reached its 256 registers 14.8 ps after
       the column's mean at FF, and their inputs took 361 more hold buffers
       than without the gate (694 against 333).
     - One gate a port, which drives only the 32 registers near that port.
     - ``make hold-buffers``, run ``release_1_2``
     - fixed, commit 91d1dc4
   * - 34
     - medium
     - The plan said that a drop in the cycle of a read of that lane's
       DROP_COUNT, or in the cycle before, returns the old count as before.
       Simulated, release 1.2 returned the new count for a drop in the cycle
       before (31 of 31 answers), and release 1.3 returns the new one when the
       capture gate is open from an earlier drop (8 of 31 under traffic).
     - The plan gives both outcomes and that the interface allows either.
     - ``make check-drop-count``
     - fixed, commit d3269ec
   * - 35
     - medium
     - The plan counted the edges to the copy's second stage as those to the
       answer and gave four to five; the answer stands up to four cclk edges
       behind the lane (two in release 1.2), and two while the gate is open.
     - The plan gives the copy's age with and without an open gate, and the
       answer one edge later.
     - ``make check-drop-count`` (fails above four edges)
     - fixed, commit d3269ec
   * - 36
     - low
     - The interface's "lag it by a few cycles" gave no bound that a bench can
       check, and the lag doubled.
     - The interface gives the bound: an answer counts every drop made at least
       5 cclk edges before ``reg_ack`` (6 with a late synchronizer stage).
     - ``make check-drop-count``
     - fixed, commit d3269ec
   * - 37
     - medium
     - The plan put the frame enable's path at about a third of the period; on
       the first routed port it is 639.5 ps at SS, 72% of it, and the record it
       cited did not exist yet.
     - The plan gives the longest path and each gate's measured setup and hold
       slack.
     - the sign-off's ``slack``
     - fixed, commit d3269ec
   * - 38
     - medium
     - The plan named power goals of 5.9 and 89.0 mW that no configuration held
       when the review read it.
     - Both goals are in the levels' configurations.
     - the sign-off's ``goals``
     - fixed, commit 3670aac
   * - 39
     - medium
     - The plan said the grid is changed below the M5 straps, but no change had
       landed, and the first routed port drops 0.297% on VDD and 0.272% on VSS
       on the window.
     - M3 straps between the M5 pairs tie the rows' rails together (plan,
       section "Power grid and IR drop"): 0.137% on VDD and 0.126% on VSS
       (run ``power_window_release_1_3``).
     - the sign-off's ``ir``
     - fixed, commit 342f5fd
   * - 40
     - low
     - The plan said both trees lose buffers and the lane tree gets 36 gates.
       The lane tree's free-running part has 66 buffers (55 before) and 27
       gates, 9 gates sit on cclk, and cclk has 28 buffers (31).
     - The plan gives the counts of the routed port; the trees' power still
       falls.
     - the sign-off's ``power`` and ``clocks``
     - fixed, commit d3269ec
   * - 41
     - low
     - The crossing table still showed DROP_COUNT as synchronized Gray counts,
       and the sign-off entry listed ``drop_gray`` as a plain synchronizer, so
       the capture gate's dependence on the flag was never judged.
     - The table has the new row, and ``drop_gray`` is a qualified crossing
       into the copy.
     - the sign-off's ``crossings`` (13 of 13)
     - fixed, commit be9e8cf
   * - 42
     - low
     - The plan said the drop gate opens on a drop or a lane reset (it also
       opens for the four cycles of the flag), and that a stopped word clock
       with the flag set costs 16 flip-flops (32 and the gate, in up to nine
       lanes).
     - Reworded.
     - ``make check-drop-count`` (stop case)
     - fixed, commit d3269ec
   * - 43
     - low
     - The section cited the record ``power_window_release_1_2``, which had not
       landed.
     - The record is in ``runs/``.
     - none needed
     - fixed, commit b82ec62
   * - 44
     - low
     - A lane reset moves the Gray count to 0 in one edge; with the capture
       gate open, a read in the next cycles can return a mixture of the old
       count and 0. Release 1.2 had the same window at every lane reset. Found
       by reasoning; a simulation without delays cannot show it.
     - The interface says that a read within a few cycles of a lane reset's
       start may return any value.
     - none (reasoning only)
     - documented, commit d3269ec
   * - 45
     - medium
     - The port's frame for the ``[frozen]`` table held no cell, and the sign-
       off stopped (``start.v holds no cell in ssr_port``).
     - The frame keeps release 1.1's taps.
     - the sign-off's ``frozen`` (3 of 3)
     - fixed, commit 1b9d559

The review of release 1.3's port change found these cases clean: windows
that start at 5,000 or 5,360 ns fail ``make check-power-window`` (word clocks
stopped, and too few stubs in the first bin); inside the window no stub is
dropped, so the drop gates stay shut; every answer of ``make
check-drop-count`` was a count the lane held, at the 16'hFFFF wrap, after each
reset alone, across rate writes both ways and with a stopped word clock; every
new gate takes ``scan_en`` on its test enable, the synchronizer stages keep
their names and stay out of the chains (7,051 flops in two chains), and the
four-state run passes; the new aligner ran in step with release 1.2's for two
million cycles with no difference.

The review of the rate mux ECO found these cases clean: the NAND combiner and test mux give
the AND-OR's and AO22's logic with the same unknown-state behaviour; a rate
switch in each direction on the patched RTL passes with 445.5 ps phases; the
power-up bench from the slowest mux starts passes on the patched RTL and
touches only names the patch keeps; tclk stops at its NAND in the functional
modes; the clock gating check the timer infers on the NAND's enable pin holds
as on the AND (40.8 against 40.6 ps of hold at FF); and every rate mux name in
the constraints, scripts, benches and flow settings exists in the ECO's
netlist with the stated polarity.

Two points were raised and left as they were. The SRAM keeps a simulation
model of our own, because the kit's Verilog model of ``fakeregfile_128x64``
has the ports of a single-port RAM, unlike its LEF and Liberty. The lane and
stream budgets stay in nanoseconds as the specification gives them (0.356,
0.713 and 0.400 ns). The constraints must use these values rather than the
percentages, because 40% of the half-rate period is 0.7128 ns, 0.2 ps short of
the specification's 0.713 ns.

The review of the section "Power recovery (release 1.2)" found these cases
clean. A stub in the first cycle after each reset is written, because the
enables are reset by the core reset alone and no write reaches an SRAM sooner
than three edges after it. Back-to-back writes to one bin, also to the other
half of one word, and a read and a write of one word in the same cycle give
what the macro gives on an ungated clock (a bench of the bin writer and
memory, and the bench runs ``resets`` and ``merge_saturate`` with every edge
counted). With ``scan_en`` high under traffic the memory sees every edge. At
FF, hold at the SRAM inputs is 21.7 ps on the write pins and 22.1 ps on the
read pins (17.5 and 24.1 ps in release 1.1), and the read data reaches the
scheduler with 609.0 ps of setup slack at SS. No cycle draws more from the
grid than in release 1.1, since a cycle that writes and reads an SRAM draws
the four edges of 1.345 pJ that every cycle drew before. The predicted saving
follows from release 1.1's activity and the macro's Liberty. The SRAM clock
pins' slew of 146 to 151 ps at SS, with ICGx2 into 25 fF, is within the
macro's table and the limit, and is listed as a weakness.
