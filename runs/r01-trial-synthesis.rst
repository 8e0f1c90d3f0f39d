r01 Trial synthesis and the pool count
======================================

We synthesized every level at full size with ``POOLS`` = 16 (ORFS synthesis,
``CORNER = WC``, LVT and SLVT, no stock adder map, ``-noabc``) and counted the
cells with ``flow/cells.tcl`` on each ``build/<level>/synth.v``. Logic cells
leave out buffers and ties.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic
     - flops
     - clock gates
     - plan estimate
   * - ``fla_lane``
     - 9,666
     - 9,113
     - 2,212
     - 21
     - 20,000
   * - ``fla_stack``
     - 47,458
     - 42,811
     - 9,061
     - 515
     - 22,000
   * - ``fla_top`` (own logic)
     - 14,321
     - 13,663
     - 3,499
     - 9
     - 10,000

Unique cells come to 71,400 against 52,000, and placed cells with four lanes
to 100,400 against 112,000. The stack figures are those after the two port
fixes of r03 (48,111 cells before the reset register).

The first stack RTL synthesized to 81,229 cells and 10,281 flops, more than
its ten scan chains of 1,000 can hold. Two changes brought it to the figures
above: a spilled chunk now stays in its own bank slot until its write response
(the four spill entries hold slot numbers instead of 256-bit data), and the
refill path holds one 256-bit entry. A generic-gate breakdown of the stack
gives the link table 31% (512 entries of 9 flops, a clock gate an entry and the
512-to-1 read), the spill and refill unit 18%, the slot maps 13%, the sorter
11% and the pool table 10%.

Pool count
----------

The link table and slot maps do not scale with ``POOLS``, so the stack stays
near 48,000 cells at any count from 12 to 16. The lane scales with it, and is
already at half its estimate with 16 pools. Sixteen is therefore the count
nearest the estimates, and the total placed count (100,400) comes within 11%
of the planned 112,000. We keep ``POOLS`` = 16 and correct the planned sizes
in the specification instead: lane about 9,700 cells, stack about 47,500, top
about 14,300.

Not done here: no timing (see r02 to r05), and no check of the counts at
``POOLS`` = 12 beyond the reasoning above.
