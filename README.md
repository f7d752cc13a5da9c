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

![The routed top level](runs/vue_top_routed.png)

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, group cycles x lanes | at most 1,960 | 1,845 x 1 | bench `workload`, `runs/verification.rst` |
| Setup at SS, hold at SS and FF, 5% OCV, 30/8 ps uncertainty | no negative slack | tile +13.8 / +9.1 ps; hub +30.5 / +8.0 ps; top +8.9 / +8.7 ps | release 1.1 whole runs, `runs/release_1_1.rst` |
| Flat timing across both levels, extracted | no negative slack | setup +8.2 ps at SS, hold +15.3 / +8.0 ps at SS / FF | release 1.1 `make checks` |
| Ingress input and egress output delay | 425 ps each | met: the top's slack and sdc checks pass | release 1.1 top run |
| Utilization at RTL freeze, tile / hub | 54% / 52% | 53.6% / 51.7% | `runs/rtl_freeze.rst`, floorplan check |
| Outline, tile / hub / top | 25,516 / 8,191 / 130,120 um2 | 25,515.5 / 8,190.9 / 130,118.9 um2 | release 1.1 whole runs (goals pass) |
| Plain channels | at most 12 um | widest empty channel 1.96 um (tile) | floorplan check |
| SLVT share per level, tile / hub / top | at most 28% | 11.4% / 1.1% / 24.4% | release 1.1 `make checks` |
| Hold buffers per level, tile / hub / top | under 10% of cell area | 2.5% / 7.2% / **10.7%** (open) | release 1.1 `make checks` |
| Tap arrivals, one per partition | within 15 ps | 2.2 ps at SS, 7.2 ps at FF on sign-off's extraction | release 1.1 `make checks`, `runs/tap_spread.rst` |
| Root to any flop | at most 595 ps | 536.6 ps at SS | release 1.1 `make checks` |
| Flat skew, every clock pin | within 100 ps | **100.9 ps** at SS (open), 55.3 ps at FF | release 1.1 `make checks` |
| Idle standard-cell power over the workload's | at most 15% | 7.3% on the routed netlists with sign-off's extraction (6.65 of 91.2 mW) | release 1.1 `make checks` |
| Static IR drop, 0.6% a partition and 1.9% the top | 2.5% a rail | tile 0.42 / 0.43%, hub 0.50 / 0.26%, top 1.58 / 1.54%, stacked 2.08 / 1.98% | release 1.1 whole runs and `make checks` |
| Boundary voxel to the neighbor's halo SRAM | within 6 cycles | 2 cycles | release 1.1 `make checks` |
| Group status on egress after the last halo write | within 8 cycles | 6 cycles | release 1.1 `make checks` |

## Status

Every level is **signed off**: release 1.1 is commit `53edf47` (tag
`v1.1`). One `make -j2 signoff SIGNOFF_FLAGS=--record` from a clean
checkout of it, with an empty build folder, gave SIGNOFF PASS for
`vue_tile`, `vue_hub` and `vue_top` in 113 minutes, followed by
`make handoff` (run record Release 1.1, `runs/release_1_1.rst`). The
figures above come from that run. Later commits hold records only.

- **Tile** (`vue_tile`): SIGNOFF PASS, 27 checks: setup +13.8 ps, hold
  +9.1 ps, worst slew 294.6 ps against 320, drop 0.42% / 0.43%.
- **Hub** (`vue_hub`): SIGNOFF PASS, 27 checks: setup +30.5 ps, hold
  +8.0 ps, drop 0.50% / 0.26%.
- **Top** (`vue_top`): SIGNOFF PASS, 28 checks, levels among them: setup
  +8.9 ps, hold +8.7 ps, drop 1.58% / 1.54% against 1.9%, drc with no
  marker beyond a stock block's classes, mutants 96.7% and 85%, engine
  power 267.8 mW on the workload.
- **Own checks**: two of them miss and are open. The flat skew reads
  100.9 ps at SS against 100, its latest pins two shadow registers behind
  a split clock buffer. The top's hold buffers take 10.7% of its cell
  area against 10%, most of them on paths into the hub, whose tap lands
  6.5 ps after the tiles' at FF. Every other own check passes, the tap
  spread among them (it was the open item of release 1.0).
- **Hand-off**: `make handoff` passes (31 views). `make handoff-check`
  fails narrowly: two boundary paths differ between the views and flat
  timing by 2.07 and 2.30 ps against its 2 ps bar, while the worst
  slacks agree within 0.8 ps. Open.
- Open items with their causes are in `signoff/pending`, including the
  mutants that survive with their arguments.
- Release 1.0 (commit `d8fa86d`, tag `v1.0`, `runs/release.rst`) was not
  signed off: the tile failed on one slew pin.

## Building

Every result is rebuilt from the committed files by `make`; a stage is
redone when the content of its inputs changes. Build outputs go to
`build/`, which may be a link to a cache folder.

| Target | What it does |
|---|---|
| `make ci` | the test command: sign-off of design and bench at every level, the bench in the simulator, mutants, the tile's flow through placement, equivalence of that netlist with the RTL, the early sign-off of every level and the floorplan check |
| `make synth` | synthesis of the three levels at SS |
| `make sim` | every bench run in the simulator |
| `make place-tile`, `place-hub`, `route-tile`, `route-hub`, `final` | the partitions' layout, stage by stage, to GDS |
| `make views` | each partition's LEF and timing views for the top |
| `make layout` | both partitions and the top to the assembled GDS |
| `make signoff` | the whole sign-off of every level; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's own checks of the targets that sign-off does not measure, the measured idle ratio among them |
| `make htree-report` | the H-tree report of every top rebuild: taps, root to the latest register, flat skew and hub port registers on the flow's extraction |
| `make handoff` | every hand-off view of the engine and the partitions from the final databases and the sign-off runs, into `build/handoff/` with a README of its files |
| `make handoff-check` | the top timed on the partitions' views against flat timing, path for path |
| `make sim-scan`, `sim-xreset` | the scan shift simulation of every chain and the four-state reset test |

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
  reset. The bench and the reference model are written from it.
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
