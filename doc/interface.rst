Dolerite-FLA interface
======================

Dolerite-FLA hands out and takes back 32-bit extent pointers for four host
lanes. This note gives what is seen at the block's ports and registers, and at
the ports between its levels, fully enough to write a testbench from. Times
are in cycles of ``clk`` unless a ring clock is named. ``POOLS`` is the pool
count set in ``fla_pkg`` (16).

Conventions
-----------

* Every valid/ready channel transfers in a cycle in which valid and ready are
  both high on the rising edge of its clock. Valid never waits for ready, and
  data is stable while valid is high and ready is low.
* A pointer's pool is ``pointer[31:28]``. A pointer whose pool is not below
  ``POOLS`` is malformed.
* A chunk is eight pointers, 256 bits, with pointer ``k`` in bits
  ``[32k+31:32k]``.
* A reserved bit must be written as zero. Its outcome is given with its field.

Top-level ports
---------------

Lane ports are repeated for ``N`` = 0 to 3 and placed on the south edge in
lane order, west to east. AXI ports are on the north edge. Ring, clock,
reset and scan ports are on the west edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - in
     - 1
     - register-ring clock, 4.0 ns in ``func``, 10 ns in ``shift``, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - scan chains (see Scan)
   * - ``ring_in``, ``ring_out``
     - in, out
     - 16
     - ring flits, on ``ring_clk``
   * - ``host<N>_alloc_valid``, ``_ready``, ``_data``
     - in, out, in
     - 1, 1, 48
     - allocate request
   * - ``host<N>_resp_valid``, ``_ready``, ``_data``
     - out, in, out
     - 1, 1, 40
     - allocate response
   * - ``host<N>_free_valid``, ``_ready``, ``_data``
     - in, out, in
     - 1, 1, 40
     - free
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - AXI4 master, 256-bit data (see DRAM port)

Allocate request
----------------

A stripe is a run of requests on one lane, one for each extent. Its first
request has ``first`` set and carries the tenant, the width and the excluded
pools. The next ``width - 1`` requests of that lane have ``first`` clear, and
their fields other than ``first`` and the reserved bits are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[5:0]``
     - tenant
     - quota entry charged for the stripe; read on the first request
   * - ``[10:6]``
     - width
     - extents in the stripe, 8 to ``POOLS``; read on the first request
   * - ``[11]``
     - first
     - the request opens a stripe
   * - ``[27:12]``
     - excluded
     - bit ``p`` set keeps pool ``p`` out of the stripe; bits at ``POOLS`` and above are ignored; read on the first request
   * - ``[47:28]``
     - reserved
     - must be zero on every request

A request is malformed when a reserved bit is set, when ``first`` is set with
a width outside 8 to ``POOLS``, when ``first`` is set while a stripe of that
lane is open, or when ``first`` is clear while no stripe is open. A malformed
request gets one response with status malformed, pointer 0, index 0,
``first`` and ``last`` clear. It changes no stripe, quota or pool.

Allocate response
-----------------

Each accepted request gets exactly one response, in request order on its lane.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[31:0]``
     - pointer
     - the extent handed out; 0 unless status is granted
   * - ``[35:32]``
     - index
     - extent index in the stripe, 0 to width - 1 (0 when malformed)
   * - ``[37:36]``
     - status
     - 0 granted, 1 quota refused, 2 no eligible pool, 3 malformed
   * - ``[38]``
     - first
     - index 0 of a stripe
   * - ``[39]``
     - last
     - index width - 1 of a stripe

Stripe outcome
--------------

1. At the first request the lane counts the pools that are below ``POOLS``,
   not excluded, and either marked in the stack's non-empty mask or holding a
   pointer in this lane's head cache. If fewer than the width, the stripe is
   refused up front: every extent is answered with status 2, nothing is
   charged and no pointer is used.
2. Otherwise the lane sends a charge of (tenant, width) to the quota unit. If
   the tenant's in-use plus the width exceeds its limit, the stripe is
   refused: every extent is answered with status 1, and no pointer is used.
3. Otherwise each extent takes the first pool in the fullness order that the
   stripe has not used, that is not excluded, and whose head cache holds a
   pointer. The pointers of one stripe therefore come from distinct pools.
