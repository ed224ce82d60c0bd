DALKEY-SSR integration
======================

DALKEY-SSR reaches the chip as one routed block, ``dalkey_ssr``, of
566.838 x 141.480 um. The eight ``ssr_port`` partitions sit inside it in a
row, four on each side of the central column (x = 248.292 to 318.292 um, run
``top_routed``), and are wired to the column inside the block, so the chip sees
only the top's pins. Every signal pin lies on the south or the north edge. The
lane PHY abuts the south edge, and the supply enters from bumps on the M9
straps. The pins and registers are specified in *DALKEY-SSR interface*, and
the budgets below are derived in *DALKEY-SSR timing budgets*.

Pins
----

Each signal pin is an M5 shape of 0.024 x 0.4 um at the die edge. The east
and west edges carry none. Coordinates are pin centres from the die's lower
left corner, read from the routed DEF of the top of commit ed74b4f, which is
the layout of run ``hold_buffers``. The pin script and the port outline have
not changed since run ``top_routed``, which counted the same 592 pins under the
ports, 142 stream pins south and 135 pins north.

South edge
~~~~~~~~~~

Each lane bit and word clock of a port has its top pin straight below the
port's own pin, so the PHY's lanes land in the order of the ports. From west to
east the lane numbers rise under every port. Under ports 0 to 3 the bits of a
lane run from 0 to 7, and under the mirrored ports 4 to 7 they run from 7 to 0.
The two word clocks of port p sit in the middle of its lane group, inside top
lane 9p+4 between its bits 3 and 4, right at the port's rate mux.

.. list-table:: South edge, west to east (x in um)
   :header-rows: 1

   * - Under
     - Pins
     - First and last pin
     - ``lclk_full_<p>``
     - ``lclk_half_<p>``
   * - port 0
     - ``lane0_data[0]`` to ``lane8_data[7]``
     - 5.052, 55.692
     - 29.772
     - 30.444
   * - port 1
     - ``lane9_data[0]`` to ``lane17_data[7]``
     - 66.252, 116.892
     - 90.972
     - 91.644
   * - port 2
     - ``lane18_data[0]`` to ``lane26_data[7]``
     - 127.452, 178.092
     - 152.172
     - 152.844
   * - port 3
     - ``lane27_data[0]`` to ``lane35_data[7]``
     - 188.652, 239.292
     - 213.372
     - 214.044
   * - column
     - ``sector0_data[0]`` to ``sector1_valid``
     - 249.276, 317.292
     -
     -
   * - port 4
     - ``lane36_data[7]`` to ``lane44_data[0]``
     - 327.324, 377.964
     - 353.244
     - 352.572
   * - port 5
     - ``lane45_data[7]`` to ``lane53_data[0]``
     - 388.572, 439.212
     - 414.492
     - 413.820
   * - port 6
     - ``lane54_data[7]`` to ``lane62_data[0]``
     - 449.820, 500.460
     - 475.740
     - 475.068
   * - port 7
     - ``lane63_data[7]`` to ``lane71_data[0]``
     - 511.068, 561.708
     - 536.988
     - 536.316

The 74 pins of a port spread over 50.64 um. Most are 0.624 or 0.672 um apart
(13 or 14 M5 tracks), and the step grows to 1.104 to 1.2 um where the pins skip
one of the port's M5 supply straps, which lie 5.4 um apart. Under the column
the 142 stream pins follow in name order, 0.48 um apart with a few steps of
0.528 um that come from snapping to the M5 track grid.

.. list-table:: South edge under the column (x in um)
   :header-rows: 1

   * - Pins
     - x
   * - ``sector0_data[0]`` to ``sector0_data[63]``
     - 249.276 to 279.660
   * - ``sector0_last``
     - 280.140
   * - ``sector0_slot[0]`` to ``sector0_slot[4]``
     - 280.620 to 282.588
   * - ``sector0_valid``
     - 283.068
   * - ``sector1_data[0]`` to ``sector1_data[63]``
     - 283.548 to 313.932
   * - ``sector1_last``
     - 314.412
   * - ``sector1_slot[0]`` to ``sector1_slot[4]``
     - 314.892 to 316.812
   * - ``sector1_valid``
     - 317.292

North edge
~~~~~~~~~~

The other 135 pins spread in name order over the column, from x = 249.276 to
317.292 um, 0.48 or 0.528 um apart.

