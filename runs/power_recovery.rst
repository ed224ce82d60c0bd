Power recovery (release 1.2)
============================

Release 1.1 drew 72.4 mW on the workload, and 49.4 mW of it went into the
eight bin SRAMs, whose Liberty puts 1.345 pJ on every edge of ``wclk`` and
``rclk`` while both pins ran on cclk in every cycle (record
``power_release_1_1``). Release 1.2 gates each of the 16 pins by the write or
read enable of its cycle, and gates the bin writers' fill counts and the
register bridge's answers, the two largest clock loads of the top after the
SRAMs that change in under 1% of cycles (plan, section "Power recovery
(release 1.2)"). The port is release 1.1's and the top is laid out anew on
release 1.1's floorplan.

The figures after are from the release run ``release_1_2`` on commit
b0e39f1, the figures before from ``release_1_1`` on commit 2c01fd0. Both
power breakdowns come from ``make power-breakdown`` on the sign-off runs of
the two releases.

Power
-----

.. list-table:: Power on the workload at TT, by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
   * - SRAM clock pins (``wclk``, ``rclk``)
     - 48.304
     - 2.253
   * - SRAM other pins and leakage
     - 1.042
     - 1.042
   * - clock tree of the top
     - 2.655
     - 2.233
   * - flip-flops on free-running clocks
     - 4.419
     - 2.671
   * - flip-flops behind clock gates
     - 1.065
     - 1.278
   * - clock gates and latches
     - 0.029
     - 0.060
   * - hold, repair and scan buffers
     - 0.698
     - 0.665
   * - combinational logic
     - 0.319
     - 0.333
   * - leakage of the top's cells
     - 0.060
     - 0.050
   * - eight ports (8 x 1.727)
     - 13.818
     - 13.818
   * - Liberty power in all
     - 72.410
     - 24.403
   * - added to the SRAMs up to the specification's 1.2 mW each
     - none
     - 6.320
   * - sign-off figure (``power_mw``)
     - 72.41
     - 30.72 (goal at most 32.0)

Each SRAM draws 0.412 mW of its Liberty's power on the workload, against
6.168 mW before. Its clock pins toggle exactly in the cycles whose enable is
high: ``wclk`` 1.40e8 times a second, twice 6.25% of 1.122 GHz, and ``rclk``
6.9e7, twice 3.07%. Their 0.282 mW an SRAM is what the plan predicted from
release 1.1's activity (0.19 and 0.09 mW). The bin writers dropped from 0.39
to 0.23 mW each (1.24 mW in all) and the register bridge from 0.51 to 0.20 mW,
against the plan's 1.2 and 0.32 mW. The 68 clock gates of the top draw
0.059 mW. The top's clock tree draws 0.42 mW less, because the eight memory
feeds now drive two gates each instead of two 25 fF pins, and the
free-running flip-flops 1.75 mW less, the fill counts and answers having
moved behind gates.

The sign-off counts each SRAM at its Liberty's power plus 0.79 mW, so that
the drop is judged at the specification's 1.2 mW an SRAM (review finding
26). Its figure of 30.72 mW therefore holds 6.32 mW that the Liberty does not
give. The ports are release 1.1's, whose own sign-off run gives 1.727 mW
each, and their drop-count synchronizers (3.0 mW over the eight ports) are
the largest clock load left.

Timing, drop, cells and clocks
------------------------------

Timing figures are the sign-off's, with extracted parasitics and 5% OCV. The
top's sign-off times the ports by their views.

