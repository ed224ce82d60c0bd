DALKEY-SSR timing budgets
=========================

DALKEY-SSR is closed at two levels. Each port partition is hardened on its own
constraints, and the top times the eight partitions through their timing views.
A path that crosses a partition's edge is therefore split in two, and each
level is held to its own share of it. This document derives those shares and
says how the constraints in ``constraints/`` express them.

Times are in ps. Setup is judged at SS with 5% OCV and hold at FF. A budget
counts from the mean clock arrival at the registers of its clock, as the
sign-off does, unless it says "at the pin".

Constraint files
----------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dalkey_ssr_full.sdc``, ``_half.sdc``, ``_shift.sdc``
     - the top's modes: clocks, case analysis, lane inputs, test-mode pins
   * - ``dalkey_ssr_common.sdc``
     - margins, environment, derates, the partitions' unused answer bits,
       asynchronous inputs and the hclk and cclk crossings of the top, in every
       mode
   * - ``dalkey_ssr_interfaces.sdc``
     - sector streams, AHB-Lite and scan ports of the top in ``full`` and
       ``half``
   * - ``ssr_port_full.sdc``, ``_half.sdc``, ``_shift.sdc``
     - the partition's modes: clocks, case analysis, lane inputs, scan ports
   * - ``ssr_port_common.sdc``
     - margins, environment, derates, the cclk interface, resets and the
       crossings of the partition, in every mode
   * - ``ssr_port_views.sdc``
     - the partition's clocks alone, for its timing views (see below)

A mode file sources its shared parts from its own folder, so a tool that reads
a copy of it must source the original instead. The files use the helper
``at_mean_arrival`` from the sign-off installation, which gives a clock and the
register nearest its mean arrival once the tree is built.

Margins and environment
-----------------------

.. list-table::
   :header-rows: 1

   * - Clocks
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``lclk_full_<p>`` (partition: ``lclk_full``), ``cclk``
     - 891
     - 27
     - 8
   * - ``lclk_half_<p>`` (partition: ``lclk_half``)
     - 1782
     - 53.5
     - 8
   * - ``hclk`` (top only)
     - 4000
     - 120
     - 8
   * - ``tclk``
     - 10000
     - 300
     - 8

Setup uncertainty is 3% of the period, rounded up (26.73 becomes 27). Cells and
nets carry a derate of 5% early and late at both levels, and the bin memories,
which have a typical view only, 10%. Every input, clocks included, is driven by
``BUFx4_ASAP7_75t_L``, and every port carries 10 fF.

The partition edge
------------------

All traffic between a partition and the column runs on cclk: the stub word out
of the partition, the register bus into it and the register answer back. The
wires cross up to 260 um, through channels that hold repeaters only, so each
side registers the signal right at its pins. We split the cclk period the same
way for all three.

.. list-table:: Stub word and register answer, partition register to column register
   :header-rows: 1

   * - Share
     - Budget
   * - partition: clock to output, buffer and wire to its pin
     - 150
   * - wires and channel repeaters
     - 350
   * - column: setup, clock skew and clock OCV
     - 190
   * - setup uncertainty
     - 27
   * - margin, left to the column
     - 174

The register bus runs the other way with the same shares: the column's register
and buffer take 150 ps and the wires 350 ps, and the partition keeps the
column's 190 ps and the margin. At the partition's pins this gives:

.. list-table:: Budgets at the partition's cclk pins
   :header-rows: 1

   * - Pins
     - Delay
     - Max
     - Min
   * - ``reg_sel``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - input
     - 500 (150 + 350)
     - -50
   * - ``stub_valid``, ``stub_word``, ``reg_ack``, ``reg_rdata``
     - output
     - 714 (891 - 27 - 150)
     - 0

The input minimum follows from the cclk skew between the column's registers
and a partition's, which may reach 100 ps. The column's clock to output and the
shortest wire cover about 50 ps of it, and the partition takes the other 50 ps
as hold margin at its inputs. At the outputs the partition gives no hold
margin: the first routed port missed hold at FF by 30 ps on these pins with a
minimum of -50, and the delay that would have mended it cost about twice as
much setup at SS out of the 150 ps budget. The column's side of these paths
has up to 260 um of wire and its repeaters, so it holds them, and the column's
own check, through the partition's views, covers the actual skew.

No port register uses answer bits 25 to 27, 30 or 31 (see *DALKEY-SSR
interface*, section "Registers"). A partition ties them to 0, so its views give
them no arc, and the top holds them at 0 by case analysis to keep the column's
answer registers for them constrained.

