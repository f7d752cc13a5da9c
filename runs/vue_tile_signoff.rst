vue_tile clock tree, routing and sign-off
========================================

The tile's clock tree now reaches its registers at about 212 ps at the
slow corner, and the SRAMs within about 16 ps of them. The tile routes and
its whole sign-off has run. This record covers the clock work, the
routing, the floorplan that parts the abutting SRAMs (route-14) and what
sign-off still finds. The earlier routability work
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

The halo channel's mouth stayed the tile's weak point. Every floorplan
change that we tried after this (see Detailed route) moved placement
enough that global route failed there again at 131% to 177%, until the
brick column's lower SRAM got a channel of its own (route-14, below).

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

We tried a gap of one or two M4 pitches between the two SRAMs three ways
(lower SRAMs 96 nm down, 48 nm down, upper SRAMs 48 nm up into the
margin), and a 24 nm clock pin on its own (route-6 to route-8). Each of
them moved placement, and global route failed at the halo channel every
time. The floorplan that finally leaves the gap is in the section SRAM
gap and a third pin channel. The ECO stage (``flow/vue_tile/eco.tcl``) therefore works on route-3's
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

SRAM gap and a third pin channel
--------------------------------

The routed tile of route-5 kept three M4 spacing markers where two SRAMs
of a column abut. Every gap tried so far failed global route at the halo
channel's mouth, so we first looked at why that mouth is so close to its
limit. The mouth is 12 um wide, and the four SRAMs on the halo channel
(``u_halo_above``, ``u_halo_below``, ``u_plane0``, ``u_plane1``) have 556
nets, all of which leave through it on M3 and M5 (M2 and M4 cannot cross
the SRAMs). The router's own count on a gap floorplan was::

   [WARNING GRT-1285] 698 nets must cross the edge of the area from (64.4, 62.1) to
     (77.5, 146.9) um, but at these settings the router counts 456 tracks across it

Route-5 passed at 129% in the same place, and a small move of the SRAMs
was enough to tip it over. We went at the causes one at a time, judged at global
route (route-9 to route-14, all on synth-5):

* The overflow in route-5 sat in the first 5 um under the mouth, where the
  SRAM nets meet cell pins and the router's reserve for them. The rows now
  go 6.48 um below each pin channel as well (``mouth_depth``).
* As a separate blockage this made things worse (route-9, 113 tracks
  across the mouth). The zero M3 and M5 adjustment that the route stage
  gives every blockage collapsed in the gcell row where two blockages met
  (2 tracks a gcell in place of about 20). With the mouth and the channel
  as one blockage the router counted 456 tracks again (route-10).
* Placement put about 40 logic cells and flip-flops into the clock pockets
  at the top of the channel, and their nets joined the SRAM nets at the
  mouth. The pockets are now blocked until the clock stage opens them for
  the SRAMs' clock buffers (``flow/vue_tile/clock.tcl``). With that the
  first global route closed at 131% (route-11), but the route after repair
  failed (GRT-0232), still with 693 nets on 456 tracks.
* So the nets had to be split. The lower SRAM of the brick column
  (``u_plane1``) now faces east (MY) into a third 12 um channel, and the
  last column's lower SRAM (``u_plane3``) stands east of it, under its
  upper SRAM's east half. The halo channel keeps three SRAMs' nets (417),
  the new one has 139. Global route then closed before and after repair
  (route-12), but setup missed by 292 ps: the pocket blockage stopped
  0.5 um short of the endcaps, and placement put the ring's address logic
  into those strips at the top of the channel, some 120 um from the ring
  SRAM whose address it drives. The blockage now ends within a site of the endcaps (route-13).
* Route-13, with one pitch (48 nm) between the SRAMs, routed and timed
  (+1.1 ps setup, +7.2 ps hold, extracted), but its detailed route left
  three M4 spacing markers between the two SRAMs' obstructions themselves,
  now 48 nm apart. Both SRAMs carry a full M4 obstruction, so the gap must
  be at least the 72 nm spacing as well: it is two pitches (96 nm) now.

