Power-up from the slowest rate mux starts
=========================================

Each port's rate mux has no reset of its own. Its ten registers (a two-stage
synchronizer of the rate bit and one of the other side's enable on each side,
and the two enables ``on_full`` and ``on_half``) start in any state, and the mux
settles on ``lclk_full`` only after the core reset has cleared the rate bit
in the port registers. That takes up to four cclk edges (two in the core reset
synchronizer, one in ``core_reset``, one in the register), so the rate bit can
stay at 1 until 3.3685 ns in the bench. The lane reset synchronizer is
clocked by the mux output, so it needs at least one mux output edge while
``rst_lane_n`` is low, and the specification allows a power-up reset of only
12 ns (*DALKEY-SSR interface*, section "Resets").

An estimate from the synchronizers had the first full-rate edge of the worst
start at about 10.5 ns, which would leave two edges before the release. This
run measures it.

Search
------

``tests/power_up/rate_mux_search.py`` models the mux registers and the rate
bit's path cycle by cycle with the clocks of the bench run ``resets`` (cclk
rising first at 0.6955 ns, word clocks at 891 ps and 1,782 ps rising half a
period after their offsets, no ppm), and takes the register values from before
each edge as the simulator does. It tries all 1,024 mux states with each of the
five times at which the rate bit can clear, for every full-rate offset (0 to
890 ps) and half-rate offset (0 to 1,781 ps) on a 9 ps grid, and on a 1 ps grid
around the two slowest points (``python3 tests/power_up/rate_mux_search.py
--step 9``, 9 minutes on one core, and ``--step 1`` with ``--full`` and
``--half`` ranges of 31 by 31 ps and 17 by 92 ps). A clean edge has at least
445.5 ps low before it and high after it.

The slowest start is the same for both figures: only the first stage of the
full side's rate synchronizer at 1, everything else in the mux at 0, and the
rate bit at 1 until the fourth cclk edge. The half side then takes the rate bit
late, passes one or two half-rate edges, and the full side waits for it to
switch off again before it enables itself.

.. list-table::
   :header-rows: 1

   * - Worst of
     - Full offset
     - Half offset
     - First edge
     - First full-rate edge
     - Edges by 12 ns
   * - first full-rate edge
     - 249 ps
     - 695 ps
     - 5.1500 ns
     - 10.4955 ns
     - 4
   * - first edge of any kind
     - 250 ps
     - 1,781 ps
     - 6.0415 ns
     - 6.0415 ns
     - 4

So the estimate of 10.5 ns for the first full-rate edge is right, but half-rate
edges come before it. No start and no phase gives fewer than four edges, or
four clean edges, before the release at 12 ns.

Run
---

``make check-power-up-worst`` (part of ``make check-power-up``) runs the
bench's ``resets`` run in the simulator from an unknown four-state start with
``tests/power_up/power_up_worst_tb.sv`` around the bench. The wrapper gives
each port a word clock source of its own, forces the offsets and a rate of 0
ppm, and deposits the start below in the rate mux, the core reset path to the
rate bit and the lane reset path (both stages of the lane reset synchronizer at
1, ``lane_reset`` and the soft reset synchronizer at 0, so only the pin reset
can reset the lanes). It fails unless the bench passes, every port's start and
first word clock edges are as forced, every lane reset synchronizer saw an edge
with ``rst_lane_n`` low, and ``lane_reset`` reached the lane domain.

The run of 2026-12-20 at 19:21 on the working tree passed (``BENCH PASS``, 0 errors,
252 AHB transfers, 9,738 ns). Every figure matches the search's model.

.. list-table::
   :header-rows: 1

   * - Port
     - Start
     - Full, half offset
     - First edge
     - First full-rate edge
     - Edges with ``rst_lane_n`` low
     - Lane reset acts
   * - 0
     - slowest full-rate edge
     - 249, 695 ps
     - 5.1500 ns
     - 10.4955 ns
     - 4
     - 11.3865 ns
   * - 1
     - slowest first edge
     - 250, 1,781 ps
     - 6.0415 ns
     - 6.0415 ns
     - 4
     - 11.3875 ns
   * - 2
     - steady half rate
     - 249, 695 ps
     - 1.5860 ns
     - 10.4955 ns
     - 6
     - 6.9320 ns
   * - 3
     - steady half rate
     - 250, 1,781 ps
     - 2.6720 ns
     - 9.6055 ns
     - 6
     - 9.6055 ns
   * - 4
     - all ones
     - 249, 695 ps
     - 0.6945 ns
     - 0.6945 ns
     - 6
     - 6.9320 ns
   * - 5
     - all zeros
     - 249, 695 ps
     - 1.5855 ns
     - 1.5855 ns
     - 5
     - 10.4955 ns
   * - 6
     - all zeros
     - 250, 1,781 ps
     - 1.5865 ns
     - 1.5865 ns
     - 5
     - 10.4965 ns
   * - 7
     - steady full rate, rate bit 0
     - 249, 695 ps
     - 0.6945 ns
     - 0.6945 ns
     - 13
     - 3.3675 ns

