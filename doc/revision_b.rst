Revision B: changed-voxel counts as a hub ECO
===============================================

Revision B adds to every status beat, for each tile, the number of that
tile's entries of the group whose delta is not zero (interface
specification, Status beat). It is made as an ECO on release 1.2's routed
hub: release 1.2 stays buildable and unchanged, and the tiles and the top
keep their layouts.

Function
--------

The count of tile ``t`` lies in bits ``64t + 42 .. 64t + 32`` of the status
beat, 0 to 1,800, unsigned. In the packer (``eco/revb_rtl.patch``):

* ``delta_packed`` is set for one cycle after every packed delta beat: the
  beat register then holds that beat;
* ``moved_in_beat`` of each tile counts the nonzero deltas among its four
  in the beat register while ``delta_packed`` is set (0 to 4), and
  ``moved_total`` adds it to the tile's 11-bit ``moved_count``;
* ``moved_count`` takes ``moved_total`` every cycle, and clears when the
  status beat is packed and in reset;
* the status beat carries ``moved_total``, so a status beat packed in the
  cycle right after the group's last delta beat still counts that beat.

The counts read the beat register, which revision A already has, rather
than the delta queues' outputs, which synthesis folds into the beat
register's input logic: the ECO then finds every net it needs in the routed
hub, and adds about 460 cells instead of about 1,400 (``hub_patch.py`` on
both versions of the RTL).

A group's delta beats are packed only while no status beat is awaited, and
the next group's only after it has been packed, so each count holds exactly
its group's 450 beats: an ``out_ready`` stall holds the packer and the
beat register, and a second outstanding gradient packet waits in the delta
queues. ``delta_packed`` is 0 in the cycle after a status beat, so no beat
is counted twice. The status beat is formed in the same cycle as in
revision A, so its latency is unchanged. The counts sit on the ungated
clock with a synchronous reset, so that the reset clears them whether or
not beats flow; synthesis gives them no clock gate.

Model and bench follow as patches (``eco/revb_model.patch``,
``eco/revb_tb.patch``); ``make`` applies all three to copies under
``build/revb/src`` (``mk/revb_src.mk``).

Bench and reset test
--------------------

Every run of revision B's bench compares the counts of each status beat
with the model's and with the nonzero deltas that the bench itself took at
the port since the previous status beat. The case that needs care is a
status beat packed in the cycle right after the group's last delta beat,
because only there must the status beat carry ``moved_total`` rather than
``moved_count``. It happens when the group's tiles have finished, and the
barrier has reported the group done, while the group's last words still
wait in the delta queues. Run ``count_stall`` makes it with a 1,000-cycle
``out_ready`` stall that fills the egress buffers (135 beats: the two
output registers, the four-beat queue, 128 beats of staging and the beat
register) and leaves the rest, about eight words a tile, in the delta
queues. Once ``out_ready`` rises, the staged beats leave on every other
edge and then the packer takes the held words back to back, followed by
the status beat.

Where such a stall must start depends on the egress depth, so the bench
measures it at the port. A probe group stalls from its beat 225. After the
stall the port runs at full rate again from the last staged beat, which is
beat 134 after the stall on this egress. Each of the next three groups then
stalls where its last delta beat falls 9, 7 and 5 beats into that run, that
is from beats 308, 310 and 312. Starts from 307 to 314 give the case at one
lane and from 306 to 314 at two.

