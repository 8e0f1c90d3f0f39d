r06 Stack sorter, scan order and the lane's north band
======================================================

Three changes came out of the r05 reports.

Stack sorter
------------

At global route the stack's worst paths all ran from ``u_order.refresh`` to
``u_order.rank_key`` (-84.3 ps). One cycle selected a rank's pool, added its
four counts and fed the compare-exchange. Two pools a cycle now have their
counts added and registered, and the rank that holds each takes the new key a
cycle later, so a key can be up to 9 cycles old instead of 8. A short
throwaway simulation of the sorter (random counts, 40 cycles each) found the
list sorted and the mask right in 200 of 200 trials.

Scan order by clock arrival
---------------------------

The lane's hold repair ended 823 of its 958 buffer chains on an SI pin. The
chains were stitched by location before the tree, so neighbours hung on
different leaves. The clock tree stage now orders each chain's flops again
after the tree, by clock arrival at FF (``flow/scan_order.tcl``), and keeps
each chain's flops and ends. With OCV a link between two leaves has about 9 ps
less hold slack than one inside a leaf, so the bins must be narrow.

.. list-table::
   :header-rows: 1

   * - lane, clock tree stage
     - buffers
     - utilization
   * - stitched by location (r05)
     - 2,414
     - 65.5%
   * - ordered by arrival alone
     - 1,624
     - 63.2%
   * - 8 ps bins, location order inside
     - 2,371
     - 65.3%
   * - 2 ps bins, location order inside (kept)
     - 2,059
     - 64.4%

Ordered by arrival alone, the stack's chains jumped between the link table's
hundreds of gates and its global route needed extra passes against overflow,
so the 2 ps bins are kept. The stack then had 9,987 buffers after its tree,
against 12,305 in r05. The scan flush (``scripts/scan_shift.sh``) passed on
the lane's chains ordered by arrival alone, at global route.

Lane north band
---------------

The lane's detailed route was slow: 5,561 markers after the first pass and
about 2,070 after the second, 15 to 22 minutes a pass. The markers after the
second pass lay almost all in the band between the memories and the north
edge, most in its west corner by the fill pins.

.. code-block:: text

   markers per 4 um bin after pass 1, top rows (y in um)
      52   17 125 151  51   8   4   1   0   8   4   1   1   9  40  49  79
      48   22 196 291 162   4   2  11   2   1   0  22   6   5   5  27  63
      44    5  32 132  43   5  17   4   1   3  19  19   4   0   0   3   5

The cells there were packed to 96 to 99% of each 4 um bin, and the north pin
rows were 92% full. The memories now sit 4.32 um above the core's south edge,
which makes the band 17.2 um tall instead of 11.8 um, and the pins keep 1 um
from the monitor's span instead of 3 um, so the rows are about 80% full. The
densest bin of the band fell from 99% to 77% after placement, and placed setup
WNS went from +34.5 ps to +45.9 ps.

The lane then routed clean in seven passes, 52 minutes on eight threads of a
loaded machine, with 61,774 um of wire.

.. list-table::
   :header-rows: 1

   * - markers after pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - band 11.8 um, rows 92% full
     - 5,561
     - 2,066
     - 
     - 
     - 
     - 
     - (stopped)
   * - band 17.2 um, rows 80% full
     - 4,936
     - 931
     - 758
     - 24
     - 8
     - 8
     - 0

Stack at global route
---------------------

.. list-table::
   :header-rows: 1

   * - stack
     - cells
     - utilization
     - setup WNS at SS
     - TNS
     - hold WNS at FF
   * - placement
     - 46,907
     - 54.9%
     - +13.6 ps
     - 0
     - -0.6 ps
   * - clock tree
     - 52,807
     - 58.0%
     - +13.8 ps
     - 0
     - -7.5 ps
   * - global route
     - 52,807
     - 58.0%
     - -41.7 ps
     - -2,672 ps
     - -25.2 ps

Global routing had no overflow. Of the 209 endpoints that miss setup at global
route, 98 are the return skid's data flops, whose load enable comes straight
from the ``lane_ret_valid`` port, 46 lie in the slot maps' free-slot search
and 36 run from the DRAM counts into the spill source search. Each has an RTL
fix that keeps the port's valid and the region compare out of those paths.
They are not made at this commit, because the stack would have to be built
again from synthesis.
