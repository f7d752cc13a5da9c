Pronghorn-VUE interface
=======================

Pronghorn-VUE updates one 32x32x16 super-voxel at a time. The projector
streams packets in on a 256-bit ingress port (gradients, brick loads and
configuration writes) and takes voxel deltas and group-complete status from
a 256-bit egress port. This document gives everything that is visible at the
engine's ports, bit for bit, and is the reference for the bench and the
reference model in ``model/``.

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
at the same time as the engine's port registers receive theirs. The timing
section of the integration notes gives that arrival for each corner.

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
boundary plane. The halo below tile 0 and the halo above tile 3 change only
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
   * - 255 .. 248
     - ``8'hA5``

All other bits of the status beat are 0.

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
rules where they meet on one resource:

* A configuration write is held at ingress (``in_ready`` low) until the
  group of every gradient packet received before it has started. It then
  updates a shadow register, and the shadow registers are committed when the
  next group starts. A group therefore uses the last values written before
  its gradient header, and never a mixture.
* A brick load is held at ingress until the group of every gradient packet
  received before it has completed, and its last word is written before the
  next group starts.
* A gradient header is held at ingress while two gradient packets are
  outstanding (received and not completed).
* The status beat of a group follows its 450 delta beats.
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

Reset
-----

``rst_n`` is synchronous and active low, and must stay low for at least
16 cycles of ``clk``. While it is low, and until the reset has reached every
partition after it rises, ``in_ready`` and ``out_valid`` are low. The first
beat can be accepted at most 8 cycles after ``rst_n`` rises.

A reset empties every packet in flight, clears the configuration registers
to their reset values, clears the group number and the outstanding groups,
and leaves memory contents undefined. There is only one clock domain, so
this is the only reset.

Scan
----

``scan_en`` selects the scan path of every flip-flop. With ``scan_en`` high
and the clock at 10 ns, each ``scan_in`` bit shifts through its chain to
the matching ``scan_out`` bit. Chain lengths are given in the integration
notes. ``scan_en`` must be 0 in functional operation.
