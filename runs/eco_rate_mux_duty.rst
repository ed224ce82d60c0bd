Rate mux ECO: the word clock's duty at the mux output
=====================================================

Release 1.0 misses the specification's bound on the pulses at a port's mux
output (no pulse shorter than half a full-rate period, 445.5 ps). Run
``rate_switch_phase`` put the cause in the port's own clock cells: from the
port pin, the falling edge passes the input buffer, the AND cell, the OR cell
and the AO22 test mux 18.9 ps more slowly than the rising edge at SS with tclk
high, so the steady clock's low phase is 426.6 ps there. Each of those cells is
two inverting stages, and in each of them the falling edge is the slower one.

The fix is an ECO on release 1.0's routed port that rebuilds the mux as NAND
cells, one inverting stage each, so that each edge is pulled down in half of
the stages and pulled up in the others and the differences cancel (see the
plan, section "Rate mux ECO (release 1.1)"). We made three attempts and kept
the third. Each ran as ``make eco-attempt-NAME`` on its own copy of both
levels (``build/eco/attempts/NAME``): the ECO script with the cell table
``eco/rate_mux/NAME.tcl``, the flow's last stage and views, release 1.0's top
merged on the result, then ``make clock-duty`` at SS, TT and FF with the
flow's extraction of the port and sign-off's of the top, and the port's routed
timing. The runs were made on 2026-12-20 between 22:37 and 22:50, with the
scripts and tables of commit 04e5c26 and, for the final table, f4db8da.

Attempts
--------

1. ``aoi_test_mux``: NAND gates and a NAND combiner, all RVT, and the test mux
   as an AOI22 and an inverter, the smallest change that gives an even number
   of inverting stages. The rise and fall delays came closer with tclk low
   (low phase 443.5 ps at SS), but the AOI22's tclk input still moved the
   clock's falling edge, by 5.6 ps at SS with tclk high, and the path from the
   pin to the mux output became 19 ps faster, which took the port's full-rate
   setup slack at SS from 20.1 to -0.9 ps.
2. ``nand_test_mux``: the test mux as three NAND cells, so that tclk enters only
   through a NAND with ``test_mode``, which holds it off the clock path in the
   functional modes. tclk's state no longer mattered, but the first sizes
   (x1 gates, an x2 output, all RVT) left the falling edge 5.2 ps slower at SS.
   The path was 10 ps faster, which cost 12.8 ps of full-rate setup at SS and
   6.8 ps of shift-mode hold between the lane tree and the cclk tree (tclk hold
   -2.0 ps at FF).
3. ``nand_tuned``: the structure of attempt 2, with each stage's size and
   threshold voltage chosen with the timer for equal rise and fall delays from
   the top's pin, and for each clock's delay to the mux output close to
   release 1.0's. The first pass chose sizes and threshold voltages with
   estimated wires (low phase 444.2 ps at SS with the smallest pin
   capacitances). The second pass kept the sizes and timed every threshold
   voltage combination of the full-rate path on the routed ECO with its
   extraction (``make eco-vt-search``, 243 combinations a corner), which chose
   an SLVT gate and an LVT test mux gate. This is the released table.

On the way we also timed ``nand_fast``, the best of the first search without
regard to delay (every stage LVT or SLVT). Its path was 31 ps faster, and the
full-rate setup at SS fell to -12.1 ps, so the path's delay became a condition
of the search.

The estimated and the routed results differ because the enable pins of the
NAND gates carry data. An early harness left them free, so the timer mixed the
enables' transitions into the clock's slews; with the enables held as the
full-rate constraints hold them, the harness came within 0.1 ps of the flat
clock duty run.

Before and after
----------------

Shortest phase at any port's mux output, in ps, from the top's pin, with the
corner's largest pin capacitances (the smaller of high and low), and in
brackets with its smallest. Release 1.0 is run ``rate_switch_phase``.