4. If no pool is eligible for an extent, the extent waits at the pick stage
   while some pool that is unused, permitted and below ``POOLS`` is marked in
   the non-empty mask. Requests behind it are not accepted meanwhile. Once no
   such pool is marked, the extent is answered with status 2.
5. At the stripe's last extent, if some extents of a granted stripe got
   status 2, the lane sends a refund of that count for the tenant.

Which pool an extent gets depends on the fullness order and on fill timing,
so the order is free. What holds in every case: the pools of a stripe are
distinct and not excluded, each pointer is handed out once per free, and
statuses follow the rules above.

Latency and rate
----------------

A lane accepts one request a cycle while ``resp_ready`` is held high. On a
head-cache hit every extent is answered exactly 10 cycles after the cycle in
which it was accepted (the cycle after the transfer, counted as cycle 0, to the
cycle in which ``resp_valid`` is high with it). A response that finds
``resp_ready`` low waits in a 16-entry response queue. A lane holds at most 16
requests in flight (accepted, with the response not yet taken).
``alloc_ready`` is low in these cases:

* while the lane holds 16 requests in flight,
* in the cycle after any stall at the pick stage,
* while the input skid entry holds a request.

At most one request is accepted after a wait starts. A wait at the pick stage
(rule 4) adds its cycles to every extent behind it. A stripe whose grant has
not arrived when its first extent reaches the pick stage also holds the pick
stage until the grant arrives.

Free
----

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[31:0]``
     - pointer
     - the extent returned
   * - ``[37:32]``
     - tenant
     - quota entry credited
   * - ``[38]``
     - uncharged
     - the pointer was never charged (initial fill, or handed out before a core reset); it enters its pool and is not counted for credit
   * - ``[39]``
     - reserved
     - must be zero

A free whose pointer is malformed, or whose reserved bit is set, is accepted
and dropped, and is not counted for credit. A lane accepts one free a cycle.
``free_ready`` is low in reset
and while the lane's free skid entry is occupied. The skid entry fills when the
free in the input register finds both halves of its pool's batch buffer full,
so ``free_ready`` can fall one cycle after that condition arises.

Each charged free counts once for its tenant in the top, whatever its lane.
The top keeps a 4-bit count a tenant, and each time a count wraps from 15 to
0 the tenant is owed 16 extents, which the quota unit releases (see Quota).
At most 15 freed extents a tenant are therefore not yet credited. The block
does not check that a freed pointer was handed out.

Quota
-----

The quota table has one 64-bit entry a tenant, 64 tenants: limit ``[31:0]``
and in-use ``[63:32]``. Operations take effect one at a time, in the order
the quota unit serves them, and each sees the result of every earlier one.

.. list-table::
   :header-rows: 1

   * - operation
     - effect
   * - charge (tenant, width)
     - if in-use + width <= limit, in-use += width and the stripe is granted; otherwise nothing changes and it is refused
   * - release (tenant, amount)
     - in-use -= amount, held at 0, with the same result as the owed credits and refunds one after the other
   * - ring write of a limit
     - the limit changes; in-use is untouched
   * - ring read
     - returns the limit or the in-use value

Charges are served first, in round robin among lanes. Charges from several
lanes in one cycle are served in an order that is free, so at the limit which
of them is granted is free. The sum of the granted widths never takes in-use
over the limit. In cycles with no charge waiting the quota unit serves, in
this order:

* a ring access,
* releases, in round robin among tenants, at most every other cycle.

A tenant is owed 16 extents for each wrap of its free count and the count of
each of its stripes' refunds, which the top takes from the lanes one a cycle in
round robin, within four cycles. A release takes all that its tenant is owed,
up to 4,095 extents. A ring write of a limit served before a charge is seen by
that charge.

A tenant is released at most 320 cycles after the wrap or refund that owes
it, in any traffic. At most 64 releases are served before it in round robin.
Charges take at most four cycles in any 8, and each release is followed by a
cycle without one, so at least two releases are served in any 8 cycles, and a
ring access, at most one a frame, adds at most 2 cycles. A tenant is owed at most 8
extents a cycle (4 frees, and one refunded extent a cycle on each lane), so
its amount never exceeds 2,576 and no credit or refund is lost.

Held at 0 means that a release never takes in-use below zero.
Software marks frees of never-charged pointers as uncharged, so the hold
only matters when software breaks that rule.

