Dolerite-FLA integration notes
==============================

Dolerite-FLA is delivered as one hard block, ``fla_top``, with four lane
partitions, the stack partition and the quota SRAM inside. The chip places it
between the four host queue engines (south) and the DDR controller (north),
and reaches its registers over the register ring (west). The ports and
registers are specified in *Dolerite-FLA interface*, and the design in
*Dolerite-FLA specification*.

The block is not signed off. Measured figures below come from run r16 for the
top (built on commits e276b31 and fe6d5a4, sign-off recorded on fe6d5a4) and
from run r15 for the partitions (the lane on b8c01b5, the stack on 45ab852).
Each figure names its source: the sign-off report of that run, the flat timing
of r16 (``scripts/flat_timing.sh`` on the three final databases), or a query of
those databases.

Outline and pins
----------------

The die is 381.456 x 183.6 um (70,035.3 um\ :sup:`2`) with its origin at the
lower left corner, and the core is inset 1.08 um on every side. Signals route
on M1 to M7 and the VDD and VSS mesh covers the whole outline on M8 and M9, so
the chip routes nothing over the block. The partitions sit as follows in the
r16 database:

.. list-table::
   :header-rows: 1

   * - object
     - lower left (um)
     - size (um)
   * - lanes 0 to 3 (``u_lane0`` to ``u_lane3``)
     - x = 4.32, 82.08, 159.84, 237.6, y = 10.368
     - 66.96 x 56.16
   * - stack (``u_stack``)
     - (139.968, 78.144)
     - 237.168 x 101.52
   * - quota SRAM, mirrored
     - (15.12, 114.624)
     - 8.36 x 28.0
   * - monitor keep-out
     - (103.248, 66.528)
     - 25 x 25

Pins sit on the south, north and west edges, in the order below. South and
north pins are on the vertical layers, west pins on the horizontal ones. Spans
are measured from the die's lower left corner in the r16 database.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - span (um)
     - layers
     - pins
   * - south
     - lane 0: ``host0_alloc_*``, ``host0_resp_*``, ``host0_free_*``
     - x 6.43 to 68.47
     - M5
     - 134
   * - south
     - lane 1: ``host1_*`` in the same order
     - x 84.19 to 146.23
     - M5
     - 134
   * - south
     - lane 2: ``host2_*``
     - x 161.95 to 223.99
     - M5
     - 134
   * - south
     - lane 3: ``host3_*``
     - x 239.71 to 301.75
     - M5
     - 134
   * - north
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - x 187.49 to 329.11
     - M3, M5
     - 650
   * - west
     - ``ring_in``, ``ring_out``, ``ring_clk``, ``ring_rst_n``, ``clk``,
       ``rst_n``, ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``, from
       south to north
     - y 80.19 to 178.02
     - M4, M6
     - 101
   * - east
     - none
     - 
     - 
     - 0

Each lane's host ports lie directly under that lane's own host pins, so every
host wire runs straight down. Within a lane the allocate pins take the west
22.9 um, the response pins the next 19.2 um and the free pins the east
19.2 um. The AXI pins lie over the stack's own AXI pins, the write address
channel at the west end and the read data at the east. The clock pins are at y 111.42
(``ring_clk``) and 113.42 um (``clk``).

The host and AXI ports assume abutting neighbours. The block reserves no
channel from the monitor keep-out to its edge, so the monitor's own signals
still need a way out. That point is open.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - sinks
     - latency at SS (ps)
     - latency at FF (ps)
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - 21,458
     - 428.0 to 583.7
     - 261.4 to 385.3
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - 85
     - 98.1 to 104.6
     - 58.9 to 65.0

``ring_clk`` is asynchronous to ``clk``. The latencies run from the block's
clock pin to every register and SRAM clock pin, without derate. They come from
the flat timing of r16 on the three final databases, each with its own
extracted parasitics.

