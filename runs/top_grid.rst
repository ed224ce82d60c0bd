Top supply grid for the SRAMs' Liberty power
============================================

The first routed top (run ``top_signoff``) dropped 5.40% on VDD and 6.74% on
VSS, at the SRAMs, against 2.5% then and 2.75% now. It also broke two DRC rules
in the via stacks from M5 to M8 (M6.W.2, 678 markers, and V7.M7.EN.1, 49). We
designed the grid again from the current it carries, built it, and judged it
with the sign-off's own power and drop checks on the layouts that the
settings of commit ed74b4f give (the port built at 11:59 and the top built on
it by 12:05), in a run of those two checks alone (``build/scratch/ir1``).

Current
-------

The sign-off counts each SRAM at its Liberty's power on the workload, 6.17 mW
or 8.8 mA at 0.7 V, so the eight take 70 mA from the column's 70 x 141 um. The
top's own logic takes about 13 mA and each port about 2.5 mA. Every layer from
M5 up has about 0.4 ohm a square in ASAP7, so M8 and M9 spread current no
better than M5, and a strap of 1.6 um has 0.25 ohm a micron. The old grid had
one M9 strap of each rail every 24 um and was fed at one point of a strap for
each bump. A bump in the column carries about 13 mA, and 13 mA spreading from
one point along 1.6 um straps loses tens of mV within a few microns. That, and
not the SRAMs' own pins, set the drop.

Design
------

.. list-table::
   :header-rows: 1

   * - Piece
     - Before
     - Now
   * - M9
     - one 1.6 um strap a rail every 24 um
     - bands under the bump columns: five straps of the column's rail,
       1.6 um wide every 3.8 um, the rails' bands 25 um apart
   * - bump model
     - one feed point a bump, on the nearest strap of its rail, up to 11.3 um
       from the bump's centre
     - a 16 um pad a bump, feeding each strap of its rail under it at five
       points (900 VDD and 825 VSS points), written by
       ``scripts/bump_sources.py`` and checked on the routed layout
   * - M8
     - 1.6 um pairs every 12.96 um
     - 1.6 um pairs every 5.4 um
   * - M5 to M8 stacks
     - cut arrays as tall as the M8 strap (1.54 um of M6 patch)
     - at most six rows of cuts, so the M6 and M7 patches stay under 0.64 um

The strap pitch of 3.8 um in a band is the smallest at which the grid
generator kept all five straps. At 3.0, 3.4 and 3.6 um it dropped every second
one.

Result
------

.. code-block:: text

   PASS  power        20 of 20 items passed, 387 s
   PASS  ir           2 of 2 items passed, 622 s
     drop/VDD: 1.4764 % (at most 2.75), 10.3 mV at clkbuf_memory_u_bin_ram0_u_sram (261.252, 66.15)
     drop/VSS: 1.6023 % (at most 2.75), 11.2 mV at clkbuf_memory_u_bin_ram0_u_sram (261.252, 66.42)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff``
     - This run
   * - power, all
     - 68.29 mW (ports at 0, SRAMs at 7.37 mW)
     - 72.97 mW (ports at 1.76 mW, SRAMs at 6.17 mW)
   * - drop, VDD
     - 5.40%
     - 1.48%
   * - drop, VSS
     - 6.74%
     - 1.60%

The ports counted at 1.76 mW each, the power of the port's last whole run,
through a scratch configuration that added ``power.macro_mw`` for them,
because no whole port run had yet judged that port's GDS. A whole run of the
top takes each port's power from the port's own run instead. This was the
first of the designs we had planned to try, and it passed, so we made no other.

The kit's deck, run on three windows of the routed GDS with only M4 to V9
(``scripts/drc_window.py``), found neither M6.W.2 nor V7.M7.EN.1. Its other
markers there (V8.W.1 and a few width and enclosure markers) sit where the
window cuts through vias and straps. The sign-off's DRC of the whole die is the
judge.

Not checked
-----------

* The drop with each SRAM at the specification's 1.2 mW was not computed,
  because the sign-off's figure, at 6.17 mW, passes.
* Current density is not judged for ASAP7, whose LEF has no limits.
