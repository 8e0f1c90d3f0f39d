Dolerite-FLA specification
==========================

Dolerite-FLA hands out and takes back 32-bit extent pointers for the four host
lanes of the storage-array controller. Free pointers live in ``POOLS`` pools,
one per media fault domain (16 now, 12 to 16 accepted after trial synthesis).
Each pool is a linked stack of eight-pointer chunks. The top of each stack is
on chip and the rest is in DRAM behind a 256-bit AXI4 master port.

Each lane answers one allocate and takes one free a cycle, so the block
sustains 3.6 billion allocations a second at 900 MHz. A lane serves allocates
from a prefetched head cache of each pool and packs freed pointers back into
chunks in a free batch buffer. A stripe of 8 to ``POOLS`` extents takes each
extent from a different pool, the fullest first. Tenant quota is charged once
a stripe and credited once every 16 freed extents.

Ports, registers and the ports between levels are specified in *Dolerite-FLA
interface*, and this note does not repeat its tables.

Levels and units
----------------

The block is built in two levels. The lane and the stack partitions are
hardened first, and the top places four lanes and one stack with its own logic
and the quota SRAM.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - units
     - memories
     - planned cells
     - synthesized cells (r01)
   * - top
     - ``fla_top``
     - quota unit, credit counters, per-lane registers, lane-to-stack arbiter,
       reset and drain control, ring node (ring side and core side)
     - 1 x ``fakeregfile_64x64`` (1R1W)
     - 14,300
     - 14,321
   * - lane
     - ``fla_lane``, 4 copies (``u_lane0`` to ``u_lane3``)
     - request pipeline, stripe state, picker, head cache control, fill
       requester, free batcher, run sender, response queue
     - 2 x ``fakeregfile_128x64`` (1R1W)
     - 9,700
     - 9,666
   * - stack
     - ``fla_stack`` (``u_stack``)
     - pool table, link table, slot bitmaps, two bank groups, pop scheduler,
       run builder, fullness sorter, spill and refill engine, registers
     - 8 x ``fakeram_256x64`` (1RW)
     - 47,500
     - 47,458

That is 17 SRAMs, about 71,500 unique cells and 100,400 placed cells. The
first plan estimated 10,000 for the top, 20,000 for a lane and 22,000 for the
stack (52,000 unique, 112,000 placed), and set ``POOLS`` within 12 to 16 to
come nearest them. The first synthesis (run r01) put the lane at half its
estimate with 16 pools and the stack at 2.2 times its own, mostly in the link
table and slot maps, which do not scale with ``POOLS``. We therefore keep
``POOLS`` at 16, the count nearest the estimates, and plan the sizes above.
Pools at ``POOLS`` and above never hold a chunk, sort last with a count of 0
and are never marked non-empty.

SRAMs, clock gates and synchronizers sit behind the wrappers in ``rtl/``
(``fla_sram_*``, ``fla_clock_gate``, ``fla_sync``, ``fla_reset_sync``). The
kit's fakeregfile models have the wrong ports, so the project keeps its own
model of each macro under ``macros/``. The SRAMs return read data in the
cycle after the read. The kit gives these macros a typical Liberty view only,
so all SRAM timing and power figures here are estimates. We assume a
clock-to-output of 220 ps with a 10% derate and a setup of 50 ps.

Memories and word layouts
-------------------------

A chunk is 256 bits with pointer ``k`` in bits ``[32k+31:32k]``. A 64-bit word
holds two pointers, the lower-numbered one in bits ``[31:0]``.

.. list-table::
   :header-rows: 1

   * - memory
     - size
     - layout
   * - lane head cache
     - 1R1W 128 x 64
     - Pool ``p`` owns words ``8p`` to ``8p+7``, a ring of 16 pointers in two
       chunk slots of four words. Ring entry ``j`` is word ``8p + j/2``, low
       half when ``j`` is even.
   * - lane free batch buffer
     - 1R1W 128 x 64
     - Pool ``p`` owns words ``8p`` to ``8p+7`` as two halves of four words,
       half ``h`` at ``8p + 4h``. Pointer ``k`` of a half goes to word
       ``8p + 4h + k/2`` through the write mask, low half first.
   * - stack banks
     - 8 x 1RW 256 x 64
     - Two groups of four banks. Slot ``s`` (0 to 511) is group ``s[8]``,
       address ``s[7:0]``. A chunk fills one address across the four banks of
       its group, bank ``b`` holding pointers ``2b`` and ``2b+1``.
   * - link table
     - 512 x 9 flops
     - ``link[s]`` is the slot below ``s`` in its pool's stack. One write and
       one read a cycle. Each entry has its own clock gate, and a write lands
       one cycle after it is issued, so a link is never read within two
       cycles of its write.
   * - free-slot bitmaps
     - 2 x 256 flops
     - A bit is set while its slot holds no chunk and is not reserved.
   * - quota table
     - 1R1W 64 x 64
     - One entry a tenant, limit ``[31:0]`` and in-use ``[63:32]``. Each half
       is written alone through the mask.

