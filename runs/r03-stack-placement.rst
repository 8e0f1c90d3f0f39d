r03 Stack placement and its two port paths
==========================================

The stack was floorplanned at a 235.87 x 99.36 um core (52.0% at the
floorplan), the two bank groups in 2 x 2 blocks at the ends, each pair of banks
facing a 10.9 um pin channel, and placed with ten scan chains of at most 906
flops.

The first placement missed setup by 182 ps:

::

   Startpoint: cfg_valid (input port clocked by clk)
   Endpoint: u_dram.lost_count[30]$_SDFF_PN0_
                         741.0  741.0 v input external delay
                              -182.2   slack (VIOLATED)

The register port used the raw ``cfg_valid`` in its write decode, which cleared
the lost-pointer count ahead of a 29-bit increment. The partition keeps a third
of the period for a port path, so an input must reach a flop almost directly.
The top holds ``cfg_valid`` until ``cfg_ready``, so the fix takes the access
from the registered valid.

The second placement reached -34.1 ps with 1,096 failing endpoints (TNS -8,352
ps). Its worst paths started at the ``rst_n`` port, which fed about 9,000
synchronous resets unregistered through a five-level buffer tree across the
partition. The stack now registers ``rst_n`` once at the port, which delays its
reset by one cycle and changes nothing the top sees, because the top holds the
stack in reset for longer than the quota walk.

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS at SS
     - TNS
     - hold WNS at FF
     - cells
   * - first RTL
     - -182.2 ps
     - -5,463 ps
     - -0.6 ps
     - 50,999
   * - registered ``cfg_valid``
     - -34.1 ps
     - -8,352 ps
     - -0.6 ps
     - 50,913
   * - registered ``rst_n``
     - -28.0 ps
     - -3,131 ps
     - -0.4 ps
     - 49,793

The worst paths are now in the sorter, from ``u_order.refresh[1]`` to
``u_order.rank_key[*]``: the 16-bit count compare and the swap sit in one
cycle. Splitting them is the next RTL change for timing closure. Hold is before
any tree or hold repair.
