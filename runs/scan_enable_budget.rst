The scan enable in the layout constraints
=========================================

The first placement of the tile (``make place-tile``, synthesized netlist of
37,752 cells) ended far from timing:

.. code-block:: text

   flow: placed utilization 61.62% (cells and taps 8309.4 um2, macros 7022.4 um2, core 24882.6 um2)
   worst slack max -197.9
   tns max -1136424.8

Every one of the worst endpoints was the ``SE`` pin of a scan flop:

.. code-block:: text

   u_merge.partial[24]$_DFFE_PP_/SE (SDFHx4_ASAP7_75t_R)                 844.10 1041.98 -197.89 (VIOLATED)
   g_lane[0].u_lane.tag_line[15][27]$_DFFE_PP_/SE (SDFHx4_ASAP7_75t_R)  844.10 1041.95 -197.85 (VIOLATED)

The layout runs the functional clock with ``scan_en`` free, so that the
shift paths behind clock gates get hold repair. It had kept the station
budget of the functional constraints for ``scan_en`` (250 ps after the
falling edge), which leaves a tree to about 12,000 ``SE`` pins less than
200 ps. ``scan_en`` only changes during shift at 10 ns, where the shift
mode gives it 4.7 ns. The layout constraints now launch it at the rising
edge, a full functional cycle. Sign-off still times it in the shift mode
only and holds it at 0 in the functional one.

.. list-table::
   :header-rows: 1

   * - Run
     - ``scan_en`` in layout
     - Worst slack (ps)
     - Total negative slack (ps)
     - Placed utilization
   * - before
     - 250 ps after the falling edge
     - -197.9
     - -1,136,424.8
     - 61.6%
   * - after
     - at the rising edge
     - -33.8
     - -1,882.7
     - 58.5%

The paths left are inside the lanes' dividers (``u_solve.step[5]``, -33.8 ps)
and from ``tile_index`` into the halo link registers (-23.7 ps), both RTL
matters. These figures are from placement with estimated wires and ideal
clocks, before the clock tree.

The placed netlist was proved equal to the RTL (``make equiv``), and the
early sign-off run on the placed DEF passed its sdc, constrained,
exceptions and tap checks. The floorplan check failed one item: 573 ``SE``
pins are not connected to ``scan_en``.