With 16 pools both lane memories are full. With 12 pools their top 32 words
stay unused.

For each pool the stack's pool table holds the head slot, the head's next slot,
the chunks on chip, the chunks in DRAM, the DRAM region base and size, a queue
of up to four waiting lanes in arrival order, and the state of its spill and
refills. The next slot is kept ahead so that a pop needs no link read to find
the chunk it hands out.

The lane and stack flop counts below are the scan flops of the current
netlists, counted at scan stitch. The top's count is still a first number,
from a generic synthesis of the RTL as it first stood (yosys, before
technology mapping).

.. list-table::
   :header-rows: 1

   * - level
     - main registers
     - flops
   * - lane
     - response queue 16 x 40, two fill entries, return register, order
       input register, host input registers and skid entries, pipeline and
       stripe state, head cache and batch counters
     - 2,212
   * - stack
     - link table 4,608, slot bitmaps 512, pool table, four spill entries
       holding slot numbers, one 256-bit refill entry, lane and AXI port
       registers, sorter keys, run state
     - 9,061
   * - top
     - per-lane registers, stack-side output registers, credit counters,
       quota pipeline, ring node
     - 3,420 on ``clk``, 80 on ``ring_clk``

Allocate pipeline
-----------------

A request passes the lane in a fixed-depth pipeline, so the lane answers
one extent a cycle. Cycle 0 is the cycle in which the request sits in the
lane's input register. The table follows the first extent of a stripe on a
head-cache hit.

======= ==================================================================
cycle   first extent of a stripe
======= ==================================================================
0       Request in the lane's input register. Decode, malformed check,
        up-front check, stripe state.
1       Charge (tenant, width) in the lane's ``quota_charge`` register.
2       Charge in the top's input register. The arbiter may present its
        tenant to the quota SRAM.
2 to 5  The charge waits behind at most three other lanes' charges.
3 to 6  SRAM data, forwarding, compare and add. Result registered.
4 to 7  Grant in the top's output register for that lane.
5 to 8  Grant in the lane's input register, then in its held grant.
8       Pick stage. Used-pool mask, pick and head-cache read address close
        in this cycle.
9       Head-cache data. The pointer is selected into the response register.
10      The response register drives ``resp_valid``.
======= ==================================================================

The pick stage sits at a fixed cycle 8. A lane has at most one charge
outstanding, so one held grant suffices. A grant that arrives early waits
there, and a grant that is still missing when its stripe's first extent
reaches the pick stage holds the stage until it arrives. At most two stripes can lie between cycle 0
and the pick stage, because a stripe has at least eight extents. An extent on
a hit therefore takes 10 cycles, which meets the first-response limit.
Later extents of a stripe skip the charge, and refused or malformed extents
also skip the head-cache read.

The bound rests on the quota arbiter. A lane sends at most one charge in 8
cycles and charges take strict priority, so a charge waits behind at most three
others and its grant reaches the lane by cycle 8. We measure the worst case
with all four lanes starting stripes in the same cycle while credits and ring
writes to the quota table wait.

The picker takes the first rank in the fullness order whose pool is below
``POOLS``, not excluded, not yet used by the stripe, and holds a pointer in this
lane's head cache, counting the pick of the previous cycle. Per-pool
eligibility is formed first and the rank is selected from it. This loop is the
lane's longest path.

If no pool is eligible for an extent of a granted stripe, the pick stage holds
while some pool that is unused by the stripe, not excluded and below ``POOLS``
is marked in the non-empty mask. The stages before it hold and
``host_alloc_ready`` falls, while the stages after it drain. The extent is
answered with status 2 (no eligible pool) only once no such pool is marked.
The wait lets a head-cache fill arrive instead of refusing an extent whose pool
still holds chunks. The 10-cycle limit applies to hits only, and a wait adds its
cycles to each extent behind it. At the last extent of a granted stripe the
lane sends one refund of the extents that got status 2.

The up-front check at cycle 0 counts the pools that are below ``POOLS``, not
excluded, and either marked in the non-empty mask or holding a pointer in this
lane's head cache. A stripe is refused up front if that count is below its
width. The head caches count too, because the mask shows only chunks in the
stack and in DRAM.

Quota pipeline
--------------

The quota unit starts one operation a cycle and takes three cycles for each.
Cycle 2 is the cycle of the allocate pipeline in which the charge sits in the
top's input register.

======= ==================================================================
cycle   step
======= ==================================================================
2       The arbiter drives the SRAM read address and registers the
        forwarding decision.
3       SRAM data. Forward multiplexer, compare and add (the adder split at
        bit 8). The result and grant registers load.
4       Grant on the lane port. Result written to the SRAM through the mask.
======= ==================================================================

The next operation on the same tenant takes the result register. The one two
behind takes a copy of the result register one cycle later, because its read
falls in the cycle of the write and the SRAM returns the old word. The one
three behind reads the SRAM. A ring write forwards its limit half and the
other operations their in-use half, so each operation sees all earlier ones.