The port budgets count from the mean clock arrival at the registers behind the
ports, which is 506.0 ps at SS and 321.0 ps at FF for ``clk``, and 97.3 ps and
59.7 ps for ``ring_clk``. For the host and AXI ports those registers lie inside
the partitions, so the arrival differs by interface. A query of the same flat
databases with the block's ``func`` SDC gave these arrivals at the registers
that each interface's paths start or end at (clock gates left out):

.. list-table::
   :header-rows: 1

   * - interface
     - SS (ps)
     - FF (ps)
   * - ``host0_*``
     - 489.4 to 499.0, mean 495
     - 292.4 to 300.4, mean 297
   * - ``host1_*``
     - 477.2 to 486.9, mean 483
     - 289.7 to 297.8, mean 294
   * - ``host2_*``
     - 506.2 to 515.8, mean 512
     - 319.5 to 327.5, mean 324
   * - ``host3_*``
     - 527.6 to 537.2, mean 533
     - 338.0 to 346.0, mean 342
   * - ``axi_*``
     - 525.9 to 546.0, mean 538
     - 341.9 to 353.6, mean 350
   * - ``ring_in``, ``ring_out``
     - 98.1 to 104.6, mean 101
     - 58.9 to 65.0, mean 61

Lanes 2 and 3 and the AXI registers see the clock up to 40 ps later than the
common mean at SS, and lane 1 up to 29 ps earlier. The chip's tree should
therefore reach the ``clk`` pin ahead of each neighbour's port flops by that
interface's mean, so that both ends of the path see the clock together, and
time each interface against its own figure rather than the common mean.

The clock latency budget of each partition and of the top's own registers is
given once, in *Dolerite-FLA specification*, section Clock latency budget.
Against it, the flat timing of r16 gave:

.. list-table::
   :header-rows: 1

   * - clock pin
     - delivered at SS (ps)
     - delivered at FF (ps)
     - inside at SS (ps)
     - inside at FF (ps)
   * - ``u_lane0``
     - 276.0
     - 165.2
     - 208.5 to 236.5
     - 122.4 to 142.0
   * - ``u_lane1``
     - 264.0
     - 162.5
     - 208.5 to 236.5
     - 122.4 to 141.9
   * - ``u_lane2``
     - 292.9
     - 192.3
     - 208.5 to 236.5
     - 122.4 to 142.0
   * - ``u_lane3``
     - 314.3 (window 255 to 305)
     - 210.8
     - 208.5 to 236.5
     - 122.4 to 142.0 (window 123 to 153)
   * - ``u_stack``
     - 249.2
     - 165.6
     - 253.9 to 334.5 (window 255 to 305)
     - 157.3 to 219.8 (window 153 to 183)
   * - top's own registers
     - 428.0 to 502.7 (window 460 to 560)
     - 261.4 to 320.6 (window 276 to 366)
     - 
     - 

A window is shown where a figure misses it. The latest late-derated
insertion is 612.8 ps at SS, against the 595 ps limit, at a register of the
stack's link table, and the skew is 155.6 ps at SS and 123.9 ps at FF,
against 100 ps. These misses stand open.

Port budgets
------------

Each budget is the external share of the period, set as the maximum input or
output delay from the clock's mean arrival at the block's port registers. The
minimum delay is 0 on every port, so the block meets hold when a neighbour's
data changes no earlier than that mean arrival. Inputs are timed with a
``BUFx2_ASAP7_75t_L`` driver.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
     - load
   * - ``host<N>_*``
     - ``clk``
     - 444 ps in and out
     - 444 ps in and out
     - 3 fF
   * - ``axi_*``
     - ``clk``
     - 555 ps in and out
     - 555 ps in and out
     - 5 fF
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 1.8 ns in and out
     - 1.8 ns in and out
     - 5 fF
   * - ``scan_en``, ``scan_in[30:0]``, ``scan_out[30:0]``
     - ``clk``
     - 444 ps in and out
     - 4.0 ns in and out
     - 5 fF
   * - ``scan_in[31]``, ``scan_out[31]``
     - ``ring_clk``
     - 1.8 ns in and out
     - 4.0 ns in and out
     - 5 fF
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 1.111 ns to every synchronizer, no hold check
     - the same
     - 

