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
| Setup at SS, hold at SS and FF, 5% OCV, 30/8 ps uncertainty | no negative slack | hub +30.5 / +8.0 ps; tile +13.9 / +9.1 ps; top +22.6 / +8.5 ps | release whole runs, `runs/release.rst` |
| Flat timing across both levels, extracted | no negative slack | setup +22.3 ps at SS, hold +22.1 / +8.0 ps at SS / FF | release `make checks` |
| Ingress input and egress output delay | 425 ps each | met: the top's slack and sdc checks pass | release top run |
| Utilization at RTL freeze, tile / hub | 54% / 52% | 53.6% / 51.7% | `runs/rtl_freeze.rst`, floorplan check |
| Outline, tile / hub / top | 25,516 / 8,191 / 130,120 um2 | 25,515.5 / 8,190.9 / 130,118.9 um2 | release whole runs (goals pass) |
| Plain channels | at most 12 um | widest empty channel 1.96 um (tile) | floorplan check |
| SLVT share per level, tile / hub / top | at most 28% | 11.4% / 1.1% / 2.3% (top on `ddaacdc`; 31.3% in the release) | `make checks`, `runs/release.rst` |
| Hold buffers per level, tile / hub / top | under 10% of cell area | 2.5% / 7.2% / 5.0% | release `make checks` |
| Tap arrivals, one per partition | within 15 ps | 21.6 ps at SS, 22.5 ps at FF on sign-off's extraction (open) | release `make checks`, `runs/clock_closure.rst` |
| Root to any flop | at most 595 ps | 521.9 ps at SS | release `make checks` |
| Flat skew, every clock pin | within 100 ps | 88.1 ps at SS, 65.8 ps at FF | release `make checks` |
| Idle standard-cell power over the workload's | at most 15% | 7.1% measured on routed netlists (trial build, flow's extraction); 4.8% estimated from RTL activity on the release | `runs/release.rst` |
| Static IR drop, 0.6% a partition and 1.9% the top | 2.5% a rail | tile 0.42 / 0.43%, hub 0.50 / 0.26%, top 1.33 / 1.27%, stacked 1.83 / 1.71% | release whole runs, `runs/supply_rows.rst` |
| Boundary voxel to the neighbor's halo SRAM | within 6 cycles | 2 cycles | release `make checks` |
| Group status on egress after the last halo write | within 8 cycles | 6 cycles | release `make checks` |

## Status

The engine is **not signed off**. Release 1.0 is commit `d8fa86d`: one
`make signoff` from a clean checkout of it, with an empty build folder,
and `make handoff` after it (run record Release 1.0, `runs/release.rst`).
The figures below come from that run unless a row says otherwise. Later
commits add records, the bench's new checks and the top's threshold
recovery (`ddaacdc`); the top's whole run on `ddaacdc` is recorded too.

- **Hub** (`vue_hub`): **SIGNOFF PASS**, 27 checks: setup +30.5 ps, hold
  +8.0 ps, drop 0.50% / 0.26% against 0.6%.
- **Tile** (`vue_tile`): SIGNOFF FAIL on one check, electrical: a single
  pin over the slew limit (389 ps against 320) where the router took a
  40 um net 328 um round the SRAM columns' tops. 26 checks pass: setup
  +13.9 ps, hold +9.1 ps, drop 0.42% / 0.43% against 0.6%. Pending.
- **Top** (`vue_top`): 27 checks pass, among them drc with no marker
  beyond a stock block's classes (the via stacks' M6.W.2 and V7.M7.EN.1
  are gone), drop 1.33% / 1.27% against 1.9%, setup +22.6 ps and hold
  +8.5 ps. Its levels check fails because the tile's run failed. On
  `ddaacdc` the same holds (setup +19.3 ps, hold +9.3 ps, mutants 96.7%
  and 85%).
- **Own checks**: flat timing, hold-buffer shares, root-to-flop latency,
  flat skew (88.1 ps at SS with the SRAMs, was 159.6), the hub's port
  registers, the stacked drop (1.83%, was 3.23%), the latencies and the
  idle ratio pass. The tap spread fails and is pending (21.6 / 22.5 ps
  on sign-off's extraction, 2.1 / 6.4 ps on the flow's, so the hub
  branch is sized on the wrong one). The top's SLVT share failed in the
  release (31.3%) and passes on `ddaacdc` (2.3%).
- Open items with their causes are in `signoff/pending`.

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