Charges go first, in round robin among lanes. Ring accesses and releases
(round robin among tenants, at most every other cycle) use the cycles with no
charge waiting, in that order. A ring access comes at most once a frame, so
serving it first costs little. Refunds take no quota cycle of their own. They
are added to what their tenant is owed, so a release carries a tenant's
credits and refunds together, and a refund storm cannot starve credits.

The credit counters keep a 4-bit free count and a 12-bit owed amount a
tenant. The free count takes up to four increments a cycle, one from each
lane's ``free_tenant`` register, and its wrap adds 16 to the owed amount. The
counters take one lane's refund register a cycle, in round robin, and add its
count to the owed amount a cycle later. Up to four tenants can wrap in one
cycle, and a backlog of up to 64 tenants forms in ordinary traffic, so the
owed amount is sized for the longest wait that *Dolerite-FLA interface*,
Quota, gives (320 cycles at up to 8 extents a cycle).

After a core reset the quota unit walks the table for 64 cycles, writing limits
to all ones and in-use to zero.

Head-cache fill
---------------

The rules for issuing a pop are in *Dolerite-FLA interface*, section Ports
between levels. The timing below is the earliest, counted from the lane's pop
register.

========= ================================================================
cycle     step
========= ================================================================
0         Pop in the lane's ``pop_*`` register.
1         Pop in the top's per-lane pop register.
2         Pop in the top's ``lane_pop_*`` register, after round robin among
          lanes.
3         Pop in the stack's input register. It joins its pool's queue.
4         The stack's scheduler picks it (see Stack).
5         Head read from its group's banks.
6         Bank data into the stack's ``lane_fill_*`` register.
7         ``lane_fill_valid`` high.
8         Chunk in the top's fill register for that lane.
9         Chunk in one of the lane's two fill entries.
10 to 13  Head-cache words written, one a cycle. The pop stops pending
          after the fourth.
11 to 14  Pointers eligible, two a cycle.
========= ================================================================

When the pool has run dry the stack answers the pop with an empty fill, which
arrives in cycle 9 like a chunk. It writes no word and only ends the pending
pop, so the lane can pop another pool.

A pointer becomes eligible only after its word is written, so the head cache's
read and write ports never meet on one word. The two fill entries hold all
chunks that can be outstanding, so ``fill_*`` needs no ready. With two pops in
flight and about ten cycles from pop to fill entry, a lane can receive 16
pointers in ten cycles, well above the one a cycle it hands out.

Free and run return
-------------------

======= ==================================================================
cycle   free
======= ==================================================================
0       Free in the lane's input register. Pool and malformed check.
1       Pointer written into its pool's current half.
2       The tenant of a charged, well-formed free is in the
        ``free_tenant`` register.
3       Tenant in the top's input register. Its credit count advances.
======= ==================================================================

A half that holds eight pointers is full and waits for return, and the pool's
next frees go to the other half. A free that finds both halves of its pool
full moves to the free skid entry, and ``host_free_ready`` is low while that
entry is occupied.

============ =============================================================
cycle        return
============ =============================================================
r            A full half is chosen once the return register is empty.
r to r+3     Its four words are read, one a cycle. The half is free again
             after the last read.
r+1 to r+4   Data collected into the 256-bit return register.
r+5          The return register drives ``ret_valid`` with ``ret_first`` and
             ``ret_last``.
r+6          Chunk in the top's one-deep return entry for that lane.
r+7          Chunk in the top's ``lane_ret_*`` register, after round robin
             among lanes.
r+8          Chunk in the stack's return register and written to its banks
             (push cycle c1, see Stack).
============ =============================================================

The lane returns all full halves of one pool as one run, so a run is one or
two chunks. The length is decided when read-out starts, and the older half is
read first. With ``ret_ready`` high a lane returns one chunk every 6 cycles. Runs of different lanes interleave at the stack, and each lane has
at most one run in progress.

Stack
-----

The stack moves at most one chunk out (the pop side) and one chunk in (the push
side) a cycle. In a cycle the pop side reads one bank group and the push side
writes the other, so both groups move a chunk.

A pop is a lane's pop or a spill, and needs a chunk of its pool on chip. A pool
serves its waiting lanes in arrival order, and pops that arrive in one cycle
are ordered by lane number.

======= ==================================================================
cycle   lane pop
======= ==================================================================
c1      Pop in the stack's input register, queued on its pool.
c2      The scheduler picks a pool with a waiting pop and a chunk on chip
        and registers the pick.
c3      The head slot is read from its group's banks. Head takes next,
        next takes ``link[next]``, the on-chip count falls by one and the
        slot is freed.
c4      Bank data into the ``lane_fill_*`` register.
c5      ``lane_fill_valid`` with the lane and pool.
======= ==================================================================

A pool popped in one cycle cannot be popped in the next. A spill is picked
and read in the same way, but its slot stays taken and its data goes to the
AXI write channel.

A lane can wait on a pool that another lane has emptied, and with two pops
pending on dry pools its extents could wait at pick for ever. In a cycle with
no lane pop, the scheduler therefore takes the oldest lane waiting on a dry
pool (mask bit 0), round robin over such pools, ahead of a spill.

