Tile: slew on routed detours
============================

The release build's tile failed sign-off on one pin: ``rebuffer13050/A``
saw 389 ps of slew at SS against 320. Its net, from ``rebuffer13049``,
spans 40 um along the north edge and was routed 328 um.

Cause
-----

The eight SRAMs stand in columns flush with the north edge, and only M5,
which runs north and south, may cross them. A net between the two sides
of the columns must go through the 1 um strip above them or round them
through the band below. The global placer and the repair count straight
wires, so they put cells on both sides of the columns, and the repair
buffers of such nets landed in the pockets at the top of the pin channels.
Where the strip was full, the router took the long way.

``u_plane0`` faces the halo channel, but its read registers were placed
east of ``u_plane2``: its 64 read nets were routed 162 um at the median,
37 of them over 150 um. ``u_halo_above`` read 135 um at the median. The
routed tile held 72 signal nets over three times their span (``_12676_``
402 um for a span of 112 um).

Attempts
--------

1. Buffering each detour halfway along its wire once (previous session)
   cleared the pin but left ``u_plane0.rdata[18]/D`` at 341 ps, since
   routing the new buffers moved other detours.
2. Placement at the cause: the read registers of an SRAM that faces a pin
   channel moved to the rows under the channel's mouth after global
   placement, and the pockets closed again behind the SRAMs' clock
   buffers. Global routing then failed: the upper half of the halo channel
   needs 277 nets across its south edge, where the router counts 174
   tracks, and the strip above the columns overflowed. With the channels'
   M3 and M5 kept whole for the router it still failed (139% at the third
   channel's mouth). Closing the pockets alone routed globally but at
   -178.5 ps (a 384 ps wire to ``u_ring1``'s ``ce_in``), against -47.9 ps
   on the release build, and the ECO could not move the held cells. None
   of this was kept. The halo channel carries the nets of two facing SRAM
   stacks through 12 um, and only a wider channel would change that.
3. The ECO repairs detours in rounds: each load over 280 ps on a net routed
   more than twice its span plus 50 um gets a buffer halfway along the
   routed wire from the driver, at the first point away from the macros,
   and the round routes and extracts again.

Results
-------

The ECO on the release build's routed tile::

    flow: slew round 1, u_ring1.u_macro/we_in at 346.2 ps on 290.5 um of wire, buffer at (73.581, 48.285) um
    flow: slew round 1, load_slew9852/A at 301.9 ps on 278.9 um of wire, buffer at (84.008, 42.156) um
    flow: slew round 1, rebuffer13050/A at 397.5 ps on 328.1 um of wire, buffer at (91.260, 34.713) um
    flow: slew round 2, no load on a routed detour over 280.0 ps

Sign-off ``electrical``, ``slack``, ``routing`` and ``parasitics`` on that
tile::

    slew/func/SS   0 pins over; worst load_slew9831/A 0.2946 ns (at most 0.32)
    figures: period_ns=0.943 setup_slack_ns=0.013752 hold_slack_ns=0.009098

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build
     - With the slew rounds
   * - worst slew SS (ps)
     - 389 (``rebuffer13050/A``)
     - 294.6 (``load_slew9831/A``)
   * - setup / hold (ps)
     - +13.9 / +9.1
     - +13.8 / +9.1

The cause stays: the read nets of the halo channel are long, and the worst
slew is 25 ps under the bar. The whole run of the final build is in the
release record.
