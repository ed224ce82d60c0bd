Word clock duty at the rate mux
===============================

Each port's lane tree starts at its rate mux, which passes ``lclk_full`` or
``lclk_half`` through an AND cell, an OR cell and the AO22 test mux. The
interface specification (section "Rate switch") asks that no pulse at the mux
output be shorter than half a full-rate period (445.5 ps) while a port
switches. The rate-switch run on the routed netlists found every low phase of
the steady full-rate clock already under that bound (429.2 ps at SS), with or
without a switch. This record measures the cause with the timer, on every port
and at every corner.

The clock arrives at the top's pin with 50% duty, and the rising edge passes
the path to the mux output faster than the falling edge. A phase at a point is
445.5 ps plus or minus the difference of the rise and fall delays from the pin,
so the low phase is short by exactly the amount that the fall delay exceeds the
rise delay. At SS with tclk high that difference is 18.9 ps. Almost all of it
is inside the port: 3.9 ps in the input buffer and the AND cell, 8.0 ps in the
OR cell and 7.3 ps in the AO22, whose fall delay from A1 grows when tclk (its
B1 input) is high. With tclk low the AO22 adds 0.8 ps, and the low phase is
433.2 ps. The top's wire and buffer make the low phase 0.3 ps longer. The
clock tree behind the mux takes 4 to 4.5 ps more from the low phase at the
lane flops. No netlist with these cells in the clock path can meet a bound
without margin.

Run
---

