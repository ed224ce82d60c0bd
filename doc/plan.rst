DALKEY-SSR design plan
======================

DALKEY-SSR is the stub sorter and router of our tracker back-end readout ASIC.
It takes stubs from 72 front-end module lanes, turns each into global phi, z
and r, bins the stubs by bunch crossing and phi sector, sorts each bin by bend
magnitude and sends the six stubs of smallest bend of each bin on one of two
sector streams. Each packet is tagged with the processing board that takes its
crossing (crossing mod 18). The block is built in ASAP7 for 1.122 GHz
(0.891 ns) and closes in three modes on one netlist and one layout: full rate,
half rate and scan shift.

The pins and registers are specified in *DALKEY-SSR interface*. Figures below
that synthesis or layout will measure are first estimates, and the last
section keeps a place for each measured value and the run that made it.

Where it sits
-------------

In the tracker described in *Research and Development for the Data, Trigger
and Control Card for CMS* (section 2.1), each module correlates the hits of its
two sensor layers into stubs, whose bend is a measure of transverse momentum. A
concentrator on the module collects the stubs, and a transceiver sends them on
an optical link to the back end. In the back end, one card
terminates 72 module links, converts the module-local stub positions into
global coordinates and routes each crossing to one of 18 time-multiplexed
track-finding boards (same thesis, sections 2.2 and 4.1).

DALKEY-SSR does that trigger-path job in one ASIC on each of our readout boards
(about 200 in the tracker). It differs from the thesis in two ways that shape
the design. Our lane frame carries one crossing, not an eight-crossing boxcar,
so a crossing's stubs reach us within a bounded latency spread and fit a small
ring of bins. We also send only the six best stubs of a bin rather than every
stub, and each crossing costs a fixed 24-word packet on each sector stream.

Data flow
---------

::

   72 lanes --> 8 x ssr_port ------------> dalkey_ssr (central column)
                aligner, formatter,  stub     bin writers, 8 SRAMs,
                lane FIFOs, merge,   words    read scheduler, bitonic sorter,
                asynchronous FIFO    (cclk)   2 sector streams, crossing
                                              counter, AHB slave

A port finds the frame header of each of its nine lanes, extracts the stubs,
formats them, queues them per lane and merges them into one stub a cycle, which
crosses into cclk. The top writes each stub into a bin of its port's SRAM, and
when a crossing closes, reads the bins of that crossing in port order, sorts
each and sends the first six on the bin's sector stream.

Levels, clocks and modes
------------------------

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
     - Routing layers
   * - port partition
     - ``ssr_port``
     - 8 (``u_port0`` to ``u_port7``)
     - 24,000 each
     - M1 to M5, supply on M5
   * - top
     - ``dalkey_ssr``
     - 1
     - 18,000 own, and 8 SRAMs
     - M1 to M7, supply up to M9

Eight ports and the top make about 210,000 cells. The clocks, their periods and
the pins they enter are listed in *DALKEY-SSR interface*, section "Clocks".
Setup uncertainty is 3% of each period (26.7 ps on the 0.891 ns clocks,
53.5 ps on lclk_half, 120 ps on hclk and 300 ps on tclk) and hold uncertainty
is 8 ps. Every clock is defined in every mode's constraints, and case analysis
on the mux selects decides which one reaches each tree. A generated clock keeps
its source's name as a prefix (``cclk_gated``).

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Rate mux of each port
     - ``test_mode``
     - ``scan_en``
     - Clocks at the registers
   * - ``full``
     - full-rate word clock
     - 0
     - 0
     - lclk_full_*, cclk, hclk
   * - ``half``
     - half-rate word clock
     - 0
     - 0
     - lclk_half_*, cclk, hclk
   * - ``shift``
     - tclk
     - 1
     - free (see Test)
     - tclk

The enable flip-flops of the rate muxes sit on the raw word clocks and are
timed in all three modes. A port meets cclk only through its asynchronous FIFO,
so ports at different rates in service need no mode of their own.

Throughput
----------

The bunch clock is 40.079 MHz and cclk runs at 28 times that, 1.122 GHz. One
crossing therefore lasts 28 cclk cycles (28 x 0.891 ns = 24.95 ns). A full-rate
lane carries a 28-word frame per crossing, which holds the 4-byte header and at
most 8 stubs of 3 bytes (4 + 8 x 3 = 28). At half rate the frame is 14 words
and holds 3 stubs (4 + 3 x 3 = 13, and one word of padding).

The merge of a port takes one stub per lclk cycle. A port therefore passes at
most 28 stubs a crossing at full rate and 14 at half rate, about 3.1 and 1.6
stubs a lane. That is the sustained rate. A lane can deliver a stub every
three words, and nine aligned lanes then offer three stubs a cycle for the
length of a burst. The lane FIFOs absorb the excess (see Lane FIFO depth
below).

On the output side, each sector stream sends two stubs a word and six stubs a
bin. One crossing needs 8 ports x 3 words = 24 words, or 48 stubs, out of 28
cycles. A port delivers at most one stub per cclk cycle, which is what a bin
writer and its SRAM's write port take, and the top never has to stall a port.
The 16 bins of a crossing (8 ports x 2 sectors) go through the one sorter,
which accepts a bin per cycle and is therefore busy 16 cycles in 28. The
scheduler paces the bins to the streams, one bin of each sector every three
cycles. Each port's SRAM reads at most 8 words a crossing (two bins of four
words) on its own read port. The workload run (bench run ``workload``) loads
both sectors of all ports with at least six stubs a bin and prints ``FIGURE
sector_stubs_per_crossing``, which must be 48.

A stub of crossing X leaves in the packet of X, which starts in crossing X+9
(see The ring of bins). The latency from the lane to the sector stream is
therefore between 9 and about 10 crossings, 225 to 250 ns, plus the latency of
the link in front of us.

Port partition
--------------

.. list-table:: Units of ``ssr_port``
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Pipeline (cycles)
   * - ``ssr_lane_capture``
     - lclk
     - input register of the 8 lane bits, at the pin
     - 1
   * - ``ssr_lane_aligner``
     - lclk
     - hunts the header at all bit offsets of a 16-bit window, locks and
       unlocks, extracts the header and the stubs
     - 3 to 4
   * - ``ssr_stub_formatter``
     - lclk
     - module position (chip x 254 + strip), position times pitch in two
       stages, phi, z, r and sector
     - 4
   * - ``ssr_lane_fifo``
     - lclk
     - one a lane, ``LANE_FIFO_DEPTH`` = 8 entries, drops and counts when full,
       empties and reports idle when the lane is disabled
     - 1
   * - ``ssr_merge``
     - lclk
     - round-robin merge of the nine FIFOs, one stub a cycle, waits while the
       asynchronous FIFO is full
     - 1
   * - ``ssr_async_fifo``
     - lclk to cclk
     - 8 stub words, Gray pointers, two-stage synchronizers
     - 2 to 3 cclk after the write, then the port's output register
   * - ``ssr_port_regs``
     - cclk
     - module constants, lane enables, rate, soft reset, status, drop counters
       read as Gray counts
     - ``reg_ack`` 2 cycles after ``reg_sel``
   * - ``ssr_rate_mux``
     - word clocks
     - glitch-free switch between the two word clocks, then the test mux to
       tclk
     -

From the lane pin to ``stub_valid`` a stub takes 11 lclk cycles and about 4
cclk cycles when it does not wait in a queue, about 13 ns at full rate and
23 ns at half rate. The multiply in the formatter is 11 bits of position by
8 bits of pitch, and its 19-bit product is split over two stages to keep it
well inside one cycle.

Lane FIFO depth
~~~~~~~~~~~~~~~

The worst case for a lane FIFO is a burst in which all nine lanes carry n
stubs in frames that are aligned to the same cycle. Each lane writes a stub at
cycles 0, 3, 6 and so on, and the merge takes one stub a cycle, in round-robin
order, from cycle 1 (a stub written in cycle t is seen in cycle t+1).

Take n = 6. The sixth stubs are written in cycle 15, and by the end of cycle 15
the merge has taken fifteen stubs. In round-robin order that serves six lanes
twice and three lanes only once, so those three hold 6 - 1 = 5 stubs. A FIFO of
4 entries drops their sixth stub, and 5 is the smallest depth that takes a
six-stub burst without loss. The average lane holds only about 2n/3 at the end
of the burst, which is why the first estimate of 4 entries was too small.

In general the last lane in the round-robin order is served at cycles 9, 18, 27
and so on. A non-empty lane is never passed over for more than nine cycles, so
no arrival pattern makes a lane wait longer than that one, and the aligned
burst is the worst case. A stub is dropped when its FIFO holds
``LANE_FIFO_DEPTH`` entries at the start of the cycle, even if the merge reads
that FIFO in the same cycle. Stub k of the worst lane (k = 1 to n-1, written in
cycle 3k) then finds k - floor((3k - 1) / 9) entries, and a burst of n stubs
needs a depth of n - floor((3n - 4) / 9) for n of 2 or more.

