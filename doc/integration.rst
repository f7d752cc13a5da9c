Pronghorn-VUE integration notes
===============================

The engine is a square hard block of 360.72 x 360.72 um, placed eight
times on the chip. Inside it, four update tiles (``vue_tile``, instances
``u_tile0`` to ``u_tile3``) and the stream hub (``vue_hub``, ``u_hub``) are
hardened partitions, and the top level (``vue_top``) places them and adds
the link stations, the group barrier, the configuration block and the root
clock gates. Chip integration sees only the engine's views. These notes
give what the chip must provide at the engine's edge, then the budgets
that join the two levels inside it, and the check that the partitions'
views agree with the layout.

These notes describe interface revision B (interface specification,
revision B), the engine of release 1.3, which integration takes: release
1.2's engine with the changed-voxel counts in the status beat, made as an
ECO of the hub (section Revision B below). Revision A, release 1.2's
engine, stays buildable. ``make handoff`` builds revision B's views into
``build/revb/handoff`` and release 1.2's into ``build/handoff``; each has a
generated README that lists every file and names its revision.
Integration can take revision B or the dual-lane grade (section Dual-lane
grade), whose views ``make handoff`` also builds into ``build/dual/handoff``.

Each figure below names the run it comes from. Unless a figure says
otherwise, the runs are those of release 1.2 (commit ``486cb23``, run
record Release 1.2), every level of which is signed off, and release 1.3
(commit ``bbb9cf3``, run record Release 1.3) repeated them; where revision
B differs, the section Revision B gives release 1.3's figures; the insertion delays come from the first supply-row build
(final DEFs with sha256 beginning ``6e4a88d4`` for the top, ``eab1fe95``
for the tile and ``2f89d8cd`` for the hub), whose partitions' clock trees
equal the release's.

Engine
------

Outline and pins
~~~~~~~~~~~~~~~~

Every signal pin lies on the south edge, in a band of about 77 um around
the clock pin, because the hub behind that edge registers every engine
port. Pins of ports that feed the hub sit on M5 straight below the hub's
own pins. The clock and the scan ports of the tiles and the top are on M7.
Coordinates are pin centres from the engine's west edge.

.. list-table:: Engine pins, south edge, west to east
   :header-rows: 1

   * - Pins
     - Layer
     - x (um)
     - Notes
   * - ``in_data[255:0]``, then ``in_ready``, ``in_valid``
     - M5
     - 142.572 to 167.244
     - ingress, a pin every 0.096 um in the order of the hub's pins
   * - ``scan_out`` 8, 6, 4, 2, 15, 11, 0, then ``scan_in`` 8, 6, 4, 2, 15
     - M7
     - 176.784 to 179.600
     - 0.256 um apart
   * - ``rst_n``
     - M5
     - 179.724
     -
   * - ``scan_in[11]``, ``scan_in[12]``, ``scan_in[13]``, ``scan_in[0]``
     - M7, M5, M5, M7
     - 179.856 to 180.112
     - 12 and 13 are the hub's chains
   * - ``clk``
     - M7
     - 180.368
     - 0.160 um wide
   * - ``scan_in[10]``, ``scan_out[12]``, ``scan_en``, ``scan_in[14]``, ``scan_out[13]``
     - M7, M5, M5, M7, M5
     - 180.624 to 180.972
     -
   * - ``scan_in`` 1, 3, 5, 7, 9, then ``scan_out`` 10, 14, 1, 3, 5, 7, 9
     - M7
     - 181.136 to 183.952
     - 0.256 um apart
   * - ``out_data[255:0]``, with ``out_ready`` and ``out_valid`` among them
     - M5
     - 181.068 to 218.124
     - egress, with ``out_ready`` at 193.356 and ``out_valid`` at 193.452

The M5 pins are 24 nm wide and 84 nm deep, the M7 pins 32 nm by 256 nm.
The engine's LEF (``vue_top.lef``) is the reference for exact shapes.

Supply
~~~~~~

The engine's supply pins are its M9 and M8 straps, which cover the whole
outline. The M9 straps run north to south, 4.0 um wide, ``VDD`` and
``VSS`` alternating at a 10.8 um pitch a net (33 ``VDD``, 34 ``VSS``).
The M8 straps run east to west, 1.6 um wide, at 6.568 um a net (55 each),
on the supply rows described under Partitions. The grid writes only stubs
at the die edge as M8 pins, so the hand-off LEF is written with every M8
and M9 strap as a pin shape and without the rails' edge stubs on M1 and
M2.

The chip feeds the engine at bumps on M9 at a 40 um pitch. The drop
analysis of the top (``[power]`` sources of the top's sign-off
configuration) assumed one feed point a bump, on the nearest M9 strap of
its net, in a checkerboard:

.. list-table:: Feed points of the drop analysis (um)
   :header-rows: 1

   * - Net
     - x
     - y
   * - ``VDD``
     - 18.2, 104.6, 180.2, 255.8, 342.2
     - 20, 100, 180, 260, 340
   * - ``VDD``
     - 61.4, 137.0, 223.4, 299.0
     - 60, 140, 220, 300
   * - ``VSS``
     - 56.0, 142.4, 218.0, 304.4
     - 20, 100, 180, 260, 340
   * - ``VSS``
     - 23.6, 99.2, 174.8, 261.2, 336.8
     - 60, 140, 220, 300

That is 41 ``VDD`` and 40 ``VSS`` points. A chip grid that feeds the
engine more sparsely, or off these straps, must repeat the drop analysis.

The static drop limit is 2.5% a rail from the bump to a cell, split 1.9%
in the top grid and 0.6% inside each partition. The split was 1.5% and
1.0% at first. It was moved because the partitions measured 0.36% (tile)
and 0.22% (hub) in their own sign-off runs, with their supply pins along
the whole straps, while the top grid carries every partition's current
from the bumps. The sum per rail is unchanged.

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Run
   * - top grid
     - 1.9%
     - 1.37% ``VDD``, 1.30% ``VSS``
     - top whole sign-off, release 1.2
   * - tile
     - 0.6%
     - 0.42% ``VDD``, 0.43% ``VSS``
     - tile whole sign-off, release 1.2
   * - hub
     - 0.6%
     - 0.50% ``VDD``, 0.25% ``VSS``
     - hub whole sign-off

Keep-outs
~~~~~~~~~

The LEF closes every layer from M1 to M9 over the whole outline, apart
from the pins, so the chip routes nothing across the engine and joins it
only at its pins. The M9 straps reach 9 nm past the north and south edges
(from -0.009 to 360.729 um), and the obstructions 23 nm. Abutting engines
therefore need a gap of at least the M9 spacing plus those 9 nm on each
side, or the straps of the two must be the same nets and be merged.

