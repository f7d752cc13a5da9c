Pronghorn-VUE design plan
=========================

Pronghorn-VUE is the voxel update engine of a model-based CT reconstruction
accelerator. It runs majorize-minimize updates with a Huber prior over a
32x32x16 super-voxel, in ASAP7 at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.
Four update tiles each own one 32x32x4 slab, a stream hub on the south edge
talks to the projector, and the top level holds the configuration
registers, the group barrier, the root clock gates and the link stations.
What the ports do is in the interface document. This plan describes how the
engine is built.

Algorithm and schedule
----------------------

The engine refines a reconstruction one voxel at a time. For each voxel
the projector sends the gradient ``g`` of the data term and its curvature
``h``. A lane compares the voxel with its six face neighbors, turns each
difference into a clipped difference and a Huber weight, and moves the
voxel to the minimum of a quadratic that lies on or above the true cost.
That minimum is one signed numerator over one positive denominator, and
the result is clipped to 0 .. 32767. The exact arithmetic is in the
interface specification, section The update.

As an example, take a voxel at 1000 whose west neighbor is 1400, with
``T = 256``. The difference of -400 is beyond the threshold, so the
numerator gets the clipped value -256 and the weight falls from 256 to
``ceil(65536 / 400) = 164`` (in units of 1/256). The neighbor still pulls
the voxel up, but with less than its full weight, which is how the Huber
prior keeps edges sharp.

Voxels are split into two colors by the parity of ``x + y + z``, with
``z`` counted over the whole super-voxel (``4k + z`` in tile ``k``). A
group updates the active voxels of one color in all four tiles, those with
``x`` and ``y`` in 1 .. 30, which is 30 x 30 x 4 / 2 = 1,800 voxels a tile.
In tile 1, for instance, voxel (1, 1, 0) has global ``z = 4`` and parity
0, so row 1 of plane 0 in a color-0 group holds ``x = 1, 3, .. 29`` and
row 1 of plane 1 holds ``x = 2, 4, .. 30``, 15 voxels each.

A face neighbor differs from its voxel by one in exactly one coordinate,
so it always has the other color. A group therefore reads only voxels of
the other color and writes only its own. The halo words that arrive
during a group are the neighbor's boundary voxels of the group's color,
which this group does not read either. Reads and writes of one group never
touch the same voxel, so the lanes need no forwarding and the order of
updates inside a group does not change a result. The only dependency is
from one group to the next, and the barrier covers it by starting a group
only after every write-back and halo word of the previous one has landed.

With two lanes a tile retires 1,800 updates in 900 cycles. Each group also
pays for filling the window and draining the lanes, since neither can
overlap the previous group. The table gives the plan's first estimate of
each step beside what the dual-lane derivative measured on tile 0 over the
bench's workload (run record Dual-lane throughput).

.. list-table:: Cycles of one group, two lanes
   :header-rows: 1

   * - Step
     - Planned
     - Measured
   * - first window load (three rows of each plane, 24 reads a brick SRAM,
       plus the read latency)
     - about 26
     - about 19
   * - updates, 1,800 / 2
     - 900
     - 900
   * - other issue stalls (ring empty, window word not yet loaded)
     -
     - 1
   * - lane pipeline tail, write-back and halo link, to ``sts_done``
     - about 27
     - 19 or 20
   * - barrier, from ``sts_done`` to the next issue
     - about 5
     - 4
   * - total
     - about 950 to 960
     - 943

A group takes 943 cycles in steady state, with the derivative's barrier
(section Dual-lane derivative). The bench's figure, from the first
gradient header to the last status beat over six groups, is 946 against
the limit of 980 cycles. The released builds have one lane (``LANES = 1``,
chosen from the first synthesis, see the run record of that synthesis),
and the same overheads on 1,800 cycles give about 1,860 against 1,960. The workload run of the bench measures 1,845. A gradient
packet is 901 ingress beats, so at one beat a cycle ingress runs about
twice as fast as one lane consumes, until the ring (2,048 entries) or the
ordering rules hold it back.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
   * - tile, hardened
     - ``vue_tile``
     - ``u_tile0`` .. ``u_tile3``
     - 6 x ``fakeram_256x64``, 2 x ``fakeram_256x128``
   * - hub, hardened
     - ``vue_hub``
     - ``u_hub``
     - 2 x ``fakeram_256x64``
   * - top
     - ``vue_top``
     -
     - none

The sizing parameter is ``LANES`` in the package ``vue_pkg`` (1 or 2).
Tiles are instantiated without parameter overrides, so everything that
differs between the four placements comes in on pins (``tile_index``).
Every SRAM sits behind a wrapper (``vue_sram_256x64``, ``vue_sram_256x128``)
that registers its read data, so a read issued at edge ``n`` is available
after edge ``n+2``. Every clock gate sits behind ``vue_clock_gate``.

