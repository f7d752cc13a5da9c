The project's own sign-off checks, first run
============================================

These checks measure the targets that the sign-off command leaves out:
flat timing across both levels, the Vt and hold-buffer shares, clock
arrivals, the idle power ratio, the stacked IR drop and the halo and
status latencies. Each has a make target (``make -k checks`` runs all of
them), prints one line per item with its figure and limit, ends with PASS
or FAIL, and exits non-zero on a miss or on anything it cannot read.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
   * - ``check-flat-timing``
     - ``checks/flat_timing.py`` (static timing, ``flat_timing.tcl``)
     - every level's netlist and SPEF, the top's func and shift constraints
   * - ``check-cell-shares``
     - ``checks/cell_shares.py``
     - every level's netlist and the cells' LEF
   * - ``check-clock-arrivals``
     - ``checks/clock_arrivals.py`` (static timing, ``clock_arrivals.tcl``)
     - as flat timing, func mode only
   * - ``check-idle-power``
     - ``checks/idle_power.py`` and ``checks/harness/vue_power_probe.sv``
     - as flat timing, and two windows of simulated activity
   * - ``check-ir-share``
     - ``checks/ir_share.py``
     - ``report.json`` of the three sign-off runs
   * - ``check-latency``
     - ``checks/latency.py`` and ``checks/harness/vue_latency_probe.sv``
     - the RTL and one probe run for each bench run

By default every target reads what the sign-off runs write, that is
``build/signoff/NAME/layout/final.v`` and
``build/signoff/NAME/parasitics/CORNER.spef``. None of those exist yet, so
the runs below used ``CHECK_SOURCE=estimate``, which reads the layout
databases named by ``CHECK_LAYOUT_vue_tile`` and the like and writes SPEF
from placement (``checks/estimate_parasitics.tcl``, with the flow's wire
resistance and capacitance). Every figure from those runs is an estimate.
The SRAMs have a typical timing view only, which makes the SRAM figures
estimates in any case.

Databases
---------

The partitions were being rebuilt while this ran, so we copied one
consistent set into ``build/checks/inputs`` and ran every check on it:

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Netlist SHA-256 (first 12)
   * - ``vue_tile``
     - clock tree (``build/layout/vue_tile/5_clock``)
     - 971224e7a4cb
   * - ``vue_hub``
     - clock tree (``build/layout/vue_hub/5_clock``)
     - 54930463e7b9
   * - ``vue_top``
     - the top's first clock tree, with the partitions as macros
       (``build/topflow/vue_top/5_clock``)
     - e2dabc5b43fd

Flat timing
-----------