Lane inputs
~~~~~~~~~~~

The PHY abuts the block, and the column adds only the edge strip's buffers
between a top lane pin and the partition's pin. Both levels therefore use the
same lane budget, at the pin of the word clock: valid 356 ps (``full``) or
713 ps (``half``) after the edge, and changing from the edge on. The strip
buffers on a lane and on its port's word clocks must delay both alike, because
the partition's check has no room for a difference. The capture window against
the tree latency is worked out in *DALKEY-SSR design plan*, section "Budgets".

Resets and bc0
~~~~~~~~~~~~~~

``bc0``, ``rst_core_n`` and ``rst_lane_n`` are asynchronous and go straight
into two-stage synchronizers. Each is bounded by one cclk period from the top
pin to the first stage: 450 ps for the column's wires up to a partition's reset
pins, and 400 ps from there to the partition's first stage. They have no hold
check.

Clock crossings
~~~~~~~~~~~~~~~

Every crossing between asynchronous clocks is bounded by one cclk period,
measured without clock latency, and has no hold check. A clock-group or a
false path would leave it unbounded.

.. list-table::
   :header-rows: 1

   * - Level
     - Clocks
     - What crosses
   * - partition
     - word clocks to cclk
     - Gray pointers and counts, lock, idle and mux status in synchronizers,
       and the asynchronous FIFO's words once their pointer has crossed
   * - partition
     - cclk to word clocks
     - enables, rate select, soft reset and read pointer in synchronizers, and
       the lane constants, written only while their lane is disabled and idle
   * - partition
     - ``lclk_full`` and ``lclk_half``
     - each side's enable to the other side's synchronizer in the rate mux
   * - partition
     - tclk and the others
     - in ``shift`` the lane domain runs on tclk and meets cclk as above, and
       the rate mux's enable flip-flops stay on the raw word clocks
   * - top
     - hclk and cclk
     - the register bridge's request and acknowledge in synchronizers, with
       address, data and the core's reset status held or synchronized

Modes and the partition views
-----------------------------

The case analysis that picks a clock lives where the mux is. In a partition it
sits on the enables of the rate mux (``u_rate_mux/u_and_full/u_cell/B`` and
``u_rate_mux/u_and_half/u_cell/B``) and on ``test_mode``. At the top the
partitions are blocks, and the top cannot name their inner pins.

One view of a partition serves all three modes of the top, because the
sign-off takes one Liberty file per corner. We therefore write the views from
``ssr_port_views.sdc``, which holds no mode: every clock reaches the lane
domain, and the views carry the lane, scan and reset pins against each of the
partition's clock pins. Each mode of the top then holds at 0 the clock pins
that its rate muxes shut off, so that only the arcs of the live clock remain.
The views carry no margins, derates or drivers, because the top applies its
own. A view written from ``ssr_port_full.sdc`` would have no half-rate or test
arcs, and the half-rate lane budget could not be checked at the top.

.. list-table::
   :header-rows: 1

   * - Mode
     - Partition pins held at 0 by the top
     - Top lane inputs against
   * - ``full``
     - ``lclk_half``, ``tclk``
     - ``lclk_full_<p>`` at the pin
   * - ``half``
     - ``lclk_full``, ``tclk``
     - ``lclk_half_<p>`` at the pin
   * - ``shift``
     - ``lclk_full``, ``lclk_half``
     - tclk

Test mode
---------

In ``shift`` every tree of the top runs from tclk through its test mux, and
``scan_en`` is left free, so shift and capture are both timed. At the top, the
logic around the block is taken to run on tclk as well, and to use 4000 ps of
its period at every pin, in and out, with a minimum of 0.

A partition cannot be timed quite the same way. In test mode the column
drives tclk onto a partition's cclk pin, but any clock on that pin is held to
cclk's period by the specification's limits. The partition's ``shift`` mode
therefore times its cclk tree on cclk and its lane tree on tclk. Both clocks
have an edge at 0, so the hold check between the trees at that common edge is
the capture hold of the chip, and it stays. Setup between them is bounded by
5000 ps, half the tclk period, in place of the cclk period that stands in for
tclk there.

That hold check only means something if both trees start from the same
instant in the chip, and they do not. From its pin, tclk reaches the lane
registers through the wire from the east edge to the rate mux, the test mux
and the lane tree of 6,600 registers, while the cclk tree from its pin has 800
registers. Against pins that switch together, the lane tree's mean arrival
came 121 ps after the cclk tree's at SS and 68 ps after it at FF in the first
routed partition, and hold repair padded every short path from cclk into the
lane domain, 2,181 buffers in all (run ``hold_buffers``).

