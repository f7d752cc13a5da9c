Design review
=============

Before any design work the plan was read against the requirements by
reviewers who had no part in it. They tried to break it by working
concrete cases through it step by step: data flow and bandwidth, area and
pin counts against the floorplan, timing budgets across the partition
boundaries and corners, the clock and power plans, and the design's own
hazards. Each case that held led to a fix. A second review of the
corrected plan found five more cases (S1 to S5). A case that both reviews
found is listed once.

The fixes are now part of the interface specification and the design
plan, which the table cites by section. The covering tests exist and have
run: the ten runs of the top-level testbench (``workload``, ``stalls``,
``two_loads``, ``config``, ``corners``, ``reset`` from a zero and from a
random start, ``wake``, ``ordering`` and ``ignored``) pass on the RTL in
both simulators, the RTL's own assertions are on in every run, and the
scan shift and four-state simulations pass (run record Verification of
the RTL and the stitched netlists). The state of each sign-off run and of
the project's own scripts is given in the README and the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight 17-bit deltas a cycle (136 bits) all passed through two
       single-port 256x64 staging macros, which move 128 bits a cycle in
       all, while a write and a read of every delta need 272. With no ready
       on the delta link, a 300-cycle ``out_ready`` stall dropped about 470
       deltas, and about 1,670 with one lane.
     - serious
     - Voxels are kept in 0 .. 32767, so a delta fits in 16 bits
       (interface specification, Voxels and memories). A beat goes from
       the packer straight to egress, and staging is written only while
       ``out_ready`` holds egress back (design plan, Hub). ``dlt_ready`` is
       a stop signal, and a skid buffer holds the lanes' output while they
       stall (design plan, Links between levels and Schedule inside a
       tile).
     - Bench runs ``workload`` and ``stalls``, which check every delta and
       status against the model in the shipped lane build (pass).
       Assertions of one access per SRAM per cycle in the tile and on the
       hub's staging SRAMs (on in every run).
   * - R2
     - The hub's branch was gated once no packet was pending, and only
       ``in_valid`` woke it. Three cycles after the last gradient beat of
       a burst its clock stopped, with about 30 cycles of deltas and the
       status still owed, so a projector waiting for the status deadlocked.
       Root gates that reset off also gave the partitions no clock edge in
       reset.
     - serious
     - The hub has no root gate and gates only its own datapath. Root
       gates come out of reset enabled, and a tile's gate stays on while it
       or a neighbor is busy, while ``gck_req`` is high and while a group
       starts, plus four cycles, which outlasts the reset fan-out (design
       plan, Top level and Clocks, modes and resets).
     - Bench runs ``stalls`` (its last burst ends with ``in_valid`` low
       until the status arrives), ``reset`` (in a gradient stream and in
       egress, at the minimum length) and ``wake`` (pass). Assertion
       that no feed beat reaches a tile in reset or with its clock stopped
       (on in every run).
   * - R3
     - Brick loads filled only the outer halos of tiles 0 and 3. In the
       first group after a load, tile 1's update of voxel (1, 1, 4) read
       plane 3 of the previous super-voxel from its lower halo, and 2,700
       of the 7,200 updates used stale values.
     - serious
     - A super-voxel load writes both halo planes of every tile (memory
       codes 4 and 5). A brick load waits at ingress until every earlier
       group has completed, and its last word is written before the next
       group starts (interface specification, Voxels and memories and
       Ordering).
     - Bench run ``two_loads``, which checks the first group of the second
       super-voxel against the model (pass).
   * - R4
     - A window of 4.6 kbit, holding only half of row ``y+1``, could not
       enter row step ``y+1`` with 8 reads per brick SRAM per step.
     - minor
     - The window holds three full rows of each plane and row ``y`` of
       both halo planes, so each brick row is read once per group (design
       plan, Schedule inside a tile).
     - Assertion of one access per SRAM per cycle (on in every run), and the cycles
       per group of bench run ``workload`` (1,845 with one lane).
   * - R5
     - The kit's models of both SRAMs OR a write into the old word and
       drive X on the read port while ``ce_in`` is low. A write-back that
       lowers a voxel would read back wrong in simulation.
     - minor
     - Our own plain-overwrite models stand under the macros' names, and
       the wrappers register the read data (design plan, Levels). Both are
       in the repository (``model/sram`` and the SRAM wrappers in
       ``rtl``).
     - Every bench run (pass), and the bench on the synthesized and final
       netlists in each level's sign-off run (gatesim).
   * - R6
     - With ``T = 1``, ``x`` at full scale and a neighbor at 0, a weight
       rounded up in both numerator and denominator made the surrogate
       fall below the Huber cost one step away, so it no longer
       majorized the prior.
     - serious
     - The numerator uses the exact clipped difference, only the
       denominator's weights are rounded up, and a zero denominator leaves
       the voxel unchanged (interface specification, The update).
     - Bench run ``corners``, which fails unless the stimulus reaches
       every corner the model counts, with ``T`` at 0, 1 and 32767 and the
       weights at 0 and 255 (pass).
   * - R7
     - With ``scan_en`` held at 1 in ``shift``, no clock edge passed a
       clock gate in timing, so registers behind gates got no shift hold
       repair (one hop read -28 ps at FF). A chain ending on a falling-edge
       station flop left ``scan_out`` about 16 ps of slack in ``func``
       against the 425 ps output budget.
     - serious
     - ``scan_en`` is free in ``shift`` and timed as an input, and every
       chain ends on a rising-edge flop (design plan, Clocks, modes and
       resets and Scan and test). The shift constraints of each level
       already leave ``scan_en`` free.
     - Sign-off runs in ``func`` and ``shift`` at each level, and the scan
       shift simulation through every chain (pass on the tile, the hub
       and the whole engine's 16 chains).
   * - R8
     - A ``huber_t`` written right after a group's gradient packet reached
       the lanes while up to 900 entries of that group were still queued.
       The group then split between old and new values at a point that
       depended on the lane count and on stalls.
     - serious
     - Configuration writes go to shadow registers that are committed when
       the next group starts, and a write waits at ingress until every
       earlier group has started (interface specification, Ordering).
     - Bench run ``config``, with writes right behind a gradient packet,
       checked against the model (pass).
   * - R9
     - The SRAM pins are on one long edge on M4. Macros lining the tile's
       north edge with pins inward would have to turn 90 degrees, and
       their M4 supply stripes would then run parallel to the M5 straps
       and could not be joined.
     - serious
     - Macros stand upright only, in four columns along the master tile's
       west edge, about 70 um deep, in a tile of about 153 x 129 um
       (design plan, Floorplan).
     - Floorplan check script in CI (macro orientation) and the tile's
       whole sign-off run, whose macros and grid checks pass.
   * - R10
     - A hub strip 24 um high forced the staging SRAMs to turn, and the
       fallback broke both utilization targets.
     - serious
     - The hub is about 150 x 48 um with upright SRAMs, centered on the
       south edge under the cross, and the corners beside it are top area.
       The outline is about 317 um (design plan, Floorplan).
     - Floorplan check script in CI (utilization, channels, keep-outs),
       with the outline fixed at RTL freeze (360.72 um, run record RTL
       freeze).
   * - R11
     - The flat skew budget took 5% derate on the 320 ps that two tiles do
       not share, adding 32 ps, and the stack came to 117 ps against
       100 ps.
     - serious
     - Flat skew is the spread of clock arrival over every register at
       each corner without derate, and internal spread is held to 45 ps,
       giving 80 ps. OCV is carried by the timing checks, where the
       half-cycle stations absorb it (design plan, Clocks, modes and
       resets).
     - Flat skew script at SS and FF and the flat timing script, both on
       sign-off's extraction. Release 1.2 reads 65.6 ps at SS and 73.5 ps
       at FF over every clock pin, SRAMs included, and flat timing passes
       (run record Release 1.2). Release 1.1 had read 100.9 ps at SS with
       the top's tree balanced 54 ps after the hub's port registers (run
       record of the top's clock balance). The script does not print the
       derated skew; OCV is judged by the timing checks.
   * - R12
     - A wake register and a reset register at the die center, on
       top-level port paths and balanced only to the flat budget, could
       sit 60 ps from the mean of the hub's port registers, against the
       30 ps window of sign-off.
     - serious
     - Every register on a top-level port path is in the hub, on one
       ungated sub-branch, within 20 ps of its mean at SS and FF
       (interface specification, Ports, and design plan, Clocks, modes and
       resets).
     - Sign-off run in ``func`` at the top, and the tap-arrival script's
       report of port-register arrivals: the top's clocks check passes, and
       the hub's port registers lie within 10.0 ps (SS) and 5.7 ps (FF) of
       their mean (estimate).
   * - S1
     - Ingress needs 901 beats a group while a group takes about 940
       cycles, so ingress gains about 39 cycles a group. After about 24
       groups, or one long egress stall, the ring holds all of group
       ``n+1`` before group ``n`` ends. A ``beta_xy`` write meant for group
       ``n+2`` then reaches the shadow register before group ``n+1``
       starts and is committed there. A brick load behind it can also
       overwrite the brick that group ``n+1`` still needs, since the engine
       is idle at the barrier between the two groups. Short tests pass.
     - serious
     - A configuration write waits at ingress until every earlier gradient
       packet's group has started, a brick load until those groups have
       completed, and a gradient header while two gradient packets are
       outstanding (interface specification, Ordering). The hub counts
       started and completed groups from the barrier's pulses (design plan,
       Hub).
     - Bench run ``ordering``, with configuration writes and brick loads
       right behind two gradient packets, and the runs ``config`` and
       ``two_loads`` (pass).
   * - S2
     - A tile waits at the barrier with an empty ring, so its gate may
       close. The enable falls at edge ``n``, and at the same edge the hub
       launches the next group's first gradient beat. The station takes it
       at ``n+0.5``, the tile gets no edge ``n+1``, and the station is
       overwritten at ``n+1.5``. The tile is two entries short and the
       group never completes. Waking on the station's valid is too late,
       and brick beats and halo words from a slower neighbor are exposed
       in the same way.
     - serious
     - The hub raises ``gck_req``, sends no feed beat before ``gck_ack``,
       and holds the request until its last feed beat has left. A tile's
       gate stays on while ``gck_req`` is high or a neighbor is busy, plus
       four cycles (design plan, Hub and Top level).
     - Bench run ``wake``, which sends a brick word, a configuration
       write or a gradient packet at each offset from 0 to 12 cycles after
       a status beat, while the tile clocks stop (pass). Assertion that
       no feed beat reaches a tile in reset or with its clock stopped
       (on in every run).
   * - S3
     - After a long ``out_ready`` stall the hub's ready register falls at
       edge ``n``, and the tile sees it at ``n+1``. Deltas launched at
       ``n`` and ``n+1`` reach the hub after it has closed, the tile counts
       them as sent, and a hub following the usual valid/ready rule drops
       them. Stalls under about 250 cycles pass because staging absorbs
       them. The feed has the same fault when the gradient ring fills.
     - serious
     - ``feed_ready`` and ``dlt_ready`` are stop signals. The receiver
       accepts every beat that arrives with valid high and lowers ready
       while it still has room for four beats (design plan, Links between
       levels).
     - Bench run ``stalls``, with ``out_ready`` stalls of 320 to 400
       cycles, longer than staging absorbs, while ingress keeps streaming
       (pass).
   * - S4
     - The 425 ps port budgets had no stated clock reference. Measured
       from the ``clk`` pin, egress leaves 943 - 30 - 425 = 488 ps, while
       the egress registers see their clock about 500 ps after the pin.
       Ingress would need about 500 ps of hold delay on each of 257
       inputs. Constraints that assume a late projector clock sign off
       clean, but a projector clocked in phase with the pin fails in
       silicon.
     - serious
     - The ports are timed against the clock at the top register nearest
       the mean arrival of the top's registers, and the projector must
       clock its port registers at that register's arrival (interface
       specification, Ports, and design plan, Port timing). The
       integration notes, section Clock and ports, give it for each grade
       at SS and FF from the top's sign-off runs.
     - Sign-off run in ``func`` at the top at SS and FF, and the port
       reference check, which fails when the register that sign-off
       counted from lies more than 1 ps from the notes' arrival.
   * - S5
     - The last rising-edge flop ``P`` of a chain fed the first
       falling-edge flop ``N`` directly. After a capture, ``P`` holds
       ``a`` and ``N`` holds ``b``. In the first shift cycle ``N`` copies
       ``P``'s new value at the falling edge, so ``a`` is lost and after a
       load ``N`` always equals ``P``. A shift simulation still sees its
       pattern at ``scan_out``, a cycle early, and can pass. The first plan
       put its lockup latch at the falling-to-rising step, which does not
       need one.
     - serious
     - A lockup latch, transparent while the clock is low, sits between
       the last rising-edge flop and the first falling-edge flop of a mixed
       chain, and every chain ends on a rising-edge flop (design plan, Scan
       and test). The partitions' scan stitching already orders chains this
       way, and so does the top's, whose two chains hold the station flops
       behind a lockup latch each.
     - Scan shift simulation with a capture between load and unload and a
       pattern that tells every flop apart (pass on all 16 chains), and the
       sign-off run in ``shift`` at the top.

