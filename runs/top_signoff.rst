Top level sign-off
==================

The first whole run of ``signoff run signoff/vue_top.toml -j 4 --out
build/signoff/vue_top --record`` ran on route-4 of the top (record Top
level routing, section Route on the partitions' final views). It failed
ir, clocks, structure and lvs. Route-5 below answers the drop and the TT
clock slew. Between layouts we ran only ``--only
ir,power,grid,clocks,slack`` (and routing once), with its own out folder
(``build/signoff/vue_top.ir``). The second whole run, on route-5, started
once the tile's whole run had ended; see Whole run on route-5.

Supply of the port strip
------------------------

The drop map of the first run (``ir/VDD.voltage.csv``) put every bad
node in the 4.32 um strip under the hub. Along the strip the VDD rails
sagged evenly from 16 mV at the corners' edges to 89 mV in the middle
(x = 188 um). The strip's rows had no M5 straps, so their current ran up
to 85 um along the 18 nm M1 and M2 rails, several kilohms end to end.
The strip's cells draw about 0.2 mW, mostly the 521 port buffers and the
ingress hold buffers.

The clock stage now feeds the strip before anything is routed:

* M4 straps, 0.312 um wide, over the VDD rails at 0.27, 0.81 and 2.97 um
  and the VSS rails at 1.62 and 2.16 um, and a VSS strap at 3.78 um in the
  hub's halo, where the rows stop. VDD and VSS straps lie 0.81 um apart
  or more, so every row keeps one bare rail that the router can cross
  on M3. The straps run 21.6 um into each corner and meet four M5
  straps of their net there.
* M3 ties every 2.16 um along the strip, VDD and VSS two tracks apart,
  with a V2 cut on every rail of the net and a V3 cut on every strap.

M5 stays free for the ports' wires. The router closed with no violations
and sign-off's routing check passed on the new straps.

With the strip fixed, the next-worst nodes were 1.70% VDD at the trunk's
last buffer in the centre square and 2.02% VSS at the hub. They had two
causes:

* The grid is built while the centre square has no rows, so every rail
  stopped at the square's edges and the clock cells in it (root gates,
  trunk, hub and top roots) drew current only through their own M1. The
  clock stage now joins each rail across the square on M1 and M2, with V1
  cuts at the grid's 36 nm pitch.
* The drop analysis puts the hub's whole 15.9 mW in at one node in the
  hub's centre, so the mesh above it carries 23 mA into one point. M9 is
  now 4.0 um wide instead of 1.6, centred where it was, so the bumps still
  land on it. M8 could not widen: at 2.0 um the grid's short M8 pieces in
  the channel above the hub broke the wide-wire spacing.

Clock slew at TT
----------------

The three clock gates of ``u_config`` stood about 70 um below most of their
registers, so each of those registers hung at the end of a long gated wire.
The clock stage now looks for top-level clock gates whose registers lie
more than 25 um away and gives those registers a ``BUFx6f`` at their
centre. It found ``clockgate$_5``, ``$_6`` and ``$_7`` (7, 6 and 7 of 8
registers).

The top's stages now load the typical corner too, and the clock stage
and the taps report print the worst register clock slew per corner. The
flow's own target is 45 ps, because sign-off strips the ``when``
conditions from the clock gates' arcs. On the old layout that made its TT
slew 63.8 ps, where the flow's own libraries gave 50.1 ps.

::

    clock: slow register clock slew at most 45.7 ps (g_link[2].u_st_feed.q[45]$_DFF_N_/CLK), 15 of 1319 pins over 45 (limit 60)
    clock: typical register clock slew at most 32.3 ps (g_link[2].u_st_feed.q[45]$_DFF_N_/CLK), 0 of 1319 pins over 45 (limit 60)
    clock: fast register clock slew at most 27.9 ps (g_link[0].u_st_dlt.q[8]$_DFF_N_/CLK), 0 of 1319 pins over 45 (limit 60)

Hold at the hub's ingress
-------------------------

The first layout with the strip's feed missed hold at FF by 2.5 ps on 101
ports into the hub (``in_data[101]`` to ``u_hub/in_data[101]``, through
its port buffer alone). The ports' budgets count from a reference
register near the mean clock arrival. Sign-off picks that register for
each corner alone, and the flow picks one for all its corners, so the
flow saw these paths about 12 ps better than sign-off did. Before hold
repair, the clock and route stages now set the hub's 523 input ports
15 ps earlier than the constraints do. Sign-off then gave +8.4 ps.