.. list-table:: Halo channel mouth and results by run, global route
   :header-rows: 1

   * - Run
     - Floorplan
     - Global route
     - Setup / hold after repair
   * - route-5
     - SRAMs abut, no mouth clearing
     - 129% at (75.2, 60.4) um, passes
     - +3.0 / +10.1 ps
   * - route-9
     - 48 nm gap, mouth cleared as its own blockage
     - fails, 137%, 113 tracks for 698 nets
     -
   * - route-10
     - mouth and channel one blockage
     - fails, 136%, 456 tracks for 698 nets
     -
   * - route-11
     - pockets blocked through placement
     - 131% first, fails after repair (GRT-0232)
     -
   * - route-12
     - third channel for ``u_plane1``
     - 134% at (119.7, 61.6) um, passes
     - -292.1 / +10.0 ps
   * - route-13
     - pocket blockage to the endcaps
     - 125% at (123.1, 60.4) um, passes
     - -5.1 / +10.0 ps
   * - route-14
     - two pitches (96 nm) between the SRAMs
     - 129% at (120.8, 59.3) um, passes
     - -5.8 / +10.1 ps

The tightest area is now at the lower east corner of ``u_plane3``, whose
pins face the lanes, and no longer at the halo channel. Route-14 is the
floorplan of the tile (``flow/vue_tile/floorplan.tcl``). The SRAMs now
reach x = 122.7 um, which leaves the lanes about 50 um of the core's
width. The project's floorplan check (``make floorplan-check``) passes on
route-14 in full::

   PASS utilization.floorplan: 53.62% of a 24765.1 um2 core, target 54.0 +- 1.0
   PASS utilization.placed: 58.40% after scan and repair, ceiling 70%
   PASS macros.channels: widest empty channel 1.96 um, limit 12.0
   PASS scan.enable: scan_en reaches every SE

The scan enable item passes on this netlist, so its pending row is gone.

Route-14 at detailed route left only the clock pin's three markers, which
the ECO stage mends as before. The ECO also closes M5 over each upper
SRAM's ``rd_out[0]`` when an SRAM lies within 100 nm below that pin, which
now includes ``u_plane2`` over ``u_plane3``. After the ECO the router
reported one marker, at the clock pin, of the kind that route-5 also kept
and that the sign-off's routing check did not count::

   Violations left: 1 RightWayOnGridOnly on M5.
     1 at ( 86.82 31.14 ) - ( 86.84 31.62 ): more nets than tracks

.. list-table:: Tile by stage, route-5 against route-14
   :header-rows: 1

   * - Stage
     - route-5
     - route-14
   * - placement, setup WNS
     - -66.9 ps
     - -6.5 ps
   * - clock tree, setup / hold
     - +10.4 / +10.0 ps
     - -7.7 / +10.0 ps
   * - hold buffers, clock tree and global route
     - 783 + 754
     - 1,555 + 1,258
   * - global route before repair, setup
     - -27.6 ps
     - -435.8 ps
   * - global route after repair, setup / hold
     - +3.0 / +10.1 ps
     - -5.8 / +10.1 ps
   * - standard cells after repair
     - 7,753.5 um2
     - 7,761.8 um2
   * - markers after the ECO
     - 3 M4 spacing, 1 clock pin
     - 1 clock pin
   * - final, extracted, setup / hold
     - +6.6 / +8.5 ps
     - +5.0 / +8.8 ps

The setup miss before repair (-435.8 ps) is on placement that put long
wires around the new channel; repair closed it to -5.8 ps at global route
and the extracted final meets it with 5.0 ps. Route-14 needs about 80%
more hold buffers than route-5. We did not trace why; at about 0.08 um2
each they stay far under the 10% limit, but that share was not measured.

Sign-off
--------

