Clock slews of the top's tree
=============================

On release 1.2's routed top, ``make gate-timing`` found 10 nets of the cclk
tree over the clock trees' slew limit of 70 ps at SS and 2 at FF (review
finding 32). The limit is ``CLOCK_TREE_MAX_SLEW``, which was also the tree
builder's aim, and no step looked at the tree's slews after the builder. We
laid the top out again from release 1.2's placed database (run
``power_recovery``, layout r7, copied into a build folder of its own) with the
flow of commit 36ac5e3, through the clock step, routing and the final step,
on 4 threads, on 2026-12-21 from 13:13 to 13:19. The clock step of the
unchanged flow on 4 threads gave a database with the same SHA-1 as the
release's, so the release's routed layout stands as the layout before.

Causes
------

We compared every net of the tree at the clock step (the flow's placement
estimate) with the same net after routing (extraction). The nets over the
limit fall in three groups.

* Memory feeds. The feed of each memory was hung on a net up the branch of
  the memory's nearest leaf, chosen by arrival alone. Four memories
  (``u_bin_ram2`` to ``u_bin_ram5``) ended on ``clknet_3_0__f__07333_``, a
  third-level net whose driver stands 177 to 220 um from their feeds. The
  four stubs took the net's worst load from 55 to 200 ps by the estimate and
  to 148.5 ps after routing, and slowed the input of
  ``clkbuf_4_1__f__07333_`` behind it too.
* Long upper wires. The builder drove loads 118 to 146 um away from a
  BUFx12f on ``clknet_2_0_0__07333_``, ``clknet_4_1__f__07333_``,
  ``clknet_7_2__f__07333_`` and ``clknet_leaf_10__07333_``. Its own estimate
  had them within its aim. The flow's estimate put them at 91 to 113 ps, and
  routing at 76 to 93 ps.
* Leaves. The builder aimed its leaves at exactly 70 ps. Its leaves came up
  to 6 ps over their estimate after routing (``clknet_leaf_14__07333_``:
  67.7 ps estimated, 73.6 ps routed), so five of them ended at 70.4 to
  73.6 ps.

The estimate is 10 to 40% over the routed slew on the long upper wires, which
route on the upper layers, and up to 6 ps under it on the leaves. Among the
390 nets, none that the estimate put under 70 ps came out over it after
routing except leaves.

Fix
---

Commit 36ac5e3 changes the top's clock step in three places (plan, section
"Power recovery (release 1.2)", subsection "Clock tree"):

1. The builder aims 10 ps under the limit (``CLOCK_TREE_SLEW_MARGIN``, aim
   ``CLOCK_TREE_SLEW_AIM``). ``CLOCK_TREE_MAX_SLEW`` stays 70 ps, and
   ``make gate-timing`` still judges against it.
2. Each memory's feed is chosen by arrival among all nets of the ungated
   register tree that pass within 60 um of it (``MEMORY_CLOCK_TAP_REACH``),
   latest first, as before below ``MEMORY_CLOCK_ROOT_LEVELS``.
3. After the feeds, every net of the cclk tree is measured with the placement
   estimate, and one over its bound is mended, in up to four rounds. The bound
   is the aim for nets of the smaller tree buffers and the limit for those of
   the largest buffer, the clock mux and the gates. A smaller buffer is made
   one size larger. The largest shares its loads with a copy of itself
   beside it, so that the branch keeps its delay. A single far load gets a
   buffer half way. The step prints the tree's slews against the aim and the
   limit before and after, and again at its end.

With the new aim the builder made 374 buffers for cclk, 69 more than before.
The repair took 12 nets over the limit to none, in four rounds, with 20
copies and three buffers half way:

::

   clock tree of u_cclk_mux/u_cell: 434 nets, worst slew 115.8 ps at clkbuf_3_0__f__07333_/A, 14 over the aim of 60 ps, 12 over the limit of 70 ps
   clock tree of u_cclk_mux/u_cell: 457 nets, worst slew 69.9 ps at clkbuf_leaf_24__07333_/A, 11 over the aim of 60 ps, 0 over the limit of 70 ps

The memory feeds landed on fourth- and fifth-level nets 8 to 52 um away, at
348.7 to 363.8 ps against a target of 355.3 ps at the clock step (release
1.2: 354.4 to 379.6 ps against 357.8 ps).

Results
-------

``make gate-timing`` on the routed top (``build/gate_timing``):

