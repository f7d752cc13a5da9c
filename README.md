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
recorded up to commit `3e1a477`; each names its run record under `runs/`,
and every miss stands in `signoff/pending` with its figure and cause.

- **Hub** (`vue_hub`): `signoff run` whole says **SIGNOFF PASS** (27
  checks) on its final GDS (run record of the hub's sign-off; figures in
  `runs/signoff.csv`).
- **Tile** (`vue_tile`): routed to GDS (route-14). Its whole run says
  SIGNOFF FAIL on four small items: setup -8.7 ps at SS from
  `lkx_in_valid` to a clock gate enable, one port without a buffer, one
  register clock pin at 113 ps slew at TT, and static drop 1.03% against
  1.0%. drc, lvs, mutants and the rest pass.
- **Top** (`vue_top`): routed with 0 router violations and assembled with
  the partitions' GDS (route-5). Its last whole run passed slack, clocks,
  routing, structure, lvs, equivalence, gate simulation, coverage and the
  rest that reported, and failed the drop (5.3% and 5.6% against 1.5%
  with each tile's power entering at one node of the mesh). It was stopped
  during drc, so drc, mutants and the levels check are not judged on this
  layout. The levels check cannot pass while the tile's own run fails.
  The top was built on the tile's route-5 views, one floorplan before the
  tile's final one, and must be rebuilt on route-14's views.
- **RTL** is frozen (run record RTL freeze). The bench passes all ten
  runs; mutants and coverage pass at every level.
- **Open targets**: root-to-flop latency and flat skew were last measured
  as estimates on an older tile clock tree (670.6 ps and 175.1 ps at SS);
  the tile's tree has since been rebuilt at about 200 ps, and the project's
  clock-arrival script has not been run on the final data. The stacked IR
  share is unmeasured until every level's drop passes.


## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, group cycles x lanes | at most 1,960 | 1,845 x 1 | bench `workload`, `runs/verification.rst` |
| Setup at SS, hold at SS and FF, 5% OCV, 30/8 ps uncertainty | no negative slack | hub +49.9 / +7.3 ps (PASS); tile -8.7 ps setup (one path); top +38.4 / +8.4 ps | whole sign-off runs, `runs/vue_hub_signoff.rst`, `runs/vue_tile_signoff.rst`, `runs/top_signoff.rst` |
| Flat timing across both levels, extracted | no negative slack | setup +15.1 ps at SS, hold +20.1 / +2.8 ps at SS / FF | `make checks` on the tile's route-5 and the top's route-4, `runs/own_checks.rst` |
| Ingress input and egress output delay | 425 ps each | met: the top's slack and sdc checks pass | top route-5 whole run |
| Utilization at RTL freeze, tile / hub | 54% / 52% | 53.6% / 51.7% | `runs/rtl_freeze.rst`, floorplan check |
| Plain channels | at most 12 um | widest empty channel 1.96 um (tile) | floorplan check, route-14 |
| SLVT share per level, tile / hub / top | at most 28% | 10.5% / 2.6% / 17.2% | `runs/own_checks.rst` |
| Hold buffers per level, tile / hub / top | under 10% of cell area | 1.6% / 6.9% / 3.2% | `runs/own_checks.rst` |
| Tap arrivals, one per partition | within 15 ps | 7.8 ps at SS, 10.3 ps at FF (extracted) | top route-4 ECO, `runs/top_route.rst` |
| Root to any flop | at most 595 ps | 670.6 ps at SS, estimate on an older tile tree (open) | `runs/own_checks.rst` |
| Flat skew | within 100 ps | 175.1 ps at SS, estimate on an older tile tree (open) | `runs/own_checks.rst` |
| Idle standard-cell power over the workload's | at most 15% | 4.7% (estimate, RTL activity on clock-tree netlists) | `runs/own_checks.rst` |
| Static IR drop, 1.0% a partition and 1.5% the top | 2.5% a rail | hub pass; tile 1.03%; top 5.3% / 5.6% (open) | whole sign-off runs |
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