======= ==================================================================
cycle   empty answer
======= ==================================================================
c2      The scheduler finds no chunk pop, dequeues the waiting lane of a
        dry pool and registers the answer.
c3      No bank read, and head, next and counts stay as they are.
c4      Lane and pool into the ``lane_fill_*`` register, with
        ``lane_fill_empty`` set. The data register keeps its value.
c5      ``lane_fill_valid`` with ``lane_fill_empty`` high.
======= ==================================================================

The push side does one operation a cycle, and each chunk costs one
operation. Failed spills go first, then refills, then lane chunks. Refills
and failed spills are runs of one, and a failed spill writes no bank because
its chunk never left its slot.

======= ==================================================================
cycle   push
======= ==================================================================
c1      Chunk in the return register (or the refill entry). Its group's
        banks are written, at a fresh slot in the group that the pop side
        leaves free or at the slot reserved earlier. A chunk that is not
        last reserves the next slot in the other group and links to it.
        The last chunk splices, updating head, next and count in this
        cycle, and its run's tail links to the old next when a pop of the
        same pool falls in this cycle.
c2      The link write lands.
c3      A pop can take the chunk.
======= ==================================================================

A run's first chunk is taken only when both groups have a free slot, unless it
is also its run's last, because its successor must go in the other group. A
later chunk goes into the slot reserved by the one before
it. Its group is then fixed, and the pop scheduler picks a pool whose head lies
in the other group, or waits a cycle. Each lane holds at most one reserved
slot.

A chunk that is not last links to the reserved slot, and the last chunk links
to the pool's head. The splice makes the run's first chunk the head and the
run's second chunk (for a run of one, the old head) the next, and adds the
run's length to the on-chip count. This is the freelist join of the pooling
scheme in *Design Alternatives for Caching Long Regions of the Dynamic
Instruction Stream*, section 3.2, where a chain of freed lines joins the list
in one update from its head and tail pointers. We join at the head of a stack
instead of the tail of a queue.

One-cycle merge
~~~~~~~~~~~~~~~

The pool table takes one pop and one splice a cycle, also on the same pool,
and updates head, next and count in that cycle. ``H`` is the old head, ``N``
the old next, ``F`` and ``S`` the run's first and second slots, and ``L`` its
length.

=============== ====== ======== ============================ ======== =====
case            popped new head new next                     run tail count
=============== ====== ======== ============================ ======== =====
pop only        ``H``  ``N``    ``link[N]``                           -1
splice only            ``F``    ``S``, or ``H`` if L is 1    ``H``    +L
pop and splice  ``H``  ``F``    ``S``, or ``N`` if L is 1    ``N``    L-1
=============== ====== ======== ============================ ======== =====

A pop needs a chunk on chip, so an empty pool only takes a splice. When the
pool held one chunk, ``N`` is none and the run becomes the whole pool. In the
merged case the run's tail links to ``N``, so the popped chunk is never
reachable again.

Fullness order
~~~~~~~~~~~~~~

A sorter keeps the pools ordered by a key per rank, largest first, by odd-even
transposition. Even and odd phases alternate with up to eight
compare-exchanges a cycle, and the sorter runs all the time. The key counts a
pool's chunks on chip, in DRAM, on a refill in flight, and spilled but not yet
acknowledged. Two pools a cycle have their count added up and registered, and
the rank holding each takes the new key a cycle later, so a key is up to 9
cycles old. The list and the non-empty mask (pools with a
nonzero key) are registered onto
``lane_order`` and reach each lane two cycles later through the top's per-lane
order register. The order only steers picks, so a stale or partly sorted list
costs balance and nothing else.

Spill and refill
~~~~~~~~~~~~~~~~

A spill reads its chunk from the banks and sends it as one AXI write, while
the chunk keeps its slot. One of four spill entries holds the slot number until
the write response. On OKAY the slot is freed, and on an error the slot is
spliced back onto its pool. A refill is one AXI read into the single 256-bit
refill entry, whose data is pushed as a run of one. When the stack spills and
refills, and the addresses and region limits, are given in *Dolerite-FLA
interface*, section DRAM port.

Each refill in flight keeps a free slot from its read's issue until its chunk
is pushed or dropped, and while a pool has chunks in DRAM lane chunks leave
two more (*Dolerite-FLA interface*, DRAM port). The slots are counted from the two groups' free counts
less the refills in flight, in the cycle of use. If no other slot is free and
no pool can spill, ``lane_ret_ready`` stays low until a pop frees a slot, and
the lanes' free ports back up behind it. A refill for a waiting lane can still
be issued and land, and its pop frees a slot.

DRAM ordering
-------------

The master uses one ID, so the slave answers reads in order and writes in
order, but AXI4 orders no read against a write. Each pool's DRAM chunks form an
array stack at its base. The rules below keep each index that a read can reach
written once, and each index that a write reaches unread.

