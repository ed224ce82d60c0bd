DALKEY-SSR interface
====================

DALKEY-SSR receives stubs on 72 front-end module lanes, converts them to global
coordinates, bins them by bunch crossing and phi sector, sorts each bin by bend
magnitude and sends the six stubs of smallest bend of every bin on one of two
sector streams. This document gives everything that can be seen at the pins of
the top (``dalkey_ssr``), at the pins of a port partition (``ssr_port``) and in
the registers. The design plan explains how it is built.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``lclk_full_<p>``, p = 0..7
     - 0.891 ns
     - lane logic of port p at full rate
   * - ``lclk_half_<p>``
     - 1.782 ns
     - lane logic of port p at half rate (5.12 Gb/s modules)
   * - ``cclk``
     - 0.891 ns
     - bins, sorter, streams, registers, cclk side of every port
   * - ``hclk``
     - 4.0 ns
     - AHB-Lite slave
   * - ``tclk``
     - 10.0 ns
     - scan shift and capture, and every domain in test mode

All clocks are asynchronous to each other. Both word clocks of every port must
run whenever the block is powered, because the glitch-free rate mux can only
leave a clock that is still running. Every clock is timed with a 50% duty
cycle, and the word clocks must arrive with it, because the bound on the rate
mux output (see Rate switch) is exactly a 50% phase of ``lclk_full``.

With ``test_mode`` at 1 every clock tree runs from tclk. The top then drives
tclk onto the ``cclk`` pin of every port partition as well as onto its
``tclk`` pin. With ``scan_en`` at 0 the block works as in service at tclk's
rate: the lanes, bins, sector streams, registers and AHB slave all run on
tclk, and ``cclk`` and ``hclk`` have no effect, whether they run or stand
still at either level. Lane data, AHB signals and the release of ``hresetn``
then follow tclk.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``lane<n>_data``, n = 0..71
     - in
     - 8
     - word clock of port n/9
     - lane n word stream, bit 7 first in time
   * - ``lclk_full_<p>``, ``lclk_half_<p>``
     - in
     - 1
     -
     - word clocks of port p
   * - ``sector<s>_data``, s = 0, 1
     - out
     - 64
     - cclk
     - two stubs a word, first stub in bits 63:32
   * - ``sector<s>_slot``
     - out
     - 5
     - cclk
     - destination processing board, crossing mod 18
   * - ``sector<s>_valid``
     - out
     - 1
     - cclk
     - word is part of a packet
   * - ``sector<s>_last``
     - out
     - 1
     - cclk
     - word 24 of the packet
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, asserted low, released synchronously to hclk
   * - ``cclk``, ``hclk``, ``tclk``
     - in
     - 1
     -
     - clocks
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, asserted low
   * - ``rst_lane_n``
     - in
     - 1
     - async
     - lane reset of all ports, asserted low
   * - ``bc0``
     - in
     - 1
     - async
     - orbit marker, one pulse an orbit, at least 2 cclk periods wide
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 switches every clock tree to tclk, 0 in service
   * - ``scan_en``
     - in
     - 1
     - tclk
     - 1 shifts the scan chains and opens every clock gate, 0 in service
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - 18
     - tclk
     - chains 2p and 2p+1 run through port p, chains 16 and 17 through the top

Lane n belongs to port n/9. For ports 0 to 3 it is the port's lane n mod 9.
Ports 4 to 7 are mirrored in the floorplan, so top lane 36+9k+j is lane 8-j
of port 4+k.