.. list-table:: Burst tolerance of nine aligned lanes with empty FIFOs
   :header-rows: 1

   * - ``LANE_FIFO_DEPTH``
     - Largest burst without loss, stubs a lane
   * - 2
     - 2
   * - 3
     - 3
   * - 4
     - 5
   * - 5
     - 6
   * - 6 to 8
     - 8 (a full-rate frame)

Depth 5 is the smallest that takes an aligned six-stub burst, and any depth
from 6 up takes a full-rate frame of 8 stubs on every lane. The depth is also
the partition's sizing parameter, and we set it to 8, the largest the
specification allows, because that brings the port nearest its planned 24,000
cells: the first synthesis gave 18,241 cells at depth 5 and 20,121 at depth 8
(run ``ssr_port_fifo_depth``). Each entry costs 44 flip-flops a lane. With 8
entries a lane also rides out a second full frame that follows the first
before the merge has drained it. The table was checked with a short
simulation of nine aligned lanes, a stub every three cycles each and a
round-robin merge of one a cycle, for each depth and burst. The same script
placed the lanes at random offsets and started the round robin at random lanes,
and no case needed more room than the aligned burst. A half-rate frame carries
at most 3 stubs, which any depth from 3 up takes. The tolerance assumes FIFOs
that are empty when the burst starts. A six-stub burst on nine lanes is 54
stubs, which the merge needs 54 cycles (about two crossings) to pass, and the
frames that follow must bring fewer than 28 stubs a crossing until it has
drained. The bench run ``lane_burst`` sends six-stub bursts (no drop) and
larger ones (drops counted).

Asynchronous FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~

Because the merge writes one stub a cycle into the asynchronous FIFO, the FIFO
must hold all stubs that are in flight during one round trip of its pointers. A
write updates the Gray write pointer at the write edge. The pointer then needs
two cclk edges in the synchronizer and up to one more cycle of phase before the
read side sees the entry, reads it and advances its own pointer (one cycle).
That pointer needs two lclk edges and up to one cycle of phase to reach the
write side::

   1 (write) + 2 + 1 (into cclk) + 1 (read) + 2 + 1 (into lclk) = up to 8 cycles

Full and empty are decoded straight from the synchronizer outputs, which keeps
the round trip at 7 to 8 cycles, and 8 entries (the power of two that Gray
pointers want) cover it with none to spare. When lclk runs slightly faster than
cclk, the FIFO fills by one entry every few thousand cycles (one in 5,000 at
200 ppm), and the merge then waits a cycle. No stub is lost, and the port still
delivers one stub per cclk cycle. The bench run ``merge_saturate`` checks this
with the merge saturated and lclk 200 ppm fast.

Top level
---------

.. list-table:: Units of ``dalkey_ssr``
   :header-rows: 1

   * - Unit
     - Function
     - Latency (cycles)
   * - ``ssr_crossing_counter``
     - 28 cycles a crossing, 3564 crossings an orbit, aligned by ``bc0`` and
       ORBIT_OFFSET, re-aligns only on two agreeing off-count pulses
     - ``bc0`` synchronizer 2
   * - ``ssr_bin_writer`` (x8)
     - input register, age check and fill count (read, increment and write
       back in one cycle), SRAM write of half a word through the mask
     - 3
   * - ``ssr_bin_ram`` (x8)
     - wrapper of ``fakeregfile_128x64``
     - read 1
   * - ``ssr_read_scheduler``
     - reads the used words of the closed bins, port by port and both sectors,
       clears the fill counts and assembles 8 slots with empty ones marked
     - 1
   * - ``ssr_bitonic_sorter``
     - 8-input bitonic network on the key {empty, bend magnitude, arrival
       slot}, one bin a cycle
     - 7
   * - ``ssr_stream_out`` (x2)
     - six smallest stubs of each bin, two a word, 24-word packet, slot tag,
       truncation count
     - 1
   * - ``ssr_ahb_slave``, ``ssr_reg_bridge``
     - AHB-Lite word accesses, four-phase bridge to the cclk register bus of
       the top and the eight ports
     - see below

The ring of bins
~~~~~~~~~~~~~~~~

A bin is {crossing mod 16, sector}, 32 bins a port, each holding 8 stubs. A
stub of crossing X is accepted while the counter is at crossings X to X+8
(age 0 to 8), and at cycle 0 of X+9 the bins of X close. Age is judged at the
fill-count stage, and a stub accepted there in the last cycle of X+8 still has
its SRAM write ahead of it. The reads of closed bins therefore start only after
the writer pipeline has drained, a few cycles into X+9.

Within an orbit, the slot of X is used again by crossing X+16. At the orbit
wrap the crossing number returns from 3563 to 0, and because
3564 = 222 x 16 + 12, a crossing that comes 12 crossings after X in time, with
the wrap in between, has the same slot. For example, crossing 3560 uses slot 8
(3560 = 222 x 16 + 8), and 12 crossings later comes crossing 8 of the next
orbit, also in slot 8. A slot is therefore reused 12 crossings after its own crossing at the
earliest, and takes no stub before the counter reaches that crossing (a stub
ahead of the counter is early and dropped). The bins of X take stubs from X to
X+8 and are read during X+9 and the first third of X+10 (see Read schedule and
sorter), so a slot must not come round in fewer than 11 crossings. Sixteen is
the smallest power of two that allows this, and the ring of 16 still leaves
more than a crossing and a half (about 48 cycles) between the last read and the
next write at the wrap, and more than five crossings elsewhere. The bench runs
``age_window`` and ``orbit_wrap`` cover both edges of the window and the wrap.

Because 3564 = 18 x 198, the slot tag (crossing mod 18) runs on without a jump
at the orbit wrap.

After ``rst_core_n`` and after a re-alignment, the counter empties all bins
and suppresses the packets of the crossings whose bins were flushed, as set out
in *DALKEY-SSR interface*, section "Crossing counter and bc0". A ``bc0`` pulse
passes a two-stage synchronizer and may be seen one cycle earlier or later from
orbit to orbit. That is why a pulse within one cycle of the expected position
counts as on count, and only two agreeing pulses two or more cycles away move
the counter. One orbit is 3564 x 28 = 99,792 cycles, about 88.9 us.

