Rate switch with the routed delays
==================================

Each port chooses its word clock in a glitch-free rate mux, and its lane tree
starts at the mux output. The interface specification (section "Rate switch")
asks that no pulse there be shorter than half a full-rate period (445.5 ps)
while the port switches, and that the other seven ports carry on without loss.
``make rate-switch`` (``scripts/rate_switch.mk``) runs port 5 from full to half
rate and back under traffic, by the specification's procedure, on the RTL and
on the routed top with its eight ports at SS and at FF, with the delays of both
levels from SDF. It also runs the broken inputs.

We ran it on 2026-12-20 between 11:44 and 11:58 on the working tree over commit
45a8480 (uncommitted), with the simulator and seed 1. It copied the routed port
(database of 11:33, parasitics and ``final/ssr_port.v`` of 11:34) and the
routed top of 11:40, which was built with the port views of 11:34, so the two
levels belong together. We ran it again from 12:07 to 12:20 on the same copies
and SDF (``RATE_SWITCH_KEEP=1``) after small changes to the bench's reporting,
and got the same figures. The tables give them with that run's times. The tool
include does not yet define the SDF variables of the simulator, so we passed
them to make from a file outside the repository (see `What was not checked`_).

Bench
-----

The bench (``tests/rate_switch/``) is the one of the earlier own check, with
these additions:

* Every stub that the bench sends and every stub in a packet is counted by its
  value, so a stub that arrives twice, or one that was never sent, is an error
  on any port.
* The switching port's stubs are judged too, except those sent from two
  crossings before each soft reset until its lanes lock again. The soft reset
  empties the port's lane domain and its asynchronous FIFO, so the
  specification lets those go. They are counted apart.
* Phases at the mux output are kept apart for the steady clock and for the time
  from each soft reset until the lanes lock again. Besides the 445.5 ps bound,
  the run fails if a phase around a switch is shorter than the shortest phase
  of the steady clock, which is what break-before-make guarantees. The longest
  phase around each switch shows how long the mux output rested.
* STATUS must show the new clock within 1 us, as before. The bench reads it
  once a register access (32 ns), so that is the resolution of the figure.
* Lane words change 178 ps after the rising edge of their word clock at the
  pin, inside the lane budget (valid 356 ps after the edge at full rate). The
  earlier bench changed them on the falling edge, 445.5 ps after the rising
  one, which is outside the budget (see `Earlier inputs`_).

Delays
------

``flow/scripts/write_sdf.tcl`` reads a level's final database, the Liberty of
one corner and the full-rate constraints, and writes SDF after ``read_spef``
of the extracted parasitics, one corner a session. The full-rate constraints
hold the half-rate clock off the mux by case analysis (at the top on
``u_port*/lclk_half``, in the port on the enable pins of the two AND cells), so
those pins are freed and both clocks are timed through the mux. Arcs from
``test_mode`` and ``scan_en``, which the constraints and the bench both hold
at 0, are written with zero delay (425 in the port, 790 at the top). The SS run
takes the SDF's maximum delays, the FF run its minimum.

The simulator annotates SDF on these netlists in full only with cell models
that have module paths. With the zero-delay models of the scan shift run it
times each cell at its pins by itself, and applies only the unconditional
delay of each arc and none of the state-dependent ones (58,046 of the 423,847
IOPATH entries of the port of 10:47). So we generate models with a path for
every delay arc of the Liberty, conditional where the arc has an ``sdf_cond``
(``tests/rate_switch/timed_cell_models.py``, 603 cells and 15,423 paths). With
them every delay of both SDF files is applied. The simulator's messages are
given in *SDF annotation in the simulator*, among the tools.

The simulator can't end a wire at the pin of a port instance, and so left the
top's 976 wires into the ports unapplied. ``tests/rate_switch/join_sdf.py``
carries each of these wires on to the cells behind the pin, adding the port's
own wire from the pin, and leaves out the port view's pin-to-pin entries,
because each port instance takes the port's own SDF. The 64 wires into
``reg_wdata[31:24]``, which feed nothing inside the port, are dropped.
``tools/check_sdf_annotation.py`` then fails a run unless every cell, path and
wire of all nine files (the top and eight ports) was applied.

