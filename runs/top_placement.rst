Top level floorplan and first placement
=======================================

This run built the top level's floorplan, power grid and placement with
the four tiles and the hub as macros, and decided where the hub links'
stations go. Every figure here rests on the partitions' abstracts from
their placed databases, with ideal clocks and estimated wires, so slack
is an estimate until the clock tree and routing exist.

Partitions and views
--------------------

Both partitions were run through the clock tree stage from the current
synthesized netlists (``LANES`` = 1), and their views were written from
``4_place`` by the abstract stage, one session for the LEF and one for
each of SS, TT and FF. The constraints already leave out the driving cell
when ``abstract_views`` is set. The FF view's clock-to-output of the
tile's ``dlt_valid`` is 55 ps against 102 ps at SS, so each view carries
its own corner.

.. list-table::
   :header-rows: 1

   * - Partition
     - Outline (um)
     - Placed WNS at SS (ps)
   * - ``vue_tile``
     - 174.528 x 146.880
     - -33.8
   * - ``vue_hub``
     - 167.184 x 47.520
     - +26.7

Outline
-------

The die is square. Across, two tiles and the vertical arm give
2 x 174.528 + 10 = 359.056 um at the narrowest arm, which rounds up to
the partitions' 2.160 um outline step as 360.720 um, so the vertical arm
is 11.664 um. Up, the horizontal arm is that width rounded down to the
same step, 10.800 um, and the hub, two tiles and the arm leave
360.720 - 47.520 - 2 x 146.880 - 10.800 = 8.640 um as a channel between
the hub and the lower tiles. The hub is centred on the south edge at
x = 96.768 um, and the south corners beside it are 96.8 x 56.2 um each.

.. list-table::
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
     - R180 (MX plus MY)
     - 186.192, 56.160
   * - ``u_tile3``
     - MX
     - 0.000, 56.160
   * - ``u_hub``
     - R0
     - 96.768, 0.000

The 522 ports that feed the hub sit on M5 exactly on the hub's pins at
the die edge. The clock and the 28 scan ports of the tiles and of the
top's own chains sit on M7 above the hub, from x = 178.6 to 182.2 um, with
``clk`` at 180.368 um. The rows where the arms cross (11.664 x 10.800 um)
are removed and blocked, so the root gates and the first tree buffers
find that square empty. Taps were met in every row piece (none added by
the repair, no row piece left without one).

Power grid
----------

The top's rows carry M1/M2 rails and M5 straps at 5.376 um. An M8/M9
mesh of 1.6 um straps at a 10.8 um pitch covers the whole die, and via
stacks from M8 down to M5 join it to every partition's M5 straps (2,051
stacks on ``VDD`` and 2,181 on ``VSS``). The V5 to V7 cuts are at a
0.078 um pitch and the M8/M9 cuts at 0.114 um. The grid check found every shape of ``VDD`` and
``VSS`` connected. The drop analysis was not run.

The bumps are on M9 at a 40 um pitch, at x and y = 20, 60 .. 340 um, with
``VDD`` where the two indices have an even sum and ``VSS`` elsewhere. Each
feeds the nearest M9 strap of its net at the bump's height, which gives
41 ``VDD`` and 40 ``VSS`` feed points for the sign-off drop check:

.. list-table::
   :header-rows: 1

   * - Net
     - Strap x (um)
     - Heights (um)
   * - ``VDD``
     - 18.2, 61.4, 104.6, 137.0, 180.2, 223.4, 255.8, 299.0, 342.2
     - 20, 100, 180, 260, 340 on the first, third, fifth, seventh and
       ninth strap, and 60, 140, 220, 300 on the others
   * - ``VSS``
     - 23.6, 56.0, 99.2, 142.4, 174.8, 218.0, 261.2, 304.4, 336.8
     - 60, 140, 220, 300 on the first, third, fifth, seventh and ninth
       strap, and 20, 100, 180, 260, 340 on the others

The report stage writes the same points to ``feed_points.txt`` in the
top's results folder.

Placement and the hub link stations
-----------------------------------

With the crossing merely under a soft blockage, placement met timing at
SS (+1.7 ps) but put 63 cells there, 20 of them station flops. Once that
square was cleared, the hub links' stations drifted to either end of the
lower arm, and the worst hop became a station's x1 flop driving about
150 um of wire to a tile:

::

    g_link[2].u_st_feed.q[55]$_DFF_N_/QN  194.6  666.1 (slew 260.7, 21.6 fF)
    u_tile2/feed_data[55]                         937.5
    slack (VIOLATED)                              -96.6

We fenced the 744 flops of the four hub links, with the inverters on
their outputs, into one span of the lower arm, so that each hop covers
about half the way. The first fence lost its flops at the scan swap,
which recreates every flop, so the swap now keeps a flop's group. The
partition outputs drive long wires better than a station's flop does,
so the span that balanced the two hops lies nearer the tiles than the
arm's midpoint.

.. list-table:: Placed setup at SS
   :header-rows: 1

   * - Hub link stations
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - free, crossing under a soft blockage
     - +1.7
     - 0
     - ``u_tile1/dlt_data[14]`` to its station, 169 um
   * - free, crossing cleared
     - -96.6
     - -148.5
     - station to ``u_tile2/feed_data[55]``, 153 um
   * - fenced at y = 85 .. 145 um, flops lost at the scan swap
     - -95.8
     - -258.2
     - station to ``u_tile1/feed_data[15]``, 270 um
   * - fenced at y = 85 .. 145 um
     - -49.1
     - -146.6
     - station to ``u_tile2/feed_data[7]``, 152 um
   * - fenced at y = 100 .. 160 um (kept)
     - +50.3
     - 0
     - ``u_st_cfgw`` to the barrier, 97 um
   * - fenced at y = 110 .. 170 um
     - -43.7
     - -43.7
     - ``u_tile0/scan_out[2]`` to its port

The kept placement has 5,064 cells besides 4,008 taps and end caps, with
760.5 um2 of cells and 877.4 um2 with the taps in the 19,635.6 um2 that
the partitions leave to the top (4.5%). 470 cells (9.3%) are SLVT, all
added by repair. The worst paths at SS are now inside the top and on the
outer feeds:

::

    path     50.3 ps  u_st_cfgw.q[37]$_DFF_N_/QN -> u_barrier.queue_count[0]$_DFF_P_/D  97.0 um
    path     56.8 ps  g_link[3].u_st_feed.q[69]$_DFF_N_/QN -> u_tile3/feed_data[69]  121.9 um
    path     68.3 ps  scan_in[6] -> u_tile2/scan_in[0]
    path     70.0 ps  g_link[0].u_st_ctl.q[1]$_DFF_N_/QN -> u_tile0/ctl_start  100.2 um
    path     80.1 ps  u_tile0/scan_out[2] -> scan_out[2]

What was not checked
--------------------

* Clocks are ideal on both sides. The views come from placed partitions
  without their tree latency, and the top has no tree yet.
* Hold was not looked at, and neither were routing, congestion or DRC.
* The router has not yet joined a port to the hub pin that it lies on.
  The hub's abstract closes M1 to M5 over its whole area, pins included,
  so whether the router accepts that joint is still open.
* The scan outputs of the far tiles reach the south edge through about
  360 um of wire. At SS ``u_tile0/scan_out[2]`` had +80 ps in this
  placement and -43.7 ps in the one beside it.
* The early sign-off check and the drop analysis were not run on the top.