.. list-table:: The top before and after
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup at SS, full / half / shift (ps)
     - +63.7 / +104.7 / +228.7
     - +58.5 / +80.6 / +166.8
   * - setup at TT, full (ps)
     - +223.2
     - +242.1
   * - hold at FF, full / half / shift (ps)
     - +5.7 / +5.7 / +3.6
     - +7.9 / +7.9 / +7.9
   * - flat timing: setup at SS, hold at FF (ps)
     - +19.0, +1.8 (shift)
     - +13.9, +7.9
   * - static drop, top (power figure)
     - 1.56%, 10.9 mV (72.41 mW)
     - 0.69%, 4.9 mV (30.72 mW)
   * - cells at synthesis, registers
     - 21,004, 6,188
     - 21,327, 6,188
   * - cells placed and routed, cell area
     - 33,413, 4,807.1 um2
     - 33,401, 4,824.3 um2
   * - clock gates of the top
     - 36
     - 68
   * - hold buffers (make hold-buffers)
     - 1,771
     - 1,764
   * - wire length
     - 324,090 um
     - 332,438 um

.. list-table:: Hold buffers of the top by class
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
   * - between trees
     - 46
     - 26
   * - block pins
     - 492
     - 421
   * - memory pins
     - 227
     - 305
   * - register bus
     - 505
     - 465
   * - scan
     - 217
     - 113
   * - within a tree
     - 284
     - 434

.. list-table:: Clock trees of the top at SS (flow's routed timing; cclk into the ports from the clock targets check)
   :header-rows: 1

   * - Tree
     - Release 1.1
     - Release 1.2
   * - cclk into the ports' registers
     - 385.7 to 460.9 ps, skew 75.2 ps
     - 346.3 to 434.8 ps, skew 88.5 ps
   * - cclk, column registers
     - 377.9 to 434.2 ps, mean 414.6 ps, skew 56.3 ps
     - 356.5 to 409.1 ps, mean 386.0 ps, skew 52.7 ps
   * - cclk, column registers at FF
     - skew 34.8 ps
     - skew 40.7 ps
   * - SRAM clock pins
     - 295.1 to 336.3 ps, skew 41.2 ps, ungated
     - 319.9 to 336.4 ps, skew 16.5 ps, behind their gates
   * - hclk
     - 127.4 to 130.1 ps, skew 2.7 ps
     - 127.6 to 129.9 ps, skew 2.3 ps

Setup at SS lost 5 ps in full mode and 24 ps in half mode, and the ports'
skew on cclk rose from 75 to 89 ps against the specification's 100. Both
come from the new layout, not from the gates: the worst paths at SS run from
the lane pins into the ports, into the bridge's read data and to the scan
outputs, and none passes a gate, whose enables have 180 to 380 ps of setup
slack (``make gate-timing``). Hold at FF improved from +3.6
to +7.9 ps, and the hold buffers stayed at about 1,770, with fewer on the
scan paths and more inside the trees.

Floorplan
---------

The top keeps release 1.1's floorplan. Its ``[frozen]`` check against
release 1.1's die, rows, macro places and pins passed with no change in
placement of the 16 macros, pins, pin order or outline. Its supply wiring
(``SPECIALNETS`` of the routed DEF) has the same SHA-256 as release 1.1's
(``2726756a250de476``), and its ``PINS`` section differs only in the name of
the net on ``scan_out[17]`` (``scan_buffer_514_y`` for ``scan_buffer_466_y``).
The hand-off of run ``release_1_2`` writes the top's abstract
(``dalkey_ssr.lef``) byte for byte as release 1.1's (SHA-256
``b0259b2ff200d211``), with the same size, 871 pins and shapes, so the chip's
floorplan takes release 1.2 unchanged.
How the layout got there
------------------------