The whole sign-off (``signoff run signoff/vue_tile.toml -j 4 --record``)
ran on route-14's final database, DEF and GDS, with the 53 spare feed
inputs listed under ``[[allow]]`` in ``signoff/vue_tile.toml``
(``feed_data[75]`` to ``feed_data[127]``: the link is 128 bits wide as
planned, and gradient and brick beats use bits 0 to 74, per the design
plan's tile port table). Structure passes with them::

   PASS  structure    7 of 7 items passed, 33 s
           note: unread inputs that are listed: 53

Routing finds no M4 marker at the SRAMs any more. It failed only on the
pending row that no longer had anything under it, which is now removed::

   FAIL  routing      6 of 7 items passed, 736 s
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row
           vue_tile:routing:rules/Metal_Spacing/M4: remove the row

Two new misses came with the new floorplan, both on input ports that
enable clock gates::

   FAIL  electrical   12 of 13 items passed, 588 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: feed_valid
   FAIL  slack        35 of 36 items passed, 589 s
           fail setup/func/SS: -0.008711 ns (at least 0), lkx_in_valid to clockgate$_1285/ENA;
           3 of 26340 endpoints miss, by 0.01804 ns in all

The sign-off launches an input at a register's clock latency (242 ps at
SS), while the clock gates that ``lkx_in_valid`` enables take the clock at
165 ps. The port path itself is 55 ps (a port buffer and one BUFx12f), so
the path loses 77 ps of the half period to the gates' earlier clock and
misses by 8.7 ps. The flow's own
extraction put the same path at +5.0 ps. ``feed_valid`` had its port buffer
after placement, and setup repair at the clock stage took it out on the
same kind of path. Both stand in ``signoff/pending`` with their figures. Hold passes, by
9.0 ps at FF in both modes, and setup in the shift mode.

The clock check finds one register clock pin over the slew limit::

   FAIL  clocks       8 of 10 items passed, 923 s
           fail slew/func/TT: 113.01 ps (at most 60), u_ring.half_data[61]$_DFFE_PP_/CLK;
           1 of 12066 pins over

Its leaf buffer (``clkbuf_leaf_5__13976_``, a BUFx12f with this one
register) was legalized into the clock pocket at the top of the third
channel, at (101.2, 102.3) um under ``u_plane2``, and the register sits
58 um away beyond that SRAM near the north edge. The pockets were opened
for the SRAMs' clock buffers only, but the tree's own buffers can land in
them too. This is pending as well.

Static IR drop misses its 1% bar by a hair, at the two SRAM clock buffers
in the pocket at the top of the ring channel::

   FAIL  ir           0 of 2 items passed, 1080 s
           fail drop/VDD: 1.031 % (at most 1), 7.22 mV at clock_sram_6 (19.656, 145.53)
           fail drop/VSS: 1.036 % (at most 1), 7.25 mV at clock_sram_7 (28.35, 145.26)

Route-5 passed with the same two buffers in the same pocket, now shared
with four repair cells. We did not trace what moved the drop over by
0.04%; it is pending with its figures.
No ECO for them was written yet: ``feed_valid`` needs its port buffer
back, and the ``lkx_in_valid`` gates about 10 ps more on their enables.

.. list-table:: Sign-off of the tile, before and after
   :header-rows: 1

   * - Check
     - route-5 (SRAMs abut)
     - route-14 (third channel, 96 nm gaps)
   * - structure
     - fail, 53 unread inputs
     - pass, 53 listed
   * - routing
     - fail, 3 M4 spacing markers
     - no marker (failed on the stale pending row, now removed)
   * - slack
     - pass, 36 of 36
     - fail, -8.7 ps setup at SS, 3 endpoints (pending)
   * - electrical
     - pass
     - fail, ``feed_valid`` without a port buffer (pending)
   * - clocks
     - pass
     - fail, one clock pin at 113 ps slew at TT (pending)
   * - ir
     - pass
     - fail, 1.031% VDD and 1.036% VSS against 1% (pending)
   * - placement, grid, size, design, lvs, crossings, equiv, parasitics, corners, coverage, power, exceptions, constrained, sdc, macros, bench, rtl, gatesim
     - pass
     - pass
   * - drc, mutants
     - not finished
     - pass (drc on 54 of 270 windows)

The run ended ``SIGNOFF FAIL vue_tile (not signed off): 22 passed;
failed: routing, ir, slack, clocks, electrical``. Routing failed only on
the stale pending row; electrical, slack, clocks and ir are the new misses
above, now pending. The three M4 markers and the
unread inputs, the two items that this work set out to clear, are gone.

What was not run
----------------

No ECO was tried for the four new misses, and no second whole
sign-off was run. Route-9 to route-13 stopped where the table above says,
and their DEF was not kept. The tile's views (``make views``) were not rebuilt from
route-14 here, and the top has not placed or timed them. The design
plan's table of SRAM columns still shows the brick column facing west
throughout; its lower SRAM now faces east into the third channel. The
hold buffers' share of the cell area was not measured for route-14. The
mirrored copies were not placed at the top with this outline, so the
track fix is checked here by arithmetic only.


ECO on route-14 and the signed-off tile (route-15)
--------------------------------------------------

