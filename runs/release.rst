Release 1.0: make signoff and make handoff from a clean checkout
================================================================

A fresh clone of commit ``d8fa86d``, with ``build`` linked to an empty
cache folder, ran ``make signoff SIGNOFF_FLAGS=--record`` (123 minutes:
synthesis, the three layouts to GDS, the whole sign-off of the tile, the
hub and the top, then ``make -k checks``) and then ``make handoff``
(52 s, pass). The runs recorded their figures in ``runs/signoff.csv``,
committed afterwards. The clone had no locked limits beside it, so lock
was not applicable there; the working checkout passes it.

Sign-off::

   SIGNOFF FAIL vue_tile (not signed off): 26 passed; failed: electrical
           fail slew/func/SS: 1 pins over; worst rebuffer13050/A 0.3886 ns (at most 0.32)
   SIGNOFF PASS vue_hub: 27 passed
   SIGNOFF FAIL vue_top (not signed off): 27 passed; failed: levels
           fail vue_tile: .../signoff/vue_tile/report.json says FAIL

The top passes everything it judges itself: setup +22.6 ps, hold +8.5 ps,
drop 1.33% ``VDD`` and 1.27% ``VSS`` against 1.9%, drc with no judged
marker (258 rules, 0 markers beyond a stock block's classes), routing,
lvs, clocks, mutants (90% and 80%) and the rest. Its levels check fails
only because the tile's run did.

The tile's one miss is the slew at a single pin: a two-pin net along the
tile's north edge, where the SRAM columns' tops leave no way through on
the lower layers, took 328 um of M2 round the columns for a span of 40 um.
A trial ECO that buffers such detours halfway along their wire cleared
that pin and left another (``u_plane0.rdata[18]/D``, 341 ps) behind an
SRAM read port, so it was not kept. The miss is pending.

Own checks (``make -k checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - flat timing, func SS setup / SS hold / FF hold
     - +22.3 / +22.1 / +8.0 ps
     - pass
   * - SLVT share, tile / hub / top
     - 11.4 / 1.1 / 31.3%
     - top fails (28%)
   * - hold-buffer share, tile / hub / top
     - 2.5 / 7.2 / 5.0%
     - pass
   * - tap spread SS / FF (sign-off's extraction)
     - 21.6 / 22.5 ps
     - fail (15)
   * - root to the latest register, SS
     - 521.9 ps
     - pass (595)
   * - flat skew SS / FF
     - 88.1 / 65.8 ps
     - pass (100)
   * - hub port registers from their mean, SS / FF
     - 14.1 / 5.5 ps
     - pass (20)
   * - stacked drop, VDD / VSS
     - 1.83 / 1.71%
     - pass (2.5)
   * - halo latency / status latency
     - 2 / 6 cycles
     - pass (6 / 8)
   * - idle ratio (RTL activity, an estimate)
     - 4.8%
     - pass (15)

The H-tree report of the same rebuild, on the flow's own extraction, read
taps within 2.1 ps at SS and 6.4 ps at FF, flat skew 68.8 / 61.0 ps and
the latest register at 528.0 ps. The two extractions disagree on the taps
by about 20 ps between the hub's branch and the tiles': sign-off reaches
the hub's tap at 274.3 ps and the tiles' at 252.7 to 256.2 ps. The top's
ECO sizes the hub branch on the flow's extraction, which leaves out the
vias' resistance. The tap spread is pending with that cause.

The top's SLVT share (31.3%: 744 slew buffers and 681 setup buffers from
repair on the global routes) is answered after this run by a threshold
recovery in the top's ECO (commit ``ddaacdc``); on the trial build it
gave 684 cells their LVT twins with setup unchanged at +23.0 ps. No whole
run of the release has judged it, and the row stays pending.

The idle ratio measured on the routed netlists (``make
check-idle-power-final``, gate-level activity of the workload's busy
window and an idle window at the barrier, power on the flow's extraction)
read 7.1% on the trial build of the supply rows: 91.2 mW busy, 6.4 mW
idle, every one of 799,099 pins with simulated activity. It was not run
on the release's sign-off data.

Hand-off: ``make handoff`` wrote the engine's GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and SDC of both modes, and the same for each
partition, from these sign-off runs, with a generated README of the
folder. ``make handoff-check`` (the view check against flat timing) was
not run on the release.

Determinism: on the first supply-row build (commit ``69d6ff5``) the DEFs
of the three levels and the hub's GDS built in the working build and in a
second build folder were equal byte for byte, the GDS now being written
without time stamps.

What was not run: the whole sign-off of the top on commit ``ddaacdc`` with
the threshold recovery; the idle ratio and the view check on the release's
sign-off data.

Top on commit ddaacdc
---------------------

After the release run, the same clone took commit ``ddaacdc`` (the top's
threshold recovery, and the bench's new checks of the clock gating and the
egress stall) and ran ``make signoff-vue_top SIGNOFF_FLAGS=--record``; only
the top's ECO and what follows were rebuilt, and the partitions' runs
stayed those of the release. Then ``make check-cell-shares
check-clock-arrivals``::

   SIGNOFF FAIL vue_top (not signed off): 27 passed; failed: levels
   mutants all 96.667 % (at least 85), 29 of 30 caught
   mutants control 85 % (at least 70), 17 of 20 caught
   vue_top slvt_share 2.28 % limit <= 28.0 % (148 of 6505 cells) pass
   tap_spread SS 21.6 ps limit <= 15.0 FAIL

Setup +19.3 ps and hold +9.3 ps at the top, drop 1.33%, power 267.5 mW.
The recovery took back nearly every SLVT cell of the top, with no slack
below the flow's margin. The levels check still fails on the tile's run.
The surviving mutants are top 21, 91, 92 and 96, which the pending list
argues.
