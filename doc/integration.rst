Dolerite-FLA integration notes
==============================

Dolerite-FLA is delivered as one hard block, ``fla_top``, with four lane
partitions, the stack partition and the quota SRAM inside. The chip places it
beside the four host queue engines (south) and the DDR controller (north), and
reaches its registers over the register ring (west). The ports and registers
are specified in *Dolerite-FLA interface*, and the design in *Dolerite-FLA
specification*.

Outline and pins
----------------

The outline is about 370 x 185 um. This is a first number from the planned
floorplan and will be replaced by the placed block's LEF. The block routes
signals on M1 to M7 and carries its VDD and VSS mesh on M8 and M9 over the
whole outline, so the chip routes nothing across it.

========= =================================================================
edge      ports
========= =================================================================
south     ``host0_*`` to ``host3_*``, in lane order west to east (536 pins)
north     ``axi_*``, above the stack partition (650 pins)
west      ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
          ``scan_in[31:0]``, ``scan_out[31:0]``, ``ring_in[15:0]``,
          ``ring_out[15:0]`` (101 pins)
east      none
========= =================================================================

The host and AXI ports assume abutting neighbours. Their budgets are 444 ps
(host) and 555 ps (AXI) of the ``clk`` period, in and out, and the ring ports
have 1.8 ns of the ``ring_clk`` period.

The chip's process and thermal monitor goes in a 25 x 25 um keep-out inside the
block, with its lower left corner at (127.4, 72.6) um (a first number, above
the middle of the second lane). The block keeps M1 to M7 clear there, and its
M8 and M9 straps pass over it. The block reserves no channel from the keep-out
to its edge, so the monitor's signals still need a way out. That point is open.

Clocks
------

============== ========== ========== ======================================
clock          ``func``   ``shift``  notes
============== ========== ========== ======================================
``clk``        900 MHz    100 MHz    core clock for the whole block
``ring_clk``   250 MHz    100 MHz    asynchronous to ``clk``
============== ========== ========== ======================================

Inside the block ``clk`` reaches its flops and SRAM clock pins 460 to 560 ps
after the ``clk`` pin at SS, and 276 to 366 ps after it at FF, near 510 ps at
SS. The port budgets count from the mean of those arrivals. The chip's tree
should therefore reach the ``clk`` pin about 510 ps (SS) ahead of the
neighbours' port flops, so that both ends of each port path see the clock
together. The ``ring_clk`` tree is small and held only to the 595 ps insertion
limit. These windows are the specification's first budgets and will be
confirmed from flat extracted timing.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes a
synchronizer inside the block, so the chip may drive them from any domain.

* Power-on. Assert ``ring_rst_n`` no later than ``rst_n``, and hold both low
  for at least 16 ``clk`` cycles and 8 ``ring_clk`` cycles with both clocks
  running. The block then resets without a drain, with every AXI valid low, so
  the DDR controller may be in reset at the same time. The two resets may be
  released in either order.
* Core reset alone. ``rst_n`` may be asserted at any time. The host ports stop
  being ready within two ``clk`` edges, and requests, frees and responses in
  flight are lost. The block then drains AXI for at most 1,024 cycles, so the
  DDR controller must keep answering and must accept the data of every write
  address it has taken. After the release the quota walk takes 64 cycles, and
  then the host ports become ready.
* Ring reset alone. The ring side returns to idle and ``ring_out`` carries idle
  flits. An access in progress is lost, and the ring master must start it
  again.

A core reset clears the pools, the DRAM regions, the quota limits (to all ones)
and the in-use counts (to zero). DRAM contents are not reused.

Scan
----

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. The 32
chains map to ``scan_in`` and ``scan_out`` as *Dolerite-FLA interface*, section
Scan, gives. Each chain holds one clock domain, and chains invert, so a pattern
may come out inverted. The chain count may grow by one at the first synthesis,
which would add a bit to ``scan_in`` and ``scan_out``.

Register ring and bring-up
--------------------------

The block is node 1 on the register ring. Frames, status codes and the
register map are in *Dolerite-FLA interface*, section Register ring. The ring
master keeps one access on the ring at a time.

Software brings the block up as follows:

1. After both resets end, read any register (for example the error status at
   ``0x0140``) until the status is 0. Status 1 means the core is still in
   reset, draining or walking the quota table.
2. For each pool ``p`` below ``POOLS`` (16), write its DRAM region base at
   ``0x0100 + p`` (32-byte aligned) and its size in 32-byte chunks at
   ``0x0110 + p``. Regions must not overlap, and the block does not check
   this. A region is set while the pool's DRAM count is 0, which holds after
   reset. A pool with size 0 never spills.
3. For each tenant ``t``, write its limit at ``0x0000 + t``. The reset value of
   all ones leaves the tenant unlimited. Up to 15 freed extents of a tenant can
   wait uncredited, so a limit below 15 plus the tenant's stripe width can
   refuse a tenant that holds nothing.
4. Fill the pools by freeing every free extent with the uncharged bit (free bit
   38) set, on any lane. The pointer's bits ``[31:28]`` select its pool. An
   uncharged free is not counted for credit.
5. Start allocating.

After a core reset alone, software repeats steps 1 to 4. Extents that were
handed out before that reset must later be freed as uncharged too, because
their charges were cleared with the quota table.

While running, the chunks on chip and in DRAM of each pool (``0x0120 + p``,
``0x0130 + p``), the error status (``0x0140``) and the count of pointers lost to
read errors (``0x0141``) can be read at any time.

Power and bumps
---------------

The block has one supply, VDD, and ground, VSS. Its bumps sit on a 40 um grid
for each rail, with the two grids offset by 20 um in both directions and 16 um
pads (45 VDD and 36 VSS bumps). The coordinates are in *Dolerite-FLA
specification*, section Power grid and bump map. The chip must land a bump, or
its own grid's feed, on each of them.

The block's IR budget is 3% of the supply from the bump to any cell, 2.5% of it
in the top's mesh and 0.5% in each partition. Drop in the package and in the
chip's own grid is outside that budget.

The SRAMs are assumed to draw 84 mW in all (6 mW for each of the eight
256 x 64 banks and 4 mW for each of the nine 1R1W macros). This is an estimate,
since the macros have no power view. The logic's power will come from the
workload run on the routed netlist, which has not been made yet.

Hand-off views
--------------

``make views`` writes the views of the routed block under ``build/fla_top/``.
Timing views are written one corner a session from an SDC without a driving
cell on the inputs, so that the clock port's driver is not counted into every
arc. None of these files has been built yet.

============== ============================================= ==============
view           file                                          corners
============== ============================================= ==============
layout         ``build/fla_top/final.gds``
abstract       ``build/fla_top/fla_top.lef``
timing model   ``build/fla_top/fla_top.slow.lib``,           SS, TT, FF
               ``fla_top.typical.lib``, ``fla_top.fast.lib``
netlist        ``build/fla_top/final.v``
parasitics     ``build/fla_top/final.slow.spef``,            SS, FF
               ``final.fast.spef``
constraints    ``build/fla_top/fla_top.func.sdc``,           ``func``,
               ``fla_top.shift.sdc``                         ``shift``
============== ============================================= ==============

The written SDC is taken from the final database and stands alone. The
constraints under ``constraints/`` are the block's sources and read a script of
the sign-off tool, so they are not handed off as they are.

The block is not signed off until the sign-off run passes at every level.
