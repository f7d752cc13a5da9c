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

## Status

The engine is **not signed off**. The figures below come from the runs
recorded up to commit `912b748`; each names its run record under `runs/`,
and every miss stands in `signoff/pending` with its figure and cause.

- **Tile** (`vue_tile`): `signoff run` whole says **SIGNOFF PASS** (27
  checks) on route-15, the final route with its scripted ECO (run record
  of the tile's sign-off): setup +10.5 ps at SS, hold +9.0 ps at FF,
  clock slew 52.7 ps at TT, drop 0.36% against 1.0% (the limit then; now 0.6%).
- **Hub** (`vue_hub`): `signoff run` whole says **SIGNOFF PASS** (run
  record of the hub's sign-off), run again on the GDS that the top merges.
- **Top** (`vue_top`): routed with 0 router violations on the tile's
  signed-off views and assembled with the partitions' GDS (route-6). Its
  whole run went to the end: 26 checks pass (slack +16.4 / +10.0 ps,
  clocks, routing, lvs, mutants, coverage and the rest) and it says
  SIGNOFF FAIL on drc (two rules on the M5-to-M8 via stacks, 1,497 and
  260 markers, pending), levels (the hub's GDS had been written again
  with new time stamps; its own run has since judged it) and an open
  drop of 2.74% / 2.87% against 1.9% (1.5% when it ran) at the tiles' middle rows.
- **Own checks** on the final data: flat timing (+18.3 ps setup, +17.8 /
  +7.3 ps hold), Vt and hold-buffer shares and root-to-flop latency
  (529.1 ps) pass. Tap spread (17.6 / 20.8 ps against 15), flat skew at SS
  (159.6 ps, 92.5 ps over flip-flops alone) and the stacked drop fail and
  are pending.
- **RTL** is frozen (run record RTL freeze). The bench passes all ten
  runs; mutants and coverage pass at every level.
- `make signoff` ran from a clean checkout to its end (run record make
  signoff from a clean checkout): the tile and hub pass, the top fails on
  the pending drc, drop and one recorded figure (power counted without the
  hub in route-6's run), and the own checks fail only on their pending
  rows. The rebuilt DEFs equal the working ones byte for byte; the GDS
  files differ only in the writer's time stamps.


## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, group cycles x lanes | at most 1,960 | 1,845 x 1 | bench `workload`, `runs/verification.rst` |
| Setup at SS, hold at SS and FF, 5% OCV, 30/8 ps uncertainty | no negative slack | hub +49.9 / +7.3 ps; tile +10.5 / +9.0 ps; top +16.4 / +10.0 ps | whole sign-off runs, `runs/vue_hub_signoff.rst`, `runs/vue_tile_signoff.rst` (route-15), `runs/top_signoff.rst` (route-6) |
| Flat timing across both levels, extracted | no negative slack | setup +18.3 ps at SS, hold +17.8 / +7.3 ps at SS / FF | `make checks` on tile route-15 and top route-6, `runs/own_checks.rst` |
| Ingress input and egress output delay | 425 ps each | met: the top's slack and sdc checks pass | top route-6 whole run |
| Utilization at RTL freeze, tile / hub | 54% / 52% | 53.6% / 51.7% | `runs/rtl_freeze.rst`, floorplan check |
| Plain channels | at most 12 um | widest empty channel 1.96 um (tile) | floorplan check, route-14 |
| SLVT share per level, tile / hub / top | at most 28% | 11.8% / 2.6% / 15.3% | `runs/own_checks.rst` (final data) |
| Hold buffers per level, tile / hub / top | under 10% of cell area | 2.9% / 6.9% / 6.4% | `runs/own_checks.rst` (final data) |
| Tap arrivals, one per partition | within 15 ps | 17.6 ps at SS, 20.8 ps at FF at the first cell inside each partition (open) | `make checks`, top route-6, `runs/own_checks.rst` |
| Root to any flop | at most 595 ps | 529.1 ps at SS | `make checks`, top route-6 |
| Flat skew | within 100 ps | 159.6 ps at SS with the SRAMs (open), 92.5 ps over flip-flops; 85.6 ps at FF | `make checks`, top route-6 |
| Idle standard-cell power over the workload's | at most 15% | 4.7% (estimate, RTL activity on clock-tree netlists) | `runs/own_checks.rst` |
| Static IR drop, 0.6% a partition and 1.9% the top | 2.5% a rail | tile 0.36%, hub 0.22%; top 2.74% / 2.87% (open); stacked 3.23% (open) | whole sign-off runs |
| Boundary voxel to the neighbor's halo SRAM | within 6 cycles | 2 cycles | `make check-latency`, `runs/own_checks.rst` |
| Group status on egress after the last halo write | within 8 cycles | 6 cycles | `make check-latency` |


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
| `make signoff` | the whole sign-off of every level |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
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
- `doc/integration.rst`: partition budgets, the constraints of each level,
  the clock the projector must supply.
- `doc/design_review.rst`: the design review's failing cases, their fixes
  and what covers them.
- `runs/`: the run table (`runs/runs.csv`), a record of each run that
  decided something, and the sign-off figures (`runs/signoff.csv`).
- `signoff/pending`: every open item with its figure and cause.
