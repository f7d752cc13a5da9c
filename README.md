# Pronghorn-VUE

Pronghorn-VUE is the voxel update engine of a model-based CT reconstruction
accelerator. It runs majorize-minimize updates with a Huber prior over a
32x32x16 super-voxel: four hardened update tiles each own one 32x32x4 slab,
a hardened stream hub on the south edge takes gradients, brick loads and
configuration from the projector on a 256-bit ingress port and returns
voxel deltas and group status on a 256-bit egress port, and the top level
holds the configuration registers, the group barrier, the root clock gates
and the link stations. It is built in ASAP7 for 943 ps (1.06 GHz) at SS,
0.63 V, 100 C, with 34 SRAM macros.

Integration takes **revision B** of the interface (`doc/interface.rst`):
release 1.2's engine whose status beat also carries, for every tile, the
number of the group's entries whose delta is not zero. Revision B was made
as an ECO on release 1.2's routed hub (`doc/revision_b.rst`,
`runs/revb_eco.rst`); the tiles and the top keep release 1.2's layouts, and
release 1.2 (revision A) stays buildable. Both are signed off in release
1.3.

![The routed top level](runs/vue_top_routed.png)

## Targets and results

Revision B's figures, from the release 1.3 run (commit `bbb9cf3`, tag
`v1.3`, run record Release 1.3, `runs/release_1_3.rst`); release 1.2's
where revision B leaves a level as it was. Release 1.2's own figures repeat
in that run and are in the same record.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, group cycles x lanes | at most 1,960 | 1,845 x 1 | bench `workload`, `runs/verification.rst` |
| Changed-voxel count of each tile in the status beat (revision B) | exact, 0 to 1,800, over the group's 450 delta beats | every bench run checks every status beat against the model; all-zero, all-moving (1,800), stalls, two outstanding groups and reset in mid-group pass | bench of revision B, hub and top sign-off |
| Setup at SS, hold at SS and FF, 5% OCV, 30/8 ps uncertainty | no negative slack | tile +13.8 / +9.1 ps; hub +27.4 / +8.0 ps; top +12.3 / +8.1 ps | release 1.3 whole runs `vue_tile`, `vue_hub_revb`, `vue_top_revb` |
| Flat timing across both levels, extracted | no negative slack | setup +12.0 ps at SS, hold +20.9 / +8.0 ps at SS / FF | release 1.3 `make checks-revb` |
| Ingress input and egress output delay | 425 ps each | met: the top's slack and sdc checks pass | release 1.3 `vue_top_revb` |
| Utilization at RTL freeze, tile / hub | 54% / 52% | 53.6% / 51.7% | `runs/rtl_freeze.rst`, floorplan check |
| Outline, tile / hub / top | 25,516 / 8,191 / 130,120 um2 | 25,515.5 / 8,190.9 / 130,118.9 um2 | release 1.3 whole runs (goals pass) |
| Plain channels | at most 12 um | widest empty channel 1.96 um (tile) | floorplan check |
| SLVT share per level, tile / hub / top | at most 28% | 11.4% / 1.2% / 3.5% | release 1.3 `make checks-revb` |
| Hold buffers per level, tile / hub / top | under 10% of cell area | 2.5% / 7.1% / 6.6% | release 1.3 `make checks-revb` |
| Tap arrivals, one per partition | within 15 ps | 3.5 ps at SS, 8.8 ps at FF on sign-off's extraction | release 1.3 `make checks-revb` |
| Root to any flop | at most 595 ps | 502.7 ps at SS | release 1.3 `make checks-revb` |
| Flat skew, every clock pin | within 100 ps | 66.5 ps at SS, 73.5 ps at FF | release 1.3 `make checks-revb` |
| Idle standard-cell power over the workload's | at most 15% | 7.2% on the routed netlists with sign-off's extraction (6.56 of 91.0 mW; release 1.2 7.1%) | release 1.3 `make checks-revb` |
| Static IR drop, 0.6% a partition and 1.9% the top | 2.5% a rail | tile 0.42 / 0.43%, hub 0.50 / 0.26%, top 1.37 / 1.30%, stacked 1.87 / 1.74% | release 1.3 whole runs and `make checks-revb` |
| Boundary voxel to the neighbor's halo SRAM | within 6 cycles | 2 cycles | release 1.3 `make checks-revb` |
| Group status on egress after the last halo write | within 8 cycles | 6 cycles | release 1.3 `make checks-revb` |

