Pronghorn-VUE interface
=======================

Pronghorn-VUE updates one 32x32x16 super-voxel at a time. The projector
streams packets in on a 256-bit ingress port (gradients, brick loads and
configuration writes) and takes voxel deltas and group-complete status from
a 256-bit egress port. This document gives everything that is visible at the
engine's ports, bit for bit, and is the reference for the bench and the
reference model in ``model/``.

This is revision B of the interface. It differs from revision A, the
interface of release 1.2, only in the status beat, which now also carries
for every tile the number of the group's voxels that changed (see Egress
packets). Revision A sends 0 in those bits. Revision B's changes to the RTL, the
reference model and the bench are the patches in ``eco/``, which the build
applies to copies of release 1.2's files. The dual-lane grade, with two
lanes in every tile, keeps every port of revision B and is described in
Dual-lane grade at the end.

Ports
-----

All ports are synchronous to ``clk``. Every top-level port is registered
inside the stream hub. Inputs pass only a buffer on their way to a
flip-flop. ``out_data`` comes from one of two output registers through a
2:1 multiplexer, so that ``out_ready`` reaches only three flip-flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - functional clock, 943 ps; 10 ns during scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - ingress beat accepted when ``in_valid`` and ``in_ready`` are both high
   * - ``in_data``
     - in
     - 256
     - ingress beat
   * - ``out_valid``
     - out
     - 1
     - egress beat valid
   * - ``out_ready``
     - in
     - 1
     - egress beat taken when ``out_valid`` and ``out_ready`` are both high
   * - ``out_data``
     - out
     - 256
     - egress beat
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; held at 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Both streams follow the usual valid/ready rule. The engine never lowers
``out_valid`` or changes ``out_data`` while a beat waits for ``out_ready``.
The projector may raise and lower ``in_valid`` freely, and ``in_ready`` may
fall in any cycle.

The clock that the projector uses for these ports must reach its registers
at the arrival that the engine's port budgets count from, which the
integration notes (Clock and ports) give for each grade at SS and FF.

Voxels and memories
-------------------

A super-voxel is 32 (x) by 32 (y) by 16 (z) voxels. Tile ``k`` (0 to 3) owns
the slab ``z = 4k .. 4k+3``, whose local planes are ``z = 0 .. 3``. Each tile
also holds two halo planes: the plane below its slab (local ``z = -1``, the
upper plane of tile ``k-1``) and the plane above it (local ``z = 4``, the
lower plane of tile ``k+1``).

A voxel is a 16-bit value in ``0 .. 32767``. Values above 32767 must not be
loaded. Every memory of a tile holds one plane, 256 words of 64 bits:

* word address ``8*y + x/4`` (integer division);
* voxel ``x`` in bits ``16*(x mod 4) + 15 .. 16*(x mod 4)``.

.. list-table:: Memory codes of a brick load
   :header-rows: 1

   * - Code
     - Memory
   * - 0 .. 3
     - slab plane ``z = code``
   * - 4
     - halo below (``z = -1``)
   * - 5
     - halo above (``z = 4``)
   * - 6, 7
     - none; the data beats are consumed and dropped

The outer ring (``x`` or ``y`` equal to 0 or 31) is loaded and never
written by the engine. The halos of tiles 1 to 3 (below) and 0 to 2 (above)
are written by the engine during groups, as copies of the neighbor's
boundary plane. Loads must keep them equal to that plane whenever a group
starts; otherwise the results are undefined. The halo below tile 0 and the halo above tile 3 change only
by brick loads.

Memories are not reset. A group run before every memory has been loaded
computes on unknown data.

Ingress packets
---------------

A packet starts with a header beat. Bits ``255 .. 248`` of the header give
its type. A header with any other type is a single beat and is dropped.
Bits that the tables do not name are ignored.

.. list-table:: Header types
   :header-rows: 1

   * - Type
     - Packet
     - Beats after the header
   * - ``8'h01``
     - gradient
     - 900
   * - ``8'h02``
     - brick load
     - ``count``
   * - ``8'h03``
     - configuration write
     - 0