.. list-table:: North edge, west to east (x in um)
   :header-rows: 1

   * - Pins
     - x
   * - ``bc0``
     - 249.276
   * - ``cclk``
     - 249.804
   * - ``haddr[0]`` to ``haddr[15]``
     - 250.284 to 257.916
   * - ``hclk``
     - 258.444
   * - ``hrdata[0]`` to ``hrdata[31]``
     - 258.924 to 274.668
   * - ``hready``, ``hreadyout``, ``hresetn``, ``hresp``, ``hsel``
     - 275.196 to 277.212
   * - ``hsize[0]`` to ``hsize[2]``
     - 277.692 to 278.748
   * - ``htrans[0]``, ``htrans[1]``
     - 279.228, 279.756
   * - ``hwdata[0]`` to ``hwdata[31]``
     - 280.236 to 295.980
   * - ``hwrite``
     - 296.508
   * - ``rst_core_n``, ``rst_lane_n``
     - 296.988, 297.516
   * - ``scan_en``
     - 297.996
   * - ``scan_in[0]`` to ``scan_in[17]``
     - 298.524 to 307.164
   * - ``scan_out[0]`` to ``scan_out[17]``
     - 307.644 to 316.284
   * - ``tclk``
     - 316.764
   * - ``test_mode``
     - 317.292

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Reaches
   * - ``lclk_full_<p>``
     - south, under port p
     - 0.891 ns
     - lane logic of port p at full rate
   * - ``lclk_half_<p>``
     - south, under port p
     - 1.782 ns
     - lane logic of port p at half rate
   * - ``cclk``
     - north
     - 0.891 ns
     - the column and the cclk side of every port
   * - ``hclk``
     - north
     - 4.0 ns
     - AHB-Lite slave and the hclk side of the register bridge
   * - ``tclk``
     - north
     - 10.0 ns
     - every tree in test mode

The clocks are asynchronous to each other. Each is timed with a 50% duty
cycle, a setup uncertainty of 3% of its period and 8 ps of hold uncertainty,
and these margins must also cover the jitter of the clocks that the chip
delivers. A duty cycle other than 50% is not covered.

Each port needs both of its word clocks running whenever the block is powered,
also when all its lanes run at one rate. The rate mux is glitch-free and can
only leave a clock that is still running, so a rate switch at a port with a
stopped word clock can leave that port without a lane clock. A word clock may
run slightly fast of cclk. The port's asynchronous FIFO then makes the merge
wait a cycle now and then, and no stub is lost (bench run ``merge_saturate``,
200 ppm fast). The specification
allows no pulse at the mux output shorter than half a full-rate period, which
is exactly a 50% phase of ``lclk_full``, so any duty-cycle error of
``lclk_full`` at the pin eats straight into that bound.

With ``test_mode`` at 1, every tree of the block runs from tclk: the column's
cclk and hclk trees through test muxes at their roots, and each port's lane
tree through the test mux behind its rate mux. The ports' cclk pins then carry
tclk as well. The test muxes are plain gates for a static select (AND-OR cells
at the top, NAND cells in the ports from release 1.1), so register contents
are not kept across a change of ``test_mode``, and the block is reset after it
leaves test mode. In the functional modes a port's test mux holds tclk off its
clock path, so tclk may run or stand at either level there. In service
``test_mode`` and ``scan_en`` are held at 0.

.. list-table:: Clock trees, the specification's targets
   :header-rows: 1

   * - Tree
     - From
     - Insertion
     - Skew
   * - word clock of a port
     - the rate mux output
     - 420 ps
     - 80 ps
   * - cclk
     - the ``cclk`` pin to the ports' registers
     - 600 ps
     - 100 ps
   * - hclk
     - the ``hclk`` pin
     - 350 ps
     - 80 ps

The measured figures stand with their runs in the README, section "Status".

Rate switch
~~~~~~~~~~~