Port partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``lane0_data`` .. ``lane8_data``
     - in
     - 8
     - lclk
     - the nine lanes
   * - ``lclk_full``, ``lclk_half``
     - in
     - 1
     -
     - word clocks
   * - ``cclk``, ``tclk``
     - in
     - 1
     -
     - core clock and scan clock. In test mode the top drives tclk onto both.
   * - ``rst_core_n``, ``rst_lane_n``
     - in
     - 1
     - async
     - the top's reset pins, synchronized inside the port
   * - ``stub_valid``
     - out
     - 1
     - cclk
     - a stub word is on ``stub_word`` this cycle
   * - ``stub_word``
     - out
     - 45
     - cclk
     - sector, crossing and global stub
   * - ``reg_sel``
     - in
     - 1
     - cclk
     - one-cycle strobe of a register access to this port
   * - ``reg_write``
     - in
     - 1
     - cclk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 6
     - cclk
     - word address inside the port (byte offset / 4)
   * - ``reg_wdata``
     - in
     - 32
     - cclk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cclk
     - one-cycle answer, exactly two cycles after ``reg_sel``
   * - ``reg_rdata``
     - out
     - 32
     - cclk
     - read data with ``reg_ack``, zero in every other cycle and on the
       acknowledge of a write. Bits 25 to 27, 30 and 31 are tied to 0,
       because no port register uses them.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2
     - lclk
     - the port's two scan chains, which begin and end in the lane tree

The port drives ``stub_valid`` and ``stub_word`` from registers on cclk, and
the top takes every stub that is offered: there is no back pressure into the
top. ``reg_write``, ``reg_addr`` and ``reg_wdata`` are read only in the cycle
of ``reg_sel``, and ``reg_sel`` may rise again from the cycle after ``reg_ack``.

Lane frame
----------

Each lane is a bit stream cut into 8-bit words, with bit 7 of a word first in
time. The word boundary is not known: the frame can start at any of the 8 bit
positions of a word. A frame carries the stubs of one bunch crossing and lasts
28 words at full rate and 14 words at half rate. Bytes of the frame are sent
most significant bit first.

.. list-table:: Header, bytes 0 to 3
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - sync, 8'hBC
   * - 23:12
     - crossing number, 0 to 3563
   * - 11:8
     - stub count, at most 8 at full rate and 3 at half rate
   * - 7
     - module type (0 = 2S, 1 = PS), carried in the check bits only
   * - 6:0
     - check bits

The check bits protect the 17 bits 23:7 of the header. Number these bits
f[0] = bit 7 to f[16] = bit 23. Check bit i, which is header bit i, is the XOR
of every f[k] with k mod 7 = i. For example, check bit 0 is f[0] ^ f[7] ^ f[14].

.. list-table:: Stub, 3 bytes, stub k in bytes 4+3k to 6+3k
   :header-rows: 1

   * - Bits
     - Field
   * - 23:21
     - chip, 0 to 7
   * - 20:13
     - strip address in half-strips, 0 to 253 in use
   * - 12:9
     - bend, signed two's complement, -8 to 7
   * - 8:5
     - z (PS: macro-pixel row), unsigned
   * - 4:0
     - spare, ignored

Bytes after the last stub are padding and are not read. A header is valid when
its sync byte and check bits are right, its crossing number is below 3564 and
its stub count does not exceed the rate's capacity.

Alignment
~~~~~~~~~

A lane that is not locked hunts for a valid header at every word and every bit
offset. It follows one candidate at a time. The lane locks when three valid
headers stand exactly one frame apart at the same bit offset and their crossing
numbers count up by one (3563 is followed by 0). The stubs of the third frame
are the first that are extracted.

A locked lane expects a header every frame at its bit offset, with the crossing
number of the last good frame plus the frames that have passed since. A frame
whose header is invalid or carries another crossing number is bad, and its
stubs are discarded. Four bad frames in a row unlock the lane, which then hunts
again. A good frame resets the count of bad frames. When a candidate fails, or
a locked lane sees its fourth bad frame, the search resumes in the same word,
so a valid header with an unexpected crossing number starts a new candidate at
once. Where several bit offsets of one word hold a valid header, the lowest
offset (the earliest bit) is taken. A disabled lane is unlocked: its lock bit
reads 0, and after it is enabled again it needs three frames to lock.

Global stub
-----------

The stub formatter turns a lane stub into a 32-bit global stub with the lane's
module constants (see LANE_CONST0 and LANE_CONST1 below):

