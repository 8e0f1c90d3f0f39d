r21 The top on the r20 partitions to its end, its sign-off and flat timing; four tries at the lane 2 corner
==============================================================================================================

Runs on one machine (15 cores, 47 GB), the Makefile's thread counts, on
commit 05cfeba (the flow files of 6fa4971 for every level). The partitions
are those of r20. The top's stages up to its detailed route are r20's; this
run made its ECO, final database, GDS and pictures with ``make gds-fla_top
route-picture-fla_top``, then ``signoff run signoff/fla_top.toml --record -j
8``, the project's checks (``make -k check-scan-fla_top check-hold-fla_top
check-slvt-fla_top check-channels``) and ``make flat-timing FLAT_SOURCE=r21``.

The top's ECO: a whole reroute
------------------------------

The ECO of 6fa4971 repairs the routed top on extracted parasitics, takes every
wire off and routes the whole top again on its own guides with the route's
eight passes.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before the ECO (route of r20, extracted)
     - setup -18.3 ps at SS, hold -21.6 ps at SS and -38.3 ps at FF, 473 slew and capacitance misses
   * - repair (estimates)
     - setup +5.3 ps, hold +23.1 ps at SS and +6.0 ps at FF, 8 slew and capacitance misses; 767 nets changed
   * - guides (global route of the repaired top)
     - 81 minutes (r20's run of the same step: 71)
   * - whole reroute, markers after each of the eight passes (70 minutes, peak 20.7 GB)
     - 19,744, 7,610, 6,448, 3,750, 3,539, 3,367, 3,282, 3,263
   * - after the ECO (extracted)
     - setup -25.8 ps, hold -66.1 ps at SS and -75.4 ps at FF, 205 slew and capacitance misses
   * - final
     - 20,075 cells, 2,860.8 um2, setup -46.1 ps, hold -75.4 ps

The first five passes gave the same counts as r20's run at landing, marker for
marker, so the ECO repeats at eight threads. Its end is worse than the route
it started from (1,158 markers) and its timing worse than its repair's
estimate: 2,885 of the 3,263 markers lie at x 140 to 200 um and y 50 to 80 um,
the corner above lane 2, where the reroute detours, and the hold misses are
the top's own scan hops (``u_credit.counter`` into ``SI``). Rerouting the
whole top is not the fix for class 4 while the corner stays congested.

Sign-off of that database
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fla_top.toml --record -j 8`` ends SIGNOFF FAIL: 23
checks passed; failed: slack, electrical; open: routing, ir, drc, lvs.

.. list-table::
   :header-rows: 1

   * - item
     - r16 (recorded before)
     - r21
   * - setup at SS
     - +1.4 ps
     - -24.6 ps (``u_stack/scan_out[1]`` to ``scan_out[17]``); -10.2 ps inside (``u_lane_regs3.order[65]`` to ``u_lane0/order[65]``)
   * - hold at FF
     - +1.5 ps
     - -75.4 ps, 125 endpoints (``u_credit.counter[370]`` to ``counter[371]/SI``)
   * - signal slew at SS
     - 309.8 ps
     - 205 pins over 320 ps, worst 815.4 ps (``u_lane_regs2.free_tenant[5]/D``)
   * - routing
     - 2,048 router markers
     - 33 of 36 items fail, 3,238 markers and 932 shorts
   * - DRC
     - 369 markers in 14 rule items
     - 541 markers in 13 rule items, all above lane 2's north-west corner
   * - LVS shorts
     - 61
     - 74, one joining VDD and VSS
   * - IR drop
     - 4.93% VDD, 5.67% VSS
     - 3.98% VDD (27.9 mV), 5.33% VSS (37.3 mV), both at the stack's pins' centre (258.3, 128.6 um)
   * - power at TT
     - 175.4 mW
     - 176.2 mW
   * - wire
     - 485,891 um
     - 512,925 um

The IR figures come from the grid of 18f3c4e, whose floorplan drew two of the
four feed straps asked for (VSS at y 120.96 um for the stack, VDD at 39.04 um
for the lanes; none for the stack's VDD, whose nearest strap lies 2.63 um
from its pins' centre, nor for the lanes' VSS, 4.45 um). The scratch estimate
of r20 (1.66% and 2.13% at the quota SRAM, r16's cells with r17's grid) does
not hold: on this top the stack's drop leads. Why the two differ was not
found.

The project's checks on the same database pass: scan shift, hold buffers
7.57% of cell area (2,121 cells), SLVT 4.4%, channels widest 11.62 um.

Flat timing on the r20 partitions
---------------------------------

``make flat-timing FLAT_SOURCE=r21``: each level's final database with its
own sign-off's parasitics. The top is the database above, so its own misses
(hold on its scan hops, slew) come into the flat figures too.

.. list-table::
   :header-rows: 1

   * - figure
     - func SS
     - func FF
   * - setup WNS
     - -75.5 ps (``u_lane_regs3.order[65]`` to ``u_lane0/order_q[65]``)
     - +167.6 ps
   * - hold WNS
     - -66.1 ps (top's scan hop)
     - -75.4 ps (top's scan hop)
   * - clk insertion, late
     - 652.8 ps (at most 595)
     - 431.6 ps
   * - clk skew
     - 145.6 ps (at most 100)
     - 129.4 ps
   * - top's own sinks
     - 476.1 to 621.8 ps (window 460 to 560)
     - 288.7 to 411.0 ps (276 to 366)
   * - lane clock pins
     - 268.6, 283.7, 293.3, **334.0** ps (255 to 305)
     - 160.1, 173.3, 186.8, **222.4** ps (153 to 213)
   * - lane inside
     - 207.6 to 236.5 ps (205 to 255)
     - **121.6** to 142.0 ps (123 to 153)
   * - stack clock pin
     - 247.1 ps (205 to 255)
     - 160.2 ps (123 to 183)
   * - stack inside
     - 255.4 to 292.4 ps (255 to 305)
     - 160.8 to **190.1** ps (153 to 183)
   * - setup across the boundaries
     - lane 0 input -75.5, lane 1 input -48.3, lane 3 output -16.4, stack output -30.5 ps
     - all met
   * - hold from the partitions into the top's registers
     - lanes 0, 1, 2 and the stack: -14.0, -18.4, -17.0, -13.7 ps
     - -55.0, -56.8, -44.9, -33.2 ps
   * - hold into the partitions
     - all met, least +70.5 ps (lane 3)
     - all met, least +15.4 ps (lane 3, shift)

The shift mode reads the same hold figures and no setup miss.

What this says by class:

- Class 9 is closed by design: ``axi_rvalid`` into the stack reads +8.5 ps at
  SS flat (r16: -2.6 ps), since the refill gate no longer hangs on it (r18).
- Class 8 turned round: hold into the partitions is met everywhere; the
  misses now run from the partitions' outputs into the top's registers, on a
  top whose own hold misses by 75 ps, so they are read again on a top whose
  ECO holds its timing.
- Class 7: the stack's inside latency is inside its window at SS and 7.1 ps
  over it at FF. The FF window is 30 ps wide and the stack's spread at FF is
  29.3 ps, so a shift alone leaves no margin: the stack's tree spread has to
  shrink. The lanes' inside latency at FF is 1.4 ps under its window.
- The worst flat setup path, and the top's own worst inside path, run from
  ``u_lane_regs3.order[65]`` into lane 0: synthesis merged the four lanes'
  equal order registers into one set, kept in ``u_lane_regs3``, so lane 0's
  order bus crosses the whole channel from above lane 3 (fixed in the RTL
  after this run, see below).

The lane 2 corner (class 5): four tries
---------------------------------------

Each try ran in a scratch checkout on commit 05cfeba with r20's partitions,
and each was judged before routing. None was committed. As reference, r20's
top at placement: setup +33.7 ps; 1,041 nets with pins below y = 78.1 um span
the cut x = 160 um, 401 of them lane 2's or its registers'; global route
overflow 38 after 10 rounds, 16 after 20.

1. **Register blocks.** A designed placement put each lane's 256 fill and 256
   return data registers, and the 256 registers of the return register, as
   FIRM blocks beside their pins before global placement: lanes 0 and 1 over
   their pins, lanes 2 and 3 over the middle of their north edge (fill) and
   over their return pins (return), columns 35 sites wide (one 25-site scan
   flop and room for its inverter), 20 to 27 rows. Placement: setup +2.9 ps
   (``scan_out[22]``); tree: setup +3.6 ps, hold +5.9 ps with 2,212 hold
   buffers. Global route: 915 overflowing cells after 10 rounds and 904 after
   20 (overflow sum 1,295 and 1,255), spread over the blocks at x 170 to
   270 um in the channel, horizontal on every layer. Cause: blocks that fill
   20 of the channel's 34 rows at about 70% take the channel's horizontal
   tracks that the buses through it need. Stopped at round 27.
2. **No rows at the corner.** The floorplan took the rows out of the channel
   over lane 2's west 20.5 um and of the top 20 um of the gap west of lane 2,
   so that no cell could sit there. Placement: setup +25.3 ps, but the cut
   x = 160 um now had 1,084 nets (362 of lane 2), and x = 182 um 1,126
   (r20: 972): lane 2's fill registers moved west of the cleared area as
   well as east of it, so the crossings did not fall. The tree stage then
   failed: three leaf buffers across the monitor keep-out moved to parents on
   their side (r20: none), the top's own registers came up to 587.6 ps at SS
   (window 460 to 560), and the hold repair stopped at its cap of 10% new
   cells (2,256 buffers, -34.5 ps left; RSZ-0060).
3. **Lane 2 mirrored.** With lane 2 placed as MY, its fill pins would face the
   stack's fill pins and its return pins the corner. The floorplan stopped
   (MPL-0005): lane 2's M5 pins could not be aligned with the track grid. It
   cannot be done for any lane outline: the pins sit on M3 tracks (offset
   0.009, pitch 0.036 um) and M5 tracks (0.012, 0.048 um), and a lane mirrored
   at x needs x = 0.018 - W (mod 0.036) and x = 0.024 - W (mod 0.048) for its
   width W; both hold only if 0.018 = 0.024 (mod 0.012), which is false.

4. **The lanes' north pins swapped.** The lane's own floorplan put the free
   batch buffer at its west edge and the head cache at its east edge, and its
   pins followed: returns on the west 20 um of the north edge, fills, order,
   pop, quota, clock, reset and scan on the east 20 um, frees first on the
   south edge (what mirroring would have done, with the pins on the lane's own
   tracks). The lane was taken to its floorplan and grid, and its abstract
   for the top was the r20 abstract with these pin shapes, so the lane's
   timing views stayed r20's. The top, with its host ports reordered to match:
   placement setup +22.3 ps; the cut x = 160 um had 1,029 nets (r20: 1,041),
   240 of them lane 2's (r20: 401); the tree stage passed (setup +6.7 ps, hold
   +5.8 ps, 2,131 hold buffers; three leaf buffers moved, own registers to
   576.5 ps at SS). Global route after 10 rounds: 148 overflowing cells, sum
   187 (r20: 38 and 38), now at x 180 to 230 um, over lane 2's fill pins in
   their new place and the gap east of it. The lane itself, routed in a
   scratch build with the swapped floorplan, read 15 markers after eight
   passes of its route (r20's lane: 0).

Every try moved the congestion with lane 2's fill pins: 256 fill and 80 order
pins in about 16 um of the north edge, on M3 and M5, under the buses that run
along the channel to lanes 0 and 1. What is left for class 5 is to spread
those pins (for example half of the fill bus on each side of the monitor
gap) or to take the lanes 0 and 1 traffic off the channel over lane 2, each
with a review row.

After this record, commit 839af1d keeps each lane's order register apart in
synthesis (a keep attribute); the early top run of CI on a fresh clone
counted 80 order flops in each of the four lane register sets. No top has
been built with it.

Not done
--------

- No top on a changed corner reached global route's end or a detailed route.
- The ECO was not put back to rerouting only the changed nets.
- The stack's tree spread (class 7) and the lanes' FF inside latency were not
  worked on.