A port changes rate through its CONTROL register (bit 0 the rate, 1 for half,
and bit 1 the lane soft reset) while the other seven ports carry on without
loss. For port p the registers lie at 16'h8000 + 16'h100 * p plus the offset
below. Switching port 2 to half rate, for example, takes these accesses:

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Example, port 2 to half rate
   * - 1
     - write CONTROL (offset 16'h4C) with bit 1 set and the present rate
     - write 32'h2 to 16'h824C
   * - 2
     - write CONTROL with bit 1 set and the new rate
     - write 32'h3 to 16'h824C
   * - 3
     - read STATUS (offset 16'h54) until bits 29:28 show the new clock
       (2'b10 for half, 2'b01 for full)
     - read 16'h8254
   * - 4
     - write CONTROL with bit 1 clear and the new rate
     - write 32'h1 to 16'h824C

The switch itself takes a few periods of each word clock. If STATUS has not
changed 1 us after step 1, a word clock has stopped and software gives up.
After step 4 the port's lanes hunt again and need three frames each to lock.
The procedure and its hazards are specified in *DALKEY-SSR interface*,
section "Rate switch".

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, it resets
     - It leaves
   * - ``rst_core_n``
     - every cclk register of the top and the ports: the crossing counter
       (no longer aligned), bins, scheduler, sorter, streams, counters and
       port registers. Every lane enable returns to 0 and every rate bit to
       full, so the lanes empty and go idle and the rate muxes move to
       ``lclk_full``.
     - lane domains, AHB slave
   * - ``rst_lane_n``
     - the lane domain of every port: aligners (unlocked), formatters, lane
       FIFOs, merge, the write side of the asynchronous FIFO and DROP_COUNT
     - cclk registers, AHB slave
   * - lane soft reset (CONTROL bit 1 of a port)
     - the lane domain of that port, as ``rst_lane_n`` does for all eight
     - every other port
   * - ``hresetn``
     - the AHB slave and the accesses of the register bridge's hclk side
     - the bridge's handshake with cclk, everything on cclk and the word clocks

``rst_core_n`` and ``rst_lane_n`` are asynchronous at the pins and pass reset
synchronizers in each domain that they reset, so they act only while that
domain's clock runs. ``rst_core_n`` must stay low for at least 16 ns and
``rst_lane_n`` for at least 12 ns. ``hresetn`` is released synchronously to
hclk, and the first transfer after its release is taken.

At power-up the rate muxes start in an unknown state, and they settle on
``lclk_full`` only once ``rst_core_n`` has returned their selects to full,
which it does within its first 15 cclk cycles after the synchronizer. The lane
domains then take their reset from the mux output. The shortest power-up
reset, all three pins low together for 16 ns from an unknown state and
released on one hclk edge, is simulated by the bench run ``resets``, with an
access in the first cycle after it (which ends with ERROR and has no effect)
and traffic afterwards. ``make check-power-up`` repeats that run from an
unknown four-state start, from eight random two-state starts, and with every
rate mux started in one of the slowest states and word clock phases that a
search over all of them finds (run ``release_1_6``). In the slowest start a
mux gives its first full-rate edge only 16.73 ns after power-up, after the
release, but passes half-rate edges before it, so every lane reset
synchronizer sees at least five clean edges while ``rst_lane_n`` is low,
where it needs three. From some start
states both word clocks pass a mux at once for a few nanoseconds, and its
output then carries phases far shorter than 445.5 ps while the resets are
still low. We therefore still recommend holding the resets well beyond the
minimum and starting the block as the other bench runs do:

#. Start cclk, hclk and both word clocks of every port, with ``test_mode``
   and ``scan_en`` at 0.
#. Hold ``rst_core_n``, ``rst_lane_n`` and ``hresetn`` low together with the
   clocks running, for 50 ns or more (the benches hold them 48 to 60 ns).
#. Release ``rst_lane_n``, then ``rst_core_n`` three cclk cycles later.
   ``hresetn`` is released on an hclk edge, before or after the other two.
#. Read ID (16'h0000) until it ends with OKAY. The register bridge answers
   ERROR for a few hclk cycles more, while it still sees the core in reset.
#. Write ORBIT_OFFSET, the module constants of every lane (LANE_CONST0 and
   LANE_CONST1) and each port's SECTOR_BOUNDARY, switch the half-rate ports
   as above, and then set LANE_ENABLE.
#. Let ``bc0`` run. Its first pulse aligns the crossing counter, and packets
   follow from the crossing after it.

ORBIT_OFFSET must be written before the first ``bc0``. A later change moves
the position the counter expects, so the next pulse is off count, and the
counter re-aligns only on the pulse after it, an orbit later. That
re-alignment flushes the bins, suppresses packets and counts in
REALIGN_COUNT. A module constant or the sector boundary can only be written
while its lane (or every lane of the port) is disabled and idle.

Timing budgets at the pins
--------------------------

A budget counts either from the clock edge at the block's clock pin or from the
edge as it reaches the block's registers on that clock on average (the mean
arrival), which is the pin edge plus the block's mean insertion delay. The
mean arrival differs by corner, and the hand-off constraints name the register
that sign-off took as its reference at each corner. An input budget is the
time that the chip takes outside the block before the pin, and an output
budget is the time left to the chip after it. Times are in ps, as minimum and
maximum.