* position = chip * 254 + strip (11 bits)
* phi = (phi0 + ((position * pitch) >> 7)) mod 4096
* z = (z0 + z_lane) mod 256
* r = r0
* sector = 1 when phi >= the port's SECTOR_BOUNDARY, else 0

.. list-table:: Global stub
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - present, always 1 for a stub
   * - 30:27
     - bend, as received
   * - 26:15
     - phi
   * - 14:7
     - z
   * - 6:0
     - r

An all-zero word is a null stub. Because bit 31 of a stub is 1, a stub is never
null.

.. list-table:: Stub word from a port into cclk (45 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 44
     - sector
   * - 43:32
     - crossing number from the frame header
   * - 31:0
     - global stub

Within one lane, stubs leave the port in the order in which they arrived. The
order between lanes follows the round-robin merge and the arrival times.

Lane FIFO and merge
~~~~~~~~~~~~~~~~~~~

Every lane has a FIFO of LANE_FIFO_DEPTH entries (8 in this design). A stub
that finds its FIFO holding LANE_FIFO_DEPTH entries at the start of its cycle
is dropped and counted in the lane's DROP_COUNT, even if the merge reads the
FIFO in that cycle. With nine lanes sending full frames (8 stubs each) in the
same crossing, depth 8 loses no stub. Drops occur only when the lanes send
more than the merge's 28 stubs a crossing for several crossings in a row. The round-robin merge
takes at most one stub per lclk cycle from the nine FIFOs and writes it into
the port's asynchronous FIFO of 8 entries. When that FIFO is full, the merge
waits, so stubs are never dropped there.

Binning
-------

The top counts 28 cclk cycles a crossing and 3564 crossings an orbit. For a
stub of crossing X that reaches the bin writer of its port while the counter
is at crossing C, the age is (C - X) mod 3564. The counter is taken in the
cycle after the port drives ``stub_valid``:

* age 0 to 8: the stub is written into bin (X mod 16, sector) of its port;
* age 9 to 1781: dropped and counted in the port's LATE_COUNT;
* age 1782 to 3563 (the stub is ahead of the counter): dropped and counted in
  EARLY_COUNT.

A bin holds 8 stubs. A ninth stub for a bin is dropped and counted in the
port's OVERFLOW_COUNT. Stubs of one bin keep the order in which they reached
the bin writer (their arrival slot, 0 to 7).

Sector stream packet
--------------------

At cycle 0 of crossing X+9, the bins of crossing X close. For each sector, the
stubs of each port's bin are sorted by the key {empty, ``|bend|``, arrival
slot} in ascending order, where empty slots sort last and ``|bend|`` runs from
0 to 8.
The first six go out and the others are dropped and counted in the sector's
TRUNC_COUNT.

One packet per crossing and sector has 24 words on consecutive cycles. The
words of sector 0 leave 13 to 36 cycles after cycle 0 of crossing X+9, and
those of sector 1 17 to 40 cycles after it, so each stream idles for 4 cycles
between packets. Words 3p+1 to 3p+3 carry port p's six stubs in key order, two
a word, the first in bits 63:32. Slots beyond the bin's stub count are null
stubs. ``sector<s>_slot`` is X mod 18 on every word of the packet, ``sector<s>_last``
is 1 on word 24 only, and ``sector<s>_valid`` is 1 on the 24 words and 0
between packets. Every packet of crossing X leaves before the packet of
crossing X+1 starts. The two sectors' packets need not start in the same
cycle.

Crossing counter and bc0
------------------------

``bc0`` is synchronized into cclk, and its rising edge marks cycle 0 of
crossing ORBIT_OFFSET (a register). Cycle 0 begins at the cclk edge after the
first one that samples ``bc0`` high, or an edge later if the first synchronizer
stage resolves late.

After ``rst_core_n`` the counter is not aligned: it runs from crossing 0, no
stub is accepted (each is counted as late) and no packet is sent. The first
``bc0`` aligns it, and this first alignment is not counted in REALIGN_COUNT.