Gradient packet
~~~~~~~~~~~~~~~

.. list-table:: Gradient header
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``color``: the group's color ``c``

A group of color ``c`` updates, in every tile, the voxels with ``x`` and
``y`` in ``1 .. 30`` and ``(x + y + 4k + z) mod 2 = c``: 1,800 voxels a
tile. The sweep order of a tile's group is ``y`` from 1 to 30, then ``z``
from 0 to 3, then ``x`` ascending. Entry ``n`` (0 to 1,799) of a tile is the
``n``-th voxel in that order.

Data beat ``b`` (0 to 899) carries entries ``2b`` and ``2b+1`` of every
tile. Tile ``t``'s entry ``2b+e`` lies in bits ``64t + 32e + 31 .. 64t + 32e``:

.. list-table:: Gradient entry
   :header-rows: 1

   * - Bits of the entry
     - Field
   * - 15 .. 0
     - ``g``, back-projected gradient, two's complement
   * - 31 .. 16
     - ``h``, data-term curvature, unsigned

Brick load packet
~~~~~~~~~~~~~~~~~

.. list-table:: Brick load header
   :header-rows: 1

   * - Bits
     - Field
   * - 2 .. 0
     - ``memory``, as in the table of memory codes
   * - 15 .. 8
     - ``start``, first word address
   * - 24 .. 16
     - ``count``, number of data beats (0 to 256)

Data beat ``i`` writes word ``(start + i) mod 256`` of the selected memory
in every tile. Tile ``t``'s word is bits ``64t + 63 .. 64t``. A whole
super-voxel load is six packets of 256 beats, memories 0 to 5.

Configuration write
~~~~~~~~~~~~~~~~~~~

.. list-table:: Configuration header
   :header-rows: 1

   * - Bits
     - Field
   * - 7 .. 0
     - ``address``
   * - 47 .. 16
     - ``data``

.. list-table:: Configuration registers
   :header-rows: 1

   * - Address
     - Register
     - Bits used
     - Reset value
   * - 0
     - ``huber_t``, the Huber threshold ``T``
     - 14 .. 0
     - 256
   * - 1
     - ``beta_xy``, weight of the four in-plane neighbors
     - 7 .. 0
     - 16
   * - 2
     - ``beta_z``, weight of the two neighbors across planes
     - 7 .. 0
     - 8

A write to any other address is dropped. Registers cannot be read.

Egress packets
--------------

For every group the engine sends 450 delta beats and then one status beat.
Groups are answered in the order of their gradient packets.

Delta beat ``j`` (0 to 449) carries entries ``4j .. 4j+3`` of every tile.
The delta of tile ``t``'s entry ``4j+i`` lies in bits
``64t + 16i + 15 .. 64t + 16i``, as a two's-complement value
``x' - x``.

.. list-table:: Status beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15 .. 0
     - group number: groups completed since reset, before this one, modulo 65,536
   * - 16
     - the group's color
   * - 42 .. 32
     - ``moved`` of tile 0
   * - 106 .. 96
     - ``moved`` of tile 1
   * - 170 .. 160
     - ``moved`` of tile 2
   * - 234 .. 224
     - ``moved`` of tile 3
   * - 255 .. 248
     - ``8'hA5``

All other bits of the status beat are 0.

``moved`` of tile ``t`` lies in bits ``64t + 42 .. 64t + 32``. It is the
number of the tile's 1,800 entries of the group whose delta is not zero,
0 to 1,800, unsigned. It counts exactly the deltas of the group's own 450
delta beats. An ``out_ready`` stall anywhere in the group or around its
status beat does not change it, and with two gradient packets outstanding no
delta of the next group is counted, nor any of the group before. Since a
reset clears the counts (see Reset), the first status beat after a reset
counts only deltas of its own group. Revision A sends 0 in these bits.

