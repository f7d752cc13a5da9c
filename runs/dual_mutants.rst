Dual-lane mutants: five survivors
=================================

The derivative's mutant draws left five survivors. The tile's draw comes
from its whole sign-off run (``build/dual/signoff/vue_tile/mutants``) and
the top's from CI (``make ci-dual``, target ``signoff-mutants-vue_top``).
The whole sign-off run of the top that was going on at the same time drew
the same three top mutants under the same numbers
(``build/dual/signoff/vue_top/mutants/mutants.csv``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
   * - ``vue_tile_dual`` 103
     - ``vue_tile_merge.sv:130``, ``!plane_we[p]`` stuck at 1 for lane 1 and
       plane 2
   * - ``vue_tile_dual`` 109
     - ``vue_tile_sequencer.sv:192``, the request count's reset branch
       inverted for plane 0
   * - ``vue_top_dual`` 21
     - ``vue_barrier.sv:66``, ``done_seen[3]`` stuck at 1
   * - ``vue_top_dual`` 24
     - the reset write of tile 3's ``lane_i`` goes to element 0 instead of 1
   * - ``vue_top_dual`` 91
     - ``vue_root_gate.sv:25``, root gate 1's ``hold - 3'd1`` becomes
       ``hold - 3'd0``

None of them changes anything at the engine's ports that the
specification fixes, so the bench gained no check, ``eco/dual_tb.patch``
is unchanged, and all five are listed in ``signoff/pending`` with their
arguments.

How we ran them
---------------

We read each change from the mutated netlist of its draw and put it into
the RTL by hand, in copies of the derivative's sources made by ``make
BUILD=/var/cache/h7-build dual-src``, which match ``build/dual/src`` file
for file. The copies drop the RTL's assertions, since mutant runs leave
them out. Each copy ran the 12 bench runs in the simulator as the bench
rule does, in its own folder under ``/var/cache/h7-build/scratch``. A
few lines added to the copy's bench printed the time and data of every
ingress and egress transfer, and we compared those lines with the
unmutated copy's.
The clock-pin checks (``tb/vue_tb_clocks.sv``) were bound in a second set
of runs. The copies place the changes as follows:

* 103 and 109 are drawn in the tile module and act in all four tiles;
* 24 is drawn in tile 3 and was put into all four tiles;
* 91 acts in root gate 1 only, through a parameter of the copy's root gate.

.. list-table::
   :header-rows: 1

   * - Copy
     - Bench runs
     - Port transfers against the unmutated copy
     - Clock-pin checks
   * - unmutated
     - 12 of 12 pass
     - (reference, 220,832 transfers)
     - 12 of 12 pass
   * - 103
     - 12 of 12 pass
     - identical
     - 12 of 12 pass
   * - 109
     - 12 of 12 pass (with the RTL's assertions, 12 of 12 fail)
     - identical in 10 runs; ``stalls`` and ``count_stall`` carry the same
       beats in the same order, some in later cycles
     - 12 of 12 pass
   * - 21
     - 12 of 12 pass
     - identical
     - 12 of 12 pass
   * - 24
     - 12 of 12 pass
     - identical
     - 12 of 12 pass
   * - 91
     - 12 of 12 pass
     - identical
     - ``wake`` fails, 11 pass

Merge port of plane 2 (103)
---------------------------

The mutated condition lets lane 1's completed word take plane 2's write
port when the held word or lane 0's word already has it. That needs two
words of plane 2 in one cycle, which the issue order never gives. The
lanes retire entries ``2m`` and ``2m+1`` together, a row has 15 entries,
and a word is complete at ``x`` with bit 1 set or at ``x = 29``. In a pair
only ``x = 27`` and ``29`` complete two words, and they share a pair only
in a row that starts at an odd entry, that is row ``4(y-1)+z`` with odd
``z``. The held word is filled only from such pairs. So planes 1 and 3
see double claims and planes 0 and 2 never do, for either color, through
stalls and after a reset, which starts a group at entry 0. A probe on the
unmutated copy counted, in every tile over the 12 runs, 2,026 double
claims of plane 1, 2,024 of plane 3 and none of planes 0 and 2. On the
mutated copy it saw no cycle in which the mutant acts.

Prefetch of plane 0 (109)
-------------------------

This is the mutant that the released tile lists as
``mutants.vue_tile.104``. Plane 0's request count is no longer cleared at
a row reload, and it is cleared in every cycle that has neither a reload
nor a read grant. After its eight reads the buffer finds no grant, starts again at
word 0, and so reads its row over and over while the group runs. A write
to plane 0 restarts it as well. At a reload the count is wherever the
loop stands, so up to three words of the old row land after the shift,
and the new row's reads begin at that count. Probes at the reloads read
``count 1 land 4`` in most cases and a spread of other values in the rest.

The release's argument held because one lane leaves the prefetch far
ahead of the lanes. At two lanes it is not: plane 0 issues its next row
about 15 cycles after its reload. We tagged every landed word with the
row that it came from and checked every plane 0 issue after the fill.

.. list-table::
   :header-rows: 1

   * - Copy
     - Least cycles from a word's landing to its use
     - Issues that read a word of another row
   * - unmutated
     - 4
     - 0
   * - 109
     - 2
     - 0

The least figure is the same in each of the 12 runs. Slow ingress holds back
only the issue, and an egress stall holds the issue and the write-backs
while the reads go on, so either can only add cycles between the reload
and the use. The repeated reads return the same words, because the lanes
write a row only after they have issued it.

The land count counts every landing and wraps at 16. After a long egress
stall it can stand below the word that the lanes want, and they wait for
the loop to bring it round.

.. list-table:: Cycles in which only the window held the lanes, each tile
   :header-rows: 1

   * - Run
     - Unmutated
     - 109
   * - ``stalls``
     - 5
     - 745
   * - ``count_stall,count_outstanding``
     - 4
     - 372
   * - every other run
     - 2 to 34
     - the same

In ``count_stall,count_outstanding`` the run took 20,997 cycles instead
of 20,825, and in ``stalls`` some beats moved while the run's length
stayed at 51,810 cycles. Every beat kept its data and its place in the
order, the tight case of ``count_stall`` still occurred, and the
workload still printed ``FIGURE group_cycles 946``. The specification
fixes the beats, their order and the bounds of a group's time, not the
cycle of each delta beat, so no bench run within it can tell. Only the
sequencer's own assertion, ``land_count == 8`` at a reload, fails.

Barrier, tile 3 (21)
--------------------

With ``done_seen[3]`` stuck at 1 the barrier completes a group without
waiting for tile 3. It makes no difference as long as tile 3 is never the
last to report ``sts_done``. A probe at every group completion of the 12
runs (133) found tile 3's ``sts_done`` in the same cycle as the other
three 65 times and one cycle before them 68 times, never after. The
released argument holds at two lanes as written.

Reset of ``lane_i`` (24)
------------------------

This one is new with two lanes, where ``lane_i`` has two elements and the
mutants check reads it as a memory with a write port for each assignment. The
drawn constant is the element index of the reset write, so reset clears
``lane_i[0]`` twice and keeps ``lane_i[1]``. The sequencer reads
``lane_i[1]`` only when it fires. Firing needs ``issuing``, which reset
clears, and the start that sets ``issuing`` sets ``lane_i[1]`` to 1. The
four-state reset test on the mutated copy read 5,644 checks with no
unknown control signal, as on the unmutated copy.

Root gate 1 (91)
----------------

As in the release, root gate 1 never leaves its hold, so tile 1's branch
keeps running while the other three stop. The hub's clock request and the
barrier wait for all four branches, so the ports cannot tell. The
clock-pin checks fail in the ``wake`` run, as they must::

   BENCH FAIL wake: tile 1 got an edge 1 cycles after its last edge, before probe 2 (cycle 2530)

They reach into the design, which the sign-off bench may not do, and run
in no sign-off check.

What was not covered
--------------------

``make dual-sim`` was not run again, because neither the bench nor the
sources changed. The sign-off mutants check itself was not repeated. The
whole sign-off run's draw of the top also left mutants 92, 96 and 102 as
survivors. The first two match the released ``vue_top.92`` and
``vue_top.96``, and 102 (``vue_weight_divider.sv:79``, the divider's
``advance`` stuck at 1 in tile 2's lane 1) is new. They are outside this
record and have no pending rows yet.

Three more survivors: top 92, 96 and 102
========================================

The whole sign-off run of ``signoff/vue_top_dual.toml`` drew three more
survivors, whose mutants check still passed (2 of 2 items). Two of them
are released ones, and 102 is new.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
   * - ``vue_top_dual`` 92
     - ``vue_tile.sv:89``, tile 1's ``lkx_valid_q`` set to 1 in reset
   * - ``vue_top_dual`` 96
     - ``vue_root_gate.sv:17``, ``hold[1]`` of root gate 0 read inverted
   * - ``vue_top_dual`` 102
     - ``vue_weight_divider.sv:79``, ``inexact`` of weight 4 in tile 2's
       lane 1 taken in every cycle instead of only when ``advance`` is high

We worked them as above, in copies under ``/var/cache/h8-build`` that
match ``build/dual/src`` file for file. Each change acts only in the drawn
instance, which the copy finds by comparing its own path with the drawn
one at time zero. A module bound into the bench wrote every port's value
in every cycle and every tile clock edge, and we compared those files with
the unmutated copy's. 92 was also run with the RTL's assertions left out,
as mutant runs leave them.

.. list-table::
   :header-rows: 1

   * - Copy
     - Bench runs
     - Ports against the unmutated copy
     - Clock-pin checks
   * - 92
     - 12 of 12 pass without assertions, 12 of 12 fail with them
     - identical in every cycle
     - ``wake`` fails, 11 pass
   * - 96
     - 12 of 12 pass
     - identical in every cycle
     - ``wake`` fails, 11 pass
   * - 102, bench before this change
     - 12 of 12 pass
     - identical in every cycle
     - 12 of 12 pass
   * - 102, with the new rounding part
     - ``stalls`` fails, 11 pass
     - differ in ``stalls``
     - not run

Halo valid of tile 1 (92)
-------------------------

Through the reset, and in the first cycle after it, tile 1 writes
``lkx_data_q`` into the halo plane that ``lkx_plane_q`` names. That is the
last word the tile received, or an unknown word after power-up, and it
lands in memory that the interface leaves undefined after a reset. The
bench loads every memory after each reset, and the first brick word
reached tile 1 at least 7 cycles after the tile left reset in the
``workload``, ``reset``, ``wake`` and ``count_stall`` runs, so no load
word meets that write. The tile also reports ``sts_idle`` one edge late.
This shows only after a reset that nothing follows, once in the ``wake``
run, where tile 1 got edge ``q+10``. The clock-pin checks catch that
edge::

   BENCH FAIL wake: tile 1 got an edge 1 cycles after its last edge, before probe 35 (cycle 68226)

With the assertions in, every run fails at ``vue_tile.sv:527``, the
halo-port assertion, in the first cycle after its first reset, because
``lkx_plane_q`` is still unknown there.

Hold counter of root gate 0 (96)
--------------------------------

The released row says that this counter never reaches zero. It does,
two edges late. Read through the inverted bit, the counter runs 6, 7, 4,
1, 2, 3, 0 after a wake or a reset, instead of 4, 3, 2, 1, 0. So branch 0
gets two more edges after every hold, 2 to 166 in each bench run, while
the other three stop on time. The hub's clock request and the barrier wait
for all four branches, so the ports cannot tell. The clock-pin checks fail
in the ``wake`` run::

   BENCH FAIL wake: tile 0 got an edge 1 cycles after its last edge, before probe 2 (cycle 2530)

We left the released rows of ``vue_top.96`` and ``vue_top_revb.96`` as
they are, since their conclusion holds.

Round-up flag in a stall (102)
------------------------------

While the lanes are stopped, the mutated divider keeps loading
``inexact`` from the item in its last stage, so the item in its output
stage leaves with the next item's round-up. The weight of that voxel's
neighbor below is then one off, ``D`` moves by ``beta_z``, and the delta
changes wherever that moves ``floor(256 |N| / D)``. The specification
fixes every delta, so this is a fault at the ports, and the old bench
missed it only for want of stimulus. A probe on the mutated copy counted
the wrong round-ups that the lane took:

.. list-table::
   :header-rows: 1

   * - Run
     - Stopped edges in tile 2, lane 1 holding an item
     - Wrong round-ups taken
   * - ``stalls``
     - 26,094
     - 1
   * - ``count_stall,count_outstanding``
     - 6,671
     - 1
   * - every other run
     - 0 to 1,401
     - 0

With ``T`` at 256 and the smooth load, nearly every weight that is
rounded up has ``inexact`` set, so the flag seldom differs between
neighbors, and the two wrong ones moved ``D`` by 8 without changing a delta.

The stall run now ends with a rounding part. After a reset it loads the
corner pattern, sets ``T = 1``, ``beta_xy = 0`` and ``beta_z = 255``, and
sends two groups of the strong gradient with ``out_ready`` high on 10%
of the edges. In the corner load's last rows the weights are 86, 128 and
256, and a weight one off moves ``256 |N| / D`` by about 0.4. The run
grew from 51,810 to 62,452 cycles. On the mutated copy it fails in the
first group of the part::

   BENCH FAIL stalls: egress beat 5227 (group 11 beat 266): tile 2 entry 1067 delta expected -253 got -251 (cycle 55992)

A copy of the bench that counts mismatches instead of stopping found 6 in
that group and 15 in the next. Four other pairs of load and stream seeds
gave 22 to 30, so the part does not rest on a single beat.

``make dual-sim`` passes 12 of 12 with the new patch, and both planted
faults of ``make dual-sim-faults`` still fail (``count_stall`` and the
workload's group time). Both ran in a clone of the repository at
``/var/cache/h8-build/clone``, since a sign-off run of the top was reading
``build/dual`` at the time. 102 leaves no row in ``signoff/pending``.

Not covered
-----------

The sign-off mutants check was not repeated with the new bench, and the
sign-off's mutated netlist of 102 was not run against it. The rounding
part was only checked against the hand-made copy.
