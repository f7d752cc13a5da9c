vue_tile clock tree, routing and sign-off
========================================

The tile's clock tree now reaches its registers at about 212 ps at the
slow corner, and the SRAMs within about 16 ps of them. The tile routes and
its whole sign-off has run. This record covers the clock work, the
routing and what sign-off still finds. The earlier routability work
(route-1, route-2) is summarized at the end.

Clock tree
----------

Route-2 built the tree of RVT buffers, took the SRAMs' clock pins off the
net while the tree was built and put each back on the leaf net of the
nearest register. We measured that flow again on the current netlist
(run clock-3, old scripts on the current placement), from the tile's
``clk`` pin, without derates (``flow/common/clock_insertion.tcl``, one
corner a session):

.. list-table:: Clock insertion from the tile's clk pin, ps (min / mean / max)
   :header-rows: 1

   * - Run, stage
     - Registers, SS
     - SRAMs, SS
     - Registers, FF
     - SRAMs, FF
   * - clock-3 (RVT tree, SRAMs on register leaves)
     - 288.7 / 304.8 / 423.1
     - 336.9 / 485.7 / 626.5
     - 158.7 / 167.1 / 207.9
     - 182.4 / 278.3 / 393.7
   * - route-3, clock tree
     - 198.5 / 211.9 / 246.5
     - 181.1 / 196.2 / 208.8
     - 126.3 / 134.5 / 166.0
     - 128.1 / 140.1 / 152.7
   * - route-3, final, extracted
     - 188.7 / 202.5 / 223.9
     - 160.4 / 176.3 / 190.3
     - 119.8 / 127.7 / 149.5
     - 113.9 / 123.2 / 129.3

Three things changed.

