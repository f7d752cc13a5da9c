Release 1.2: every level signed off and every own check passing
===============================================================

A fresh clone of commit ``486cb23`` beside the project's locked limits,
with ``build`` linked to an empty cache folder, ran ``make -j2 signoff
SIGNOFF_FLAGS=--record`` in 2 hours 15 minutes: synthesis, the three layouts to GDS in one make
(17 minutes), the whole sign-off of the tile and the hub side by side,
then the top's, then ``make -k checks``. The same clone then ran ``make
pictures``, ``make handoff`` and ``make handoff-check``. The runs recorded
their figures in ``runs/signoff.csv``, and the top's picture in ``runs/``
is this build's. With the locked limits beside the clone, lock ran and
passed at every level this time.

Since release 1.1 only the top's flow and the view check changed
(``runs/top_balance.rst``). The tile's and the hub's final DEFs are byte
for byte those of release 1.1 (sha256 ``00847a84`` and ``a5d7a41c``), so
their figures repeat. The top's final layout equals the committed trial of
that record.

Sign-off::

   SIGNOFF PASS vue_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vue_hub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vue_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Whole runs
   :header-rows: 1

   * - Figure
     - Tile
     - Hub
     - Top
   * - setup / hold (ps)
     - +13.8 / +9.1
     - +30.5 / +8.0
     - +13.0 / +8.1 (was +8.9 / +8.7)
   * - static drop ``VDD`` / ``VSS``
     - 0.42 / 0.43%
     - 0.50 / 0.26%
     - 1.37 / 1.30% (was 1.58 / 1.54%)
   * - power on the workload at TT
     - 61.8 mW
     - 16.0 mW
     - 267.4 mW (engine)
   * - cell area (um2)
     - 7,676.9
     - 3,548.4
     - 870.5 (was 952.2)
   * - outline (um2)
     - 25,515.5
     - 8,190.9
     - 130,118.9
   * - mutants, all / control
     - 100 / 95%
     - 100 / 100%
     - 96.7 / 85%

The top's drc passes with no marker beyond a stock block's classes and no
router violation, and its levels check reads both partitions' PASS.

Own checks (``make -k checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - flat timing, func SS setup / SS hold / FF hold
     - +12.0 / +21.9 / +8.0 ps
     - pass
   * - SLVT share, tile / hub / top
     - 11.4 / 1.1 / 3.5%
     - pass (28)
   * - hold-buffer share, tile / hub / top
     - 2.5 / 7.2 / 6.6% (694 buffers at the top, was 1,269)
     - pass (10)
   * - tap spread SS / FF (sign-off's extraction)
     - 3.5 / 8.8 ps
     - pass (15)
   * - root to the latest register, SS / FF
     - 501.8 / 317.3 ps
     - pass (595)
   * - flat skew SS / FF
     - 65.6 / 73.5 ps (was 100.9 / 55.3)
     - pass (100)
   * - hub port registers from their mean, SS / FF
     - 14.1 / 5.5 ps about 464.0 / 269.9 ps
     - pass (20)
   * - stacked drop, ``VDD`` / ``VSS``
     - 1.87 / 1.74%
     - pass (2.5)
   * - halo latency / status latency
     - 2 / 6 cycles
     - pass (6 / 8)
   * - idle ratio, RTL activity (estimate)
     - 4.8%
     - pass (15)
   * - idle ratio, gate-level activity on the routed netlists with
       sign-off's extraction
     - 7.1% (6.46 mW idle, 90.8 mW busy, every one of 803,625 pins
       active; 10.1 mW in the SRAMs at idle besides, an estimate on their
       typical-only model)
     - pass (15)

The H-tree report of the same build, on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - taps, tiles 0 to 3
     - 252.0, 250.6, 251.8, 252.6 ps
     - 142.5, 141.1, 141.9, 142.6 ps
   * - tap, hub
     - 241.3 ps
     - 144.9 ps
   * - tap spread
     - 11.2 ps
     - 3.8 ps
   * - root to the latest register
     - 489.4 ps
     - 306.4 ps
   * - flat skew
     - 56.9 ps
     - 67.4 ps
   * - hub port registers from their mean
     - 13.9 ps about 452.4 ps
     - 5.2 ps about 260.5 ps

Hand-off: ``make handoff`` wrote 31 views into ``build/handoff`` in 43 s,
pass. ``make handoff-check`` (542 s) passed on the hand-off views: the
judged paths agree with flat timing within 0.60 ps, and the worst slacks
within 0.3 ps (setup at SS, 12.31 against 12.04 ps) and 0.2 ps (hold at
FF, 8.14 against 7.98 ps).

CI (``.ci/run`` in a fresh clone of ``486cb23`` with an empty home) passed
in 1,168 s.

What was not run: the whole runs with ``--release``, which bar every
pending row and so would fail on the five mutant survivors; a second clean
build to compare the top's files byte for byte.