The kit's simulation models of both macros OR a write into the old word
and drive X on the read port while ``ce_in`` is low. We simulate with our
own plain-overwrite models under the macros' names instead.

Links between levels
--------------------

Every signal that passes between two partitions, or between a partition and
the top's own logic, is registered on both sides and passes exactly one
top-level station, which captures on the falling edge. A link therefore
costs one cycle, whatever the distance.

``feed_`` and ``dlt_`` carry a ready that is a stop signal rather than a
handshake: the receiver accepts every beat that arrives with valid high, and
lowers ready while it still has room for at least four more beats. The
sender launches no new beat while its registered copy of ready is low. Beats
already on their way when ready falls are therefore never lost.

.. list-table:: Tile ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - tile branch clock; registered reset from the top's fan-out
   * - ``tile_index``
     - in
     - 2
     - tied at the top, 0 to 3
   * - ``feed_valid``, ``feed_kind``
     - in
     - 1, 1
     - feed beat; kind 0 gradient, 1 brick word
   * - ``feed_data``
     - in
     - 128
     - gradient: entries ``2b`` (bits 31..0) and ``2b+1`` (bits 63..32);
       brick: word (63..0), address (71..64), memory code (74..72)
   * - ``feed_ready``
     - out
     - 1
     - stop signal, low when fewer than 16 ring entries are free
   * - ``dlt_valid``, ``dlt_data``
     - out
     - 1, ``16*LANES``
     - ``LANES`` consecutive deltas in entry order, the earliest in the low bits
   * - ``dlt_ready``
     - in
     - 1
     - stop signal from the hub
   * - ``sts_busy``
     - out
     - 1
     - high from ``ctl_start`` until every write-back, halo word and delta
       of the group has left the tile's output registers
   * - ``sts_done``
     - out
     - 1
     - one-cycle pulse when ``sts_busy`` falls
   * - ``sts_idle``
     - out
     - 1
     - nothing in flight: not busy, no delta, halo word or load write
       pending; the tile's clock may stop
   * - ``sts_row``
     - out
     - 5
     - row step in progress
   * - ``ctl_start``, ``ctl_color``
     - in
     - 1, 1
     - start a group of this color (one-cycle pulse)
   * - ``cfg_huber_t``, ``cfg_beta_xy``, ``cfg_beta_z``
     - in
     - 15, 8, 8
     - committed configuration, stable during a group
   * - ``lkx_out_*``, ``lky_out_*``
     - out
     - ``valid``, ``plane``, ``addr`` (8), ``data`` (64)
     - halo word to the across neighbor (``lkx``) or column neighbor (``lky``);
       ``plane`` is the receiver's halo, 0 below and 1 above
   * - ``lkx_in_*``, ``lky_in_*``
     - in
     - as above
     - halo word from a neighbor
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 3, 3
     - scan; outputs tied low in the RTL

