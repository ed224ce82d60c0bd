Hold buffers by path class
==========================

The first routed layouts carried 4,748 hold buffers in each port (18% of its
26,229 cells) and 3,362 in the top, about 41,000 on the chip. We counted them
by path class on the final databases with ``make hold-buffers``
(``scripts/hold_buffers.tcl``), which follows each chain of buffers named
``hold*`` back to the registers and pins that launch its paths and forward to
those that capture them. A chain is scan if any of its paths runs from or to
a scan pin or ``SI``, a lane input if it starts at a ``lane*_data`` pin, then
memory, register bus, block pins and port boundaries by the pins it touches,
and otherwise between trees if its start and end registers hang from
different clock roots.

The "before" figures come from the layouts of commit 45a8480, rebuilt at the
start of this work (the port from synthesis at 10:47, the top on that port at
10:52). The "after" figures come from the layouts of run ``closure_signoff``
(``make hold-buffers`` in that run).

.. list-table:: Port
   :header-rows: 1

   * - Class
     - Before, buffers (chains)
     - After, buffers (chains)
   * - between the lane and cclk trees (shift)
     - 2,181 (589)
     - 356 (287)
   * - scan
     - 1,246 (1,202)
     - 18 (16)
   * - lane inputs
     - 1,112 (120)
     - 491 (80)
   * - register bus
     - 162 (32)
     - 84 (32)
   * - within one tree
     - 47 (47)
     - 104 (104)
   * - all
     - 4,748
     - 1,053

.. list-table:: Top
   :header-rows: 1

   * - Class
     - Before, buffers (chains)
     - After, buffers (chains)
   * - memory pins
     - 1,148 (513)
     - 227 (227)
   * - scan
     - 953 (744)
     - 217 (110)
   * - block pins (stub words from the ports)
     - 526 (247)
     - 492 (244)
   * - register bus
     - 426 (171)
     - 505 (214)
   * - between trees
     - 128 (47)
     - 46 (46)
   * - within one tree
     - 181 (165)
     - 284 (260)
   * - all
     - 3,362
     - 1,771

Causes and fixes
----------------

**Capture between a port's trees in shift.** From its pin, tclk reaches the
lane registers 121 ps (SS) to 68 ps (FF) later than cclk reaches the cclk
registers from theirs, and the port's shift constraints had the two pins
switch together. Hold repair padded every short path from cclk into the lane
domain. We first tried a chain of buffers at the root of the port's cclk tree.
It balanced the port, but the top's cclk tree then had to match 120 ps more
inside each port, and the column's registers came to 601 ps of insertion with
135 ps of skew against the ports, over the specification's 600 and 100 ps. So
the lead went to the column instead. In test mode the column delays its cclk
tree with buffers ahead of the cclk mux's tclk input, and trims each port's
tclk pin, so that tclk reaches a port's tclk pin ahead of its cclk pin by the
lane tree's extra depth (141, 106 and 86 ps at SS, TT and FF, measured on the
port of 11:49). The port's shift constraints carry that lead per corner,
15 ps either way (*DALKEY-SSR timing budgets*, section "Test mode"). The flow
of the top puts the pins within 9.1 ps of the lead at SS.

**Scan.** Chains were stitched by location alone, so neighbouring flops often
hung from different clock gates, whose branches arrive up to 60 ps apart. The
stitcher now keeps the flops behind one gate together and passes between gates
once. One buffer per link on 1,202 links became 18 buffers.

**Lane inputs.** The inputs may change from the word clock's edge at the pin,
so each bit needs the lane tree's insertion (about 185 ps at FF) as delay.
The kit's hold cells (``HB1xp67`` to ``HB4xp67``), now free to hold repair
but barred from synthesis, give that delay with fewer cells. We did not put
the capture registers on a short branch of their own: their successors in the
aligner's window take the bits over without logic, so the delay would only
move behind them. The hold cells slow down 2.6 times from FF to SS, against
1.5 times for the tree, and the repair at the clock tree stage overshot, which
left the full-rate lane input at -7.1 ps of setup after routing. The repair
now keeps 15 ps of setup margin (``SETUP_SLACK_MARGIN``), and the port routes
at +20.1 ps.

**Hold margin.** The flow's margin beyond the 8 ps of hold uncertainty went
from 10 to 5 ps. The 5 ps stay because the top times the ports through their
views, and flat timing reads the paths across a port's pins a few ps apart
from the views (run ``flat_timing``).

**Top.** The ports' registers sat up to 70 ps ahead of the column's, and the
memories 40 ps behind the bin writers' registers. After the tree, each port
whose registers lie more than 7.5 ps ahead of the column's on average now gets
buffers in front of its cclk pin, and each memory's clock buffer hangs three
levels above the nearest leaf. The memory pins need a fifth of their buffers.
The top keeps the kit's hold cells to hold repair alone: as setup buffers they
drove a bin writer's scan enable at 347 ps of slew, over the limit of 320. The
register bus and the stub words from the ports keep most of theirs.

What is left
------------

The chip now carries about 10,200 hold buffers, against about 41,000. The
largest classes left are the lane inputs (491 a port), capture between the
port's trees (356 a port, of which 287 single cells for the 15 ps window),
the register bus and the ports' stub words at the top.
