Four-state run and the port's surviving mutants
===============================================

This record covers two pieces of verification on the working tree over commit
45a8480 (uncommitted, RTL unchanged), run on 4 threads. The four-state run now
finds both of its broken inputs. The port's mutant draw still has the same four
survivors, and for each of them we give either a check that catches it or a
reason why no bench test can, together with a proof where one was possible.

Four-state run
--------------

``make check-four-state`` did not find ``stream_out_valid_no_reset.sed``. The
sector stream's registers have a synchronous reset behind the two-stage core
reset synchronizer, and that synchronizer starts unknown. During the first two
cclk edges ``if (rst)`` sees an unknown condition. The simulator then takes the
else branch, which loads ``valid`` with 0, so the register is already known by
the time the reset reaches it. The missing reset could therefore never show,
however early or often the bench sampled.

The bench now deposits the reset synchronizers (the top's, and the core and
lane synchronizers of each port) in their asserted state at time 0. This is one
of their power-up states, and every register behind them now meets its reset
while still unknown. The bench also checks the values that the interface
document gives around reset, not only unknowns. These are ``sector<s>_valid``
at 0 from the fourth cclk edge of the core reset, ``sector<s>_data`` and
``sector<s>_slot`` at 0 while valid is 0, ``hreadyout`` at 1 and ``hresp`` at 0
while ``hresetn`` is low, and ``hrdata`` at 0 outside a read's last cycle.
``make check-four-state-fails`` runs both broken inputs. Each must fail on its
own output and not on the other's.

.. list-table::
   :header-rows: 1

   * - Input
     - Bench before
     - Bench now
   * - RTL as it stands
     - PASS, 2,470 cclk cycles
     - PASS, 2,470 cclk cycles
   * - ``ahb_hresp_no_reset.sed``
     - FAIL, ``hresp is unknown``
     - FAIL, ``hresp is unknown`` and no stream finding
   * - ``stream_out_valid_no_reset.sed``
     - PASS (the miss)
     - FAIL, ``sector0_valid is unknown`` and ``sector1_valid``, no AHB finding

The first line of each broken run::

   ERROR: four_state_tb.sv:167: [4.000 ns] hresp is unknown (000000000000000X)
   ERROR: four_state_tb.sv:167: [3.564 ns] sector0_valid is unknown (000000000000000X)

We also tested the new ``hrdata`` rule by hand on a copy of the bench with the
read-phase tracking forced off. It then reported ``hrdata is 53520001, not 0
outside a read's last cycle`` at each of the three reads, so the rule is live.

Port mutants
------------