"Steady half rate" is the state of a port left at half rate: both rate
synchronizers, the synchronizer of ``on_half`` (``half_on_seen``) and
``on_half`` at 1, the synchronizer of ``on_full`` (``full_on_seen``) and
``on_full`` at 0. "Lane reset acts" is the first lane clock edge on which the
lane registers see ``lane_reset`` high. No phase at a mux output of this run
was shorter than 445.5 ps.

The 12 ns power-up reset therefore resets every lane domain, with four edges
left in the slowest start, and the open weakness is settled for the RTL.

Random starts
-------------

``make check-power-up-sweep`` runs the same wrapper without forces from 100
random two-state starts of the whole design (seeds 1 to 100), each with the
bench's own word clock phases drawn from ``+seed`` (all ports on one pair of
word clocks). All 100 passed (2026-12-20, 19:14 to 19:21, one simulation
thread).

.. list-table::
   :header-rows: 1

   * - Figure over 800 port starts
     - Value
     - Where
   * - latest first lane clock edge
     - 5.9467 ns
     - seed 3, port 2
   * - latest first full-rate edge
     - 10.0929 ns
     - seed 76, port 4
   * - fewest edges with ``rst_lane_n`` low
     - 4 (1 port), 5 (8 ports), 6 (21 ports)
     - seed 3, port 2
   * - shortest phase at a mux output
     - 1.5 ps
     - seed 1
   * - starts with a phase under 445 ps
     - 142, the last phase ending at 6.6124 ns
     - seed 14

The sweep stays inside the search's bounds (6.0415 ns, 10.4955 ns, four
edges). It also shows what the forced starts did not: in 142 of the 800 port
starts both enables of a mux were on together for a while, because the two
sides' synchronizers started out of step. The mux output is then the OR of both
word clocks and carries runt phases as short as the distance between their
edges (1.5 ps here, and down to 0 in the search's model). Every one of them
ended before 6.7 ns, while the resets were still low, and the lanes were reset
and carried traffic correctly afterwards. The interface bounds the phases at
the mux output only during a rate switch, so this is no violation, but a runt
on the lane clock can leave lane registers and the first stage of the lane
reset synchronizer metastable during the power-up reset. The search finds at
least four clean edges before the release in every start, but it does not tell
whether they come after the last runt, and the simulator has no metastability.
We list it as a weakness and keep the recommendation to hold the resets longer
than 12 ns.

Broken input
------------

``make check-power-up-worst-fails`` runs the forced start on a copy of the
bench with the power-up reset released on the hclk edge at 4 ns
(``tests/cases/power_up_reset_4ns.sed``). Ports 0 and 1 see no mux output
edge before it, and the run fails as it must::

  ERROR: [28.3 ns] port 0: the lane reset synchronizer saw no edge while rst_lane_n was low
  ERROR: [28.3 ns] port 0: the lane reset never reached the lane domain
  ERROR: [28.3 ns] port 1: the lane reset synchronizer saw no edge while rst_lane_n was low
  ERROR: [28.3 ns] port 1: the lane reset never reached the lane domain
  BENCH FAIL

The bench's own checks found nothing wrong in that run, although two lane
domains had missed their reset. The lanes are also cleared while their lane
enables are 0, which the core reset sees to, so traffic came out right. A
missing lane reset is caught by the wrapper's checks, not by the bench.

Not checked
-----------

* Only the RTL with the cell models of zero delay was simulated. The routed
  mux adds different rise and fall delays (run ``rate_switch_phase``), which
  shift the edges by picoseconds and do not change the counts.
* Metastability is not modelled. A synchronizer stage that samples a changing
  input takes one value or the other in the simulator.
* The search covers the bench's clock periods without ppm, both word clocks
  running from time 0 and ``test_mode`` at 0. A word clock that starts late is
  outside what the interface allows at power-up.
* Between the 9 ps grid points the search was refined only around the two
  slowest points.
* The forced runs start the rest of the design unknown in four states. The
  forced mux states were not combined with random two-state starts of the rest.
