Top level sign-off
==================

We ran ``signoff run signoff/vue_top.toml -j 4 --out build/signoff/vue_top
--record`` once, whole, on route-4 of the top (record Top level routing,
section Route on the partitions' final views). The partitions' views and
GDS came from their final databases. The hub's own whole run said PASS on
its final GDS. The tile's whole run on its final GDS wrote no report, so
the top's levels check cannot pass and stays open.

Verdict
-------

The run fails on four checks. Everything else that had reported when this
record was written passes, including slack (36 of 36), electrical, corners,
sdc, routing, placement, grid, macros, power, equiv, rtl, bench, coverage
and gatesim.

::

   FAIL  structure    5 of 6 items passed
           fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 63.755 ps (at most 60), u_config.shadow_beta_xy[5]$_DFFE_PP_/CLK; 6 of 1319 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 12.738 % (at most 1.5), 89.2 mV at port_buffer337 (188.163, 0.81)
           fail drop/VSS: 10.404 % (at most 1.5), 72.8 mV at port_buffer345 (188.757, 0.54)
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 6 cells differ between the GDS and the database: u_tile1 (vue_tile) is not at its place in the GDS, ...

Causes and fixes
----------------

*structure*. The two latches are the lockup latches of the top's scan
chains, between the rising-edge flops and the falling-edge station flops
(design plan, Scan and test). The configuration now allows them with that
reason. The structure check has not been run again.

*lvs*. The assembled GDS put the three mirrored tiles at the wrong
origins. The DEF reader looked for the partitions' LEF beside the DEF,
since their paths were relative, and drew each partition as an empty cell
of no size, so a mirrored copy was placed about its lower left corner
instead of its outline. ``assemble_gds.py`` now passes absolute paths. In
the new GDS all five instances cover exactly their DEF outlines (checked
with KLayout on the streamed file). Neither lvs nor drc has been run on the
new GDS, and the drc figures of this run, if it reports them, may rest on
the old file.

*clocks*. Six shadow registers of ``u_config`` sit on one top-level clock
gate (``clockgate$_6``, ``ICGx8DC``) and see 63.8 ps of clock slew at TT.
The flow loads SS and FF only, and at SS the flow's extraction gives
57.7 ps on the same pins, so no stage saw the miss. Not fixed.

*ir*. The worst drop lies in the port strip under the hub. The strip's M5
obstruction keeps the grid's straps out, so its rows take their supply
from the corners beside the hub, up to 90 um away on the M1 and M2 rails,
and the strip carries 521 port buffers and the ingress hold buffers. The
drop analysis had never run on the top before. The strip needs straps or
stacks of its own that avoid the ports' M5 wires. Not fixed.

Figures
-------

.. list-table:: Timing, sign-off extraction (ps)
   :header-rows: 1

   * - Figure
     - route-3, partial run
     - route-4, whole run
   * - setup func SS
     - -5.6 (``out_ready``)
     - +35.3
   * - hold func SS
     - not recorded
     - +23.0
   * - setup func FF
     - not recorded
     - +221.6
   * - hold func FF
     - -3.0 (``out_ready``)
     - +0.2 (``in_data[40]`` into the hub)
   * - hold shift FF
     - -3.0
     - +0.2

The hub's new egress removed the ``out_ready`` miss. The tightest hold
path at FF is now an ingress pin of the hub.

What was not checked
--------------------

* levels stays open until the tile's whole run says PASS on its final GDS.
* structure, lvs and drc have not been run on the corrected configuration
  and GDS.
* The whole run had not finished every check (drc, levels, mutants) when
  this record was written; the verdict above lists what had reported.
