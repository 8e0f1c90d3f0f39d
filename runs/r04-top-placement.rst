r04 Top placement
=================

The top's own logic (14,321 cells) was synthesized with the lanes and the
stack as black boxes and placed with their placed-stage views (LEF from
``write_abstract_lef``, Liberty from ``write_timing_model``, one corner a
session, without port drivers). The die is 374.1 x 179.3 um: lanes 10.8 um
apart along the south edge, the stack 11.6 um north of lanes 1 to 3, the
monitor's 25 x 25 um keep-out (placement, and routing on M1 to M7) on the
middle of lane 1's north edge, 4.3 um west of the stack.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after placement
     - 16,308 (2,644 buffers), 3,487 scan flops, 12 synchronizer flops off the chains
   * - utilization after placement, partitions counted as macros
     - 63.4% of 65,880 um2
   * - setup WNS, TNS at SS
     - +178.2 ps, 0
   * - hold WNS at FF before any tree or hold repair
     - -5.5 ps
   * - SLVT share
     - 5.2%

The worst path runs from the ``axi_rvalid`` port through a buffer to the
stack's pin, whose setup in the stack's placed view is 322 ps. Paths inside the
partitions are not in these figures, and the views come from placed
partitions with unbuffered clocks, so the partition pin timing is an estimate.

The stack is wider than the plan's 205 um, so it overhangs lane 3's east edge
by 67 um, and the top's own region holds little logic.