Once aligned, a ``bc0`` seen within one cycle of cycle 0 of crossing
ORBIT_OFFSET is on count and changes nothing. A ``bc0`` two or more cycles away
is a candidate. If the next ``bc0`` is also off count and lies within one cycle
of the candidate's counter position (one orbit later), the counter re-aligns
to the second pulse and REALIGN_COUNT counts up. An on-count pulse, or an
off-count one at another position, replaces the candidate.

An alignment or re-alignment at crossing C has these effects, in order:

1. a packet that has started (its bins closed at cycle 0 of crossing X+9,
   even if no word is out yet) is completed with the stubs already stored in
   its bins, through word 24 and ``last``. A re-alignment seen in cycle 0 of
   X+9 comes before that close, so the packet of X has not started and is not
   sent;
2. from the alignment until that packet's last bin has been read, every
   incoming stub is dropped and counted as late. A stub that its port drives
   32 or more cycles after that packet's close (cycle 0 of X+9), and 2 or more
   cycles after cycle 0 of C, is judged by the new counter. Where there is no
   packet to complete, as at the first alignment after ``rst_core_n``, only
   the second bound applies;
3. every bin is then emptied, and the stubs in it are discarded without
   being counted, as are those stored for the suppressed crossings;
4. no packet is sent for the crossings C-9 to C (mod 3564). Stubs that reach
   the bins of those crossings after the flush are stored but never sent, and
   are not counted, except that a ninth stub for such a bin is counted in
   OVERFLOW_COUNT as in any other bin. The first packet after the alignment is
   that of crossing C+1.

The packets of both sectors of a started crossing are completed.

Registers
---------

Accesses are 32-bit words. ``haddr`` is a byte address and must be a multiple
of 4, with ``hsize`` = 3'b010.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Contents
   * - 16'h0000 to 16'h00FC
     - top registers
   * - 16'h8000 + 16'h100 * p + offset, offset 16'h00 to 16'hFC
     - registers of port p, p = 0..7

Every other address ends with ERROR. Inside the two ranges, an address that is
not listed below reads as zero and ignores writes.

.. list-table:: Top registers (cclk, reset by ``rst_core_n``)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 16'h00
     - ID
     - RO
     - 32'h5352_0001
     - 31:0
   * - 16'h04
     - ORBIT_OFFSET
     - RW
     - 0
     - 11:0 crossing number that ``bc0`` marks
   * - 16'h08
     - STATUS
     - RO
     - 0
     - 0 aligned, 27:16 current crossing
   * - 16'h0C
     - REALIGN_COUNT
     - RO
     - 0
     - 15:0 re-alignments
   * - 16'h10 + 4s
     - TRUNC_COUNT, s = 0, 1
     - RO
     - 0
     - 15:0 stubs dropped by the six-stub cut on sector s
   * - 16'h20 + 4p
     - LATE_COUNT, p = 0..7
     - RO
     - 0
     - 15:0 stubs of port p dropped as late
   * - 16'h40 + 4p
     - EARLY_COUNT
     - RO
     - 0
     - 15:0 stubs of port p dropped as early
   * - 16'h60 + 4p
     - OVERFLOW_COUNT
     - RO
     - 0
     - 15:0 ninth and later stubs of a bin of port p

.. list-table:: Port registers (cclk, reset by ``rst_core_n``, except where noted)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 16'h00 + 8l
     - LANE_CONST0, l = 0..8
     - RW
     - 0
     - 11:0 phi0, 23:16 pitch
   * - 16'h04 + 8l
     - LANE_CONST1
     - RW
     - 0
     - 6:0 r0, 15:8 z0
   * - 16'h48
     - LANE_ENABLE
     - RW
     - 0
     - 8:0 one bit a lane
   * - 16'h4C
     - CONTROL
     - RW
     - 0
     - 0 rate (1 = half), 1 lane soft reset
   * - 16'h50
     - SECTOR_BOUNDARY
     - RW
     - 12'h800
     - 11:0
   * - 16'h54
     - STATUS
     - RO
     - see text
     - 8:0 lane locked, 24:16 lane idle, 28 mux on full, 29 mux on half
   * - 16'h58 + 4l
     - DROP_COUNT, l = 0..8
     - RO
     - 0 (lane reset)
     - 15:0 stubs of lane l dropped at a full lane FIFO

