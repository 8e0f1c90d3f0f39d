Dolerite-FLA integration notes
==============================

Dolerite-FLA is delivered as one hard block, ``fla_top``, with four lane
partitions, the stack partition and the quota SRAM inside. The chip places it
between the four host queue engines (south) and the DDR controller (north),
and reaches its registers over the register ring (west). The ports and
registers are specified in *Dolerite-FLA interface*, and the design in
*Dolerite-FLA specification*.

The block is not signed off. Every measured figure below comes from the
databases that the hand-off ships, those of run r25 (layout inputs of commit
8c664bb), and is taken from that run's sign-off and build reports or from the
flat timing of its three final databases (``scripts/flat_timing.sh``). In that
run the lane passes sign-off and the stack is open on its slew at FF. The
top's routing, DRC, LVS and IR checks are clean. Its sign-off is open on hold,
slew, the refill rate and the levels check, which is open while the stack is.

Outline and pins
----------------

The die is 381.888 x 183.6 um (70,114.6 um\ :sup:`2`) with its origin at
the lower left corner, and the core is inset 1.08 um on every side. Signals
route on M1 to M7 and the VDD and VSS mesh covers the whole outline on M8 and
M9, so the chip routes nothing over the block. Lanes 0 to 3 (``u_lane0`` to
``u_lane3``) sit west to east along the south edge, 10.8 um apart. The stack
(``u_stack``) sits north of them across an 11.616 um channel and east of the
monitor keep-out, and the quota SRAM, mirrored, sits in the top's own region
to the west. The top's floorplan places them as follows:

.. list-table::
   :header-rows: 1

   * - object
     - lower left (um)
     - size (um)
   * - lanes 0 to 3
     - x = 4.32, 82.08, 159.84, 237.6, y = 10.368
     - 66.96 x 56.16
   * - stack
     - (139.968, 78.144)
     - 237.6 x 101.52
   * - quota SRAM
     - (15.12, 114.624)
     - 8.36 x 28.0

The span of each pin row must be taken from the shipped top's database and
LEF abstract.

Pins sit on the south, north and west edges, in the order below. South and
north pins are on the vertical layers, west pins on the horizontal ones.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - layers
     - pins
   * - south
     - lane 0: ``host0_alloc_*``, ``host0_resp_*``, ``host0_free_*``
     - M5
     - 134
   * - south
     - lane 1: ``host1_*`` in the same order
     - M5
     - 134
   * - south
     - lane 2: ``host2_*``
     - M5
     - 134
   * - south
     - lane 3: ``host3_*``
     - M5
     - 134
   * - north
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - M3, M5
     - 650
   * - west
     - ``ring_in``, ``ring_out``, ``ring_clk``, ``ring_rst_n``, ``clk``,
       ``rst_n``, ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``, from
       south to north
     - M4, M6
     - 101
   * - east
     - none
     - 
     - 0

Each lane's host ports lie directly under that lane's own host pins, so every
host wire runs straight down. Within a lane the allocate pins come first from
the west, then the response pins and the free pins. The AXI pins lie over the
stack's own AXI pins, the write address channel at the west end and the read
data at the east.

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
     - 22,235
     - 487.4 to 548.0
     - 295.9 to 349.9
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - 85
     - 100.8 to 108.5
     - 61.0 to 68.3

``ring_clk`` is asynchronous to ``clk``. The latencies run from the block's
clock pin to every register and SRAM clock pin, without derate, in the flat
timing of the shipped databases, each with its own extracted parasitics. The
``clk`` skew is 60.6 ps at SS and 54.0 ps at FF, against 100 ps, and the
latest late-derated insertion is 575.4 ps at SS, against the 595 ps limit.

The port budgets count from the mean clock arrival at the registers behind the
ports, which the constraints read from the database. The top's sign-off gives
a mean arrival of 514.4 ps at SS and 318.8 ps at FF for ``clk``, and of
101.8 ps and 63.5 ps for ``ring_clk``. For the host and AXI
ports those registers lie inside the partitions, so the arrival differs by
interface. The chip's tree should therefore reach the ``clk`` pin ahead of
each neighbour's port flops by that interface's own mean arrival, so that both
ends of the path see the clock together, and time each interface against its
own figure rather than the common mean. The mean arrival at the registers
that each interface's paths start or end at (clock gates left out) must be
measured on the shipped databases with the hand-off SDC of ``func``.

The clock latency budget of each partition and of the top's own registers is
given once, in *Dolerite-FLA specification*, section Clock latency budget.
Against it, the flat timing of the shipped databases gave:

