Top level routing
=================

This run took the top from its clock tree through global and detailed
routing to the final database and extracted timing, through the Makefile
(``make route-top``, then the top's ``final.def``), on the partitions'
views that stood in the build at the time. Those views are the ones
written from the partitions' clock tree databases (5_clock), not from
their final databases, so every partition latency and every port arc
here rests on them. The first routing, described in the record Top level
clock tree and first routing, ended with 7,106 router violations at the
south edge and no extraction.

South edge
----------

The first floorplan put each port that feeds the hub on M5 exactly over
the hub's own pin. The hub's abstract closes M5 over its whole area, pins
included, so the router could only reach such a port from above, and hold
repair then hung buffers on 500 port nets whose pins stand two tracks
apart. The markers (end-of-line keep-outs, shorts, cut spacing and shapes
outside the die) were all at that edge.

The hub now stands 4.320 um (two outline steps) above the die edge. Each
port that feeds the hub lies on M5 at the die edge straight below its hub
pin, on the same track and of the same size, and its buffer stands in the
strip under the pin, in one of eight rows in turn, so each net stays
inside the strip. The net from the port
to its buffer is held from repair, and the net on to the hub is free, so
hold repair found room in the strip. An M5 obstruction keeps the top's
straps out of the strip while the grid is built, and the clock stage
removes it, so the strip's rows take their supply from the corners. The
clock and the 28 scan ports stay on M7 above the hub, now four tracks
apart, and the clock's pin is as wide as its wire (0.160 um).

A first version held every port net without a buffer in a 2.160 um strip
with no rows. It routed clean, but sign-off's electrical check failed on
517 ports that meet the hub's pins with no buffer, and hold at FF missed
at the hub's ingress pins, which only a buffer could mend.

The outline stays 360.720 um square, with the clock port at
x = 180.368 um. Up, from the south edge: strip 4.320, hub 47.520, hub
channel 4.320, two tiles of 146.880 and the horizontal arm of 10.800 um.

.. list-table:: Partitions
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_tile0``
     - R0
     - 0.000, 213.840
   * - ``u_tile1``
     - MY
     - 186.192, 213.840
   * - ``u_tile2``
     - R180
     - 186.192, 56.160
   * - ``u_tile3``
     - MX
     - 0.000, 56.160
   * - ``u_hub``
     - R0
     - 96.768, 4.320

The corners beside the hub are 95.8 x 56.2 um each. The mirrored tiles
still get the route stage's extra tracks through their pins. The stage
skips a copy whose pins already lie on the top's tracks, so it will add
nothing once the tile's outline puts them there.

scan_en in the layout constraints
---------------------------------

The layout constraints launch ``scan_en`` at the clock port's edge, which
removed the false setup misses at the tiles' ``scan_en`` pins (-77 ps).
Its hold then counted from that edge as well, about 400 ps ahead of every
scan flop's clock. Timing before repair showed -392 ps at the top's SE
pins, and repair padded the ``scan_en`` tree with hundreds of hold buffers
(520 in one clock stage), many of them at the station flops' SE pins in
the fence. The layout constraints now leave the hold
of ``scan_en`` to the sign-off shift mode (``set_false_path -hold -from``),
where it launches at the registers' mean arrival, after the clock. The
clock stage then added about 160 hold buffers. Sign-off reads the
functional and shift constraints only, which are unchanged.

Congestion in the vertical arm
------------------------------

The hub links climb the 11.664 um vertical arm to the station fence. There
M3, M5 and M7 are the only vertical layers, and beside the arm only M7. At
the flow's usual reserves the global route overflowed 225 gcell edges of
the arm, one track each in gcells of 14 to 31, and still 121 after
repair. The reserves are now 0.15 on M3, 0.10 on M5 and none on M7, which
has no pin of the top and whose stack vias already count as blockages.
Both global routes then finish with no overflow, and the router writes no
congestion report. The stage deletes old reports first, since one from an
earlier run had been read as current.

Clock after routing
-------------------

Extraction showed three faults of the clock that the estimates had hidden.

* The trunk and the H had a double width and spacing rule. A double width
  is not in the width tables of M6 and M7, so the router drew those wires
  at the least width. The hub's 164 um leg then came out 34 ps slower than
  its estimate, and the hub's tap 40 ps after the tiles' (299.9 against
  254.6 to 260.9 ps at SS). The rule now takes the tables' second width,
  0.160 um, on M6 and M7.
* The root gates' output nets came from synthesis without the clock mark,
  so the router took one of them as a signal net onto M4.
* The placement estimate still put the hub's tap within 5 ps of the tiles'
  with the wide wires, where extraction gave 26 ps. The route stage now
  sizes the hub branch's root again on the global routes, from the same
  five buffers.

The last of these helped only in part: the taps below still spread 31 ps
at SS.

Results
-------

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    flow: final timing, extracted
    worst slack max 4.5
    worst slack min 9.3
    tns max 0.0

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First routing
     - Strip without port buffers
     - This run
   * - global route overflow after repair (gcell edges)
     - 969
     - 0
     - 0
   * - router violations
     - 7,106
     - 0
     - 0
   * - setup WNS / TNS at SS (ps)
     - -111.9 / -486.0 (global route)
     - +18.1 / 0 (extracted)
     - +4.5 / 0 (extracted)
   * - hold at SS (ps)
     - not extracted
     - not recorded
     - +22.1 (extracted)
   * - setup at FF (ps)
     - not extracted
     - not recorded
     - +194.3 (extracted)
   * - hold at FF (ps)
     - +10.0 (global route, both corners)
     - -2.0, 84 ingress pins (extracted)
     - +9.3 (extracted)
   * - sign-off port buffers
     - not run
     - 517 ports without a buffer
     - pass

Extracted figures in this table come from the top's finish stage with
the layout constraints, one set of RC rules for both corners.

.. list-table:: Clock, extracted, without derate
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - tile taps (ps)
     - 253.5 .. 269.8
     - 128.6 .. 135.4
     -
   * - hub tap (ps)
     - 284.9
     - 144.7
     -
   * - spread of the five taps (ps)
     - 31.4
     - 16.1
     - 15
   * - the top's registers, mean (ps)
     - 502.9
     - 251.2
     -

The routed top has 7,099 cells besides taps and fill, 929.0 um2, of which
825 (11.6%) are SLVT. Its 759 hold buffers take 64.7 um2, 7.0% of that
area, 516 of them in the port strip, and the 521 port buffers 43.6 um2. With taps, the top's cells take
1,046.0 um2, 5.3% of the area beside the partitions.

Sign-off on this layout
-----------------------

``signoff run signoff/vue_top.toml --only slack,clocks,electrical,routing``
passed electrical, clocks and routing, and failed slack on one endpoint:

::

    fail setup/func/SS: -0.005592 ns (at least 0), out_ready to u_hub/out_ready; 1 of 3888 endpoints miss
    fail hold/func/FF: -0.003002 ns (at least 0), out_ready to u_hub/out_ready; 1 of 3888 endpoints miss
    fail hold/shift/FF: -0.003002 ns (at least 0), out_ready to u_hub/out_ready; 1 of 5222 endpoints miss

The same pin misses setup at SS and hold at FF. Inside the hub,
``out_ready`` has a long path, whose setup arc at the hub's clock pin is
163 ps at SS, and a short one with a large hold arc at FF. Between the
projector's 425 ps, the port buffer (43 ps at SS) and the offset of the
top's registers from the hub's, its window is 8.6 ps too short, and no
delay on the port net can widen it. The hub's budget for ``out_ready``
has to give that back.

Route on the partitions' final views
------------------------------------

This run (route-4) rebuilt the top through the Makefile, from synthesis
to the assembled GDS, on views written from both partitions' final
databases (``flow/common/abstract.tcl`` with ``final`` as the source,
extracted, one corner a session). The hub's die is now 172.368 x 47.520
um, and the tile's 173.688 x 146.904 um, half a track pitch over the grid
on each side.

The old floorplan stopped on the tile: its placement check took tile
corners only on a 2.160 um vertical step. A tile corner now only has to
lie on the 48 nm M4/M5 track grid, where the tile's tracks mirror onto the
top's, and the check says so. The column up the die now sets the side:
4.320 (strip) + 47.520 (hub) + 4.320 (channel) + 2 x 146.904 + 10.000
(arm) = 359.968 um, so 360.720 on the 2.160 um step of whole rows. Across,
the tiles need only 357.376 um, and the 13.344 um between them would
exceed a 12 um arm, so the tiles stand in from the edges instead. The
route stage added no tracks over the mirrored copies, since their pins
now lie on the top's own.

.. list-table:: Partitions
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_tile0``
     - R0
     - 0.672, 213.792
   * - ``u_tile1``
     - MY
     - 186.336, 213.792
   * - ``u_tile2``
     - R180
     - 186.336, 56.160
   * - ``u_tile3``
     - MX
     - 0.672, 56.160
   * - ``u_hub``
     - R0
     - 94.176, 4.320

The vertical arm is 11.976 um and the horizontal one 10.728 um. The clock
port stays at x = 180.368 um, and the centre node moves to
(180.348, 208.428).

Hub tap on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both estimates matched the hub's tap to the tiles' and chose ``BUFx6f``
for the hub branch's root (0.6 ps on the global routes), yet extraction
put the hub 19 ps after the tiles' mean at SS::

    clock: slow taps 264.0 .. 286.0 ps, spread 22.1 ps     (routed, BUFx6f)
    clock: fast taps 129.7 .. 142.7 ps, spread 13.0 ps

The hub's root drives 157 um of wide wire down the arm, against about
93 um for a tile's root gate, so an error of the estimate on those wires
weighs more on the hub. We did not trace where the estimate and the
extraction part. A new ECO stage (``flow/vue_top/eco.tcl``,
between the detailed route and the finish stage) extracts the routed top,
tries each root size on those parasitics and keeps the one nearest the
tiles' mean at both corners. Only the cell changes, so the wires around
it stay valid. ``BUFx10`` and ``BUFx12`` joined the candidates because
they fall between the sizes tried so far::

    flow: hub branch root BUFx6f_ASAP7_75t_R on extracted wires, hub tap 19.2 ps from the tiles' mean
    flow: hub branch root BUFx8_ASAP7_75t_R on extracted wires, hub tap 16.8 ps from the tiles' mean
    flow: hub branch root BUFx10_ASAP7_75t_R on extracted wires, hub tap 7.3 ps from the tiles' mean
    flow: hub branch root BUFx12f_ASAP7_75t_R on extracted wires, hub tap 8.2 ps from the tiles' mean
    flow: hub branch root is BUFx10_ASAP7_75t_R, routed with BUFx6f_ASAP7_75t_R
    flow: 2 nets routed again

The wider cell fit where it stood. Its two nets were routed again with no
violation, and the finish stage extracted the result afresh
(``make taps-top``, ``flow/vue_top/taps.tcl``, without derate):

.. list-table:: Taps, extracted (ps)
   :header-rows: 1

   * - Tap
     - SS
     - FF
   * - ``u_tile0``
     - 264.0
     - 129.7
   * - ``u_tile1``
     - 264.4
     - 129.7
   * - ``u_tile2``
     - 268.5
     - 135.0
   * - ``u_tile3``
     - 271.5
     - 136.3
   * - ``u_hub``
     - 271.7
     - 140.0
   * - spread (target 15)
     - 7.8
     - 10.3

The global route estimate gave a spread of 3.6 ps at SS after the clock
stage. Extraction gives 7.8, mostly from the lower tiles, whose branches
are 4 to 7 ps slower than the upper ones at SS.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - route-3 (clock tree views)
     - route-4 (final views)
   * - outline (um)
     - 360.720
     - 360.720
   * - global route overflow after repair
     - 0
     - 0
   * - router violations
     - 0
     - 0 (and 0 after the ECO)
   * - setup WNS at SS, finish stage (ps)
     - +4.5
     - +52.1
   * - hold at FF, finish stage (ps)
     - +9.3
     - +10.4
   * - tap spread at SS / FF, extracted (ps)
     - 31.4 / 16.1
     - 7.8 / 10.3

The partitions' final views moved their port arcs, and setup at SS gained
48 ps. Sign-off's own figures are in the record Top level sign-off.

What was not checked
--------------------

* On route-3, the assembled GDS was not made, since the tile had no final
  GDS yet, and the views came from the partitions' clock tree databases.
  Route-4 above replaces both.
* On route-3, the tap spread (31.4 ps at SS) missed its target. Route-4
  meets it on extraction.
* The sign-off of route-3 left out drc, lvs, the grid, IR drop and power.
  Route-4's whole sign-off is in the record Top level sign-off.