``make clock-duty`` (``scripts/clock_duty.tcl`` on the router's timer, 2
threads) times the routed top flat with the eight ports linked in as the
routed port netlist, the sign-off parasitics of both levels (the port's read
once under each ``u_port<p>``) and the full-rate constraints of the top. Each
corner runs in a session of its own with only that corner's LVT, RVT and SLVT
libraries and the bin memory's view. The constraints hold the half-rate clock
off the ports and tclk at 0. The run frees ``u_port*/lclk_half``, pins the two
AND enables to pass one word clock at a time, and holds tclk at 0 and then at
1. Phases are taken from the rise and fall arrivals at each point without the
constraints' 5% derates, because the pulse is set by the difference of two
delays of the same cells. Every figure is given for the Liberty's largest pin
capacitances (the timer's max delays) and, for the shortest phases, also for
the smallest. The run fails if a pin is missing, an arrival is absent, the
edges come out of order, a lane flop has no pulse width check or a loaded
driver lacks parasitics (318 drivers have none, all without loads).

We ran it on 2026-12-20 between 16:56 and 17:00 on the working tree, with
copies of the signed-off layouts of run closure_signoff: the port's
``final/ssr_port.v`` (routed at 13:08), the top's ``final/dalkey_ssr.v``, which
was built on that port's GDS, and sign-off's ``SS``, ``TT`` and ``FF``
extractions of both levels. The three SPEF files of each level are the same
extraction, so the corners differ only in their libraries. The three sessions
took 3.5 minutes.

Results
-------

Port 5, full-rate clock, delays from the top's pin ``lclk_full_5`` with the max
delays. Every port is within 0.1 ps of these figures at the mux output and at
its lane flops.

.. list-table::
   :header-rows: 1

   * - Corner
     - tclk
     - Rise, fall to the mux output (ps)
     - High, low at the mux output (ps)
     - Shortest phase at a lane flop (ps)
     - Widest pulse asked by a lane flop (ps)
   * - SS
     - 0
     - 149.5, 161.9
     - 457.8, 433.2
     - 428.7
     - 97.1
   * - SS
     - 1
     - 148.5, 167.4
     - 464.4, 426.6
     - 421.7
     - 97.1
   * - TT
     - 0
     - 104.0, 109.2
     - 450.7, 440.3
     - 436.5
     - 61.9
   * - TT
     - 1
     - 103.2, 112.7
     - 455.0, 436.0
     - 431.9
     - 61.9
   * - FF
     - 0
     - 78.8, 81.1
     - 447.7, 443.3
     - 439.2
     - 46.8
   * - FF
     - 1
     - 78.1, 83.4
     - 450.8, 440.2
     - 435.9
     - 46.8

The lane flop column is the shortest phase at any lane flop of any port, with
either set of delays. The shortest phase at any mux output with either set is
426.2 ps at SS (``u_port3``), 436.0 ps at TT and 440.1 ps at FF, all with tclk
high. The half-rate clock loses about the same amounts from its 891 ps phases: its
shortest phase is 871.4 ps at the mux output and 866.8 ps at a lane flop at
SS, 881.1 and 877.1 ps at TT, 885.3 and 881.0 ps at FF.

.. code-block:: text

   lclk_full shortest phase at a mux output: 426.2 ps (tclk 1, u_port3/u_rate_mux/u_test_mux/u_cell/Y)
   lclk_full shortest phase at a lane flop: 421.7 ps (tclk 1, u_port3/g_lane[2].u_aligner/stubs_left[3]$_DFFE_PP_/CLK)
   lclk_full widest pulse asked by a lane flop: 97.1 ps (tclk 0, u_port0/g_lane[7].u_aligner/offset[2]$_DFFE_PP_/CLK (high))

The simulation found 429.2 ps at SS with the SDF's max delays and 440.2 ps at
FF with its min delays, while tclk ran at 10 ns. FF agrees with the timer
(440.2 and 440.4 ps). At SS the timer finds 2.6 ps less. A look at port 5 in
an interactive session on the same inputs (not kept) put 2.2 ps of it on the
port's input buffer ``clkbuf_0_lclk_full``: flat it takes 16.9 ps to rise and
18.7 ps to fall, while the port's own SDF, timed against the driving cell and
10 fF load of the port's constraints, gives 42.1 and 41.7 ps.

Pulse width of the lane flops
-----------------------------

The kit's sequential libraries give every flop and latch ``min_pulse_width``
arcs on ``CLK`` (rise constraint for the high phase, fall constraint for the
low phase), indexed by the clock's transition. The timer counts 6,602 registers on
``lclk_full_5``, five of them the mux's own: 6,273 ``SDFHx1_ASAP7_75t_R``, 289
other SDFH sizes and threshold voltages, 38 DFFHQN, one DFFLQN and one scan
lockup latch. For
``SDFHx1_ASAP7_75t_R`` at SS the table asks 40.0 to 55.6 ps for the high phase
and 50.9 ps for the low phase up to 20 ps of transition, rising to about the
transition itself above 80 ps. TT asks 28.1 to 37.8 ps and FF 21.1 to 25.9 ps
at small transitions. At the clock transitions of the routed trees the widest
pulse asked by any lane flop is 97.1 ps at SS, 61.9 ps at TT and 46.8 ps at
FF, so the shortest phase found (421.7 ps) is more than four times the width
any lane flop needs.

With the constraints' derates and CRPR, as sign-off times pulse widths, the
timer's own check finds at least 402.0 ps low and 427.0 ps high at the lane
flops at SS (asked 51.0 and 56.5 ps there), 417.6 ps at TT and 425.8 ps at FF.
That check takes the opening edge with the max delays and the closing edge with
the min delays, which alone costs about 20 ps at SS.

Around a switch
---------------

The rate-switch run of the signed-off build (run closure_signoff) shows that
the mux adds no shorter phase around a switch. Its summary:

.. code-block:: text

   == netlist_SS: 219 s
   mux output of port 5, steady: shortest high 0.4553 ns, low 0.4292 ns
   mux output of port 5, from soft reset to lock: 734 phases, shortest high 0.4553 ns, low 0.4292 ns
   RATE SWITCH PASS: no stub lost or duplicated, no phase around the switch under the steady clock's 0.4292 ns
   == netlist_FF: 218 s
   mux output of port 5, steady: shortest high 0.4478 ns, low 0.4402 ns
   mux output of port 5, from soft reset to lock: 735 phases, shortest high 0.4478 ns, low 0.4402 ns

The broken mux without break-before-make gives a low phase of 207.1 ps around
the switch in the same run, against 429.2 ps for the steady clock, so the
bench does see a short phase where there is one. We did not run the rate
switch again.

Broken input
------------

``make clock-duty-fails`` renames the port's test mux cell in its netlist and
in the SPEF name map (``tests/cases/rate_mux_test_cell_renamed.sed``). The run
fails as it should:

.. code-block:: text

   Clock duty FAIL SS: no pin u_port0/u_rate_mux\/u_test_mux\/u_cell/Y

Before the SPEF was renamed too, the same run stopped earlier on five loaded
drivers without parasitics.

What was not checked
--------------------

* The bound stays unmet. At SS the low phase is 426.2 ps at the mux output and
  421.7 ps at the lane flops against 445.5 ps, and at FF 440.1 and 435.9 ps.
  The pending row ``rate_switch_phase`` keeps its figure of 429.2 ps.
* The state of tclk in the chip. The full-rate constraints hold it at 0, which
  gives the longer low phase, and the simulation runs it at 10 ns. We give both
  states.
* The duty of the clock that reaches the top's pins. The run takes it as 50%
  behind the constraints' driving cell, and any error there adds to these
  figures.
* Delays from the kit's NLDM tables only, without the OCV derates in the main
  figures and without transistor-level simulation of the clock cells.
* The switching transients, which only the simulation at SS and FF covers.
  There is no TT simulation.
