Dolerite-FLA design review
==========================

The table lists the findings of the plan's two reviews, each with the failing
case worked through the plan. Rows R1 to R14 come from the first review and S1
to S6 from the second. Row B1 was found by the ``dram`` bench run. Row C1
comes from the review of a later change to the top's return path. Rows D1 to
D4 are faults found at the block's ports after layout, each with input that
the interface allows.
*Dolerite-FLA specification* holds each fix.

The last column names the testbench run (``+test=NAME``) or flow run that
shows each fix holds. Every bench run in the design file has been made on the RTL,
and all twelve pass. A run may chain tests, each after a core reset. The D
rows' runs fail on the RTL before their fixes. The physical rows stay open until their
flow runs are made at every level.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - Four lanes start stripes together. Lane 3's grant reaches the pick in
       cycle 9, the head cache answers a cycle later, and ``resp_valid`` rises
       in cycle 11.
     - serious
     - Pick at a fixed cycle 8, using the grant as it enters the lane. Data in
       9, ``resp_valid`` in 10.
     - ``workload`` (``first_alloc_latency_max`` at most 10)
   * - R2
     - Credits shared the charge channel. One tenant freeing at full rate on
       four lanes puts lane 3's charge behind four credits and three charges,
       answered in cycle 13.
     - serious
     - Charges have their own channel and strict priority. Other operations
       use cycles with no charge waiting.
     - ``workload`` (credits and ring writes pending at the four-lane start),
       ``quota``
   * - R3
     - Two lanes charge tenant 5 (limit 8, in-use 0) in one cycle. The second
       read precedes the first write, both are admitted and 16 extents go out.
       A charge that wrote 64 bits also undid a ring limit write.
     - serious
     - Forward results in flight to a later operation of the same tenant.
       Charges, credits and refunds write only in-use, the ring only the
       limit.
     - ``quota`` (same-tenant charges at the limit, charge next to a credit,
       ring write between a charge's read and write)
   * - R4
     - Frees counted per tenant and lane. A tenant with limit 16 frees 4
       extents on each lane, no count reaches 16, and it is refused while
       holding nothing.
     - serious
     - Lanes pass each free's tenant to the top, which keeps one count a
       tenant and credits 16 on each wrap.
     - ``quota`` (16 frees over four lanes give one credit, read over the
       ring)
   * - R5
     - A refill of pool 3 reads DRAM index 99 when a bulk free makes pool 3
       the spill choice. The spill writes index 99, completes first, and the
       refill returns the spilled chunk. Eight pointers are handed out twice.
     - serious
     - Spill a pool only with no refill of it outstanding, and refill only with
       no spill of it awaiting its response.
     - ``dram`` (AXI model completing writes ahead of reads, bulk free during
       refills)
   * - R6
     - Core reset after a spill's write address and before its data. The next
       write's data pairs with the old address, and old read data and write
       responses land in new transfers.
     - serious
     - Drain AXI before the stack takes the reset, with a 1,024-cycle
       time-out.
     - ``core_reset`` (reset in mid-traffic with spills and refills in
       flight, then the pointer count)
   * - R7
     - A spill gets DECERR after its slot was reused. The eight pointers exist
       nowhere, and a later refill hands out undefined data as pointers.
     - serious
     - Keep each spilled chunk in a spill buffer until OKAY, and put it back on
       chip on an error. Drop read data with an error and count the loss.
     - ``axi_errors``
   * - R8
     - A 16-wide stripe is charged 16 and pool 11 runs dry after 15 extents.
       The last extent stays charged, and the tenant drifts to refusal.
     - serious
     - Refund the extents not granted at the stripe's last extent. Refuse up
       front when too few pools are available.
     - ``quota`` (pool drained mid-stripe, refund read over the ring)
   * - R9
     - A core reset clears the crossing's acknowledge after the ring side
       caught it, so the ring reads OK with data 0. A ring reset clears the
       held address, so the core writes entry 0.
     - serious
     - Address and data registers of the crossing have no reset. Each side
       waits for the other's handshake low after its own reset. Status 1 until
       the quota walk ends.
     - ``ring_reset``, ``core_reset`` (each reset in a ring access, and an
       access in the first cycle after each reset)
   * - R10
     - Die 210 um tall with lanes 60 um and stack 88 um left a 62 um band of
       about 2,000 um\ :sup:`2` of logic between them.
     - serious
     - Stack within a 12 um channel of the lanes, top's region west of it,
       monitor beside the stack's south-west corner, die 374.1 x 179.3 um (r04).
     - floorplan check, first top placement
   * - R11
     - The stack's SRAMs draw 48 mW over 0.018 mm\ :sup:`2`. At a 50 um bump
       pitch the top's drop reads 2.2 to 4.6%, over a 2.25% share, and no bumps
       were stated.
     - serious
     - 0.5% to each partition and 2.5% to the top. Each rail's bumps on a
       40 um grid, fed on the straps under each pad.
     - ``signoff`` ir at each level
   * - R12
     - The latency budget was set at SS only. Branches that match at SS differ
       by about 30 ps at FF across 320 bits of shared top registers, and
       510 ps reads 535 ps late-derated.
     - minor
     - Windows at both corners, and a set of top registers for each lane on
       that lane's branch.
     - flat timing at both corners with the budget check
   * - R13
     - The stack's named flops alone fill 200 x 88 um to 53%.
     - minor
     - Outline from cells and macros over the core, now 238.0 x 101.5 um (r03).
     - floorplan check (utilization at the first floorplan)
   * - R14
     - A pop and a splice on one pool in one cycle, with the run's tail linked
       to the old head, make the popped chunk reachable again.
     - minor
     - Link the tail to the old next in that case.
     - ``merge``
   * - S1
     - Two spills of pool 2 write indices 5 and 6. The first gets SLVERR and
       the second OKAY, so index 5 is a hole and a later refill reads it.
     - serious
     - At most one spill a pool awaits its response, and the DRAM count rises
       only on OKAY.
     - ``axi_errors`` (two spills of one pool, the first failing)
   * - S2
     - The initial fill of 4,096 pointers by frees gives 256 credits of 16 to a
       tenant that was never charged. Its in-use wraps below zero and it is
       refused from then on.
     - serious
     - Free bit 38 marks a free as uncharged (initial fill, extents handed out
       before a core reset). It enters its pool without credit. Credits and
       refunds hold in-use at 0.
     - ``quota`` (uncharged frees not credited), ``workload`` (initial fill)
   * - S3
     - After a small fill all chunks sit in the lanes' head caches. The
       stack's mask reads 0 and every stripe is refused up front while the
       head caches hold pointers.
     - serious
     - The up-front check also counts pools with a pointer in this lane's head
       cache.
     - ``headcache`` (stack empty, head caches full, stripe granted)
   * - S4
     - An extent finds its remaining pools with empty head caches while their
       fills are in flight. It is answered "no eligible pool" and refunded
       although the pools hold chunks.
     - serious
     - Wait at pick while an unused, permitted pool is marked non-empty, then
       answer status 2. The 10-cycle limit is for hits only.
     - ``headcache`` (stripe waiting at pick for a fill), ``random``
   * - S5
     - Runs of one chunk at full free rate take two push operations each (chunk
       and splice), over one a cycle with refills, so the free ports back up.
       A chunk linked to the one before it breaks when runs interleave.
     - serious
     - A chunk reserves the run's next slot on arrival and writes its final
       link at once. The last chunk also splices. One operation a chunk, one
       run in progress a lane.
     - ``merge``, ``workload`` (free rate at least 4,000 in 1,000 cycles)
   * - S6
     - At power-on the stack drains with random state, may raise AXI valids,
       and waits the full time-out on a DDR controller that is itself in reset.
     - serious
     - When ``ring_rst_n`` is low at the start of a core reset, reset the stack
       at once with AXI valids low and no drain.
     - start of every run (both resets), ``core_reset`` (drain on a core reset
       alone), ``ring_reset``
   * - B1
     - Lanes 0 to 2 each pop two pools while they are marked, and other
       lanes' pops take the last chunks of pools 1, 5, 6 and 7 first. The
       pops wait in the stack on dry pools, no lane may issue a third, and
       the extents waiting at pick for marked pools 2, 3 and 9 to 15 never
       get a pointer. The lanes accept their last requests by cycle 16,940
       and never answer again.
     - serious
     - The stack answers a pop waiting on a dry pool with an empty fill in a
       cycle with no chunk pop. The empty fill ends the lane's pending pop and
       writes nothing.
     - ``dram`` (drain with slow refills, extents waiting at pick)
   * - C1
     - Lanes 0 to 2 return their chunks across the lane row to one four-way
       multiplexer in front of the ``lane_ret_*`` register, by the stack's
       return pins over lane 3 (x 268 to 327 um). Each lane's 262-bit entry,
       or a merge that synthesis chose, crosses the channel between the lanes
       and the stack, where about 1,040 nets cross each cut over lanes 2 and 3
       and the top's route left 1,158 markers (r20).
     - serious
     - The multiplexer is a chain of two-way stages, one by each of lanes 1
       to 3, with the stages' outputs kept as nets. In every case worked
       through it (lane 0 chosen with the others pending, lane 3 chosen,
       lane 2 chosen with the pointer at 3, two lanes' runs interleaving, a
       change of choice while the register holds, reset and scan shift) the
       register takes exactly the chosen lane's entry. A synthesis of the
       arbiter alone with the kept nets still mapped the register from all
       four entries, so the floorplan stage checks the flow's netlist. The
       review also named the choice's timing: every lane's pending bit
       reached stage 1 and the data came back east (r22: -65.3 ps at SS).
       Each stage now decides from its own and the western lanes' pending
       bits and the pointer.
     - Equivalence of the arbiter against the four-way version, ``merge``,
       ``workload`` and ``random``, the floorplan stage's chain check, and
       the nets across the channel with global route overflow (r22)

   * - D1
     - After a core reset whose drain timed out, the slave delivers two read
       beats that it held over the reset. The stack takes them as refills: with
       OKAY a chunk read before the reset is pushed onto its pool, and its
       pointers are handed out a second time once software frees every free
       extent again; with an error response error bit 1 is set and 16 pointers
       are counted lost.
     - serious
     - The refill entry, its pool and the read queue load only on a beat of a
       read in flight. Other beats are accepted and dropped. The write
       response path was already gated by the spill entry awaiting it.
     - ``stray_read_okay`` (in the run after ``core_reset``), ``stray_read_error`` (after ``axi_errors``)
   * - D2
     - Tenants 0 to 47 each stand at 15 freed extents and wrap in the same 12
       cycles, then tenant 63 wraps 20 times while it waits behind them. Its
       4-bit pending field carries out at the 16th wrap, and 256 extents stay
       charged for good. A refund storm could also take every quota cycle that
       charges leave, so no pending field of fixed width was enough.
     - serious
     - Refunds are added to what their tenant is owed in the credit counters,
       and one release takes a tenant's credits and refunds together. A
       release waits at most 320 cycles, and the 12-bit owed amount holds what
       a tenant can be owed in that time.
     - ``credit_backlog`` (in the run after ``quota``; also every tenant freeing on every lane)
   * - D3
     - Pools 8 to 15 have size 0 and fill the chip. The lanes' pops wait on
       pools 0 and 1, whose chunks are all in DRAM, a refill of pool 0 waits
       for a free slot, and lane chunks have taken every slot. No pop, spill or
       refill can move, and no lane answers again.
     - serious
     - Each refill in flight keeps a free slot from its read's issue, and
       while a pool has chunks in DRAM lane chunks leave two more, so that
       one stays after a read issued in the same cycle, which only a refill
       for a waiting lane may take. Such a refill can always be
       issued and land, and its pop frees a slot.
     - ``full_chip +seed=35``, ``merge`` (every slot used without chunks in DRAM)
   * - D4
     - With the host idle, pool 0 (the only pool with a region) is spilled as
       its chunks arrive, refilled below four on chip and spilled again,
       about 120 times each in 3,000 cycles, without end.
     - moderate
     - A pool is spilled only above four chunks on chip, so a spill never calls
       for a refill and a refill never makes its pool spillable.
     - ``idle_dram`` (in the run after ``dram``), ``headcache`` (a spill in flight with pops waiting on it)

Work that changes the architecture later gets the same review, and its rows
are added here.
