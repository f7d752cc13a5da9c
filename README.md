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
| Setup at SS, hold at SS and FF, 5% OCV, 30/8 ps uncertainty | no negative slack | tile +13.8 / +9.1 ps; hub +30.5 / +8.0 ps; top +13.0 / +8.1 ps | release 1.2 whole runs, `runs/release_1_2.rst` |
| Flat timing across both levels, extracted | no negative slack | setup +12.0 ps at SS, hold +21.9 / +8.0 ps at SS / FF | release 1.2 `make checks` |
| Ingress input and egress output delay | 425 ps each | met: the top's slack and sdc checks pass | release 1.2 top run |
| Utilization at RTL freeze, tile / hub | 54% / 52% | 53.6% / 51.7% | `runs/rtl_freeze.rst`, floorplan check |
| Outline, tile / hub / top | 25,516 / 8,191 / 130,120 um2 | 25,515.5 / 8,190.9 / 130,118.9 um2 | release 1.2 whole runs (goals pass) |
| Plain channels | at most 12 um | widest empty channel 1.96 um (tile) | floorplan check |
| SLVT share per level, tile / hub / top | at most 28% | 11.4% / 1.1% / 3.5% | release 1.2 `make checks` |
| Hold buffers per level, tile / hub / top | under 10% of cell area | 2.5% / 7.2% / 6.6% | release 1.2 `make checks`, `runs/top_balance.rst` |
| Tap arrivals, one per partition | within 15 ps | 3.5 ps at SS, 8.8 ps at FF on sign-off's extraction | release 1.2 `make checks`, `runs/tap_spread.rst` |
| Root to any flop | at most 595 ps | 501.8 ps at SS | release 1.2 `make checks` |
| Flat skew, every clock pin | within 100 ps | 65.6 ps at SS, 73.5 ps at FF | release 1.2 `make checks`, `runs/top_balance.rst` |
| Idle standard-cell power over the workload's | at most 15% | 7.1% on the routed netlists with sign-off's extraction (6.46 of 90.8 mW) | release 1.2 `make checks` |
| Static IR drop, 0.6% a partition and 1.9% the top | 2.5% a rail | tile 0.42 / 0.43%, hub 0.50 / 0.26%, top 1.37 / 1.30%, stacked 1.87 / 1.74% | release 1.2 whole runs and `make checks` |
| Boundary voxel to the neighbor's halo SRAM | within 6 cycles | 2 cycles | release 1.2 `make checks` |
| Group status on egress after the last halo write | within 8 cycles | 6 cycles | release 1.2 `make checks` |

## Status

Every level is **signed off** and every own check passes: release 1.2 is
commit `486cb23` (tag `v1.2`). One `make -j2 signoff SIGNOFF_FLAGS=--record`
from a clean checkout of it, with an empty build folder, gave SIGNOFF PASS
for `vue_tile`, `vue_hub` and `vue_top` and passed `make checks`, followed
by `make handoff` and `make handoff-check` (run record Release 1.2,
`runs/release_1_2.rst`). The figures above come from that run. Later
commits hold records only.

- **Tile** (`vue_tile`): SIGNOFF PASS, 28 checks: setup +13.8 ps, hold
  +9.1 ps, drop 0.42% / 0.43%.
- **Hub** (`vue_hub`): SIGNOFF PASS, 28 checks: setup +30.5 ps, hold
  +8.0 ps, drop 0.50% / 0.26%.
- **Top** (`vue_top`): SIGNOFF PASS, 29 checks, levels among them: setup
  +13.0 ps, hold +8.1 ps, drop 1.37% / 1.30% against 1.9%, drc with no
  marker beyond a stock block's classes, mutants 96.7% and 85%, engine
  power 267.4 mW on the workload.
- **Own checks**: all pass, the flat skew (65.6 ps at SS) and the top's
  hold-buffer share (6.6%) among them, which were open in release 1.1
  (`runs/top_balance.rst`).
- **Hand-off**: `make handoff` passes (31 views) and `make handoff-check`
  passes: on the hand-off views the judged paths agree with flat timing
  within 0.60 ps, and the worst slacks within 0.3 ps for setup at SS and
  0.2 ps for hold at FF.
- Open items are in `signoff/pending`: five mutants that survive, each
  with the argument why no test within the specification shows it.
- Release 1.1 (commit `53edf47`, tag `v1.1`, `runs/release_1_1.rst`) was
  signed off with two own checks just over their limits. Release 1.0
  (commit `d8fa86d`, tag `v1.0`, `runs/release.rst`) was not signed off.

### Known weaknesses

- The top's layout and its sign-off time the partitions on the layout
  views, which the layout tool writes from its own extraction. That
  extraction gives some gated clock nets of the tile 16% more capacitance
  than sign-off's, so boundary arcs of those views stand up to about
  2.1 ps off flat timing on sign-off's extraction (the hand-off views,
  written on sign-off's parasitics, within 0.6 ps). The project's flat
  timing check, which reads every level's netlist and sign-off's
  parasitics, covers the top's paths across the boundaries.
- Five mutants survive (`signoff/pending`). Three of them change only a
  tile's clock pin, which the sign-off bench may not probe; the clock-pin
  checks in `tb/vue_tb_clocks.sv` catch them but run in no sign-off check.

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
