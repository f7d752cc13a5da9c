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

Integration takes one of two grades of the interface's revision B
(`doc/interface.rst`), whose status beat carries, for every tile, the
number of the group's entries whose delta is not zero:

- **Revision B, one lane a tile** (release 1.3, commit `bbb9cf3`, tag
  `v1.3`): release 1.2's engine with its hub changed by an ECO
  (`doc/revision_b.rst`, `runs/revb_eco.rst`). A group takes 1,845 cycles
  on the workload.
- **Dual-lane grade, two lanes a tile** (release 1.4, commit `f5a1e00`,
  tag `v1.4`; `doc/plan.rst`, Dual-lane derivative): revision B's
  function with `LANES = 2` and new base layers at every level, 393.120 um
  square, with spare-cell groups for a later metal-only fix. A group takes
  946 cycles.

Both grades are signed off from a clean checkout: release 1.4's one `make
-j3 signoff` gave SIGNOFF PASS for all eight configurations of release
1.2, revision B and the dual-lane grade (run record Release 1.4,
`runs/release_1_4.rst`).
Release 1.2 (revision A) stays buildable and signed off beside both.

![The routed top level of release 1.2 and revision B](runs/vue_top_routed.png)
![The routed top level of the dual-lane grade](runs/vue_top_dual_routed.png)

## Targets and results

Both columns are from the release 1.4 run: a clean checkout of commit
`f5a1e00` ran `make -j3 signoff SIGNOFF_FLAGS=--record`, the whole
sign-off of every level and the own checks of every variant (run record
Release 1.4, `runs/release_1_4.rst`). Revision B's figures equal release
1.3's. The port budgets' row is from the sign-off runs of a later build
of commit `8c01380` from an empty `build/` (run record of the port budgets' reference,
`runs/port_reference.rst`), whose final DEFs equal release 1.4's byte for
byte.

| Target (specification) | Limit | Revision B, one lane | Dual-lane grade |
|---|---|---|---|
| Sustained throughput | group cycles x lanes at most 1,960; the grade's goal at most 980 cycles with 2 lanes | 1,845 x 1 | 946 x 2 (`FIGURE group_cycles 946`, `lanes 2`) |
| Changed-voxel counts in the status beat | exact, 0 to 1,800 | every status beat checked against the model in every bench run | the same, at two lanes |
| Setup at SS, hold at SS and FF, 5% OCV, 30/8 ps | no negative slack | tile +13.8 / +9.1 ps; hub +27.4 / +8.0 ps; top +12.3 / +8.1 ps | tile +5.8 / +9.9 ps; hub +46.0 / +8.0 ps; top +20.4 / +20.4 / +7.1 ps (setup, hold at SS and FF) |
| Ingress input delay and egress output delay, counted from the port reference register, whose arrival the projector's clock must match (revision B 460.4 / 254.1 ps, grade 485.9 / 272.7 ps after `clk` at SS / FF) | 425 ps each, hold 0 ps; no negative slack | ingress setup +146.8 ps, hold +98.6 / +27.8 ps; egress setup +132.9 ps, hold +95.1 / +26.9 ps | ingress setup +129.4 ps, hold +112.0 / +31.8 ps; egress setup +106.2 ps, hold +110.4 / +33.8 ps |
| Flat timing across both levels, extracted | no negative slack | setup +12.0 ps at SS, hold +20.9 / +8.0 ps | setup +20.1 ps at SS, hold +13.7 / +7.1 ps |
| Outline, tile / hub / top | the freeze's outline (release 25,516 / 8,191 / 130,120 um2; grade 31,012 / 8,376 / 154,544 um2) | 25,515.5 / 8,190.9 / 130,118.9 um2 | 31,011.4 / 8,375.7 / 154,543.3 um2 |
| Utilization at RTL freeze, tile / hub | 54% / 52% | 53.6% / 51.7% | 53.7% / 51.7% (`runs/dual_freeze.rst`) |
| Plain channels | at most 12 um | widest empty channel 1.96 um (tile) | the same in the tile; arms 10.296 / 10.200 um |
| SLVT share per level, tile / hub / top | at most 28% | 11.4% / 1.2% / 3.5% | 15.9% / 6.1% / 7.6% |
| Hold buffers per level, tile / hub / top | under 10% of cell area | 2.5% / 7.1% / 6.6% | 3.5% / 7.5% / 6.5% |
| Tap arrivals, one per partition | within 15 ps | 3.5 / 8.8 ps at SS / FF | 3.8 / 8.7 ps at SS / FF on sign-off's extraction |
| Root to any flop | at most 595 ps | 502.7 ps at SS | 530.6 ps at SS |
| Flat skew, every clock pin | within 100 ps | 66.5 / 73.5 ps at SS / FF | 71.5 / 73.4 ps at SS / FF |
| Idle standard-cell power over the workload's | at most 15% | 7.2% (gate level on the final netlists) | 4.2% (gate level on the final netlists: 7.13 of 168.64 mW); 3.1% with the RTL's activity (an estimate) |
| Static IR drop, 0.6% a partition, 1.9% the top, 2.5% stacked | per rail | tile 0.42 / 0.43%, hub 0.50 / 0.26%, top 1.37 / 1.30%, stacked 1.87 / 1.74% | tile 0.48 / 0.46%, hub 0.52 / 0.34%, top 1.71 / 1.46%, stacked 2.23 / 1.92% |
| Boundary voxel to the neighbor's halo SRAM | within 6 cycles | 2 cycles | 2 cycles |
| Group status on egress after the last halo write | within 8 cycles | 6 cycles | 6 cycles |
| Spare-cell groups | about 1% of standard-cell area a level | none (released without) | tile 74, hub 24, top 5 groups; 1.00% / 0.99% / 0.73% of the final standard cells (integration notes, Dual-lane grade) |

## Status

**Port budgets.** The top's constraints count the 425 ps port budgets
from the register that sign-off's helper picks nearest the mean clock
arrival of the top's registers at each corner. The integration notes
(Clock and ports) give that register and its arrival for each grade as
the projector's clock, and the port reference check (`make checks`,
`checks-revb`, `checks-dual`) fails if the sign-off run's reference lies
more than 1 ps from them; the hub port registers' means that the notes
gave before lay 3.6 to 16.0 ps off (`runs/port_reference.rst`). The
engine's hand-off SDC names one register for both corners, within 0.5 ps
(revisions A and B) and 1.4 ps (dual-lane grade) of the table, and `make
handoff-check` holds it to 2 ps. Only a comment of the constraints
changed. A build of commit `8c01380` from an empty `build/` (not a clean
checkout) rebuilt every final DEF of release 1.4 byte for byte and gave
SIGNOFF PASS for all eight configurations again; `make checks`,
`checks-revb`, `checks-dual`, `make handoff` and `make handoff-check`
passed on it.

**Release 1.4** (commit `f5a1e00`, tag `v1.4`) is signed off: one `make -j3
signoff SIGNOFF_FLAGS=--record` from a clean checkout with `build/` empty
ended with exit status 0 in 3 hours 17 minutes (11,813 s, `TOOL_THREADS=4`)
and gave SIGNOFF PASS for release 1.2's `vue_tile`, `vue_hub` and
`vue_top`, revision B's `vue_hub_revb` and `vue_top_revb`, and the
dual-lane grade's `vue_tile_dual`, `vue_hub_dual` and `vue_top_dual`; `make
checks`, `make checks-revb` and `make checks-dual` passed, and every figure
that the runs record in `runs/signoff.csv` came out as committed. The same
clone's `make handoff` (31 views for each of release 1.2, revision B and
the grade, each README naming its revision or grade) and `make
handoff-check` on all three passed (run record Release 1.4). Release 1.2's tile, hub and top final DEFs rebuilt byte for
byte in that run (sha256 `00847a84`, `a5d7a41c`, `07d3bb8a`), as did
revision B's ECO hub (`8b2a8cb9`).

The dual-lane grade, in that run:

- Sources: the locked RTL, model and bench with revision B's patches and
  `eco/dual_rtl.patch` (two lanes; the barrier starts a launch queued at a
  group's completion in the next cycle, `runs/dual_throughput.rst`), RTL
  frozen at `46ee1a7` (`runs/dual_first_synthesis.rst`,
  `runs/dual_freeze.rst`). The bench gains only checks
  (`eco/dual_tb.patch`). Its closure is recorded by class in
  `runs/dual_closure.rst`.
- `vue_tile_dual`: SIGNOFF PASS, 28 checks: setup +5.8 ps, hold +26.8 /
  +9.9 ps, drop 0.48 / 0.46%, 76.3 mW, mutants 100% and 90%.
- `vue_hub_dual`: SIGNOFF PASS, 29 checks, a planted fault among them:
  setup +46.0 ps, hold +13.7 / +8.0 ps, drop 0.52 / 0.34%, 18.7 mW.
- `vue_top_dual`: SIGNOFF PASS, 30 checks, levels and the goals (two
  lanes, 946 cycles a group, the freeze's outline) among them: setup
  +20.4 ps, hold +20.4 / +7.1 ps at SS / FF, drop 1.71 / 1.46% against
  1.9%, drc passes, mutants 93.3% and 85%, engine 329.4 mW on the
  workload. It is timed on the partitions' views written from their
  sign-off parasitics.
- Own checks (`make checks-dual`): flat timing +20.1 ps setup, +13.7 /
  +7.1 ps hold; taps 3.8 / 8.7 ps; root to flop 530.6 ps; flat skew 71.5 /
  73.4 ps; SLVT and hold-buffer shares, stacked drop 2.23 / 1.92%, halo 2
  and status 6 cycles, and the idle ratio at gate level on the final
  netlists, 4.2%: all pass.
- Scan shift simulation (`make dual-sim-scan`, not part of `make
  signoff`) passes on every chain of the dual tile (3 x 5,077 to 5,078
  flops), hub (2 x 3,350) and engine (16 chains) in the release clone, and
  the tile's and hub's copies with a cut link fail; the engine's cut copy
  was still running when release 1.4 was recorded. A later build of the
  same final netlists (that of the port budgets' run record) ran the whole
  `make dual-sim-scan`: every chain passes and all three cut copies fail,
  the engine's among them.
- CI (`make ci`, release 1.2, revision B and the grade side by side)
  passed in a fresh clone of `f5a1e00` with an empty home in 1,112 s, the
  first seven minutes beside the release run's last check (one thread).

Open items are in `signoff/pending`: the surviving mutants of every
variant, each with the argument why no test within the specification
shows it.

Release 1.3 (commit `bbb9cf3`, tag `v1.3`) signed off revision B from a
clean checkout (run record Release 1.3); a later re-run of its recipe at
`-j3` lost `vue_top_revb` to two makes renaming one scratch file, fixed
since (`runs/release_1_3_recipe.rst`, `make race-check` in CI).

### Known weaknesses

- The flat timing check reads the top's constraints flat, where the port
  budgets count from the register nearest the mean of every register of
  the engine, not from the projector's clock arrival. The budgets against
  that arrival are judged by the tops' sign-off runs and held by the port
  reference check.
- The engine's hand-off SDC names one reference register for both
  corners, 1.4 ps from the projector's arrival on the dual-lane grade.
- Release 1.2's top and its sign-off time the partitions on the layout
  views, whose boundary arcs stand up to about 2.1 ps off flat timing.
  Revision B's and the dual-lane grade's tops are timed on views written
  from sign-off's parasitics instead. The flat timing check covers all.
- The ECO of revision B moved the clock arrival of released hub registers
  by up to 5.5 ps, and took out 10,208 of 22,419 fill and decap cells
  within 6 um of the new cells; the hub's sign-off and drop did not move.
- Mutants that show only at a tile's clock pin survive at the tops
  (`signoff/pending`); the clock-pin checks in `tb/vue_tb_clocks.sv` catch
  them but run in no sign-off check.
- The dual tile's setup slack (+5.8 ps) rests on its ECO aiming 22 ps above
  the flow's own extraction, since that extraction read the tile's
  port-to-clock-gate paths 15.4 ps better than sign-off's.
- Sign-off's structure check finds nothing to list among the spare cells
  (their inputs are tied, their outputs open), so the configurations do
  not list them with a reason; the integration notes give their masters,
  count and places.
- The bench's tight stall case relies on the egress's present structure to
  recognise a status beat packed right behind the last delta beat
  (`runs/revb_bench.rst`).

## Building

Every result is rebuilt from the committed files by `make`; a stage is
redone when the content of its inputs changes. Build outputs go to
`build/`, which may be a link to a cache folder.

| Target | What it does |
|---|---|
| `make ci` | the test command, two makes side by side: sign-off of design and bench at every level of release 1.2, revision B and the dual-lane grade, the bench in the simulator on each, the tile's flow through placement with equivalence of that netlist with its RTL, the early sign-off of every level and the floorplan check for release 1.2 and the dual-lane grade, the dual-lane grade's four-state reset test, mutants and coverage, and a check that two makes can reach the always-run rules at once. Release 1.2's mutants and coverage, whose inputs are all locked, run in its whole sign-off (`make signoff`) |
| `make synth` | synthesis of the three levels at SS |
| `make sim` | every bench run in the simulator |
| `make place-tile`, `place-hub`, `route-tile`, `route-hub`, `final` | the partitions' layout, stage by stage, to GDS |
| `make views` | each partition's LEF and timing views for the top |
| `make layout` | both partitions and the top to the assembled GDS |
| `make signoff` | the whole sign-off of every level of release 1.2, revision B and the dual-lane grade, then the own checks of each; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's own checks of the targets that sign-off does not measure, the measured idle ratio among them, and the port reference check (the register that the top's sign-off counted the port budgets from, within 1 ps of the projector's clock arrival in the integration notes), on release 1.2; `make checks-revb` on revision B |
| `make revb-src`, `sim-revb`, `sim-xreset-revb` | revision B's RTL, model and bench: the patches of `eco/` applied to copies under `build/revb/src`, every bench run on them, the four-state reset test |
| `make revb-synth`, `eco-hub`, `revb-layout`, `revb-picture` | synthesis of the patched hub, the scripted ECO on release 1.2's routed hub to GDS and views, revision B's engine GDS, the ECO picture |
| `make signoff-vue_hub_revb`, `signoff-vue_top_revb`, `signoff-revb` | revision B's whole sign-off runs; `signoff-revb` runs revision B alone, from its layout to its own checks |
| `make dual-src`, `dual-sim`, `dual-synth`, `dual-sim-faults` | the dual-lane grade's RTL, model and bench (revision B's patches and `eco/dual_*.patch` applied to copies under `build/dual/src`), every bench run on them, synthesis, and the bench on each planted bug of `tests/dual` |
| `make dual-TARGET`, `make dual DUAL_TARGETS=...` | any target above on the dual-lane grade, in a make of its own under `build/dual` (`dual-layout`, `dual-checks`, `dual-pictures`, ...) |
| `make signoff-dual`, `checks-dual`, `handoff-dual`, `handoff-check-dual` | the dual-lane grade alone: its layouts, whole sign-off runs, views from the partitions' runs, its own checks and hand-off |
| `make htree-report` | the H-tree report of every top rebuild: taps, root to the latest register, flat skew and hub port registers on the flow's extraction |
| `make handoff` | every hand-off view of the engine and the partitions from the final databases and the sign-off runs: revision B's into `build/revb/handoff/` (`make handoff-revb` alone), the dual-lane grade's into `build/dual/handoff/` (`make handoff-dual` alone), release 1.2's into `build/handoff/`, each with a README of its files and its revision or grade |
| `make handoff-check` | the top timed on the partitions' views against flat timing, path for path, and the hand-off SDC's port reference held to the projector's clock arrival, for both revisions and the dual-lane grade (`make handoff-check-revb`, `handoff-check-dual` alone) |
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
- The dual-lane grade: `doc/interface.rst` (Dual-lane grade), `doc/plan.rst`
  (Dual-lane derivative), `doc/integration.rst` (Dual-lane grade) and the
  review's findings D1 to D13 in `doc/design_review.rst`.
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