Read schedule and sorter
~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler walks the ports in order and, for each, reads the used words of
its two closed bins (at most 8 reads on that SRAM's read port). Port p's bin of
sector s enters the sorter three cycles after port p-1's bin of the same
sector. Each stream thus gets a sorted bin every three cycles and sends it as
three words. The two sectors run a few cycles apart, which the interface
allows. With reads starting a few cycles into X+9 and 8 reads a port, the bins
of the last ports are read in the first third of X+10, more than a crossing and
a half ahead of the earliest reuse of their slot.

The sorter is a bitonic network of 8 inputs, which has
log2(8) x (log2(8) + 1) / 2 = 6 levels of compare-exchange. The key is 8 bits (empty 1, bend magnitude
4, arrival slot 3), and the payload is the 32-bit stub. We register each level
and the input, which gives 7 cycles from entering the network to leaving it,
one less than the specification's limit of 8. An 8-bit compare and a 40-bit
exchange mux take about a third of a cycle (an estimate), and the spare cycle
stays in reserve for wire between levels. The arrival slot in the key makes the
sort stable. Stubs of equal bend leave in the order in which they reached the
bin writer.

Register bridge
~~~~~~~~~~~~~~~

An AHB access raises a request that is synchronized into cclk (2 to 3 cycles),
becomes a ``reg_sel`` on the register bus, is acknowledged 2 cycles later and
returns through a synchronizer into hclk (2 to 3 cycles). A normal access
therefore completes in about 6 hclk cycles (24 ns) and the four-phase return to
idle takes about as long again. The 64-cycle time-out (256 ns) is far above
that and is reached only with a stopped cclk. The reset status of the cclk
domain reaches hclk through a two-stage synchronizer as well, and an access can
still see the core in reset for a few hclk cycles after ``rst_core_n`` rises.
The behaviour after a time-out is set out in *DALKEY-SSR interface*, section
"AHB responses".

Memories
--------

Each port has one ``fakeregfile_128x64`` (8.36 x 33.6 um), with one write port
and one read port, both on cclk, and a write mask per bit. The address is
{crossing mod 16, sector, word}, 4 + 1 + 2 = 7 bits for 128 words, and a bin is
4 words of 2 stubs, with arrival slot k in word k/2. The bin writer puts the
stub on both halves of the write data and selects the half with the mask, so
each SRAM gets 32 data nets and 2 mask nets, which keeps hold buffering at the
SRAM pins small. All pins are on the left edge of the macro, on M4.

The kit provides only a typical Liberty for this macro. Each timing figure at
an SRAM pin is therefore an estimate and carries a 10% derate. Its Verilog
model has the ports of a single-port RAM, unlike its LEF and Liberty, and we
simulate the macro with a model of our own that has the pins of the LEF. The
specification counts each SRAM at 1.2 mW, but its Liberty gives 6.17 mW on the
workload, and the power grid is designed for that (section "Power grid and IR
drop").

Floorplan
---------

The block is a rectangle of about 4:1 with the eight ports in a row, four on
each side of a central column that holds the top's SRAMs, sorter and outputs.
Ports 0 to 3 are placed R0 and ports 4 to 7 mirrored (MY). The inner edge of
each port, which carries all its cclk and tclk pins, then faces the column. The
lane pins and both word clocks of a port are on its south edge, the clocks at
the centre of the lane group, right at the rate mux.

Port size
~~~~~~~~~

First estimate, to be replaced by the measured synthesis area::

   scan flops     4,500 x 0.36 um2  = 1,620 um2
   other cells   19,500 x 0.085 um2 = 1,658 um2
   cells                             3,278 um2   (0.137 um2 a cell)
   at 58% starting utilization   3,278 / 0.58 = 5,651 um2

The height of the port follows from the 4:1 die. With a port of h x w, eight
channels of 8 um, a 70 um column, 3.5 um at each end and strips of about 5 um
at the south and north edges (pins, the top's pin buffers and the core margin),
the die is (8w + 141) x (h + 10) um. Setting the width to four times the height
with w = 5,651 / h gives 4h^2 - 101h - 45,208 = 0, so h = 119.7 um. We take 444
rows of 0.27 um, 119.88 um, and the width follows from the area as 873 sites
of 0.054 um, 47.14 um. The floorplan script sizes the port the same way from
the measured area (every flop counted as its scan twin) and a fixed height.

Die
~~~

::

   8 ports        8 x 47.14 = 377.1 um
   8 channels     8 x 8     =  64.0 um   (each side: 3 between ports, 1 at column)
   column                      70.0 um
   ends           2 x 3.5   =   7.0 um
   width                      518.1 um
   height         119.88 + 2 x 5 = 129.9 um     ratio 3.99

The channels stay under the specification's 10 um and hold only repeaters and
the top's buffers. The outline is fixed at RTL freeze from the measured area.

Column
~~~~~~

Each half of the column holds the SRAMs of four ports as a 2 x 2 group. The two
SRAMs of a pair stand side by side with their pin edges facing a shared
channel, where the bin writers of both ports sit. One half is
2 x 8.36 + 14 (channel) + 2 x 2 (halos) = 34.7 um wide, and the column 70 um.
Two pairs stacked take 2 x 33.6 = 67.2 um of height, about 71 um with halos.
This leaves about 27 um at the south for the scheduler, the sorter and the
stream output registers, right above the 142 stream pins, and about 22 um at
the north for the AHB slave, the bridge and the crossing counter, under their
pins. The column's core (70 x 120 um) less the SRAMs and their halos leaves
about 5,450 um2. If the top's 18,000 cells have the port's mean area, they
take about 2,460 um2, 45% of it (an estimate).

Pins and wires
~~~~~~~~~~~~~~

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Pins
     - Length
     - Pitch
   * - south, under each port
     - 72 lane bits and 2 word clocks
     - 47 um
     - 0.64 um
   * - south, under the column
     - 142 stream pins (2 x (64 + 5 + 1 + 1))
     - 70 um
     - 0.49 um
   * - north
     - 90 AHB, ``hresetn``, 6 clock, reset and ``bc0`` pins, 2 test
       controls, 36 scan pins, 135 in all
     - 70 um over the column
     - 0.52 um
   * - inner edge of a port
     - 46 stub, 40 register bus in, 33 register bus out and 10 clock, reset
       and test pins
     - 120 um
     - 0.93 um

Stub words and register buses from the end ports cross up to three
neighbours on M6 and M7, with repeaters only in the channels (every 55 um, the
port pitch). Over port 3 run the 119 signal nets of each of ports 0, 1 and 2,
357 nets on M6, whose pitch of 64 nm gives 1,873 tracks over the port's height,
so they take 19% of them, before the via stacks of the power grid.

The longest stub path is from port 0 (or 7) to its bin writer. It runs about
20 um inside the port to its pin, 174 um across three ports and four channels,
about 17 um into the column and up to about 35 um vertically to the SRAM pair,
about 250 to 260 um in all.

Clocking and clock trees
------------------------

.. list-table:: Trees
   :header-rows: 1

   * - Tree
     - Root
     - Reaches
     - Insertion, skew (specification)
   * - port word clock, one a port
     - rate mux and test mux at the port's word-clock pins
     - lane logic of the port
     - 420 ps, 80 ps
   * - cclk
     - test mux at the north-edge pin
     - column, channels, cclk pin of each port
     - 600 ps, 100 ps into the ports
   * - hclk
     - test mux at the north-edge pin
     - AHB slave and bridge
     - 350 ps, 80 ps
   * - tclk
     - north-edge pin
     - test muxes of all trees
     -

A port's word-clock tree starts at its rate mux, which sits where the word
clocks enter, and is kept short because the lane inputs are timed against the
word clock at the pin. One placed tree serves both functional clocks and tclk,
so it must meet full-rate setup and half-rate hold at FF, in each of the eight
ports.

The rate mux gates each word clock with an AND cell whose enable changes on
that clock's falling edge, after two-stage synchronizers have seen the rate
select and the other side's enable low. The two gated clocks are combined in an
OR cell, and the test mux follows. Because an enable only changes while its
clock is low at the AND cell, the mux output never carries a phase shorter than
a phase of either clock. At 50% duty the full-rate phase is 445.5 ps, exactly
half a full-rate period, which is the specification's bound. The rate-switch
simulation must therefore represent 445.5 ps exactly (a time precision of 0.5
ps or finer, for example 100 fs) and drive clocks of exactly 50% duty. A switch
takes about two and a half periods of each word clock and up to one more of
each for phase, under 10 ns, against the 1 us after which software gives up.

The mux's select is a register of the port's register block beside the
CONTROL rate bit. It takes the rate bit, at the same edge as CONTROL, only
while the mux has settled on its present select: STATUS's two mux bits show
that side on and the other off, and each side's view of the other side's
enable (the output of its synchronizer, brought into cclk as well) agrees with
them. Otherwise it waits, so a rate write during a switch takes effect once
that switch is over. A select that reversed during a switch could find the
half side still seeing half with ``on_full`` low while the full side already
sees full and has not yet seen ``on_half`` rise, and both enables would come
on. Waiting for the two enables alone is not enough, because the side that
must switch on next may not yet have seen the other side's enable rise. The
core reset returns the select to full in the same way, once the mux has
settled, so a reset that meets a switch lets the switch finish first. A mux
that cannot settle, because it starts in an unknown state at power-up or
its half-rate clock has stopped, must still reach full, so the reset forces
the select to full in its 15th cclk cycle (13.4 ns) whatever the mux shows.
With both word clocks running, a switch to half rate that began before the
reset has finished by then, and the port registers have seen it, so the
forced change is an ordinary switch back to full. In the slowest case, with a
synchronizer resolving late, the full side sees ``on_half`` rise about 12.4
ns after the select's change, and the proof holds from the 14th cclk edge
(*DALKEY-SSR sign-off and own checks*, section "Rate writes during a
switch"). The bound also fits within the 16 ns power-up reset, which lasts 17
cclk edges after its synchronizer, so the select is full before the reset
ends. From the slowest start the mux then reaches ``lclk_full`` only after
the release, but the lane domains still see at least five clean edges with
``rst_lane_n`` low, where their reset synchronizers need three (run
``release_1_6``). In test mode the lanes run on
tclk behind the test mux, and a core reset of a few tclk cycles would never
reach the bound, so there the reset clears the select at once.

The routed design misses this bound, and the miss stays listed in
``signoff/pending`` (row ``rate_switch_phase``). In release 1.0 the clock's
falling edge passes the port's input buffer, the AND and OR cells and the
AO22 test mux more slowly than its rising edge, by 18.9 ps at SS with tclk
high, so the steady full-rate clock's low phase at the mux output is already
426.2 ps at SS, 436.0 ps at TT and 440.1 ps at FF on all eight ports, with or
without a switch. Release 1.1 rebuilds the mux's cells for equal edges (see
Rate mux ECO below) and comes within 0.7 ps of the bound. Since the bound equals half a period exactly, no netlist with such a
path can meet it. The mux itself adds no shorter phase around a switch, as
the rate-switch simulations with SDF at SS and FF show (429.2 and 440.2 ps
around the switch and in the steady clock alike). The lane flops' shortest
phase, 421.7 ps at SS, is more than four times the widest minimum pulse width
that the cell library asks of them (97.1 ps). The target is not relaxed: it
waits for the specification to say how the bound applies to the clock's own
duty cycle (run ``rate_switch_phase``).

The cclk tree feeds the column and the eight port pins from the north edge.
Inside a hardened port the cclk latency from its pin to its registers is fixed,
so the top balances each port pin against that internal latency. We plan about
350 ps of insertion to all cclk registers at SS, well inside the 600 ps limit,
because a short tree keeps the skew between the column and the port registers
small.

Rate mux ECO (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes only the clock cells of the port's rate mux, by an ECO on
release 1.0's routed port. Release 1.0's RTL and scripts stay as they are, and
make still builds its databases. The ECO starts from them, and the RTL change
is ``eco/rate_mux.patch``, which make applies to a copy of ``rtl/``.

In release 1.0 the word clock passes the port's input buffer, an AND cell, an
OR cell and an AO22 test mux. Each of these cells is two inverting stages, and
in each the falling edge is the slower one, so their differences add up: the
low phase at the mux output is 18.9 ps short of half a period at SS (run
``rate_switch_phase``). In release 1.1 the gates, the combiner and the test mux
are NAND cells, one inverting stage each. A clock edge that falls at one NAND
output rises at the next, so each edge of the clock is pulled down in two of
the four stages and pulled up in the other two. Where neighbouring stages have
equal differences between their fall and rise delays, the differences cancel.
They depend on each stage's load, input slew and threshold voltage, so each
stage's size and threshold voltage are chosen with the timer on the routed
ECO and its extraction (``make eco-cell-search``), for equal rise and fall
delays from the top's pin at SS, TT and FF.

The same choice must leave each clock's arrival at the lane tree's root buffer
where release 1.0 had it, because the lane inputs' budgets and the shift-mode
hold between the lane tree and the cclk tree were closed against those
arrivals. The point is the root buffer's output rather than the mux output,
because the mux cell's drive sets the buffer's input slew and delay. The
search keeps the full-rate clock's early arrival at SS within 4 ps of release
1.0's (setup of the lane inputs), its late arrival at FF no later (their
hold), and tclk's late arrival at FF no later and its early arrival within
4 ps (shift-mode hold, which flat timing showed at +0.1 ps in release 1.0).
A first choice that met the duty better drove the root buffer from an xp67
cell, which made tclk 2.3 ps later at the lane registers and flat shift-mode
hold negative at FF.

.. list-table:: Clock paths from the port pins to the lane tree's root
   :header-rows: 1

   * - Clock
     - Cells in order, with the input the clock takes
   * - ``lclk_full``
     - ``clkbuf_0_lclk_full`` (BUFx12f, RVT), ``u_and_full/u_cell`` A
       (NAND2x1, RVT), ``u_or_rate/u_cell`` A (NAND2xp67, RVT),
       ``u_test_mux/u_gate_clk`` A (NAND2x1, RVT), ``u_test_mux/u_cell`` A
       (NAND2x1, RVT)
   * - ``lclk_half``
     - ``clkbuf_0_lclk_half`` (BUFx12f, RVT), ``u_and_half/u_cell`` A
       (NAND2x1, RVT), ``u_or_rate/u_cell`` B, then as ``lclk_full``
   * - ``tclk``
     - ``clkbuf_0_tclk`` (BUFx12f, SLVT), ``u_test_mux/u_gate_tclk`` A
       (NAND2x1, SLVT), ``u_test_mux/u_cell`` B

All names are under ``u_rate_mux``, except the three clock buffers at the
pins, which belong to release 1.0's clock tree and change only their threshold
voltage (LVT in release 1.0). That keeps their layout. The RTL instantiates
NAND2x1 cells in RVT, and the layout downsizes the combiner and sets the tclk
gate's threshold voltage, as it sizes every other cell.

The mux's function does not change. The combiner gives
``NAND(NAND(lclk_full, on_full), NAND(lclk_half, on_half))``, which is the
AND-OR of release 1.0. Each enable still changes on its own clock's falling
edge, and while that clock is low its gate's output is held high whatever the
enable does, so the combiner's output cannot move and the mux stays free of
glitches. The enable flip-flops and synchronizers keep their cells and
places. The nets on the changed cells' pins are routed again, among them the
pin buffers' outputs, which also clock those flip-flops, and the enables,
which also feed the synchronizers of the other side and of the port
registers.

The test mux is ``NAND(NAND(rate clock, not test_mode), NAND(tclk, test_mode))``.
In shift (``test_mode`` high) the first NAND is held high and tclk passes the
other two. In the functional modes the tclk NAND is held high, so tclk's state
no longer reaches the clock path. In release 1.0 tclk drove the AO22 directly,
and a high tclk made the word clock's falling edge 6.5 ps slower. The rate mux's
registers stay out of the scan chains.

Every constraint and script that names a cell of the mux keeps working. The
enables are still the B pins of ``u_and_full/u_cell`` and ``u_and_half/u_cell``,
which the constraints, the flat timing and the rate-switch run hold or free.
The mux output is still ``u_test_mux/u_cell/Y``, where the clock targets, the
hold-buffer classes and the rate-switch bench find the lane tree's root. The
clock duty check is given the new points between the pins and the mux output
(``CLOCK_DUTY_POINTS``). The flow settings that place the mux's cells
(``CLOCK_MUX_CELLS``, ``CLOCK_MUX_CLOCK_PINS``) are read only by release 1.0's
build.

The ECO (``eco/rate_mux_eco.tcl``) reads the routed port and a cell
table (``eco/rate_mux/nand_tuned.tcl`` in releases 1.1 to 1.5). It swaps the AND and OR cells for
NAND cells of the same width in place, replaces the AO22 by a NAND at the same
origin, and adds the two new NAND cells of the test mux. The fill within
1.08 um and one row of the test mux is taken out, every other cell is locked,
and detailed placement puts the new cells in the free sites. Only the nets
whose pins changed lose their wires and are routed again, globally and then in
detail, and the fill is put back. The flow's last stage then extracts the
port, writes its DEF, netlist and GDS, and make writes its timing views. The
port's abstract must come out unchanged, because the top keeps its layout: the
top of release 1.1 is release 1.0's routed top, with the changed port's GDS
merged in and timed again on its views.

Each level of release 1.1 has its own sign-off configuration, with the same
locked limits as release 1.0 and a ``[frozen]`` table whose start is release
1.0's routed layout. The port's starts from release 1.0's routed DEF: the port
keeps its ports, pins, pin order, outline and placement (no start cell moves
or goes), and changes only the listed cells and nets, and its goals bound the
ECO's size (no start cell moved or removed, two cells added, seven resized,
fourteen nets routed again). The top keeps everything of its own: its DEF is
release 1.0's routed DEF itself, which the sign-off command will not compare
with itself, so its table starts from release 1.0's final netlist and keeps
the ports, netlist, clock tree and logic, with no cell added, removed or
resized. ``make signoff`` runs
every own check of release 1.0 on the ECO's levels and on the patched RTL:
flat timing in all modes and corners, the clock targets, the rate switch on
the RTL and on the routed netlists with SDF, scan shift, the four-state and
power-up runs, the merged GDS, the hold buffers and the clock duty.

The ECO does not meet the bound either. The shortest phase at a mux output is
444.8 ps at SS, 445.4 ps at TT and 445.1 ps at FF, in either state of tclk,
against 426.2, 436.0 and 440.1 ps in release 1.0 (runs ``release_1_1`` and
``eco_rate_mux_duty``).
The stages' rise-fall differences change with the corner in different
proportions, the timer's two delay sets differ by a few tenths of a
picosecond, and the top's own wire adds -0.4 ps at SS and +0.6 ps at FF, so no
choice of cells cancels the difference at every corner, while a bound of
exactly half a period leaves nothing for it. The miss stays listed in
``signoff/pending``.

The wires around the mux move the balance by a few tenths of a picosecond
whenever the port is laid out anew. On release 1.6's port the table of
releases 1.1 to 1.5 left 443.8 ps at SS, the rising edge now the slower, so
release 1.6 takes ``eco/rate_mux/nand_retuned.tcl``, the same cells with the
combiner (``u_or_rate``) one size larger. It gives 444.8 ps at SS, 445.4 ps
at TT and 445.3 ps at FF, at least release 1.4's figures at every corner.
The table came from ``make eco-cell-search`` with gate sizes from xp5 to x1p5,
the phases timed on the sign-off's extraction and the top's share taken as a
range over the eight ports. No choice that keeps the full-rate clock's
arrival at the lane tree within 4 ps early at SS and no later at FF comes
closer to the bound. The larger combiner brings the full-rate clock 2.4 ps
earlier at SS, where flat timing then missed by 3.2 ps on the top's lane
inputs into the ports, so the lane-input ECO takes a third hold buffer of
each chain to LVT (flat setup +16.1 ps at SS, and hold at FF 36.8 ps on
those inputs, where it was 43.2 ps).

Budgets
~~~~~~~

Setup figures are at SS, 0.63 V, 100 C with 5% OCV, hold figures at FF, and the
first estimates are to be replaced by the timing reports of the first placed
and routed runs.

.. list-table:: Stub word, port register to top bin-writer register (0.891 ns)
   :header-rows: 1

   * - Part
     - Budget
   * - port, register to its pin
     - 150 ps
   * - wire and channel repeaters, up to 260 um on M6 and M7
     - 350 ps
   * - top, setup, clock skew (100 ps) and clock OCV
     - 190 ps
   * - setup uncertainty
     - 27 ps
   * - total, against 891 ps
     - 717 ps, 174 ps of margin

The fill count is read, incremented and written back in one cycle, about
350 ps of logic. With about 50 ps of clock-to-output and 30 ps of setup
(estimates) that leaves 891 - 27 - 430 = 434 ps. The SRAM read path has
218 ps of clock-to-output, 240 ps with the derate, and about 300 ps of wire and
setup to the scheduler's register, which leaves 891 - 27 - 540 = 324 ps.

The sector output delay of 400 ps counts from the mean cclk arrival at the
registers, as the specification's limits count every port budget. The output
registers then have 891 - 400 - 27 = 464 ps for their clock-to-output and the
path to the pin, whatever the tree's insertion delay. They sit right above the
pins, so about 50 ps of clock-to-output and 60 ps of buffer and wire
(estimates) leave most of it as margin. The cclk insertion delay is held down
for hold at the port boundary and for the 600 ps limit, not for this budget.

The AHB pins have 2.0 ns outside, which leaves 4.0 - 2.0 - 0.12 = 1.88 ns
inside. An output path also spends the hclk latency (up to 350 ps) out of it.

Lane inputs are valid 356 ps (full) or 713 ps (half) after the word-clock edge
at the pin and may change from the edge on. For a pin-to-register delay d and a
tree latency L from the port's word-clock pin to the capture register::

   setup (SS, full):  d + t_setup <= 891 - 27 - 356 + L = 508 + L
   setup (SS, half):  d + t_setup <= 1782 - 53.5 - 713 + L = 1015.5 + L
   hold (FF):         d >= L + t_hold + 8

Each picosecond of tree latency at FF must be matched by hold delay on each of
the 72 lane bits, which is why the tree is kept short. For example, with
L = 300 ps at SS and about 180 ps at FF (an estimate), each bit needs about
200 ps of delay at FF, which is about 330 ps at SS, and the full-rate setup
margin is still about 450 ps.

Test
----

Every register is a scan flop except the flip-flops of synchronizers and rate
muxes, which are listed by name pattern in the scan setup with that reason.
There are 18 chains: chains 2p and 2p+1 run through port p and chains 16 and
17 through the top. The chains are stitched by placement, and each chain is
ordered by clock tree, so that a segment stays on one tree. Where a chain moves
from one tree to another (word clock to cclk in a port, cclk to hclk in the
top), a lockup latch holds the last bit of the first segment for half a cycle,
because the trees have different insertion delays even when both run from tclk.
The first estimate of about 4,500 scan flops a port gave chains of about
2,250. The port as built has 7,015 scan flops in chains of 3,508 and 3,507, and
the top's own 6,178 in two chains of 3,089 (run ``scan_shift``), so one pattern
shifts in about 35 us at 100 MHz.

Clock gates are ``ICGx*`` cells behind the ``ssr_clock_gate`` wrapper, with
their test enable tied to ``scan_en``, which opens each gate while the chains
shift. In ``shift`` mode ``test_mode`` is 1, every tree runs from tclk through
the test mux at its root, and ``scan_en`` is left free in the constraints. The
timing of that mode therefore covers both the shift paths and the capture of
the functional paths on tclk. Paths between the word-clock and cclk trees of a
port are asynchronous in ``full`` and ``half`` but synchronous on tclk during
capture, and they need hold margin against the latency difference of the two
trees. The hierarchy hides them at both levels: the specification's limits keep
a clock on the partition's ``cclk`` pin at 0.891 ns, so the partition's own
shift timing sees its cclk tree on cclk and only its lane tree on tclk, and
the top sees the partition through its timing view. Only a flat timing run in
shift mode, with tclk on every tree, checks them (``make flat-timing``). The
column brings tclk to each partition's ``tclk`` pin ahead of its ``cclk`` pin
by the extra depth of the lane tree, so that the two trees meet at their
registers (*DALKEY-SSR timing budgets*, section "Test mode"). A synchronous reset sits in the functional D logic and
does not disturb shifting.

Resets
------

Registers that need a reset have a synchronous one, so that every register
maps to a plain scan flop.
``rst_core_n`` and ``rst_lane_n`` are asynchronous at the pins and pass a reset
synchronizer in each domain that they reset, which asserts and releases the
reset two clock edges later. A reset therefore acts only while its domain's
clock runs. ``hresetn`` follows AHB-Lite. It is released synchronously to hclk
by the fabric, is timed as an hclk input with the 2.0 ns budget of the AHB
pins, and is used without a synchronizer so that the first transfer after its
release is taken. What each reset does alone, and how the asynchronous FIFO
behaves when one of its sides is reset, is specified in *DALKEY-SSR interface*,
section "Resets". The bench run ``resets`` starts from the simulator's unknown
state with the 16 ns power-up reset of all three pins together, then asserts
each one alone in mid-traffic, and makes an access in the first cycle after
every reset ends.

The lane soft reset of a port (CONTROL bit 1) does for one port what
``rst_lane_n`` does for all eight, It is the first step of a rate switch, and
the other seven ports carry on while one port switches (bench runs
``rate_switch`` and ``half_rate``).

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - lclk
     - cclk
     - stub words
     - asynchronous FIFO, 8 entries, Gray pointers, two-stage synchronizers
   * - lclk
     - cclk
     - DROP_COUNT
     - a change flag a lane through a two-stage synchronizer; the 16-bit Gray
       count copied through two stages behind a gate that the synchronized
       flag or the core reset opens (release 1.3)
   * - lclk
     - cclk
     - lane locked, lane idle, mux enables and each mux side's view of the
       other enable
     - two-stage synchronizers on levels
   * - cclk
     - lclk
     - lane enables, lane soft reset
     - two-stage synchronizers on levels
   * - cclk
     - lclk
     - LANE_CONST0, LANE_CONST1, SECTOR_BOUNDARY
     - static: a write is ignored unless the lane (or every lane of the port)
       is disabled and idle, and the formatter does not see a changing value
   * - hclk
     - cclk
     - register access
     - four-phase request and acknowledge, each through a two-stage
       synchronizer, with address and data held while the request is up
   * - cclk
     - hclk
     - core reset status
     - two-stage synchronizer
   * - asynchronous
     - cclk
     - ``bc0``
     - two-stage synchronizer, pulse at least 2 cclk periods wide
   * - asynchronous
     - each domain
     - ``rst_core_n``, ``rst_lane_n``
     - reset synchronizers
   * - cclk
     - word clocks
     - mux select into the rate mux, held while a switch is in progress
     - two-stage synchronizers on each word clock, enables on its falling
       edge

Power grid and IR drop
----------------------

The specification allows 3% of static IR drop per rail. The levels' drops add,
so we share it as 2.75% at the top and 0.25% in a port. At the 0.7 V of the
typical corner at which the drop is computed, that is 19.25 mV from the bumps
to the ports' M5 pins and to the top's cells, and 1.75 mV from a port's M5
pins to its cells. The first routed port measured 0.13%, which is why the
share moved from the 2.5% and 0.5% of the first plan.

The specification counts each SRAM at 1.2 mW. In releases 1.0 and 1.1 the
sign-off counted an SRAM at the power that its Liberty gives on the workload,
6.17 mW (8.8 mA at 0.7 V), which was the stricter figure, and the grid is
designed for it. In release 1.2 the SRAMs' clocks are gated and an SRAM's
Liberty power over the whole workload run is 0.41 mW, so the top's sign-off
configuration added 0.79 mW to each SRAM (``power.macro_mw``) and judged the
drop at the specification's 1.2 mW an SRAM (section "Power recovery (release
1.2)"). From release 1.3 on, power is counted on the full-load window, where
each SRAM draws 2.74 mW of Liberty power, above the specification's 1.2 mW,
so the sign-off counts each SRAM at its Liberty power and adds nothing; the
power breakdown checks that no SRAM falls under 1.2 mW. The eight SRAMs then
draw about 31 mA from the column, and the grid's design figure of 70 mA
still covers them. The logic of the top draws about
13 mA and each port about 2.5 mA.

Each port has its own grid of M1 rails and M5 straps, with its supply pins on
the M5 straps. The top has rails and M5 straps wherever it places cells (the
column, the channels and the edge strips) and M5 straps over the SRAMs at
2.16 um, crossing their 45 M4 rails of each supply. Above them lie two layers
that carry power alone:

* M8, straps of 1.6 um in VDD and VSS pairs every 5.4 um over the whole die,
  joined to every M5 strap below by via stacks;
* M9, in bands under the bump columns. Each rail has its bumps on its own 50 um
  grid, VSS 25 um off VDD in x and y, the pattern centred on the die. Under
  each column of a rail's bumps lie five straps of that rail, 1.6 um wide
  every 3.8 um, so the M9 layer alternates between a VDD band and a VSS band
  every 25 um.

A bump is modelled as a 16 um pad that feeds each M9 strap of its rail under
it at five points along the pad. In ASAP7 every layer from M5 up has about
0.4 ohm a square, so the top metals spread current no better than M5 does,
and a single feed point per bump gives a drop that belongs to the model, not
to the grid. The feed points are written into the sign-off configuration by
a script from the flow's grid settings, and checked against the routed
layout.

The design follows the current to the SRAMs. A column bump of either rail
feeds about 13 mA. From the pad the current spreads along the band's five M9
straps and down into the M8 pairs it crosses every 5.4 um. M8 carries it
across the column to the stacks above the SRAMs' M5 straps, each of which
feeds about 0.4 mA into the M4 rails below. Each stack has at most six rows of
cuts, because its M6 and M7 patches may be no taller than 0.64 um, which also
keeps it clear of the enclosure rules at its ends. The measured drops are in
the table below.

Release 1.3 adds M3 straps to the port's grid. On the sustained workload the
port's drop was over its share: 0.342% in release 1.2 and 0.297% on VDD and
0.272% on VSS on the first routed port of release 1.3, whose M1 and M2 rails
were fed from the M5 straps' via stacks alone (record
``power_window_release_1_2``, section "Power and drop on the sustained
workload (release 1.3)"). A row's current then runs along its 18 nm rails for
up to 2.7 um to the nearest stack, and a BUFx12f clock buffer draws several
times a flip-flop's current from one spot of one row, so the peaks stood at
the clock buffers. Two VDD and VSS pairs of M3 straps, 0.09 um wide with
0.018 um between the two straps of a pair, now run the core's full height in
each gap between M5 pairs, 2.133 and 3.933 um into each 5.4 um pitch of the
core (the M5 pairs start at 0.3 um), and one more pair stands at 51.813 um,
near the core's east edge, which lies 3.1 um beyond the last M5 pair: 20
pairs in all. They are joined to the M2 rails wherever they cross them, so a
buffer's current spreads over the rows above and below before it runs along
the rails. They are not joined to M5 directly: the via stacks under the M5
straps are unchanged, since an M3 strap under an M5 strap would block them.
A third pair in a gap left the scan flops too few legal sites. The M5
straps, and with them the supply pins, the LEF and the chip's view of the
port, stay as release 1.1 built them. The port's drop on the window fell to
0.137% on VDD and 0.126% on VSS (0.96 mV at a lane tree buffer), against
0.25% (run ``power_window_release_1_3``).

Power recovery (release 1.2)
----------------------------

Release 1.1 draws 72.4 mW on the workload, and 49.4 mW of it is in the eight
SRAMs (run ``release_1_1``, record ``power_release_1_1``). Nearly all of that
is clock energy. The macro's Liberty puts 1.345 pJ on each rising and each
falling edge of ``wclk`` and of ``rclk``, whatever ``wen_in`` and ``ren_in``
are, and release 1.1 clocks both pins from cclk in every cycle. A running pin
thus costs 2 x 1.345 pJ x 1.122 GHz = 3.02 mW, and an SRAM 6.04 mW before its
leakage. On the workload the write enable is high in 6.3% of the cycles and
the read enable in 3.1%. At full load a port writes at most 16 of the 28
cycles of a crossing (two bins of up to 8 stubs) and reads at most 8 (two bins
of 4 words).

Release 1.2 puts each of the 16 clock pins behind a clock gate of its own, in
``ssr_bin_ram``: ``u_write_clock_gate`` passes cclk to ``wclk`` in a cycle
whose write enable is high, and ``u_read_clock_gate`` to ``rclk`` in a cycle
whose read enable is high. Both are the ``ssr_clock_gate`` wrapper (ICGx2,
RVT) with ``scan_en`` on the test enable. ``wen_in`` and ``ren_in`` stay
connected as before, so the macro does exactly what it did whenever its gate
is open, also in shift mode.

.. list-table:: Predicted saving on the workload
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``wclk`` of one SRAM
     - 3.02 mW (every cycle)
     - 0.19 mW (6.3% of cycles)
   * - ``rclk`` of one SRAM
     - 3.02 mW
     - 0.09 mW (3.1%)
   * - eight SRAMs, clock pins
     - 48.3 mW
     - 2.3 mW
   * - sixteen gates and their feed
     - none
     - about 0.1 mW
   * - design in all
     - 72.4 mW
     - about 26.4 mW

At full load an SRAM's clock pins would draw 3.02 x (16 + 8) / 28 = 2.6 mW,
against 6.04 mW in release 1.1.

Timing of the enables
~~~~~~~~~~~~~~~~~~~~~

A clock gate samples its enable while its clock is low and must have it before
the rising edge at the gate, which sits ahead of the SRAM's pin in the tree.
Both enables already come straight from registers that load in the cycle
before the access: ``ram_write_enable`` is the bin writer's register behind
its judge stage, and ``ram_read_enable`` the read scheduler's register behind
its request. Each gate therefore has its enable one full period ahead of the
edge it passes, less its clock's lead on the launching register, the wire and
the gate's own setup. The gate sits about 55 ps ahead of the SRAM's pin at SS,
and the pin about 60 ps ahead of the registers, so the gate's clock leads the
launching register by about 120 ps. No enable has to be made a cycle earlier, and no latency
changes: the fill count is still read, incremented and written back in the
judge stage, the write and the read reach the SRAM on the same edges as
before, and a bin still leaves the sort network within 8 cycles of entering
it.

Clock tree
~~~~~~~~~~

Release 1.1 took the memories' clock pins off cclk before the tree was built
and hung each memory on a buffer of its own, three levels above the nearest
leaf of the register tree, which put the pins about 90 ps ahead of the
column's registers at SS. In release 1.2 the flow takes the gates' clock pins
off instead, and each memory's buffer (BUFx4f, since it drives only the two
gates) feeds its two gates. The RTL's gate is ICGx2 in RVT, which takes about
105 ps at SS into the macro's 25 fF and leaves a slew of 150 ps at the pin.
The flow makes the two memory gates ICGx4 in LVT when it takes them off the
tree (``MEMORY_CLOCK_GATE_CELL``), which halves both, as the layout sizes
every other cell.

