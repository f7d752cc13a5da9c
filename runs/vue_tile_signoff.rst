vue_tile routing
================

The tile reaches detailed routing, but its timing after global route is
far from closed and its sign-off has not been run. This record covers the
routability work and where the tile stands.

Congestion at the shared pin channel
------------------------------------

The first global route (route-1, floorplan as planned with 12 um pin
channels, placement density 0.60) ended with overflow::

   [INFO GRT-9038] Overflow: 9981 tracks on 7168 gcell edges, 3246 edges short of tracks.
   [WARNING GRT-1285] 876 nets must cross the edge of the area from (64.4, 62.1) to (77.5, 146.9) um,
     but at these settings the router counts 465 tracks across it

That area is the pin channel between the halo column (pins facing east)
and the plane0/plane1 column (pins facing west). Four 256x64 SRAMs, 556
signal pins in all, face it, and the macros block M1 to M4, so every wire
leaves the channel through its south mouth on M3 and M5. Placement had
also filled the channel with about 3,000 cells whose own wires took the
same tracks.

Each variant below was run through placement, the clock tree and global
route in a scratch folder. Overflow is the router's count after its last
round.

.. list-table:: Global route of the tile, by floorplan and placement
   :header-rows: 1

   * - Run
     - Pin channels
     - Density
     - Overflow (tracks)
   * - route-1
     - 12 um, as planned
     - 0.60
     - 9,981
   * - place-A
     - 20 um
     - 0.50, routability-driven
     - about 15,800
   * - place-B
     - 12 um, every column facing east
     - 0.50, routability-driven
     - 14% of the die over capacity
   * - place-D
     - 12 um
     - 0.50, routability-driven
     - 9,900
   * - place-E
     - 12 um, plane0/plane1 facing east
     - 0.50, routability-driven
     - 19,222
   * - place-G
     - 12 um, soft blockages in the channels
     - 0.50, routability-driven
     - 0

Wider channels and turning columns made things worse, since the logic in
the channels grew with them. Keeping the channels free of logic was what
counted: with soft placement blockages over the two shared channels the
global route ends with no overflow, and the tightest spot (the mouth of
the halo channel) is at 127% of what the detailed router can fill over
1.3% of the die. That setting is now in the tile's floorplan, with the
density at 0.50 and routability-driven placement.

Routed tile (route-2)
---------------------

.. list-table:: Tile timing by stage (route-2)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - clock tree
     - -63.3 ps (place-G)
     - -7,622 ps
     - +10.0 ps
   * - global route, before repair
     - -469.9 ps
     - -11,713 ps
     - +2.9 ps
   * - global route, after repair
     - -153.2 ps
     - -7,338 ps
     - -62.4 ps

The detailed route was left running with 10 violations at its 14th
iteration when this record was written.

Two causes stand out in the reports of route-2:

* The SRAMs come off the clock net while the tree is built and go back
  on a leaf below the net they came off. In the tile all eight are on
  the ungated clock, and few registers near the columns are, so six of
  them landed on one leaf net (``clknet_leaf_99_clk``), up to 62 um away.
  That leaf reaches the SRAMs 415 ps after the root at the fast corner,
  against 148 ps at the registers, which gives the -62.4 ps of hold
  (``u_halo_above.u_macro/wd_in[15]``) and the worst setup path into
  ``u_plane1.u_macro/wd_in[58]``. The SRAMs need leaves of their own, for
  example one buffer each off the nearest ungated leaf.
* The worst path of the clock tree stage runs from ``tile_index[0]``,
  which the constraints time as a station input at 250 ps after the
  falling edge, into ``u_merge``. ``tile_index`` is a strap that the top
  ties, so it needs its own exception, or a register in the RTL.

What was not run
----------------

The tile's sign-off (``signoff run signoff/vue_tile.toml``), its final
GDS and views, and the ECO stage were not run. No sign-off figure exists
for the tile yet.