.. list-table::
   :header-rows: 1

   * - rule
     - why it holds
   * - A pool has at most one spill awaiting its write response.
     - The spill writes index ``dram_count[p]`` and the count rises only on
       OKAY. A failed spill leaves the count alone and the next spill writes
       the same index, so a failure never leaves a hole below a success.
   * - A pool is spilled only while no refill of it is outstanding.
     - A refill lowers the count when issued. A spill behind it would write
       the index being read, and a slave that completes the write first would
       hand the spilled chunk out twice.
   * - A pool is refilled only while no spill of it awaits its write response.
     - The spilled index is not counted until OKAY, so a refill issued
       meanwhile would read the wrong index and leave the spilled chunk
       uncounted.
   * - Up to two refills of one pool may be outstanding.
     - Each lowers the count at issue, so they read different indices.
   * - A spilled chunk stays in its bank slot until the write response. On
       SLVERR or DECERR the slot is spliced back as a run of one and error
       bit 0 is set.
     - The slot is freed only once the write is known good, so no second
       copy of the chunk is needed.
   * - Read data with an error response is dropped, the count stays lowered,
       error bit 1 is set and the lost-pointer count rises by 8.
     - The index holds nothing that can be trusted, and the count lets
       software account for all pointers.
   * - A pool whose DRAM count equals its region size is not spilled.
     - The next pool in the order is spilled instead.
   * - On a core reset alone the stack drains before it is reset.
     - Each accepted write address gets its data and all responses are
       taken, so no transfer after the reset pairs with one from before.

Regions of different pools must not overlap. The block does not check this.

Clocks, resets and modes
------------------------

============== ========== ========== ====================================
clock          ``func``   ``shift``  sinks
============== ========== ========== ====================================
``clk``        1.111 ns   10 ns      partitions, top core logic, quota SRAM
``ring_clk``   4.0 ns     10 ns      ring node's ring side
============== ========== ========== ====================================

``ring_clk`` is asynchronous to ``clk``. In ``shift`` mode ``scan_en`` is 1,
and in ``func`` it is 0. Wide registers that load rarely (fill queue, return
registers, response queue entries, link table entries, the fill output
register) are clocked through ``fla_clock_gate``, whose test enable is
``scan_en``, so gated registers shift.

Signals cross between the domains only here:

* ``rst_n`` passes ``fla_reset_sync`` on ``clk``, and ``ring_rst_n`` passes one
  on ``ring_clk``. ``ring_rst_n`` also reaches ``clk`` through a synchronizer
  for the power-on decision.
* The ring node crosses each access with a four-phase request and acknowledge
  through ``fla_sync``. Its address and data registers are held stable while a
  request is up and have no reset. The core side copies them when it takes a
  request. The request and acknowledge registers and the two state machines
  reset, and the synchronizers that carry the request and acknowledge never
  reset.
* The core's ready level (not in reset, draining or walking) reaches the ring
  side through ``fla_sync``.

The held address and data paths are bounded to one ``clk`` period with clock
latency ignored, and are not checked for hold. The request reaches the other
side through two flops, at least one destination period after the data leaves
its register, so the data has settled before it is used.

Functional flops reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Only ``fla_reset_sync`` resets asynchronously. It asserts at
once and releases after two edges. The top registers the core reset once more
before it reaches each partition.

Core reset alone
~~~~~~~~~~~~~~~~

The top's reset control steps through four states.

============ ===================== ===================================== =========
state        lanes and top core    stack                                 ring core
                                                                         access
============ ===================== ===================================== =========
drain        in reset              ``drain`` high, no lane traffic,       status 1
                                   no new AXI address, W sent for each
                                   accepted address, R and B dropped
stack reset  in reset              in reset, every AXI valid low         status 1
walk         in reset, quota walks in reset                              status 1
run          running               running                               served
============ ===================== ===================================== =========

The stack raises ``drain_done`` once nothing is outstanding, or after 1,024
cycles of drain. The top trusts ``drain_done`` only after 3 cycles in the
drain state, so a stale level cannot end the drain. The stack reset lasts while ``rst_n`` is low, and the walk starts once it
is high.

The lanes and the stack each register their ``rst_n`` once more at the port,
which sets the ready timing given in *Dolerite-FLA interface*, section Ports
between levels. Requests and frees taken before the host ports fall are
dropped with the responses in flight, and no port accepts a transfer while the
logic behind it is in reset. Pools start empty and are filled by uncharged
frees.

Power-on and ring reset
~~~~~~~~~~~~~~~~~~~~~~~

When ``ring_rst_n`` is low at the start of a core reset, we take it as
power-on. The stack is reset at once with every AXI valid low and no drain,
because its flops hold random values and the DDR controller is in reset too.
The drain runs only when the core is reset alone.

On a ring reset alone the ring side returns to idle and ``ring_out`` carries
idle flits. The core side finishes or drops the access it holds. After its own
reset each side waits to see the other side's handshake signal low before it
starts a new access.

Scan
----

Every flop except the synchronizers' lies on a scan chain of one clock domain,
at most 1,000 flops long, and no chain ends on a synchronizer's first stage.
ASAP7's scan flop has only an inverted output, so chains invert. Chain counts
come from ``fla_pkg``, and the top's scan ports map them as *Dolerite-FLA
interface*, section Scan, gives.

