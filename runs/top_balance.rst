Top: clock balance, port hold and threshold recovery
====================================================

Release 1.1 left two of the project's own checks just over their limits,
both at the top: the flat skew at SS (100.9 ps against 100) and the top's
hold-buffer share (10.71% of its cell area against 10%). The hand-off view
check also missed its 2 ps bar on two paths. All three had one cause each
in the top's flow or the check, and none needed a change to the
partitions.

Flat skew
---------

On sign-off's extraction the tiles' registers see the clock from 435.7 to
492.3 ps at SS and the hub's from 454.4 to 501.5 ps, but the top's own
registers came at 485.4 to 536.6 ps, with a mean of 518.1 ps. The clock
stage balanced the top's tree on the hub's tap plus the middle of the
latency in the hub's timing view, while the port budgets, and the plan,
count from the hub's port registers, whose mean was 463.6 ps. So the top
stood 54.5 ps after the registers it was meant to meet, and its own
spread of 51 ps put its latest pins past the 100 ps bar. The two latest
were ``u_config.shadow_huber_t[3]`` and ``[7]``, which placement had put
65 um from the other shadow registers of their clock gate, behind a split
buffer of their own.

The clock stage now aims the top's mean arrival at the hub's tap plus the
early latency of the hub's view, since the port registers are among the
first of the hub's registers to see the clock. That took one or two of
the six pad buffers ahead of the top's root away. Before the tree is
built, a register that lies more than the gate reach (25 um) from the
median of its clock gate's registers moves to that median, so that no
split buffer is needed. Four registers of ``u_config`` moved, and their
wires carry configuration that is static while the engine runs.

Port hold and the hold buffers
------------------------------

Of the top's 1,269 hold buffers, 507 sat on the ``in_data`` inputs of the
hub and 336 on its ``out_data`` outputs. Sign-off timed both with plenty
of hold left (52.3 ps and 87.2 ps at FF on the views). We traced the two
groups through the flow:

* ``in_data``: the SDC's reference register is the one nearest the mean
  clock arrival. In a session of three corners the layout tool's version
  of that choice counts the rising-edge registers alone, while sign-off,
  one corner at a time, counts every register. At FF the flow's reference
  (a ``u_config`` shadow register at 269.2 ps) came 17.7 ps before
  sign-off's (a feed station at 286.9 ps), and the flow then held these
  ports 15 ps earlier still. The flow now picks, for hold repair, the top
  register nearest the mean of all the top's registers at FF, and adds
  nothing to it.
* ``out_data``: after setup repair on the global routes these paths had
  29.0 ps of hold at FF against the margin of 10 ps, and hold repair still
  padded them to 53.7 ps. The layout tool pads ends that meet the margin
  narrowly unless told not to. The hold repair of the top now pads only
  the ends that miss the margin (``repair_hold``, with the tool's option
  kept in ``tools/``).

Threshold recovery
------------------

The top's ECO swaps SLVT cells with 60 ps of setup slack for their LVT
twins and took all of them back when the worst setup then stood under
10 ps. On release 1.1 the worst path was at 5.1 ps before any swap, so all
1,028 swaps went back and the top kept 24.4% SLVT. The check now compares
with the slack before the swap, and where a path falls under that, only
the swapped cells on it go back, in rounds.

View check
----------

``make handoff-check`` timed the top on the partitions' layout views,
which the layout tool writes from its own extraction, against flat timing
on sign-off's extraction. That extraction gave some of the tile's gated
clock nets 16% more capacitance than sign-off's (``_14008_`` behind
``clockgate$_1302``: 2.854 against 2.469 fF), which made the tile's
``feed_data`` setup arcs 1.9 ps optimistic. On the hand-off views, which
are written on sign-off's parasitics, the two paths differ from flat by
-0.19 and +0.45 ps instead of -2.07 and +2.30. The check now reads the
hand-off views by default. The top's layout and its sign-off still read
the layout views, whose boundary arcs stay within about 2.1 ps of flat
timing; that is listed in the README as a weakness.

Trials
------

Each trial rebuilt the top from the floorplan on release 1.1's
partitions, then ran sign-off's ``parasitics``, ``slack``, ``clocks`` and
``electrical`` on it, and ``make check-clock-arrivals check-cell-shares
check-flat-timing``. Slacks are sign-off's worst over both modes and
corners.

.. list-table::
   :header-rows: 1

   * - Top build
     - Flat skew SS / FF (ps)
     - Hold buffers, share
     - SLVT
     - Setup / hold (ps)
   * - release 1.1 (``53edf47``)
     - 100.9 / 55.3
     - 1,269, 10.71%
     - 24.4%
     - +8.9 / +8.7
   * - port hold at the mean, missed ends only, registers gathered
     - 110.5 / 56.2
     - 405, 3.66%
     - 11.3%
     - +18.9 / +8.7
   * - the same without gathering
     - 100.1 / 56.0
     - 651, 5.27%
     - 36.5% (recovery taken back)
     - +42.8 / +5.7
   * - all of it, with the new balance target and recovery (committed)
     - 65.6 / 73.5
     - 694, 6.58%
     - 3.5%
     - +13.0 / +8.1
   * - the same without gathering
     - 76.2 / 63.9
     - 577, 5.44%
     - 5.9%
     - +26.1 / +8.3

Gathering alone made the first trial worse: the tree changed, and with
the old target the pad loop's rounding put the top's mean 14.7 ps later
than in the second trial. With the new target both pass. We kept the
gathering, because without it the four far registers remain the latest of
the top's own pins (76.2 against 65.6 ps at SS); the other variant has
more setup slack (+26.1 against +13.0 ps) and fewer hold buffers, and
either passes every check that was run.

On the committed trial the top's registers arrive at 451.0 to 491.1 ps at
SS (mean 480.6) and 243.8 to 270.4 ps at FF (mean 260.1), against the
port registers' means of 464.0 and 269.9 ps. The latest pin at SS is now
an SRAM of the hub (501.8 ps), and at FF the earliest is the top's scan
lockup latch (243.8 ps). The project's flat timing on that trial read
setup +12.0 ps at SS and hold +8.0 ps at FF.

Not run on the trials: sign-off's power, drop, DRC and LVS, the idle power
check and the view check. Release 1.2 ran all of them on the same top
layout and passed (``runs/release_1_2.rst``).