Tile ``k`` sends its plane 0 to tile ``k-1`` (as that tile's halo above)
and its plane 3 to tile ``k+1`` (as its halo below). Tiles 0 and 1, and 2
and 3, are joined by ``lkx``; tiles 1 and 2 by ``lky``. So an even tile
reaches ``k+1`` over ``lkx`` and ``k-1`` over ``lky``, and an odd tile the
other way round. Tile 0 never sends plane 0, tile 3 never sends plane 3,
and their unused ``lky`` inputs are tied low at the top.

.. list-table:: Hub ports besides the top-level ones
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rst_sync_n``
     - out
     - 1
     - ``rst_n`` registered twice, to the top's reset fan-out
   * - ``feed_valid``, ``feed_kind``, ``feed_ready``
     - out, out, in
     - 4 each
     - one bit for each tile
   * - ``feed_data``
     - out
     - 512
     - tile ``t`` in bits ``128t + 127 .. 128t``
   * - ``dlt_valid``, ``dlt_ready``
     - in, out
     - 4 each
     - one bit for each tile
   * - ``dlt_data``
     - in
     - ``64*LANES``
     - tile ``t`` in bits ``16*LANES*t + 16*LANES - 1 .. 16*LANES*t``
   * - ``cfgw_valid``, ``cfgw_addr``, ``cfgw_data``
     - out
     - 1, 8, 32
     - configuration write to the shadow registers; address ``8'h80`` is a
       group launch with the color in data bit 0
   * - ``bar_start``, ``bar_done``
     - in
     - 1, 1
     - one-cycle pulses from the barrier: a group started, a group completed
   * - ``gck_req``
     - out
     - 1
     - the hub has feed beats for the tiles and needs their clocks
   * - ``gck_ack``
     - in
     - 1
     - the tile clocks run and will keep running while ``gck_req`` is high
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan; outputs tied low in the RTL

Schedule inside a tile
----------------------

The tile sweeps rows ``y = 1 .. 30``. A row step takes the 60 entries of
that row (15 in each plane, in sweep order) and issues ``LANES`` of them a
cycle, so a step is 30 cycles with two lanes and 60 with one. Entries
``2i`` and ``2i+1`` share a cycle with two lanes, even where they lie in
different planes.

Every neighbor that a group reads is of the other color, and the group
writes only its own color. A read therefore never needs a value written in
the same group, and the window holds only values loaded from the SRAMs.

The window keeps three full rows for each plane (north ``y-1``, center
``y`` and south ``y+1``) and row ``y`` of each halo plane. At the end of a
row step the rows shift (south to center to north) and the south row is
loaded with row ``y+2`` (eight reads), so no window flip-flop needs a data
multiplexer. Plane ``z`` shifts only once plane ``z+1`` has finished row
``y``, because that plane still reads row ``y`` of plane ``z`` as its
neighbor below. Each row buffer keeps a count of the words loaded, and an
entry is issued only when every word it reads is in. During the first load
of a group rows 0 to 2 are read back to back. A halo word that arrives from
a neighbor takes its halo SRAM in its cycle, and the prefetch waits.

A lane captures its seven voxels, gradient and curvature at issue, and
also carries the original west and east voxels to the end of the pipeline.
The write-back merge builds each 64-bit word of row ``y`` from the new
values and those carried neighbors, so it needs no read of the window. The
ring voxels are the exception. Where ``x = 2`` is the only active voxel of
word 0, no lane carries ``x = 0``, and likewise ``x = 31`` where ``x = 29``
is the only active voxel of word 7. The lanes that issue ``x = 2`` and
``x = 29`` therefore also carry ``x = 0`` and ``x = 31``. A word is written
when its last active voxel retires, and a word of plane 0 or 3 is also sent
to the neighbor's halo.

The gradient ring spans both 256x128 SRAMs (2,048 entries of 32 bits,
four to a word, even words in one SRAM and odd in the other). Two feed
beats make one word.

Lanes stall together. A two-entry skid buffer at the delta output holds
what leaves the pipeline while the stall takes effect.

Hub
---

The hub sits between the projector's two 256-bit streams and the four
tiles. Ingress beats pass a parser, which applies the ordering rules and
turns each beat into one feed beat for every tile. Deltas come back over
the four delta links into a packer, which builds egress beats and puts the
status beat behind the last of them. Every top-level port register is in
the hub, on one clock sub-branch that is never gated. The rest of the hub
gates its own datapath through ``vue_clock_gate``.

Parser
~~~~~~

The ingress register is followed by a four-beat queue, so ``in_ready`` can
come straight from a register and still catch the beat that arrives in the
cycle after it falls.

.. list-table::
   :header-rows: 1

   * - Beat
     - What the hub does
   * - gradient header
     - sends a launch to the barrier (``cfgw_addr`` ``8'h80``, color in
       ``cfgw_data`` bit 0)
   * - gradient data
     - one feed beat to each tile, kind 0, tile ``t`` getting ingress bits
       ``64t + 63 .. 64t`` in ``feed_data`` bits 63 .. 0
   * - brick load header
     - latches ``memory``, ``start`` and ``count``
   * - brick load data
     - one feed beat to each tile, kind 1, with tile ``t``'s word, the
       address ``(start + i) mod 256`` and the memory code; codes 6 and 7
       send nothing
   * - configuration write
     - one ``cfgw_`` write to the shadow registers for addresses 0 to 2;
       any other address is dropped here, so that a write to ``8'h80``
       cannot pose as a launch
   * - any other header
     - dropped

Ordering
~~~~~~~~

Two counters follow the launches: ``pending`` (launched, not yet started,
decremented by ``bar_start``) and ``outstanding`` (launched, not yet
completed, decremented by ``bar_done``). A header waits at the head of the
input queue until its rule holds:

.. list-table::
   :header-rows: 1

   * - Header
     - Waits until
   * - configuration write
     - ``pending`` is 0
   * - brick load
     - ``outstanding`` is 0
   * - gradient
     - ``outstanding`` is below 2

Since ingress is strictly in order, everything behind a waiting header
waits too. The counters move on the barrier's pulses, which arrive after
the event, so a configuration write always reaches the shadow registers
after the commit of the group before it. Take a ring that already holds
all of group ``n+1`` while group ``n`` runs, followed by a ``beta_xy``
write meant for group ``n+2``. The write waits until ``bar_start`` of
group ``n+1``, lands in the shadow register after that group's commit, and
is committed at the start of group ``n+2``.

Feeds and clock request
~~~~~~~~~~~~~~~~~~~~~~~

The four feeds move in step. A feed beat is launched only while the hub's
registered copies of all four ``feed_ready`` are high and ``gck_ack`` is
high. The hub raises ``gck_req`` as soon as it holds a gradient or brick
beat for the tiles, waits for ``gck_ack``, and keeps the request up until
its last feed beat has left.

Packer and staging
~~~~~~~~~~~~~~~~~~

Each tile's delta beats (``LANES`` deltas) enter a small queue of their
own. When every queue holds four deltas, the packer takes them out as one
egress beat, tile ``t`` in bits ``64t + 63 .. 64t``. A queue lowers its
``dlt_ready`` while it still has room for four delta beats. The status
beat of a group is put behind its 450th delta beat once ``bar_done`` for
that group has arrived. The group number counts in the hub and the color
comes from the launch.

The two 256x64 staging macros form an elastic buffer of
2 x 256 x 64 bits = 128 egress beats. With one lane the four tiles
deliver 4 x 16 = 64 bits a cycle, one beat every four cycles, so the
buffer absorbs an ``out_ready`` stall of about 512 cycles before the lanes
stall (256 cycles with two lanes).

The macros are single-port, and together they move 128 bits a cycle,
written or read. That is the full delta rate, and sending every beat
through them would take 256 bits a cycle (a write and a read for each). A
beat therefore goes straight from the packer to the egress register
whenever staging is empty and egress can take it. Staging is written only
while ``out_ready`` holds egress back. Once ``out_ready`` returns, staging
drains at one beat every two cycles. The packer waits until staging is
empty, so newer deltas back up into the queues and then the tiles. When
staging fills, ``dlt_ready`` falls and the lanes stall. For example, a
100-cycle stall stores about 50 beats. They drain in about 100 cycles with
the tiles held, so the group ends about 100 cycles late, the length of the
stall, and nothing is lost.

Top level
---------

The configuration block holds the shadow and committed registers. The
barrier keeps a queue of up to two launches, starts a group (``ctl_start``
to all four tiles, with the committed configuration) when the queue is not
empty and every tile is idle, and signals ``bar_done`` once all four tiles
have dropped ``sts_busy`` and no halo word is left in a station.

The four root clock gates come out of reset enabled. A tile's gate is
enabled while the tile is busy, while a neighbor is busy, while ``gck_req``
is high, while a group is being started, and for four cycles after all of
these end. The hub waits for ``gck_ack`` before it sends a feed beat, and
keeps ``gck_req`` high until its last feed beat has left, so no beat can
arrive at a stopped tile.

Clocks, modes and resets
------------------------

There is one clock, ``clk``, and nothing in the engine is asynchronous.
Every flip-flop has a synchronous reset or none, because the kit's scan
flops have no asynchronous reset.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - Notes
   * - ``func``
     - 943 ps
     - held at 0
     - setup at SS, hold at SS and FF
   * - ``shift``
     - 10 ns
     - free, timed as an input
     - clocks pass the clock gates, so shift paths behind them get hold
       repair

Both modes use 30 ps of setup and 8 ps of hold uncertainty with 5% OCV.

Clock tree
~~~~~~~~~~

The clock pin is mid-south, under the hub. A scripted trunk on M7 climbs
the lower arm of the central cross to the die center. There four root
clock gates drive the tile branches, and an H on M6 and M7 carries each
branch to the center of its tile, where the tile's clock pin sits on M5.
The hub's branch starts beside the same center node without a gate (a
buffer of the gate's drive takes its place) and runs back south beside the
trunk to the hub's center. Its straight length, about 158 um, matches a
tile branch (about 152 um to the center of tile 0), but its routed wire
carries about 3.0 kOhm against a tile branch's 1.8, so its buffer takes
the trunk's last stage but one and gains that stage's delay. The trunk and
the branches use double spacing at the least width, since sign-off's
extraction counts any wider wire at the least width.
The top's own registers hang on a tree from the center node that is
balanced to the hub's port registers.
Those are among the first of the hub's registers to see the clock, so the
clock stage aims the top's mean arrival at SS at the hub's tap plus the
early latency of its timing view, with buffers of about 13 ps ahead of the
top's root. Aimed at the middle of the hub's latency, the top's registers
came 54 ps after the port registers on sign-off's extraction and were the
latest clock pins of the engine. A register that placement put far from
the other registers of its clock gate joins them before the tree is built,
so that no split buffer gives it a stage of its own.

.. list-table:: Clock budget at SS
   :header-rows: 1

   * - Segment
     - Target
   * - pin to center node, including a root gate
     - 180 ps
   * - center node to each of the five taps
     - 90 ps, taps within 15 ps of each other at SS and FF
   * - tap to flip-flop inside a partition
     - 230 ps in tile and hub alike, internal spread at most 45 ps
   * - root to any flip-flop
     - 180 + 90 + 230 = 500 ps planned, against the 595 ps limit
   * - hub port registers
     - within 20 ps of their mean, at SS and FF

Flat skew is the spread of clock arrival over every register of the
engine, at each corner and without derate. Its budget is taps 15 ps plus
20 ps of insertion mismatch between partitions plus 45 ps internal spread,
80 ps against the limit of 100 ps. OCV is carried by the timing checks
instead. Two partitions share only the trunk, so each side of an
inter-partition path has 90 + 230 = 320 ps of its own latency, and 5%
derate costs about 32 ps at SS on such a path.

Stations
~~~~~~~~

Every link station captures on the falling edge, so each hop of a link
gets half a period, 471.5 ps. For setup the worst hop pays:

.. list-table:: Half-cycle hop at SS
   :header-rows: 1

   * - Item
     - ps
   * - half period
     - 471.5
   * - setup uncertainty
     - -30
   * - flat spread, worst pair
     - -80
   * - derate on 320 ps of unshared latency
     - -32
   * - clock-to-Q and setup, about
     - -70
   * - left for wire and buffers, about
     - 260

The stations of the hub links sit about halfway along the cross. The
longest hop, a hub link to a far tile, then has about 110 um of wire on
each side of its station, and the integration notes (section Partition
budgets) split each hop between the station and the partition. For hold, a hop is checked against the
edge half a period earlier, which gives 471.5 - 8 - 80 - 32, about 350 ps
before any path delay is counted. OCV on the two long branches of the
0-1 and 2-3 halo links, or of any hub link, therefore cannot break hold,
and the links should need no hold buffers.

A link costs one cycle end to end, the same for near and far tiles:

.. list-table:: Link latencies
   :header-rows: 1

   * - Event
     - Cycle
   * - halo word issued at write-back in tile ``k``
     - 0
   * - tile output register
     - 1
   * - station
     - 1.5
   * - neighbor's input register
     - 2
   * - neighbor's halo SRAM written (limit 6)
     - 3
   * - ``sts_busy`` of tile ``k`` registered low, word gone
     - 2
   * - barrier sees it through its station
     - 3
   * - barrier registers ``bar_done``
     - 4
   * - hub input register
     - 5
   * - status beat in the egress register
     - 6

The status beat therefore leaves about 3 cycles after the last halo write
of the group, against the limit of 8, with ``out_ready`` high.

Port timing
~~~~~~~~~~~

The 425 ps ingress and egress budgets are measured from the clock as the
engine's registers see it, not from the ``clk`` pin. From the pin they cannot
close: the egress registers see their clock about 500 ps after the pin,
while the budget leaves 943 - 30 - 425 = 488 ps for that latency and the
whole path. Ingress, with a minimum input delay of 0, would need about
500 ps of hold delay on each input. The constraints therefore count the
port delays from the clock at the top register nearest the mean arrival of
the top's registers, the partitions being timing views, and the projector
must clock its own port registers at that register's arrival. The top's
tree aims this mean at the hub's port registers but lands up to about
16 ps from their mean, so the figure given to the projector is the
reference register's own. The integration notes give it for SS and FF.

Root gate enables
~~~~~~~~~~~~~~~~~

Each root gate's enable comes from a top register placed beside the gate
and driving ``E`` directly. That register is on the top's tree at about
500 ps, while the gate's own clock pin is at about 130 ps, 370 ps earlier.
The enable path therefore has 943 - 370 = 573 ps, which leaves about
360 ps after clock-to-Q, the gate's setup, uncertainty, derate and a short
wire. The enable changes while the gate's clock is high and its latch is
closed, so hold is not a concern. A tile whose enable register rises at
edge ``m`` gets edge ``m+1``, which is why the hub waits for ``gck_ack``
rather than relying on the feed's valid to wake a tile.

Resets
~~~~~~

``rst_n`` is first registered in the hub and then fanned out by registers.

.. list-table:: Reset fan-out
   :header-rows: 1

   * - Stage
     - Cycles after ``rst_n`` changes
   * - hub input register
     - 1
   * - second hub register (``rst_sync_n``)
     - 2
   * - top reset register at the center, through a station
     - 3
   * - tile reset input registers, through a station
     - 4
   * - tile local reset tree (one more register stage at most)
     - 5

The root gate enables are reset to on by the top reset register, and their
four-cycle tail keeps the tile clocks running until at least cycle 7, two
cycles after the last tile stage has seen the change. At the 16-cycle
minimum length every flop at the end of the fan-out sees at least 11 edges
with reset asserted, and a register without reset behind it is flushed by
its source within two edges. The hub raises ``in_ready`` at cycle 6 after
``rst_n`` rises.

Floorplan
---------

The outline is square, 360.72 um on a side, with the four tiles two by
two in slab order, a central cross between them and the hub on the south
edge under the cross. The first estimate of the plan was 317 um. The tile
came out of its first synthesis at 6,300 um2 of standard cells with one
lane, against 3,600 um2 planned, so the outline grew with it. The sizes
below were fixed at RTL freeze and are those of the floorplan scripts.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - tiles
     - 173.688 x 146.904 um each
     - one slab each
   * - central cross
     - 11.976 um (vertical arm) and 10.728 um (horizontal arm)
     - root gates, H-tree buffers, stations, barrier, reset fan-out
   * - hub
     - 172.368 x 47.520 um, centered 4.320 um above the south edge
     - two upright staging SRAMs, ingress, feeds, packer, egress
   * - port strip
     - 4.320 um under the hub
     - the buffers of the ports that feed the hub
   * - hub channel
     - 4.320 um between the hub and the lower tiles
     - top cells and the hub links' wires
   * - corners beside the hub
     - 94.176 x 56.160 um each
     - configuration block, decoupling

Up, from the south edge, the port strip, the hub, the hub channel, two
tiles and a 10 um arm take 4.32 + 47.52 + 4.32 + 2 x 146.904 + 10 =
359.968 um. The side is rounded up to whole rows on the 48 nm track grid
as 360.72 um. The upper tiles stand on that grid 24 nm under the north
edge, which leaves the horizontal arm 10.728 um, so the middles of the two
rows of tiles lie 157.632 um apart. Across, two tiles and the arm need
only 357.376 um; the arm takes 11.976 um and the tiles stand 0.672 um
from the west edge and 0.696 um from the east. The tile's aspect ratio
(0.843) was chosen so that both sums meet in a square.

.. list-table:: Tile placement
   :header-rows: 1

   * - Tile
     - Position
     - Orientation
   * - 0
     - top left
     - R0 (N), the master
   * - 1
     - top right
     - MY (FN)
   * - 2
     - bottom right
     - MX plus MY (S)
   * - 3
     - bottom left
     - MX (FS)

Tiles are mirrored and never turned by 90 degrees, so every layer keeps
its direction. The master tile puts the feed, delta, status, control and
column-link pins on its south edge and the across-link pins on its east
edge, both at the corner nearest the die center. Mirroring brings every
tile's pins to the cross, and one tile constraint set holds in all four
placements.

The SRAMs have their pins on one long edge on M4, and their M4 supply
stripes must cross the partition's M5 straps, so they stand upright only.
A partition routes only up to M5, and M5 is the only layer that can cross
a macro, so a pin edge that faces another macro column has no way out.
The first plan of four columns along the west edge (126 um tall) failed
on that: in a tile about 130 um high its pin edges faced each other with
no exit. The master tile therefore holds five columns of at most 84 um
along its north edge, from the west corner:

.. list-table:: Tile SRAM columns, west to east
   :header-rows: 1

   * - Column
     - Macros
     - Pins face
   * - 1
     - ring SRAM (256x128)
     - east, into a 12 um pin channel
   * - 2
     - ring SRAM (256x128)
     - west, into the same channel
   * - 3
     - two 256x64
     - east, into a second channel
   * - 4
     - two 256x64
     - west, into that channel
   * - 5
     - two 256x64
     - east, toward the lanes

The routed tile changed this once more. The lower SRAM of the fourth
column turns to face east into a third pin channel of its own, with the
last column's lower SRAM east of it, so the second channel's mouth carries
the nets of three SRAMs (417) rather than four (556), which the global
router could not pass through its 12 um. The two SRAMs of a column stand
two M4 pitches (96 nm) apart, because the upper one's lowest read pin lies
48 nm above its edge and M4 wants 72 nm to the lower one's obstruction.
The floorplan script of the tile is the reference for the exact places.

Each channel opens south onto the band under the columns, which carries
the routes between the SRAMs, the lanes and the pins at the south-east
corner. The tile's clock pin is on M5 above the middle of that band, at
the same point of the outline in every mirrored copy, so the H-tree taps
stay symmetric. In the hub the two staging macros stand upright at the two
ends of the strip with their pins facing inward, because a 42 um macro in
a 48 um strip leaves no room for routes beside it.

Utilization is standard-cell area, taps included, plus macro area, over
the core area. The planning averages are 0.15 um2 a tile cell and
0.13 um2 a hub cell.

.. list-table:: Partition areas
   :header-rows: 1

   * - Partition
     - Cells
     - Macros
     - Target
     - Core area
   * - tile
     - 24,000 x 0.15 = 3,600 um2
     - 6 x 702 + 2 x 1,404 = 7,022 um2
     - 54%
     - 10,622 / 0.54, about 19,700 um2 (153 x 129)
   * - hub
     - 18,000 x 0.13 = 2,340 um2
     - 2 x 702 = 1,404 um2
     - 52%
     - 3,744 / 0.52, about 7,200 um2 (150 x 48)

These planning figures were re-derived from the first synthesis: the
tile's standard cells take 6,304 um2 (one lane) and the hub's about
2,410 um2 (3,815 um2 with its two macros), which gives the tile and hub outlines in the table above at 54%
and 52%. The areas are fixed again at RTL freeze. Channels
without cells are at most 12 um.

All external pins land on the die's south edge under the hub, ingress west
of the clock pin and egress east of it, with reset and scan beside the
clock. Each stream has about 258 pins in about 75 um, one pin every
0.29 um, about six M5 tracks.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Routing
     - Power
   * - tile, hub
     - M1 to M5
     - grid ends on M5 straps; their pieces under the top's M8 straps
       are the partition's supply pins
   * - top
     - M1 to M7, H-tree on M6 and M7
     - M8/M9 mesh joined to the partitions' M5 straps by via stacks,
       fed at bump points on M9 at a 40 um pitch

The bump pitch gives 9 x 9 points over the engine, half of them
``VDD`` and half ``VSS``.

Static IR drop is 2.5% per rail in all. The drops of the two levels add,
so the budget is split 1.9% for the top grid and 0.6% inside each
partition. The first split was 1.5% and 1.0%. It was moved because the
partitions measured 0.36% (tile) and 0.22% (hub) in their own sign-off
runs, while the top carries every partition's current from the bumps.

The two levels meet at supply rows. The top's M8 straps run east to west
at a 6.568 um pitch a net, 1.6 um wide, ``VDD`` on the middle row of every
tile and ``VSS`` half a pitch away. The pitch is 1/24 of the distance
between the two rows of tiles (157.632 um), so both rows of tiles have a
``VDD`` strap through their middle. Each partition's supply pins are the
pieces of its M5 straps under these rows, 1.6 um long, and the top's via
stacks land on exactly those pieces. A tile has 21 ``VDD`` and 22 ``VSS``
rows on each of its 32 straps a net. Because the pattern is symmetric about
a tile's middle row, the copies mirrored about that row (MX) find the
same net over the same pins. The hub is never mirrored and takes the rows
where they fall on it, 4.320 um above the engine's south edge.

A tile draws 61.7 mW at the workload and the hub 15.9 mW, from their own
sign-off runs, about 88 and 23 mA a rail.

This places a partition's current where the metal joins in the drop
analysis of both levels. A partition's own run feeds it over its pins, and
the top's run puts the partition's power in at the centre of every pin
piece, which is a via stack. With pins along the whole straps, the top's
analysis put each tile's current in at the straps' middle and ran it along
0.12 um of M5 to the nearest stack, about a third of the top's drop.

A stack from M5 to M8 crosses M6 and M7. The deck allows M6 at most
0.64 um across its direction, so every cut layer of a stack has at most
eight rows (0.60 um) under the 1.6 um strap, and each array stays inside
the landing of the one below. That costs about 1 mV at a tile (some 700
stacks a net, 3.5 ohm each).

SRAMs are counted at 2.0 mW per 256x64 and 3.5 mW per 256x128:

.. list-table:: Macro power
   :header-rows: 1

   * - Partition
     - Macros
     - Power
   * - tile
     - 6 x 2.0 + 2 x 3.5
     - 19 mW
   * - hub
     - 2 x 2.0
     - 4 mW
   * - engine
     - 4 x 19 + 4
     - 80 mW

Power and idle
--------------

The engine is idle when it is configured and waiting at the barrier. The
target is idle standard-cell power at most 15% of the sustained
workload's.

Gating works at two levels. The root gates stop a tile's whole branch
when the tile has no work (the rule is in the section Top level). Inside
the partitions, datapath registers are gated by their valid bits through
``vue_clock_gate``, so a lane stage with nothing in it holds still even
while its tile runs. The hub gates everything except its port registers
and control.

The tiles hold 4 x 24,000 of the 124,000 cells, about 77%, so in idle
their clock and flop power is gone and only their leakage remains. What
still switches is the trunk, the hub's branch with its port registers and
control, and the top's control. Leakage of all cells is then the largest
part of idle power, which is one more reason to keep the SLVT share low.
The ratio is taken from the workload run's activity and an idle run.

Scan and test
-------------

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
   * - tile
     - 3 each, 12 in all
   * - hub
     - 2
   * - top
     - 2
   * - engine
     - 16

Synthesis keeps plain flip-flops. Scan flops are swapped in after the
floorplan, and chains are stitched by location after the first global
placement, in each partition and at the top. The scan ports stand in each
partition's RTL with their outputs tied low, so the abstract and the RTL
agree. Clock gates take ``scan_en`` on ``SE``, so every flop shifts. Shift
runs at 100 MHz.

Only the top has falling-edge flops (the stations), and they go together
at the end of its chains. Where a rising-edge flop ``P`` feeds a
falling-edge flop ``N`` directly, one captured bit is lost. After a
capture ``P`` holds ``a`` and ``N`` holds ``b``. At the first shift edge
``P`` takes a new value, and half a cycle later ``N`` copies that value,
so ``a`` is never seen. A lockup latch that is transparent while the clock
is low is therefore placed between the last rising-edge flop and the first
falling-edge flop. ``N`` then still sees ``a`` at the falling edge, and
``P``'s new value passes only after it. The falling-to-rising step needs
no latch, since it already has half a cycle. Every chain ends on one
rising-edge flop ahead of ``scan_out``, so ``scan_out`` keeps a full-cycle
path in ``func``.

The chain order of a mixed chain is then:

#. rising-edge flops, stitched by location;
#. the lockup latch;
#. the station flops, falling edge;
#. one rising-edge flop;
#. ``scan_out``.

Dual-lane derivative
--------------------

The dual-lane derivative is revision B built with two lanes in every tile
(``LANES = 2``). It keeps the clock, the engine's ports and beats, the
placement rules, the latencies and the limits of the released engine, and
a group may take at most 980 cycles. Every level carries spare-cell groups
(``spare_*``) for later metal-only fixes. The released builds stay
buildable beside it.

The lock holds the released RTL, model and bench, so make applies
revision B's patches and then ``eco/dual_rtl.patch`` and
``eco/dual_tb.patch`` to copies under ``build/dual``. The bench patch only
adds checks. ``make dual-TARGET`` runs any released rule on the
derivative, and its sign-off configurations are ``vue_tile_dual``,
``vue_hub_dual`` and ``vue_top_dual``. What changes on the links between
the levels is in the interface specification, section Dual-lane grade.

Barrier
~~~~~~~

With one lane the ring holds the next group's gradient beats back, and the
last of them is in before the running group completes. With two lanes the
hub takes the next group's header as soon as the running group's beats are
in, so the next group's 900 beats are still streaming into the rings when
the running group completes. A tile is not idle while feed beats arrive,
and a barrier that waits for idle tiles lost 860 cycles once in the
workload, which then took 1,089 cycles a group.

The derivative's barrier therefore starts a launch that is already queued
when a group completes in the next cycle, without waiting for idle tiles.
Such a launch was taken at ingress while the completing group was
outstanding, so no brick load can lie between the two groups. A launch
that arrives later still waits for idle tiles, which keeps the rule that a
brick load lands before the next group starts. The same patch gives the
hub's packer a color register of its own. It used ``cfgw_data`` bit 0,
whose register also drives a pin, and that path was the hub's worst in
synthesis.

With this barrier a group runs through the steps in the table of section
Algorithm and schedule, 943 cycles in steady state. The lanes, not
ingress, set that time. In the workload the feed never waited for
``feed_ready`` and the lanes never stopped for ``dlt_ready``. Filling the
next group's window during the lane tail would save about 19 cycles a
group, but it would read the halo planes before the barrier has seen every
halo word of the previous group land, so we leave it out.

Synthesis and outlines
~~~~~~~~~~~~~~~~~~~~~~

The RTL of the derivative was frozen with the barrier above. The table
compares its synthesis (``make dual-synth``, ``build/dual/synth``) with
release 1.2's one-lane synthesis by the same script (run records First
synthesis of the dual-lane derivative and RTL freeze and outlines of the
dual-lane derivative).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, one lane
     - Cells, two lanes
     - Registers, two lanes
     - Area with macros, two lanes (um2)
   * - tile
     - 37,023
     - 57,240
     - 15,232
     - 15,998.5
   * - hub
     - 12,709
     - 13,414
     - 6,700
     - 4,021.0
   * - top
     - 2,726
     - 2,853
     - 1,381
     - 476.7