=========== ============ ====== =====================================
level       domain       chains flops a chain
=========== ============ ====== =====================================
lane        ``clk``      4      about 550
stack       ``clk``      10     about 910
top         ``clk``      5      about 690 (first number)
top         ``ring_clk`` 1      about 80 (first number)
=========== ============ ====== =====================================

With the spill entries holding slot numbers the stack's chains fit under the
1,000-flop limit.

Chains are cut by location after global placement, as serpentines over 10 um
bands, so each chain covers one compact stretch. Once the clock tree exists the
flops of each chain are put in order again by their clock arrival at FF, in
2 ps bins from the latest, and by location inside a bin. A link then never runs
from an early leaf to a much later one, which would need hold buffers in shift
mode. On the lane this took the clock tree stage from 2,414 to 2,059 buffers.

Floorplan
---------

Each partition's floorplan step sizes its core from the synthesized cell area
and the macro area at the starting utilization, keeps the first plan's shape
(82:66 for the lane, 205:88 for the stack), and snaps heights to 2.16 um and
widths to 0.432 um so that copies stay on track at the top. A 1.08 um margin
surrounds each core. Macro areas come from the kit's LEF (280.9 um\ :sup:`2` a
``fakeregfile_128x64``, 702.2 a ``fakeram_256x64``). The SRAM figures rest on
the typical-only views, so these outlines are estimates until the macros have
full views. The table gives what the floorplan step printed in run r15, the
build that the partitions' final databases come from.

.. list-table::
   :header-rows: 1

   * - block
     - cells (um\ :sup:`2`)
     - macros (um\ :sup:`2`)
     - util.
     - core (um)
     - die (um)
   * - lane
     - 1,332
     - 562
     - 54%
     - 64.80 x 54.00
     - 66.96 x 56.16
   * - stack
     - 6,525
     - 5,618
     - 52%
     - 235.01 x 99.36
     - 237.17 x 101.52

The stack's height is held at two banks with their halos at least (88.3 um),
which its 99.36 um clears by 11 um. Four lanes with three 10.8 um channels
take 300.2 um along the south. The stack sits 11.7 um east of the monitor's
keep-out, the widest gap on the site grid within 12 um, because every net
between the top's own region and the channel passes through that gap. It
overhangs lane 3's east edge by 72.6 um, which sets the die's width. The
lanes sit 10.4 um above the die's south edge, and the strip under them carries
part of the east-west buses on M6.

* Lane. The head cache sits at the west edge, mirrored so that its pins face
  east. The free batch buffer sits at the east edge with its pins facing west,
  and logic fills the space between. Host pins are on the south edge and all
  other ports on the north edge. Both memories sit 4.32 um above the core's
  south edge, which leaves a 17.2 um band under the 655 north pins. The
  first routes, with the memories centred and an 11.8 um band, had every
  detailed-route marker after the first passes in that band (run r06).
* Stack. Group 0 forms a 2 x 2 block at the west end and group 1 one at the
  east end, each pair of banks facing a shared pin channel. The pool and link
  tables lie in the middle. AXI pins are on the north edge and lane pins on
  the south edge, with clock, reset, scan enable and scan inputs at the west
  end of the south row and the scan outputs at its east end. Register and
  drain pins are on the west edge.
* SRAM pins are on M4 at the macro's west edge. A macro rotated by 90 degrees
  would put them off track, so macros are only mirrored.

Top
~~~

================== ====================================== ================
object             lower left (um)                        size (um)
================== ====================================== ================
die                (0, 0)                                 381.5 x 183.6
lanes 0 to 3       x = 4.3, 82.1, 159.8, 237.6, y = 10.4  67.0 x 56.2
stack              (140.0, 78.1)                          237.2 x 101.5
monitor keep-out   (103.2, 66.5)                          25 x 25
================== ====================================== ================

The lanes sit along the south in lane order, 10.8 um apart. The stack sits
north of the lanes across an 11.6 um channel (the smallest on the 0.192 um
track grid that clears 11.5 um). The monitor's keep-out sits on the middle of
lane 1's north edge and reaches up through the channel. The top's own region
lies west of the monitor and the stack, north of lane 0 and the west part of
lane 1. It holds the ring node and the reset synchronizers at the west edge,
the quota SRAM, the credit counters and the arbiter's control.

The per-lane fill, order and return registers and the return multiplexer sit
along the 11.6 um channel, next to each lane's north pins and the stack's south
pins. Lane 0's set sits in the top's region just north of lane 0. The return
multiplexer is a chain of three two-way stages, one by each of lanes 1 to 3.
Each stage takes its own lane's entry when that lane is pending and no lane
west of it is pending ahead of it in round-robin order, and otherwise passes
on the chunk that comes from the west. A stage is right whenever the chosen
lane is its own or lies west of it, so its choice needs no pending bit from
the east, and the chain delivers exactly the lane that round robin chose. The
last stage
feeds the ``lane_ret_*`` register by the stack's return pins, over lane 3.
Every north-south cut over the lane row therefore carries one return bus. The
stages' outputs are kept as nets in synthesis, so that the chain is not folded
back into one multiplexer, and the top's floorplan stage fails if it was. A lane's set
needs about 400 um\ :sup:`2` with buffers, which at 50% is about the
770 um\ :sup:`2` of channel above a lane. The wide east-west buses (fill 263, return
266 and order 80 bits) outnumber the horizontal tracks of the channel on M4 and
M6, so they run on M6 over the north part of the lanes, whose own routing stops
at M5.