Review of the changes after the first synthesis
-----------------------------------------------

The first synthesis and layout changed the design: one lane a tile, a
larger tile with its SRAMs in five columns along the north edge, a
360.72 um outline, a window that shifts rows, the clock request and
acknowledge of the root gates, stop signals on the feed and delta links,
the ingress ordering rules, port timing from the mean arrival of the hub's
port registers and the scan chain order. A reviewer who had no part in
the design read only the requirements, the design plan and the interface
specification and worked cases through these changes. The cases that held
include one-lane throughput (about 1,858 cycles against 1,960), the
window's reload times with one and two lanes, the ring against ingress,
deadlock between the ordering rules, the stop signals' four beats of room,
the root gate wake-up, the station margins, the halo and status
latencies, reset with gated tiles and the scan order.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan gave the hub's standard cells as 3,830 um2, which made a
       168 x 47.5 um hub 65% full against the 52% target.
     - serious as written
     - The figure included the two staging macros. The hub's cells take
       about 2,410 um2 and its floorplan is 51.8% full (design plan,
       Floorplan, corrected).
     - Floorplan check in CI (utilization of the hub's floorplan).
   * - C2
     - In the derived floorplan the lower tiles' clock pins lie about
       55 um of M6/M7 closer to the die center than the upper tiles'
       and the hub's, against a 15 ps tap window.
     - serious
     - The root gates and the H's center node sit at the crossing of the
       arms, which makes the four tile branches equal, and the hub's
       longer branch is matched in delay by the size of its last buffer
       (design plan, Clocks, modes and resets; the top's clock stage).
     - The top's clock stage report: five taps within 6.0 ps at SS and
       1.5 ps at FF, estimated wires (run record of the top's clock tree).
   * - C3
     - The interface specification still named two lanes as shipped, so a
       bench written from it would expect 980 cycles a group.
     - serious
     - The specification and the plan now give one lane as shipped and
       the 1,960-cycle bound, with the one-lane figures for the schedule
       and the staging buffer.
     - Bench ``workload`` run, which prints the lanes with the cycles.
   * - C4
     - The 12 um pin channels between the ring SRAM columns carry up to
       534 signal nets in 583 vertical tracks if the write data are not
       shared, too full to route.
     - minor
     - The lower SRAM of the fourth column faces a third pin channel, so
       the busiest mouth carries 417 nets rather than 556 (design plan,
       Floorplan).
     - Tile routing: the channel's mouth overflowed, and a third pin
       channel fixed it (run record of the tile's sign-off, route-14).
   * - C5
     - Small errors in the plan's arithmetic: the arm width, the step of
       the outline, the corner width and the bump count (9 x 9, not
       8 x 8).
     - minor
     - Corrected in the design plan, Floorplan and Layers and power.
     -

Review of the supply rows
-------------------------

The power grid changed after the top's first whole sign-off: the
partitions' supply pins became the pieces of their M5 straps under the
top's M8 straps, the M8 straps follow supply rows symmetric about every
tile's middle row, the via stacks keep to eight cut rows, and the drop
budget was split 1.9% for the top grid and 0.6% inside a partition. A
reviewer who had no part in it read only the requirements and the design
plan and worked cases through the change. The cases that held include the
rows of all four tile placements and the hub against the M8 straps of
their net, the pin counts (672 ``VDD`` and 704 ``VSS`` a tile), the
1.684 um gap between straps of opposite nets, the stack resistance
(3.5 ohm, about 1 mV at a tile), every SRAM and pin channel crossed by
straps of both nets, and the join of the two levels' drop analyses at the
pin pieces.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A resistor model of the mesh fed at 4 um bump points, at 0.2 A a
       tile (the only current the plan implied), dropped 22 mV at the
       west edge, 3.5% against 1.9%; most of it within one strap pitch of
       each bump. The model meets 1.9% up to 107 mA a tile.
     - serious as written
     - The plan now gives each partition's power from its own run (tile
       61.7 mW, about 88 mA; hub 15.9 mW), under the bound. Bumps stay
       points on one M9 strap, the harder case.
     - The top's whole sign-off of release 1.0: drop 1.33% ``VDD`` and
       1.27% ``VSS`` (pass; run records Power grid and Release 1.0).
   * - P2
     - With pins only at the rows, a tile's ``VDD`` strap runs about 7 um
       past its last pin at either edge, on 0.12 um M5, adding about 0.3%
       per 100 mA to the partition's own drop; the hub's lowest ``VDD``
       row leaves 6.3 um.
     - serious as written
     - No change: the straps cannot reach the outline, where the
       partitions' M5 signal pins stand. The partitions' own runs measure
       the drop fed at the pins.
     - Whole sign-off of release 1.0: tile 0.42% / 0.43%, hub 0.50% /
       0.26%, both within 0.6% (pass); the tile's worst node is not at an
       edge.
   * - P3
     - The reviewer placed the upper tiles 24 nm higher than the
       floorplan does and found the rows 24 nm off, and the plan's
       Floorplan section still gave the outline of the first synthesis
       (tile 174.528 x 146.880 um, an 8.64 um hub channel).
     - minor
     - The Floorplan section now gives the outline fixed at RTL freeze
       and the arm of 10.728 um that puts the tile middles 157.632 um
       apart. The top's grid stage stops if a tile's middle is off a
       ``VDD`` row, and if any partition pin lies under no M8 strap of its
       net.
     - The top's grid stage: all 5,920 partition supply pins under M8 of
       their net.
   * - P4
     - An M6 landing of 0.64 um is an even multiple of 32 nm, which the
       deck's M6.W.3 forbids; the legal bound is 0.608 um, and M7 is bound
       the same way across its direction.
     - minor
     - Eight rows of cuts at a 0.078 um pitch give landings of 0.60 um
       on M6 and M7, under both bounds.
     - The drc check on the assembled top: no marker beyond a stock
       block's classes, none in M6.W.2, M6.W.3, M7.W.2 or V7.M7.EN.1
       (release 1.0).
   * - P5
     - In the hub channel only a ``VSS`` strap crosses, so top cells there
       have no ``VDD`` stack nearby.
     - minor
     - None needed: the channel's rows take ``VDD`` from their rails,
       which reach stacks in the corners and the cross, and the top's drop
       analysis includes them.
     - The top's grid and drop checks (the worst node lies in the cross,
       not the channel).

Review of revision B
--------------------

Revision B's function and ECO plan (``doc/revision_b.rst``, the packer's
patch, the ECO scripts and the two sign-off configurations) were read by a
reviewer who had no part in them, with the requirements, the interface
specification and the design plan, on the ECO build of the first version
(new registers on the released clock leaves). The reviewer ran the layout
tool's timing on both routed hubs, the scan test on the ECO netlist with a
cut-link copy, and a gate-level harness of its own that runs the ECO
netlist beside the patched RTL over five groups and a reset in mid-group,
checking every port every cycle and every count against the deltas sent;
the same harness failed on revision A's packer, as it must.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A group whose deltas are all zero, and one right after a moving
       group.
     - none
     - The counts hold 0 in every tile: ``delta_packed`` adds nothing for
       a zero delta, and the status beat clears the counts.
     - Bench case ``zero_deltas`` (expects 0) and the reviewer's gate run.
   * - B2
     - A group in which all 1,800 entries of a tile move.
     - none
     - 11 bits hold 1,800; the packer packs at most 450 beats of four
       deltas before a status beat, so no count can pass 1,800.
     - Bench case ``all_moving`` (the model must give 1,800 before the
       port is checked against 1,800) and the reviewer's gate run.
   * - B3
     - Counting across ``out_ready`` stalls, with a stall on the 450th
       delta beat and a status beat packed in the cycle right after the
       group's last delta beat.
     - minor
     - Each beat is counted once, in the cycle after it is packed, and the
       status beat carries the count with that beat added. The bench
       measures the egress depth at the port, starts its stalls from it,
       and fails unless it sees a status beat packed in the cycle after a
       moving last delta beat (revision B notes, Bench and reset test).
     - Bench case ``count_stall`` (the case in three groups of three at one
       and two lanes); the planted packer that drops the last beat's count
       (``tests/revb/last_beat_lost.patch``) fails it and the hub's
       ``faults`` check, and a bench without those stalls fails it (run
       record Revision B bench); the reviewer's gate run (489 stalled
       cycles on the 450th beat).
   * - B4
     - Group ``n+1``'s gradients fully received before group ``n``'s
       status beat is taken.
     - none
     - Group ``n+1``'s deltas wait in the delta queues until group ``n``'s
       status beat is packed, which clears the counts first.
     - Bench case ``count_outstanding`` (0 / 1,800 / 0) and the
       reviewer's gate run.
   * - B5
     - A reset in mid-group, and the first group after it.
     - minor
     - The counts and ``delta_packed`` clear on the hub's reset with the
       beat counter. Revision B's four-state reset test checks all five
       registers.
     - Bench case ``count_reset``, sign-off's gate simulations, the
       reviewer's gate run, and ``make sim-xreset-revb`` on revision B's
       RTL, where a copy whose counts lost their reset fails.
   * - B6
     - The new registers on the nearest released clock leaves, four to a
       leaf, loaded twelve leaves with 2 to 3 times their wire capacitance;
       their released registers, port registers among them, clocked 6 to
       12 ps later, and the hub's own final timing read -3.3 ps on
       ``dlt_ready[2]``.
     - serious
     - The new registers have leaf buffers of their own beside the
       released leaves, on the same parent nets, and released clock nets
       keep their wires. The ECO stage stops if a released register's
       arrival moves by more than 6 ps.
     - The ECO stage's arrival check (5.51 ps at most), the layout tool's
       final timing (+11.6 / +8.2 ps), the hub's sign-off (+27.4 / +8.0 ps
       on the final ECO), and flat timing with the ECO hub in
       ``make checks-revb`` (run record Release 1.3).
   * - B7
     - The 6 um clearance took out nearly half of the released fill and
       decap (10,208 of 22,419 cells on the final ECO), where only the
       fill overlapping new cells needed to go.
     - minor
     - Kept: the hub's static drop is unchanged (0.50%), and a narrower
       clearance would need another ECO run; listed as a weakness.
     - The hub's ``ir`` check (run record Release 1.3).
   * - B8
     - Scan: 45 new flops, 22 and 23 to a chain; chain 13 of the engine
       now leaves with the same polarity as it enters, where it was
       inverted.
     - minor
     - The integration notes give the new lengths (3,317 and 3,318) and
       polarities.
     - ``make sim-scan-revb-vue_hub`` and ``make sim-scan-revb-vue_top``
       (0 misses; the cut-link copies fail), the reviewer's scan run.
   * - B9
     - The top's frozen table compared release 1.2's DEF with itself,
       which sign-off refuses ("frozen.start is the final layout itself").
     - minor
     - Revision B's top DEF is written again by the layout tool with the
       ECO hub's abstract (only a group's member order differs), so the
       frozen check compares two files; the engine GDS outside the hub is
       checked by the top's own DRC and LVS.
     - The top's ``frozen`` check on revision B (run record Release 1.3).
   * - B10
     - Equal random words alone let the patch reuse a routed net that was
       not equal: an OR of 16 delta bits for one taken only in a packed
       beat. The equivalence check failed on all 44 counts.
     - serious
     - A net is reused only if it also has the same registers and ports in
       its fan-in, or is equal on every assignment of them; words are
       drawn at four densities. The equivalence check proves the whole.
     - Sign-off's ``equiv`` and ``rtl`` checks on the ECO hub (all 6,635
       registers and 825 outputs).
   * - B11
     - Status latency, reserved bits, the count width and X after reset.
     - none
     - The status beat is packed in the same cycle as in revision A; the
       bits outside the named fields stay 0; the counts clear in reset.
     - Bench (every run compares every beat with the model) and the
       latency check of ``make checks-revb``.