For example, load every voxel of every memory with 16384 and keep the reset
configuration. A first group of color 0 whose entries all carry ``g = 32767``
and ``h = 1`` sees every neighbor equal to its voxel, so ``N = 32767``,
``D = 20736`` and ``q = 404``: every entry moves by -404. Its status beat
has group number 0, color 0 and ``moved`` 1,800 (``11'h708``) in every tile::

   256'hA5000708_00000000_00000708_00000000_00000708_00000000_00000708_00000000

Read the other way, the status beat

::

   256'hA5000011_00000000_000004D2_00000000_00000000_00000000_00000708_00010005

is that of group number 5, of color 1, in which 1,800 entries of tile 0,
none of tile 1, 1,234 of tile 2 and 17 of tile 3 moved.

The update
----------

For a voxel ``x`` of the group with gradient ``g`` and curvature ``h``, and
the committed configuration ``T``, ``beta_xy`` and ``beta_z``, the engine
computes the following in exact integer arithmetic. The six face neighbors
``n_j`` are taken in the order west (``x-1``), east (``x+1``), north
(``y-1``), south (``y+1``), below (``z-1``) and above (``z+1``); below and
above come from the halo planes at local ``z = 0`` and ``z = 3``. Every
neighbor is of the other color, so its value is the one from before the
group.

#. ``d_j = x - n_j`` and ``a_j = |d_j|``.
#. ``p_j = min(T, max(-T, d_j))``.
#. ``w_j = 256`` when ``a_j <= T``, else ``w_j = ceil(256 * T / a_j)``.
   This is the Huber weight in units of 1/256, rounded up so that the
   surrogate still majorizes the prior.
#. ``b_j = beta_xy`` for the first four neighbors and ``beta_z`` for the
   last two.
#. ``N = g + sum_j b_j * p_j`` (signed) and ``D = 256 * h + sum_j b_j * w_j``
   (unsigned).
#. When ``D = 0`` the voxel keeps its value.
#. Otherwise ``q = min(32768, floor(256 * |N| / D))``, ``s = q`` when
   ``N >= 0`` and ``s = -q`` when ``N < 0``, and
   ``x' = min(32767, max(0, x - s))``.
#. The delta is ``x' - x``.

The quotient is truncated toward zero. Limiting it to 32,768 does not
change ``x'``, because any larger step clips ``x`` at the same bound.
``N`` fits in 27 bits with its sign and ``D`` in 25 bits.

Examples (``beta_xy = 16``, ``beta_z = 8``, ``T = 256``):

* ``x = 1000``, all neighbors 1000, ``g = 512``, ``h = 1``: ``N = 512``,
  ``D = 256 + 4*16*256 + 2*8*256 = 20736``, ``q = floor(131072 / 20736) = 6``,
  ``x' = 994``, delta ``-6``.
* The same voxel with ``h = 0`` and ``beta_xy = beta_z = 0``: ``D = 0``,
  delta 0.
* ``x = 0``, ``g = 100``, ``h = 1``, all neighbors 0: ``q = 1`` would give
  ``-1``, so ``x' = 0``, delta 0.

Ordering
--------

The engine takes packets in the order in which they arrive, with these
rules where they meet on one resource. A held packet waits at the head of a
four-beat input queue, so its header and at most three beats behind it are
taken before ``in_ready`` falls.

* A configuration write is held at ingress until the group of every
  gradient packet received before it has started. It then updates a shadow
  register, and the shadow registers are committed when the next group
  starts. A group therefore uses the last values written before
  its gradient header, and never a mixture.
* A brick load is held at ingress until the group of every gradient packet
  received before it has completed, and its last word is written before the
  next group starts.
* A gradient header is held at ingress while two gradient packets are
  outstanding (received and not completed).
* The status beat of a group follows its 450 delta beats.
* The projector must take egress beats without waiting for ``in_ready``,
  since a held packet waits for earlier groups, whose deltas must leave
  first.
* Within a tile, a halo word that arrives from a neighbor takes its halo
  memory in the cycle it arrives, ahead of any read. Since a group reads
  only voxels of the other color, the order of the two is free and does not
  change a result.

Timing of a group
-----------------

A tile retires ``LANES`` updates a cycle (``LANES`` is 1 in the shipped
build, and 2 is also supported). With ``out_ready`` high and gradients
streamed back to back, a group takes at most 980 cycles with two lanes and 1,960 with one, counted
over at least four groups from the first gradient beat to the last status
beat.

* A boundary word written back in one tile is written into the
  neighbor's halo memory at most 6 cycles later.
* The status beat of a group leaves on egress at most 8 cycles after the
  last halo write of the group, when ``out_ready`` is high.

Egress stalls
-------------

The tiles go on retiring updates while ``out_ready`` is low, until the engine
can hold no more deltas. Behind the port it holds 143 beats:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Beats
   * - output registers
     - 2
   * - output queue
     - 4
   * - staging memories (two 256x64 macros side by side, two entries a beat)
     - 128
   * - delta queues (eight words of four deltas a tile)
     - 8
   * - packer's beat register
     - 1

Only when all 143 beats are held do the lanes stop. From an engine that holds
nothing, that is 572 updates a tile, or 572 cycles with one lane. When
``out_ready`` rises again the held beats leave first. Staging makes one
access a cycle and a beat takes two, so the held beats leave at about one
every two cycles, and all of them within 300 cycles while ``out_ready`` stays
high. New deltas follow them.

For example, a stall of 1,000 cycles that starts at delta beat 20 of a group
stops the lanes after about 570 cycles. In the 300 cycles after ``out_ready``
rises, at least the 143 held beats leave.

Clock gating
------------

Each tile's branch of the clock passes a root clock gate at the center of the
engine, so a tile with no work gets no clock edges. The hub's branch is not
gated at the root. The hub keeps its port registers and control on the
free-running clock and gates its datapath registers by their own valid bits.
A stopped tile keeps every register and memory, so gating changes no delta
and no status beat. At the ports it shows only in the cycles in which a
packet's beats are taken. The gates are what meets the idle power target of
the design plan (Power and idle), which is measured with the engine
configured and waiting at the barrier.

Below, edge ``n`` is the ``n``-th rising edge of ``clk``, and a register's
value "after ``n``" is the one it takes at that edge. The links between the
hub, the tiles and the top pass falling-edge stations, which add no cycle. A
register that changes at edge ``n`` in one partition is seen by a register of
another partition at edge ``n+1``.

Root gates
~~~~~~~~~~

The root gate of tile ``k`` has an enable register and a hold counter beside
it. Tile ``k`` gets edge ``n+1`` exactly when ``enabled`` is 1 after edge
``n``.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset value
     - Value after each edge
   * - ``hold``
     - 3
     - 4
     - 4 when ``wake`` is high, else one less, down to 0
   * - ``enabled``
     - 1
     - 1
     - 1 when ``wake`` is high or ``hold`` was not 0 before the edge

``wake`` is the OR of the terms below, each the value that its register took
at the previous edge.

.. list-table:: Wake terms of the root gate of tile ``k``
   :header-rows: 1

   * - Term
     - High while
   * - ``sts_busy`` of tile ``k``
     - the tile has a group in progress
   * - ``sts_idle`` of tile ``k`` low
     - the tile has any work: a feed beat, a halo word, a prefetch read, a
       write-back or a delta not yet sent
   * - ``sts_busy`` of tile ``k-1`` or ``k+1``
     - a neighbor may still send halo words
   * - ``gck_req`` of the hub
     - the hub holds a beat that may need the tiles
   * - launch pending in the barrier
     - a group is launched and has not started
   * - ``ctl_start`` of tile ``k``
     - the barrier starts a group
   * - ``feed_valid`` of tile ``k``
     - a feed beat is on its way to the tile
   * - ``lkx_in_valid`` or ``lky_in_valid`` of tile ``k``
     - a halo word is on its way to the tile

So when ``wake`` is high at edge ``W`` for the last time, the tile gets every
edge up to ``W+5`` and none after it until ``wake`` rises again. When
``wake`` rises at edge ``R``, the tile gets edge ``R+1``. A tile is stopped
only after it has sent its last delta and halo word and reports
``sts_idle``.

The gates take their reset from the top's copy of ``rst_n``, which passes two
registers in the hub, a station and the reset fan-out register. When ``r`` is
the first edge that sees ``rst_n`` low, the gates are in reset from edge
``r+3``, so ``enabled`` is 1 from then on and every tile gets its reset by
edge ``r+4``. When ``q`` is the first edge that sees ``rst_n`` high again,
the gates leave reset at edge ``q+3`` and the tiles at ``q+4``. A tile
reports ``sts_idle`` low through its reset, so the tiles get every edge up
to ``q+9``. The minimum reset length of 16 cycles covers the three edges
before the gates are enabled.

Clock requests of the hub
~~~~~~~~~~~~~~~~~~~~~~~~~

The hub sends a feed beat only once every tile branch has run for two
cycles. It asks for the clocks with ``gck_req`` and the top answers with
``gck_ack``.

.. list-table::
   :header-rows: 1

   * - Register
     - Place
     - 1 after edge ``n`` when
   * - ``gck_req``
     - hub
     - a beat is taken at edge ``n`` or ``n-1``, the input queue holds a beat
       after ``n``, the parser is inside a gradient or brick load packet, or
       a feed beat leaves at ``n``
   * - ``gck_ack``
     - top
     - ``gck_req`` was 1 after ``n-1``, and every root gate was enabled after
       both ``n-1`` and ``n-2``
   * - ``gck_ack`` port register
     - hub
     - ``gck_ack`` was 1 after ``n-1``, which lets a feed beat leave at
       ``n+1``

The barrier likewise starts a group only while every branch has run for two
cycles. Configuration writes, and the data beats of brick loads to memory
codes 6 and 7, need no feed beat and never wait for ``gck_ack``.

Seen at the ports
~~~~~~~~~~~~~~~~~

A packet whose header is taken at edge ``P`` finds the tiles running when
they get edge ``P+1`` through an earlier wake term, and has to restart them
otherwise. A restart costs two cycles: the first feed beat leaves at edge
``P+5`` instead of ``P+3`` (``P+4`` when a beat taken at ``P-1`` began the
restart, which still shows the running row). With the input queue empty and the beats offered
back to back, a brick load of six or more data beats shows the difference on
``in_ready``.

.. list-table::
   :header-rows: 1

   * - Tiles at the header
     - Beats taken, in edges after the header's
   * - running
     - 0, 1, 2, 3, 4, 5, 6
   * - restarted
     - 0, 1, 2, 3, 4, 6, 7 (none at edge 5, where ``in_ready`` is low)

The last tile edge after each kind of activity follows from the rules above.
Each row assumes that every branch had stopped before the activity and that
nothing else is offered.

.. list-table::
   :header-rows: 1

   * - Activity
     - Last tile edge
     - Because
   * - configuration write taken at edge ``A``
     - ``A+7``
     - ``gck_req`` is 1 after ``A`` and ``A+1``
   * - brick load of one data beat, taken at edge ``A``
     - ``A+12``
     - the beat restarts the tiles and leaves at ``A+4``, and the tile
       reports ``sts_idle`` low after ``A+6``
   * - group with ``out_ready`` high throughout, status beat taken at ``S``
     - ``S``
     - the tiles' last wake term is high at ``S-5``
   * - reset, ``rst_n`` first seen high at edge ``q``
     - ``q+9``
     - as above

For example, a configuration write taken at edge 100 followed by a brick load
whose header is taken at edge 105 finds the tiles running, and the load's
beats are taken at edges 105 to 111. With its header at edge 107 it restarts
them, and no beat is taken at edge 112. A packet that arrives while the
engine waits at the barrier always restarts the tiles.

Reset
-----

``rst_n`` is synchronous and active low, and must stay low for at least
16 cycles of ``clk``. With ``r`` the first edge that sees ``rst_n`` low,
``in_ready`` and ``out_valid`` are 0 after edge ``r``, and an ingress beat
taken at ``r`` is dropped. With ``q`` the first edge that sees it high
again, ``in_ready`` rises after edge ``q+5``, so the first beat can be
taken at edge ``q+6``.

A reset empties every packet in flight, clears the configuration registers
to their reset values, clears the group number, the outstanding groups and
the changed-voxel counts, and leaves memory contents undefined. There is
only one clock domain, so this is the only reset.

Scan
----

``scan_en`` selects the scan path of every flip-flop. With ``scan_en`` high
and the clock at 10 ns, each ``scan_in`` bit shifts through its chain to
the matching ``scan_out`` bit. Chain lengths are given in the integration
notes. ``scan_en`` must be 0 in functional operation.

Dual-lane grade
---------------

The dual-lane grade is revision B built with two lanes in every tile
(``LANES = 2``). Its RTL and bench changes are further patches in ``eco/``,
applied after revision B's. A tile issues entries ``2m`` and ``2m+1`` of a
group in the same cycle, so it retires the group's 1,800 updates in 900
cycles. A group can start as soon as the previous one completes, even
while its own gradient beats are still streaming into the tiles. The limit
on the time of a group is 980 cycles (see Timing of a group).

At the engine's ports nothing changes. Every packet, field and bit position
given above holds with two lanes, and so do the beat counts and the order:

* a group is answered with 450 delta beats and then one status beat;
* delta beat ``j`` carries entries ``4j .. 4j+3`` of every tile, entry
  ``4j+i`` of tile ``t`` in bits ``64t + 16i + 15 .. 64t + 16i``;
* the status beat has the same fields, and ``moved`` counts exactly the
  deltas of the group's own 450 delta beats;
* the root gate, clock request and reset rules are unchanged.

The differences are on the delta link between a tile and the hub, whose
width follows the lane count, and in how soon an egress stall stops the
lanes.

.. list-table:: Differences from revision B with two lanes
   :header-rows: 1

   * - Item
     - Revision B, one lane
     - Dual-lane grade
   * - ``dlt_data`` of a tile
     - 16 bits, one delta a beat, 1,800 beats a group
     - 32 bits, two deltas a beat, 900 beats a group
   * - ``dlt_data`` of the hub
     - 64 bits, tile ``t`` in bits ``16t + 15 .. 16t``
     - 128 bits, tile ``t`` in bits ``32t + 31 .. 32t``
   * - lanes stopped by an egress stall, from an engine that holds nothing
     - after about 572 cycles
     - after about 286 cycles

A delta link beat carries entry ``2m`` in bits 15 .. 0 and entry ``2m+1``
in bits 31 .. 16. The hub joins two link beats into each 64-bit word of
four deltas, the earlier beat in the low half, so the egress beat is the
same as with one lane. For example, in the first group of the bench's
workload tile 0 sends the link beats ``32'hFF280054`` and
``32'hFFD90047``, which are the deltas +84, -216, +71 and -39 of entries 0
to 3. Delta beat 0 of that group is::

   256'h00000062_003000A4_0014FFB1_FFDCFF87_0059FF8E_FECEFE30_FFD90047_FF280054

with tile 0's word ``64'hFFD90047_FF280054`` in bits 63 .. 0. After the
group's 450 delta beats comes its status beat::

   256'hA500069E_00000000_000006AB_00000000_00000699_00000000_00000690_00000000

which is group number 0 of color 0, in which 1,680 entries of tile 0, 1,689
of tile 1, 1,707 of tile 2 and 1,694 of tile 3 moved. The all-moving
example in Egress packets gives the same status beat with two lanes.

The engine still holds 143 beats behind the port in a stall, which are
572 updates a tile, but two lanes fill them in half the time. A stall of
1,000 cycles that starts at delta beat 20 of a group stops the lanes after
about 280 cycles instead of 570. The held beats leave at the same rate
as with one lane once ``out_ready`` rises.
