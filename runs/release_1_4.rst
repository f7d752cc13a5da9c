Release 1.4: the dual-lane grade signed off beside releases 1.2 and 1.3
=======================================================================

A fresh clone of commit ``f5a1e00`` beside the project's locked limits,
with ``build`` linked to an empty cache folder, ran ``make -j3 signoff
SIGNOFF_FLAGS=--record`` with ``TOOL_THREADS=4`` (the make default): the
layouts of release 1.2, revision B (hub ECO and engine GDS) and the
dual-lane grade to GDS, the whole sign-off of the five partition
configurations side by side, revision B's and the grade's partition views
from those runs, the whole sign-off of the three tops side by side, then
``make -k checks checks-revb checks-dual``. It ended with exit status 0 in
3 hours 17 minutes (11,813 s, 683% of one core on average, at most
8.0 GB resident in one process) on this machine's 15 cores. Beside it ran only the working build's
hand-off of the grade (two threads, its first ten minutes) and CI in
another clone (its last seven minutes, when one check was left).
The same clone then ran ``make handoff`` and ``make handoff-check``
(below). Later commits hold records only.

The runs wrote their figures to ``runs/signoff.csv``, and the file came
out byte for byte as committed: every recorded figure of the eight
configurations, the dual-lane grade's among them, repeated.