A fixed count of levels no longer serves, because the leaves sit at
different depths of the tree: the first layout with four levels spread the
memories' pins over 157 ps. The flow takes the net of the register tree at
which the memory's pins come nearest a lead of 60 ps on the column's mean
register arrival (``MEMORY_CLOCK_LEAD``), about one level of the tree, and
leaves out the three nets nearest the root (``MEMORY_CLOCK_ROOT_LEVELS``).
Release 1.2 searched only the branch of the memory's nearest leaf, and four
memories hung on a third-level net whose driver stood 220 um away. The flow
now takes any net of the tree that passes within 60 um of the feed
(``MEMORY_CLOCK_TAP_REACH``), so that no feed hangs on a long stub. The taps
load the tree and move the registers they are measured against, so the nets
are chosen a second time once every memory hangs on the tree, and the
column's mean is measured again before the ports are aligned to it. Three
earlier versions show why. Measured against
the arrivals from before the taps, with six BUFx12f feeds on one
second-level net, the edges below that net slowed to 158 ps at SS and the
column's skew at FF rose from 48 to 75 ps. With the RTL's slow gate, the 90 ps
of release 1.1 lay only in the nets near the root, and every memory piled
onto the highest net allowed. A cap of feeds a net sent the last memories
down to leaf-level nets, 80 ps later than the others. In release 1.2 the
memories' pins lie at 319.9 to 336.4 ps at SS, 55 ps ahead of the column's
mean register arrival of 386.0 ps (run ``power_recovery``, layout r7, which is
the release's).

The clock trees' slew limit is 70 ps (``CLOCK_TREE_MAX_SLEW``), which
``make gate-timing`` checks on the routed top. The tree builder aims 10 ps
under it (``CLOCK_TREE_SLEW_MARGIN``), because the placement estimate runs
up to 6 ps under the routed slew on the leaves. The builder also takes long
wires between its upper levels as short, and the feeds come after it, so
after the feeds the flow measures every net of cclk's tree with the placement
estimate. A net of the smaller tree buffers over the aim gets a larger
buffer. A net of the largest buffer, the clock mux or a gate over the limit
shares its loads with a copy of its driver, or gets a buffer half way to a
single far load. The limit and not the aim bounds these nets, because the
estimate runs 10 to 40% over the routed slew on the long upper wires, and
every buffer half way moves its branch against the rest. On release 1.2's
placement the routed tree then has no net over 70 ps at SS or FF (worst
64.8 ps at SS against 148.5 ps), with setup at SS and hold at FF within
1.2 ps of the release's, but with the column's registers 11.7 ps further
apart at SS and 447 more hold buffers (run ``clock_slews``).

Test and power-up
~~~~~~~~~~~~~~~~~

In shift mode ``scan_en`` is high and every gate is open, so the SRAMs see
tclk as in release 1.1. The SRAMs are not in any chain. In capture a gate
passes the capture edge only where its enable register holds 1, as every other
gate of the design does. Before the resets act, the enable registers are
unknown and so are the gated clocks. The macro's model writes and reads
nothing on an unknown enable, and the four-state run checks the outputs after
reset.

Further clock loads
~~~~~~~~~~~~~~~~~~~

After the SRAMs, the top's largest clock loads that run in every cycle while
their registers seldom change are these (record ``power_release_1_1``). The
ports' own, led by their drop-count synchronizers (3.0 mW over the eight
ports), stay as they are, because release 1.2 keeps the port.