The monitor's keep-out is blocked for placement and for routing on M1 to M7.
The lane keeps its north pins out of the middle 27 um of its edge, 1 um more
than the keep-out on each side. The four lanes share one abstract, so all
four leave that span empty. The clock enters on the west edge. Its trunk
runs east through the top's own region north of the keep-out, down the gap
between the keep-out and the stack, and east along the channel, on M4 to M7.
Over the lanes only M6 and M7 are free, and M6 carries the east-west buses.

Pins
~~~~

Counts come from the port tables of *Dolerite-FLA interface*.

.. list-table::
   :header-rows: 1

   * - level
     - south
     - north
     - west
   * - lane (790)
     - 134: allocate 50, response 42, free 42
     - 656: return 264, fill 262, order 80, charge 12, refund 12, tenant 7,
       pop 6, grant 2, clock, reset and scan 11
     - 
   * - stack (1,369)
     - 641: return 266, fill 264, order 80, pop 8, scan 20, clock, reset and
       scan enable 3
     - 650: W 291, R 261, AW 47, AR 47, B 4
     - 78: registers 76, drain 2
   * - top (1,287)
     - 536: 134 a lane, in lane order west to east
     - 650: AXI, above the stack
     - 101: scan 64, ring 32, clocks, resets and scan enable 5

North and south pins use the vertical layers and west pins the horizontal ones.
The lane's 656 north pins need about 31 um at 0.096 um on each of M3 and M5,
and the lane has 40.0 um outside the monitor's span, so its pin rows are about
80% full.

Routing layers are M1 to M5 in a lane, M1 to M6 in the stack and M1 to M7 at
the top. M8 and M9 carry power over everything, the monitor included.

Power grid and bump map
-----------------------

A partition's grid ends on its top layer (M5 in a lane, M6 in the stack, with
straps over the SRAMs). The top has its own grid to M7 and an M8 and M9 mesh
over the whole die, which reaches the partitions with stacked vias.

The block is fed by VDD and VSS bumps. Each rail's bumps form a 40 um grid, and
the two grids are offset by 20 um in both directions. Pads are 16 um square.
Coordinates are pad centres in um from the die's lower left corner.

====== ========================== ========================== ======
rail   x                          y                          bumps
====== ========================== ========================== ======
VDD    15 + 40i, i = 0 to 8       10 + 40j, j = 0 to 4       45
VSS    35 + 40i, i = 0 to 8       30 + 40j, j = 0 to 3       36
====== ========================== ========================== ======

M9 straps run vertically and M8 straps horizontally, 2.0 um wide (the largest
width these layers allow). Two straps of a pad's rail run under each pad
column, 4 um either side of its centre, and two M8 straps run under each pad
row in the same way, so rails alternate every 20 um on both layers. Between
the pads' straps, M9 is filled to a 4 um pitch over the whole die with the
rails alternating, and M8 to a 4 um pitch above the lane row, mostly VSS,
since the stack's VSS current must run east on M8 to pads 12.7 um from its
pins' centre. The fill straps are 1.92 um wide and keep 2.04 um from their
neighbours, because pdngen drops a strap nearer than that without a warning.

The top's analysis draws a partition's current at the centre of its supply
pins, so each partition gets a feed pair, one strap of each rail side by side
and centred on that point, on the first top layer that crosses its pins: an
M8 pair (0.96 um wide, 1.04 um apart) across the lanes' M5 pins and an M7
pair (0.544 um wide, 0.192 um apart) across the stack's M6 pins. The IR
analysis feeds each pad at six points, on its two M9 straps at the pad's centre
and 6 um above and below it. A single point a bump would pass all of a pad's
current through one spot of a thin M9 strap.

The drop allowed on each rail is 3% of the supply, shared between the levels
because their drops add. At the typical 0.70 V supply that is 3.5 mV in each
partition (0.5%) and 17.5 mV at the top (2.5%), from the bump to the partition
pin or top cell.

We assume 6 mW a ``fakeram_256x64`` and 4 mW a 1R1W macro, which gives 8 mW a
lane, 48 mW in the stack, 4 mW for the quota SRAM and 84 mW in all. These are
estimates, since the macros have no power view. Logic power comes from the
workload run's activity. The stack's banks alone draw 48 mW over about
0.02 mm\ :sup:`2`, so the bumps over the stack set the top's drop.

Clock latency budget
--------------------

Each partition and macro gets a budget for its own insertion (from its clock
pin to its flops and SRAM clock pins) and for the top's latency to its clock
pin, as a window at SS and at FF. All ``clk`` sinks land near 510 ps at SS. The
SS windows are 25 ps either side of 230 and 280 ps, so a sink lands between 460
and 560 ps. That keeps the skew across the hierarchy within 100 ps and the
late-derated insertion within 588 ps, under the 595 ps limit.

