Release 1.2 on the sustained workload
=====================================

Releases 1.0 to 1.2 took their power and static drop from the whole workload
run of 9,621 ns. Most of it is bring-up and register configuration, during
which the bench stops the word clocks: ``lclk_full`` makes 1,709 cycles in
the run's 10,797 cclk cycles, and the activity file gave it 3.56e8
transitions a second against cclk's 2.24e9. The lane domains were thus
counted at about a sixth of their rate. This record measures release 1.2's
layouts (commit b0e39f1, build of run ``release_1_2``) again, with the
activity counted from 5,400 to 6,100 ns of the same run, inside the
full-load phase (run ``power_window_release_1_2``; the window is derived in
the plan's section "Power and drop on the sustained workload (release 1.3)").

What was run
------------

The configurations were release 1.2's own, with the window added to
``[power]``:

.. code-block:: toml

   [power]
   from_ns = 5400.0
   to_ns = 6100.0

and, at the top, ``report`` pointing at the windowed port run and the SRAMs'
``macro_mw`` taken out (each SRAM draws 2.74 mW of its Liberty's power on the
window, above the specification's 1.2 mW). Each level ran
``signoff run CONFIG --only power,ir -j 4 --out FOLDER``. The port's run
failed ``ir``, and the top then counted the ports at 0 mW, with only the note
that a macro's power is what Liberty and ``power.macro_mw`` state. A second
top run therefore set ``macro_mw.ssr_port = 6.7967``, the port run's own
``power_mw``, so that the top's drop carries the ports' current. The
breakdown is ``scripts/power_breakdown.py`` (commit 9c9f649) on the second
top run and the port run.

Figures
-------

.. list-table:: Release 1.2, whole run against the window
   :header-rows: 1

   * - Figure
     - Whole run (``release_1_2``)
     - Window 5,400 to 6,100 ns
   * - port power
     - 1.727 mW
     - 6.797 mW
   * - port clock, sequential, combinational
     - 0.550, 1.031, 0.146 mW
     - 1.741, 3.789, 1.267 mW
   * - port drop, VDD and VSS
     - 0.166%, 0.173%
     - 0.331%, 0.342% (limit 0.25%)
   * - worst point in the port
     - ``clkbuf_leaf_2_cclk``
     - ``clkbuf_0__07400_`` (51.57, 24.57), the BUFx12f behind the
       asynchronous FIFO's output gate, east of the last strap
   * - top's own cells and SRAMs
     - 16.9 mW, with 0.79 mW added to each SRAM
     - 40.23 mW, each SRAM 2.74 mW of Liberty power
   * - design as the sign-off counts it
     - 30.72 mW
     - 94.60 mW
   * - top drop, VDD and VSS, with the ports' current
     - 0.588%, 0.694%
     - 0.946%, 1.027% (limit 2.75%)
   * - top drop without the ports' current
     - not run
     - 0.941%, 1.026%
   * - worst point in the top
     - ``clkbuf_leaf_41__07333_``
     - ``u_bin_writer2/ram_write_data[13]`` (VDD) and ``clkbuf_0__07384_``
       (VSS), at x 261.4 um in the column

The ports' current adds little to the top's drop, because it enters the
ports' M5 pins from the M8 pairs above them, and the worst points lie in the
column, between the SRAMs. The port is over its share, with its hot spots at
BUFx12f clock buffers: 2.32 mV at the output gate's buffer and 2.25 mV at
``clkbuf_leaf_3__07410_`` of the lane tree, against 0.9 mV for a cell beside
an M5 strap.

Power by group
--------------

.. list-table:: Port, window
   :header-rows: 1

   * - Group
     - mW
   * - clock tree (643 cells)
     - 1.650
   * - flip-flops on free-running clocks (1,819)
     - 2.851
   * - flip-flops behind clock gates (5,580)
     - 0.931
   * - clock gates (145)
     - 0.089
   * - hold, repair and scan buffers
     - 0.298
   * - combinational logic
     - 0.955
   * - leakage
     - 0.023

.. list-table:: Top, window, with the ports at 6.797 mW
   :header-rows: 1

   * - Group
     - mW
   * - eight ports
     - 54.37
   * - SRAM clock pins
     - 20.79
   * - SRAM other pins and leakage
     - 1.14
   * - clock tree (388 cells)
     - 3.49
   * - flip-flops on free-running clocks (1,974)
     - 3.16
   * - flip-flops behind clock gates (4,214)
     - 5.01
   * - clock gates
     - 0.22
   * - hold, repair and scan buffers
     - 4.66
   * - combinational logic and leakage
     - 1.77

On the window the SRAMs' write gates are open in 57.6% of the cycles and the
read gates in 28.5%, so their clocks already run only where they are used.

Loads clocked without need
--------------------------

The breakdown lists the registers on free-running clocks whose output
changes in under 10% of their cycles. Ranked over the whole design, with each
port group counted eight times, the largest are all in the port:

.. list-table:: Largest loads clocked without need, window
   :header-rows: 1

   * - Registers
     - Q changes
     - mW, 8 ports
   * - ``g_lane[*].u_fifo/drop_count``
     - 0.00%
     - 1.58
   * - ``g_lane[*].u_fifo/drop_gray``
     - 0.00%
     - 1.56
   * - ``u_regs/g_sync_drop[*].u_sync/sync_stage1``
     - 0.00%
     - 1.52
   * - ``u_regs/g_sync_drop[*].u_sync/sync_stage2``
     - 0.00%
     - 1.52
   * - ``g_lane[*].u_aligner/crossing_last``
     - 0.59%
     - 1.13
   * - ``g_lane[*].u_aligner/crossing_next``
     - 0.60%
     - 1.13
   * - ``g_lane[*].u_aligner/header_valid``
     - 0.89%
     - 0.79
   * - ``g_lane[*].u_fifo/count``
     - 6.75%
     - 0.44
   * - ``g_lane[*].u_aligner/stubs_left``
     - 5.35%
     - 0.40
   * - ``u_regs/rdata_low``
     - 0.00%
     - 0.34
   * - ``g_lane[*].u_aligner/offset``
     - 0.00%
     - 0.33

The top's largest such register is the read scheduler's ``ram_read_address``
(0.08 mW), and no other top register passes 0.05 mW.

What this changes
-----------------

Every power figure of releases 1.0 to 1.2, the integration notes' power and
the static drop judged against the specification's 3% rest on the whole run,
with the word clocks stopped for five sixths of it. On the sustained load the
design draws 94.6 mW rather than 30.7 mW, and the port's drop is over its
share. Release 1.3 counts both levels over this window.

Unchecked
---------

* The window comes from the bench's default seed, which the sign-off runs.
* The SRAM figures rest on its typical-only Liberty, which has no energy on
  the address and data pins.
* The ports' figure in the top's drop was set by hand for the second run,
  because the top takes no figure from a port run that failed.