The tile's standard cells grow from 6,051 to 8,976 um2 beside the same
7,022 um2 of SRAMs. The hub and the top grow only by the delta links,
which carry two deltas a beat. Synthesis expects the tile to meet the
clock with 1 ps to spare, and misses it by 17 ps in the hub and 7 ps in
the top on the same kinds of path that layout closed in release 1.3.

The floorplan derives each core from the cells it reads, the taps it adds
and the macros, at 54% for the tile and 52% for the hub, as in the released
engine. At the freeze the tile read 9,118.8 um2 of cells and 7,022.4 um2 of
macros, for a core of 30,196.7 um2. Its height over width (0.846) is a
setting, chosen so that the engine comes out square with both arms of the
cross between 10 and 12 um and the tile middles on supply rows. The hub
keeps the strip's height, and its width is derived from its netlist at
every build, so it follows the hub's growth.

.. list-table:: Outlines at the freeze
   :header-rows: 1

   * - Region
     - Dual-lane
     - Released
   * - tile
     - 191.400 x 162.024 um
     - 173.688 x 146.904 um
   * - hub
     - 176.256 x 47.520 um
     - 172.368 x 47.520 um
   * - engine
     - 393.120 um square
     - 360.720 um square
   * - vertical arm
     - 10.296 um
     - 11.976 um
   * - horizontal arm
     - 10.200 um
     - 10.728 um
   * - supply row pitch
     - 6.624 um
     - 6.568 um
   * - between the tile middles
     - 172.224 um, 26 rows
     - 157.632 um, 24 rows

The lower tiles stand 56.160 um above the south edge as released, over the
port strip, the hub and the hub channel. The upper tiles stand 26 supply
rows higher, which leaves 2.712 um of the top's rows above them. The
sign-off configurations hold the outlines as area goals (tile 31,012, hub
8,376 and engine 154,544 um2). The power grids, the clock tree and the
stations toward the far tiles are sized again for these outlines (design
review, Review of the dual-lane derivative).