.. list-table:: Further clock loads of the top, largest first
   :header-rows: 1

   * - Registers
     - Release 1.1
     - Release 1.2
   * - ``fill_count`` of each bin writer, 8 x 128 flip-flops, 0.1% of cycles
       change one
     - 1.39 mW
     - behind ``u_count_gate``, one a writer, open in a cycle that judges a
       stub, clears bins, flushes or resets: about 1.2 mW less
   * - ``arrival_word`` of each bin writer, 8 x 45 flip-flops
     - 0.52 mW
     - unchanged: the only enable is the port's ``stub_valid``, which arrives
       at the end of the cycle over up to 260 um, and no register of the top
       knows a cycle earlier that a stub comes
   * - ``answer_rdata`` of the register bridge, 8 x 32 flip-flops
     - 0.36 mW
     - behind one ``u_answer_gate`` a port, open from the cycle the request
       is first seen to the end of the access: about 0.32 mW less
   * - ``data`` of each stream output, 2 x 64 flip-flops
     - 0.19 mW
     - unchanged, a fifth of a port's drop-count figure
   * - ``ram_read_address`` of the read scheduler, 56 flip-flops
     - 0.08 mW
     - unchanged

A fill count changes only on a store to its entry, a clear of its bin pair,
a flush or a reset. The store is decided late in the judge stage (the
window, the count against 8), too late for a gate, so it stays in each
entry's load enable, and the gate opens on ``judge_valid``, which precedes
every store. ``judge_valid``, ``local_flush`` and the reset are registers,
and ``bin_clear`` is the read scheduler's start, an AND of its registers, so
the gate has its enable early. The count is still read, incremented and
written back in the judge cycle.

