Release 1.3 on the sustained workload
=====================================

Release 1.3 rebuilds the port from its changed RTL (the drop-count and frame
gates of the plan's section "Power and drop on the sustained workload
(release 1.3)") on release 1.0's floorplan, with M3 straps added to its grid,
applies release 1.1's rate mux ECO to the new routed port and lays the top out
again on the new views with the clock tree of commit 36ac5e3. This record
compares the development layouts of that flow with release 1.2's, both
counted over the window from 5,400 to 6,100 ns of the workload run (run
``power_window_release_1_3``; release 1.2's figures are those of record
``power_window_release_1_2``).

The layouts were built with ``make signoff-layouts THREADS=8`` from the files
of commit 342f5fd, and both levels went through a full sign-off run with
``--record`` (``SIGNOFF PASS ssr_port_eco``, 28 checks, and ``SIGNOFF PASS
dalkey_ssr``, 30 checks). Every own check of ``make signoff`` passed on them.
The release run (record ``release_1_3``) rebuilt the same layouts from a clean
clone.

How the ECO is applied
----------------------

The rate mux keeps release 1.1's NAND cells, and the ECO script applies them
to the new routed port. We did not fold them into the RTL's rate mux wrapper:
synthesis and the tree builder would then size and place the mux's cells and
the lane tree's root themselves, so the cells release 1.1 chose for equal
edges would not survive the flow. The script swaps the same six cells at the
same sites as in release 1.1 and reroutes 13 nets. It took out 20 fill
cells this time (5 in release 1.1), because the new port's placement around
the mux differs.

Port grid
---------

The first port of the release, without the grid change, dropped 0.297% on VDD
and 0.272% on VSS on the window, over its 0.25% share. The worst points were
BUFx12f clock buffers between the M5 straps, whose current runs along one
row's 18 nm rails to the nearest via stack. M3 straps between the M5 pairs,
tied to the M2 rails, now share that current among the neighbouring rows
(plan, section "Power grid and IR drop"). The supply pins, the LEF and the
frozen frame are unchanged. The port's LEF equals release 1.2's byte for byte
(SHA-256 ``92b172612e9fac98``, 205 pins, 53.244 x 132.84 um), and the rows
equal those of release 1.1's port (``make check-port-rows``).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 882 s
   drop/VDD 0.13686 % (at most 0.25), 0.958 mV at clkbuf_2_0__f__07464_ (29.592, 62.37)
   drop/VSS 0.12571 % (at most 0.25), 0.88 mV at clkbuf_0__07463_ (34.02, 64.8)

Before and after
----------------

.. list-table:: Release 1.2 and release 1.3 on the window
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - port power
     - 6.797 mW
     - 5.706 mW (goal at most 5.9)
   * - port clock, sequential, combinational (sign-off's split)
     - 1.741, 3.789, 1.267 mW
     - 1.695, 2.776, 1.236 mW
   * - top without its ports
     - 40.23 mW
     - 40.70 mW
   * - design as the sign-off counts it
     - 94.60 mW
     - 86.35 mW (goal at most 89.0)
   * - port drop, VDD and VSS
     - 0.331%, 0.342%
     - 0.137%, 0.126% (at most 0.25%)
   * - top drop with the ports' current, VDD and VSS
     - 0.946%, 1.027%
     - 1.294%, 1.302% (at most 2.75%)
   * - setup at SS, port (full, half, shift)
     - +24.2, +50.2, +18.2 ps
     - +24.0, +46.9, +30.6 ps
   * - setup at SS, top (full, half, shift)
     - +58.5, +80.6, +166.8 ps
     - +58.9, +87.4, +222.3 ps
   * - hold, worst of every mode and corner
     - port +3.0 ps, top +7.9 ps
     - port +7.7 ps, top +7.0 ps (both at FF)
   * - flat timing, worst setup at SS and hold at FF
     - +13.9 ps, +7.9 ps
     - +17.9 ps (full), +1.2 ps (shift)
   * - lane tree from the mux output, SS
     - 192.5 to 223.3 ps, 30.8 ps skew
     - 191.3 to 232.5 ps, 41.1 ps skew (at most 420 and 80)
   * - cclk into the ports, SS
     - 346.3 to 434.8 ps, 88.5 ps skew
     - 373.2 to 429.1 ps, 55.9 ps skew (at most 600 and 100)
   * - top clock tree nets over 70 ps (``make gate-timing``)
     - 10 at SS, worst 148.5 ps
     - none, worst 68.0 ps at SS
   * - hold buffers
     - port 1,053, top 1,764
     - port 1,160, top 1,680
   * - cells, routed without fill and taps
     - port 23,388 (as in release 1.1), top 33,401
     - port 23,321, top 33,990
   * - shortest full-rate phase at a mux output, SS, TT, FF
     - 444.8, 445.4, 445.1 ps
     - 444.6, 445.3, 445.1 ps

The setup and hold rows are the sign-off runs' figures, and flat timing is
``make flat-timing`` on both levels' netlists and parasitics. The port's
half-rate setup of release 1.3 was first given here as +51.8 ps, the worst
register path; the sign-off's figure is +46.9 ps, at the output
``reg_rdata[1]``, as corrected above. Release 1.2's +50.2 ps is the sign-off's
figure, at the output ``stub_word[6]`` (record ``setup_paths``). Its hold of
+1.2 ps in shift mode at FF is a path inside port 7, from a lane constant on
the cclk tree (``u_regs/g_lane_const[1].z0_value[1]``) to the formatter on the
lane tree, which in shift mode both carry tclk. The same class has +6.1 ps in
port 0. The path lies inside the port, so the top's run does not time it, and
the port's own run times it without the top's tclk wiring.

Power by group
--------------

.. list-table:: Port, window (``make power-breakdown``)
   :header-rows: 1

   * - Group
     - Release 1.2, mW
     - Release 1.3, mW
   * - clock tree
     - 1.650 (643 cells)
     - 1.587 (474 cells)
   * - flip-flops on free-running clocks
     - 2.851 (1,819)
     - 1.817 (1,027)
   * - flip-flops behind clock gates
     - 0.931 (5,580)
     - 0.950 (6,426)
   * - clock gates
     - 0.089 (145)
     - 0.106 (181)
   * - hold, repair and scan buffers
     - 0.298
     - 0.265
   * - combinational logic
     - 0.955
     - 0.958
   * - leakage
     - 0.023
     - 0.022

.. list-table:: Top, window, with each port at its own run's figure
   :header-rows: 1

   * - Group
     - Release 1.2, mW
     - Release 1.3, mW
   * - eight ports
     - 54.37
     - 45.65
   * - SRAM clock pins
     - 20.79
     - 20.79
   * - SRAM other pins and leakage
     - 1.14
     - 1.14
   * - clock tree
     - 3.49 (388 cells)
     - 3.95 (488 cells)
   * - flip-flops on free-running clocks
     - 3.16
     - 3.16
   * - flip-flops behind clock gates
     - 5.01
     - 4.94
   * - clock gates
     - 0.22
     - 0.22
   * - hold, repair and scan buffers
     - 4.66
     - 4.69
   * - combinational logic and leakage
     - 1.77
     - 1.81

The port saves 1.09 mW, 8.7 mW over the eight ports. Most of it is in the
registers that the gates took off the free-running lane clock: the drop
counts, their Gray copies and the synchronizers, and the aligner's offset and
crossing numbers. The rest of the plan's prediction (5.6 mW) was in the trees:
the clock tree group fell by 0.06 mW, not 0.2 mW, because the tree builder
gave the lane tree's free-running part more buffers than the smaller load
needs (plan, section "Effect on the trees and the grid"). The top's own power
rose by 0.47 mW, almost all of it in the clock tree that fixes review finding
32 (100 more cells, the slew repair's larger buffers).

What remains clocked without need
---------------------------------

The breakdown's list of registers on free-running clocks whose output changes
in under 10% of their cycles now starts at 0.79 mW over the eight ports:

.. code-block:: text

   1  ssr_port_eco  g_lane[*].u_aligner/header_valid   Q changes 0.89%  0.790
   2  ssr_port_eco  g_lane[*].u_fifo/count             Q changes 6.75%  0.433
   3  ssr_port_eco  u_regs/rdata_low                   Q changes 0.00%  0.416
   4  ssr_port_eco  g_lane[*].u_aligner/stubs_left     Q changes 5.35%  0.400

The drop counts, Gray copies and synchronizers (6.2 mW in release 1.2) are
gone from it. The plan gives the reason each of the remaining loads stays.

Enable timing at the new gates
------------------------------

The worst slack at each new gate's enable in full mode, from the port's
sign-off run (SS setup against the 891 ps period, FF hold):

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup at SS
     - Hold at FF
     - From (setup)
   * - ``u_gate_frame``
     - 120.3 ps
     - 107.1 ps
     - ``history[14]`` of lane 0
   * - ``u_gate_drop``
     - 201.5 ps
     - 87.9 ps
     - ``lane_reset``
   * - ``u_gate_capture``
     - 391.7 ps
     - 71.0 ps
     - ``core_reset``
   * - ``u_gate_next``
     - 613.6 ps
     - 63.9 ps
     - ``frame_moved``

The first routed port of the release had 138.8, 226.8, 309.8 and 609.9 ps
of setup. The frame enable is still the longest path and keeps 120 ps.

Mutants of the new draw
-----------------------

The port's draw catches 28 of 30 (93.3%), the top's 28 of 30 and its control
draw 19 of 20. Survivors that the locked bench cannot catch got tests outside
it, in ``make signoff`` and CI, each seen to fail on the survivor's change:

* Port survivor 16, the formatter's clear kept off ``valid_product``: ``make
  check-lane-clear`` gives a one-cycle lane reset in test mode at the port's
  pins. The broken formatter lets 18 stubs out 12 to 20 cclk edges late.
* Port survivor 27, bit 1 of the aligner's bad-frame count inverted: proved
  equivalent by ``make check-mutant-proofs``, whose state map now holds the
  aligner's new gates too (it failed induction on the release 1.3 aligner
  before, commit fbbc795).
* Top survivor 14, one lane's synchronized change flag stuck at 1: answers
  stay right and only power changes. ``make check-capture-gate`` watches each
  capture gate and fails when it opens later than 3 cclk edges after the
  change flag's end.
* Top control survivor 91, the capture enable without its core reset term:
  ``make check-capture-gate`` clears the counts with a lane reset while cclk
  stands still and then needs every DROP_COUNT at 0 after the core reset.
* Top survivor 23, a test input of the cclk test mux held at 0, stays listed
  in the README, as in release 1.2.

Not met or not checked
----------------------

* The shortest full-rate phase at a mux output is 0.2 ps shorter at SS and
  0.1 ps shorter at TT than release 1.1's (444.8 and 445.4 ps), against
  the release's bound of no worse than release 1.1. The cells and their places
  are the same, and the difference comes from the new lane tree below the mux
  output and the new wires around it. The port's delay from pin to mux output
  is 107.4 ps for a rising and 107.9 ps for a falling edge at SS. It stays in
  ``signoff/pending`` (row ``rate_switch_phase``).
* The top's drop rose from 1.03% to 1.30%, although its own power rose by
  only 0.5 mW. The worst point is a single spot at the column's west edge
  (x 261.3 um, y 85.1 um), where the new tree put the level-4 buffer
  ``clkbuf_4_2_0__07333_`` beside a repair buffer and a bin writer's
  registers. Only 8 of the top's 98,443 cells see more than 8 mV. We did not
  move the buffer.
* The lane tree's skew rose from 30.8 to 41.1 ps at SS, and its free-running
  part kept more buffers than its load needs.
* The window comes from the bench's default seed, and the SRAM figures rest on
  its typical-only Liberty.
