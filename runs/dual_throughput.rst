Dual-lane throughput
====================

With the dual-lane patch at ``LANES = 2`` alone, every bench run passed, but
the workload printed ``FIGURE group_cycles 1089`` against the dual-lane
limit of 980 (``make dual-sim`` at commit ``1a171c4``, ``build/dual/sim``).
The design plan (Dual-lane derivative) expects 950 to 960.

Cause
-----

We bound a probe into the bench in a scratch copy of the dual-lane sources
and logged, for tile 0, the barrier's commit and done, the tile's start,
issue and ``sts_done``, and the cycles in which issue waited, by reason.
The six groups of the workload, in the bench's cycle count:

.. code-block:: text

   1572 hub gradient header      (group 1)
   1574 barrier commit
   1577 tile0 issuing=1
   2473 hub gradient header      (group 2, right behind group 1's 900 beats)
   2496 tile0 issuing=0
   2516 tile0 sts_done
   2517 barrier done
   3374 hub gradient header      (group 3)
   3377 barrier commit           (group 2)
   3380 tile0 issuing=1

Group 2's launch was queued at the barrier long before group 1 completed,
but the barrier starts a group only when every tile reports ``sts_idle``,
and a tile is not idle while feed beats arrive. With two lanes the hub
takes group 2's header as soon as group 1's beats are in, so group 2's
own 900 gradient beats were still streaming into the rings when group 1
completed. The tiles stood still for 860 cycles, until the hub paused the
feed for group 3's header. After that the hub is held at each header by
the two-outstanding rule, the feed stops before every completion, and the
groups follow each other every 943 cycles. Of the workload's 6,531 cycles,
860 are this wait.

With one lane the ring holds the next group's beats back, and on the
workload the last of them is in 41 to 269 cycles before the running group
completes, so the released builds lose nothing there. They do lose time
when a gradient packet comes late. In a scratch run of revision B with one
lane, whose second gradient header was held back by 700 cycles, group 2
started 660 cycles after group 1 completed, while its beats streamed in.
The results stay exact and the specification's timing covers back-to-back
packets only, so this is no fault of the released builds.

The 943 cycles of a group in steady state, measured on tile 0:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - issue, 1,800 updates two at a time
     - 900
   * - window fill at the start (stalls on ``filled``, 111 over six groups)
     - 18.5
   * - other issue stalls (ring empty 3, window word not landed 3, six groups)
     - 1
   * - end of issue to ``sts_done``: lane tail, write-back and halo link
     - 19 or 20
   * - ``sts_done`` to the next issue: station, barrier, station, start
     - 4
   * - total
     - 943

The feed never waited for ``feed_ready`` or for the clock grant, and the
lanes never stopped for ``dlt_ready``.

Fix
---

``eco/dual_rtl.patch`` lets the barrier start a launch that is already
queued when a group completes in the very next cycle, the one in which
``done`` is high, without waiting for idle tiles. Such a launch was taken
at ingress while the completing group was outstanding, so the hub cannot
have taken a brick load between the two, and what keeps the tiles busy is
the new group's own gradient beats. The term is a register ORed into the
existing commit condition, so no path gets longer. A launch that comes
later still waits for idle tiles, which keeps the rule that a brick load
lands before the next group starts.

The same patch gives the hub's packer a color register of its own. The
color was taken from ``cfgw_data[0]``, whose register also drives a pin,
and that register-to-pin path was the hub's worst in synthesis.

``eco/dual_tb.patch`` adds one check to the workload: it fails when the
group time times the lane count is over 1,960 (980 cycles with two lanes).
The planted bug ``tests/dual/start_waits_for_idle.patch`` takes the new term
out of the barrier again. With it the workload fails
(``BENCH FAIL workload: 1089 cycles a group with 2 lanes, against at most
980``) and the other eleven runs pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``FIGURE group_cycles`` (workload, six groups)
     - 1,089
     - 946
   * - cycles from one group's start to the next, group 1 to 2 / later
     - 1,803 / 943
     - 943 / 943
   * - cycles with ``in_valid`` high and ``in_ready`` low
     - 140
     - 9
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - halo / status latency, worst over the twelve runs
     - 2 / 6 cycles
     - 2 / 6 cycles
   * - tile: cells, estimate
     - 57,240, met with 1 ps to spare
     - 57,240, met with 1 ps to spare
   * - hub: cells, registers, estimate
     - 13,436, 6,699, missed by 23 ps
     - 13,414, 6,700, missed by 17 ps
   * - top: cells, estimate
     - 2,854, missed by 8 ps
     - 2,853, missed by 7 ps

After is ``make dual-sim`` and ``make dual-synth TOOL_THREADS=4`` on the
patched sources (``build/dual/sim``, ``build/dual/synth``). Before is the
same synthesis step and bench on copies with the previous patch, which
gave the counts and estimates of the first synthesis at ``1a171c4``. The
ingress and start figures come from the probe, and the latencies from the
project's latency probe around all twelve runs, both on scratch copies.

.. code-block:: text

   workload: 6 groups in 5671 cycles from the first gradient header to the last status beat
   FIGURE group_cycles 946
   FIGURE lanes 2
   [FLOW-040] 57240 cells, 15232 of them registers, area 15998.6; the clock of 943 ps is met with 1 ps to spare
   [FLOW-040] 13414 cells, 6700 of them registers, area 4021.0; the clock of 943 ps is missed by 17 ps
   [FLOW-046] the latest path runs from u_ingress.feed_data[185]$_DFF_P_/QN to feed_data[185]

The tile's RTL did not change. The hub's worst path is now a bare register,
its output inverter and the ``feed_data`` pin, which every link output of
the hub shares and RTL cannot shorten. Release 1.3's hub missed by the same
23 ps in synthesis and met setup with +27.4 ps after layout. The top's miss
is the falling-edge station to a tile's halo input, as in release 1.3.

Not done: layout and sign-off of the dual-lane levels with this patch, and
a make rule for the planted bug, which was run by hand. The window fill and
the lane tail still do not overlap the next group. Filling the next
group's window while the lanes drain would save about 19 cycles a group,
but it reads the halo planes before the barrier has seen every halo word of
the previous group land.
