Release 1.1: every level signed off from a clean checkout
=========================================================

A fresh clone of commit ``53edf47``, with ``build`` linked to an empty
cache folder, ran ``make -j2 signoff SIGNOFF_FLAGS=--record`` in 113
minutes: synthesis, the three layouts to GDS in one make, the whole
sign-off of the tile and the hub side by side, then the top's, then
``make -k checks``. After it the same clone ran ``make pictures``,
``make handoff`` and ``make handoff-check``. The runs recorded their
figures in ``runs/signoff.csv``, and the pictures in ``runs/`` are this
build's. The clone had no locked limits beside it, so lock was not
applicable there; ``signoff lock`` in the working checkout passes.

Release 1.0 (``d8fa86d``) failed the tile on one slew pin and the own
check of the tap spread. Since then the tile's ECO repairs routed
detours (``runs/tile_detours.rst``), the top's clock keeps its trunk at
the least width with the hub branch one stage earlier
(``runs/tap_spread.rst``), and ``make signoff`` holds under ``-j``.

Sign-off::

   SIGNOFF PASS vue_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vue_hub: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vue_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Whole runs
   :header-rows: 1

   * - Figure
     - Tile
     - Hub
     - Top
   * - setup / hold (ps)
     - +13.8 / +9.1
     - +30.5 / +8.0
     - +8.9 / +8.7
   * - worst slew at SS (ps, bar 320)
     - 294.6
     - pass
     - pass
   * - static drop ``VDD`` / ``VSS``
     - 0.42 / 0.43%
     - 0.50 / 0.26%
     - 1.58 / 1.54%
   * - power on the workload at TT
     - 61.8 mW
     - 16.0 mW
     - 267.8 mW (engine)
   * - cell area (um2)
     - 7,676.9
     - 3,548.4
     - 952.2
   * - outline (um2)
     - 25,515.5
     - 8,190.9
     - 130,118.9
   * - mutants, all / control
     - 100 / 95%
     - 100 / 100%
     - 96.7 / 85%

The top's drc passes with 258 rules run and no marker beyond a stock
block's classes, and its levels check reads both partitions' PASS.

Own checks (``make -k checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - flat timing, func SS setup / SS hold / FF hold
     - +8.2 / +15.3 / +8.0 ps
     - pass
   * - SLVT share, tile / hub / top
     - 11.4 / 1.1 / 24.4%
     - pass (28)
   * - hold-buffer share, tile / hub / top
     - 2.5 / 7.2 / 10.7%
     - top fails (10)
   * - tap spread SS / FF (sign-off's extraction)
     - 2.2 / 7.2 ps
     - pass (15)
   * - root to the latest register, SS / FF
     - 536.6 / 317.1 ps
     - pass (595)
   * - flat skew SS / FF
     - 100.9 / 55.3 ps
     - SS fails (100)
   * - hub port registers from their mean, SS / FF
     - 14.1 / 5.5 ps about 463.6 / 268.4 ps
     - pass (20)
   * - stacked drop, ``VDD`` / ``VSS``
     - 2.08 / 1.98%
     - pass (2.5)
   * - halo latency / status latency
     - 2 / 6 cycles
     - pass (6 / 8)
   * - idle ratio, RTL activity (estimate)
     - 4.9%
     - pass (15)
   * - idle ratio, gate-level activity on the routed netlists with
       sign-off's extraction
     - 7.3% (6.65 mW idle, 91.2 mW busy, every one of 805,117 pins
       active)
     - pass (15)

The two misses are small and pending with their causes. The flat skew's
latest pins are two of ``u_config``'s shadow registers, each behind a
split buffer because it stands 60 um from its gate's other registers;
without them the figure is 96.8 ps. The top's hold buffers (1,269, 5.0%
of its area in release 1.0) lead mostly to the hub's pins (523) and the
feed stations (about 380). At FF the hub's tap comes 6.5 ps after the
tiles' mean while the top's tree is padded to the hub at SS only, which
we read as the cause without having traced it path by path.

A trial after this run gave each such far group of registers a copy of
its clock gate. The top's tree came out differently (six pads landed
8 ps past their target), the flat skew read 117.8 ps and the ECO's setup
-0.7 ps, so the change was not kept.

The H-tree report of the same build, on the flow's own extraction, read
the taps within 10.9 ps at SS and 2.7 ps at FF, the latest register at
531.2 ps and the flat skew at 100.5 / 53.0 ps. The two extractions now
agree within a few picoseconds.

Hand-off: ``make handoff`` wrote 31 views into ``build/handoff`` (the
engine's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both
modes, and the same for each partition) in 42 s, pass. ``make
handoff-check`` (506 s) failed: of the judged pairs, two differ by just
over its 2 ps bar, both on partition boundaries::

    setup func SS  g_link[1].u_st_feed.q[31] -> u_tile1/feed_data[31]      views 19.94, flat 17.87, -2.07 ps
    setup func FF  u_hub/feed_data[248] -> g_link[1].u_st_feed.q[120]/D    views 234.75, flat 237.05, +2.30 ps

The worst slacks agree within 0.7 ps for setup (8.89 ps on the views,
8.20 flat) and within 0.8 ps for hold at FF (8.74 against 7.98). On the
first supply-row build the largest judged difference was 0.08 ps at SS and
0.78 ps at FF. The cause of the larger spread here was not found; the row
is pending.

What was not run: the whole runs with ``--release``; a second clean build
to compare files byte for byte (the hub's picture and figures equal
release 1.0's, whose hub layout is unchanged).