Review of the dual-lane derivative
----------------------------------

The plan of the dual-lane derivative (the requirements, the interface
specification with revision B and the design plan) was read by a reviewer
who had no part in it, together with the revision B notes, the integration
notes, the earlier reviews, the locked limits of the released and the dual
levels, the README, the run record of release 1.3 and the cell counts and
areas of the derivative's first synthesis. The reviewer ran nothing and
read no RTL, layout script or build output. A figure marked as an estimate
is the reviewer's arithmetic on the figures named beside it, which are
release 1.3's unless stated. Since the review the derivative's bench and
synthesis have run (run records Dual-lane throughput and RTL freeze and
outlines of the dual-lane derivative), and so has revision B's revised
bench (run record Revision B bench). The derivative's layout, whole
sign-off runs, own checks and scan simulation have not, and the table
claims no result from them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The workload took 1,089 cycles a group with two lanes against 980.
       The one-lane build's 1,845 leaves about 45 cycles a group outside
       the updates, so about 144 cycles a group appeared only with two
       lanes. The reviewer suspected the brick SRAMs. A plane has 13 usable
       slots for its 8 prefetch reads before its next issue, and with an
       issue-to-write delay of 16 to 24 cycles its own eight write-backs
       fall in the same slots, costing up to 3 cycles a plane and 9 a row
       step (estimate).
     - serious
     - The cycles were lost at the barrier. With two lanes the hub takes
       the next group's header as soon as the running group's beats are
       in, and the barrier waited for idle tiles, which are not idle while
       that next group's own beats stream into their rings. The workload
       lost 860 cycles this way, once. The barrier now starts a launch that
       is queued when a group completes in the next cycle
       (``eco/dual_rtl.patch``). The workload takes 946 cycles a group,
       943 in steady state (900 issue, fill about 18.5, tail 19 to 20,
       barrier 4). Issue stalls other than the fill come to 1 cycle a
       group, so the brick SRAM conflict was not seen in the workload, and
       the write-back timing is unchanged.
     - Bench run ``workload``, which fails above 1,960 lane cycles a group
       (``eco/dual_tb.patch``). The planted barrier
       ``tests/dual/start_waits_for_idle.patch`` fails it at 1,089 cycles
       (run record Dual-lane throughput) and is a fault of the dual top's
       configuration. The in-group stall count per row step that the
       reviewer proposed is not in the bench.
   * - D2
     - Over ``N`` groups the bench measures about
       ``5 + N(F + 900 + T) + (N - 1)B + 6`` cycles, with ``F`` the window
       fill, ``T`` the tail and ``B`` the barrier. At 980 a group, ``F``,
       ``T``, ``B`` and all in-group stalls together may take about 78
       cycles (estimate, ``N = 4``). Ingress needs 901 beats a group and
       the lanes about 945 to 958 cycles, so the lanes, not ingress, bound
       the steady state, and the plan's "ingress without bubbles" put the
       limit in the wrong place. The ring then holds group ``n+1`` with
       room to spare (about 1,852 of 2,048 entries). Only the first group
       after the engine drains is bound by ingress. A super-voxel load
       (1,542 beats) inside the measured span would add at least 385
       cycles a group.
     - moderate
     - The analysis holds on the measured steps. Fill, tail, barrier and
       stalls come to 43 cycles a group, the feed never waited for
       ``feed_ready`` in the workload, and ingress held ``in_valid``
       against a low ``in_ready`` for 9 cycles in all. The workload's
       measured span holds no brick load and must not. Filling the next
       group's window during the tail would save about 19 cycles a group
       but would read the halo planes before every halo word of the
       previous group has landed, so it is not done.
     - Bench run ``workload`` and the other bench runs at two lanes. The
       two cases the reviewer proposed, an ingress stall in the first and
       in the fourth group and a configuration write between groups that
       leaves ``group_cycles`` unchanged, are not in the bench.
   * - D3
     - The plan's tile of about 30,000 um2 and engine of about 390 um
       came from the earlier synthesis (59,128 cells, 16,418 um2). The
       later one (57,240 cells, 15,998.5 um2) gives a tile of about
       189.6 x 162.9 um and an engine of about 393.1 um, and the hub,
       which the plan did not list as changing, needs about 179 x 47.52 um
       (estimates). The M8 supply rows at 6.568 um, 1/24 of the released
       157.632 um between tile middles, no longer meet the tile middles.
     - moderate
     - Fixed at the derivative's RTL freeze from the floorplan's own
       figures at 54% and 52%: tile 191.400 x 162.024 um, hub
       176.256 x 47.520 um, engine 393.120 um square. The supply rows run
       every 6.624 um, and the upper tiles stand 26 rows above the lower
       ones. The hub's width is derived from its netlist at every build,
       so it grows with the hub. The dual configurations hold the outlines
       as area goals.
     - Floorplan check in CI on the dual floorplans (utilization, channel
       widths, macro orientation), the top's grid stage (tile middles on
       ``VDD`` rows, every partition pin under M8 of its net), and the
       ``die_area_um2`` goals of the whole sign-off runs.
   * - D4
     - With every tile datapath moving twice the data, the tile draws
       about 81 mW, the hub about 18 to 19 mW and the engine about 349 mW
       (estimates from 61.8, 15.95 and 267.6 mW). If the tile's worst node
       lies in the lane band, its drop reaches 0.57 to 0.58% of its 0.6%,
       and the hub's comes to about 0.56%. The top reaches about 1.47% if
       its feed points follow the new outline and about 1.79% with the
       released 41 ``VDD`` points, which cover only 360.72 um. Stacked,
       that is about 2.37% against 2.5% (estimates).
     - moderate
     - The tile's grid adds M5 straps over the lane band, symmetric about
       the middle row, and the hub's grid is sized again. The top's feed
       points are generated from its own outline, and the M8 pitch follows
       the supply rows of D3. The first drop runs aim at about 0.5% in a
       partition and 1.6% in the top, to leave room for the routed grid.
     - The ``ir`` check of the whole sign-off runs of ``vue_tile_dual``,
       ``vue_hub_dual`` and ``vue_top_dual``, the stacked drop check of
       ``make checks`` on the derivative, and a drop run on each level's
       first placed grid.
   * - D5
     - Halo and status latency over the longer links.
     - none
     - None needed. Registers set both latencies (2 cycles to the
       neighbor's halo SRAM, 6 for the status beat), whatever the tile's
       size, and the status hop of about 86 um takes about 70 ps of the
       471.5 ps half cycle (estimate).
     - The latency probe of the derivative's own checks over every bench
       run (at most 6 and 8 cycles), and flat timing for hold at SS and
       FF. Around the twelve bench runs at the freeze the probe read 2 and
       6 cycles (run record Dual-lane throughput).
   * - D6
     - The die center moves up about 16 um, so the hops from the hub to a
       far tile grow from about 110 to about 118 um a side, about 9 ps
       with derate. The station share's 48 ps margin covers that, but
       released flat timing already reads 1.58 ps (``u_tile3``) and
       2.94 ps (``u_tile1``) of input setup slack at SS on feed and
       configuration bits, which would become about -8 and -6 ps
       (estimate).
     - moderate
     - Each hub-link and configuration station is placed at the
       electrical middle of its two hops rather than the middle of the
       cross, the repeaters on the far-tile side are sized up, and the
       configuration block's output registers are placed toward the cross.
       The integration notes give the station share for the new lengths.
     - Flat timing at SS on every tile copy's ports (``make checks`` on
       the derivative) with the tile copies' port-path table regenerated,
       and the slack check of ``vue_top_dual``.
   * - D7
     - The trunk grows by about 16 um (208.4 to 224.4 um) and each tile
       branch from about 129.6 to about 145.6 um, so the taps come about 19
       to 24 ps later and root to the latest register about 535 to 560 ps
       against 595 (estimate, released 502.7). The hub's branch already
       crosses over between corners (2.5 ps early at SS, 8 ps late at FF),
       and that spread grows to about 11 ps of the 15 ps tap window.
     - minor
     - The hub's branch is tuned to the middle of its SS and FF
       differences rather than to SS, and the planned root-to-flop figure
       is restated from the new branch lengths in place of 500 ps.
     - The H-tree report of the dual top, the tap, root-to-flop and flat
       skew checks at SS and FF on sign-off's extraction, and the
       port-register window (within 20 ps).
   * - D8
     - Egress bandwidth and revision B's counts with two deltas a tile a
       cycle.
     - none
     - None needed. A group is still 450 delta beats and a status beat,
       which egress carries at under half its rate. The counts are taken
       from the packer's beat register, at most one beat a cycle, and
       1,800 fits their 11 bits. The hub's queues hold 16 delta beats,
       enough for the stop signal's four beats of room.
     - Every bench run compares every beat, counts included, with the
       model, and the count cases (``zero_deltas``, ``all_moving``,
       ``count_outstanding``, ``count_reset``) run at ``LANES = 2``. All
       twelve runs passed at the freeze (run record RTL freeze and
       outlines of the dual-lane derivative).
   * - D9
     - ``count_stall`` reaches a status beat packed in the cycle after
       the group's last delta beat only for stall starts that suit release
       1.2's one-lane egress (beats 307 to 314), and does not check that
       the case occurred. With two lanes the 143 held beats fill in 286
       cycles instead of 572, the useful starts move, and the planted
       packer ``tests/revb/last_beat_lost.patch`` can pass unseen.
     - moderate
     - ``count_stall`` now fails unless the case occurred, and takes its
       stall starts from the port timing it measures after a long stall,
       so they follow the lane count and the egress depth. The change is
       in revision B's bench patch, which the derivative applies. The case
       turned out to fall at starts 307 to 314 with one lane and 306 to
       314 with two.
     - Bench case ``count_stall``, which passes with the case in all
       three steered groups at one lane (``make sim-revb``) and at two,
       on the derivative's sources. A sweep of
       starts fails the planted packer at every start that gives the case,
       and ``make sim-revb-faults`` fails it at one lane (run record
       Revision B bench). The dual hub's ``faults`` check is not run, and
       its configuration does not carry the patch yet.
   * - D10
     - At the released ratio of scan flops to registers, the dual tile's
       15,232 registers give about 14,400 scan flops, about 4,810 a chain
       in three chains and at most 5,080 (estimate), against 4,022
       released. Every scan flop shifts ``SI`` to ``QN``, so a chain's
       polarity follows the parity of its new length.
     - minor
     - The tiles keep three chains each, since the engine's 16 scan ports
       and the tiles' 12 chains set the pattern length. The integration
       notes give the dual grade's chain lengths and polarities, and spare
       flops stay out of the chains (D11).
     - Scan shift simulation of every chain on the stitched dual
       netlists, with a capture between load and unload, and the chain
       count of the CI floorplan and scan check.
   * - D11
     - Spare groups of about 1.5 um2 at about 1% of standard-cell area
       (about 74 a tile, 26 in the hub and 6 in the top, estimates) are
       driven by tie cells, so the structure check sees constant outputs.
       Spare flops have no counterpart in the synthesized netlist or the
       RTL for equivalence, are unclocked for timing, and would stay X in
       a scan chain or the four-state reset test.
     - moderate
     - The layout places spare groups with their tie cells under names
       ``spare_*``, and the scan swap, the stitching, the clock stages'
       register means and the floorplan check's scan coverage skip those
       names. The structure check found nothing to list among them (each
       group's own tie cell drives its inputs, and an ``[[allow]]`` that
       matches no finding fails), so the configurations carry none.
       Equivalence proved the placed tile with its spare flops unmatched
       on the netlist's side only.
     - The structure, ``equiv`` and ``rtl`` checks of the whole runs of
       ``vue_tile_dual`` and ``vue_hub_dual`` (both SIGNOFF PASS), CI's
       equivalence of the placed dual tile, and the floorplan check.
   * - D12
     - The documents carried one-lane figures. An ``out_ready`` stall
       stops the lanes of an engine that holds nothing after about 286
       cycles, not 572, and a stall of up to 286 cycles then delays the
       group by about its length. The hub's ``dlt_data`` is 128 bits, not
       64, and the scan lengths, the projector's clock arrival, the drop
       and the power change. The plan quoted the earlier synthesis and
       950 to 960 cycles against the measured 1,089.
     - minor
     - Each document gives the dual grade's differences once, with the run
       that measured each. The interface specification has them in its
       section Dual-lane grade, and the design plan in Algorithm and
       schedule and Dual-lane derivative. The integration notes take
       theirs from the dual levels' sign-off runs.
     - Review of the dual grade's documents against its run records.
   * - D13
     - The size check, the SLVT and hold-buffer shares and the idle ratio
       with two lanes.
     - none
     - None needed. The tile's 57,240 cells are 1.19 times the 48,000 of
       the size check, whose bound is 1.5 times. The tile's SLVT share
       rises to about 15% of its cells against 28% (estimate, 13.4% in
       synthesis), the hold-buffer share should stay near 2.5%, and the
       idle ratio falls to about 5% against 15% (estimate), because idle
       power grows only with leakage.
     - SLVT, hold-buffer and idle checks of ``make checks`` on the
       derivative, and the size check of ``vue_tile_dual``.