.. list-table::
   :header-rows: 1

   * - Pins
     - ``full``
     - ``half``
     - ``shift``
   * - ``lane<n>_data`` (input)
     - 0, 356 from ``lclk_full_<p>`` at the pin
     - 0, 713 from ``lclk_half_<p>`` at the pin
     - 0, 4000 from the mean tclk arrival
   * - ``sector<s>_*`` (output)
     - 0, 400 from the mean cclk arrival
     - as ``full``
     - 0, 4000 from the mean tclk arrival
   * - AHB inputs and ``hresetn``
     - 0, 2000 from the mean hclk arrival
     - as ``full``
     - 0, 4000 from the mean tclk arrival
   * - ``hrdata``, ``hreadyout``, ``hresp`` (output)
     - 0, 2000 from the mean hclk arrival
     - as ``full``
     - 0, 4000 from the mean tclk arrival
   * - ``scan_in`` (input)
     - 0, 150 from the mean cclk arrival
     - as ``full``
     - 0, 4000 from the mean tclk arrival
   * - ``scan_out`` (output)
     - 0, 364 from the mean cclk arrival
     - as ``full``
     - 0, 4000 from the mean tclk arrival
   * - ``scan_en``
     - held at 0
     - held at 0
     - 0, 4000 from the mean tclk arrival
   * - ``test_mode``
     - held at 0
     - held at 0
     - held at 1
   * - ``bc0``, ``rst_core_n``, ``rst_lane_n``
     - at most 891 from the pin to the first synchronizer stage, no hold
     - as ``full``
     - as ``full``

The lane, stream and AHB budgets of ``full`` and ``half`` are the
specification's. The others are the block's own, set where the
specification's limits leave a pin open. Every pin is driven by
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

The lane budget is the one the PHY sees. At the pins a lane bit is valid from
356 ps after the rising edge of its port's ``lclk_full_<p>`` until that clock's
next rising edge (713 ps and ``lclk_half_<p>`` at half rate), and it may
change from that edge on. A sector output, on the other hand, gives the chip
400 ps of the cclk period counted from the block's mean cclk arrival, so
those 400 ps begin only after the block's cclk insertion delay. The hand-off
timing models carry it in their clock-to-output times from the ``cclk`` pin.
``bc0``, ``rst_core_n`` and ``rst_lane_n`` have no timing relation to any
clock. ``bc0`` must be at least two cclk periods wide, ``rst_core_n`` low for
at least 16 ns and ``rst_lane_n`` for at least 12 ns.

Power grid and bumps
--------------------

The block's supply pins are its M9 straps. Each rail has its bumps on its own
50 um grid, with VSS 25 um off VDD in x and in y, and the pattern is centred on
the die. Each bump is a 16 um pad. The first column of each rail lies at
``BUMP_COLUMN_X`` and its first row at ``BUMP_ROW_Y`` of the top's flow
settings (``flow/dalkey_ssr/config.mk``).

.. list-table:: Bump pad centres (um)
   :header-rows: 1

   * - Rail
     - x
     - y
     - Pads
   * - VDD
     - 8.42 + 50i, i = 0 to 11 (8.42 to 558.42)
     - 8.24, 58.24, 108.24
     - 36
   * - VSS
     - 33.42 + 50i, i = 0 to 10 (33.42 to 533.42)
     - 33.24, 83.24, 133.24
     - 33

The columns of both rails are centred on x = 283.42 um (the die's middle is
283.419), and the six rows of both rails on y = 70.74 um, the die's middle.
Under each column of a rail's pads lies a band of five M9 straps of that rail,
1.6 um wide and 3.8 um apart (centres at the pad's x and 3.8 and 7.6 um either
side), running the full height of the die. The M9 layer therefore alternates
between a VDD band and a VSS band every 25 um, 60 VDD straps in 12 bands and 55
VSS straps in 11. Below it, M8 carries 1.6 um straps in VDD and VSS pairs every
5.4 um across the whole die, joined by via stacks to the M5 straps of the
column, the channels and the ports.

