Revision B: the hub ECO on release 1.2's routed database
========================================================

Revision B adds the changed-voxel counts to the status beat (interface
specification, revision B; design notes in ``doc/revision_b.rst``). This
record is of the ECO as ``make revb-layout`` builds it from release 1.2's
build (the release 1.2 databases of ``make signoff`` at ``486cb23``, which
are byte for byte those of release 1.1), at commit ``bbb9cf3``, and of the
sign-off runs on it named below. Release 1.3 rebuilds all of it from a clean
checkout (run record Release 1.3).

The patch
---------

``flow/eco/hub_patch.py`` compared the synthesis of release 1.2's hub with
that of the patched RTL (13,034 cells against 12,707) register by register
on random words: 44 registers changed, the count fields' bits of the beat
register (``u_packer.beat_data`` 32 to 42, 96 to 106, 160 to 170 and 224 to
234), and 45 are new (the 44 count bits ``u_packer.moved_count`` and the
flag ``u_packer.delta_packed``). No clock gate, port or other register
changed.

.. list-table:: Cells
   :header-rows: 1

   * - Change
     - Count
     - What
   * - added by the patch
     - 467
     - the 45 registers as ``SDFHx1`` scan flops, four clock leaf buffers
       (``eco_clkbuf_*``, ``BUFx6f`` and ``BUFx12f`` as the leaves beside
       them), and 418 gates of the registers' and the changed bits' cones
       (83 ``OA332``, 63 ``INV``, 48 ``NOR2``, 42 ``AND4``, 40 ``AO21``, 35
       ``AND3``, 24 ``AND5``, 12 ``FA`` and others)
   * - added by the held repair
     - 12
     - buffers of slew, load, setup and hold on the patch's own nets
   * - removed
     - 138
     - gates of the count bits' old cones that drove nothing afterwards
       (58 ``OA332``, 39 ``OA331``, 39 ``NAND2``, one ``OA211``, one
       ``OAI21``)
   * - resized, moved
     - 0, 0
     - no released cell changed master or place (the stage checks it, and
       the frozen check counts it)

Placement and routing
---------------------

Fill within 6 um of the new cells' start places was taken out (10,208 of
the released hub's 22,419 fill and decap cells) and the new cells were
legalised with every released cell locked: 54 of them moved up to 10.1 um
from their start places, for want of nearer sites (84.6% utilisation in the
legaliser's window). After the held repair 482 more fill cells gave way for
its buffers. Fill went back under the prefix ``ECOFILL_`` (10,450 cells).
Taking out only the fill that overlaps a new cell would have kept more of
the decap; the drop did not move (below). 1,248 nets were routed again by
the stage (every net with a new or removed pin, and the nets of the new
cells), and the frozen check counts 1,340 nets whose wires changed
(``nets_rerouted``). The router left no violation. The repair on the
extracted first route changed nothing.

Clock. The new registers first hung on the nearest released ungated clock
leaves, at most four to a leaf: twelve leaves carried 2 to 3 times their
wire capacitance and their released registers, among them port registers,
clocked 6 to 12 ps later. Each group of up to twelve new registers now has
a leaf buffer of its own, of the same master as the released leaf beside
it and on the same parent net; four such leaves clock the 45 registers.
The stage compares every released register's clock arrival with release
1.2's on the layout tool's extraction and stops beyond 6 ps: the largest
move is 5.51 ps (``u_egress.queue_write[0]``), from the pin added to four
parent nets and the new wires routed beside clock wires; a trial that
routed those parent nets anew moved 528 registers by up to 10.1 ps.

Scan. The new registers join the two chains: 22 between
``u_egress.queue_count[1]`` and ``u_egress.queue_write[1]`` in chain 0 (the
hub's ``scan_in[0]``), 23 between ``g_delta[0].u_queue.g_word[1].word[30]``
and ``u_packer.beat_data[55]`` in chain 1. The chains are now 3,317 and
3,318 flops long (3,295 each in release 1.2); scan ports and chain count are
unchanged. Since every scan flop inverts, chain 1 (the engine's chain 13)
now comes out with the same polarity as it goes in, where it was inverted.
The shift and capture simulation of ``tests/scan`` on the ECO netlist
passed (``make sim-scan-revb-vue_hub``: 3,415 shift cycles, 0 misses,
capture 0 misses), and its copy with a cut link failed as it must; the
engine's scan simulation with the ECO hub passed too
(``make sim-scan-revb-vue_top``, 16 chains, 0 misses).

.. image:: vue_hub_revb_eco.png

``make revb-picture``: cells of the ECO hub's final DEF, the ECO's own 479
in red, the SRAMs in green.

Sign-off of the ECO hub
-----------------------

The whole run of the first version of the ECO (new registers on the
released leaves; ``signoff run signoff/vue_hub_revb.toml -j 4``) passed
every check but ``record``, which found no row for the new configuration
in ``runs/signoff.csv``; the release run writes it (``--record``). On the
final version, a run of the frozen, equivalence, parasitics, slack, clocks
and goals checks gave::

   PASS  frozen       7 of 7 items passed, 46 s
           note: placement: frozen.except allows 138 changes
           note: clock_tree: frozen.except allows 49 changes
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  slack        36 of 36 items passed, 108 s
   figures: setup_slack_ns=0.02739 hold_slack_ns=0.007979

The goals check failed there only because a partial run measures no die
area, which the locked goals ask for. The whole run on the final version is
the release 1.3 run's.

.. list-table:: Hub, release 1.2 against revision B (final ECO, partial run above)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Revision B
   * - setup slack, SS
     - +30.5 ps
     - +27.4 ps
   * - hold slack, worst corner
     - +8.0 ps
     - +8.0 ps
   * - cells added / removed / resized / moved
     - 
     - 479 / 138 / 0 / 0 (goal: at most 620 added)
   * - nets whose wires changed
     - 
     - 1,340
   * - clock skew, port skew
     - 43.1 ps, 32.1 ps
     - 42.4 ps, 31.8 ps
   * - clock latency, SS
     - 204.5 ps
     - 205.6 ps
   * - layout tool's final timing (its extraction, layout constraints)
     - +9.4 / +8.2 ps
     - +11.6 / +8.2 ps

Engine timing before and after
------------------------------

From the release 1.3 run (run record Release 1.3), which rebuilt this ECO
byte for byte and ran the hub's whole sign-off on it (SIGNOFF PASS, 30
checks, setup +27.4 ps, hold +8.0 ps):

.. list-table:: Flat timing of the engine (make checks, make checks-revb)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Revision B
   * - setup, func, SS
     - +12.0 ps
     - +12.0 ps
   * - hold, func, SS
     - +21.9 ps
     - +20.9 ps (a shift path inside the ECO hub)
   * - hold, func, FF
     - +8.0 ps
     - +8.0 ps
   * - flat skew, SS / FF
     - 65.6 / 73.5 ps
     - 66.5 / 73.5 ps
   * - top's own run, setup / hold
     - +13.0 / +8.1 ps (layout views)
     - +12.3 / +8.1 ps (views from sign-off's parasitics)

Not run
-------

- The ECO's first version (new registers on the released clock leaves)
  had a whole sign-off run of its own; the final version's whole run is
  the release 1.3 run's, and this record's partial run above.
- No timing of the ECO hub at corners or modes beyond sign-off's.
