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
timing. The runs were made on 2026-12-20 between 22:37 and 23:20, with the
scripts and tables of commit 04e5c26, the second pass with the table of
f4db8da, and the third with that of 39edecd. The third was also timed flat in
full and shift mode at SS, TT and FF (``make eco-attempt-flat-nand_tuned``).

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
   the top's pin. It took three passes.

   * The first pass chose sizes and threshold voltages with estimated wires,
     keeping the delay from the port pin to the mux output near release
     1.0's. It gave 444.2 ps at SS.
   * The second pass kept the sizes and timed every threshold voltage
     combination of the full-rate path on the routed ECO with its extraction.
     It gave 445.1 ps at SS and TT and 445.4 ps at FF.
   * The design review of the plan then timed the first pass flat and found
     shift-mode hold at FF at -2.5 ps (u_port1, from the port registers on the
     cclk tree to the lane formatter), where release 1.0 has +0.1 ps. The
     NAND2xp67 mux cell drove the lane tree's root buffer with 28.4 ps of
     slew against the AO22's 13.1 ps, which made tclk 2.3 ps later at the
     lane registers. The second pass had the same mux cell and was not timed
     flat. The third pass (``make eco-cell-search``) therefore searches sizes
     and threshold voltages of every stage, and of the tclk path, and judges
     each clock's arrival at the root buffer's output against release 1.0's:
     the full-rate clock at most 4 ps earlier at SS and no later at FF, tclk
     no later at FF and at most 4 ps earlier. Its best choice, nearly all x1
     RVT cells, is the released table.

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
   * - ``nand_tuned``, second pass
     - 445.1 (445.2)
     - 445.1 (445.2)
     - 445.1 (445.2)
     - 445.1 (445.2)
     - 445.4 (445.4)
     - 445.4 (445.4)
     - 19.3, 3.2
   * - ``nand_tuned``, released
     - 445.3 (444.9)
     - 445.3 (444.9)
     - 445.5 (445.5)
     - 445.5 (445.5)
     - 445.1 (445.1)
     - 445.1 (445.1)
     - 20.1, 3.5

The setup column is the port's own full-rate setup slack at SS and the hold
column its tclk hold slack in shift mode at FF, both from the flow's routed
timing with its extraction. Flat timing of the released table, with release
1.0's top as sign-off read it, passes in full and shift mode at SS, TT and FF:
setup +17.5 ps at SS in full mode (+21.6 ps in release 1.0), hold +5.7 ps at
FF in full mode (+5.7 ps) and +1.2 ps at FF in shift mode (+0.1 ps).

With the released table the phases at the mux output are 445.3 ps high and
445.6 ps low at SS, 445.5 and 445.5 ps at TT, and 445.9 and 445.1 ps at FF,
with the largest pin capacitances, and 444.9 ps at SS with the smallest. The
shortest phase at a lane flop is 441.8 ps at SS, 442.5 ps at TT and 441.5 ps
at FF, against 421.7, 431.9 and 435.9 ps in release 1.0: the clock tree behind
the mux takes up to 4 ps more. The delays from the port pin to the mux output
are 109.6 ps rising and 109.8 ps falling at SS, where release 1.0 had 106.9
and 119.6 ps with tclk low (means over the eight ports).

.. code-block:: text

   lclk_full shortest phase at a mux output: 444.9 ps (tclk 0, u_port3/u_rate_mux/u_test_mux/u_cell/Y)   SS
   lclk_full shortest phase at a mux output: 445.5 ps (tclk 0, u_port3/u_rate_mux/u_test_mux/u_cell/Y)   TT
   lclk_full shortest phase at a mux output: 445.1 ps (tclk 0, u_port4/u_rate_mux/u_test_mux/u_cell/Y)   FF

What limits it
--------------

The bound equals half the period exactly, so any difference between the
rise and fall delays leaves one phase short. The remaining difference is
0.6 ps at SS, none at TT and 0.4 ps at FF. Three things keep it from zero. The
stages' rise-fall differences change with the corner in different
proportions, so a choice that cancels them at one corner leaves a few tenths
of a picosecond at another. The timer's two delay sets (largest and smallest
pin capacitances) differ by up to 0.7 ps in the difference. And the top's
wire and buffer add their own, -0.4 ps at SS and +0.6 ps at FF, which differs
slightly from port to port. Within the arrival limits above, the search's best
choice predicts 0.63 ps, and the run measured 0.6 ps. Choices that ignore the
arrivals reach 0.3 ps but cost up to 16 ps of the lane inputs' setup at SS or
break shift-mode hold. The release run of the same table (run
``release_1_1``), timed with sign-off's extraction, measured 444.8 ps at SS,
445.4 ps at TT and 445.1 ps at FF, and flat shift-mode hold +1.8 ps at FF. The
pending row ``rate_switch_phase`` stays, with those figures.

What was not tried or checked
-----------------------------

* Replacing the port's input clock buffers by inverter pairs or removing them.
  They drive the mux's enable flip-flops and synchronizers as well as the
  gates, and without them those loads would hang on the top's wire, whose
  layout the ECO keeps. Their threshold voltage was chosen instead.
* The search times sizes on the routed wires of the attempt it runs on, so a
  size change is timed without the new wires it needs. The released table was
  therefore routed and measured again, as above.
* The attempts' port timing at corners other than those in the table, and the
  rate-switch simulation: only the released table goes through the sign-off
  runs and own checks of release 1.1.
* ``aoi_test_mux``'s routed timing report stopped after the full-rate setup
  figures, because the report's tree summary takes the AOI22 for the lane
  tree's root and finds no rising clock there.
* Delays from the kit's NLDM tables only, without transistor-level simulation
  of the clock cells, and with one extraction for all corners.