The bridge reads ``answer_rdata`` only during an access. Its gates open in
the cycle in which the synchronized request is first seen, so the answers
hold the ports' zero data of that cycle when the access starts, and stay open
through the access state. In every cycle of an access the answers are then
those of the cycle before, as in release 1.1. Outside accesses they keep
their last value, which nothing reads. On the workload the gates are open in
about 11% of the cycles. A first version kept them open until the request
fell, which is about 19 cycles an access and 44% of the workload's cycles.
Each port's 32 answer registers have a gate of their own: with one gate for
all 256, which the placer spread over 370 um, the gated branch came 14.8 ps
after the column's registers at FF, and their inputs took 361 more hold
buffers than without the gate.

With these two gates the prediction for the workload becomes about 24.9 mW
of Liberty power in all. The sign-off adds 0.79 mW to each SRAM, so that the
drop counts the specification's 1.2 mW an SRAM (section "Power grid and IR
drop"), and its figure is then about 31.2 mW. The top's sign-off
configuration sets its goal on that figure at 32.0 mW, which leaves 0.8 mW for
the new layout's own logic and buffers.

Release 1.2 is the top laid out anew from this RTL on release 1.1's port,
with the same floorplan settings, pins and power grid. Its sign-off
configuration keeps release 1.1's die, rows, macro places, pins and pin order
by a ``[frozen]`` table that starts from release 1.1's routed top, cut down to
those items by ``scripts/frame_def.py``.