We balance the two trees at their roots instead. In test mode the column
brings tclk to the ``tclk`` pin ahead of the ``cclk`` pin by the difference of
the two trees' mean arrivals, so that both trees reach their registers
together. The lead differs by corner, because the lane tree has more cells:

.. list-table::
   :header-rows: 1

   * - Corner
     - Lane tree from ``tclk``, mean
     - cclk tree from ``cclk``, mean
     - Lead of ``tclk`` at the pins
   * - SS
     - 315.6
     - 174.8
     - 141
   * - TT
     - 233.2
     - 127.4
     - 106
   * - FF
     - 186.8
     - 101.0
     - 86

The column meets the lead to within 15 ps at SS (``TEST_CLOCK_LEAD`` and
``TEST_CLOCK_TOLERANCE`` of its clock tree settings). Because the column's
paths to the two pins are made of the same kind of cells as the partition's
trees, the lead follows the corners as the trees do, and flat timing checks
it at TT and FF. The partition's ``shift`` constraints carry this budget as a
source latency on tclk of minus the lead, 15 ps either way, against cclk at 0.
The sign-off runs each corner in a session of its own and names it in
``SIGNOFF_ROLE``. The flow times shift mode twice, once at SS and once at FF,
and names the corner in ``TIMING_ROLE``. A constraint of one value for every
corner would have to cover the leads of SS and FF at once, a window of 85 ps,
and would pad both directions between the trees.

To make the lead, the column delays its whole cclk tree in test mode, with
buffers in front of the cclk mux's tclk input, and then trims each
partition's ``tclk`` pin. The functional cclk tree is unchanged. At the top
the same thing happens once more. In test mode the hclk tree takes tclk
through its own mux, and it is much shallower than the cclk tree, which also
carries the partitions' cclk trees. Buffers in front of the hclk
mux's tclk input, and only there, bring the mean arrival of the hclk tree to
that of the cclk tree in test mode, so capture across the register bridge needs
no padding. The functional hclk tree is unchanged.

The scan ports are routed like the register bus and get its setup budgets, 500
at ``scan_in`` and ``scan_en`` and 714 at ``scan_out``, with a minimum of 0,
because the column's wiring to them carries the hold margin as for the stub
outputs. Both chains of a partition begin and end in its lane tree, so
``scan_in`` and ``scan_out`` count against the lane clock of the mode alone.
``scan_en`` reaches both trees and counts against cclk and, with a second
delay, against the lane clock. Outside ``shift`` the same budgets hold with
``scan_en`` at 0. At the top, outside ``shift``, the scan ports get 150 ps at
the inputs and 364 ps at the outputs, which leaves each partition its own
budget behind 350 ps of wire.

Port budgets for the sign-off
-----------------------------

The sign-off holds each level's constraints to the port budgets of its
configuration. The specification's limits give the top's functional budgets.
The partition's budgets are all derived here:

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input (min, max)
     - Output (min, max)
     - Counted from
   * - ``lane*``
     - ``full``
     - 0, 356
     -
     - the pin
   * - ``lane*``
     - ``half``
     - 0, 713
     -
     - the pin
   * - ``lane*``
     - ``shift``
     - 0, 4000
     -
     - the mean arrival
   * - ``reg_sel``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - all
     - -50, 500
     -
     - the mean arrival
   * - ``stub_valid``, ``stub_word``, ``reg_ack``, ``reg_rdata``
     - all
     -
     - 0, 714
     - the mean arrival
   * - ``scan_in``, ``scan_en``
     - all
     - 0, 500
     -
     - the mean arrival
   * - ``scan_out``
     - all
     -
     - 0, 714
     - the mean arrival
   * - every port
     - all
     - driver ``BUFx4_ASAP7_75t_L``, load 10 fF
     -
     -

The top adds budgets of its own for the pins that the limits leave open:

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input (min, max)
     - Output (min, max)
   * - ``scan_in``
     - ``full``, ``half``
     - 0, 150
     -
   * - ``scan_out``
     - ``full``, ``half``
     -
     - 0, 364
   * - lanes, AHB inputs, ``hresetn``, ``scan_en``, ``scan_in``
     - ``shift``
     - 0, 4000
     -
   * - sector streams, AHB outputs, ``scan_out``
     - ``shift``
     -
     - 0, 4000