The draw was run with ``signoff run signoff/ssr_port.toml --only mutants`` before
any change (``build/signoff_mutants_before``) and with ``--only
design,bench,mutants`` afterwards (``build/signoff_mutants_after``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all
     - 26 of 30 (2 proved equivalent), PASS
     - 26 of 30 (2 proved equivalent), PASS
   * - Mutants caught, control logic
     - 20 of 20, PASS
     - 20 of 20, PASS
   * - Survivors
     - 12, 14, 17, 28
     - 12, 14, 17, 28
   * - Bench, twelve runs
     - 26.5 s (sum of the mutant runs' times)
     - 28.9 s (``rtl_simulation_s``), every run BENCH PASS

Survivors 12 and 14 move a capture edge and nothing else. Number 12 feeds the
clock gate of entry 7 of the port's asynchronous FIFO with the inverted lane
clock, so that entry is written at the falling edge in the middle of the write
cycle instead of at the next rising edge. Number 14 inverts the full-rate word
clock at the rate mux's AND cell, so the whole lane domain runs on the falling
edge. In a simulation without delays, data launched at a rising edge is stable
at the falling edge, and the lane inputs may change only up to 356 ps after the
rising edge at the pin, which is before the falling edge at 445.5 ps. For
number 12 the write pointer still moves at the rising edge, so the read side
sees the same entry at the same time. For number 14 stubs reach cclk at most
half a lane cycle earlier, which falls within the tolerance of the crossing. No
pin shows either one.

We wrote a check that catches both. It was bound into every ``ICGx2`` cell
and into the test mux cells, and it failed when a gated clock or a mux output
rose in a time step in which no clock pin of the bench rose, with the bench
stamping the time of each rising edge it drove. With the checker in the bench,
a build against the draw's flattened mutant netlist gave these results:

.. list-table::
   :header-rows: 1

   * - Mutant
     - ``test=orbit_wrap``
     - ``test=workload``
   * - none
     - BENCH PASS
     - BENCH PASS
   * - 12
     - fails at 2818.1 ns, ``u_port7.u_async_fifo.g_entry[7]``, 0.061 ns after
       the last rising edge
     - fails at 5085.8 ns, ``u_port3.u_async_fifo.g_entry[7]``
   * - 14
     - fails at 2.3 ns, ``u_port0.g_lane[0].u_fifo.g_entry[7]``, 0.446 ns after
       the last rising edge
     - fails at 2.4 ns

The sign-off refuses such a bench, however. Its design check failed with
``fail bench/inside: 2 places where the bench reaches inside the design`` (the
two ``bind`` lines). The checker and the bench's time stamps are therefore not
part of the repository, and 12 and 14 remain survivors of the draw.

Survivor 17 leaves ``valid_product`` of the formatter of lane 6 out of the
clear. It changes a stub word only when the clear lasts exactly one lane cycle,
because a second cycle of clear empties ``valid_product`` from the cleared
``valid_position`` before anything reaches ``word_valid``. The clear is the lane
reset or a disabled lane. ``rst_lane_n`` and ``rst_core_n`` must stay low for at
least 12 ns, a soft reset or an enable bit changes only by an AHB write, and
two writes are at least one bridge access apart (about 24 ns). So, through the
top, the clear lasts at least six lane cycles. What remains is ``busy``, which
stays high for one more lane cycle at the start of a clear. The lane's idle bit
in STATUS therefore rises one lane cycle later, a few nanoseconds after the
write that disabled the lane, and no later read can land in that window. This
is our reasoning only. It was not proved, and a bench of the port alone, with
back-to-back register writes at its pins, could catch it.

Survivor 28 inverts bit 1 of the aligner's bad-frame count at the register
output. After a lock or a good frame the count then reads 2, 1, 0, 3 where it
would read 0, 1, 2, 3, and it is read only as ``bad_frames == 3`` and only
while the lane is locked, so the lane unlocks on the same frame. It is
equivalent, and ``make check-mutant-proofs`` proves it.
The script builds the changed aligner with ``tests/cases/aligner_bad_frames_bit1.sed``
and runs sby on a miter of the two aligners, both starting from zeros with a
free clock and free inputs. The proof asserts equal outputs in every step,
equal registers apart from the count, and the map 0, 1, 2, 3 to 2, 1, 0, 3 for
the count while locked, and k-induction closes at depth 6. As a control, the
same proof on bit 0 inverted (``aligner_bad_frames_bit0.sed``, which unlocks a
lane after two bad frames) does not close, and a search from zeros finds a
trace that breaks the map. The whole script takes 16 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - bit 1 (mutant 28), proof
     - PASS, induction at depth 6
   * - bit 0 (control), proof
     - UNKNOWN (the induction step fails), as it must
   * - bit 0 (control), search to depth 100
     - FAIL at step 67, the count's map broken in a locked lane

A search of the control's outputs alone, without the map, had found no
difference up to step 68 when we stopped it after 6 minutes. The control's
output difference (a lane that unlocks after two bad frames) therefore lies
deeper than that, and the control is shown only through the map.

Top's draw
----------

``signoff run signoff/dalkey_ssr.toml --only bench,mutants`` (``build/signoff_top_mutants``)
passed with the bench that still held the time stamps: every run BENCH PASS (22.4 s of simulation in
all), 30 of 30 mutants caught, and 20 of 20 in control logic (one more proved
equivalent). The design check was not part of this run. On the port it passed
with the changed bench.

Open
----

* Survivors 12 and 14 are caught only by the clock phase check, which the
  sign-off does not accept in its bench. They stay survivors of the draw.
* Survivor 17 is unproved. It is argued unreachable through the top only.
* The four-state run deposits values into the design's reset synchronizers.
  It still runs on RTL only, and a netlist run would not need the deposit.
