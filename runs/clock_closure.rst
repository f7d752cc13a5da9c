Clock: tap spread and flat skew with the SRAMs
==============================================

The own checks on route-6 failed the tap spread (17.6 ps at SS, 20.8 ps at
FF, against 15) and the flat skew at SS (159.6 ps against 100). This
record covers the causes and the fixes in the partitions' clock stage and
ECO.

Causes
------

Tap spread. The plan's tap is the first clock cell inside a partition.
The tree builder put each partition's root buffer about 26 um inside its
clock pin, and the top sizes the hub branch's root on the arrivals at the
partitions' pins. The wire from the hub's pin to its root buffer was
slower than a tile's, so where the pins were balanced the hub's tap came
about 14 ps after the tiles' (272.1 against 254.6 to 261.4 ps at SS).

Flat skew. Each SRAM's clock buffer stands at the SRAM's pin, at the top
of the macro columns, far from the registers. The flow moved a late SRAM's
buffer input one net up the tree, up to four times, judged on placement
estimates. A net higher up lies farther away, so the new wire was long,
and routed it behaved nothing like the estimate: ``u_plane1`` took its
clock about 125 ps before the tile's registers, and the first rebuild of
the same rule left three SRAMs 62 to 86 ps late.

Fixes
-----

* The hub's root buffer stands 2.16 um from its clock pin
  (``root_buffer_to_clock_pin``), so its tap and its pin see the same
  arrival. Moved beside the tile's pin, the router's drop to the buffer
  broke the M5 rules at the pin, so the tile's root stays where the tree
  builder puts it.
* Each SRAM's clock buffer takes its input from the clock buffer within
  30 um (60 where none is nearer) on the same branch of the same clock
  gate whose output, plus the SRAM buffer's own delay, lands nearest the
  registers' mean (``feed_macro_clocks``). The branch rule matters: a first
  version chose a buffer behind a clock gate for ``u_plane1``, and the
  tile's gate-level bench and equivalence failed on that SRAM's clock.
* The tile's ECO redraws its clock pin on the M5 track inside the old pin,
  reroutes the nets of any router marker from scratch, and repairs hold
  after its setup sizing (the window's rows had lost hold to -5.5 ps at
  FF).
* The H-tree report (``make htree-report``, part of every top rebuild)
  gives the taps, root to the latest register, flat skew and the hub's
  port registers at SS and FF, flat over the three levels' final netlists
  with the flow's extraction.

Lines from the reports
----------------------

Tile ECO on the trial build, extracted, without derates::

   flow: eco clock insertion, slow registers: 12066 pins, min 196.4 mean 212.6 max 228.0 spread 31.6 ps
   flow: clock_sram_3 lands 35.0 ps after the registers' mean of 212.6 ps
   worst slack max 12.3
   worst slack min 10.3

H-tree report of the first supply-row build (root buffers of both
partitions at their pins)::

   tap_spread SS 6.7 ps limit <= 15.0 pass
   latency_max SS 533.6 ps over 56061 registers limit <= 595.0 pass
   flat_skew SS 71.6 ps (462.0 to 533.6) limit <= 100.0 pass
   tap_spread FF 4.9 ps limit <= 15.0 pass
   flat_skew FF 67.9 ps (249.0 to 316.9) limit <= 100.0 pass

.. list-table:: Before and after (SS)
   :header-rows: 1

   * - Figure
     - Route-6, sign-off's extraction
     - First supply-row build, flow's extraction
   * - tap spread SS / FF
     - 17.6 / 20.8 ps
     - 6.7 / 4.9 ps
   * - flat skew SS / FF
     - 159.6 / 85.6 ps
     - 71.6 / 67.9 ps
   * - root to latest register SS
     - 529.1 ps
     - 533.6 ps
   * - SRAMs from the tile's register mean
     - -125 ps (``u_plane1``)
     - +3 to +35 ps (trial build, extracted)

The first supply-row build still had the SRAM feed that crossed a clock
gate, so its tile failed sign-off; its clock figures stand only as the
effect of the root buffers. The figures of the released layout, on
sign-off's extraction, are in the record Release 1.0.
