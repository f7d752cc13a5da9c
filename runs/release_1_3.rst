Release 1.3: revision B signed off beside release 1.2
====================================================

A fresh clone of commit ``bbb9cf3`` beside the project's locked limits,
with ``build`` linked to an empty cache folder, ran ``make -j3 signoff
SIGNOFF_FLAGS=--record``: synthesis and the three layouts to GDS, revision
B's hub ECO and engine GDS, the whole sign-off of the tile, the hub and
the ECO hub side by side, revision B's partition views from those runs,
the whole sign-off of release 1.2's top and revision B's top side by side,
then ``make -k checks checks-revb``. It took 2 hours 27 minutes (8,811 s). The same
clone then ran ``make handoff`` and ``make handoff-check``, which build
and check both revisions' views. The runs recorded their figures in
``runs/signoff.csv``. Later commits hold records only.

Release 1.2's tile and hub final DEFs are byte for byte those of release
1.2 (sha256 ``00847a84`` and ``a5d7a41c``), and the ECO hub's DEF and GDS
are those of the ECO's run record (``8b2a8cb9``, ``1ff4d094``), so the
hub ECO's figures in ``runs/revb_eco.rst`` are this build's.

Sign-off::

   SIGNOFF PASS vue_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vue_hub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vue_hub_revb: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS vue_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vue_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` had nothing to compare for the two new configurations, whose
rows this run wrote. With the locked limits beside the clone, lock ran and
passed at every level.

.. list-table:: Whole runs
   :header-rows: 1

   * - Figure
     - Tile
     - Hub, release 1.2
     - Hub, revision B
     - Top, release 1.2
     - Top, revision B
   * - setup / hold (ps)
     - +13.8 / +9.1
     - +30.5 / +8.0
     - +27.4 / +8.0
     - +13.0 / +8.1
     - +12.3 / +8.1
   * - static drop ``VDD`` / ``VSS``
     - 0.42 / 0.43%
     - 0.50 / 0.26%
     - 0.50 / 0.26%
     - 1.37 / 1.30%
     - 1.37 / 1.30%
   * - power on the workload at TT
     - 61.8 mW
     - 16.0 mW
     - 16.1 mW
     - 267.4 mW (engine)
     - 267.6 mW (engine)
   * - cell area (um2)
     - 7,676.9
     - 3,548.4
     - 3,592.8
     - 870.5
     - 870.5
   * - placed cells, fill aside
     - 42,866
     - 18,209
     - 18,550
     - 6,244
     - 6,244
   * - cells added / removed / resized / moved (frozen)
     - 
     - 
     - 479 / 138 / 0 / 0
     - 
     - 0 / 0 / 0 / 0
   * - nets whose wires changed (frozen)
     - 
     - 
     - 1,340
     - 
     - 0
   * - mutants, all / control
     - 100 / 95%
     - 100 / 100%
     - 100 / 100%
     - 96.7 / 85%
     - 96.7 / 85%

Revision B's top is timed on the partitions' views written from their
sign-off runs' parasitics (``make revb-partition-views``), as the hand-off
views are; release 1.2's top on the layout views. Its levels check reads
the tile's and the ECO hub's PASS, its frozen check passes against release
1.2's final DEF (netlist, placement, base layers, clock tree, pins,
outline), and its drc, lvs, routing and grid checks ran on the engine GDS
assembled with the ECO hub's GDS.

Own checks
----------

``make -k checks checks-revb``: release 1.2's checks repeat release 1.2's
figures; revision B's read the tile's run, the ECO hub's and revision B's
top's runs, and revision B's RTL and bench for the probes.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Revision B
     - Verdict
   * - flat timing, func SS setup / SS hold / FF hold
     - +12.0 / +21.9 / +8.0 ps
     - +12.0 / +20.9 / +8.0 ps
     - pass
   * - SLVT share, tile / hub / top
     - 11.4 / 1.1 / 3.5%
     - 11.4 / 1.2 / 3.5%
     - pass (28)
   * - hold-buffer share, tile / hub / top
     - 2.5 / 7.2 / 6.6%
     - 2.5 / 7.1 / 6.6%
     - pass (10)
   * - tap spread SS / FF (sign-off's extraction)
     - 3.5 / 8.8 ps
     - 3.5 / 8.8 ps
     - pass (15)
   * - root to the latest register, SS / FF
     - 501.8 / 317.3 ps
     - 502.7 / 317.3 ps
     - pass (595)
   * - flat skew SS / FF
     - 65.6 / 73.5 ps
     - 66.5 / 73.5 ps
     - pass (100)
   * - hub port registers from their mean, SS / FF
     - 14.1 / 5.5 ps about 464.0 / 269.9 ps
     - 13.8 / 5.3 ps about 464.5 / 270.1 ps
     - pass (20)
   * - stacked drop, ``VDD`` / ``VSS``
     - 1.87 / 1.74%
     - 1.87 / 1.74%
     - pass (2.5)
   * - halo latency / status latency
     - 2 / 6 cycles
     - 2 / 6 cycles
     - pass (6 / 8)
   * - idle ratio, RTL activity (estimate)
     - 4.8%
     - 4.8%
     - pass (15)
   * - idle ratio, gate-level activity on the routed netlists with
       sign-off's extraction
     - 7.1%
     - 7.2% (6.56 mW idle, 90.96 mW busy, every one of 804,978 pins active)
     - pass (15)

The latency probe ran revision B's twelve bench runs, the two of directed
count cases among them, and every status beat came at most 6 cycles after
its group's last halo write.

Hand-off
--------

``make handoff`` wrote 31 views for each revision, into ``build/handoff``
(revision A) and ``build/revb/handoff`` (revision B), each README naming
its revision, in 75 s. ``make handoff-check`` passed on both in 1,030 s.
On revision B's views, the 96 judged path pairs agree with flat timing
within 0.60 ps (the worst, ``u_hub/feed_data[117]`` into tile 0's feed
station at FF setup, 222.35 ps on the views against 221.75 ps flat); the
worst slacks agree within 0.3 ps for setup at SS (12.31 against 12.04 ps)
and 0.2 ps for hold at FF (8.14 against 7.98 ps). Hold at SS reads
21.93 ps on the views and 20.89 ps flat: the flat worst is a path inside
the ECO hub, which the views leave out. Revision B's top is timed on these
views' timing arcs, so the difference of about 2.1 ps that release 1.2's
layout views showed is down to 0.6 ps for revision B.

CI
--

``.ci/run`` in a fresh clone of ``6e920a7`` (``bbb9cf3`` and records)
with an empty home passed in 1,477 s, while the release run used twelve
of the machine's fifteen cores; revision B's lock, design and bench runs
and its bench in the simulator added about 2.5 minutes to the 16 minutes
of release 1.2's CI (measured beside the other runs). In a fresh clone of
``b24d2e0`` (this record's commit, the same code) on an otherwise idle
machine it passed in 1,166 s.