Each layout below is the top laid out anew (run ``power_recovery``) on release 1.1's port in the
development build, timed by the flow's routed timing (``make
top-final-timing``) at SS and FF, with the memories' clock pins from the clock
report. Setup is the worst of full mode at SS, hold the worst at FF.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL, flow
     - Setup, hold (ps)
     - Memory clock pins at SS (ps)
     - Column registers at SS, mean (ps)
     - Hold buffers
   * - first
     - 525c503, four levels above the nearest leaf (not landed)
     - +64.0, +7.4
     - 283.0 to 423.0
     - 399.9
     - 1,736
   * - tap
     - 525c503, 0eb67e7
     - +63.6, +6.8
     - 317.0 to 335.6
     - 404.1
     - 1,816
   * - r3
     - 856a9ad, 0eb67e7
     - +24.9, +7.8
     - 296.5 to 333.6
     - 406.9
     - 2,968
   * - r4
     - 856a9ad, 46c6ace
     - +31.2, +7.9
     - 350.8 to 362.9
     - 399.0
     - 2,051
   * - r5e
     - 91d1dc4, b2c5f88
     - +58.1, +9.3
     - 311.0 to 333.4
     - 393.5
     - 1,423
   * - r7, the release's
     - dc47a31, 56e3361
     - +58.3, +8.0
     - 319.9 to 336.4
     - 386.0
     - 1,764

The first layout hung each memory's feed four levels above its nearest leaf.
The leaves sit at different depths, so two memories were tapped at a
second-level net and came 140 ps ahead of the others. The tap layout chose
the level by arrival instead. Its review (findings 27 and 28) showed that the
choice was made against arrivals from before the taps and that six BUFx12f
feeds on one second-level net slowed its edges to 158 ps. Layout r3 added the
fill count and answer gates. Its single answer gate's branch came 26.8 ps
after the column at FF and took 869 hold buffers at the answers (findings 30
and 33). Layout r4 took the taps off the four nets nearest the root and chose
them twice. The skew at FF came back to 36.6 ps, but with the RTL's ICGx2 in
RVT (105 ps at SS into the macro) every memory landed on the highest net
allowed, 41 ps ahead of the registers (finding 31). Three variants on r5's
placement with a cap on feeds a net sent the last memories to leaf-level nets,
70 to 120 ps apart. Layout r5e makes the memory gates ICGx4 in LVT (55 ps at
SS) and aims at a 60 ps lead. Every memory lands on a fourth-level net, and
the top needs 1,423 hold buffers, 14 of them at the memory pins. Layout r6,
with the answer registers in the generate block and on new placement, showed
that a shallow branch can leave a memory no net high enough below the four
nets nearest the root (four memories came 60 ps after the others). Layout r7
leaves out three nets, and is the release's layout, to the bit.

The sign-off's ``rtl`` check could not read r5e's RTL. The per-port answer
gates had each written one element of the ``answer_rdata`` array from its own
``always_ff`` block, which the check's reader took as a memory (``$mem_v2``)
in no Liberty file. Each port's answers now sit in a register of their own in
the generate block, as the read scheduler's read registers do.

Not checked, and weaknesses
---------------------------

* The SRAM has only a typical Liberty view, whose clock pins carry all its
  energy and whose address, data and mask pins carry none that the sign-off
  counts (0.74 mW on the workload by its own tables). Every SRAM figure here is
  an estimate.
* The saving holds for the bench's workload, which writes a bin in 6.3% of
  the cycles. At full load an SRAM's clock pins would draw up to 2.6 mW.
* The supply noise of the load steps that the gates make (up to four edges of
  1.345 pJ in one SRAM in a cycle after idle ones) is not analysed; the static
  drop is.
* ``make gate-timing`` fails on the layout of the release, as it would have on
  release 1.1's: 10 tree nets at SS and 2 at FF exceed the tree builder's own
  70 ps slew target (release 1.1 had a net at 114.2 ps). The worst is the input
  of ``u_bin_ram5``'s feed buffer, 148.5 ps at SS, where its tap net reaches it
  over a long wire. The sign-off's slew limits hold (``clocks`` and
  ``electrical`` pass), and the check is not part of ``make signoff``.
* The ports' drop-count synchronizers (3.0 mW over the eight ports) and the
  bin writers' arrival registers (0.52 mW) still run on every cycle. The first
  belong to the port, which release 1.2 keeps; the second have no enable that
  arrives early enough.
