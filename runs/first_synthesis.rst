First synthesis and the lane count
==================================

The first synthesis of the complete RTL ran every level at the SS corner
with RVT and LVT cells (``make synth``). The tile was built with both lane
counts that the specification accepts. The hub and the top were built with
the lane count chosen below. The top holds only its own cells, with the
partitions as black boxes.

.. list-table:: Cells per level
   :header-rows: 1

   * - Level
     - ``LANES``
     - Cells
     - Registers
     - Clock gates
     - SRAMs
     - Area (um2)
     - Estimate
   * - tile
     - 2
     - 59,128
     - 16,581
     - 2,035
     - 8
     - 16,417.5
     - 24,000
   * - tile
     - 1
     - 38,220
     - 12,741
     - 1,556
     - 8
     - 13,325.3
     - 24,000
   * - hub
     - 1
     - 12,642
     - 6,332
     - 139
     - 2
     - 3,829.5
     - 18,000
   * - top
     - 1
     - 2,726
     - 1,317
     - 12
     - 0
     - 455.3
     - 10,000

No level uses SLVT. The area includes the SRAM macros.

``LANES`` is set to 1 in ``rtl/vue_pkg.sv``, because one lane gives the tile
count nearest the 24,000 estimate. One lane alone synthesizes to about
13,800 cells, so two lanes put the tile 35,000 cells over the estimate
against 14,000 with one. Both counts lie within 1.5 times the planned 48,000
cells of the tile's limits. With one lane a group takes up to 1,960 cycles,
which the specification's throughput bound allows.

Timing at synthesis
-------------------

The slack is the synthesis estimate of the layout (FLOW-040):

.. code-block:: text

   vue_tile  the clock of 943 ps is missed by 79 ps
             the latest path runs from tile_index[0] to u_merge.lky_out_addr[1]
   vue_hub   the clock of 943 ps is missed by 23 ps
             the latest path runs from u_ingress.cfgw_data[0] to cfgw_data[0]
   vue_top   the clock of 943 ps is missed by 7 ps
             the latest path runs from u_st_lkx_0to1.q[73] to u_tile1/lkx_in_valid

The tile's worst path starts at ``tile_index``, which reaches the halo link
registers through logic. Every partition pin should meet a register with
only a buffer between, so the fix belongs in the tile RTL (register
``tile_index`` at the pin) rather than in the constraints. The next path,
inside a weight divider, misses by 54 ps.

The hub's worst path ends at a station link pin. OpenSTA times the same
path on the same netlist with ideal clocks at 80.6 ps of slack, against
191.5 ps required, so the miss is the estimate's allowance for paths
between a rising and a falling edge. The top's worst path ends at a tile
pin, which has no timing model until the tile is laid out, so synthesis
assumes it is due at 0.6 of the period.

The timing of the tile netlist without wire estimates or buffering reads
-546 ps worst and -127,676 ps total. Those figures come from nets that
drive thousands of register pins and that placement buffers, so the
estimate above is the one to follow.

Not run yet: layout of any level, timing with a clock tree, equivalence of
these netlists.