In ``shift`` the host, AXI and ring ports keep their functional budgets,
because the same ports face the same logic. The top's sign-off of r16 met every
budget in both modes, with its partitions timed by their Liberty views: the
worst setup was +1.4 ps (``scan_out[22]`` in ``func`` at SS) and the worst
hold +1.5 ps (``host3_resp_ready`` at FF). Flat timing of r16 misses setup by
2.6 ps on ``axi_rvalid`` into the stack's refill clock gate at SS.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes its
own synchronizer inside the block, so the chip may drive them from any
domain. What each reset does at the ports is given in *Dolerite-FLA
interface*, section Resets.

* Power-on. Hold both resets low with both clocks running. When
  ``ring_rst_n`` is low at the start of a core reset, the stack resets at once
  with every AXI valid low and without a drain, so the DDR controller may be
  in reset at the same time. The two resets may be released in either order.
* Core reset alone. ``rst_n`` may be asserted at any time. Requests, frees and
  responses in flight are lost. The block then drains AXI for at most 1,024
  cycles, so the DDR controller must keep answering and must accept the data
  of every write address it has taken. After the release the quota walk takes
  64 cycles, and then the host ports become ready.
* Ring reset alone. The ring side returns to idle and ``ring_out`` carries idle
  flits. An access in progress is lost, and the ring master must start it
  again. The node listens from the third ``ring_clk`` edge after the release.

The testbench holds both resets low for 22 to 30 ``clk`` cycles at power-on
and releases ``ring_rst_n`` first. Its core reset tests release ``rst_n``
first after a power-on reset, and hold a core reset alone for 60 or 400
cycles. Its ring resets last 8 to 40 ``clk`` cycles. Shorter pulses were not
simulated.

A core reset clears the pools, the DRAM regions, the quota limits (to all ones)
and the in-use counts (to zero). DRAM contents are not reused.

Scan
----

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. Each chain
holds one clock domain, and every scan flop inverts, so a chain's output is
inverted when its flop count is odd. The lengths below are those that the scan
flush check traced on the final databases (r16 for the assembled top), and the
flush passed on every chain.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - level
     - domain
     - flops a chain
     - output
   * - ``[3:0]``, ``[7:4]``, ``[11:8]``, ``[15:12]``
     - lanes 0 to 3
     - ``clk``
     - 553
     - inverted
   * - ``[16]``, ``[18]``, ``[20]``, ``[22]``, ``[24]``
     - stack
     - ``clk``
     - 917
     - inverted
   * - ``[17]``, ``[19]``, ``[21]``, ``[23]``, ``[25]``
     - stack
     - ``clk``
     - 918
     - true
   * - ``[26]``, ``[27]``, ``[29]``
     - top
     - ``clk``
     - 682
     - true
   * - ``[28]``, ``[30]``
     - top
     - ``clk``
     - 683
     - inverted
   * - ``[31]``
     - top (ring node)
     - ``ring_clk``
     - 79
     - inverted

The longest chain is 918 flops, so a full load takes 918 shift cycles
(9.18 us at 100 MHz).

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

The chunks on chip and in DRAM of each pool (``0x0120 + p``, ``0x0130 + p``),
the error status (``0x0140``) and the count of pointers lost to read errors
(``0x0141``) can be read at any time.

Power, bumps and IR drop
------------------------

The block has one supply, VDD (0.70 V typical), and ground, VSS. Its bumps sit
on a 40 um grid for each rail, with the two grids offset by 20 um in both
directions and 16 um pads (45 VDD and 36 VSS bumps). The coordinates are in
*Dolerite-FLA specification*, section Power grid and bump map. The chip must
land a bump, or its own grid's feed, on each of them.

The supply pins are the top's mesh. Under each pad column two M9 straps of the
pad's rail run 4 um either side of its centre, 2.0 um wide, from y 1.07 to
182.53 um. Under each pad row two M8 straps run in the same way, from x 1.08 to
380.38 um. The IR check feeds each pad at six points, on its two M9 straps at
the pad's centre and 6 um above and below it.