All counters are 16 bits wide and wrap. A write to a read-only register is
ignored. Bits outside the listed fields read as 0 and ignore writes.
Disabling a lane discards the stubs in its pipeline and FIFO, and a disabled
lane is idle once both are empty.

A port's STATUS and DROP_COUNT are synchronized from the lane and word clock
domains, so an answer lags them. A STATUS answer shows every change made at
least 3 cclk edges before ``reg_ack`` (4 if a synchronizer stage resolves
late), and a DROP_COUNT answer counts every drop made at least 5 cclk edges
before it (6 if a stage resolves late). Either may also show later changes. A
read within a few cycles of the start of a lane reset may return any value.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What it leaves
   * - ``rst_core_n``
     - every cclk register of the top and the ports: counter (not aligned), bin
       fill counts, scheduler, sorter, streams, counters, port registers (lane
       enables return to 0, so every lane empties and goes idle, and rate bits
       to full, so every rate mux returns to ``lclk_full`` once a switch in
       progress has finished), the read side of
       each port's asynchronous FIFO and the register bridge's cclk side
     - lane domains, AHB slave
   * - ``rst_lane_n``
     - the lane domain of every port: aligners (unlocked), formatters, lane
       FIFOs, merge, write side of the asynchronous FIFO, DROP_COUNT
     - cclk registers, AHB slave
   * - lane soft reset (CONTROL bit 1 of a port)
     - the lane domain of that port only, as ``rst_lane_n``
     - every other port
   * - ``hresetn``
     - the AHB slave and the accesses of the bridge's hclk side
     - the bridge's handshake with the cclk side, everything on cclk and lclk

``rst_core_n`` and ``rst_lane_n`` may be asserted and released at any time.
Each is synchronized into every domain that it resets and acts after two or
three cycles of that domain's clock. ``rst_lane_n`` must stay low for at least
12 ns and ``rst_core_n`` for at least 16 ns. The hclk side of the register
bridge sees the core reset through a synchronizer and drops a request in flight
at the third hclk edge after ``rst_core_n`` falls, up to 12 ns later. The cclk
side's request synchronizer is not reset and needs two more cclk periods to see
the request fall, and the cclk side must still be in reset then, or it takes
the request in its first cycle out of reset. That makes 13.8 ns, and the 16 ns
leave room for a synchronizer stage that resolves late. The asynchronous FIFO
of a port is emptied when either of its sides is reset, and takes stubs again only when
both sides are out of reset. From the fourth cclk edge after ``rst_core_n``
falls until it has risen again and passed its synchronizer, every
``sector<s>_valid`` is 0, and ``sector<s>_data`` and ``sector<s>_slot`` are 0
while ``sector<s>_valid`` is 0.

``hresetn`` is released synchronously to hclk, and the first transfer after its
release is taken. It acts at the first rising hclk edge that samples it low,
and one such edge is enough. From that edge ``hreadyout`` is 1 and ``hresp`` is
0 until a transfer is taken, and ``hrdata`` is 0 in every cycle but the last
cycle of a read that ends with OKAY. ``hresetn`` ends the accesses of the
bridge's hclk side, but the bridge's handshake with the cclk side goes on, so a
write in flight when ``hresetn`` is asserted may or may not take effect. While
the cclk side still holds an earlier access (its request raised or its
acknowledge not yet fallen), the first access after ``hresetn`` waits behind
it. That access ends with OKAY once the earlier handshake is done, or with
ERROR at the time-out of 64 hclk cycles if it never is (with cclk stopped, for
example).

Rate switch
-----------