Power and drop on the sustained workload (release 1.3)
------------------------------------------------------

Releases 1.0 to 1.2 took their power and drop from the whole workload run
(9,621 ns). Most of that run is bring-up and register configuration, and the
bench stops the word clocks during it: ``lclk_full`` runs in 1,709 of the
run's 10,798 cclk cycles, so the lane domains were counted at about 16% of
their rate. In service the word clocks never stop. From release 1.3 both
levels count activity over a window of the full-load phase only
(``[power] from_ns`` and ``to_ns`` of each sign-off configuration).

The window
~~~~~~~~~~

The bench's ``workload`` test brings the design up, configures it, aligns it
to ``bc0`` and then calls ``start_lanes()``, which releases the word clocks and
starts every lane. In the run this happens at 5,010.3 ns. The lanes first
carry eight stubs in every bin. Fourteen crossings later (14 x 28 x 0.891 ns
= 349.3 ns, at 5,359.6 ns) they are set to three stubs a lane and crossing,
which is the heavier load at the ports: from about 5,400 ns every port's
``stub_valid`` is high in 54 of the 56 cycles of each 50 ns. The lanes stop
44 crossings after the start, at 6,107.6 ns, and the word clocks run on
through the drain. The window is therefore 5,400 to 6,100 ns (700 ns, 786
cclk cycles). The bench is locked and prints no time, so these times come from
a monitor that runs beside it.

``make check-power-window`` runs the workload on the RTL with that monitor and
checks the window in 50 ns bins: every port's ``cclk``, ``lclk_full`` and
``lclk_half`` have the rising edges of their periods within one edge, every
port's ``stub_valid`` is high in at least 90% of the cycles and no bin falls
under 90% of the port's mean, every lane's aligner sends stubs and both sector
streams send packets. ``make check-power-window-activity`` checks each level's
sign-off activity against the window from the clocks' transitions a second,
since the run's own clock count covers the whole run. A window from 4,800 ns
fails on the stopped word clocks.

Release 1.2 on the window
~~~~~~~~~~~~~~~~~~~~~~~~~

On the window release 1.2's port draws 6.80 mW instead of 1.73 mW, and drops
0.331% on VDD and 0.342% on VSS, over its 0.25% share. The top without its
ports draws 40.2 mW, and each SRAM 2.74 mW of its Liberty's power, more than
the specification's 1.2 mW, so the top's configuration adds nothing to it. The
record ``power_window_release_1_2`` gives both levels, the top's drop with the
ports' current, and the breakdown by group.

In the port, the clocked load that does no work is, largest first:

.. list-table:: Port loads on the window, release 1.2
   :header-rows: 1

   * - Registers
     - Flip-flops
     - mW
     - Use in the window
   * - ``drop_count`` and ``drop_gray`` of each lane FIFO
     - 288
     - 0.39
     - none, no stub is dropped; a register with an enable in logic
   * - the drop counts' synchronizers in the register block
     - 288
     - 0.38
     - none, every count stands still
   * - ``crossing_last``, ``crossing_next`` and ``offset`` of each aligner
     - 243
     - 0.32
     - change once a frame (28 cycles) or at a new candidate
   * - ``header_valid`` of each aligner
     - 72
     - 0.10
     - read in every cycle while a lane hunts, once a frame when locked
   * - the status synchronizers (locked, idle, mux)
     - 40
     - 0.05
     - none once the lanes run

The lane and cclk trees that clock them add to this: the lane tree's 55
buffers take 1.02 mW and the cclk tree's 31 take 0.34 mW.

The rest of the port's registers do work in every cycle at full load: the
lanes' input words and header windows (0.87 mW), the phase counters, the FIFO
pointers and the asynchronous FIFO's output register.

Structure
~~~~~~~~~

Each structure below removes one load, and keeps every value that is read in
the cycle it is read.

* Drop counters. ``drop_count`` and ``drop_gray`` move behind a clock gate of
  their own in each lane FIFO (``u_gate_drop``), open on a drop, a lane reset
  and the four cycles that the change flag is held after them, since the flag
  and its count-down share the gate. The counts load only on a drop or a
  reset.
* Drop-count crossing. In place of 16 synchronized Gray bits a lane, the lane
  FIFO makes a change flag (``drop_changed``), set by the same edge that
  changes the count and held for four lane cycles after the last change. One
  two-stage synchronizer a lane takes the flag into cclk, and the Gray count
  passes the same two stages as before, ``u_sync`` in ``g_sync_drop``, now
  clocked by a gate (``u_gate_capture``) that opens while the synchronized
  flag is high or the core reset is on. The flag outlasts the last change by
  at least four cclk cycles at either rate, so the last captures sample a
  settled count, and a capture during a change takes the old or the new count,
  as the Gray synchronizer did. The core reset keeps the copy current after a
  reset of the cclk side alone.
* Aligner frame registers. ``offset`` and ``crossing_last`` move behind a gate
  (``u_gate_frame``) that opens at a new candidate or a header, the only
  cycles in which they load. ``crossing_next`` was loaded in every cycle from
  ``crossing_last``. It is now loaded only in the cycle after
  ``crossing_last`` moves (``u_gate_next``, with a one-bit register of the
  frame enable), which gives it the same value in every cycle as before.
* The other loads of the list stay, each for a reason:

  - ``header_valid`` (0.10 mW) is read in every cycle of a hunt, and its
    enable would be the next state of the frame logic, including the wrap of
    ``phase`` after a rate switch;
  - the FIFOs' ``count`` and pointers and the aligner's ``stubs_left`` change
    in 5 to 7% of the cycles at full load and are read in every cycle;
  - the register block's bus registers (``wdata_q``, ``addr_q``) and its
    answer register (``rdata_low``) would need the bus select as an enable,
    which reaches the port's pin 500 ps into the cycle;
  - the status synchronizers are 40 flip-flops for 0.05 mW, and the aligner's
    one-bit frame state (``locked``, ``following``, ``second_header``,
    ``bad_frames``) 45 flip-flops for 0.06 mW.

How old a count can be when it is read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document says that DROP_COUNT lags the lane domain by a few
cycles, and gives the bound. In release 1.2 the copy's second stage held a
count two cclk edges after the lane edge that made it (three when the first
stage resolved late). Now the flag's two stages come first and the count's
two stages follow, so the copy can stand up to four cclk edges behind the
lane (five with a late first stage), and two (three) while the gate is
already open from an earlier change. The answer register loads from the copy
one edge later, as before. ``make check-drop-count`` measures the age of
every answer against the lane's count in each case below and fails above four
edges. The register read itself is unchanged (the answer two cycles after
``reg_sel``), and no other latency changes.

