RTL freeze
==========

The RTL is frozen at commit ``58e0419`` (the hub's egress with two output
registers), the last commit that changed ``rtl/``. From here on an RTL
change needs a reason from a report, a review or a failing test, and the
floorplans below are fixed from these areas.

Every level had a GDS and a whole sign-off run on record when the freeze
was declared (run records of the tile, the hub and the top). The bench
covers 99.1% of the RTL's lines and 99.0% of its branches (run record
Verification of the RTL and the stitched netlists), and coverage now runs
in CI.

Areas
-----

Standard-cell areas are from the floorplan stage, taps included, on the
synthesized netlists of the frozen RTL. The utilization is standard cells
and taps plus macros over the core.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Standard cells and taps
     - Macros
     - Core
     - Utilization
     - Target
   * - ``vue_tile``
     - 37,015
     - 6,256.0 um2
     - 7,022.4 um2 (6 x 256x64, 2 x 256x128)
     - 24,757.5 um2
     - 53.6%
     - 54%
   * - ``vue_hub``
     - 12,707
     - 2,574.7 um2
     - 1,404.5 um2 (2 x 256x64)
     - 7,701.0 um2
     - 51.7%
     - 52%
   * - ``vue_top``
     - 2,721 (its own logic)
     - about 1,046 um2 after repair
     -
     - the cross, the corners and the port strip
     -
     -

Outline
-------

The floorplan scripts derive each die from these areas:

* tile: 173.688 x 146.904 um, its aspect ratio chosen so that the engine
  is square;
* hub: 172.368 x 47.520 um;
* engine: 360.720 um square, set by the vertical stack of the port strip
  (4.320 um), the hub (47.520), the channel above it (4.320), two tiles
  (2 x 146.904) and the horizontal arm (about 10.7 um), rounded up to the
  2.16 um row step. Across, two tiles and the vertical arm (about
  12.0 um) fit the same side, with the tiles on the 48 nm track grid.

These replace the first estimate of the design plan (tile 153 x 129 um,
outline 317 um), which assumed 0.15 um2 a tile cell and two lanes. The
shipped tile has one lane and 37,015 cells, against the 24,000 of the
estimate, because each lane's six weight dividers and its solve divider
take about 15,000 cells (run record First synthesis and the lane count).
