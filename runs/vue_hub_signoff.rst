vue_hub routing and sign-off
============================

The hub was taken from its clock tree through global and detailed routing
to fill, the final database and the merged GDS (``make route-hub``), and
the whole sign-off configuration was run twice on the result
(``signoff run signoff/vue_hub.toml``, out folder ``build/signoff/vue_hub``).
Slack is at the slow corner with the constraints' 5% derates, hold at the
fast one.

.. list-table:: Routed hub (route-2)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router violations
   * - global route, before repair
     - -9.3 ps
     - -30.5 ps
     - +6.7 ps
     - 0
     -
   * - global route, after repair
     - +8.0 ps
     - 0
     - +10.3 ps
     - 0
     -
   * - final, extracted (layout's own timing)
     - +10.5 ps
     - 0
     - +7.9 ps
     - 0
     - 0
   * - sign-off, extracted
     - +40.6 ps
     - 0
     - +7.7 ps
     - 0
     - 0

Global routing ended with no overflow; its tightest spot is the egress pin
band on the south edge at 96% of what the detailed router can fill. The
detailed route was clean after five iterations.

First sign-off (route-1)
------------------------

The first run failed five checks, four of them caused by the layout::

   FAIL  equiv        fail macros: 1 of 150 macro inputs differ from the synthesised netlist: u_egress.u_stage0.u_macro/clk
   FAIL  rtl          fail macros: 1 of 150 macro inputs differ from the RTL: u_egress.u_stage0.u_macro/clk
   FAIL  gatesim      fail final/test=stalls: ... tile 0 entry 820 delta expected -154 got 0 (cycle 3906)
   FAIL  clocks       fail slew/func/TT: 70.573 ps (at most 60), g_delta[1].u_queue.beat_data[4]$_DFF_P_/CLK; 18 of 6332 pins over
   FAIL  electrical   fail port_buffers: 80 ports meet logic with no buffer or pad between: bar_done, bar_start, dlt_data[0] ...

The SRAM clock pins come off the net while the tree is built and go back
on the leaf of the nearest register afterwards. That register could sit
behind another clock gate, so ``u_stage0`` was clocked by the wrong gate,
which both equivalence checks and the gate-level bench caught. Each SRAM
now goes back on a leaf below the net it came off (the clock stage's log
names that net for every SRAM).

The clock pins over the slew bound were on a few leaf nets. Their drivers
are now upsized at global route, in up to three rounds, until no clock
pin is over 85 ps at the slow corner (three drivers in the hub).

Placement now puts a buffer on every switching port, as the electrical
check asks.

.. list-table:: Fixes, before and after
   :header-rows: 1

   * - Check
     - route-1
     - route-2
   * - equiv, rtl (SRAM clock pin)
     - 1 of 150 macro inputs differ
     - pass
   * - clocks, slew at TT
     - 70.6 ps, 18 pins over 60 ps
     - pass
   * - electrical, port buffers
     - 80 ports unbuffered
     - pass
   * - setup, sign-off
     - +38.8 ps
     - +40.6 ps
   * - hold, sign-off
     - +8.0 ps
     - +7.7 ps

Second sign-off (route-2)
-------------------------

The second run passed 26 checks, drc, lvs, gatesim, equiv, rtl, slack,
clocks, electrical and ir among them, and failed two::

   FAIL  mutants      fail pending/*: nothing fails under the pending row vue_hub:mutants: remove the row
   ERROR record       error run: runs/signoff.csv has no row for vue_hub: run once with --record, and commit it
   SIGNOFF FAIL vue_hub (not signed off): 26 passed; failed: mutants, record

The mutant run now passes, so its pending row is stale, and the row is
already being taken out of the pending list. The figures have not been
recorded yet, because only a whole run with ``--record`` may write them.
Neither miss is in the layout. The die is 7,944.6 um2, with 3,430 um2 of
cells, 108,770 um of signal wire and 15.7 mW at the typical corner.

The partition views were not rebuilt from the final database in this
period.

Egress out_ready (route-3)
--------------------------

The routed top missed setup at SS and hold at FF at the hub's ``out_ready``
pin. Inside the hub the port loaded the output register (256 data bits and
valid) and popped the output queue, whose count feeds the staging control.
The egress now has two output registers that face the port in turn, and
``out_data`` is taken from the one that the turn selects. ``out_ready``
reaches three flip-flops alone (the turn, ``out_valid`` and the flag of the
second register), through one or two gates. A register emptied by a taken
beat is refilled from the queue in a later cycle, from registered state
alone. Order, content and the held beat are unchanged, the bench's group
still takes 1,845 cycles, and a new assertion checks that ``out_data`` holds
while a beat waits.

.. list-table:: out_ready arcs at the hub's clock pin, from timing views of each final database (worse of rise and fall, both transitions 0)
   :header-rows: 1

   * - Final database
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - route-1, the views the top was routed with
     - 168.0 ps
     - 142.7 ps
     - 67.2 ps
     - 85.4 ps
   * - route-2
     - 131.4 ps
     - 132.3 ps
     - 72.0 ps
     - 71.3 ps
   * - route-3, two output registers
     - 0.9 ps
     - 117.9 ps
     - -8.1 ps
     - 73.1 ps

The whole sign-off passed on route-3 (27 checks), with +49.9 ps setup and
+7.3 ps hold. The second 256-bit register, two flags and the output multiplexer took the
cells to 12,707 and the die to 8,190.9 um2 (from 7,944.6). The partition
views under the build's views folder were not rebuilt from this database.

Second whole run on the same layout
-----------------------------------

The hub's layout was rebuilt by the flow when the partitions' views were
made again for the top's route-6. The DEF came out the same byte for byte
as the one the first run judged, but the GDS writer stamps the time into
the library and each cell, so the top's levels check found no run of the
hub's own for the new GDS. The whole run
(``signoff run signoff/vue_hub.toml -j 4 --record``) ran again on it::

   PASS  drc          3 of 3 items passed, 580 s
   PASS  mutants      2 of 2 items passed, 587 s
   SIGNOFF PASS vue_hub: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The recorded figures are the same as the first run's (``runs/signoff.csv``
did not change); the drop is 0.217% on VDD and 0.205% on VSS.

