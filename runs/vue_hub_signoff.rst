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
