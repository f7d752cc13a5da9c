Verification of the RTL and the stitched netlists
=================================================

This record covers the top-level testbench on the RTL, its mutant and
coverage checks at the three levels, the scan shift simulation of the
stitched netlists and the four-state reset test. The sign-off runs used
``--only`` with their own out folders under ``build/signoff/``. The RTL was
not changed.

Testbench
---------

``signoff run signoff/vue_top.toml --only lock,design,bench`` passes with
ten runs. The bench check took 52 s with the build, and the runs alone
2.0 s of simulation.

.. list-table:: Bench runs on the RTL
   :header-rows: 1

   * - Run
     - Cycles
     - Wall time
   * - ``test=workload`` (6 groups, ``FIGURE group_cycles 1845``, one lane)
     - 12,694
     - 0.14 s
   * - ``test=stalls``
     - 10,663
     - 0.11 s
   * - ``test=two_loads``, ``config``, ``corners``, ``ignored``
     - 7,768 to 12,694
     - 0.10 to 0.15 s each
   * - ``test=ordering`` (7 groups, with the full-ring case below)
     - 15,259
     - 0.36 s
   * - ``test=reset``, and the same from a random start
     - 10,294 each
     - 0.11 s each
   * - ``test=wake`` (67 groups)
     - 126,607
     - 1.25 s

Full gradient ring. ``test=ordering`` now starts with the case of a long
egress stall: ``out_ready`` falls after beat 270 of group 0 and stays low
while the 901 beats of group 1 are taken, then a ``beta_xy`` write, an
8-word brick load into row 10 of plane 2 and group 2 are sent. Group 0 must
have read all but 2,032 - 1,800 = 232 ring entries (entry 1,568, delta beat
392) before group 1 fits, and must not end before the stall does; about 150
beats of egress buffering put the start between beats 245 and 300, and 270
lies between. The stall lasts 876 cycles, until ``in_ready`` has been low for
200 cycles with all of group 1 and 4 beats behind it taken (the hub's queue
is four beats deep, so group 1's last beat has left for the ring); the run
fails as "ring never filled" otherwise, and fails if a fifth beat shows that
group 0 ended within the stall. Every egress beat is checked against the
model, with group 1 on the old ``beta_xy`` and brick and group 2 on the new
ones. A copy of the RTL whose hub takes configuration writes without
waiting for the earlier groups to start fails at once::

   BENCH FAIL ordering: egress beat 451 (group 1 beat 0): tile 0 entry 0
   delta expected 0 got -6 (cycle 4039)

All ten runs pass in the project's simulator (``make sim``, 13 s with the
builds) and in Verilator (``--only design,bench``: design 17 s, bench 56 s
with the build, the runs 3.4 s together, ``test=ordering`` 0.36 s and
``test=wake`` 1.5 s).

Random start. Run with ``+verilator+rand+reset+2``, ``test=reset`` stopped
in the first cycles on the design's own checks (``vue_hub_egress.sv:229``,
``vue_top.sv:508``, ``vue_tile_ring.sv:169``), whose guard registers start
random and have not yet seen the reset. The bench now turns assertions off
before time 0 and back on when the first reset has been held for its 16
cycles (``$assertoff`` and ``$asserton``, which both the sign-off simulator
and the project's simulator honour). The random-start run stays in
``design.json``. It passes from seeds 1 to 6 and from all ones, and every
other run passes from random and all-ones starts as well. Two broken copies
of the RTL showed that faults after reset are still caught:

.. list-table:: Broken copies, random start
   :header-rows: 1

   * - Copy
     - Run
     - Result
   * - ``vue_hub_egress.sv`` without the reset of ``queue_count``
     - ``test=reset``, random start
     - ``BENCH FAIL reset: egress beat 0 (group 0 beat 0): tile 0 entry 0
       delta expected 5 got -2162 (cycle 22)``; passes from a zero start
   * - ``vue_tile_ring.sv`` with ``STOP_LEVEL`` at the full ring
     - ``test=workload``, random start
     - ``Assertion failed in vue_tb.dut.u_tile0.u_ring`` at
       ``vue_tile_ring.sv:169``

Mutants
-------

Each level's run first checks that every bench run passes on the RTL as
Yosys reads it. On the hub and the top that check failed before any mutant::

   with no mutant on, run test=workload of vue_tb does not pass on the RTL as
   Yosys reads it: BENCH FAIL workload: egress beat 0 (group 0 beat 0): tile 0
   entry 1 delta expected -216 got 0 (cycle 1622)

Tracing the hub's ports in both forms showed identical inputs and feeds up
to that beat, and deltas 1 to 3 of every 64-bit word lost, so the fault is
in the delta queue's word assembly rather than in a clock gate. Line 48 of
``rtl/vue_hub_delta_queue.sv`` writes ``assembled[16*fill +: DLT_W] =
beat_data``. Yosys turns this into a shift, which its Verilog writer prints
as a part-select with a negative base::

   assign _0050_ = _1045_[$signed(_0049_) +: 64];   // _0049_ = -{fill, 4'h0}

Verilator 5.046 reads such a select as if its base were 0, so for ``fill``
of 1 to 3 the beat lands in bits 15..0, where the mask then clears it. A
four-line module with the same select gives ``1234`` in bits 15..0 for
every ``fill`` in Verilator, and the shifted value in Icarus. The RTL is
right, and no RTL fault was found. The delta queue is therefore simulated
as written (``[[mutants.keep]]`` in the hub and top configurations, with
this reason), so none of its mutants is drawn.

.. list-table:: Mutant runs (``--only mutants``)
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors left
   * - ``vue_tile``
     - 30 of 30
     - 18 of 20 (2 proved equivalent)
     - 90, 104
   * - ``vue_hub``, before the new tests
     - 27 of 30 (1 equivalent)
     - 19 of 20
     - 6, 13, 19, 105
   * - ``vue_hub``, after
     - 29 of 30 (1 equivalent)
     - 19 of 20
     - 19, 105
   * - ``vue_top``
     - 27 of 30 (1 equivalent)
     - 16 of 20 (1 set aside)
     - 9, 18, 20, 91, 92, 96, 105

Two hub survivors got tests. Survivor 6 (``head_type[6]`` stuck at 0 in
the brick compare of ``vue_hub_ingress.sv:164``) is now caught by
``test=ignored``, which sends every header type one bit away from a real
one (for example ``8'h42``). Survivor 13 (bit 6 of the status group number,
``vue_hub_packer.sv:68``) is caught by ``test=wake``, whose offsets now run
to 21 so that 67 groups pass and the group number reaches 66::

   BENCH FAIL wake: egress beat 29314 (group 64 beat 450): status group number
   expected 64 got 0 (cycle 122796)

The top's figures are from its first run, with the random-start change but
before these two tests. The other survivors change only power, the clock
hold margin, state that the interface leaves undefined after a reset, or
the end time of a group after an ``out_ready`` stall, which the interface
does not bound. Each stands in ``tb/pending`` with its reason.

Coverage
--------

``--only coverage`` at the top passes with 981 of 990 lines (99.1%) and
417 of 421 branches (99.0%), with no exclusion. The lines not reached are
the barrier's queue shift when a launch meets a commit with two launches
queued (``vue_barrier.sv:48`` to ``54``), which the ingress rule of two
outstanding gradient packets keeps from happening, and two arms of the
tile's write-back merge (``vue_tile_merge.sv:149`` to ``150``, ``197`` to
``198``).

