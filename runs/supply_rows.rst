Power grid: supply rows, via stacks and the drop
================================================

Route-6 of the top failed its whole sign-off on two drc rules of the
M5-to-M8 via stacks and read 2.74% / 2.87% of static drop against the top
grid's share. The share itself moved with the locked limits from 1.5% to
1.9% (and 1.0% to 0.6% inside a partition). This record covers the grid
redesign that answers both, built first as a trial in its own build folder
(``make BUILD=build/exp layout``) and then rebuilt from a clean checkout.

Cause
-----

A partition's supply pins were its full-length M5 straps. The top's drop
analysis puts a hardened block's power in at the centre of each of its pin
shapes, so each tile's 61.7 mW entered at the middle row of its 32 straps
a net and ran along 0.12 um of M5 to the nearest stack, about 7 of the
20 mV. The M8 pitch had been chosen to bring a strap near that point, not
for the current.

The stacks from M5 to M8 used the via arrays that fill the crossing of the
0.12 um strap and the 1.6 um M8 strap. Their M6 landing was 1.536 um tall,
over the deck's 0.64 um bound across M6's direction (M6.W.2, 1,497
markers), and the via7_8 array had 21 rows against a 20-row M7 landing
from via6_7, so its end cuts lacked M7 enclosure (V7.M7.EN.1, 260
markers).

Fix
---

* Supply rows (``flow/common/supply_rows.tcl``): M8 runs at 6.568 um a net,
  ``VDD`` through every tile's middle row and ``VSS`` half a pitch away.
  The pattern is symmetric about a tile's middle, so the MX copies see the
  same net over the same pins.
* Partition pins (``pin_supply_rows`` in the grid stage): the M5 straps stay
  whole, and their pin shapes become the 1.6 um pieces under the rows, 672
  ``VDD`` and 704 ``VSS`` a tile, 192 and 224 on the hub.
* The top's grid stage stops if a tile's middle is off a ``VDD`` row or a
  partition pin lies under no M8 strap of its net; on this build all 5,920
  pins lie under their net.
* Every M5-to-M8 connection has at most eight cut rows (``-max_rows 8``),
  so each layer's landing is 0.60 um and each array lies inside the one
  below.
* GDS files are written without time stamps, so a rebuild of the same
  layout gives the same file and the top's levels check holds after a
  rebuild.

Lines from the reports
----------------------

Trial build, ``--only power,ir`` on the top (drop with the partitions at
61.7 and 15.9 mW)::

   drop/VDD pass 1.4319 % (at most 1.9), 10 mV at clkbuf_leaf_30_clk_top (176.148, 161.19)
   drop/VSS pass 1.5761 % (at most 1.9), 11 mV at clkbuf_leaf_7_clk_top (175.77, 98.82)

The worst node moved from the tiles to the top's own clock buffers in the
vertical arm of the cross.

Trial build, ``--only drc`` on the assembled top::

   deck pass ran 258 rules
   drc_violations 0, 104727 markers in 16 rules that stock blocks break too

The tile's own drop, fed only at its pin pieces (``--only power,ir`` on the
trial tile)::

   drop/VDD pass 0.424 % (at most 0.6), 2.97 mV at hold13652 (95.337, 102.33)
   drop/VSS pass 0.43343 % (at most 0.6), 3.03 mV at clkbuf_leaf_68_clk (123.228, 119.34)

The review of the supply rows expected the straps' ends beyond the last
pin to add about 0.3% per 100 mA. The tile went from 0.36% to 0.43%, and
its worst node is not at an edge.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Route-6 (pins along the straps)
     - Supply rows (trial build)
   * - top drop VDD / VSS
     - 2.74 / 2.87% against 1.5
     - 1.43 / 1.58% against 1.9
   * - tile drop VDD / VSS
     - 0.36 / 0.35% against 1.0
     - 0.42 / 0.43% against 0.6
   * - stacked drop, worst rail
     - 3.23%
     - 2.01% (1.58 + 0.43)
   * - drc M6.W.2 / V7.M7.EN.1
     - 1,497 / 260 markers
     - 0 / 0
   * - top router markers
     - 0
     - 0

Not run here
------------

The hub's own drop on the release build read 0.50% on ``VDD`` (its lowest
row leaves 6.3 um of strap below it, as the review expected) and 0.26% on
``VSS``, both within 0.6%. The drc check samples
windows (274 of 1,369 at the top); markers outside them are not judged.
The whole runs of the clean checkout are in the record Release 1.0.