A trial with twice as many M8 straps brought VSS down to 1.22%. On that
layout, though, scan_en missed shift hold by 19 ps at six ``u_config``
registers behind ``clockgate$_4``. The layout constraints leave that path
to sign-off, so the flow does not repair it. We went back to the grid
above.

Figures
-------

.. list-table:: Before and after (sign-off, extracted)
   :header-rows: 1

   * - Figure
     - route-4, first whole run
     - route-5, partial run
   * - drop VDD (%)
     - 12.74 (89.2 mV, ``port_buffer337``, strip)
     - 1.15 (8.0 mV, ``port_buffer304``, strip)
   * - drop VSS (%)
     - 10.40 (72.8 mV, ``port_buffer345``, strip)
     - 1.48 (10.3 mV, ``u_hub`` centre)
   * - clock slew at TT (ps)
     - 63.8, 6 of 1319 pins over 60
     - 31.3
   * - setup func SS (ps)
     - +35.3
     - +38.4
   * - hold func FF (ps)
     - +0.2
     - +8.4
   * - power (mW)
     - 20.3
     - 20.4

The drop is static, with each bump an ideal source. The tile's own run had
written no report, so sign-off counted no power for the four tiles
(``the power of vue_tile is only what Liberty and power.macro_mw state``).
The hub's 15.9 mW comes from its own run. Once the tiles' power counts,
each tile's current will go in at its centre as the hub's does, and VSS
has only 0.02% to spare at the hub.

Taps, extracted, without derate (taps stage): 269.1 to 277.7 ps at SS
(spread 8.7 ps) and 134.3 to 143.5 ps at FF (spread 9.2 ps).

Partial run on route-5
----------------------

::

   PASS  power        3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  grid         7 of 7 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PARTIAL vue_top (not signed off): 5 passed

An earlier partial run on the same scripts passed routing as well (6 of
6). The rows for the drop and the TT clock slew are off the pending list.

Whole run on route-5
--------------------

The tile's whole run had now written its report (FAIL, 61.6 mW), so this
run counts each tile with 61.6 mW, put in at its centre like the hub's.
That moved the worst drop from the strip to the tiles.

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.335 % (at most 1.5), 37.3 mV at u_tile2 (274.208, 129.624)
           fail drop/VSS: 5.6019 % (at most 1.5), 39.2 mV at u_tile1 (274.4, 287.227)
   FAIL  structure    7 of 8 items passed
           fail pending/latch: nothing fails under the pending row vue_top:structure:latch: remove the row
   FAIL  lvs          7 of 8 items passed
           fail pending/gds/cells: nothing fails under the pending row vue_top:lvs:gds/cells: remove the row

structure and lvs now pass, and their pending rows are gone. Every other
check that reported before the run was stopped passed: lock,
placement, size, design, equiv, parasitics, electrical, slack (36 of 36),
corners, grid, rtl, crossings, routing, power, clocks (10 of 10),
exceptions, constrained, sdc, coverage, macros, bench and gatesim.

In the same drop map, the strip reads 9.1 mV VDD (1.30%) and 10.0 mV VSS
(1.42%), and the hub's centre reads 11.6 mV VSS (1.65%). The tiles' drop
is the same effect as the hub's, four times over: 88 mA of each tile go
in at one node under a mesh of 1.6 um M8 and 4.0 um M9 at a 10.8 um
pitch, with bumps at 40 um. A trial with twice as many M8 straps (see
Hold at the hub's ingress) took the hub's node from 10.3 to under 8.5 mV
without the tiles. That, M8 vias onto every tile strap, and shift-hold
repair for scan_en in the flow are the next things to try. The drop is a
new pending row.

.. list-table:: Drop and clock slew, whole runs
   :header-rows: 1

   * - Figure
     - route-4, first whole run
     - route-5, second whole run
   * - drop VDD (%)
     - 12.74 (strip), tiles not counted
     - 5.34 (``u_tile2``), tiles at 61.6 mW each
   * - drop VSS (%)
     - 10.40 (strip), tiles not counted
     - 5.60 (``u_tile1``), tiles at 61.6 mW each
   * - clock slew at TT (ps)
     - 63.8
     - pass (10 of 10 clock items)

What was not checked
--------------------

* The run was stopped while drc was still working through its windows,
  so drc, mutants, levels, goals and the record step never reported, and
  runs/signoff.csv holds no row from it. The next whole run must judge
  drc on the new GDS.
* levels stays open: the tile's whole run on its final GDS says FAIL.
* The finish stage now also loads the typical corner, but it reads
  extracted parasitics for SS and FF only. Its ``worst slack min``
  (-2.9 ps) is the typical scene without wires, not a real miss.

Whole run on route-6, on the signed-off tile
--------------------------------------------

Route-6 is the top rebuilt on the views of the tile's route-15 (its
signed-off layout) and the hub's unchanged layout, with two changes of
its own (``flow/vue_top/pdn.tcl``, ``constraints/vue_top.layout.sdc``):

