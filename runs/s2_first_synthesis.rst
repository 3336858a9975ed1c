S2: first synthesis of the full RTL
===================================

The full RTL at ``LANES`` = 32 was synthesized with ORFS (Yosys, no ABC adder map, LVT first with RVT and
SLVT allowed, ``DFFHQx4`` kept out so that every flop has a scan twin). The netlist of this run is the one
placed in runs P2 to P4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 32,784 (29,765 without buffers and ties)
   * - Macros
     - 14 (4 ``fakeram_256x128``, 2 ``fakeram7_128x64``, 8 ``fakeregfile_64x64``)
   * - Flops
     - 5,953, of which 6 are reset synchronizer stages
   * - Clock gates
     - 51 ``ICGx1_ASAP7_75t_L``
   * - Standard-cell area
     - 4,209 um2 (SLVT 9.6% of cells)
   * - Macro area
     - 8,213 um2

A hierarchical synthesis of the same RTL, made only for this breakdown, gave 34,989 cells: crossbar
14,251, staging 7,106, schedule builder 6,010, operand banks 3,285, metadata 2,187, control 1,926,
bank select 83.

Size against the plan
---------------------

The plan estimated 50,000 placed cells. ``LANES`` is already at 32, the largest lane count that the
requirements allow, so it stays there. The placed design of run P4 has 34,450 standard cells, and the
clock tree and hold repair add to that (about 46,900 cells in the first clock-tree trial). The gap comes
from the datapath being mostly registers and 2:1 or 4:1 selection, which ASAP7 maps into few cells: the
32 x 32 crossbar of 16-bit lanes is about 14,000 cells, not the 25,000 or so that the estimate implied.
Nothing was added to reach the estimate.

An earlier snapshot of the RTL (S1) held 512 latches in the staging swizzle, which the scan swap refused
("flops without a scan twin"). The staging RTL was corrected with a full case before S2.
