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

Results
-------

The sign-off figures of the final runs are in runs/signoff.csv under
``vue_tile_dual``, ``vue_hub_dual`` and ``vue_top_dual`` and in the
README.