Scan shift simulation
---------------------

``make sim-scan`` builds a harness for each level from its latest stitched
netlist and ``scan_chains.txt``, with the kit's cell models read from the
platform folder. Every LVT and SLVT cell is read as its regular-Vt twin,
whose model is the only one that the kit ships. The kit's models carry zero
delays, and the clock tree and the clock gates would then race the scan
path, so a 100 ps clock-to-output delay is annotated on every flop and
latch. With ``scan_en`` high and a 10 ns clock, each chain gets its own
pseudo-random sequence 97 bits longer than the longest chain, and every
bit must leave ``scan_out`` exactly the chain's flop count later, inverted
once per flop. After the shift every flop must hold its own bit in the
listed order. One functional cycle is then captured, including the
falling-edge flops, and unloading must return every captured bit in chain
order. A copy of the netlist with one scan input tied low must fail.

.. list-table:: Scan results
   :header-rows: 1

   * - Level
     - Netlist
     - Chains
     - Result
   * - ``vue_hub``
     - ``final.v``
     - 2 of 3,166 flops
     - pass; 6,332 of 6,332 captured bits known; the copy cut at chain 1
       flop 1,583 fails from cycle 3,167
   * - ``vue_tile``
     - ``5_clock.v``
     - 3 of 4,021, 4,021 and 4,022 flops
     - pass; 11,915 of 12,064 captured bits known (the rest come from
       unloaded SRAM words); the copy cut at chain 0 flop 100 fails
   * - ``vue_top``
     - ``4_place.v`` with the partitions' netlists
     - 16: 12 tile chains, 2 hub chains, and the top's own 658 and 659 flops
       with their lockup latches
     - pass, 55,905 flops; 55,756 captured bits known

The hub took 47 s and the tile 2.5 min on one thread, and the top about
15 min. The top's copy with a cut link was not run.

Four-state reset
----------------

``make sim-xreset`` runs ``vue_top`` on the RTL in four states, from X with
no random fill. ``rst_n`` is held low for 16 cycles, and then 68 control
signals are checked in every cycle: ``in_ready``, ``out_valid``, the hub's
link valids, readies, ``bar_start``, ``bar_done``, ``gck_req`` and
``gck_ack``, and for each tile its clock and reset pins and every valid,
ready, busy, done, idle and start of its links. The run goes on for 40
idle cycles, a configuration write, an empty brick load and 40 more cycles.
It passes with 5,644 checks and no unknown value. A copy of
``vue_hub_ingress.sv`` without the reset of ``queue_count`` fails::

   XRESET MISS dut.u_hub.gck_req is x in cycle 20
   XRESET MISS in_ready is x in cycle 22

Not run
-------

The gate-level bench (``gatesim``) was not run here. The top's mutant
check was not repeated with the two new tests before this record was
written, and the top's scan test on a copy with a cut link was not run.
