Runs
====

One row a run that decided something. Timing is the ``func`` mode at SS with
5% OCV and 30 ps of setup uncertainty, hold at FF. Figures that pass through
the SRAMs rest on their typical-only views and are estimates. Each run has its
record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,321 lane, 6,525 stack, 1,987 top
   * - r02
     - ``fla_lane``
     - placement
     - +34.5
     - 0
     - -5.3
     - 
     - 
     - 1,512
   * - r03
     - ``fla_stack``
     - placement (first RTL)
     - -182.2
     - -5,463
     - -0.6
     - 
     - 
     - 7,545
   * - r03
     - ``fla_stack``
     - placement (registered ``cfg_valid``)
     - -34.1
     - -8,352
     - -0.6
     - 
     - 
     - 7,551
   * - r03
     - ``fla_stack``
     - placement (registered ``rst_n``)
     - -28.0
     - -3,131
     - -0.4
     - 
     - 
     - 7,492
   * - r04
     - ``fla_top``
     - placement (partitions as placed views)
     - +178.2
     - 0
     - -5.5
     - 
     - 
     - 2,415
   * - r05
     - ``fla_lane``
     - clock tree
     - +19.7
     - 0
     - +6.0
     - 
     - 
     - 1,714
   * - r05
     - ``fla_lane``
     - global route
     - +10.6
     - 0
     - +4.9
     - 0
     - 
     - 1,714
   * - r05
     - ``fla_stack``
     - clock tree
     - -44.9
     - -8,468
     - -3.6
     - 
     - 
     - 8,155
   * - r06
     - ``fla_stack``
     - placement (sorter key a cycle ahead)
     - +13.6
     - 0
     - -0.6
     - 
     - 
     - 7,187
   * - r06
     - ``fla_stack``
     - global route (scan order in 2 ps bins)
     - -41.7
     - -2,672
     - -25.2
     - 0
     - 
     - 7,893
   * - r06
     - ``fla_lane``
     - detailed route (memories low, pin rows 80% full)
     - +4.0
     - 0
     - +1.8
     - 0
     - 0 router markers
     - 1,653
   * - r07
     - ``fla_lane``
     - GDS, sign-off groups (RTL before the empty fill)
     - -2.3 (sign-off)
     - -2.3
     - +4.0
     - 0
     - 0, DRC and LVS clean
     - 1,653
   * - r08
     - ``fla_lane``
     - GDS, whole sign-off run (empty fill)
     - +0.4 (sign-off)
     - 0
     - +3.0
     - 0
     - 0, DRC and LVS clean
     - 1,709
   * - r08
     - ``fla_stack``
     - placement (empty fill)
     - +21.9
     - 0
     - -0.6
     - 
     - 
     - 7,259
   * - r08
     - ``fla_stack``
     - global route (empty fill)
     - -33.4
     - -1,462
     - -18.0
     - 0
     - 
     - 7,936
   * - r09
     - ``fla_stack``
     - global route (pop loop one-hot, head group early)
     - -31.4
     - -1,142
     - -21.4
     - 0
     - 
     - 7,965
   * - r09
     - ``fla_lane``
     - GDS, whole sign-off run (frozen RTL, rebuilt from the floorplan)
     - +0.9 (sign-off)
     - 0
     - +2.5
     - 0
     - 0, DRC and LVS clean
     - 1,709
   * - r09
     - ``fla_stack``
     - detailed route, whole sign-off run before the ECO
     - -124.5 (sign-off)
     - -13,436
     - -24.2
     - 0
     - 0, DRC and LVS clean
     - 7,965
   * - r10
     - ``fla_lane``
     - GDS, whole sign-off run (ECO on touched nets)
     - +9.4 (sign-off)
     - 0
     - +6.0
     - 0
     - 0, DRC and LVS clean
     - 1,712
   * - r10
     - ``fla_stack``
     - global route (small gates ICGx5, scan_en free for repair)
     - -1.6
     - -2.8
     - -24.1
     - 0
     - 
     - 7,991
   * - r10
     - ``fla_stack``
     - detailed route, clocks and electrical before the ECO
     - -106.5 (flow)
     - 
     - -27.4 (flow)
     - 0
     - 0 router markers
     - 7,991
   * - r10
     - ``fla_stack``
     - tree (gate clones in 20 um boxes, scratch)
     - +25.5
     - 0
     - +1.0
     - 
     - 
     - 8,444
   * - r10
     - ``fla_stack``
     - global route (gate clones in 20 um boxes, reverted)
     - -147.5
     - -9,747
     - -66.6
     - 0
     - 
     - 8,444
   * - r10
     - ``fla_top``
     - global route (M6 whole over the lanes, estimated views)
     - +32.7
     - 0
     - -25.6
     - 0
     - 
     - 
   * - r11
     - ``fla_stack``
     - ECO on the r10 route: 1,198 gate clones and repair (flow's reading before reroute); reroute not finished
     - +20.1
     - 
     - -21.8
     - 
     - 68,049 at 60% of the first pass
     - 
   * - r11
     - ``fla_top``
     - detailed route, two passes (M2 and M3 reserved, cells a site apart, estimated views)
     - -14.2
     - 
     - -34.4
     - 0
     - 9,925
     - 
   * - r11
     - ``fla_lane``
     - sign-off after the ECO of 72bafb4 (SIGNOFF PASS)
     - +15.6
     - 0
     - +5.1
     - 
     - 0
     - 1,712.3
   * - r12
     - ``fla_stack``
     - global route with the gate split after global placement (1,202 copies, not enabled)
     - -124.0
     - -10,589.4
     - -112.0
     - 0
     - 
     - 8,455.3
   * - r12
     - ``fla_stack``
     - the same tree stage routed globally with clock nets on M2 to M5 (scratch)
     - -67.6
     - -4,840.1
     - -98.6
     - 0
     - 
     - 8,455.3
   * - r12
     - ``fla_stack``
     - ECO on the r10 route (guides from a wire-free copy), final database, flow's reading
     - -42.2
     - -1,978.2
     - +5.4
     - 
     - 0
     - 8,011.8
   * - r12
     - ``fla_stack``
     - whole sign-off after the ECO (SIGNOFF FAIL: electrical; slack and clocks open)
     - -42.2
     - -1,978.2
     - -7.6 (at SS)
     - 
     - 0
     - 8,011.8
   * - r12
     - ``fla_top``
     - detailed route, five passes, GDS and whole sign-off (strip repeaters, channel reserve, estimated views, no ECO; SIGNOFF FAIL)
     - +10.6
     - 
     - -45.5
     - 6
     - 1,379
     - 
   * - r12
     - all
     - flat timing on routed databases (top from the scratch route)
     - -42.2
     - -1,978.2
     - -27.4
     - 
     - 
     - 
   * - r13
     - ``fla_lane``
     - rebuilt from RTL, two-round ECO, whole sign-off (SIGNOFF PASS)
     - +16.9
     - 0
     - +5.9
     - 
     - 0
     - 1,713.5
   * - r13
     - ``fla_stack``
     - ECO with the clock-gate split, stopped after four reroute passes (38,373 markers)
     - -106.5 (before)
     - 
     - -27.4 (before)
     - 
     - 38,373
     - 
   * - r13
     - ``fla_top``
     - scratch: route (8 passes, 9 markers) and ECO (3 passes, 5,221 markers) on the stack's route-stage views; sign-off of slack, clocks, electrical and IR
     - +12.6
     - 0
     - +6.4
     - 
     - 5,221
     - 2,705.9 (global route)
   * - r14
     - ``fla_stack``
     - final files from the first ECO round, whole sign-off recorded on 960087d (SIGNOFF OPEN, 24 checks passed)
     - -48.1
     - -2,376
     - +5.0
     - 
     - 0
     - 8,015.4
   * - r14
     - ``fla_top``
     - on the final views: tree and global route; the detailed route was cut off by a machine shutdown after two passes
     - +48.4 (global route)
     - 
     - -34.2 (global route)
     - 
     - 2,577 (second pass)
     - 2,703.5
   * - r15
     - ``fla_lane``
     - rebuilt from RTL on a new machine (a different route), whole sign-off recorded on b8c01b5 (SIGNOFF PASS)
     - +22.5
     - 0
     - +5.5
     - 
     - 0
     - 1,713.7
   * - r15
     - ``fla_stack``
     - rebuilt from RTL, the same route and ECO as r13, whole sign-off on 45ab852 with r14's figures (SIGNOFF OPEN)
     - -48.1
     - -2,376
     - +5.0
     - 
     - 0
     - 8,015.4
   * - r15
     - ``fla_top``
     - on the final views and the bump-map grid: route, ECO, GDS, whole sign-off recorded on bce2699 (SIGNOFF FAIL, every miss then listed)
     - -12.2
     - -20.9
     - +4.5
     - 
     - 3,850
     - 2,824.9
   * - r16
     - ``fla_top``
     - rebuilt on the partitions' views with tied outputs' functions, hold margin for the partitions' pins at the tree, ECO guides with the channel reserve: route, ECO, GDS, whole sign-off recorded on fe6d5a4 (SIGNOFF FAIL on two stale rows, which went)
     - +1.4
     - 0
     - +1.5
     - 
     - 2,048
     - 2,824.3
   * - r17
     - ``fla_top``
     - rebuilt from placement on the partitions' views with derated input checks, clock balance in the ECO: stopped in the ECO's reroute (figures at global route, markers after the route)
     - -29.9
     - -44.5
     - -74.7
     - 4
     - 494 (route)
     - 2,805.4
   * - r18
     - ``fla_stack``
     - link table as a placed array (rows of 16 kept in the RTL, entries clustered and tiled), refill gate on ``axi_rready``: global route, not routed
     - -24.0
     - -785.2
     - +0.3
     - 0
     - 
     - 7,665.0
   * - r19
     - ``fla_lane``
     - an ECO reroute that keeps the other nets' wires, on r15's route: first round clean, second left 8 markers; not kept
     - +22.6
     - 0
     - +6.2
     - 
     - 8
     - 
   * - r20
     - ``fla_stack``
     - routed on r18's placement, one ECO round, GDS, views, whole sign-off recorded on 6fa4971; the router's report keeps 389 markers that a whole reroute repeats exactly
     - +17.7
     - 0
     - +6.2
     - 0
     - 389 (router report)
     - 7,669.3
   * - r20
     - ``fla_lane``
     - tree stage again (shared scripts), the rest equal to r15: SIGNOFF PASS, figures unchanged
     - +22.5
     - 0
     - +5.5
     - 
     - 0
     - 1,713.7
   * - r20
     - ``fla_top``
     - rebuilt on the r20 partitions, the ECO as a whole reroute: route 1,158 markers; the ECO's reroute had 3,539 after five of eight passes at landing (figures at global route)
     - -10.1
     - -10.1
     - -31.8
     - 16
     - 1,158 (route)
     - 2,798.1
   * - r21
     - ``fla_top``
     - r20's top through its ECO (whole reroute, 3,263 markers), GDS, whole sign-off (FAIL: slack, electrical; open: routing, ir, drc, lvs) and flat timing on the r20 partitions; four tries at the lane 2 corner judged before routing, none kept
     - -24.6
     - 
     - -75.4
     - 
     - 541
     - 2,860.8
   * - r22
     - all
     - every level rebuilt on a new machine (lane and stack PASS again); the top with its return multiplexer as a chain through its ECO (whole reroute, 293 markers), GDS, whole sign-off (FAIL: clocks; open: routing, ir, drc, lvs, slack, electrical) and flat timing; a baseline top without the chain to its route (456 markers)
     - -65.3
     - -1,251.1
     - -26.3
     - 0
     - 65
     - 3,038.8
   * - r23
     - all
     - release 1.0 (28883af): one ``make signoff`` from a clean checkout and ``--release`` on each level; lane and stack PASS, top FAIL (clocks, record; open: routing, ir, drc, lvs, slack, electrical), flat timing and the top's hold-buffer share miss
     - +1.9
     - 0.0
     - -16.7
     - 0
     - 75
     - 3,113.0
   * - r24
     - ``fla_top``
     - own clock balance, clock wires kept through the ECO, feed straps and mesh fill, a strip repeater a lane (4de9d7c) on the r22 partitions, through sign-off and flat timing: route and ECO end at 0 markers, routing, DRC, LVS and clocks clean, flat timing passes at SS
     - -3.6
     - -3.6
     - -0.8
     - 0
     - 0
     - 3,228.0
   * - r25
     - all
     - the four mends of 8c664bb laid out at every level from a clean build folder, each level's whole sign-off and the project's checks: lane PASS, stack OPEN (slew at FF), top FAIL (levels, record; open: slack, electrical, goals) with setup met and routing, DRC, LVS and IR clean; flat timing misses
     - +9.1
     - 0.0
     - -10.5 (SS), -0.4 (FF)
     - 0
     - 0
     - 4,095.8