.. list-table::
   :header-rows: 1

   * - SDF (SS)
     - Cells
     - IOPATH
     - INTERCONNECT
   * - top, joined
     - 36,142 of 36,142
     - 433,116 of 433,116
     - 90,195 of 90,195
   * - port, in each of the eight instances
     - 23,582 of 23,582
     - 420,079 of 420,079
     - 75,658 of 75,658

The two other simulators can't do this. Icarus Verilog 13.0 stops at the
conditional entries (``SDF ERROR: ao.sdf:12: Invalid/malformed COND`` on a
three-cell example), and on the port's SDF prints ``Could not find
intermodpath!``, ``Chosen value not defined.`` and ``Submodule g_lane[1] in
port path not found!`` for the flat names. Verilator ignores it (``Ignoring
unsupported: $sdf_annotate``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Shortest high, low (ps)
     - Steady clock, high and low (ps)
     - Longest phase at the switches (ns)
     - Time
     - Result
   * - RTL
     - 445.5, 445.5
     - 445.5, 445.5
     - 3.79, 2.00
     - 2 s
     - pass
   * - netlist, SS
     - 455.3, 429.2
     - 455.3, 429.2
     - 4.66, 1.99
     - 236 s
     - FAIL, 4,295 low phases under 445.5 ps
   * - netlist, FF
     - 447.8, 440.2
     - 447.8, 440.2
     - 4.67, 2.00
     - 260 s
     - FAIL, 4,295 low phases under 445.5 ps

.. list-table::
   :header-rows: 1

   * - Stubs (every run)
     - Sent
     - In packets
     - Lost, twice, never sent
   * - ports 0 to 4, 6 and 7
     - 117 each, 819 in all
     - 819
     - 0, 0, 0
   * - port 5, outside the switches
     - 51
     - 51
     - 0, 0, 0
   * - port 5, around the switches
     - 69
     - 28 (RTL, FF), 29 (SS)
     - may be dropped

STATUS showed the new clock at the first read after each rate write. The whole
target took 14 minutes with the SDF written anew and 13 minutes without, while
other work kept the machine's load at 7 to 16. On the same bench and lighter load earlier in the
morning a netlist run took 80 to 93 s. Verilator gives the RTL figures again
(``make check-rate-switch-verilator``), and the zero-delay netlist run of the
earlier check still passes with 445.5 ps.

.. code-block:: text

   == netlist_SS: 236 s
   port 5 switch 1: STATUS showed the new clock 32.0 ns after the rate write, longest phase 4.6615 ns
   mux output of port 5, steady: shortest high 0.4553 ns, low 0.4292 ns
   mux output of port 5, from soft reset to lock: 734 phases, shortest high 0.4553 ns, low 0.4292 ns
   RATE SWITCH FAIL: 0 stubs lost, 0 duplicated or never sent, 4295 short or unknown phases
   SDF annotation PASS: 9 files

The switch itself adds no short phase. Every low phase of the full-rate clock
at the mux output is short, before the first switch as much as after it. The
clock arrives at the top's pin with 50% duty, and its rising edge passes the
path to the mux output faster than its falling edge. At SS, taking each
cell's maximum delay:

.. list-table::
   :header-rows: 1

   * - Stage
     - Rise (ps)
     - Fall (ps)
   * - wire to the top's buffer, buffer ``clkbuf_0_lclk_full_5``
     - 42.0
     - 41.6
   * - wire in the port, buffer ``clkbuf_0_lclk_full``
     - 42.1
     - 41.7
   * - AND2 ``u_and_full``
     - 26.0
     - 28.2
   * - OR2 ``u_or_rate``
     - 26.9
     - 34.3
   * - AO22 ``u_test_mux``, tclk low
     - 36.6
     - 37.5
   * - AO22 ``u_test_mux``, tclk high
     - 35.6
     - 43.0

A low phase is 445.5 ps plus the rise delay less the fall delay, so 435.8 ps
while tclk is low and 429.2 ps while it is high, as the run shows. The bound of
the specification has no margin, so any such difference breaks it. The plan's
own argument (section "Clocking and clock trees") is that the mux never passes
a phase shorter than a phase of either clock, and that holds with the routed
delays. The netlist runs stay listed as failing until the specification says
how the bound applies to the clock's own duty at the mux output.

Broken inputs
-------------

.. list-table::
   :header-rows: 1

   * - Input
     - Run
     - Result
   * - rate mux without break-before-make
       (``tests/cases/rate_mux_no_break_before_make.sed``)
     - RTL
     - FAIL as expected, low phases of 222.7 ps
   * - the same on the routed port netlist: the loads of both "other side on"
       synchronizer outputs tied to 1 (``break_mux_netlist.py``)
     - netlist, SS
     - FAIL as expected, a low phase of 207.3 ps around the switch against
       429.2 ps for the steady clock, 276 s
   * - the second word of each port's share of a packet repeats the first
       (``stream_out_word_repeated.sed``)
     - RTL
     - FAIL as expected, stubs in a packet once more on all eight ports

.. code-block:: text

   port 5 mux output around the switch: low phase of 0.2073 ns, shorter than the steady clock's 0.4292 ns
   RATE SWITCH FAIL: 0 stubs lost, 0 duplicated or never sent, 4298 short or unknown phases, a shorter phase around the switch

The annotation check was run once by hand on the log of a port alone with the
zero-delay models, where it fails on the unapplied paths
(``IOPATH 58046 of 423847``).

Memory hold at FF
-----------------

The only timing checks that the run applies are the 2,320 of the eight SRAMs,
and they only report. At SS they find nothing. At FF they find 2,059 hold
violations on ``u_bin_ram0``, ``u_bin_ram1``, ``u_bin_ram6`` and ``u_bin_ram7``
(1,135 on ``u_bin_ram1``), where a write input changes 37 to 50 ps after
``wclk`` against the memory's flat hold of 50 ps, so up to 13 ps short. The
timer disagrees. On the same database, parasitics and FF Liberty, with
propagated clocks, the worst hold slack into ``u_bin_ram1`` is +27.0 ps, with
the data arriving 62.6 ps after the late ``wclk`` edge. We have
not found the cause, so this stays open. The stubs were not disturbed, because
the memory model ignores its checks.

Earlier inputs
--------------

The same target ran before on the port of 10:47 with the top of 10:52 (built
with its views), from 11:13 to 11:25, and on the port of 10:56 with the same
top. Both gave the figures above within 0.1 ps (455.4 and 429.1 ps at SS,
447.8 and 440.2 ps at FF), every counted stub in the packets, and both broken
mux inputs failing. The summaries are kept in
``build/checks/rate_switch_sdf/earlier/``.

With the earlier lane timing, words changing on the falling edge of the word
clock, the port of 10:47 locked and passed the stub count, but on the port of
10:56 no lane of any port locked at SS (``port 0: not every lane locks`` and
so on for all eight). Such a word comes 89.5 ps later than the lane budget
allows, so we take this as the bench's fault, not the port's. The timing runs
check the lane inputs against the budget.

What was not checked
--------------------

* Timing checks of the cells. The generated models have none, so the SDF's
  setup, hold and width checks of the cells are not applied. A synchronizer in
  the simulation never goes metastable, and register timing is left to the
  timing runs.
* The port's SDF times the port's output drivers against the 10 fF load of
  its constraints, not the top's extracted load. The wire beyond the pin is the
  top's.
* ``write_sdf`` leaves out the 4,158 arcs of the port and 665 of the top that
  start at an output pin (full adder ``CON`` to ``SN``), which a module path
  can't have.
* TT, other seeds, ports other than 5 and other phases of the word clocks. tclk
  runs at 10 ns through the whole run, and the test mux's fall delay depends
  on it.
* The tool include has no ``SIM_SDF``, ``SIM_SDF_BENCH`` or ``SIM_SDF_CHECK``
  yet, and ``make rate-switch`` stops with that message until it has.