::

   top full SS cclk tree: 476 nets, 0 over 70 ps before any gate, 0 over it behind a clock gate
     worst before any gate: 64.8 ps at clkbuf_slew_13/A (net clkbuf_slew_16_net, level 1, BUFx12f_ASAP7_75t_L, 3 loads)
     worst behind a clock gate: 58.9 ps at u_sorter/input_stub[6][25]$_DFF_P_/CLK (net clknet_leaf_5__07348_, level 9, BUFx6f_ASAP7_75t_L, 3 loads)
   GATE TIMING PASS top full SS
   top full FF cclk tree: 476 nets, 0 over 70 ps before any gate, 0 over it behind a clock gate
   GATE TIMING PASS top full FF

Timing is the flow's routed timing (``make top-final-timing``), memory pins
and leads from ``make memory-timing``, hold buffers from
``scripts/hold_buffers.tcl`` and cells from the final report.

.. list-table:: The top before and after
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run ``clock_slews``
   * - tree nets over 70 ps, SS / FF
     - 10 / 2
     - 0 / 0
   * - worst tree slew before any gate, SS / FF (ps)
     - 148.5 / 139.0
     - 64.8 / 61.3
   * - worst tree slew behind a gate, SS (ps)
     - 66.5
     - 58.9
   * - setup at SS, full / half / shift (ps)
     - +58.3 / +65.2 / +163.5
     - +58.1 / +66.7 / +237.4
   * - hold at FF, every mode (ps)
     - +8.0
     - +6.8
   * - column registers at SS (ps)
     - 356.5 to 409.1, mean 386.0, skew 52.7
     - 332.0 to 396.4, mean 372.2, skew 64.4
   * - column skew at FF (ps)
     - 40.7
     - 40.4
   * - registers in the ports behind cclk at SS (ps)
     - 352.3 to 426.6, skew 74.3
     - 342.6 to 403.3, skew 60.8
   * - memory clock pins at SS (ps)
     - 319.9 to 336.4, skew 16.5
     - 313.5 to 332.6, skew 19.1
   * - memory pins' lead on the column at SS (ps)
     - 49.6 to 66.1
     - 39.7 to 58.7
   * - worst hold at the memory pins at FF, write / read (ps)
     - +15.1 / +14.8
     - +11.4 / +13.7
   * - clock buffers
     - 378
     - 464
   * - hold buffers
     - 1,764
     - 2,211
   * - drop in the final report, VDD
     - 0.69%
     - 0.95%

The tree's slews are fixed without a loss of setup, and hold at FF lost 1.2
ps. The cost is in the tree's balance at SS: the copies and the three buffers
half way left the column's registers 11.7 ps further apart at SS (not at FF),
and the top took 447 more hold buffers, 406 more of them within a tree (840
against 434), and 86 more clock buffers. The memories' pins lead the column by
40 ps on ``u_bin_ram2`` to ``u_bin_ram5``, 10 ps less than in the release,
because their shared tap came 6 to 9 ps after the target at the clock step,
where the others came 5 to 7 ps before it. Hold at their inputs at FF still
holds with 11.4 ps, with 187 hold buffers at the memory pins instead of 305.

What we tried first
-------------------

The builder's own limit on the distance between its cells
(``-distance_between_buffers 100``) also fixed the long wires and left the
fewest nets to mend. It made the tree about 40 ps deeper (column mean
424.8 ps at SS after routing). The scan outputs are launched from the ports'
word clocks and constrained from cclk's mean arrival, so a deeper tree asks
more hold delay of them at FF, and that delay is larger at SS:
``scan_out[9]``'s path took eight hold buffers instead of four and failed
setup at SS by 9.6 ps. Without the distance limit the tree keeps the
release's depth. Aiming the repair at 60 ps on every net then sent long upper
wires into six buffers half way, and the column's skew at SS after routing
rose to 84.7 ps, with setup at +29.0 ps. Both layouts have rows of their own
under run ``clock_slews`` in ``runs.csv``.

Not checked
-----------

* The sign-off command was not run on this layout, so its slew, clock and
  power checks, the flat timing and the other own checks of ``make signoff``
  are open for it. The power of the 447 added hold buffers and 86 clock
  buffers is not measured. The flow's drop report rose from 0.69% to 0.95%.
* The layout is the top alone, on release 1.1's port views. A new port
  changes the tree, and the repair and the taps are then judged anew by the
  clock step's report and ``make gate-timing``.
* ``make gate-timing`` ran in full mode at SS and FF only, as the finding
  asked. TT and the half and shift modes were not run through it.
* The repair measures with the placement estimate. That the estimate
  overstates long upper wires rests on the 390 nets of release 1.2 and the
  476 of this run; a tree with its long wires on the lower layers would need
  the aim there too.