The bench sees from the port that the case occurred. Once ``out_ready``
has been high since an edge at which the port was idle, the egress queue
holds at most one beat. A beat that goes straight on from the beat register
is then taken exactly two edges after it left, and beats read back from
staging are taken at least two edges apart. So when the last three delta
beats and the status beat are taken on four consecutive edges, the last
two delta beats and the status beat left the beat register in consecutive
cycles, and the status beat was packed in the cycle after the last delta
beat. ``count_stall`` prints what it saw for each of the three groups and
fails unless at least one shows the case with a last delta beat that moved
voxels (revision B's run)::

   count_stall: after a 1000-cycle stall from beat 225 of group 1 the port runs at full rate from beat 134
   count_stall: group 2, stall from beat 308: last delta beat moved 15 voxels, status beat at edge +1, packed in the cycle after it

The four-state reset test of revision B (``make sim-xreset-revb``) checks
``delta_packed`` and the four ``moved_count`` registers in every checked
cycle, beside the released control signals
(``tests/xreset/revb_counts.svh``). The same target runs a copy whose
counts have lost their reset, which must fail on those registers.

ECO flow
--------

``mk/revb_eco.mk`` runs, from release 1.2's build:

1. Synthesis of the patched hub with release 1.2's script, Vt list and
   constraints (``build/revb/synth/vue_hub``).
2. ``flow/eco/hub_patch.py``: both synthesised netlists are evaluated on
   the same random words at every register output and port
   (``flow/eco/cones.py``), drawn at four densities; registers whose
   inputs differ have a changed cone. On release 1.2's synthesis and the
   patched one these are exactly the 44 status bits of the count fields,
   and 45 registers are new. Each of their cones is copied from the
   patched netlist, except where the routed netlist has a net with the
   same word and the same registers and ports in its fan-in, which is
   reused. Equal words alone are not enough: a first trial that reused on
   words alone took a net that ORs 16 delta bits for one that ORs them
   only in a packed beat (random words never drew a zero delta in a packed
   beat), and the equivalence check failed on all 44 counts. Old cones left
   without loads are swept. New registers become scan flops (``SDFHx1``).
   Each group of up to twelve of them gets a clock leaf buffer of its own,
   of the same master as the nearest released ungated leaf and on the same
   parent net, placed beside it, so that the released registers on that
   leaf keep their load. They are threaded into the two existing chains
   where that adds the least wire. Chain count and scan ports stay.
3. ``flow/eco/hub_eco.tcl`` on the released ``final.odb``: the edits; fill
   within 6 um of the new cells is taken out; the new cells are legalised
   with every other cell locked (the stage fails if a released cell moved
   or changed size); repair of slew, load, setup and hold runs with every
   released cell locked and held and every untouched net held, so that it
   works on the patch alone; the touched nets are routed again
   incrementally, the released clock nets keeping their wires; the routes
   are extracted and repaired once more; fill goes back under the prefix
   ``ECOFILL_``. The stage stops if any released register's clock arrival
   moved by more than 6 ps from release 1.2's on the same extraction.
4. The partition's finish stage (fill, database, DEF, netlist,
   extraction), the GDS merge, and the hub's layout views.
5. Revision B's top: release 1.2's top DEF read with the ECO hub's LEF
   abstract and written again by the layout tool
   (``flow/eco/top_revb.tcl``; only the order of one group's members
   differs in the file), then assembled with the tiles' release GDS and the
   ECO hub's GDS.

Sign-off
--------

``signoff/vue_hub_revb.toml`` and ``signoff/vue_top_revb.toml`` include the
levels' limits unchanged. Each has a ``[frozen]`` table against release 1.2's
final DEF: at the hub ports, pins, pin order, outline, placement and clock
tree, with the new count registers and the swept gates named under
``except``; at the top netlist, placement, base layers, clock tree, pins and
outline. Goals bound the cells added (hub: the 463 cells of the copied cones and up
to a third more for repair, 620; top: none) and record the
nets routed again. Revision B's top is timed on partition views written from
the partitions' sign-off parasitics (``make revb-partition-views``).

Known risks
-----------

* The new registers' leaf buffers add a pin to four parent nets of the
  hub's tree, and the new wires run beside clock wires: released registers
  clock up to 5.5 ps later than in release 1.2 (ECO stage, layout tool's
  extraction). The hub's own sign-off and the engine's flat timing judge
  what that costs.
* Reused nets gain loads; the held repair buffers them, never the released
  drivers.
* Cones are matched by simulation on random words with equal fan-in
  leaves, which is not a proof: the equivalence check of the ECO netlist
  against the patched synthesis is.
* The bench reads the packing cycle from the port's timing through the
  egress's structure: a four-beat queue in front of two output registers,
  and staging read back in two halves. A change to the egress must revisit
  that reading. Revision B and the dual-lane derivative keep release 1.2's
  egress.