Gate delays scale by about 0.6 from SS to FF and wire delays do not. Inside a partition
the tree is nearly all gates, so its window scales by 0.6. A delivered window
scales by 0.6 too, and its upper edge keeps 30 ps more for the trunk's wire,
because a long trunk branch and a short padded one that match at SS differ by
about that much at FF. Each lane therefore has its own fill, order and return
registers in the top, clocked from that lane's branch.

================================== ========== ==========
budget                             SS (ps)    FF (ps)
================================== ========== ==========
lane, inside                       205 to 255 123 to 153
lane, delivered at its clock pin   255 to 305 153 to 213
stack, inside                      255 to 305 153 to 183
stack, delivered at its clock pin  205 to 255 123 to 183
top's own flops and quota SRAM     460 to 560 276 to 366
================================== ========== ==========

Delivered latencies and the top's own sinks count from the top's ``clk`` pin.
Both partitions' windows add up to the top's own, so every ``clk`` sink lands
in one window at each corner. The budgets are first numbers. Each level's SDC
carries its lines of the table, and flat extracted timing at both corners
checks each partition and macro clock pin against them, with hold met across
all boundaries in both modes. The ``ring_clk`` sinks are held only to the
595 ps insertion limit, since that domain is asynchronous to ``clk``.

A partition's Liberty views must carry its input setup and hold checks with
the 5% derate. The timing model alone times them without it, which read a
lane's hold at FF 9 ps better at the top than in flat timing (run r17).

Targets
-------

Timing is judged at SS (0.63 V, 100 C) with a 5% derate early and late, and
hold also at FF. The SRAMs carry a 10% derate in place of their missing corner
views.

========================= =================================================
target                    value
========================= =================================================
clock periods             ``clk`` 1.111 ns, ``ring_clk`` 4.0 ns, both 10 ns
                          in ``shift``
uncertainty               setup 30 ps, hold 8 ps
clock insertion           at most 595 ps, late-derated, from the clock pin
                          to any flop or SRAM
clock skew                at most 100 ps across the hierarchy
port budgets              host 444 ps, AXI 555 ps, ring 1.8 ns, scan 4.0 ns
                          in ``shift``
hold buffers              under 10% of cell area
threshold voltage         SLVT at most 35% of cells, LVT unrestricted
starting utilization      lane 54%, stack 52%
channels                  at most 12 um between partitions
static IR drop            3% a rail, 0.5% in each partition, 2.5% at the top
rate                      at least 4,000 granted allocations and 4,000
                          accepted frees in 1,000 cycles, all lanes, with
                          the frees spread over the pools (random frees
                          can fall one short). 24 frees of one pool in a
                          row, with a half of each other pool full on that
                          lane, hold ``free_ready`` low for 65 cycles.
                          This holds while the stripes' pools have chunks
                          on chip. While they draw on pools held in DRAM,
                          refills and spills set the rate, because at most
                          four one-beat reads and four spills are in
                          flight. With reads of 2 to 40 cycles and writes
                          of 20 to 120, the workload run's refill window
                          gives about 1,000 allocations and 600 frees.
                          The target is not met in that case.
first allocate response   at most 10 cycles on a head-cache hit
cells (estimate)          lane 20,000, stack 22,000, top 10,000
========================= =================================================

Verification
------------

The self-checking top-level testbench drives all four lanes, an AXI slave model
and the ring master, and checks against a reference model written from
*Dolerite-FLA interface*. The AXI model has random latency, lets write
responses lag reads, completes writes ahead of earlier reads to the same
address, returns error responses on request and keeps answering through a core
reset. Where the order is free the bench checks properties: the pools of a
stripe are distinct and not excluded, no pointer is handed out twice, and all
pointers are accounted for at the end. The partitions are tested where they
stand in the top's bench. The stack also has a bench of its own for the lane
port rules that the top's lanes never exercise: a pop in the first cycle
after reset, the pop skid entry, round robin over dry pools, the bank-group
choice for every pool, and runs of more than two chunks. It checks against a
list model of each pool and counts toward the mutant and coverage figures,
but not at a release. The workload run prints the rate and latency figures over a
steady window. *Dolerite-FLA design review* names the run that covers each
finding.

Known weaknesses
----------------

* The block does not check that a freed pointer was handed out, so a double
  free hands the pointer out twice.
* The drain's time-out exists only so that a DDR controller that stopped
  answering cannot hold the block in reset. A response that arrives after it
  can pair with a transfer issued after the reset.
* When the chip is full of pools that cannot spill (size 0, or region full), a
  lane's run in progress can wait behind another lane's first chunk at the
  top's return multiplexer, and free ports back up. Returns resume when a pop
  frees a slot. Pops resume because the free slots kept for refills let a
  waiting lane's pool be refilled.
* A refund is released up to 320 cycles after its stripe, so for that time a
  tenant near its limit can be refused a stripe that an immediate refund would
  have let through.
