SLVT in the tile's synthesis
============================

With RVT and LVT alone the tile's synthesis missed the 943 ps clock by 81 ps
in its layout estimate, and its two worst kinds of path were these:

.. code-block:: text

   Path from tile_index[0] to u_merge.lkx_out_data[61]$_DFFE_PP_/D: ... slack -80.768
   Path from g_lane[0].u_lane.weight[5].u_divider.step[2].boundary.divisor_held[0]$_DFFE_PP_/QN
     to g_lane[0].u_lane.weight[5].u_divider.step[5].boundary.remainder_held[11]$_DFFE_PP_/D: ... slack -45.442

The divider steps are register to register and have no other fix in
synthesis, so SLVT was offered to the tile alone. The same RTL and
constraints then gave:

.. list-table::
   :header-rows: 1

   * - Vt
     - Cells
     - SLVT share
     - Estimate
     - Worst divider path
   * - RVT, LVT
     - 37,877
     - 0%
     - -81 ps
     - -45.4 ps
   * - RVT, LVT, SLVT
     - 37,142
     - 8.5%
     - -49 ps
     - -11.7 ps

The share stays far under the 28% limit, so the tile keeps SLVT. The hub
and the top stay on RVT and LVT: their misses in the estimate are the
allowance for paths between a rising and a falling edge and a black box
without timing, and OpenSTA meets them.

The path from ``tile_index`` remains the tile's worst at -49 ps. It goes
through logic to the halo link registers, and registering ``tile_index``
at its pin would remove it, since the pin is tied at the top. That is a
change to the tile RTL.

Not run yet with this netlist: placement and the later stages.