.. list-table::
   :header-rows: 1

   * - Table
     - SS, tclk 0
     - SS, tclk 1
     - TT, tclk 0
     - TT, tclk 1
     - FF, tclk 0
     - FF, tclk 1
     - Setup at SS, tclk hold at FF
   * - release 1.0
     - 433.2 (432.7)
     - 426.6 (426.2)
     - 440.3 (440.2)
     - 436.0 (436.0)
     - 443.2 (443.4)
     - 440.1 (440.4)
     - 20.1, 4.8
   * - ``aoi_test_mux``
     - 443.5 (443.6)
     - 438.0 (438.7)
     - 444.7 (445.0)
     - 440.9 (441.8)
     - 444.7 (445.1)
     - 442.2 (443.0)
     - -0.9, not timed
   * - ``nand_test_mux``
     - 440.7 (441.1)
     - 440.7 (441.1)
     - 443.4 (443.5)
     - 443.4 (443.5)
     - 444.4 (444.7)
     - 444.4 (444.7)
     - 7.3, -2.0
   * - ``nand_fast``
     - 441.5 (441.9)
     - 441.5 (441.9)
     - 443.2 (443.6)
     - 443.2 (443.6)
     - 444.1 (444.4)
     - 444.1 (444.4)
     - -12.1, -2.0
   * - ``nand_tuned``, first pass
     - 444.7 (444.2)
     - 444.7 (444.2)
     - 445.4 (445.2)
     - 445.4 (445.2)
     - 445.2 (445.3)
     - 445.2 (445.3)
     - 20.1, 3.2
   * - ``nand_tuned``
     - 445.1 (445.2)
     - 445.1 (445.2)
     - 445.1 (445.2)
     - 445.1 (445.2)
     - 445.4 (445.4)
     - 445.4 (445.4)
     - 19.3, 3.2

With ``nand_tuned`` the phases at the mux output are 445.1 ps high and
445.8 ps low at SS, 445.1 and 445.9 ps at TT, and 445.5 and 445.4 ps at FF
(port 0, largest pin capacitances). The shortest phase at a lane flop is
442.1 ps at SS, 442.9 ps at TT and 441.4 ps at FF, against 421.7, 431.9 and
435.9 ps in release 1.0: the clock tree behind the mux takes up to 4 ps more.
The delays from the port pin to the mux output are 101.7 ps rising and
101.8 ps falling at SS, where release 1.0 had 106.9 and 119.6 ps with tclk
low (means over the eight ports). At TT and FF the rising delay is 3.7 and
3.3 ps shorter than in release 1.0.

.. code-block:: text

   lclk_full shortest phase at a mux output: 445.1 ps (tclk 0, u_port0/u_rate_mux/u_test_mux/u_cell/Y)   SS
   lclk_full shortest phase at a mux output: 445.1 ps (tclk 0, u_port0/u_rate_mux/u_test_mux/u_cell/Y)   TT
   lclk_full shortest phase at a mux output: 445.4 ps (tclk 0, u_port6/u_rate_mux/u_test_mux/u_cell/Y)   FF

What limits it
--------------

The bound equals half the period exactly, so any difference between the
rise and fall delays leaves one phase short. The remaining difference is
0.4 ps at SS and TT and 0.1 ps at FF. Three things keep it from zero. The
stages' rise-fall differences change with the corner in different
proportions, so a choice that cancels them at one corner leaves a few tenths
of a picosecond at another. The timer's two delay sets (largest and smallest
pin capacitances) differ by up to 0.5 ps in the difference. And the top's
wire and buffer add their own, -0.4 ps at SS and +0.6 ps at FF, which differs
slightly from port to port. The search's best combination that keeps the
path's delay where it is predicts 0.34 ps, and the run measured 0.4 ps. The pending row ``rate_switch_phase`` stays, with 445.1 ps.

What was not tried or checked
-----------------------------

* Replacing the port's input clock buffers by inverter pairs or removing them.
  They drive the mux's enable flip-flops and synchronizers as well as the
  gates, and without them those loads would hang on the top's wire, whose
  layout the ECO keeps. Their threshold voltage was chosen instead.
* NAND sizes outside x1 and xp67 on the routed pass: a size change moves pin
  shapes and needs new wires, while a threshold voltage change keeps them.
* The attempts' port timing at corners other than those in the table, and the
  rate-switch simulation: only the released table goes through the sign-off
  runs and own checks of release 1.1.
* ``aoi_test_mux``'s routed timing report stopped after the full-rate setup
  figures, because the report's tree summary takes the AOI22 for the lane
  tree's root and finds no rising clock there.
* Delays from the kit's NLDM tables only, without transistor-level simulation
  of the clock cells, and with one extraction for all corners.