The four misses were mended on route-14's routed database by the ECO
stage (``flow/vue_tile/eco.tcl``), with the floorplan, placement and tree
unchanged. Route-15 is route-14 with that ECO. The stage runs in this
order:

* The routed tile is extracted before any edit, and the constraints are
  read again on the extracted wires. Sign-off counts the port budgets from
  the registers' mean clock arrival; the flow had read the constraints
  before the wires, and its reference sat at 229.7 ps where sign-off's
  sat at 241 ps. That was the 13.7 ps between the flow's +5.0 ps and
  sign-off's -8.7 ps on ``lkx_in_valid``. Read again, the flow's own
  figure was -8.2 ps, the same path.
* Clock pins over 60 ps at the slow corner: one, ``u_ring.half_data[61]``
  at 110.8 ps (every other pin 56.6 ps or less). Its leaf buffer moves
  halfway from the buffer that drives it towards its register; it was
  legalized at (113.9, 123.4) um, 8 um east of that point, off the SRAM.
* Setup repair with the port buffers held (sizing, pin swaps, threshold
  swaps; 2,131 cells changed, 1,479 of them to another Vt, 10 buffers and
  2 hold buffers added), then the removal of a BUFx2 that stood alone
  between ``lkx_in_valid``'s buffer and ``clockgate$_1284`` (22.8 ps,
  with 520 ps of hold on that pin).
* A port buffer (BUFx4f, SLVT) on ``feed_valid`` ahead of its AND2 and
  ten clock gate enables.
* Each SRAM clock buffer moves to the nearest spot in its pocket's rows
  where a VDD strap, and the VSS strap 0.192 um beside it, crosses the
  buffer's middle; ``clock_sram_6`` and ``clock_sram_7`` share the strap
  at 23.992 um in two rows. The buffer stays firm while the cells in its
  way are legalized around it; every other cell is locked.
* The clock pin and the SRAM ``rd_out[0]`` pins as before, then the nets
  of every changed cell (5,937) are routed again. The router ended with
  one marker, the clock pin's, as before.
* Extracted again, with the constraints read again: every cell on a path
  under 10 ps, and the clock gate at its end, goes to its SLVT twin (8
  cells). The flow's own figures then were +11.5 ps setup and +8.9 ps
  hold.

The whole sign-off (``signoff run signoff/vue_tile.toml -j 4 --record``,
with the four pending rows taken out first) passed::

   PASS  slack        36 of 36 items passed, 453 s
   PASS  electrical   13 of 13 items passed, 451 s
   PASS  clocks       10 of 10 items passed, 1129 s
   PASS  ir           2 of 2 items passed, 1411 s
   PASS  drc          3 of 3 items passed, 1721 s
   PASS  mutants      2 of 2 items passed, 1822 s
   SIGNOFF PASS vue_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: The four misses, route-14 against route-15 (sign-off's figures)
   :header-rows: 1

   * - Item
     - route-14
     - route-15
   * - setup, func, SS
     - -8.7 ps, ``lkx_in_valid`` to ``clockgate$_1285/ENA``
     - +10.5 ps, ``lkx_in_valid`` to ``clockgate$_1283/ENA``
   * - hold, func, FF
     - +9.0 ps
     - +9.0 ps
   * - port buffers
     - ``feed_valid`` without one
     - every port has one
   * - clock slew at TT
     - 113.0 ps at ``u_ring.half_data[61]``
     - 52.7 ps at ``g_lane[0].u_lane.curv_line[3][11]``
   * - static drop VDD / VSS
     - 1.031% / 1.036% at the SRAM clock buffers
     - 0.356% / 0.353%
   * - power, TT, workload
     - 61.59 mW
     - 61.74 mW

The drop fell to a third, not just under the bar: the SRAM clock buffers
had drawn their current through up to 5 um of the 18 nm rails, and on the
strap they take it from the via stack beneath. Both misses on the port
paths came from the same cause, a clock gate clocked about 75 ps ahead of
the registers' mean arrival, and the repair now sees them as sign-off
does. The figures are in ``runs/signoff.csv`` (route-15, recorded by the
run), and ``runs/vue_tile_routed.png`` is route-15's final layout.

Not done here: the hold buffers' share and the SLVT share of route-15 are
the own checks' (``runs/own_checks.rst``); the floorplan check was not
run again, since the ECO moves no macro and changes no row.