## Status

Every level of both revisions is **signed off** and every own check passes:
release 1.3 is commit `bbb9cf3` (tag `v1.3`). One `make -j3 signoff
SIGNOFF_FLAGS=--record` from a clean checkout of it, with an empty build
folder, gave SIGNOFF PASS for `vue_tile`, `vue_hub`, `vue_top`,
`vue_hub_revb` and `vue_top_revb`, and passed `make checks` and `make
checks-revb`; `make handoff` and `make handoff-check` followed (run record
Release 1.3). The figures above come from that run. Later commits hold
records only.

- **Tile** (`vue_tile`, both revisions): SIGNOFF PASS, 28 checks: setup
  +13.8 ps, hold +9.1 ps, drop 0.42% / 0.43%.
- **Hub, revision B** (`vue_hub_revb`, the ECO): SIGNOFF PASS, 30 checks,
  frozen, goals and a planted fault among them: setup +27.4 ps, hold
  +8.0 ps, drop 0.50% / 0.26%; 479 cells added, 138 removed, none resized
  or moved; ports, pins, pin order, outline, placement and clock tree as
  release 1.2's but for the named new registers, leaf buffers and swept
  gates (`runs/revb_eco.rst`).
- **Top, revision B** (`vue_top_revb`): SIGNOFF PASS, 30 checks, levels
  and frozen among them: setup +12.3 ps, hold +8.1 ps, drop 1.37% / 1.30%
  against 1.9%, drc with no marker beyond a stock block's classes, mutants
  96.7% and 85%, engine power 267.6 mW on the workload. It is timed on the
  partitions' views written from their sign-off parasitics.
- **Release 1.2** (revision A): `vue_hub` and `vue_top` SIGNOFF PASS again
  in the same run, with release 1.2's figures (hub +30.5 / +8.0 ps, top
  +13.0 / +8.1 ps), and `make checks` passes.
- **Own checks**: all pass on both revisions.
- **Hand-off**: `make handoff` wrote 31 views for each revision, and
  `make handoff-check` passed on both: on revision B's views the judged
  paths agree with flat timing within 0.60 ps, and the worst slacks within
  0.3 ps for setup at SS and 0.2 ps for hold at FF.
- Open items are in `signoff/pending`: the mutants that survive at the
  top, the same four in both revisions and one in the tile, each with the
  argument why no test within the specification shows it.
- Release 1.2 (commit `486cb23`, tag `v1.2`, `runs/release_1_2.rst`) was
  the first release with every own check passing; release 1.1 (commit
  `53edf47`, tag `v1.1`) had two own checks just over their limits, and
  release 1.0 (commit `d8fa86d`, tag `v1.0`) was not signed off.

### Known weaknesses

- Release 1.2's top and its sign-off time the partitions on the layout
  views, whose boundary arcs stand up to about 2.1 ps off flat timing.
  Revision B's top is timed on views written from sign-off's parasitics
  instead, and its judged boundary paths agree with flat timing within
  0.60 ps (`make handoff-check`). Release 1.2's top keeps the layout views
  as released; the flat timing check covers both.
- The ECO moved the clock arrival of released hub registers by up to
  5.5 ps (a pin more on four parent nets of the tree, new wires beside
  clock wires); the hub's sign-off and the engine's flat timing pass with
  it.
- The ECO took out the fill and decap within 6 um of the new cells, 10,208
  of 22,419 cells, where only the overlapping ones had to go; the hub's
  drop did not move.
