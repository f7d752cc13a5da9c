Revision B bench: the tight stall case and the count registers checked
======================================================================

Release 1.3 left two gaps in revision B's verification. Run
``count_stall`` stalled ``out_ready`` from fixed beats (308, 310 and 312)
that give a status beat packed right behind the group's last delta beat
only with release 1.2's egress depth, and nothing checked that the case
occurred. The four-state reset test did not name the packer's new
registers. Both are closed by commits ``9b31653`` (bench patch) and
``264f840`` (reset test and make), and the revision B notes, section Bench
and reset test, describe the checks.

Cause and fix
-------------

The tight case needs the group's tiles to finish while its last words
still wait in the delta queues, so the stall start must match the number
of beats the egress buffers hold. The bench now measures that number at
the port on a probe group (a 1,000-cycle stall from beat 225) as the beat
after the stall at which the port runs at full rate again, and starts the
next three groups' stalls from it. It also reads from the port whether the
status beat was packed in the cycle after the last delta beat: four takes
on consecutive edges (the last three delta beats and the status beat),
with ``out_ready`` high since an edge at which the port was idle. The run
fails unless one of the three groups shows it with a last delta beat that
moved voxels. On release 1.2's egress the full-rate run begins at beat
134 and the starts come out at 308, 310 and 312, as before.

A sweep of single stalled groups from starts 300 to 318 (a scratch copy
of the bench, one start a run, in ``build/h3/sweepfinal``) agrees with the
planted packer that drops the last beat's count: every start that the
bench reads as the tight case fails that packer, and no other start does.

.. list-table:: Stall starts that give the tight case
   :header-rows: 1

   * - Sources
     - Starts read as the tight case
     - Planted packer caught
   * - revision B, one lane
     - 307 to 314
     - 307 to 314
   * - dual-lane derivative
     - 306 to 314
     - 306 to 314

The four-state reset test gained a hook, and revision B's run lists
``tests/xreset/revb_counts.svh`` ahead of the harness, which adds
``delta_packed`` and ``moved_count[0]`` to ``moved_count[3]`` to the
checks. Release 1.2's run does not list it and is unchanged. A
derivative's run of the released rule lists it as well (``mk/revb_src.mk``).

What ran
--------

All with ``TOOL_THREADS=4`` at commit ``264f840``. Uncommitted edits
elsewhere in the tree touch none of these targets.

.. list-table::
   :header-rows: 1

   * - Command (build folder)
     - Result
   * - ``make sim-revb`` (``build/revb/sim``)
     - 12 of 12 runs pass in 16.5 s. ``count_stall,count_outstanding``
       runs 9 groups in 26,260 cycles (8 groups, 23,617 before), the
       tight case in all three groups
   * - ``make sim-xreset-revb`` (``build/revb/xreset``)
     - 6,059 checks, 0 unknown. The copy without the queue count's reset
       fails, and so does the copy without the counts' reset
   * - ``make sim-xreset`` (``build/xreset``)
     - release 1.2's run: 5,644 checks, 0 unknown, as before. Its broken
       copy fails
   * - ``make sim-revb-faults`` (``build/revb/faults``)
     - revision A's packer fails 12 of 12 runs, ``counts_not_cleared`` 10
       of 12, ``last_beat_lost`` 1 of 12 (``count_stall``)
   * - ``make signoff-design-vue_hub_revb``
       (``build/signoff/vue_hub_revb.design``)
     - lock 2 of 2, design 14 of 14, bench 14 of 14
   * - ``make signoff-design-vue_top_revb``
       (``build/signoff/vue_top_revb.design``)
     - lock 2 of 2, design 14 of 14, bench 15 of 15
   * - ``make check-latency CHECKS=build/h3/checks
       CHECK_DESCRIPTION=designs/revb/vue_top.json``
     - the latency probe around the new bench: 12 runs pass, halo 2 and
       status 6 cycles, as in release 1.3
   * - ``make dual-sim`` (``build/dual/sim``)
     - up to date with these patches. The same 12 runs repeated on its
       file list (``build/h3/dualsim``) all pass, ``FIGURE group_cycles
       946``, ``FIGURE lanes 2``, the tight case in all three groups

Lines from revision B's run::

   count_stall: after a 1000-cycle stall from beat 225 of group 1 the port runs at full rate from beat 134
   count_stall: group 2, stall from beat 308: last delta beat moved 15 voxels, status beat at edge +1, packed in the cycle after it
   count_stall: group 3, stall from beat 310: last delta beat moved 15 voxels, status beat at edge +1, packed in the cycle after it
   count_stall: group 4, stall from beat 312: last delta beat moved 15 voxels, status beat at edge +1, packed in the cycle after it

Sign-off verdicts::

   SIGNOFF PARTIAL vue_hub_revb (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...
   SIGNOFF PARTIAL vue_top_revb (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

Checks failing on bad inputs
----------------------------

The planted packer ``last_beat_lost`` now fails ``count_stall`` at group 2,
the first steered group (``make sim-revb-faults``)::

   BENCH FAIL count_stall: egress beat 1352 (group 2 beat 450): status tile 0 count expected 1677 got 1674 (cycle 8699)

A scratch copy of the patched bench without the three steered stalls
(``build/h3/badinput``) fails at one and at two lanes::

   count_stall: group 2, stall from beat 308: last delta beat moved 15 voxels, status beat at edge +2, not the tight case
   BENCH FAIL count_stall: no status beat was packed in the cycle after a last delta beat that moved voxels (cycle 16410)

A scratch copy of the egress with 192 staging entries instead of 256
(``build/h3/shallow``) shows what the measurement gains. Release 1.3's
bench passed with the planted packer there, because its fixed starts no
longer gave the case.

.. list-table:: ``count_stall`` on the shallower egress
   :header-rows: 1

   * - Bench
     - Stall starts
     - Correct packer
     - ``last_beat_lost``
   * - release 1.3
     - 308, 310, 312
     - pass
     - pass (missed)
   * - this change
     - 340, 342, 344 (run from beat 102)
     - pass, tight case in 3 groups
     - fails at group 2

Both hold for revision B and for the dual-lane derivative's sources.

``make sim-xreset-revb`` fails a copy of the patched packer whose counts
clear only on a status beat, on the new checks::

   XRESET MISS dut.u_hub.u_packer.moved_count[0] is xxxxxxxxxxx in cycle 16

The same copy passes the harness without ``revb_counts.svh`` (scratch run
in ``build/h3/xr/rel``), so those checks are what catch it.

Not run, and open
-----------------

The mutant, coverage and whole sign-off runs were not repeated. The hub's
``faults`` check, which runs the planted packer through sign-off, was not
run; ``make sim-revb-faults`` covers the same packer in the simulator.

The derivative's four-state run (``make dual-sim-xreset``, tried as
``make VARIANT=dual BUILD=build/h3/dualx sim-xreset``) passes its good run
with the count checks (6,059 checks, 0 unknown) but fails its broken-copy
step. The released rule edits ``rtl/vue_hub_ingress.sv``, while the
derivative's file list names its own copy under ``build/dual/src``, so
the broken run simulates the intact ingress and passes. That step needs
the derivative's own rule.

The bench reads the packing cycle through the egress's structure, which
revision B and the derivative keep from release 1.2 (revision B notes,
Known risks).
