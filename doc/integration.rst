Pronghorn-VUE integration notes
===============================

The engine is built at two levels. The four update tiles (``vue_tile``) and
the stream hub (``vue_hub``) are hardened partitions, each with its own
constraints and sign-off configuration, and the top level (``vue_top``)
places them and adds the link stations, the barrier, the configuration
block and the root clock gates. These notes give the budgets that join the
levels, the constraints of each level and what the projector needs to
know about the clock.

Clock
-----

There is one clock, ``clk``, at 943 ps in the functional mode and 10 ns
during scan shift. Both modes use 30 ps of setup uncertainty and 8 ps of
hold uncertainty, and derate cells and nets by 5% early and late. All
constraint files are in picoseconds and femtofarads, the units of the
ASAP7 libraries.

Partition budgets
-----------------

Every partition pin is registered inside the partition, with only a buffer
between pin and flip-flop, and meets a top-level station that captures or
launches on the falling edge. A link between two partitions therefore
crosses two half-cycle hops of 471.5 ps, and each hop is shared between one
partition and the top level.

We give the station side a fixed 250 ps of each hop, counted from the
falling edge at the mean clock arrival of the registers. The partition gets
the rest. The station's share is sized for the longest hop, a hub link to a
far tile with its station halfway along the cross (about 110 um of wire on
each side):

.. list-table:: Station share of one hop at SS
   :header-rows: 1

   * - Item
     - ps
   * - station flop clock to output (DFFLQNx1, 77 ps measured on a synthesized netlist)
     - 80
   * - repeated wire of about 110 um to the partition pin
     - 90
   * - 5% derate on about 320 ps of clock that the two ends do not share
     - 32
   * - margin
     - 48
   * - total, the port delay in the partition's constraints
     - 250

The partition then has 471.5 - 250 = 221.5 ps, of which the timer takes the
30 ps of setup uncertainty. The 191.5 ps left covers an input buffer, the
wire to the register and its setup (about 95 ps), or a clock-to-output,
the wire and an output buffer (about 145 ps).

Hold is not at risk on these hops. The launching edge lies half a period
from the capturing one, so the port delays use a minimum of 0.

The four tiles are one hardened block placed in four orientations (R0, MY,
MX plus MY, MX). The master tile has its link pins on the south and east
edges near the die center, so mirroring brings every tile's pins to the
central cross, and the worst hop is the same for all four. One set of tile
constraints therefore holds in every placement.

The hub's pins toward the engine's own ports are budgeted differently. The
projector has 425 ps of each cycle, and the top level 50 ps for the port
buffer, the short wire from the die edge to the hub and the spread of the
port registers about their mean. The hub's constraints give these pins
475 ps, which leaves the hub 943 - 475 - 30 = 438 ps.

.. list-table:: Port delays of each level
   :header-rows: 1

   * - Level
     - Pins
     - Delay
     - Counted from
   * - tile
     - every pin but ``clk``
     - 250 ps max, 0 min
     - falling edge, mean arrival
   * - hub
     - ``rst_n``, ``in_*``, ``out_*``
     - 475 ps max, 0 min
     - rising edge, mean arrival
   * - hub
     - every other pin but ``clk``
     - 250 ps max, 0 min
     - falling edge, mean arrival
   * - top, functional
     - every port but ``clk``
     - 425 ps max, 0 min
     - rising edge, mean arrival
   * - top, shift
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 3 ns max, 0 min
     - rising edge, mean arrival

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF. The partitions' abstracts are written with the Tcl variable
``abstract_views`` set, which leaves out the driving cell, because the
timing model would otherwise count the driver into every arc.

Constraints of each level
-------------------------

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Period
     - ``scan_en``
   * - ``constraints/vue_tile.func.sdc``
     - func
     - 943 ps
     - held at 0 by case analysis
   * - ``constraints/vue_tile.shift.sdc``
     - shift
     - 10 ns
     - free, timed as an input
   * - ``constraints/vue_hub.func.sdc``
     - func
     - 943 ps
     - held at 0 by case analysis
   * - ``constraints/vue_hub.shift.sdc``
     - shift
     - 10 ns
     - free, timed as an input
   * - ``constraints/vue_top.func.sdc``
     - func
     - 943 ps
     - held at 0 by case analysis
   * - ``constraints/vue_top.shift.sdc``
     - shift
     - 10 ns
     - free, timed as an input
   * - ``constraints/vue_tile.layout.sdc``, ``constraints/vue_hub.layout.sdc``
     - layout
     - 943 ps
     - free, launched at the rising edge

In the shift mode ``scan_en`` is left free so that every clock gate passes
the clock and the shift paths behind the gates are timed and repaired for
hold. The case analysis on ``scan_en`` in the functional mode is the only
timing exception so far. Each file sources the sign-off helper and takes
its port delays from ``at_mean_arrival``, which adds the reference pin once
the clock tree is built.

The partition layout reads its own file, which is the functional one with
``scan_en`` free, so that placement and the clock tree repair the shift
paths for hold at the functional clock. It launches ``scan_en`` at the
rising edge rather than within the station budget, because ``scan_en``
changes only during shift and its tree reaches every scan flop. Sign-off
never reads the layout files.

The SRAMs have only a typical timing view, so the partition constraints
derate them by 10% each way instead of 5%. The partitions' sign-off
configurations repeat the port budgets above as their port limits, so the
early and full runs hold the constraints to them.

Projector clock
---------------

The engine's 425 ps port budgets count from the mean clock arrival of the
hub's port registers. At the top the hub is a macro, so the helper picks
its reference pin among the top's own rising-edge registers, whose tree is
balanced to the hub's port registers within 20 ps at SS and FF. The
projector's clock must reach its own port registers at that same arrival,
measured from the engine's ``clk`` pin.

.. list-table:: Mean clock arrival at the port registers
   :header-rows: 1

   * - Corner
     - Hub port registers, from ``clk``
     - Top's own registers (the SDC reference)
   * - SS, 0.63 V, 100 C
     - about 493 ps (estimate)
     - 484.2 ps
   * - TT
     - to be measured
     - to be measured
   * - FF
     - to be measured
     - 244.4 ps

The SS figure for the hub's port registers is the hub's tap (259.1 ps) plus
their mean latency inside the hub's clock tree database (234.2 ps). Both
columns come from the first clock tree of the top, with estimated wires
and partition views written from their clock tree stage, so they are
estimates until the routed top is extracted. The projector should aim its
port registers at the SS and FF arrivals of the hub's port registers once
they are measured on the extracted layout.