The specification allows 3% of static IR drop on each rail, from the bumps to
the cells. The grid shares it as 2.75% for the top (19.25 mV at the 0.7 V of
the typical corner, from the bumps to the ports' M5 pins and to the top's
cells) and 0.25% inside a port (1.75 mV from its M5 pins to its cells). The
analysis models each pad as 25 feed points, five along each M9 strap of its
rail under the pad, and counts the drop from there. The resistance of the bump
and the package is therefore outside the 3%, and a pad that moves off its band
no longer matches the model. The feed points are written into the top's
sign-off configuration from the flow settings, and ``make check-bumps`` checks
that each lies on an M9 strap of its rail in the routed layout.

The column's grid is designed for each SRAM at the power that its Liberty
gave on the bench's workload with its clocks running in every cycle, 6.17 mW
(run ``top_signoff``). Each port has M1 and M2 rails, M5 straps that are its
supply pins, and since release 1.3 M3 straps between the M5 straps that tie
the rails of neighbouring rows together. The M3 straps lie inside the port
and change neither its pins nor its LEF.

Power and drop are given on the sustained load: the full-load phase of the
bench's workload, where cclk and every word clock run at their rates and each
lane carries three stubs a crossing (5,400 to 6,100 ns of the run). There a
port draws 5.71 mW and the whole block 86.35 mW at TT, of which 21.9 mW in the
eight SRAMs (2.74 mW each by their typical-only Liberty, which puts no energy
on the address and data pins). The drop is 0.137% inside a port and 1.30% from
the bumps to the top's cells, 1.44% in all against the specification's 3%
(run ``release_1_3``, record ``power_window_release_1_3``). The block's power
follows its load: the SRAMs' clocks run only in cycles that write or read,
and a port's lanes draw less when they carry fewer stubs.

The figures of releases 1.0 to 1.2 were counted over the whole workload run,
whose bring-up and register configuration, most of its 9,621 ns, run with the
word clocks stopped. They gave the lane domains about a sixth of their rate:
30.7 mW in all and 1.73 mW a port for release 1.2, with drops of 0.69% and
0.17%. On the window the same layouts draw 94.6 mW in all and 6.80 mW a port,
with drops of 1.03% at the top and 0.342% in a port, over the port's 0.25%
share (record ``power_window_release_1_2``). A chip that planned its supply on
the figures of releases 1.0 to 1.2 should take these instead. The derivation
is in *DALKEY-SSR design plan*, sections "Power grid and IR drop" and "Power
and drop on the sustained workload (release 1.3)".

Scan
----

Every register is a scan flop except the flip-flops of the synchronizers and
the rate muxes. The 18 chains are stitched by placement and kept together by
clock tree and clock gate.

.. list-table:: Scan chains (run ``scan_shift``)
   :header-rows: 1

   * - Chains
     - Through
     - Flops
     - Lockup latches
     - Inverting
   * - 2p, p = 0 to 7
     - port p, lane tree
     - 3,508
     - 0
     - no
   * - 2p+1
     - port p, lane tree, cclk tree and back
     - 3,507
     - 2
     - yes
   * - 16
     - the top, cclk tree
     - 3,089
     - 0
     - yes
   * - 17
     - the top, cclk and hclk trees
     - 3,089
     - 2
     - yes

The chains of a port begin and end in its lane tree. Where a chain passes from
one tree to another, a lockup latch holds the last bit of the first segment for
half a tclk cycle, because the trees have different insertion delays even when
both run from tclk. The run shifted every chain at once through the routed
netlists of both levels with tclk at 100 MHz (at the top with the other clocks
held low), and every bit came out after the traced number of flops with the
traced polarity. It checked connection, order and polarity, not timing or
capture.

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and clocks tclk
with the period the block is timed at, 10 ns (100 MHz). ``scan_en`` also opens
every clock gate, whose test enable it drives. The longest chain takes 3,508
tclk cycles, 35.1 us a load at 100 MHz. For capture ``scan_en`` goes to 0 with
``test_mode`` still at 1. The ``shift`` mode leaves ``scan_en`` free, so both
are timed. In test mode the test pins use 4000 ps of the tclk period outside
the block (see the table of budgets).