The drop allowed on each rail is 3% of the supply from the bump to any cell.
The levels' drops add, so the budget is shared between them. Drop in the
package and in the chip's own grid is outside it.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - limit at 0.70 V
     - VDD
     - VSS
     - run
   * - lane
     - 0.5%
     - 3.5 mV
     - 0.32% (2.21 mV)
     - 0.35% (2.47 mV)
     - r15
   * - stack
     - 0.5%
     - 3.5 mV
     - 0.28% (1.97 mV)
     - 0.28% (1.96 mV)
     - r15
   * - top
     - 2.5%
     - 17.5 mV
     - 4.93% (34.5 mV at lane 3)
     - 5.67% (39.7 mV at the stack)
     - r16, open

The top's drop misses its share. Its analysis draws each partition's current
at the centre of the partition's supply pins, which lie 7.6 um (lanes, VDD) and
14.2 um (stack, VSS) from the nearest M8 strap of the rail. A grid with feed
straps at those centres is committed (18f3c4e) and has not been built into the
top yet.

The block drew 175.4 mW at TT on the workload run (r16), counting each lane
at the 20.23 mW and the stack at the 81.6 mW of their own runs. The SRAMs are
assumed to draw 84 mW in all (6 mW for each of the eight 256 x 64 banks and
4 mW for each of the nine 1R1W macros), since the macros have no power view.

Monitor keep-out
----------------

The chip's process and thermal monitor goes in a 25 x 25 um keep-out from
(103.248, 66.528) to (128.248, 91.528) um. It sits on the middle of lane 1's
north edge and reaches up through the channel under the stack, 11.72 um west
of the stack. The block places no cell there and keeps M1 to M7 clear. Lane 1
has no pins in the middle 27 um of its north edge, which the keep-out covers.

These straps of the block's mesh pass over the keep-out (r16 database):

.. list-table::
   :header-rows: 1

   * - layer
     - rail
     - position (um)
   * - M9
     - VSS
     - x 110.0 to 112.0 and 118.0 to 120.0, under the VSS pad at (115, 70)
   * - M8
     - VSS
     - y 65.0 to 67.0 (its north 0.47 um over the keep-out) and 73.0 to 75.0
   * - M8
     - VDD
     - y 85.0 to 87.0

Estimates
---------

The kit gives the SRAMs a typical Liberty view only. Every timing figure of a
path that starts or ends at an SRAM rests on that view, derated 10% at every
corner, and is an estimate. The power and IR figures are estimates too,
because the SRAMs' share is the assumed 84 mW and the activity comes from a
simulation without cell delays. The top's sign-off times the partitions by
their Liberty views and draws their current from their abstracts, so its slack
and drop figures are estimates of the flat result. The latencies and skew in
Clocks come from flat timing, with the partitions from their own netlists and
parasitics, and only their SRAM clock pins' loads rest on the typical views.

Hand-off
--------

``make handoff`` builds the hand-off views of every level (GDS, LEF abstract,
Liberty at each corner, netlist, SPEF and SDC) and writes a manifest of them.
``make flat-timing`` writes the flat timing reports at both corners in both
modes. The constraints under ``constraints/`` are the block's sources. They
read a script of the sign-off tool to find the mean clock arrival, so they are
not handed off as they are.

Open for integration
--------------------

The block is not signed off until the sign-off run passes at every level. The
first four items below stand in ``signoff/pending`` with their figures, and the
last is a point of these notes.

- The top's routing (2,048 router markers), DRC (14 rule items, 369 markers)
  and LVS (61 shorts, one of them VDD to VSS), all above lane 2's north-west
  corner (r16).
- The top's static drop, 4.93% on VDD and 5.67% on VSS against 2.5% (r16).
- Flat timing (r16): clock insertion 612.8 ps, skew 155.6 ps at SS, hold
  -6.5 ps at FF from the top's fill registers into lanes 2 and 3, and setup
  -48.1 ps inside the stack.
- The stack's own setup (-48.1 ps), clock slew at TT (218.4 ps) and 7 slew
  pins at SS (r14, repeated in r15).
- No channel for the monitor's signals.