* M8 at a pitch of 6.568 um, 1/24 of the distance between the two rows of
  tiles, with a VSS and a VDD strap 0.5 um either side of each tile's
  middle row. The drop analysis puts a tile's whole current in at that
  row of its 32 M5 pin straps a net, and at a 10.8 um pitch the current
  ran up to 2.9 um along the 0.12 um M5 (about 21 of the 37 mV) before it
  met a via stack.
* scan_en is launched at the registers' mean arrival for hold, as in the
  shift mode, in place of a false hold path, so that hold repair covers
  the registers clocked late. The shift mode's hold now passes at
  +10.0 ps at FF.

The whole run (``signoff run signoff/vue_top.toml -j 4 --record``, about
41 minutes) ended::

   PASS  slack        36 of 36 items passed, 210 s
   PASS  clocks       10 of 10 items passed, 251 s
   PASS  routing      6 of 6 items passed, 280 s
   PASS  mutants      2 of 2 items passed, 2227 s
   FAIL  drc          3 of 5 items passed, 2452 s
           fail rule/M6.W.2: 1497 of 'Max. vertical width of M6 : 640nm' at (178.60, 137.48) ...
           fail rule/V7.M7.EN.1: 260 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (178.60, 117.00) ...
   FAIL  levels       1 of 2 items passed, 0 s
           fail vue_hub: no run of its own has judged this GDS
   SIGNOFF FAIL vue_top (not signed off): 26 passed; failed: drc, levels; open: ir

.. list-table:: Top, whole runs
   :header-rows: 1

   * - Figure
     - route-5 (stopped in drc)
     - route-6
   * - setup func SS / hold func FF
     - +38.4 / +8.4 ps
     - +16.4 / +10.0 ps
   * - hold shift FF
     - not judged
     - +10.0 ps
   * - clock slew at TT
     - pass
     - 29.8 ps
   * - drop VDD / VSS
     - 5.34 / 5.60%
     - 2.74 / 2.87% (open)
   * - drc
     - not finished
     - 1,757 markers of two rules
   * - mutants
     - not finished
     - 90% of all, 80% of control
   * - power (tiles and hub by their own runs)
     - not recorded (the run was stopped)
     - 251.2 mW

Levels: the tile passed (route-15's own run judged this GDS). The hub's
GDS had been written again when the views were rebuilt; the layout is
the same (the DEF matches the one the hub's run judged, byte for byte),
but the GDS writer stamps the time into the library and every cell, so
the hash differs and no run of the hub had judged it. The hub's whole run
was run again on that GDS after this run (run record of the hub's
sign-off). A rebuild from a clean checkout therefore needs the
partitions' own runs again before the top's levels check can pass.

drc: both rules are new to this sign-off's deck against the run on
route-4, whose drc passed on the same kind of stacks. M6.W.2 bounds M6,
a horizontal layer, to 0.64 um across its direction, and every M5-to-M8
stack lands on M6 and M7 over the whole 1.6 um height of the M8 strap
(1.536 um). A trial with eight rows of cuts a stack (``add_pdn_connect
-max_rows 8``, 0.60 um) kept every landing under the bound, but the
router then left one M6 rectangle marker on the clock port's route at
(180.45, 0.16) um, and drc was not run on it; the trial was not kept.
Its cost to the drop is also unmeasured (20 cuts a stack become 8). The
V7 enclosure markers sit at stacks beside the clock trunk in the central
cross and over the hub; their cause was not traced. Both are pending.

The drop: with the tiles counted at 61.7 mW from their own run, the
worst node is still each tile's middle row. In the drop map about 7 mV
of the 20.1 mV at ``u_tile2`` (VSS) lies on the 0.8 um of tile M5 between
the middle row and the first via row of the M8 strap, and the rest in the
stacks and the M8/M9 mesh to the bumps. A partial run with each bump
drawn as a 16 um pad over its strap (four points along it, in place of
one) read 2.41% and 2.53%: the bumps' own spreading is not the main part.
No layout reaching 1.5% was found; the row stays pending with the new
figures.

The figures of this run are in ``runs/signoff.csv`` (written by the
run), and ``runs/vue_top_routed.png`` is route-6's layout.