The chip drives tclk at the top's ``tclk`` pin alone. Inside the block the
column brings tclk to each port's ``tclk`` pin ahead of that port's ``cclk``
pin by the lead given in *DALKEY-SSR timing budgets*, section "Test mode", so
that the port's lane tree and cclk tree reach their registers together during
capture. The lead differs by corner and is made within the top's own clock
trees, so it needs nothing from the chip.

Hand-off views
--------------

The views come from the layouts that sign-off judged. From a clean checkout::

   make signoff
   make handoff

``make signoff`` builds release 1.6, with the port and the top laid out anew
from the RTL on release 1.0's floorplan and the rate mux and lane-input ECOs
on the port. It runs the sign-off command on the ECO's port and then on the top, and
runs the own checks. Earlier releases build the same way from their own
commits (README, section "Running"). ``make handoff`` then writes the views of
those levels into ``build/handoff/``, one folder a level (``ssr_port/`` and
``dalkey_ssr/``), with ``manifest.tsv`` (size and sha256 of every file) and
``sources.txt`` (the databases read and each sign-off run's verdict). It stops
before writing anything unless each level's sign-off run judged the layout and
GDS that stand in its final folder now, the top was built on the port's
present LEF, Liberty and GDS, and the top's merged GDS holds the port's layout
cell by cell.

.. list-table::
   :header-rows: 1

   * - File (LEVEL is ``ssr_port`` or ``dalkey_ssr``)
     - Contents
     - Made by
   * - ``LEVEL.odb``
     - the routed database in the router's own format
     - a copy of the flow's final database
   * - ``LEVEL.def``, ``LEVEL.gds``
     - the routed layout, the top's GDS with the port's merged in
     - copies from the level's final folder
   * - ``LEVEL.lef``
     - the abstract
     - the port's from its views (``make port-views``), the top's written
       from its routed database with the occupied layers blocked
   * - ``ssr_port_CORNER.lib``, CORNER = SS, TT, FF
     - the port's timing models
     - copies of the port's views, the same the top was built on
   * - ``dalkey_ssr_MODE_CORNER.lib``, MODE = full, half, shift
     - the top's timing models, one a mode and corner
     - written in a session of that corner alone, from sign-off's netlists
       and parasitics of both levels with the ports linked in as netlists,
       and the mode's constraints without their drivers
   * - ``LEVEL.v``, ``LEVEL_supplies.v``
     - the final netlist without and with supply pins
     - written from the routed database. The first leaves out the cells that
       have supply pins only (taps, decaps and fill), and the second keeps
       every cell for LVS and power at the chip.
   * - ``LEVEL_CORNER.spef``
     - parasitics at SS, TT and FF
     - sign-off's own extraction, from the run that judged the layout
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of each mode as sign-off read them at each corner
     - the committed constraints with the files they source written in,
       each mean-arrival reference replaced by the register that sign-off
       took at that corner, and the values of the sign-off's variables at
       that corner (mode, corner and timing role) written in at the top, so
       that each file holds its own corner's values, such as the tclk lead of
       the port's shift mode. Each is read back on its routed level in a
       session without those variables and must give sign-off's constraints
       again, clock latencies included.
   * - ``dalkey_ssr/model_against_flat.rst``
     - the top's timing models against flat timing at the top's pins, each
       mode and corner
     - the same arcs timed flat, with the ports as routed netlists. No arc
       may be optimistic by more than the tolerance given there.

Reading the top's models
~~~~~~~~~~~~~~~~~~~~~~~~

Each top model carries the constraints' 5% on-chip variation (0.95 early and
1.05 late). Its setup checks count late data against an early clock, and its
hold checks early data against a late clock. Every clock-to-output time comes as two arcs from the clock pin, a late one for
maximum delay and an early one, marked ``sdf_cond : "1'b1"``, for minimum
delay. In the same way ``max_clock_tree_path`` is late and
``min_clock_tree_path`` early. The chip reads the one model of a mode and
corner for both minimum and maximum timing (``read_liberty`` without ``-min``
or ``-max``), and the timer then takes the late arc for setup and the early
one for hold. The chip's own delay derate must leave the block out, or the
variation is counted twice::

   set_timing_derate -early -cell_delay 1.0 [get_lib_cells */dalkey_ssr]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells */dalkey_ssr]