Cases
~~~~~

* A drop in the same cycle as a read of the lane's count returns the old
  count, as in release 1.2. A drop in the cycle before returns the old count
  while the capture gate is shut, and the new one when a change in the last
  four lane cycles left it open. Release 1.2 returned the new count there.
  Either is allowed, since the interface gives no order between a drop and a
  read that close.
* A count at its wrap: the Gray count changes one bit from 16'h8000 to 0, and
  the flag is set as for any other drop.
* A lane reset alone: it sets the flag and clears the count, so the copy
  follows within five edges. A core reset alone: the copy is captured in every
  cycle of the reset and equals the lane's count after it. A bus reset
  touches neither.
* A rate switch while a count changes: the flag is held four lane cycles,
  which are four or eight cclk cycles. The flag and the count change only on
  lane edges, so a pause of the lane clock while the mux changes over stops
  both together, and the flag still outlasts the last change.
* A lane whose word clock stops with the flag set keeps its capture gate
  open; the copy then captures a count that no longer changes, at the cost of
  the power of 32 flip-flops and the gate. The word clock is the port's, so
  up to nine gates can stay open so.
* A lane reset moves the Gray count to 0 in one edge, which can change many
  bits at once. With the capture gate open from a drop in the last few lane
  cycles, a read within a few cycles of the reset's start can return a mixture
  of the old count and 0. Release 1.2 had the same window at every lane
  reset, and the interface document says so.
* Scan: every new gate takes ``scan_en`` on its test enable, so shift clocks
  every register as before. The synchronizer stages stay out of the chains,
  by their names.
* Power-up: the flag and the gated copies are unknown until the resets act.
  The lane reset sets the flag, and the core reset opens the capture gates,
  so the four-state run sees known counts once both resets have ended.

Timing of the new enables
~~~~~~~~~~~~~~~~~~~~~~~~~

Every new enable comes from registers of the gate's own clock within a cycle:
``reset | drop | drop_changed`` from the lane reset register, the formatter's
``word_valid`` and the FIFO's count; the capture enable from the flag's
second synchronizer stage and the core reset register; the frame enable from
the aligner's ``header_valid``, ``phase`` and window through the header
judgement, the longest of them: 639.5 ps at SS on the first routed port, from
``history`` through the slice and the crossing compare, 72% of the period.
The gates sit one level above their registers in the tree, about 60 ps ahead,
so the enable's budget is the 891 ps period less that lead and the gate's
setup. On the first routed port of the release the sign-off's own timing gave
these worst slacks:

.. list-table:: Enable slack of the new gates, first routed port
   :header-rows: 1

   * - Gate
     - Setup at SS
     - Hold at FF
   * - ``u_gate_frame``
     - 138.8 ps
     - 107.8 ps
   * - ``u_gate_drop``
     - 226.8 ps
     - 89.7 ps
   * - ``u_gate_capture``
     - 309.8 ps
     - 66.6 ps
   * - ``u_gate_next``
     - 609.9 ps
     - 58.8 ps

The record ``power_window_release_1_3`` gives those of the released port.

Effect on the trees and the grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane tree loses 288 + 216 free-running sinks of a port's nine lanes to 27
gates, and the cclk tree 288 sinks to 9 gates and 18 synchronizer flip-flops.
On the first routed port the lane tree's free-running part still has 66
buffers (55 in release 1.2), though it drives 854 registers instead of 1,376,
and 603 buffers lie behind gates (530), while the cclk tree went from 31 to
28. The trees' power still falls, to 0.92 mW in the lane tree and 0.31 mW in
the cclk tree (1.02 and 0.34 mW). The lane tree's insertion is 198.0 to
232.5 ps at SS with 34.5 ps of skew (188.8 to 219.6 ps and 30.8 ps), within
420 and 80 ps, and each gate's clock pin lies about 60 ps ahead of its
registers. The port's drop on the window has two parts: about
0.9 mV at a cell beside an M5 strap and about 1.4 mV midway between straps,
with peaks of 2.2 to 2.3 mV at the BUFx12f clock buffers (the asynchronous
FIFO's output gate at the east edge, beyond the last strap, and lane tree
leaves between straps). Lower power scales the drop down, but the peaks stay
over the port's 1.75 mV. The port's M5 straps are its supply pins, which the
chip's floorplan takes, so they stay. The grid is changed below them: M3
straps between the M5 pairs tie the rows' rails together (section "Power grid
and IR drop"), and the drop fell to 0.137% on VDD and 0.126% on VSS.

Prediction
~~~~~~~~~~

.. list-table:: Prediction on the window
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - port
     - 6.80 mW
     - about 5.6 mW: 0.38 + 0.34 + 0.27 mW less in the three structures and
       about 0.2 mW less in the trees
   * - top without its ports
     - 40.2 mW
     - about 40.2 mW, unchanged RTL
   * - design as the sign-off counts it
     - 94.6 mW
     - about 85 mW
   * - port drop
     - 0.342%
     - under 0.25% with the grid change
   * - top drop, with the ports' current
     - see the record
     - within 2.75%

The sign-off configurations set their goals on ``power_mw`` at these
figures with an allowance of 5%: 5.9 mW for the port and 89.0 mW for the
design. Release 1.3's layouts measured 5.71 mW a port and 86.35 mW in all,
with 0.137% of drop in the port and 1.30% at the top (run
``power_window_release_1_3``), release 1.4's 5.72 and 86.45 mW, with
0.170% and 1.13% (run ``release_1_4``), and release 1.5's 5.63 and 85.92 mW,
with 0.167% and 1.30% (run ``release_1_5``).

Estimates and measured figures
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First estimate
     - Measured
     - Run
   * - cells of a port
     - 24,000, of which 4,500 scan flops
     - 20,111 at synthesis, 7,399 registers (7,015 scan flops); 23,386 routed
     - ``ssr_port_depth8_placement``, ``closure_signoff``
   * - cell area of a port
     - 3,278 um2
     - 3,984 um2 with scan flops at the floorplan, 4,333 um2 routed
     - ``ssr_port_routed``, ``closure_signoff``
   * - port outline at 58%
     - 47.14 x 119.88 um
     - 53.244 x 132.840 um (core 52.164 x 131.760 um), shaped so the die comes to 4:1
     - ``ssr_port_routed``
   * - cells of the top (own)
     - 18,000, about 2,460 um2
     - 21,004 at synthesis, 6,188 registers; 33,413 cells routed, with the
       ports and SRAMs as blocks. The whole design has 181,824 logic cells at
       synthesis and about 220,500 routed, against the specification's about
       210,000
     - ``closure_signoff``
   * - die
     - 518.1 x 129.9 um
     - 566.838 x 141.480 um (4.01:1)
     - ``top_routed``
   * - sorter latency
     - 7 cycles
     - 4 cycles (two compare stages a cycle)
     - RTL
   * - cclk insertion at the registers, skew
     - about 350 ps, 100 ps
     - 385.7 to 460.9 ps at SS into the ports' registers, 75.2 ps skew
     - ``closure_signoff``
   * - port word-clock insertion, skew
     - under 420 ps, 80 ps
     - 188.8 to 219.6 ps at SS from the mux output, 30.8 ps skew
     - ``closure_signoff``
   * - hold delay on a lane bit at FF
     - about 200 ps
     - the lane tree's 179 ps at FF, made with 491 hold cells a port
     - ``closure_signoff``, ``hold_buffers``
   * - scan chain length in a port
     - about 2,250
     - 3,508 and 3,507
     - ``scan_shift``
   * - power of a port and of the top
     - from the workload run
     - Release 1.5, on the window of the full-load phase: 5.63 mW a port and
       85.92 mW in all, of which 21.9 mW in the SRAMs (release 1.4: 5.72 and
       86.45 mW; release 1.3: 5.71 and 86.35 mW; release 1.2 on the same
       window: 6.80 and 94.60 mW). Releases 1.0 to 1.2 counted the whole run,
       with the word clocks stopped for most of it: 1.73 mW a port; 72.4 mW
       in all in release 1.1 and 30.7 mW in release 1.2
     - ``release_1_5``, ``release_1_4``, ``power_window_release_1_3``,
       ``power_window_release_1_2``, ``closure_signoff``, ``release_1_2``
   * - static IR drop, top and port
     - within 2.75% and 0.25%
     - release 1.5 on the window: 1.30% at the top, 0.167% in a port (release
       1.4: 1.13% and 0.170%; release 1.3: 1.30% and 0.137%; release 1.2 on the window: 1.03% and 0.342%; on
       the whole run 0.69% and 0.17%)
     - ``release_1_5``, ``release_1_4``, ``power_window_release_1_3``,
       ``power_window_release_1_2``
   * - stubs a crossing on each sector stream
     - 48
     - 48 on each stream, bench run ``workload``
     - ``closure_signoff``