To switch port p between full and half rate, software sets the port's lane soft
reset, writes the rate bit, reads STATUS until bit 28 or 29 shows the new
clock, and clears the soft reset. The switch takes a few periods of each word
clock. If the status has not changed after 1 us, a word clock has stopped and
software gives up. The other seven ports carry on without loss. While a port
switches, no pulse at its mux output is shorter than half a full-rate period.

The rate mux has no reset of its own. The core reset returns its select to
``lclk_full`` the way a rate write does, once the switch in progress has
finished, so a core reset asserted or released at any time during a switch
gives no pulse at the mux output shorter than half a full-rate period. At
the latest the select returns to full in the core reset's 15th cclk cycle,
when a switch that began before the reset is past the point where it could
still turn both enables on, provided both word clocks run. That bound gives
the select its value at power-up, where the mux starts in an unknown state
and settles on ``lclk_full`` within a few word-clock periods once its select
is full, and returns a port whose half-rate clock has stopped to full. In
test mode the core reset returns the select to full at once.

AHB responses
-------------

A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are 1.
``htrans[0]`` is not read, so NONSEQ and SEQ transfers are taken alike.

An access to a listed range holds ``hreadyout`` low until the register bridge
has completed it in cclk, then ends with OKAY (read data on ``hrdata`` in the
last cycle). ERROR is the usual two-cycle response (``hresp`` 1 with
``hreadyout`` low, then ``hresp`` 1 with ``hreadyout`` high). An access ends
with ERROR when:

* its address is outside both ranges, it is not word-aligned or ``hsize`` is
  not a word: at once, with no effect;
* the cclk domain is in reset, as seen through a synchronizer (this lasts up to
  about 12 ns after ``rst_core_n`` rises): at once, with no effect;
* the bridge has not completed it 64 hclk cycles after its first data-phase
  cycle (a stopped cclk): a write may still take effect later;
* an earlier access has timed out since the last ``hresetn`` and its
  acknowledge has not yet come back and fallen again: at once, with no effect.

After a time-out the bridge keeps the old request raised until its acknowledge
comes back, then lowers it and waits for the acknowledge to fall, so a late
acknowledge can never complete a later access. If the cclk domain goes into
reset meanwhile, the bridge drops the old request at once.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a stub for bin B and the clear of B after its read
     - cannot meet: B is read from cycle 0 of crossing X+9 on, and before the
       end of X+10, and takes stubs again only from crossing X+12 on (the
       orbit wrap) or X+16. Reads start only after the
       bin writer pipeline has drained. During a flush every stub is dropped.
   * - two stubs for one bin in consecutive cycles
     - both are stored, in order: the fill count is read, incremented and
       written back in one cycle
   * - a counter's increment and an AHB read of it in the same cycle
     - the read returns the value before or after the increment (order free),
       never a mixture
   * - a LANE_CONST write while the lane is enabled or not yet idle
     - the write is ignored, so no stub is formatted with a mixed constant
   * - a SECTOR_BOUNDARY write while any lane of the port is enabled or not
       yet idle
     - the write is ignored
   * - a rate write while the port's mux still switches
     - takes effect once the switch in progress has finished. CONTROL reads
       back the written value at once, and the mux settles on the last rate
       written
   * - a rate write without the lane soft reset
     - the port's aligners are cleared at the mux's switch, so its lanes lose
       lock, and their stubs from the switch until each locks again on the new
       rate, after three good frames, are lost. No stub is altered. Other ports
       are unaffected
   * - ``bc0`` at the crossing boundary
     - within one cycle of cycle 0 of ORBIT_OFFSET it is on count; see above
       for the rest
   * - re-alignment during a packet
     - the packet is completed with its stored stubs (see above)
   * - an AHB access and ``rst_core_n``
     - ERROR while the core is seen in reset; no write takes effect
   * - a late acknowledge after a time-out
     - held off as described under AHB responses
   * - reads of the SRAM and writes of another bin in the same cycle
     - independent (two-port memory); the same word is never read and written
       in one cycle