The chip's wires up to the block's pins keep the chip's derate. Note that the
clock-to-output times include the block's clock insertion. With propagated
clocks at the chip the timer counts them in full, and with ideal clocks it
takes the model's clock tree arcs back off them.

``model_against_flat.rst`` compares every setup, hold and clock-to-output arc
of the nine models with flat timing of the routed top at ideal edges and
10 fF. No arc may be optimistic by more than 1 ps, which covers the timer's
straight-line interpolation of the output tables between their load points.
The figures are in *Hand-off views of both levels*, section "Timing models
against flat timing".

The models also give ``bc0``, ``rst_core_n`` and ``rst_lane_n`` setup arcs
against cclk. These inputs are asynchronous, and the chip replaces the arcs
with a maximum delay of 891 ps from each pin, which the comparison does not
cover.

Open items
----------

Release 1.6 (commit 3b6782e) is signed off at both levels by one ``make
signoff`` with the release bars, and the hand-off views come from that run
(run ``release_1_6``). It holds each port's rate mux select while a switch is
in progress, so that a rate write or a core reset during a switch takes
effect once the switch is over (*DALKEY-SSR interface*, sections "Resets",
"Rate switch" and "Where requests meet"), and both levels are laid out anew from their RTL on the
floorplans of release 1.3: the port on release 1.0's floorplan,
with release 1.1's outline, rows, pins, pin order and supply pins, and the top
on release 1.1's floorplan, with the same die, rows, macro places, pins, pin
order and supply wiring, so the chip's floorplan takes both unchanged. The
port's LEF equals release 1.2's byte for byte and the top's release 1.1's.
Liberty views, GDS, netlists, parasitics and the top's timing models are new
with the new layouts. Releases 1.0 to 1.5 (commits 08c9d53, 2c01fd0, b0e39f1,
f3eed4b, bd17ef2, 2f2a7fb and 4924592) stay signed off. What stays open is listed in
``signoff/pending`` and in the README, section "Open items", and the limits of
the checks in *DALKEY-SSR sign-off and own checks*, section "What the checks
leave out". Of those, these matter for the chip:

* The power and drop figures of releases 1.0 to 1.2 were counted over the
  whole workload run with the word clocks stopped for most of it, and are
  about a third of what the block draws under its stated load (section
  "Power grid and bumps").
* The full-rate word clock's shortest phase at each port's rate mux is
  444.8 ps at SS, 445.4 ps at TT and 445.3 ps at FF, within 0.7 ps of half a
  period (445.5 ps), in either state of tclk (444.5, 445.2 and 445.0 ps in
  release 1.5). In release 1.0 it was 426.2 ps at SS. The lane flops
  ask at most 92.2 ps of pulse width at SS in release 1.6, so their own
  checks hold with margin, but the specification's bound is not met exactly
  on the routed design, and any duty-cycle error of the word clock at the
  block's pin adds to these figures (``signoff/pending`` row
  ``rate_switch_phase``).
* From some power-up states a port's rate mux passes both word clocks for a
  few nanoseconds during the reset, and from the slowest it reaches
  ``lclk_full`` only after a 16 ns reset ends (run ``release_1_6``); section
  "Resets" recommends holding the resets beyond the minimum for that reason.
  A core reset in service, also during a rate switch, lets the switch finish
  and then returns the mux to ``lclk_full``.
* Flat timing, with the ports' netlists inside the top, gives +16.1 ps of
  setup at SS and +7.9 ps of hold at FF in full and half rate, and +0.8 ps of
  hold at FF in shift, from a port's cclk tree to its lane tree. The top's sign-off
  times the ports by their Liberty views, which carry no derate, and does not
  see paths inside a port; only flat timing does.
* The top's static drop is 1.12% on the full-load phase (1.30% in release
  1.5, 1.03% in release 1.2), at a hold buffer in the column (x 261, y
  55 um), within the top's 2.75% (record ``release_1_6``).
* All three corners use one extraction, as the kit gives one set of RC rules.

The block's power at the chip depends on the traffic: the SRAMs' clocks run
only in cycles that write or read (57.6% and 28.5% of cycles in the full-load
phase), and a lane's drop-count and frame registers are clocked only when
they change.
