RTL freeze and outlines of the dual-lane derivative
===================================================

The derivative's RTL is frozen at commit ``46ee1a7``: the released RTL with
revision B's patches and ``eco/dual_rtl.patch`` (two lanes, and the
barrier that starts a queued launch as soon as a group completes, from
runs/dual_throughput.rst). From here on a change to the patch needs a
reason from a report, a review or a failing test, and the outlines below
are fixed from these areas. The bench passes all 12 runs on it with
``FIGURE group_cycles 946`` and ``FIGURE lanes 2`` (``make dual-sim``).

Synthesis at the freeze
-----------------------

``make dual-synth`` on the frozen sources (build/dual/synth):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area with macros (um2)
   * - tile
     - 57,240
     - 15,232
     - 15,998.5
   * - hub
     - 13,414
     - 6,700
     - 4,021.0
   * - top
     - 2,853
     - 1,381
     - 476.7

The throughput patch left the tile's netlist as it was.

Outlines
--------

The floorplan derives each partition's core from the standard cells it
reads, the taps it will add and the macros, at 54% for the tile and 52% for
the hub, as in release 1.2. The hub keeps the strip's height of 47.520 um,
so only its width follows. The tile's height over width is a setting,
chosen so that the engine comes out square with both arms of the cross
between 10 and 12 um and the tiles' middles on the supply rows.

``flow/dual/engine_outline.py 9118.8 7022.4`` repeats the floorplan's
arithmetic from the tile floorplan's own figures (standard cells 9,118.8
um2, SRAMs 7,022.4 um2) for a range of aspect ratios:

.. list-table::
   :header-rows: 1

   * - Aspect
     - Tile (um)
     - Engine side (um)
     - Arm across (um)
     - Supply row pitch (um)
   * - 0.813 to 0.834
     - 193.992 x 159.864
     - 399.600
     - 11.592
     - 6.5409
   * - 0.835 to 0.857
     - 191.400 x 162.024
     - 393.120
     - 10.296
     - 6.6240
   * - 0.858 to 0.880
     - 188.808 x 164.184
     - 395.280
     - 11.976
     - 6.7071

The middle band gives the smallest engine, and its tile height with an
upward arm of 10.200 um is exactly 26 supply rows of 6.624 um, with the
upper tiles on the 48 nm grid. The tile takes 0.846. Its floorplan on the
frozen netlist (build/dual/layout/vue_tile/1_floorplan.log) reads::

  flow: cells 9118.8 um2, macros 7022.4 um2, taps about 5658, core 30196.7 um2 at 54%
  flow: die 191.376 x 162.000 um
  flow: outline 191.400 x 162.024 um, half a track pitch over the snapped size

and the hub's (build/dual/layout/vue_hub/1_floorplan.log)::

  flow: cells 2645.0 um2, macros 1404.5 um2, taps about 1502, core 7871.7 um2 at 52%
  flow: die 176.256 x 47.520 um

.. list-table:: Outlines at the freeze
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Released (um2)
   * - tile
     - 191.400 x 162.024
     - 31,011.4
     - 25,515.5
   * - hub
     - 176.256 x 47.520
     - 8,375.7
     - 8,190.9
   * - engine
     - 393.120 x 393.120
     - 154,543.3
     - 130,118.9

In the engine the tiles stand flush with the west and east edges and 10.296
um apart across, the lower pair 56.160 um up (port strip, hub and hub
channel as released) and the upper pair 26 supply rows higher, at 228.384
um, which leaves the upward arm 10.200 um and 2.712 um of the top's rows
above the upper tiles. The supply rows run every 6.624 um from the lower
tiles' middle at 137.172 um (flow/common/supply_rows.tcl). The hub stands
centred on the south edge.

The derivative's sign-off configurations carry these outlines as
``die_area_um2`` goals: tile 31,012, hub 8,376 and top 154,544 um2.
