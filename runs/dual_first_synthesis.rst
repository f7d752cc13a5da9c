First synthesis of the dual-lane derivative
===========================================

The derivative's sources (``make dual-src``: the locked RTL with revision
B's patches and the dual-lane patch, which then set only ``LANES = 2``)
were synthesized at every level with the released script and Vt lists
(``make dual-synth``, build/dual/synth, ``TOOL_THREADS=4``). The single-lane
figures are release 1.2's synthesis of the same script (``make synth`` in
the working build of release 1.2 and revision B). The top holds only its
own cells, with the partitions as black boxes.

.. list-table:: Cells per level
   :header-rows: 1

   * - Level
     - Lanes
     - Cells
     - Registers
     - Clock gates
     - SLVT
     - Area with macros (um2)
     - Clock estimate
   * - tile
     - 1
     - 37,023
     - 12,066
     - 1,492
     - 10.2%
     - 13,073.4
     - met, 2 ps to spare
   * - tile
     - 2
     - 57,240
     - 15,232
     - 1,886
     - 13.4%
     - 15,998.5
     - met, 1 ps to spare
   * - hub
     - 1
     - 12,709
     - 6,590
     - 171
     - 0
     - 3,928.2
     - missed by 23 ps
   * - hub
     - 2
     - 13,436
     - 6,699
     - 171
     - 0
     - 4,020.4
     - missed by 23 ps
   * - top
     - 1
     - 2,726
     - 1,317
     - 12
     - 0
     - 455.3
     - missed by 7 ps
   * - top
     - 2
     - 2,854
     - 1,381
     - 12
     - 0
     - 476.8
     - missed by 8 ps

The tile grows by 20,217 cells (55%), and its standard-cell area from
6,051 to 8,976 um2 beside the same 7,022 um2 of SRAMs. The locked size
check allows 1.5 times 48,000 cells a tile, so 57,240 stands at 1.19
times. The hub gains 727 cells and the top 128; both carry the delta
links, which widen to two deltas a beat.

The clock estimates are synthesis's own, from the wires, tree and port
buffers it expects. The hub's and the top's misses are the same paths as
in release 1.2 (a hub link's output register to its pin, and the halo
stations between the edges), which layout closed there.

With these sources every bench run passed, but the workload took 1,089
cycles a group against 980. The throughput patch that followed
(runs/dual_throughput.rst) changed the barrier and the hub's packer; its
synthesis is in runs/dual_freeze.rst.