The engine is linked flat from the three netlists, the tile netlist serving
all four copies, and each level's SPEF is read onto its instance
(``read_spef -path u_tile0`` and so on, the top's without a path). The
top's constraints are read after the tree counts as built, so the port
delays count from the registers' mean arrival, and clocks are propagated.
Each mode and corner is a session of its own with one corner's Liberty.

.. list-table::
   :header-rows: 1

   * - Check
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - setup, func, SS
     - -10.1
     - -10.1
     - ``u_tile0/feed_data_q[67]``
   * - hold, func, SS
     - +19.5
     - 0
     - ``scan_out[12]``
   * - hold, func, FF
     - -1.3
     - -5.1
     - ``u_tileN/u_plane3.u_macro/ce_in``, all four tiles
   * - setup, shift, SS
     - +1493.6
     - 0
     - ``u_st_cfgw.q[3]`` scan enable
   * - hold, shift, SS
     - +19.5
     - 0
     - ``scan_out[12]``
   * - hold, shift, FF
     - -1.3
     - -5.1
     - as in func

::

    u_tile0/feed_data_q[67]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1401.77 1411.91 -10.14 (VIOLATED)
    u_tile0/u_plane3.u_macro/ce_in (fakeram_256x64) 411.17 409.90 -1.26 (VIOLATED)

The setup miss is one hub feed bit into the far tile, and the hold miss
is the SRAM's chip enable inside each tile, which the tile alone passes
with the 10 ps hold margin of its clock stage. An earlier try on the top's
placement without a tree read -3,626.6 ps of setup, from the clock port's
bare net to 1,300 top registers, and is not a result.

Vt and hold-buffer shares
-------------------------

The repair names each buffer that it inserts for hold ``hold`` followed by
a number, in whatever stage it runs, so the script counts instances of that
name exactly. The counts equal the hold buffers that each level's clock
stage log reports as inserted (2,977 in the tile, 2,850 in the hub, 377 in
the top). Cells exclude taps, fill, decap and macros.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT cells
     - SLVT share (limit 28%)
     - Hold buffers
     - Hold-buffer area (um2)
     - Share of cell area (limit 10%)
   * - ``vue_tile``
     - 3,152 of 44,208
     - 7.13%
     - 2,977
     - 234.3 of 7,800.8
     - 3.00%
   * - ``vue_hub``
     - 928 of 16,309
     - 5.69%
     - 2,850
     - 225.3 of 3,276.3
     - 6.88%
   * - ``vue_top``
     - 431 of 5,274
     - 8.17%
     - 377
     - 28.1 of 773.8
     - 3.63%

These rest on netlists only and are not estimates, but routing and its
repair will change them.

Clock arrivals
--------------

The clock arrivals come from the flat session of flat timing with derates
removed. The latency of a register is its clock pin's latest arrival less
the time of its active edge (falling for the DFFL and SDFL stations). A tap
is the first cell inside a partition on its ``clk`` pin, so it includes the
partition's wire from the pin to its root buffer. The port registers are
those that the engine's ports reach or leave through logic alone. All 522
of them are in the hub.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
     - Limit
   * - taps ``u_tile0`` .. ``u_tile3`` (ps)
     - 275.8, 274.7, 274.7, 275.8
     - 152.0, 151.3, 151.3, 152.1
     -
   * - tap ``u_hub`` (ps)
     - 291.2
     - 168.4
     -
   * - tap spread (ps)
     - 16.5
     - 17.1
     - 15
   * - root to register, latest (ps)
     - 670.6
     - 367.2
     - 595
   * - flat skew (ps)
     - 175.1 (495.5 to 670.6)
     - 103.3 (263.9 to 367.2)
     - 100
   * - hub port registers from their mean (ps)
     - 10.0 (mean 512.6)
     - 5.7 (mean 285.4)
     - 20

146 registers get no clock in the functional mode, because their gates'
enables are tied off in the flat netlist (the unused column links of
tiles 0 and 3, first ``u_tile0/lky_addr_q[0]``), and are left out of the
figures. The tap spread reads larger here than in the top's own clock
record because the hub's root buffer lies further inside the hub than a
tile's. The latency and skew misses follow from each partition's own
insertion of about 300 ps on top of 275 ps to the taps.

Idle power
----------

The power probe runs the bench's workload unchanged and dumps the RTL's
activity in two windows, one whole group among the back-to-back groups
(1,842 cycles, from the first status beat to the second) and 32 cycles of
the configured engine waiting at the barrier, 24 cycles after the last
status beat. Registers keep their RTL names through synthesis, so the
script matches each register bit to its flop's output pin (96.9% of 55,905
registers) and annotates it, with the ingress ports. The timer propagates
the rest, clock gates included, whose output follows the enable's share
of time. Power is at TT and counts standard cells only.

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells (mW)
     - Sequential
     - Combinational
     - Clock
     - SRAMs, left out
   * - busy
     - 136.69
     - 38.19
     - 65.83
     - 32.69
     - 70.87
   * - idle
     - 6.36
     - 2.80
     - 1.33
     - 2.24
     - 10.09

The idle ratio is 4.7% against 15%. It is an estimate twice over: the
activity comes from the RTL, and the parasitics from placement.

IR drop and latencies
---------------------

The IR-drop script adds the top's ``ir_drop_pct`` to the worst
partition's and holds the sum to 2.5%. No sign-off run has written a drop
figure yet, so it fails on the missing ``build/signoff/vue_top/report.json``.

The latency probe runs every bench run with its assertions on and pairs
each boundary write-back with the neighbor's halo write on the same link.
A latency counts rising edges from the edge at which the brick memory takes
the write-back to the edge at which the halo memory takes the word. All
nine runs passed, with every halo word matched:

.. list-table::
   :header-rows: 1

   * - Item
     - Worst (cycles)
     - Limit
     - Measured over
   * - halo latency
     - 2
     - 6
     - 106,512 halo words
   * - status after the last halo write
     - 6
     - 8
     - 68 status beats with ``out_ready`` held high

The RTL's own assertions on both paths are present (the merge's
write-back to link checks, the tile's halo port checks and the top's
``halo_age`` check).

Bad inputs
----------

Each script was run once on a deliberately bad copy under
``build/checks/bad`` and failed:

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Result
   * - flat timing, clock arrivals
     - the top netlist cut after 5,000 lines
     - syntax error in the session, FAIL, exit 1
   * - cell shares
     - the hub netlist with every RVT cell renamed SLVT
     - SLVT 96.80%, FAIL, exit 1
   * - idle power
     - the idle window's log without its window line
     - no complete window, FAIL, exit 1
   * - IR share
     - reports of 1.2% (top), 0.9% and 1.6%
     - 2.8%, FAIL, exit 1
   * - latency
     - a probe log with a halo latency of 7
     - FAIL, exit 1

Not measured yet
----------------

* No figure rests on extracted parasitics or final netlists. Every target
  fails in its default form until the sign-off runs write them.
* The stacked IR drop.
* The derated path-based skew is not printed.
* Routing will add hold buffers and change the Vt mix.

Final data
----------