DRAM port
---------

The stack keeps each pool's chunks beyond the chip as an array stack in DRAM:
chunk ``i`` of pool ``p`` is at ``base[p] + 32 * i``. Every transfer is one
beat of 32 bytes.

.. list-table::
   :header-rows: 1

   * - signals
     - value
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``
     - length 0, size 5, burst INCR
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``
     - strobes all ones, last 1
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[31:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
     - length 0, size 5, burst INCR
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
     - 

The master uses a single ID, which is not driven, so the slave answers each
channel in order. Reads and writes are not ordered against each other, so the
stack keeps them apart by pool:

* A pool has at most one spill awaiting its write response.
* A pool is spilled only while no refill of it is outstanding, and refilled
  only while no spill of it awaits its write response.
* A spill writes index ``dram_count[p]``, and the count rises when the write
  response is OKAY. A refill reads index ``dram_count[p] - 1``, and the count
  falls when the read is issued. Up to four reads are outstanding in all, and
  up to two of one pool.
* A spilled chunk stays in its own bank slot until its write response, and the
  four spill buffer entries hold slot numbers. On OKAY the slot is freed. On
  an error response it is spliced back onto its pool as a run of one with no
  bank write, the count is left alone and error bit 0 is set.
* Read data with an error response is dropped, the count stays decremented,
  error bit 1 is set and the lost-pointer count rises by 8.
* A pool whose DRAM count equals its region size is not spilled.
* Only bit 1 of ``bresp`` and ``rresp`` marks an error (SLVERR or DECERR).
  A write response or read data that arrives with nothing outstanding, which
  can happen after a drain timed out, is accepted and ignored. It sets no
  error bit, counts no lost pointers and changes no pool.

Read data lands in one 256-bit refill entry. ``axi_rready`` is registered and
is low while the entry is held.

The stack spills when fewer than 64 chunk slots are free, from the pool with
most chunks on chip among those with more than 4 on chip. Lane pops take
priority over spills, and a spill starts only while the AW and W channels are
idle, with at most four spills awaiting their responses. A pool is refilled
when it has chunks in DRAM, its chunks on chip plus its refills in flight
number fewer than 4, and fewer than two of its refills are in flight. Pools
with waiting lanes and no chunk on chip are refilled first. A spill therefore
never leaves its pool below 4 on chip and a refill never takes it above 4, so
a spill and a refill never call for each other, and DRAM traffic stops once
the host is idle.

Each refill in flight, from its read's issue until its chunk is pushed or
dropped, keeps a free slot. A read is issued only while at least two free
slots are not kept, or one for a pool that a lane waits on with no chunk on
chip. While a pool has chunks in DRAM, a lane chunk that takes slots leaves at
least two free slots that are not kept, so that one is left after a read
issued in the same cycle and a refill that a waiting lane needs can always be
issued and land. Without chunks in DRAM no refill can be needed, and lane
chunks may take every slot that no refill keeps.

Register ring
-------------

Flits are 16 bits on ``ring_clk``. A flit with bit 15 clear is idle. A flit
with bit 15 set starts a frame of four flits.

.. list-table::
   :header-rows: 1

   * - flit
     - request
     - response
   * - 0
     - ``{1, 0, write, node[4:0], 8'h00}``
     - ``{1, 1, write, node[4:0], status[7:0]}``
   * - 1
     - register address ``[15:0]``
     - register address
   * - 2
     - write data ``[31:16]`` (ignored for a read)
     - read data ``[31:16]`` (write data for a write)
   * - 3
     - write data ``[15:0]``
     - read data ``[15:0]``

The block is node 1. Frames for other nodes, and every response frame, pass
from ``ring_in`` to ``ring_out`` with one ring cycle of delay. A request for
node 1 is replaced by idle flits, and its response frame is sent later as
four consecutive flits. The ring master keeps one access on the ring at a
time, so ``ring_in`` is idle while the response is sent. A non-idle flit
that arrives while the node sends its response is lost, and a request frame
for node 1 that arrives while an access is pending is consumed and gets no
response. After ``ring_rst_n`` rises the node listens from the third
``ring_clk`` edge (the reset synchronizer's delay), and flits before that are
lost.

Status 0 is done, 1 is core not ready (the core is in reset, draining or
walking the quota table), 2 is an unknown address. A write with status 1 or
2 changes nothing, and a read answered with status 1 or 2 returns data 0.
While the core is not ready every access, whatever its address, is answered
with status 1.
The response of a write echoes the write data.

The node's latency, from the last request flit on ``ring_in`` to the first
response flit on ``ring_out``, depends on the access. Every access that
crosses to the core side, unknown addresses included, varies with the phase
of the two clocks.

.. list-table::
   :header-rows: 1

   * - access
     - ring cycles
   * - quota limit or in-use
     - 7 or 8, up to 9 while charges hold the quota unit
   * - stack register
     - 7 to 8
   * - unknown address, or write to an in-use register
     - 6 to 7
   * - core not ready (status 1)
     - 3, up to 8 when the core leaves service during the access

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
   * - ``0x0000 + t``
     - quota limit of tenant ``t``, 0 to 63
     - read, write
   * - ``0x0040 + t``
     - quota in-use of tenant ``t`` (a write is answered with status 0 and changes nothing)
     - read
   * - ``0x0100 + p``
     - DRAM region base of pool ``p``; bits ``[4:0]`` read as 0
     - read, write
   * - ``0x0110 + p``
     - DRAM region size of pool ``p`` in chunks, ``[15:0]``
     - read, write
   * - ``0x0120 + p``
     - chunks of pool ``p`` on chip
     - read
   * - ``0x0130 + p``
     - chunks of pool ``p`` in DRAM
     - read
   * - ``0x0140``
     - error status: bit 0 spill write error, bit 1 refill read error; a write of 1 clears a bit
     - read, write
   * - ``0x0141``
     - pointers lost to read errors; a write clears it
     - read, write

Pool registers at ``POOLS`` and above, and every other address, are unknown,
and the top answers them with status 2. A write to a read-only stack register
is passed to the stack and changes nothing. An error in the same cycle as a
write that clears its bit leaves the bit set. A read error in the same cycle
as a write of ``0x0141`` clears the count first and then adds 8.
Region registers reset to 0, so a pool spills nothing until software sets
its size. Software sets a region while the pool's DRAM count is 0.

Resets
------

``rst_n`` and ``ring_rst_n`` each pass a reset synchronizer in the top.

Core reset alone. Once ``rst_n`` low has passed the synchronizer, no host
port is ready (exact timing under Ports between levels), the lanes and the top's core logic are held in reset,
and responses in flight are dropped. The stack stops taking lane traffic and
drains AXI: it issues no new address, sends the data of every accepted write
address, and accepts and drops read data and write responses until none is
outstanding, or for at most 1,024 cycles. During the drain ``axi_bready``
stays high, and ``axi_rready`` falls only in the cycle after each beat that
it takes. The stack sees ``drain`` one cycle
late, so one AR or AW can still be issued in the cycle ``drain`` rises, and
that transfer is completed normally. The stack then raises ``drain_done``,
which stays high until the stack takes the reset.
Once ``rst_n`` is high and the drain has ended, the quota unit walks its
table for 64 cycles (limits to all ones, in-use to zero), and then the host
ports become ready. Pools start empty and are filled by frees (marked
uncharged).

Power-on. When ``ring_rst_n`` is low at the start of a core reset, the stack
takes the reset at once, with every AXI valid low and no drain. Whenever both
resets are low the stack goes to reset from any state, which also ends a
drain that a ring reset overtakes.

Ring reset alone. The ring side returns to idle and ``ring_out`` carries idle
flits. An access that the core side holds is finished there without an
acknowledge, because the core side copied its address and data when it took
the request. After its own reset each side waits to see the other side's handshake signal low
before it starts a new access.

Scan
----

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. Each chain
holds flops of one clock domain, at most 1,000 of them, and chains pass
through inverting scan flops, so the pattern at ``scan_out`` may be inverted.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` bits
     - chains of
   * - ``[3:0]``, ``[7:4]``, ``[11:8]``, ``[15:12]``
     - lanes 0 to 3
   * - ``[25:16]``
     - the stack
   * - ``[30:26]``
     - the top's core logic
   * - ``[31]``
     - the ring node's ring side

Ports between levels
--------------------

Every output between levels comes from a register. The top holds one pop
entry and one return entry for each lane, each with a registered ready, so a
lane moves at most one pop or one chunk every two cycles. The top uses the
stack's ``lane_pop_ready``, ``lane_ret_ready`` and ``cfg_ready`` directly. In
the lane, ``pop_ready``, ``ret_ready``, ``host_resp_ready`` and the valid
inputs reach flops through shallow logic, and ``fill_pool`` and ``fill_data``
are captured straight into the lane's two fill entries. ``fill_empty`` reaches
the entries' clock gates through the same gate as ``fill_valid``.

Lane (``fla_lane``), host ports on the south edge, the rest on the north edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronous reset from the top (active low), scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``host_alloc_*``, ``host_resp_*``, ``host_free_*``
     - 
     - 
     - the host lane, as at the top
   * - ``quota_charge_valid``, ``quota_charge_tenant``, ``quota_charge_width``
     - out
     - 1, 6, 5
     - a stripe's charge, once a stripe, at most once in 8 cycles and at most one outstanding
   * - ``quota_grant_valid``, ``quota_grant_ok``
     - in
     - 1, 1
     - the answer to each charge, in charge order
   * - ``refund_valid``, ``refund_tenant``, ``refund_count``
     - out
     - 1, 6, 5
     - extents charged and not granted, at most once a stripe, sent one cycle before the response of the stripe's last extent
   * - ``free_tenant_valid``, ``free_tenant_id``
     - out
     - 1, 6
     - the tenant of each charged free, the cycle after the free is written
   * - ``pop_valid``, ``pop_ready``, ``pop_pool``
     - out, in, out
     - 1, 1, 4
     - a request for one chunk of a pool; at most two outstanding
   * - ``fill_valid``, ``fill_pool``, ``fill_empty``, ``fill_data``
     - in
     - 1, 4, 1, 256
     - the answer to each of this lane's pops, in any order: a popped chunk, or with ``fill_empty`` high no chunk because the pool is dry (``fill_data`` is then don't care)
   * - ``ret_valid``, ``ret_ready``, ``ret_pool``, ``ret_first``, ``ret_last``, ``ret_data``
     - out, in, out, out, out, out
     - 1, 1, 4, 1, 1, 256
     - returned chunks, as runs of one pool, one or two chunks long
   * - ``order``
     - in
     - 80
     - fullness order ``[63:0]`` (rank ``r`` names its pool in ``[4r+3:4r]``, rank 0 the fullest) and non-empty mask ``[79:64]``

The lane's host ready signals are low from the cycle after the lane samples
``rst_n`` low, and rise 2 cycles after ``rst_n`` goes high, since the lane
registers ``rst_n`` once.

A lane issues a pop only for a pool marked in the non-empty mask whose head
cache holds 8 pointers or fewer, with no pop of that pool pending and fewer
than two pops pending in all. The pool with the fewest pointers goes first. A
pop stays pending until the fourth word of its chunk is written, or until an
empty fill of its pool arrives. An empty fill writes nothing and leaves the
pool's pointer count as it was. The lane pops the pool again once it is marked
in the non-empty mask.

A run of two chunks is decided when read-out starts, if both halves of the pool
are full then, and the older half is returned first. With ``ret_ready`` high a
lane returns one chunk every 6 cycles.

The fullness order names every pool once. A rank that names a pool at or
above ``POOLS`` is never picked.

Stack (``fla_stack``), lane ports on the south edge, register and drain ports
on the west edge, AXI on the north edge. ``clk``, ``rst_n``, ``scan_en`` and
``scan_in`` are at the west end of the south pin row and ``scan_out`` at its
east end.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - as for a lane, with ``rst_n`` registered once at the port, so the stack enters and leaves reset one cycle after the top's core reset
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - scan chains
   * - ``drain``, ``drain_done``
     - in, out
     - 1, 1
     - core reset has begun, and AXI is quiet or the drain timed out (see Resets). ``lane_pop_ready`` and ``lane_ret_ready`` fall two cycles after ``drain`` rises.
   * - ``lane_pop_valid``, ``lane_pop_ready``, ``lane_pop_pool``, ``lane_pop_lane``
     - in, out, in, in
     - 1, 1, 4, 2
     - a lane's pop, which waits in the stack until its pool has a chunk or is answered empty once its pool is dry. A pop of a pool at or above ``POOLS`` is accepted and dropped.
   * - ``lane_fill_valid``, ``lane_fill_lane``, ``lane_fill_pool``, ``lane_fill_empty``, ``lane_fill_data``
     - out
     - 1, 2, 4, 1, 256
     - the answer to a lane's pop, a chunk or with ``lane_fill_empty`` high none. Lane, pool and empty hold their last value while valid is low, and the data also holds through an empty answer.
   * - ``lane_ret_valid``, ``lane_ret_ready``, ``lane_ret_lane``, ``lane_ret_pool``, ``lane_ret_first``, ``lane_ret_last``, ``lane_ret_data``
     - in, out, in, in, in, in, in
     - 1, 1, 2, 4, 1, 1, 256
     - a returned chunk. Runs of any length from different lanes may interleave, and a run's pool is the one on its first chunk. Returns for pools at or above ``POOLS`` are not supported.
   * - ``lane_order``
     - out
     - 80
     - as ``order`` of a lane
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in, out, in, in, in
     - 1, 1, 1, 8, 32
     - register access, stack addresses ``0x00`` to ``0x41`` (ring address minus ``0x0100``). ``cfg_ready`` pulses one cycle after ``cfg_valid`` is seen, and the top holds ``cfg_valid`` until then.
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - read data, the cycle after the transfer. A write returns the register's old value, and unknown addresses read 0.
   * - ``axi_*``
     - 
     - 
     - as at the top

The stack serves a register access from its registered valid, address and
data. Unknown stack addresses ignore writes. The non-empty mask and the sort
key of a pool count its chunks on chip, in DRAM, on a refill in flight, and
spilled but not yet acknowledged. Two pools refresh their key each cycle, so a
key can be up to 9 cycles old. Ties keep their order, and pools at ``POOLS``
and above sort last.

The push side serves failed spills first, then refills, then lane chunks. A
run's first chunk is taken only when both bank groups have a free slot, unless
it is also the run's last, and a lane chunk waits while it would leave fewer
free slots than the DRAM port keeps (see DRAM port). ``lane_pop_ready`` is low while the pool of the
pop at the input already has four lanes waiting.

A pool is dry when its bit of the non-empty mask is 0, that is with no chunk
on chip, in DRAM, on a refill in flight or in a spill awaiting its response.
In a cycle with no chunk pop for a lane, the stack takes the oldest lane
waiting on one dry pool, round robin over such pools, and answers it with an
empty fill. An empty answer reads no bank and leaves the pool's head, next and
counts alone. It comes out of ``lane_fill_*`` in the same cycles as a chunk
popped at that point, and it goes ahead of a spill. No answer is given while
``drain`` is seen.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes pop one pool
     - the stack serves a pool's pops in arrival order; pops taken in one cycle are ordered by lane number
   * - a pop and a splice on one pool in one cycle
     - both take effect: the popped chunk is the old head, and the run is linked onto the old head's next, so the popped chunk is never reachable again
   * - two lanes' runs in progress together
     - each builds apart, and each is spliced whole at its last chunk
   * - charges of one tenant from two lanes in one cycle
     - served one after the other; the second sees the first
   * - a charge and a release of one tenant in adjacent cycles
     - each sees the other in serving order
   * - a ring limit write against a charge
     - served in arbiter order; a charge never writes the limit, a ring write never writes in-use
   * - a lane pop and a spill
     - the lane pop goes first
   * - a pop waiting on a dry pool
     - answered with an empty fill in a cycle with no chunk pop, ahead of a spill. A chunk that reaches the pool after the answer is left for the lane's next pop.
   * - a chunk pop and an empty answer
     - the chunk pop goes first, and the empty answer waits for a cycle without one
   * - one pool popped in two cycles in a row
     - the second pop waits a cycle
   * - spill and refill of one pool
     - never outstanding together (see DRAM port)
   * - a spill with its region full
     - not issued; another pool spills, or returns stop
   * - no free slot beyond those kept for refills, and no pool can spill
     - ``lane_ret_ready`` stays low until a pop frees a slot, and lanes' free ports back up. Refills still land, so pops of refilled pools free slots.
   * - AXI error responses
     - as in DRAM port
   * - each reset alone
     - as in Resets
