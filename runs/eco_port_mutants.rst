Release 1.1's port mutants
==========================

The sign-off's mutant draw on the ECO port (configuration ``ssr_port_eco``,
the patched RTL of ``make eco-rtl``) is not release 1.0's draw: it passes at 27
of 30 (90%, at least 85%), with survivors 11, 16 and 27. Each of the three is
a change that release 1.0's draw also made, under another number. This record
gives what each one does in the drawn netlist, whether the bench could see it
at the port's or the top's pins, and what was added. It was made on
2026-12-21 with the scripts of commit c4ec97c and the RTL of ``make eco-rtl``,
on one thread. No sign-off run was made for it.

.. list-table::
   :header-rows: 1

   * - Release 1.1
     - Release 1.0
     - Change in the drawn netlist
     - Finding
   * - 11
     - 12
     - the clock gate of entry 7 of the asynchronous FIFO gets the inverted
       lane clock
     - not observable in a simulation without delays
   * - 16
     - 17
     - ``valid_product`` of lane 6's formatter is left out of the clear
     - unreachable in service; reachable in test mode, not tested
   * - 27
     - 28
     - bit 1 of lane 2's bad-frame count inverted at the register output
     - equivalent, proved

Survivor 11
-----------

The draw names the net by the first of its loads, lane 0's FIFO gate, but the
changed pin is CLK of ``u_async_fifo.g_entry[7].u_gate.u_cell``, and the net is
the lane clock after the rate mux. This is release 1.0's mutant 12. Entry 7 is
written at the falling edge of the lane clock, half a cycle before the rising
edge that writes it in the design. The clock gate's latch is then open in the
high phase and takes the enable of the same cycle, so the entry gets the same
word. The write pointer still moves at the rising edge, and the read side sees
entry 7 only through that pointer, after both have written. A full FIFO
lowers the enable, so no unread word is overwritten early. No pin shows the
change without delays, and the bench cannot catch it. It moves a capture edge,
which only timing or a clock phase check inside the design sees; the sign-off
refuses the second (run ``verification_closure``). It stays a survivor.

Survivor 16
-----------

This is release 1.0's mutant 17. The clear of lane 6 (lane reset or the lane
disabled) no longer empties ``valid_product``. A clear of one lane cycle then
lets a stub in the formatter's first stage go on to the lane FIFO, where the
design drops it. A clear of two cycles or more empties ``valid_product`` from
the cleared ``valid_position``, and only ``busy`` stays high one cycle longer.

The reset synchronizers have no asynchronous path, so a lane reset lasts as
many lane cycles as edges sample ``rst_lane_n`` low. The interface document
(section "Resets") asks for at least 12 ns, which is six or more edges at
either word clock rate, also across a rate switch, whose pause is a few
periods. A soft reset or an enable bit changes only by an AHB write, and two
writes are at least one bridge access apart. In service the clear therefore
never lasts a single cycle, and the change shows at no pin.

In test mode the lane clock is tclk (10 ns), and a 12 ns ``rst_lane_n``
pulse can meet a single tclk edge: a one-cycle clear is then reachable through
the top, within the specification, and a stub in lane 6's first stage would
reach the sector streams. The bench runs no traffic in test mode, and its
twelve runs are the design check's limit, so such a test must go into an
existing run with lanes, the orbit and the model all on tclk. It was not
written. The survivor stays open, with this path to a test.

Survivor 27
-----------

This is release 1.0's mutant 28, drawn in the same place. In the drawn
netlist the inverted bit feeds every reader of the register, its own hold path
included, so the stored bit 1 toggles in every cycle that assigns no count.
The proof in ``make check-mutant-proofs`` had modelled the inversion at the
readers only (``aligner_bad_frames_bit1.sed``), which is another circuit.
Release 1.0's proof therefore did not cover the drawn mutant.

The drawn change is still equivalent. A locked lane assigns the count at every
header, and every frame has an even number of cycles (28, 14, or 32 when the
rate changes while the phase is above 13), so the count is read back at each
header with an even number of toggles. The count is read only at headers and
only while locked. The proof now has a task ``prove_held`` with the change
``aligner_bad_frames_bit1_held.sed`` and the map: while locked, the changed
count is the aligner's count with bit 1 XORed with bit 0 of the phase.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``bit1``, readers only, ``prove``
     - PASS, induction at depth 6
   * - ``bit0`` (control), ``prove``
     - UNKNOWN, as it must
   * - ``bit0`` (control), ``search`` to depth 100
     - FAIL, the count's map broken in a locked lane
   * - ``bit1_held``, as drawn, ``prove_held``
     - PASS, induction at depth 6
   * - ``bit0_held`` (control), ``prove_held``
     - UNKNOWN, as it must

The whole script took 18 s, with ``RTL_FOLDER=build/eco/rtl`` and with the
RTL of ``rtl/``, whose aligner is the same file. As a check of the maps, each
was run by hand against the other change: ``bit1_held`` under ``prove`` and
``bit1`` under ``prove_held`` both end UNKNOWN.

Open
----

* Survivor 11 moves a capture edge and is seen only by timing.
* Survivor 16 is unreachable in service, by the argument above, not proved.
  In test mode it is reachable, and no bench run covers it.
* The draw's own equivalence check did not find survivor 27 equivalent;
  only the project's proof shows it.