Clock and ports
~~~~~~~~~~~~~~~

One clock, ``clk``, enters at the M7 pin in the middle of the south edge.
It runs at 943 ps in operation and 10 ns during scan shift. Inside, a
scripted trunk climbs the lower arm of the central cross to the die centre,
where four root clock gates drive the tile branches. An ungated buffer
beside them, fed one trunk stage earlier, drives the hub's branch. The
chip's clock wire should arrive on M7 at the pin's width of 0.160 um with
64 nm spacing, the trunk's spacing, and may not step down to a narrower
wire on the pin.

Every port is timed against the clock at one register of the top rather
than the ``clk`` pin: the top register whose arrival lies nearest the mean
arrival of the top's registers at the corner, the partitions being timing
views. Sign-off's helper picks it as the constraints are read, and both
modes pick the same one. Inputs may arrive up to 425 ps after that edge and
outputs are valid 425 ps before the next, with 0 ps for hold, each input
driven by ``BUFx4_ASAP7_75t_R`` and each output loaded with 5 fF. The
projector must therefore clock its own port registers at that register's
arrival, which the table gives for each grade.

.. list-table:: Projector clock arrival, from ``clk`` (top sign-off runs of the port budgets' run record)
   :header-rows: 1

   * - Grade
     - Corner
     - Reference register
     - Arrival
   * - revision A
     - SS
     - ``u_config.shadow_huber_t[8]$_DFFE_PP_/CLK``
     - 460.4 ps
   * - revision A
     - FF
     - ``g_link[2].u_st_cfg.q[12]$_DFF_N_/CLK``
     - 254.1 ps
   * - revision B
     - SS
     - ``u_config.shadow_huber_t[8]$_DFFE_PP_/CLK``
     - 460.4 ps
   * - revision B
     - FF
     - ``g_link[2].u_st_cfg.q[12]$_DFF_N_/CLK``
     - 254.1 ps
   * - dual-lane grade
     - SS
     - ``gck_ack$_DFF_P_/CLK``
     - 485.9 ps
   * - dual-lane grade
     - FF
     - ``g_link[2].u_st_feed.q[38]$_DFF_N_/CLK``
     - 272.7 ps

The port reference check in ``make checks``, ``make checks-revb`` and
``make checks-dual`` fails if the register that the top's sign-off run
counted from lies more than 1 ps from this table in either mode. The
engine's hand-off SDC files name one register for both corners, the top
register nearest to the table at each: ``u_config.shadow_huber_t[14]``
for revisions A and B (460.2 and 254.6 ps) and
``g_link[3].u_st_feed.q[44]`` for the dual-lane grade (484.6 and
274.1 ps). No register of the dual-lane top lies within 1 ps of the table
at both corners, so ``make handoff-check`` holds this one to 2 ps.
Against the table's arrivals the port paths have the following
worst slack in the same runs (functional mode; ingress covers the paths
from ``in_valid`` and ``in_data`` and to ``in_ready``, egress those from
``out_ready`` and to ``out_valid`` and ``out_data``).

.. list-table:: Port paths, worst slack (the same runs)
   :header-rows: 1

   * - Grade
     - Ingress setup SS, hold SS, hold FF
     - Egress setup SS, hold SS, hold FF
   * - revision A
     - +146.3, +97.9, +28.4 ps
     - +128.6, +100.9, +29.3 ps
   * - revision B
     - +146.8, +98.6, +27.8 ps
     - +132.9, +95.1, +26.9 ps
   * - dual-lane grade
     - +129.4, +112.0, +31.8 ps
     - +106.2, +110.4, +33.8 ps

The top's tree aims the mean of its registers at the hub's port registers,
which capture the inputs and launch the outputs. Those lie about their own
mean as the table below gives (the project's clock check of release 1.2 on
sign-off's extraction, over the 775 registers on port paths, all inside the
hub), 3.6 ps after the reference at SS and 15.8 ps after it at FF. The
port paths' slack above already includes that offset.

.. list-table:: Hub port registers from ``clk`` (sign-off's extraction)
   :header-rows: 1

   * - Corner
     - Mean arrival
     - Spread about the mean
   * - SS, 0.63 V, 100 C
     - 464.0 ps
     - 14.1 ps (limit 20)
   * - FF
     - 269.9 ps
     - 5.5 ps

The engine's timing models count from the ``clk`` pin, as Liberty must.
At SS ``in_data[0]`` then needs about -162 ps of setup and 269 ps of
hold at the pin at the smallest input slew (the engine's SS view of
release 1.2), which a projector whose port registers are clocked at the
arrival in the table meets.

Scan
~~~~

There are 16 chains (revision B's lengths; the hub's ECO added 22 flops to
chain 12 and 23 to chain 13). Each scan flop shifts ``SI`` to ``QN``, so a bit
leaves a chain inverted once for every flop it passed. Tile ``t`` holds
chains ``3t`` to ``3t + 2``, the hub 12 and 13 and the top 14 and 15.

.. list-table:: Scan chains (stitching of the supply-row build)
   :header-rows: 1

   * - ``scan_in`` / ``scan_out``
     - Level
     - Length (flops)
     - Out against in
   * - 0 to 11
     - tiles, three chains each
     - 4,022 each
     - same polarity
   * - 12
     - hub
     - 3,317 (3,295 in revision A)
     - inverted
   * - 13
     - hub
     - 3,318 (3,295 in revision A)
     - same polarity (inverted in revision A)
   * - 14
     - top
     - 658, and a lockup latch
     - same polarity
   * - 15
     - top
     - 659, and a lockup latch
     - inverted

In the top's chains the lockup latch stands between the last rising-edge
flop and the falling-edge station flops, and one rising-edge flop follows
the stations, so every chain starts and ends on a rising edge.

To shift, hold ``scan_en`` high and run ``clk`` at 10 ns. A pattern takes
4,022 shift cycles, the longest chain, and shorter chains take their bits
last. The scan ports have 3 ns of each 10 ns cycle outside the engine, from
the same reference as the functional ports. To capture, lower ``scan_en``
for one edge. ``scan_en`` must stay low in operation, and the functional
constraints hold it at 0.

Reset
~~~~~

``rst_n`` is synchronous and active low and is the only reset. It must stay
low for at least 16 cycles of ``clk``, which must run throughout. The hub
registers it twice and the top fans it out by registers, so the tiles see
it about five cycles after the pin. The interface specification, section
Reset, gives the edges at which ``in_ready`` and ``out_valid`` fall and rise,
and what a reset clears.

Power
~~~~~

.. list-table:: Engine power at TT
   :header-rows: 1

   * - State
     - Power
     - Run
   * - sustained workload
     - 267.4 mW
     - top whole sign-off, release 1.2
   * - idle at the barrier, standard cells
     - 6.46 mW, 7.1% of the workload's 90.8 mW, with 10.1 mW in the SRAMs besides
     - idle ratio on the routed netlists of release 1.2 (gate-level activity, sign-off's extraction); the SRAMs' figure rests on their typical-only model and is an estimate

Idle means configured and waiting at the barrier. The root gates then stop
every tile branch, and only the trunk, the hub's port registers and
control, and the top's control still switch.

Partitions
----------

Budgets
~~~~~~~

Every partition pin is registered inside the partition, with only a buffer
between pin and flip-flop, and meets a top-level station that captures or
launches on the falling edge. A link between two partitions crosses two
half-cycle hops of 471.5 ps, and each hop is shared between the partition
and the top. The station's side gets a fixed 250 ps, counted from the
falling edge at the mean clock arrival of the partition's registers, sized
for the longest hop (a hub link to a far tile, with its station halfway
along the cross and about 110 um of wire on each side):

.. list-table:: Station share of one hop at SS
   :header-rows: 1

   * - Item
     - ps
   * - station flop clock to output (DFFLQNx1)
     - 80
   * - repeated wire of about 110 um to the partition pin
     - 90
   * - 5% derate on about 320 ps of clock that the two ends do not share
     - 32
   * - margin
     - 48
   * - station share, the port delay in the partition's constraints
     - 250

The partition keeps 471.5 - 250 = 221.5 ps, less the 30 ps of setup
uncertainty. Hold is not at risk on these hops, since launch and capture
are half a period apart, so the minimum port delays are 0. The hub's pins
towards the engine's ports get 475 ps of the full cycle instead, which is
the projector's 425 ps plus 50 ps for the top's port buffer, the wire to
the die edge and the spread of the port registers about their mean.

The tables give each port delay with the edge it counts from, and what it
means at the pin. For an input that is the latest arrival, and for an
output the time by which it must be valid, both measured from the clock
edge at the partition's ``clk`` pin with the mean register latency of the
partition's own sign-off run. The shift mode uses the same port delays at
its 10 ns period.

.. list-table:: Tile pin budgets (mean register latency 195.7 ps at SS, 126.0 ps at FF)
   :header-rows: 1

   * - Interface
     - Pins
     - Dir
     - Delay, edge
     - At the pin, SS / FF
   * - feed
     - ``feed_valid``, ``feed_kind``, ``feed_data[127:0]``
     - in
     - 250 ps after the falling edge
     - arrives by 917.2 / 847.5 ps
   * - feed
     - ``feed_ready``
     - out
     - 250 ps before the falling edge
     - valid by 417.2 / 347.5 ps
   * - deltas
     - ``dlt_valid``, ``dlt_data[15:0]``
     - out
     - 250 ps before the falling edge
     - valid by 417.2 / 347.5 ps
   * - deltas
     - ``dlt_ready``
     - in
     - 250 ps after the falling edge
     - arrives by 917.2 / 847.5 ps
   * - status
     - ``sts_busy``, ``sts_done``, ``sts_idle``, ``sts_row[4:0]``
     - out
     - 250 ps before the falling edge
     - valid by 417.2 / 347.5 ps
   * - control and configuration
     - ``ctl_start``, ``ctl_color``, ``cfg_huber_t[14:0]``, ``cfg_beta_xy[7:0]``, ``cfg_beta_z[7:0]``
     - in
     - 250 ps after the falling edge
     - arrives by 917.2 / 847.5 ps
   * - halo, across (east edge, M4)
     - ``lkx_in_*``, ``lkx_out_*``: ``valid``, ``plane``, ``addr[7:0]``, ``data[63:0]``
     - in, out
     - 250 ps after / before the falling edge
     - in by 917.2 / 847.5 ps, out by 417.2 / 347.5 ps
   * - halo, column
     - ``lky_in_*``, ``lky_out_*``, as above
     - in, out
     - 250 ps after / before the falling edge
     - as above
   * - reset and index
     - ``rst_n``, ``tile_index[1:0]`` (tied at the top)
     - in
     - 250 ps after the falling edge
     - arrives by 917.2 / 847.5 ps
   * - scan
     - ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - 250 ps after / before the falling edge
     - in by 917.2 / 847.5 ps, out by 417.2 / 347.5 ps

.. list-table:: Hub pin budgets (mean register latency 205.4 ps at SS, 114.1 ps at FF)
   :header-rows: 1

   * - Interface
     - Pins
     - Dir
     - Delay, edge
     - At the pin, SS / FF
   * - ingress
     - ``in_valid``, ``in_data[255:0]``
     - in
     - 475 ps after the rising edge
     - arrives by 680.4 / 589.1 ps
   * - ingress
     - ``in_ready``
     - out
     - 475 ps before the rising edge
     - valid by 673.4 / 582.1 ps
   * - egress
     - ``out_valid``, ``out_data[255:0]``
     - out
     - 475 ps before the rising edge
     - valid by 673.4 / 582.1 ps
   * - egress
     - ``out_ready``
     - in
     - 475 ps after the rising edge
     - arrives by 680.4 / 589.1 ps
   * - reset
     - ``rst_n``
     - in
     - 475 ps after the rising edge
     - arrives by 680.4 / 589.1 ps
   * - reset fan-out
     - ``rst_sync_n``
     - out
     - 250 ps before the falling edge
     - valid by 426.9 / 335.6 ps
   * - feeds
     - ``feed_valid[3:0]``, ``feed_kind[3:0]``, ``feed_data[511:0]``
     - out
     - 250 ps before the falling edge
     - valid by 426.9 / 335.6 ps
   * - feeds
     - ``feed_ready[3:0]``
     - in
     - 250 ps after the falling edge
     - arrives by 926.9 / 835.6 ps
   * - deltas
     - ``dlt_valid[3:0]``, ``dlt_data[63:0]``
     - in
     - 250 ps after the falling edge
     - arrives by 926.9 / 835.6 ps
   * - deltas
     - ``dlt_ready[3:0]``
     - out
     - 250 ps before the falling edge
     - valid by 426.9 / 335.6 ps
   * - configuration writes
     - ``cfgw_valid``, ``cfgw_addr[7:0]``, ``cfgw_data[31:0]``
     - out
     - 250 ps before the falling edge
     - valid by 426.9 / 335.6 ps
   * - barrier
     - ``bar_start``, ``bar_done``
     - in
     - 250 ps after the falling edge
     - arrives by 926.9 / 835.6 ps
   * - clock request
     - ``gck_req`` out, ``gck_ack`` in
     - out, in
     - 250 ps before / after the falling edge
     - out by 426.9 / 335.6 ps, in by 926.9 / 835.6 ps
   * - scan
     - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 250 ps after / before the falling edge
     - in by 926.9 / 835.6 ps, out by 426.9 / 335.6 ps

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF. The hand-off's budget SDC of each partition (``vue_tile.func.sdc``,
``vue_tile.shift.sdc`` and the hub's) is the partition's own constraints
as read on its final layout, with the reference register written out.

The four tiles are one hardened block placed in four orientations (R0,
MY, MX plus MY, MX). The master tile has its link pins on the south and
east edges near the die centre, so mirroring brings every tile's pins to
the central cross and one set of tile constraints serves every copy. The
section Checking the views shows it from the flat timing of all four.

Clock taps and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has one clock pin on M5. The tile's lies inside its
outline at (86.832, 31.380) um of the master tile, over the middle of the
band under its SRAM columns, and the hub's on its south edge at
x = 85.644 um. The
top's branches reach them from above on M6 and M7. The tap is the
arrival at the first clock cell inside the partition, from the project's
clock check of release 1.2 on sign-off's extraction. The insertion is the mean latency of
the partition's registers from its ``clk`` pin in its own sign-off run.

.. list-table:: Clock taps and insertion delay
   :header-rows: 1

   * - Partition
     - Tap, SS
     - Tap, FF
     - Insertion, SS
     - Insertion, FF
   * - ``u_tile0``
     - 257.6 ps
     - 147.6 ps
     - 195.7 ps
     - 126.0 ps
   * - ``u_tile1``
     - 255.3 ps
     - 145.8 ps
     - 195.7 ps
     - 126.0 ps
   * - ``u_tile2``
     - 256.2 ps
     - 146.6 ps
     - 195.7 ps
     - 126.0 ps
   * - ``u_tile3``
     - 256.5 ps
     - 147.1 ps
     - 195.7 ps
     - 126.0 ps
   * - ``u_hub``
     - 254.0 ps
     - 154.6 ps
     - 205.4 ps
     - 114.1 ps

The five taps lie within 3.5 ps at SS and 8.8 ps at FF (limit 15 ps).

Power
~~~~~

.. list-table:: Partition power at TT on the workload
   :header-rows: 1

   * - Partition
     - Total
     - SRAMs
     - Run
   * - tile
     - 61.8 mW
     - 42.9 mW
     - tile whole sign-off, release 1.2
   * - hub
     - 15.95 mW
     - 9.96 mW
     - hub whole sign-off, release 1.2

Supply pins
~~~~~~~~~~~

A partition's grid ends on M5 straps, 0.12 um wide at a 5.376 um pitch,
and its supply pins are short pieces of those straps, 1.6 um long, at
every supply row of the engine. The top's M8 straps run along those rows,
1.6 um wide, and a via stack from M8 down to M5 lands on each piece, so
each level's drop analysis feeds the partition exactly where the metal
joins. The rows repeat every 6.568 um a net, ``VDD`` and ``VSS``
alternating every 3.284 um. A ``VDD`` row runs through the middle of every
tile (129.612 and 287.244 um above the engine's south edge, 24 pitches
apart), so the pattern is symmetric about it and every mirrored copy finds
the same net over the same pins. The hub is not mirrored and takes the rows
where they fall on it, 4.320 um above the south edge.

.. list-table:: Partition supply pins (hand-off LEFs)
   :header-rows: 1

   * - Partition
     - ``VDD`` pieces
     - ``VSS`` pieces
     - Layer
   * - tile
     - 672 (21 rows on 32 straps)
     - 704 (22 rows on 32 straps)
     - M5, 0.12 x 1.6 um
   * - hub
     - 192 (6 rows on 32 straps)
     - 224 (7 rows on 32 straps)
     - M5, 0.12 x 1.6 um

Each stack crosses M6 and M7, where the deck allows at most 0.64 um
across a layer's direction, so every cut layer of a stack has at most
eight rows (0.60 um) at a 0.078 um cut pitch.

Constraints of each level
-------------------------

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Period
     - ``scan_en``
   * - ``constraints/vue_tile.func.sdc``, ``vue_hub.func.sdc``, ``vue_top.func.sdc``
     - func
     - 943 ps
     - held at 0 by case analysis
   * - ``constraints/vue_tile.shift.sdc``, ``vue_hub.shift.sdc``, ``vue_top.shift.sdc``
     - shift
     - 10 ns
     - free, timed as an input
   * - ``constraints/vue_tile.layout.sdc``, ``vue_hub.layout.sdc``, ``vue_top.layout.sdc``
     - layout
     - 943 ps
     - free, launched at the registers' mean arrival

Both modes use 30 ps of setup and 8 ps of hold uncertainty and derate
cells and nets by 5% early and late. The SRAMs have only a typical view, so
the partitions derate them by 10% each way. All constraint files are in
picoseconds and femtofarads. In the shift mode ``scan_en`` is free, so
every clock gate passes the clock and the shift paths behind the gates are
timed and repaired for hold. The case analysis on ``scan_en`` in the
functional mode is the only timing exception.

The layout files are the functional ones with ``scan_en`` free, so that the
flow repairs shift paths for hold at the functional clock. The timing
views are written from them too, so the views carry the shift paths, and
the chip holds ``scan_en`` at 0 in its own functional constraints. Each
file takes its port delays from the register nearest the registers' mean
clock arrival through sign-off's helper. The hand-off SDC files are written
from a session on the final layout instead, with the reference register
named (for the engine, the one of Clock and ports), and need no helper.
Read flat, as the project's flat timing check reads them, the engine's
files count from the register nearest the mean of every register of the
engine, partitions included, which is not the projector's; the port
budgets are judged by the top's sign-off run.

Checking the views
------------------

The views are right when the top, timed on the partitions' timing views,
sees the same slack on every path as the engine timed flat. ``make
handoff-check`` runs both on the same netlists and parasitics (those of
the sign-off runs) at SS and FF in both modes. It takes the worst ten
paths of each, one for each endpoint, times the same path in the other (the
same start, partition pins and end), and fails if any pair differs by more
than 2 ps. Paths that start or end at an engine port are shown but not
judged, because their port delays count from the mean arrival of the
registers, which takes in the partitions' registers only in the flat run.
Paths wholly inside a partition have no counterpart in its view and are
covered by the partition's own sign-off.

On the route-15 tile, hub and route-6 top, the views that the top was
built with disagreed with flat timing by up to 3.1 ps, and on the
supply-row build by up to 3.0 ps, both on setup into the tiles (tables
below). The cause is the parasitics they were written on. The flow's view
session extracts the partition itself with the kit's rules, and the kit's
LEF gives the cut layers no resistance, while sign-off sets each via's
resistance before it extracts (17.2 ohm a cut on V1 to V3, 11.8 on V4 and
V5, 8.2 on V6 and V7). A path into a tile passes an input buffer and a few
vias, the tile's clock tree many more, so the missing resistance moved
each constraint arc by its own amount, from -2 to +3 ps. Written on
sign-off's parasitics, as ``make handoff`` writes them, the views agree
within 0.3 ps at SS on both builds. The remaining difference at FF, up to
1.4 ps, is on the hub's outputs, which drive about 160 um of wire to the
stations, and comes from the views' lumped load.

.. list-table:: Views against flat, route-15 tile, hub and route-6 top, functional mode
   :header-rows: 1

   * - Check
     - Worst on the views
     - Worst flat
     - Largest difference, the top's views
     - Largest difference, views on sign-off's parasitics
   * - setup, SS
     - 16.37 ps
     - 18.35 ps
     - 3.08 ps
     - 0.29 ps
   * - hold, SS
     - 17.81 ps
     - 17.81 ps
     - 0.00 ps
     - 0.00 ps
   * - setup, FF
     - 221.32 ps
     - 221.32 ps
     - 2.19 ps
     - 1.37 ps
   * - hold, FF
     - 9.99 ps
     - 7.31 ps (inside the hub)
     - 0.00 ps
     - 0.00 ps

.. list-table:: Views against flat, supply-row build, both modes (make handoff-check)
   :header-rows: 1

   * - Check
     - Worst on the hand-off views
     - Worst flat
     - Largest difference, the top's views
     - Largest difference, hand-off views
   * - setup, func, SS
     - 1.55 ps
     - 1.58 ps
     - 2.96 ps
     - 0.08 ps
   * - hold, func, SS
     - 18.55 ps
     - 18.55 ps
     - 0.00 ps
     - 0.00 ps
   * - setup, func, FF
     - 211.25 ps
     - 211.41 ps
     - 1.88 ps
     - 0.78 ps
   * - hold, func, FF
     - 8.36 ps
     - 5.81 ps (inside the hub)
     - 0.00 ps
     - 0.00 ps
   * - setup, shift, SS
     - 1,524.50 ps
     - 1,561.81 ps
     - port paths only
     - port paths only
   * - hold, shift, SS
     - 18.55 ps
     - 14.88 ps (at ``scan_en``)
     - port paths only
     - port paths only

The worst hold paths on the views run between stations of the top, so
both runs agree exactly, and the flat run's worst functional hold lies
inside the hub or the tiles, where a view has no path. In the shift mode
the worst paths start at ``scan_en``. Its input delay counts from the
registers' mean arrival, which in the flat run takes in the partitions'
56,000 registers and lies 32 to 37 ps away from the top's own mean, so the
flat run shows ``scan_en`` into ``u_reset_fanout.top_rst_n`` with 14.9 ps
of hold where the views show 47.4 ps. The top's sign-off, which times on
the views, therefore overstates that margin by 32.5 ps. It is still
positive flat.

The check reads the hand-off views by default (``VIEW_CHECK_VIEWS``). On
release 1.1 it had read the top's own views and missed its bar on two
boundary paths by 2.07 and 2.30 ps. Those views now carry via resistance,
but the layout's extraction still gives some of the tile's gated clock
nets about 16% more capacitance than sign-off's, which moves the tile's
input arcs by about 1.9 ps. The same two paths differ by 0.19 and 0.45 ps
on the hand-off views. The top's layout and its sign-off still time on
the top's own views, and the flat timing check covers that difference.

.. list-table:: Views against flat, release 1.2 (make handoff-check, hand-off views)
   :header-rows: 1

   * - Check
     - Worst on the views
     - Worst flat
     - Largest judged difference
   * - setup, func, SS
     - 12.31 ps
     - 12.04 ps
     - 0.58 ps
   * - hold, func, SS
     - 21.93 ps
     - 21.93 ps
     - 0.00 ps
   * - setup, func, FF
     - 213.93 ps
     - 214.12 ps
     - 0.60 ps
   * - hold, func, FF
     - 8.14 ps
     - 7.98 ps
     - 0.00 ps
   * - setup, shift, SS
     - 1,534.53 ps
     - 1,553.17 ps
     - port paths only
   * - hold, shift, FF
     - 8.14 ps
     - 7.98 ps
     - 0.00 ps

One set of tile constraints holds in all four placements. The flat run of
the supply-row build gives each copy's worst slack over every path through
its input pins and through its output pins:

.. list-table:: Tile copies on their port paths, flat, supply-row build, functional mode
   :header-rows: 1

   * - Copy
     - Inputs, setup SS
     - Inputs, hold SS / FF
     - Outputs, setup SS
     - Outputs, hold SS / FF
   * - ``u_tile0`` (R0)
     - 12.10 ps
     - 127.93 / 68.53 ps
     - 131.05 ps
     - 249.43 / 155.76 ps
   * - ``u_tile1`` (MY)
     - 2.94 ps
     - 152.64 / 77.31 ps
     - 128.93 ps
     - 261.40 / 150.79 ps
   * - ``u_tile2`` (MX plus MY)
     - 7.47 ps
     - 132.88 / 74.96 ps
     - 131.21 ps
     - 250.06 / 141.50 ps
   * - ``u_tile3`` (MX)
     - 1.58 ps
     - 128.79 / 73.27 ps
     - 108.95 ps
     - 258.19 / 152.24 ps

The worst input setup of every copy is a feed or configuration bit from its
station, the worst input hold a ``scan_in`` bit from the engine's port,
the worst output setup a delta bit into its station, and the worst output
hold a ``scan_out`` bit to the engine's port. Setup at FF is above 228 ps
in every copy, and the shift mode gives the same holds but for
``u_tile1``'s inputs (138.32 ps at SS, from ``scan_en``). The feed links
of ``u_tile3`` and ``u_tile1`` keep only 1.6 and 2.9 ps at SS, so the
station's 250 ps share is nearly used up on those hops.

Revision B
----------

Revision B adds each tile's count of changed voxels to the status beat
(interface specification, Status beat). It is an ECO of the hub on release
1.2's routed database, so for chip integration:

- The engine's outline, pins, pin order, supply pins and the top's layout
  are release 1.2's. Revision B's top sign-off checks netlist, placement,
  base layers, clock tree, pins and outline against release 1.2's final
  DEF and finds no change; the engine GDS differs only inside the hub.
- The hub's ports, pins, pin order and outline are unchanged; it has 479
  cells more and 138 fewer, none of the others moved or resized (the hub's
  frozen check; run record of the hub ECO).
- Timing at the engine's pins: revision B's top passes its slack, sdc and
  clocks checks at +12.3 ps setup and +8.1 ps hold (release 1.3 run). The
  hub's port registers lie within 13.8 ps (SS) and 5.3 ps (FF) of their
  mean of 464.5 ps and 270.1 ps, against 14.1 ps and 5.5 ps about 464.0 ps
  and 269.9 ps in release 1.2 (clock check of ``make checks-revb``). The
  top's registers and so the port reference are release 1.2's, at the
  arrivals of the table in Clock and ports.
- Scan: chains 12 and 13 are longer and chain 13's polarity changed (Scan
  above). Pattern length stays at 4,022 shift cycles, the tiles' chains.
- Power on the workload: 267.6 mW for the engine (267.4 mW in release
  1.2); static drop 1.37 / 1.30% at the top, 1.87 / 1.74% stacked.
- Verification of the counts: every bench run checks each status beat's
  counts against the model and against the nonzero deltas taken at the
  port. Run ``count_stall`` finds from the port where a long stall leaves
  a group's last words in the delta queues, and fails unless it sees a
  status beat packed in the cycle right after the last delta beat. The
  four-state reset test checks the count registers (``make
  sim-xreset-revb``). The dual-lane derivative's bench carries the same
  checks.

The hand-off views of revision B are in ``build/revb/handoff`` (``make
handoff``), and its README names revision B.

Dual-lane grade
---------------

The dual-lane grade is revision B built with two lanes in every tile
(interface specification, Dual-lane grade, and the design plan, Dual-lane
derivative). Its ports, packets, status beat, clock period, port timing,
reset and scan shift rate are those of revision B. Every level has new
base layers, though, so the engine is larger and its pins, supply straps,
scan chains and clock arrivals change. The grade also carries spare cells.
This section gives what differs from revision B for chip integration.

Unless a figure names another run, it comes from the grade's layouts at
commit ``6ae8d9d`` (final DEFs with sha256 beginning ``7bf57f0c`` for the
top, ``6c34589a`` for the tile and ``d6d3d7f2`` for the hub) and the logs
of their floorplan, grid and scan stages. The grade's whole sign-off runs
and its hand-off views were not complete when this section was written, so
the figures that sign-off gives are left open in the last table.

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The outlines were derived again at the grade's RTL freeze from the same
utilizations as release 1.2, 54% in the tile and 52% in the hub (run
record RTL freeze and outlines of the dual-lane derivative).

.. list-table:: Outlines (um)
   :header-rows: 1

   * - Region
     - Revision B
     - Dual-lane grade
   * - engine
     - 360.720 x 360.720
     - 393.120 x 393.120
   * - tile
     - 173.688 x 146.904
     - 191.400 x 162.024
   * - hub
     - 172.368 x 47.520
     - 176.256 x 47.520
   * - vertical arm, between the tile columns
     - 11.976
     - 10.296
   * - horizontal arm, between the tile rows
     - 10.728
     - 10.200

The top's floorplan places the partitions as follows. The tiles stand
flush with the west edge and 0.024 um inside the east edge. The lower pair
is 56.160 um up, over the port strip (4.320 um), the hub and the hub
channel (4.320 um), as in revision B. The upper pair is 26 supply rows
higher, which leaves 2.712 um of the top's rows above it. The hub is
centred on the south edge.

.. list-table:: Partition placements (the top's floorplan)
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``u_tile0``
     - R0
     - 0.000, 228.384
     - 191.400, 390.408
   * - ``u_tile1``
     - MY
     - 201.696, 228.384
     - 393.096, 390.408
   * - ``u_tile2``
     - R180 (MX plus MY)
     - 201.696, 56.160
     - 393.096, 218.184
   * - ``u_tile3``
     - MX
     - 0.000, 56.160
     - 191.400, 218.184
   * - ``u_hub``
     - R0
     - 108.432, 4.320
     - 284.688, 51.840

Pins
~~~~

The engine has revision B's ports on the same layers with the same pin
shapes, all on the south edge in a band around the clock pin, which now
lies exactly at the middle of the edge. The M7 pins keep revision B's
order. Every M5 pin still sits straight below the hub's own pin of the
same port (each lies 108.432 um east of the hub's pin, by the hub's
placement). The
hub's pins were placed afresh with its new layout, though, so the order of
the ``in_data`` and ``out_data`` bits within their bands differs from
revision B's, and ``scan_out[13]`` now comes before ``scan_en``. The LEF of
the grade's hand-off (``vue_top.lef``) is the reference for every position
and shape.

.. list-table:: Engine pins of the dual-lane grade, south edge, west to east (final DEF)
   :header-rows: 1

   * - Pins
     - Layer
     - x (um)
     - Notes
   * - ``in_data[255:0]``, then ``in_ready``, ``in_valid``
     - M5
     - 158.748 to 183.420
     - ingress, a pin every 0.096 um in the order of the hub's pins
   * - ``scan_out`` 8, 6, 4, 2, 15, 11, 0, then ``scan_in`` 8, 6, 4, 2, 15
     - M7
     - 192.976 to 195.792
     - 0.256 um apart
   * - ``rst_n``
     - M5
     - 195.900
     -
   * - ``scan_in[11]``, ``scan_in[12]``, ``scan_in[13]``, ``scan_in[0]``
     - M7, M5, M5, M7
     - 196.048 to 196.304
     - 12 and 13 are the hub's chains
   * - ``clk``
     - M7
     - 196.560
     - 0.160 um wide
   * - ``scan_out[12]``, ``scan_in[10]``, ``scan_out[13]``, ``scan_in[14]``, ``scan_en``
     - M5, M7, M5, M7, M5
     - 196.764 to 197.148
     -
   * - ``scan_in`` 1, 3, 5, 7, 9, then ``scan_out`` 10, 14, 1, 3, 5, 7, 9
     - M7
     - 197.328 to 200.144
     - 0.256 um apart
   * - ``out_data[255:0]``, with ``out_ready`` and ``out_valid`` among them
     - M5
     - 197.244 to 234.300
     - egress, with ``out_ready`` at 209.532 and ``out_valid`` at 209.628

Supply
~~~~~~

The top's grid is revision B's on the larger outline. The M9 straps are as
released, 4.0 um wide with ``VDD`` and ``VSS`` alternating at a 10.8 um
pitch a net, which now gives 36 ``VDD`` and 37 ``VSS`` straps. They reach
9 nm past the north and south edges (-0.009 to 393.129 um). The M8 straps,
1.6 um wide, lie on the grade's supply rows, which repeat every 6.624 um a
net with ``VDD`` and ``VSS`` alternating every 3.312 um. There are 59
``VDD`` and 60 ``VSS`` M8 straps, the lowest a ``VSS`` strap at 1.380 um.
The rows are set by a ``VDD`` row through the middle of the lower tiles at
137.172 um, and the upper tiles' middle row lies 26 pitches higher at
309.396 um, so every mirrored copy finds the same net over the same pins.
As in revision B, the hand-off LEF carries every M8 and M9 strap as a pin
shape.

.. list-table:: Partition supply pins of the dual-lane grade (final DEFs)
   :header-rows: 1

   * - Partition
     - ``VDD`` pieces
     - ``VSS`` pieces
     - Layer
   * - tile
     - 875 (25 rows on 35 straps)
     - 840 (24 rows on 35 straps)
     - M5, 0.12 x 1.6 um, two rows shorter
   * - hub
     - 198 (6 rows on 33 straps)
     - 231 (7 rows on 33 straps)
     - M5, 0.12 x 1.6 um

The top's grid stage finds all 7,289 partition supply pins under M8 straps
of their net. The tile's bottom and topmost ``VDD`` rows overhang the ends
of its M5 straps by about 0.36 um. Revision B's tile leaves such rows
without pins, but the grade's tile keeps the part of each piece that lies
on the strap, 1.253 um long in the bottom row and 1.229 um in the top row
(70 pieces). We keep them so that the pocket at the north end of the
channel between the ring SRAMs is fed 0.4 um away rather than from the row
6.6 um lower.

The chip feeds the grade at bumps on M9 at a 40 um pitch, as it does
revision B. The drop analysis of the grade's top assumes one feed point a
bump on the nearest M9 strap of its net, in a checkerboard, 50 ``VDD`` and
50 ``VSS`` points (``[power]`` sources of the grade's top configuration,
written from the placed top's feed points):

.. list-table:: Feed points of the dual-lane grade's drop analysis (um)
   :header-rows: 1

   * - Net
     - x
     - y
   * - ``VDD``
     - 18.2, 104.6, 180.2, 255.8, 342.2
     - 20, 100, 180, 260, 340
   * - ``VDD``
     - 61.4, 137.0, 223.4, 299.0, 374.6
     - 60, 140, 220, 300, 380
   * - ``VSS``
     - 56.0, 142.4, 218.0, 304.4, 380.0
     - 20, 100, 180, 260, 340
   * - ``VSS``
     - 23.6, 99.2, 174.8, 261.2, 336.8
     - 60, 140, 220, 300, 380

A chip grid that feeds the grade more sparsely, or off these straps, must
repeat the drop analysis. The drop limits and their split between the
levels are those of revision B.

Scan
~~~~

The grade keeps 16 chains on the same ports. Tile ``t`` still holds chains
``3t`` to ``3t + 2``, the hub 12 and 13 and the top 14 and 15, and the
tile has the same three chains in every copy. Every chain is longer, and
since each scan flop shifts ``SI`` to ``QN``, the polarity of a chain
follows the parity of its new length.

.. list-table:: Scan chains of the dual-lane grade (stitching of each level's scan stage)
   :header-rows: 1

   * - ``scan_in`` / ``scan_out``
     - Level
     - Length (flops)
     - Out against in
   * - 0, 1, 3, 4, 6, 7, 9, 10
     - tiles, first and second chain of each
     - 5,077 each
     - inverted (same polarity in revision B)
   * - 2, 5, 8, 11
     - tiles, third chain of each
     - 5,078 each
     - same polarity
   * - 12
     - hub
     - 3,350
     - same polarity (inverted in revision B)
   * - 13
     - hub
     - 3,350
     - same polarity
   * - 14
     - top
     - 690, and a lockup latch
     - same polarity
   * - 15
     - top
     - 691, and a lockup latch
     - inverted

The top's chains keep revision B's order of edges, with the lockup latch
ahead of the falling-edge station flops and one rising-edge flop after
them. A pattern now takes 5,078 shift cycles, the tiles' longest chain,
against 4,022. Spare flops are in no chain.

Spare cells
~~~~~~~~~~~

Every level of the grade carries spare-cell groups for a later metal-only
fix. The scan stage places them right after it loads the power grid,
before the scan flops are swapped in and before the first global
placement, and locks them, so no later stage moves them (the DEF writes
them as ``FIXED``). Every spare cell is still at its place and master in
the final DEFs. A group lies in one row and holds these cells, from west
to east:

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Cell
     - Tile
     - Hub
     - Top
   * - ``spare_G_flop0``, ``spare_G_flop1``
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``DFFLQNx1_ASAP7_75t_R``
   * - ``spare_G_tie``
     - ``TIELOx1_ASAP7_75t_R``
     - ``TIELOx1_ASAP7_75t_R``
     - ``TIELOx1_ASAP7_75t_R``
   * - ``spare_G_flop2``
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``DFFLQNx1_ASAP7_75t_R``
   * - ``spare_G_nand2``, ``spare_G_nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - the same
     - the same
   * - ``spare_G_inv0``, ``spare_G_inv1``
     - ``INVx1_ASAP7_75t_R``
     - ``INVx1_ASAP7_75t_R``
     - ``INVx1_ASAP7_75t_R``
   * - ``spare_G_buf``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``
   * - complex gate
     - ``spare_G_aoi21``, ``AOI21x1_ASAP7_75t_R``
     - ``spare_G_oai21``, ``OAI21x1_ASAP7_75t_R``
     - ``spare_G_oai21``, ``OAI21x1_ASAP7_75t_R``
   * - exclusive or
     - ``spare_G_xor2``, ``XOR2x1_ASAP7_75t_R``
     - ``spare_G_xor2``, ``XOR2x2_ASAP7_75t_R``
     - ``spare_G_xnor2``, ``XNOR2x2_ASAP7_75t_R``

The flops are the level's most common flop, so the top's are falling-edge
flops like its stations. Every other gate is the first of a short list of
functions that the level already uses, in the flops' threshold voltage.
The group's TIELO drives every input of the group on the net
``spare_G_low``, the flops' clock pins included, so the spares are off the
clock tree, out of scan and held still. Their outputs have no net. A group
is 5.724 um long (1.546 um2) in the tile and 5.670 um (1.531 um2) in the
hub and the top.

The groups stand on a grid of whole rows, from half a pitch inside the
core's lower left corner. Each grid point takes the nearest legal start in
a free piece of row within a third of the smaller pitch in x and in y, and
a point with none gets no group. Free means clear of macros, partitions
and their 1 um halos, blocked rows such as the tile's SRAM pin channels,
fences (the top's station fence), cells already placed such as taps, and a
level's own keep-out (the top's port strip under the hub). The pitch is
searched for the count that reaches the wanted one most closely, which is
``spare_area_fraction`` (0.0125) of the standard-cell area at the grid
stage, taps included, divided by the group's area. Whole rows make the
count move in steps, so the hub took 24 groups for the 22 wanted.

.. list-table:: Spare groups of the dual-lane grade (scan stage and final DEFs)
   :header-rows: 1

   * - Level
     - Groups (wanted)
     - Cells
     - Pitch across x up (um)
     - First grid point (um)
     - Farthest from its grid point (um)
     - Area, share at the grid stage
     - Share of the final standard cells
   * - ``vue_tile``, each copy
     - 74 (74)
     - 814, 222 of them flops
     - 16.740 x 16.740
     - 9.666, 9.450
     - 6.831
     - 114.4 um2, 1.24% of 9,197.5 um2
     - 1.00% of 11,408.9 um2
   * - ``vue_hub``
     - 24 (22)
     - 264, 72 of them flops
     - 18.630 x 18.090
     - 10.611, 10.125
     - 5.400
     - 36.7 um2, 1.38% of 2,667.4 um2
     - 0.99% of 3,710.6 um2
   * - ``vue_top``
     - 5 (5)
     - 55, 15 of them flops
     - 157.140 x 117.180
     - 78.570, 58.590
     - 38.124
     - 7.7 um2, 1.18% of 646.6 um2
     - 0.73% of 1,054.9 um2

The setting asks for 1.25% at the grid stage so that about 1% remains
once scan and repair have added their cells. The last column counts each
final DEF's standard cells against the kit's cell sizes, taps included and
fillers and decaps left out, which is the measure of the grid stage. The
tile and the hub come to 1.00% and 0.99%. The top comes to 0.73%, because
repair adds most of the top's cells after the spares are placed. The top's
five groups lie in its own rows, three in the band between the hub and the
lower tiles and two in the vertical arm.

``spares.txt`` in each level's layout folder lists every spare cell with
its master and place. Sign-off's structure check finds nothing to list
among the spares, since every input is tied through its own group's TIELO
and every output is open. An ``[[allow]]`` entry that matches no finding
fails, so the grade's configurations carry no entry for the spares. The
hub's sign-off run of the grade, on its final DEF above, passed the
structure check with nothing listed.

Clock
~~~~~

The clock enters at the M7 pin in the middle of the south edge, and the
tree has revision B's structure, sized again for the larger outline. The
tile's clock pin lies at (95.676, 37.860) um of the master tile, and the
hub's on its south edge at x = 87.564 um, both on M5. The top's H-tree report runs flat over
the final netlists of the three levels with the layout's own extraction of
each, not sign-off's. Integration uses the figures on sign-off's
extraction.

.. list-table:: H-tree report of the dual-lane grade (layout's extraction)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - tap of ``u_tile0``
     - 269.5 ps
     - 156.5 ps
     -
   * - tap of ``u_tile1``
     - 268.7 ps
     - 155.4 ps
     -
   * - tap of ``u_tile2``
     - 268.5 ps
     - 155.7 ps
     -
   * - tap of ``u_tile3``
     - 269.0 ps
     - 156.1 ps
     -
   * - tap of ``u_hub``
     - 261.3 ps
     - 159.2 ps
     -
   * - spread of the five taps
     - 8.1 ps
     - 3.8 ps
     - 15 ps
   * - root to the latest register
     - 525.3 ps
     - 330.7 ps
     - 595 ps
   * - flat skew
     - 73.5 ps (451.8 to 525.3)
     - 69.2 ps (261.6 to 330.7)
     - 100 ps
   * - hub port registers, mean arrival
     - 469.4 ps
     - 271.6 ps
     -
   * - hub port registers, spread about the mean
     - 15.7 ps
     - 7.9 ps
     - 20 ps

All 775 registers on port paths are in the hub. The report finds 1,121
registers without a clock, and 975 of them are the spare flops, whose clock
pins are tied low. The projector's clock arrival is the grade's row of the
table in Clock and ports.

.. list-table:: Sign-off figures, from the derivative's whole sign-off runs
   :header-rows: 1

   * - Figure
     - Limit
     - Dual-lane grade
   * - top, worst setup slack, functional mode, SS
     - 0 ps
     - +20.4 ps
   * - top, worst hold slack, SS and FF
     - 0 ps
     - +20.4 ps, +7.1 ps
   * - hub port registers from ``clk``, mean arrival and spread, SS
     - spread 20 ps
     - 476.1 ps, 15.1 ps
   * - hub port registers from ``clk``, mean arrival and spread, FF
     - spread 20 ps
     - 277.5 ps, 7.5 ps
   * - engine power at TT, sustained workload
     -
     - 329.4 mW
   * - idle standard-cell power against the workload's
     - 15%
     - 4.2% at gate level on the final netlists (7.13 of 168.64 mW); 3.1% with the RTL's activity (an estimate)
   * - static drop, top grid, VDD and VSS
     - 1.9%
     - 1.71%, 1.46%
   * - static drop, tile, VDD and VSS
     - 0.6%
     - 0.48%, 0.46%
   * - static drop, hub, VDD and VSS
     - 0.6%
     - 0.52%, 0.34%
   * - stacked drop, VDD and VSS
     - 2.5%
     - 2.23%, 1.92%
   * - flat timing over both levels: setup SS, hold SS and FF
     - 0 ps
     - +20.1 ps, +13.7 ps, +7.1 ps
   * - taps at SS and FF, root to the latest register at SS
     - 15 ps, 595 ps
     - 3.8 ps, 8.7 ps, 530.6 ps

The runs are those of release 1.4 (commit ``f5a1e00``, run record Release
1.4): a clean checkout's ``make -j3 signoff SIGNOFF_FLAGS=--record``, whose
whole runs of the grade and ``make checks-dual`` on them all passed:
``vue_tile_dual``, ``vue_hub_dual`` and ``vue_top_dual`` gave SIGNOFF PASS,
with the figures of the working build's runs that runs/dual_closure.rst
records (partitions at ``610eb57``, top at ``2fb6fa1``). The gate-level
idle ratio is release 1.4's own. The scan shift simulation passes on all 16 chains of the
engine (5,175 shift cycles), and the four-state reset test passes.

Delta links
~~~~~~~~~~~

With two lanes a tile sends two deltas a beat to the hub, so the delta
link doubles in width (interface specification, Dual-lane grade). The
tile's ``dlt_data`` is 32 bits, entry ``2m`` in bits 15 to 0 and ``2m+1``
in bits 31 to 16, 900 beats a group. The hub's is 128 bits, tile ``t`` in
bits ``32t + 31`` to ``32t``. Every other partition pin is revision B's,
and the links keep the station share of 250 ps and the rules of the
section Budgets. The times at the pin in the budget tables rest on release
1.2's register latencies. For the grade they follow the mean latencies of
its own partition runs, and the hand-off's budget SDCs name the reference
register as before.

Views
~~~~~

``make handoff-dual`` writes the grade's views into ``build/dual/handoff``,
and ``make handoff`` builds them beside revision B's and release 1.2's.
The folder's README names the dual-lane grade. The partitions' LEF and
timing views are written from the partitions' sign-off runs ahead of the
top's run, which times on them, and ``make handoff-check-dual`` checks the
views against flat timing.