* The tree is built of SLVT buffers (BUFx4 to BUFx12f) with a skew limit
  of 45 ps, which the builder keeps (CTS-0911: "no tree with skew on
  purpose kept to its limit of 45 ps"). On the same placement the
  builder's own figure was 346 to 376 ps in RVT, 255 to 281 ps in LVT and
  208 to 232 ps in SLVT. The tree adds about 200 SLVT cells, and the tile
  stays at about 10% SLVT.
* Each SRAM gets a BUFx12f of its own at its clock pin
  (``buffer_macro_clocks``). It is fed from the net above the nearest
  leaf buffer, and moved one level up the tree at a time while the SRAM is
  still more than 10 ps later than the registers' mean
  (``balance_macro_clocks``). The SRAMs at the top of the columns needed
  three or four levels, since their buffers drive the wire up the channel.
* The pin channels lost their rows (below), except eight rows under each
  SRAM's top where its clock buffer sits. With the buffer outside the
  channel, 85 um of clock wire ran up the crowded channel, and global
  route put one SRAM 657 ps after the clock edge at FF.

On the routed and extracted tile (final) the registers lie within 35.3 ps
at SS and 29.7 ps at FF, against the plan's 45 ps, and their mean arrival
is 202.5 ps against the plan's 230 ps. The SRAMs arrive 26 ps before the
registers' mean at SS, which favours hold into them. At the clock stage,
on placement estimates, the spread was still 48 ps.

Larger clock gates did not help
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We tried fewer, larger gates first: synthesis with gates of 16 to 64 bits
(synth-4) gave 198 gates in place of 1,492, for the same 12,066 registers.
But the registers of one enable group lie spread over the whole tile (the
median group of 62 registers spans a half perimeter of 160 um), so the
builder put a tree behind every gate:

.. list-table:: Clock gates against the tree, SLVT tree, clock stage
   :header-rows: 1

   * - Netlist
     - Gates
     - Clock buffers
     - Clock wire
     - Registers, SS (min / mean / max)
   * - synth-4, gates of 16 to 64 bits
     - 198
     - 1,607
     - 100,280 um
     - 208.4 / 222.7 / 268.4
   * - synth-5, gates of 8 bits
     - 1,492
     - 222
     - 35,725 um
     - 199.8 / 211.3 / 245.7

Letting the builder copy gates (``-clone_clock_gates``) took synth-4 to 579
gates and still 1,306 buffers. Synthesis therefore keeps its gates of 8
bits, each placed beside its registers, and the depth came out of the
buffers' Vt instead. Synth-5 is that netlist with the ``tile_index``
register at the input.

Pin channels
------------

The first global route with the new tree did not finish (2,418 tracks over
at its last round, GRT-0116), where route-2 had. The router's own count
told why::

   [WARNING GRT-1285] 627 nets must cross the edge of the area from (64.4, 62.1) to
     (77.5, 146.9) um, but at these settings the router counts 465 tracks across it

The four SRAMs on the halo channel have 473 nets that leave it, and the
soft blockages had let legalizing put about 220 repair, hold and clock
cells into the channel, whose nets crossed its mouth as well. The
channels now have no rows (hard blockage), and the router may use all of
M3 and M5 over them, since no cell pin lies there. Global route then
closed on real tracks::

   [INFO GRT-9010] 2057 gcell edges exceed the adjusted capacity by 4729 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (75.2, 60.4) (77.5, 62.7) um: 129% of what detailed routing can fill

The halo channel's mouth stays the tile's weak point. Every floorplan
change that we tried after this (see Detailed route) moved placement
enough that global route failed there again at 131% to 177%.

Routed tile (route-3)
---------------------

.. list-table:: Tile timing by stage, route-3
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold buffers
   * - placement
     - -66.9 ps
     - -1,342 ps
     -
     -
   * - clock tree
     - +10.4 ps
     - 0
     - +10.0 ps
     - 783
   * - global route, before repair
     - -27.6 ps
     - -99.5 ps
     - -2.2 ps
     -
   * - global route, after repair
     - +3.0 ps
     - 0
     - +10.1 ps
     - 754 more
   * - final, extracted
     - +6.6 ps
     - 0
     - +8.5 ps
     -

Route-2 had -153.2 ps of setup and -62.4 ps of hold after global route,
and 4,825 hold buffers at its clock stage alone.

Detailed route
~~~~~~~~~~~~~~

The detailed route left 8 violations after 7 rounds. Three were the
tile's clock pin, drawn 48 nm wide on M5, whose width table allows 24 nm
or 120 nm. Five lay where two SRAMs of a column abut: the upper SRAM's
``rd_out[0]`` pin is 48 nm above its lower edge, and the lower SRAM's M4
obstruction needs 72 nm. In the R0 column the router reached that pin from
M5 and shorted to the SRAM's supply, which stops extraction (RCX-0577).

A gap of one or two M4 pitches between the two SRAMs fixes the spacing.
We tried it three ways (lower SRAMs 96 nm down, 48 nm down, upper SRAMs
48 nm up into the margin), and a 24 nm clock pin on its own. Each of them
moved placement, and global route failed at the halo channel every time.
The ECO stage (``flow/vue_tile/eco.tcl``) therefore works on route-3's
routed tile: it redraws the clock pin 24 nm wide, closes M5 over the three
``rd_out[0]`` pins so that they are entered from the channel, and routes
those nets again.

After the ECO the router reported 4 violations left, the spacing at the
abutments, and the tile extracted. The final stage (fill, database, DEF,
netlist, extracted timing at both corners) gave::

   flow: final timing, extracted
   worst slack max 6.6
   worst slack min 8.5
   tns max 0.0

The tile has 1,536 hold buffers, 119.4 um2 or 1.5% of its 7,753.5 um2 of
standard cells (taps included, fill not), against the limit of 10%.

Mirrored copies on track
------------------------

The M4 and M5 tracks lie 12 nm into their 48 nm pitch. With an outline of
whole pitches, a mirrored copy puts every pin 24 nm off the top's tracks,
which is what the top's router found (639 pins without access). The tile
outline is now half a pitch over the snapped size in both directions
(173.688 x 146.904 um), so its tracks lie 12 nm from both edges and mirror
onto themselves. Every pin of an R0, MY, MX or R180 copy then lands on a
track, provided the top puts each copy's lower left corner on its own
48 nm track grid. The top's floorplan does not do that yet: it puts tile 1
flush with the die's east edge on the 0.432 um grid, and must leave the
24 nm over.

Sign-off
--------

The whole sign-off (``signoff run signoff/vue_tile.toml``) ran on
route-5's final database, DEF and GDS. Timing passes in both modes at the
slow and fast corners on its own extraction (slack, 36 of 36 items), and
so do clocks, electrical, power, IR drop, equivalence, LVS, crossings,
placement, grid, macros, the bench, coverage and the RTL checks.

One check fails on the design rather than the layout::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 53 unread inputs not listed under [[allow]] what = "unread_input":
           feed_data[100], feed_data[101], feed_data[102], feed_data[103], feed_data[104] and 48 more

Those 53 feed bits are not read by the tile's RTL. Either the RTL reads
them or the configuration lists them with a reason; the layout cannot
change it. It stands in signoff/pending.

The routing check finds the three abutment markers that the router left,
and no short::

   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt: _12131_ and
           inst:u_plane1.u_macro at 77.340 103.800 um, _12259_ and inst:u_plane3.u_macro
           at 112.720 103.800 um, _12643_ and inst:u_halo_below.u_macro at 65.362 103.800 um

They stand in signoff/pending until a floorplan with the one-pitch gap
routes. The drc and mutants checks had not finished when this record was
written.

.. list-table:: Sign-off of the routed tile (route-5)
   :header-rows: 1

   * - Check
     - Result
   * - slack, clocks, electrical, corners, sdc, constrained, exceptions
     - pass
   * - placement, grid, macros, size, parasitics, power, ir
     - pass
   * - design, bench, coverage, rtl, equiv, lvs, crossings
     - pass
   * - structure
     - fail, 53 unread inputs (pending)
   * - routing
     - fail, 3 M4 spacing markers (pending)
   * - drc, mutants
     - not finished at the time of writing

What was not run
----------------

The runs route-6 to route-8 (the SRAM gaps above) stopped at global
route, and their figures were not recorded beyond the router's tightest
area (131% to 177%). The mirrored copies were not placed at the top with
this outline, so the track fix is checked here by arithmetic only. The
top's flat timing with these views and the tile's views themselves
(``make views``) were not run.