Rebuilt databases (sha256 of the final DEF, first 8 digits):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2
     - Revision B
     - Dual-lane grade
   * - tile
     - ``00847a84`` (release 1.2's)
     - release 1.2's tile
     - ``e7acf281``
   * - hub
     - ``a5d7a41c`` (release 1.2's)
     - ``8b2a8cb9`` (the ECO's run record), GDS ``1ff4d094``
     - ``d6d3d7f2``
   * - top
     - ``07d3bb8a`` (release 1.2's)
     - ``4fc0cbe0``, the top's DEF of release 1.2 read with the ECO hub
     - ``04a32c3b``

The grade's DEFs are those of the working build whose runs
``runs/dual_closure.rst`` records.

Timeline of the run (file times in the build):

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - start
     - 06:53:49
   * - every layout to GDS, the grade's and revision B's partition layout views
     - 07:01
   * - partition sign-off (``vue_hub`` 07:13, ``vue_hub_dual`` 07:16, ``vue_hub_revb`` 07:29, ``vue_tile`` 07:30, ``vue_tile_dual`` 07:59)
     - 07:59
   * - top sign-off (``vue_top`` 08:41, ``vue_top_revb`` 08:42, ``vue_top_dual`` 08:54)
     - 08:54
   * - own checks of the three variants; the grade's gate-level idle run last
     - 10:10

The grade's tile run is the longest partition step (58 minutes from the
end of the layouts, mutants and drc its largest checks), and the gate-level idle check on the grade's
final netlists the longest check (about 25 minutes in one thread of the
timing tool reading 3.8 GB of activity).

Sign-off::

   SIGNOFF PASS vue_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vue_hub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vue_hub_revb: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS vue_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vue_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vue_tile_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vue_hub_dual: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS vue_top_dual: 30 passed; not applicable: frozen, antenna, rebuilt, record

``record`` had nothing to compare, since each run wrote its rows. With the
locked limits beside the clone, lock ran and passed at every level.

.. list-table:: Whole runs, from each run's report
   :header-rows: 1

   * - Figure
     - ``vue_tile``
     - ``vue_hub``
     - ``vue_hub_revb``
     - ``vue_top``
     - ``vue_top_revb``
     - ``vue_tile_dual``
     - ``vue_hub_dual``
     - ``vue_top_dual``
   * - setup at SS (ps)
     - +13.8
     - +30.5
     - +27.4
     - +13.0
     - +12.3
     - +5.8
     - +46.0
     - +20.4
   * - hold at SS / FF (ps)
     - +26.9 / +9.1
     - +22.1 / +8.0
     - +20.9 / +8.0
     - +21.9 / +8.1
     - +21.9 / +8.1
     - +26.8 / +9.9
     - +13.7 / +8.0
     - +20.4 / +7.1
   * - static drop ``VDD`` / ``VSS``
     - 0.42 / 0.43%
     - 0.50 / 0.26%
     - 0.50 / 0.26%
     - 1.37 / 1.30%
     - 1.37 / 1.30%
     - 0.48 / 0.46%
     - 0.52 / 0.34%
     - 1.71 / 1.46%
   * - power on the workload at TT (mW)
     - 61.8
     - 16.0
     - 16.1
     - 267.4 (engine)
     - 267.5 (engine)
     - 76.3
     - 18.7
     - 329.4 (engine)
   * - cell area (um2)
     - 7,676.9
     - 3,548.4
     - 3,592.8
     - 870.5
     - 870.5
     - 11,359.0
     - 3,688.2
     - 890.7
   * - placed cells, fill aside
     - 42,866
     - 18,209
     - 18,550
     - 6,244
     - 6,244
     - 68,071
     - 19,519
     - 6,410
   * - mutants, all / control
     - 100 / 95%
     - 100 / 100%
     - 100 / 100%
     - 96.7 / 85%
     - 96.7 / 85%
     - 100 / 90%
     - 100 / 100%
     - 93.3 / 85%
   * - goals
     - outline 25,515
     - outline 8,190.9
     - outline
     - outline
     - outline
     - outline 31,011
     - outline 8,375.7
     - lanes 2, 946 cycles a group (at most 980), outline 154,543

Revision B's ``frozen`` check: the ECO hub 479 cells added, 138 removed,
0 resized or moved, 1,340 nets rewired; the top 0 changes. The grade's hub
catches its planted fault (``count_stall``), and its top catches the
throughput fault (1,089 cycles a group with two lanes against the goal of
980). The grade's partitions ran with the bench's rounding part of the
stall run (``3c874b9``), which came after their working-build runs; their
figures did not move.

Own checks
----------

``make -k checks checks-revb checks-dual``, each on its variant's
sign-off runs of this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Revision B
     - Dual-lane grade
     - Limit
   * - flat timing, func SS setup / SS hold / FF hold
     - +12.0 / +21.9 / +8.0 ps
     - +12.0 / +20.9 / +8.0 ps
     - +20.1 / +13.7 / +7.1 ps
     - no negative slack
   * - SLVT share, tile / hub / top
     - 11.4 / 1.1 / 3.5%
     - 11.4 / 1.2 / 3.5%
     - 15.9 / 6.1 / 7.6%
     - 28%
   * - hold-buffer share, tile / hub / top
     - 2.5 / 7.2 / 6.6%
     - 2.5 / 7.1 / 6.6%
     - 3.5 / 7.5 / 6.5%
     - under 10%
   * - tap spread SS / FF
     - 3.5 / 8.8 ps
     - 3.5 / 8.8 ps
     - 3.8 / 8.7 ps
     - 15 ps
   * - root to the latest register, SS / FF
     - 501.8 / 317.3 ps
     - 502.7 / 317.3 ps
     - 530.6 / 336.8 ps
     - 595 ps
   * - flat skew SS / FF
     - 65.6 / 73.5 ps
     - 66.5 / 73.5 ps
     - 71.5 / 73.4 ps
     - 100 ps
   * - hub port registers from their mean, SS / FF
     - 14.1 / 5.5 ps
     - 13.8 / 5.3 ps
     - 15.1 / 7.5 ps
     - 20 ps
   * - stacked drop, ``VDD`` / ``VSS``
     - 1.87 / 1.74%
     - 1.87 / 1.74%
     - 2.23 / 1.92%
     - 2.5%
   * - halo latency / status latency
     - 2 / 6 cycles
     - 2 / 6 cycles
     - 2 / 6 cycles
     - 6 / 8 cycles
   * - idle ratio, RTL activity (estimate)
     - 4.8%
     - 4.8%
     - 3.1%
     - 15%
   * - idle ratio, gate-level activity on the final netlists with
       sign-off's extraction
     - 7.1% (6.46 of 90.79 mW)
     - 7.2%
     - 4.2% (7.13 of 168.64 mW, every one of 1,235,314 pins active)
     - 15%

The grade's gate-level idle run is its first: it had not finished in the
working build. Its busy window is one group of 943 cycles at two lanes,
its idle window 32 cycles after the last group. The spare cells' 975
flops get no clock, as intended (the clock check lists 1,121 registers
without a clock in the functional mode, the released design's 146 among
them).

Hand-off
--------

``make handoff`` in the same clone wrote 31 views for each of release 1.2,
revision B and the dual-lane grade, into ``build/handoff``,
``build/revb/handoff`` and ``build/dual/handoff``, each README naming its
revision or grade, in 103 s. ``make handoff-check`` then passed on all
three in 2,077 s (one make, no ``-j``).

.. list-table:: Worst slack on the views against flat timing (ps), from the check's report
   :header-rows: 1

   * - Mode and corner
     - Revision B, views / flat
     - Dual-lane grade, views / flat
   * - func SS setup
     - 12.31 / 12.04
     - 20.42 / 20.12
   * - func SS hold
     - 21.93 / 20.89
     - 20.41 / 13.66
   * - func FF hold
     - 8.14 / 7.98
     - 7.14 / 7.14

In the functional mode, every path that both sides report agrees within
0.60 ps for revision B and 0.53 ps for the grade (the worst,
``u_hub/feed_data[212]`` into tile 1's feed station at FF setup). The
hold worst at SS that flat timing reads lower on both lies inside the hub,
which the views leave out by design (the grade's: ``u_hub/u_ingress`` to
``g_delta[1].u_queue.dlt_ready``, 13.66 ps). The check allows 2 ps on a path not at an engine port. In
the shift mode, the paths
from the ``scan_en`` port to the top's station registers, with more than
1.5 ns of slack, read up to 16.1 ps more slack on the grade's views than
flat (18.3 ps on revision B's). The check shows paths at an engine port
without judging them: the port delays count from the registers' mean
clock arrival, which takes in the partitions' registers only when they
are timed flat.

CI
--

``.ci/run`` in a fresh clone of ``f5a1e00`` with an empty home passed in
1,112 s (``make ci``: release 1.2, revision B and the grade side by side).
Its first seven minutes ran beside the release run's last check, the
grade's gate-level idle run in one thread; the rest ran alone. The CI
service reported 1,036 s on the same commit.

Scan shift simulation
---------------------

``make -k sim-scan sim-scan-revb dual-sim-scan``, run in the same clone
after the release (it is not part of ``make signoff``). Each level's
harness shifts a pattern through every chain of the final netlist, and a
copy with one cut link must fail.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2
     - Revision B
     - Dual-lane grade
   * - tile
     - SCAN PASS (3 chains of 4,022); cut copy fails
     - release 1.2's tile
     - SCAN PASS (3 chains of 5,077 to 5,078); cut copy fails
   * - hub
     - SCAN PASS; cut copy fails
     - SCAN PASS; cut copy fails
     - SCAN PASS (2 chains of 3,350); cut copy fails
   * - engine
     - SCAN PASS (16 chains); cut copy fails
     - SCAN PASS (16 chains); cut copy fails
     - SCAN PASS (16 chains); the cut copy was still running when this record was written (in the working build it fails)

The first make was stopped during revision B's engine cut copy, to let
the grade's three levels run beside it (``make -k -j4
sim-scan-revb-vue_top dual-sim-scan``), which ran revision B's engine
again from its first simulation.
