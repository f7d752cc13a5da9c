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

The window keeps three full rows for each plane (``y-1``, ``y`` and
``y+1``) and row ``y`` of each halo plane. As soon as the last entry of a
plane's row step has been issued, that plane's ``y-1`` buffer is free and
is loaded with row ``y+2`` (eight reads). The halo buffers are reloaded the
same way after planes 0 and 3. Each buffer has a loaded flag, and an entry
is issued only when all the buffers it reads are loaded. A halo word that
arrives from a neighbor takes its halo SRAM in its cycle, and the prefetch
waits.

A lane captures its seven voxels, gradient and curvature at issue, and
also carries the original west and east voxels to the end of the pipeline.
The write-back merge builds each 64-bit word of row ``y`` from the new
values and those carried neighbors, so it needs no read of the window. A
word is written when its last active voxel retires, and a word of plane 0
or 3 is also sent to the neighbor's halo.

The gradient ring spans both 256x128 SRAMs (2,048 entries of 32 bits,
four to a word, even words in one SRAM and odd in the other). Two feed
beats make one word.

Lanes stall together. A two-entry skid buffer at the delta output holds
what leaves the pipeline while the stall takes effect.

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