``make -k checks`` ran on the sign-off outputs of the three levels
(``build/signoff/NAME/layout/final.v`` and ``parasitics/CORNER.spef``):
the hub's passing whole run, the tile's whole run on its final GDS, and
the top's route-4 run. ``check-cell-shares`` needs
``CHECK_PARTITION_LEFS="build/views/vue_tile/vue_tile.lef
build/views/vue_hub/vue_hub.lef"`` on the command line, since the
Makefile's default names the views one folder too high.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - flat setup, func SS
     - +15.1 ps
     - >= 0
   * - flat hold, func SS / FF
     - +20.1 / +2.8 ps
     - >= 0
   * - flat hold, shift SS / FF
     - +20.1 / +2.8 ps
     - >= 0
   * - SLVT share, tile / hub / top
     - 10.51 / 2.64 / 17.16%
     - <= 28%
   * - hold buffer share, tile / hub / top
     - 1.55 / 6.89 / 3.24%
     - < 10%

The worst flat hold at FF is ``u_hub/u_ingress.in_beat[37]``, fed from
an ingress port. Clock arrivals, idle power, IR share and latency had not
finished on the final data when this was written, so their figures above
are still the estimates of the first run. The IR share cannot pass
without a ``report.json`` from the tile's whole run.

Final data: tile route-15, hub, top route-6
-------------------------------------------

``make -k check-cell-shares check-flat-timing check-clock-arrivals`` ran
on the outputs of the tile's passing whole run (route-15), the hub's
passing run and the top's whole run on route-6, with the Makefile's view
paths now right (``build/views/LEVEL/LEVEL.lef``). About nine minutes.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Result
   * - flat setup, func SS
     - +18.3 ps
     - >= 0
     - pass
   * - flat hold, func SS / FF
     - +17.8 / +7.3 ps
     - >= 0
     - pass
   * - flat hold, shift SS / FF
     - +17.8 / +7.3 ps
     - >= 0
     - pass
   * - SLVT share, tile / hub / top
     - 11.76 / 2.64 / 15.25%
     - <= 28%
     - pass
   * - hold buffer share, tile / hub / top
     - 2.94 / 6.89 / 6.36% of cell area
     - < 10%
     - pass
   * - taps, SS (tiles 0 to 3, hub)
     - 261.4, 254.6, 258.6, 259.2, 272.1 ps; spread 17.6 ps
     - <= 15 ps
     - FAIL
   * - taps, FF
     - 153.2, 148.7, 151.1, 151.9, 169.5 ps; spread 20.8 ps
     - <= 15 ps
     - FAIL
   * - root to any register, SS / FF
     - 529.1 / 318.9 ps
     - <= 595 ps
     - pass
   * - flat skew, SS
     - 159.6 ps (369.5 to 529.1)
     - <= 100 ps
     - FAIL
   * - flat skew, FF
     - 85.6 ps (233.3 to 318.9)
     - <= 100 ps
     - pass
   * - hub port registers, SS / FF
     - within 14.4 / 5.8 ps of their mean
     - <= 20 ps
     - pass

The script counts every clock pin that ``all_registers`` gives, SRAMs
included. A copy of it that printed the extremes by group (run by hand,
not committed) showed where the skew comes from:

.. list-table:: Clock arrival by group, SS, no derate (ps)
   :header-rows: 1

   * - Group
     - Earliest
     - Latest
   * - tiles' registers
     - 436.6 (``u_tile1``)
     - 505.0 (``u_tile0/u_plane2.rdata[16]``)
   * - hub's registers
     - 469.7
     - 512.1
   * - top's registers
     - 476.2
     - 529.1 (``u_config.shadow_beta_z[3]``)
   * - SRAM clock pins
     - 369.5 (``u_tile1/u_plane1.u_macro``)
     - 516.1 (``u_hub/u_egress.u_stage1.u_macro``)

Over flip-flops alone the spread is 92.5 ps at SS and 60.1 ps at FF. The
SRAM ``u_plane1`` of every tile takes its clock about 125 ps before the
tile's registers (86.7 ps against 212 ps in the tile alone, the same on
route-14): its buffer was moved up the tree while placement estimates
made its wire up the third channel long. Every path into and out of it
meets timing in the tile's own run (into it, 50 ps of hold and 174 ps of
setup to spare). Moving it back down the tree would cost those 50 ps of
hold and more, so it needs hold repair on its inputs; it was not done.

The taps are the first cell inside each partition on its clock pin. The
hub's lies 13 to 18 ps after the tiles' mean; the flow sizes the hub
branch's root on the arrivals at the partitions' pins, and the wire inside
the hub from its pin to that cell is not counted there.

Idle power and the latencies were not run again: the latencies come from
the RTL, which is frozen, and the idle ratio (4.7%) stays the estimate of
the first run. The stacked drop is in the next section.

Stacked drop
~~~~~~~~~~~~

``make check-ir-share`` on the three reports (tile route-15, hub's second
run, top route-6)::

   vue_tile ir_drop 0.356 %
   vue_hub ir_drop 0.217 %
   stacked ir_drop 3.229 % (vue_top plus vue_tile) limit <= 2.5 % FAIL

The top's 2.87% is the whole excess; the partitions keep well inside their
1.0%. Pending as ``own.ir_share.stacked``.

