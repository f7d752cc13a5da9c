Closure of the dual-lane derivative
===================================

The derivative's levels were laid out from the frozen RTL
(runs/dual_freeze.rst) with the released scripts and the variant's
settings (``make dual-layout``, build/dual), and judged by their whole
sign-off runs (``make signoff-dual``). This record follows the misses of
those runs by class, with the trials that were not kept. Flow figures are
the layout tool's own extraction; sign-off figures name their run.

Routing at the north edge of the tile
-------------------------------------

The tile's SRAM columns stood flush with the north edge, as in the
released tile. The derivative's first layouts routed (four router markers
left at the tile's clock pin and one short, which the ECO stage's
extraction refused), but the second whole layout on the same floorplan
ended its ECO with hold at -164.6 ps: ``clknet_leaf_61_clk``, the leaf net
that feeds the clock buffers of ``u_plane1`` and ``u_plane2``, was routed
485 um (301 um of it on M5) and clocked ``u_plane1`` about 200 ps after
its registers, which no hold repair can meet::

    flow: eco clock insertion, slow SRAMs: 8 pins, min 233.1 mean 275.5 max 422.7 spread 189.5 ps

The routes across the columns must pass the 1 um above them. The columns
now stand 8 rows (2.160 um) below the north edge, with a strip free of
cells above them (``sram_top_gap``). The tile's global routing and its
detailed routing (21 s, against about 5 minutes flush with the edge) ran
without the north edge's overflow, and the ECO's SRAM clock spread fell to
26.7 ps::

    flow: eco clock insertion, slow SRAMs: 8 pins, min 244.0 mean 258.7 max 270.7 spread 26.7 ps

The clock pin's three markers (Min Area, RightWayOnGridOnly and Width
Table on the wide clock wire at the pin) came from a pin centre half an M5
pitch off the released pin's phase. The pin moves 30 nm
(``clock_pin_shift``).

Static drop in the tile
-----------------------

The first whole run of the tile (build/dual/signoff/vue_tile, flush
columns) failed ``ir`` on VDD::

    fail drop/VDD: 0.64357 % (at most 0.6), 4.5 mV at hold7897 (19.305, 160.11)

All 53 nodes over 3.6 mV lay in the top two rows of the pocket of the ring
SRAMs' pin channel, among the hold buffers of their inputs: 3.75 mV even
under the pocket's strap, 3.1 mV one row lower. The VDD supply row that
would feed the top of the straps (160.500 um in the tile) overhung the
straps' ends by 0.36 um and was left out, so the pocket drew its current
from the row 6.6 um lower. VSS, whose row lies 3.3 um from the top, passed.
With two lanes the ring's traffic doubles, and with it that pocket's
current.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Kept
   * - M5 straps at 4.032 um instead of 5.376 um
     - global route at -732.8 ps with 3,422 tracks of overflow
     - no
   * - straps 2.736 um further east, every pocket point within 3 um of one
     - global route at -945.6 ps; the ECO's routing stopped on congestion
       at the north edge (GRT-0232)
     - no
   * - rows that overhang a strap's end keep the part of their pins on it,
       at least 0.8 um (``supply_row_least``): 70 more VDD pieces
     - ``ir`` passes (figures below)
     - yes

Setup at the tile's port to its clock gates
-------------------------------------------

Sign-off launches the tile's station inputs at the registers' mean clock
arrival, while the clock gates they enable take the clock about 85 ps
earlier. The derivative's wider tile puts the halo SRAMs' gates further
from the link pins. The run after the north-edge fix failed ``slack``::

    fail setup/func/SS: -0.005289 ns (at least 0), lky_in_valid to clockgate$_1687/ENA; 7 of 33062 endpoints miss, by 0.01705 ns in all

The ECO stage had read that path at +10.1 ps, 15.4 ps better. Its setup
repair and threshold swaps now aim at 22 ps for the derivative; 49 cells
went to SLVT, and sign-off's timing on the new routed tile (``signoff run
signoff/vue_tile_dual.toml --only parasitics,slack``) reads setup +5.8 ps
and hold +9.9 ps.

Top level
---------

The root gates' enable registers stood 4.2 um above and below the centre
node, which the derivative's upward arm (10.200 um, with rows 1 um inside
it) does not reach: the clock stage stopped (``no row at 193.048
227.484``). They stand 3.6 um away (``root_enable_reach``). The hub links'
stations keep to the middle of the longer lower arm (104 to 171 um).

The top's first whole run on the partitions' sign-off views failed two
checks::

    fail slew/func/TT: 78.294 ps (at most 60), u_config.shadow_beta_z[5]$_DFFE_PP_/CLK; 9 of 1383 pins over
    fail drop/VDD: 2.0923 % (at most 1.9), 14.6 mV at hold3698 (177.795, 1.89)
    fail drop/VSS: 2.0157 % (at most 1.9), 14.1 mV at port_buffer180 (175.851, 0.54)

Clock slew. ``clockgate$_5`` stood 85 um below its nine registers and
drove them over 109 um of wire. The clock stage moves a gate to its
registers, or splits its far loads, only when every load is a register, and
the derivative's scan stitching had hung ``scan_lockup_0`` on that gate.
The lockup latch now counts as a load that may move with the registers
(``gate_loads_latches``), and the gate moved to its registers' centre.

Drop in the port strip. The strip under the hub had no M5 straps, so its
rows were fed only from the corners beside the hub, 88 um from the
middle. With two lanes the ingress runs a beat a cycle and the egress twice
as often, and the strip's port and hold buffers draw twice the current of
the one-lane engine (1.37% there in release 1.3). The strip's M5
obstruction now covers only the spans of its M5 pins with 2 um beside them
(``strip_m5_spans``), so the grid's straps run down into the gaps, where
the VSS ones take stacks to the M8 row at 1.380 um, and two more VDD M4
straps (0.12 um) run along the strip in the hub's halo
(``strip_inner_straps``); the strip's ties keep 0.3 um from the new
stacks. A VDD M8 strap between the rows was tried first and cannot exist:
M8 wants 1 um beside a 1.6 um strap over a long run, and the rows leave
1.712 um. The first layout of the change left 161 router markers, from
the new straps' ends in the corners' rows and cuts where the inner straps
do not reach; with the inner straps 1 um inside the hub's span, and cuts
and ties only under them, the routing is clean.

Results
-------

Whole runs of the final layouts (``make signoff-dual
SIGNOFF_FLAGS=--record``; the partitions at ``610eb57``, the top at
``2fb6fa1``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold SS / FF (ps)
     - Drop VDD / VSS
     - Power (mW)
   * - ``vue_tile_dual``
     - SIGNOFF PASS, 28 checks
     - +5.8
     - +26.8 / +9.9
     - 0.48 / 0.46%
     - 76.3
   * - ``vue_hub_dual``
     - SIGNOFF PASS, 29 checks
     - +46.0
     - +13.7 / +8.0
     - 0.52 / 0.34%
     - 18.7
   * - ``vue_top_dual``
     - SIGNOFF PASS, 30 checks
     - +20.4
     - +20.4 / +7.1
     - 1.71 / 1.46%
     - 329.4 (engine)

Stacked drop (``make check-ir-share`` on these runs): 2.23% VDD, 1.92%
VSS against 2.5%. The figures are in runs/signoff.csv under
``vue_tile_dual``, ``vue_hub_dual`` and ``vue_top_dual``.

The bench's rounding part of the stall run (``3c874b9``, runs/dual_mutants.rst)
came after the partitions' runs; the top's run read the bench with it.
