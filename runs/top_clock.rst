Top level clock tree and first routing
======================================

This run built the top's clock from the placed top of the first top
placement, then routed it. The partitions are macros with views written
from their clock tree databases (5_clock), so partition latencies come
from those views, and slack rests on estimated wires until the top's
extraction runs. Every figure below comes from the top's clock stage log
(``5_clock.log``) or its routing logs of this run.

Structure
---------

The clock stage (``flow/vue_top/clock.tcl``, procedures in
``flow/vue_top/htree.tcl``) finds the clock port, the partitions' clock
pins, the four root gates (the cells that drive each tile's ``clk``) and
the registers behind their enables by query, and builds the tree in
place:

.. list-table::
   :header-rows: 1

   * - Segment
     - Cells
     - Length
   * - port to the first trunk buffer, over the hub on M7
     - port
     - 49 um
   * - trunk up the vertical arm to the centre node (180.36, 208.44)
     - 3 x ``BUFx16f``
     - 2 x 80 um
   * - tile branch along the horizontal arm, then a leg over the tile
     - root gate (``ICGx4``), 1 x ``BUFx12f``
     - 93 + 37 um
   * - hub branch back down the vertical arm, then over the hub
     - ungated ``BUFx8``, 1 x ``BUFx12f``
     - 157 + 49 um
   * - the top's own registers
     - ``BUFx12f`` root, 6 ``BUFx2`` pads, tree built on ``clk_top`` only
     -

The root gates were upsized from ``ICGx1`` to ``ICGx4`` and moved into the
centre square (rows restored there) with their enable registers beside
them. The trunk and branch nets carry a double width and spacing rule and
are held as ``dont_touch``. Clock wires are estimated with the M6 and M7
resistance, and the router keeps clock nets that reach no register to M6
and M7 (``set_routing_layers -clock``), so the trunk and the H are routed
by the global router, not as special wiring.

The hub's branch is 206 um against 130 um for a tile, because the tiles'
clock pins sit near the cross (31.4 um into the tile) and the hub's pin
is on its south edge. Instead of a detour, the stage tries five sizes for
the ungated buffer at the root of the hub branch and keeps the one whose
tap lands closest to the tiles' mean at both corners:

::

    flow: hub branch root BUFx4_ASAP7_75t_R, hub tap 23.1 ps from the tiles' mean
    flow: hub branch root BUFx6f_ASAP7_75t_R, hub tap 7.7 ps from the tiles' mean
    flow: hub branch root BUFx8_ASAP7_75t_R, hub tap 5.3 ps from the tiles' mean
    flow: hub branch root BUFx12f_ASAP7_75t_R, hub tap 25.2 ps from the tiles' mean

The top's registers are balanced to the hub's registers: the hub tap plus
the middle of the latency range in the hub's SS view, 493.0 ps. Pads go in
ahead of the top's root until one more would overshoot:

::

    flow: 6 pad buffers ahead of the top's tree, mean arrival 482.6 ps against 493.0 ps at SS

The top's eight synthesized clock gates first had their own nets given to
the tree builder, which hung their registers 150 ps behind the rest
(518.5 to 674.4 ps). Left to drive their eight to ten registers directly,
they came within the top's spread:

.. list-table:: The top's registers at SS
   :header-rows: 1

   * - Gated nets
     - Arrival (ps)
     - Spread (ps)
   * - built by the tree builder
     - 518.5 .. 674.4
     - 155.9
   * - driven by their gates directly (kept)
     - 478.7 .. 504.0
     - 25.3

Results
-------

Arrivals are without derate. Partition registers are the tap plus the
view's ``min_clock_tree_path`` and ``max_clock_tree_path`` at the tap's
slew, which include the views' 5% derate, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - tile taps (ps)
     - 264.0 .. 265.1
     - 138.1 .. 138.7
     -
   * - hub tap (ps)
     - 259.1
     - 139.6
     -
   * - spread of the five taps (ps)
     - 6.0
     - 1.5
     - 15
   * - the top's registers, mean (ps)
     - 484.2
     - 244.4
     -
   * - the top's own skew (ps)
     - 25.3
     - 28.2
     -
   * - root to the top's latest register (ps)
     - 504.0
     - 265.7
     - 595 (plan 500)
   * - root to a tile register, estimate (ps)
     - 532 .. 654
     - 287 .. 346
     - 595 (plan 500)
   * - root to a hub register, estimate (ps)
     - 460 .. 523
     - 250 .. 289
     - 595
   * - flat spread over all registers, estimate (ps)
     - about 195
     - about 108
     - 100

The taps meet their target with room. Root to flop and flat skew do not,
and the cause is inside the partitions: the tile's view gives 258 to
379 ps from its clock pin to its registers at SS and the hub's 188 to
251 ps, against 230 ps and an internal spread of 45 ps in both. With the
tiles at the hub's latency, the top would sit at about 520 ps root to
flop. The hub's port registers were measured in the hub's clock stage
database on their own: mean 234.2 ps and latest 239.5 ps from the hub's
pin at SS, so about 493 ps from the root, 9 ps after the top's mean. The
query that picked them also returned a few clock gates (earliest 198.3 ps),
so their spread inside 20 ps was not shown.

Timing after the clock stage, with derates, estimated wires:

::

    worst slack max -65.5
    worst slack min -11.2
    u_tile0/scan_en (vue_tile)            625.6  702.9  -77.2 (VIOLATED)
    u_hub/out_ready (vue_hub)             248.6  248.4   -0.2 (VIOLATED)

The setup misses are ``scan_en`` to the tiles. The layout constraints time
``scan_en`` at the functional period from the registers' mean arrival,
which now lies 484 ps after the edge, while sign-off holds it at 0 in the
functional mode and gives it 10 ns in shift. The hold miss is a port that
lies on the hub's pin.

Routing
-------

The top routes M2 to M7 in its own stage (``flow/vue_top/route.tcl``),
since the partitions' stage routes M2 to M5. Global routing left
overflow in the gcells at the south edge where the 522 ports sit on the
hub's pins and the clock and scan ports stand on M7 above it (199% of
capacity at 177.8, 0.0 um). After repair on the global routes, setup was
-111.9 ps (again ``scan_en``), TNS -486.0 ps and hold +10.0 ps.

The first detailed route stopped on 639 pins of the mirrored tiles that
had no access point. A tile's pins sit 12 nm into the 48 nm pitch of its
own M4 and M5 tracks, and mirrored they land 36 nm in, half a track off
the top's tracks. The route stage now adds a second set of tracks over
each mirrored copy, through its pins, after which the detailed route ran
to its end in 47 s with 7,106 violations left. Nearly all are at the
south edge (y under 1 um): end-of-line keep-outs, shorts and cut spacing
on M5 to M7 among the ``in_data`` ports, and 246 shapes outside the die.
Hold repair on the global routes had put buffers on port nets that were
meant to end on the hub's pins, and those buffers' wires crowd the edge.
Extraction in the finish stage refused the layout (633 faults), so there
is no extracted timing.

.. image:: vue_top_routed.png

What was not checked
--------------------

* The assembled GDS was not made: the tile had no final GDS yet, and the
  top's route is not clean.
* No sign-off check ran on the top, neither ``slack``, ``clocks`` nor
  ``electrical``.
* Flat skew and root to flop for partition registers are estimates from
  the views, not flat timing.
* The top's 5_clock views were written from the partitions of the first
  top placement, not from their routed databases.
* The tap figures above are estimates. Extracted after routing, the taps
  spread 31.4 ps at SS, with the hub's 15 ps after the latest tile's; the
  record Top level routing, section Clock after routing, gives the causes.
