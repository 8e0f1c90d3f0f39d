r05 Partition clock trees and first routing
===========================================

This run is in progress at this commit; the figures are the stage summaries
written so far (``build/<level>/cts.summary`` and ``grt.summary``).

The tree is built with the clock wire estimate on M5, the SRAM clock pins
taken off before the tree and hung on the register tree after it, then the SDC
is read again with ``::clock_tree_built`` set and setup and hold are repaired
at both corners with a margin.

.. list-table::
   :header-rows: 1

   * - level and stage
     - cells
     - utilization
     - setup WNS at SS
     - TNS
     - hold WNS at FF
   * - lane, tree
     - 11,603
     - 65.5%
     - +19.7 ps
     - 0
     - +6.0 ps
   * - lane, global route
     - 11,603
     - 65.5%
     - +10.6 ps
     - 0
     - +4.9 ps
   * - stack, tree
     - 55,271
     - 59.0%
     - -44.9 ps
     - -8,468 ps
     - -3.6 ps

Hold repair added 964 buffers and 435 delay cells to the lane, 8.2% of its
cell area (``scripts/hold_buffers.tcl``), under the 10% target but near it.
The lane's first detailed route started with 7,078 violations and was stopped;
the second, after a new tree and global route, was down to 421 violations at
90% of its first optimization pass when this commit was made. Global routing had no overflow (29% of the M1 to M5 resources used). The lane's north
edge carries 368 pins in 15.7 um west of the monitor gap, which is where the
violations gather.

The stack loses 17 ps of setup from placement to the tree, on the same sorter
paths as in r03 (``u_order.refresh`` to ``u_order.rank_key``).

Not done at this commit: detailed routing of the stack, GDS and views of
either partition, any whole ``signoff run``, and the top's tree and routing.