.. list-table::
   :header-rows: 1

   * - clock pin
     - delivered at SS (ps)
     - delivered at FF (ps)
     - inside at SS (ps)
     - inside at FF (ps)
   * - ``u_lane0``
     - 298.4
     - 178.0
     - 207.7 to 237.4
     - 121.7 to 142.8 (window 123 to 153)
   * - ``u_lane1``
     - 289.5
     - 177.3
     - 207.7 to 237.4
     - 121.7 to 142.8 (window 123 to 153)
   * - ``u_lane2``
     - 296.2
     - 188.7
     - 207.7 to 237.4
     - 121.7 to 142.8 (window 123 to 153)
   * - ``u_lane3``
     - 310.6 (window 255 to 305)
     - 202.3
     - 207.7 to 237.4
     - 121.7 to 142.8 (window 123 to 153)
   * - ``u_stack``
     - 244.3
     - 158.0
     - 266.8 to 301.2
     - 167.9 to 192.0 (window 153 to 183)
   * - top's own registers
     - 487.4 to 537.2
     - 295.9 to 349.0
     - 
     - 

A window is shown where a figure misses it. These misses stand open.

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
because the same ports face the same logic. The top's sign-off, with its
partitions timed by their Liberty views, reads a worst setup slack of +9.1 ps
at SS, from ``axi_rvalid`` into the stack. Its hold misses on one endpoint
only, the scan hop from ``scan_in[29]`` into ``u_lane_regs1.fill_data[27]``,
by 10.5 ps at SS and 0.4 ps at FF. In flat timing the worst setup slack at SS
is +1.2 ps, inside the stack, and the same scan hop misses hold by 10.2 ps at
SS. At FF the worst flat hold slack is +2.6 ps. The worst slack on each port
budget must be taken from the sign-off timing reports of the shipped run.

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
inverted when its flop count is odd. A chain holds at most 1,000 flops. The
lengths below are those of the shipped run's scan chain reports, and its scan
shift check passed on every chain.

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
   * - ``[30:26]``
     - top
     - ``clk``
     - 836
     - true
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
pad's rail run 4 um either side of its centre, 2.0 um wide, across the core.
Under each pad row two M8 straps run in the same way. The IR check feeds each
pad at six points, on its two M9 straps at the pad's centre and 6 um above and
below it.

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
   * - lane
     - 0.5%
     - 3.5 mV
     - 0.32% (2.21 mV)
     - 0.35% (2.47 mV)
   * - stack
     - 0.5%
     - 3.5 mV
     - 0.28% (1.97 mV)
     - 0.28% (1.98 mV)
   * - top
     - 2.5%
     - 17.5 mV
     - 1.76% (12.3 mV)
     - 1.95% (13.7 mV)

Every level is within its share. The top's analysis draws each partition's
current at the centre of the partition's supply pins, and its worst drop lies
at those points, in lane 1 at (116.1, 38.448) um on VDD and in lane 0 at
(38.148, 38.448) um on VSS. The lane's worst drop lies at its free batch
SRAM, at (55.728, 36.99) um on VDD and (55.728, 37.26) um on VSS. The
stack's lies at SRAM banks, bank 3 of group 0 at (37.088, 73.008) um on VDD
and bank 2 of group 1 at (200.384, 72.624) um on VSS.

The block drew 180.2 mW at TT on the workload run, counting each lane at the
20.2 mW and the stack at the 82.8 mW of their own runs. The SRAMs are
assumed to draw 84 mW in all (6 mW for each of the eight 256 x 64 banks and
4 mW for each of the nine 1R1W macros), since the macros have no power view.

Monitor keep-out
----------------

The chip's process and thermal monitor goes in a 25 x 25 um keep-out. It sits
on the middle of lane 1's north edge and reaches up through the channel under
the stack, just west of the stack. The block places no cell there and keeps M1
to M7 clear. Lane 1 has no pins in the middle 27 um of its north edge, which
the keep-out covers. Straps of the block's M8 and M9 mesh pass over it. The
keep-out's corners and the straps that cross it must be taken from the
shipped top's database.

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
top's setup is met, and its routing, DRC, LVS and IR are clean. The first five
items below stand in ``signoff/pending``, and the last is a point of these
notes.

- The top's hold, -10.5 ps at SS and -0.4 ps at FF, on one scan input hop
  (``scan_in[29]`` into ``u_lane_regs1.fill_data[27]``).
- The top's slew, 30 pins over 320 ps at SS, 29 of them at the strip
  repeaters' inputs, the worst 379.7 ps at ``strip_buffer_288/A``.
- The stack's slew at FF, 10 pins up to 323.0 ps on one buffer's net.
- Flat timing. At SS lane 3's clock pin sees 310.6 ps against 255 to 305 ps,
  and the scan hop above misses hold. At FF there are 21 misses, all inside
  latencies, the lanes' from 121.7 ps against 123 to 153 ps and the stack's
  up to 192.0 ps against 153 to 183 ps.
- The rate while the pools refill from DRAM, 1,022 allocations and 592 frees
  a kilocycle against 4,000.
- No channel for the monitor's signals.