- The bench's stall case reaches a status beat packed right behind the
  group's last delta beat only for stall starts that suit the egress
  buffer depth of release 1.2, and does not check that it occurred; the
  four-state reset test does not name the new count registers.
- Five mutants survive (`signoff/pending`, and the same four at revision
  B's top). Three of them change only a tile's clock pin, which the
  sign-off bench may not probe; the clock-pin checks in
  `tb/vue_tb_clocks.sv` catch them but run in no sign-off check.

## Building

Every result is rebuilt from the committed files by `make`; a stage is
redone when the content of its inputs changes. Build outputs go to
`build/`, which may be a link to a cache folder.

| Target | What it does |
|---|---|
| `make ci` | the test command: sign-off of design and bench at every level of both revisions, the bench in the simulator on both revisions, mutants, the tile's flow through placement, equivalence of that netlist with the RTL, the early sign-off of every level and the floorplan check |
| `make synth` | synthesis of the three levels at SS |
| `make sim` | every bench run in the simulator |
| `make place-tile`, `place-hub`, `route-tile`, `route-hub`, `final` | the partitions' layout, stage by stage, to GDS |
| `make views` | each partition's LEF and timing views for the top |
| `make layout` | both partitions and the top to the assembled GDS |
| `make signoff` | the whole sign-off of every level of release 1.2 and of revision B, then the own checks of both; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's own checks of the targets that sign-off does not measure, the measured idle ratio among them, on release 1.2; `make checks-revb` on revision B |
| `make revb-src`, `sim-revb`, `sim-xreset-revb` | revision B's RTL, model and bench: the patches of `eco/` applied to copies under `build/revb/src`, every bench run on them, the four-state reset test |
| `make revb-synth`, `eco-hub`, `revb-layout`, `revb-picture` | synthesis of the patched hub, the scripted ECO on release 1.2's routed hub to GDS and views, revision B's engine GDS, the ECO picture |
| `make signoff-vue_hub_revb`, `signoff-vue_top_revb`, `signoff-revb` | revision B's whole sign-off runs; `signoff-revb` runs revision B alone, from its layout to its own checks |
| `make htree-report` | the H-tree report of every top rebuild: taps, root to the latest register, flat skew and hub port registers on the flow's extraction |
| `make handoff` | every hand-off view of the engine and the partitions from the final databases and the sign-off runs: revision B's into `build/revb/handoff/` (`make handoff-revb` alone), release 1.2's into `build/handoff/`, each with a README of its files and its revision |
| `make handoff-check` | the top timed on the partitions' views against flat timing, path for path, for both revisions (`make handoff-check-revb` alone) |
| `make sim-scan`, `sim-xreset`, `sim-scan-revb` | the scan shift simulation of every chain and the four-state reset test; the scan simulation of the ECO hub and of revision B's engine |

CI runs `.ci/run`, which installs what the build uses and calls `make ci`.

## Tools

The build needs the sign-off command `signoff`, which judges every level,
the OpenROAD tools (`openroad`, `sta`), KLayout with its Python module,
Verilator, and the ASAP7 platform of the OpenROAD flow scripts under
`$FLOW_HOME`. Synthesis, layout, simulation and equivalence run on the
tools named in `tools/README.rst`, which also gives their versions and
which step each runs; nothing outside `tools/` names them.

## Documents

- `doc/interface.rst`: ports, packets, the update arithmetic, ordering,
  reset, as of revision B, with what differs from revision A. The bench and
  the reference model are written from it.
- `doc/revision_b.rst`: revision B's function and how its ECO is made.
- `doc/plan.rst`: the design plan, with its schedule, clocking, floorplan,
  power and scan.
- `doc/integration.rst`: how to place the engine, the hand-off views and
  their check, partition budgets, the constraints of each level and the
  clock the projector must supply.
- `doc/design_review.rst`: the design review's failing cases, their fixes
  and what covers them.
- `runs/`: the run table (`runs/runs.csv`), a record of each run that
  decided something, and the sign-off figures (`runs/signoff.csv`).
- `signoff/pending`: every open item with its figure and cause.
