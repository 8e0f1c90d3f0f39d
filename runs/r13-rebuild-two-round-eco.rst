r13 Every level rebuilt from RTL, the two-round ECO, the top's ECO stage
========================================================================

The build machine was replaced between sessions, so nothing of r12's build
folder survived. Every level was built again from RTL with ``make`` on the
committed flow, on this machine (15 cores, 47 GB), with the thread counts
that the Makefile fixes: four a run, eight for the stack's detailed route
and ECO and the top's detailed route and ECO.

The lane and the stack up to routing
------------------------------------

Every stage up to the detailed route reproduced the earlier runs to the
tenth of a picosecond, so the flow's results repeat on a new machine at a
fixed thread count:

.. list-table:: Partition stages, r13 against the earlier runs (flow's reading)
   :header-rows: 1

   * - stage
     - lane r13
     - stack r13
     - earlier
   * - placement: setup, hold
     - +37.3, +0.3 ps
     - +19.3, -0.5 ps
     - lane +37.3 (r09), stack +19.3, -0.5 ps (r10)
   * - tree: setup, hold
     - +1.4, +6.9 ps
     - +25.6, -21.2 ps
     - stack +25.6, -21.2 ps (r10)
   * - global route: setup (TNS), hold
     - +3.6, +1.5 ps
     - -1.6 (-2.8), -24.1 ps
     - stack -1.6 (-2.8), -24.1 ps (r10)
   * - detailed route: markers after each pass
     - 4,871, 1,204, ... 11, 0 (9 passes, 28 min at 4 threads)
     - 38,007, 11,523, 10,557, 1,618, 458, 171, 76, 51, 45, 1, 1, 0 (12 passes, 58 min at 8 threads)
     - stack r10: 38,007 after the first pass, 0 after twelve (3 h 01 min on the earlier machine)

The two-round ECO
-----------------

Commit 3481256 runs the ECO stage twice on one script (``eco1`` from the
route, ``eco`` from ``eco1``), each round on the parasitics extracted from
the round before. It also:

- reads the constraints after the extracted parasitics, as sign-off does, so
  that the port delays count from the same reference register (in r12 the
  flow read +4.3 ps of hold at SS on a scan input where sign-off read
  -7.6 ps), and reads the parasitics again after them, since a port load set
  later is timed wrongly until they are;
- judges hold at SS and at FF;
- gives each load of a shared tie cell a tie of its own
  (``repair_tie_fanout``);
- on a stop with DRT-1231 (a pin without an access point), takes the wires
  off the nets of that pin's cell and of the cells within 5 um and routes
  again, up to six times, before it takes every wire off
  (``flow/eco_route.tcl``, shared with the top's ECO);
- splits the clock gates of the levels that it names (see below).

Lane
----

.. list-table:: Lane ECO, r13 (flow's reading; hold is the worse of SS and FF)
   :header-rows: 1

   * - round
     - before
     - edits
     - rerouted
     - after
   * - ``eco1``
     - setup +0.7 ps, hold +2.5 ps, 0 slew misses, one tie with 64 loads
     - 64 ties, 6 cells resized, 15 hold buffers
     - 107 nets, markers 338, 200, 177, 2, 2, 0 (14 min)
     - setup +16.8 ps, hold +5.9 ps
   * - ``eco``
     - setup +16.8 ps, hold +5.9 ps
     - 2 hold buffers
     - 4 nets, markers 104, 103, 103, 3, 0 (12 min)
     - setup +16.8 ps, hold +6.0 ps

``signoff run signoff/fla_lane.toml --record`` on commit 3481256 (the only
uncommitted changes then were the top's scripts) ends **SIGNOFF PASS** with 27
checks passed: setup +16.9 ps and hold +5.9 ps, 20.23 mW, static drop 0.35% (VDD) and 0.32% (VSS),
10,030 timed endpoints. The project's checks on its final database pass: scan
flush on every chain, hold buffers 7.17% of cell area, SLVT 9.6% of cells,
starting utilization 54.6%, and the four-state run. Commit fe32221 later
changed only the stack's part of the ECO script, which the lane never took,
so the lane's stamps differ from that run's while its result does not.

Stack: the clock-gate split in the ECO
--------------------------------------

The first ECO round on the stack split the link table's clock gates (span
30 um, groups of three, from the probe estimates of the session before) and
took out the pad buffers ahead of them:

.. list-table:: Stack ``eco1`` with the gate split (flow's reading)
   :header-rows: 1

   * - step
     - result
   * - before
     - setup -106.5 ps, hold -27.4 ps, 248 slew and load misses, 509 gates with spread registers, 2 shared ties
   * - edits
     - 1,813 split buffers, 485 pad buffers out, 30 TIELO and 39 TIEHI ties, 27 slew buffers, 50 cells resized (setup +20.1 ps on estimates), 304 hold buffers
   * - reroute
     - 3,495 nets; markers 86,123, 46,589, 40,982, 38,373 after passes 0 to 3 (1 h 10 min)

The markers fell far slower than in the block's own first route (38,007,
11,523, 10,557, 1,618), so the run was stopped, and commit fe32221 names no
level for the split. The stack's clock slew at TT stays open.

An earlier attempt of the same split on r12's final stack database, on the
build machine that was replaced, stopped with DRT-1231 on
``u_link_table.g_entry[105].link[7]/SE`` about 8 minutes into its reroute. Its
fallback then took every wire off, and the whole route that followed had
58,303 markers after its first pass (44 min with eight threads) when that
machine went down. That led to the targeted retry in ``flow/eco_route.tcl``.

Stack: the ECO without the split
--------------------------------

.. list-table:: Stack ECO on the r13 route, commit fe32221 (flow's reading; hold is the worse of SS and FF)
   :header-rows: 1

   * - round
     - before
     - edits
     - rerouted
     - after
   * - ``eco1``
     - setup -106.5 ps, hold -27.4 ps, 248 slew and load misses, 2 shared ties
     - 30 TIELO and 39 TIEHI ties, 27 slew buffers on 18 nets, 50 cells resized (+20.1 ps on estimates), 149 hold buffers, 2 delay cells on hold leftovers
     - 556 nets; markers 5,748, 1,247, 927, 274, 179, 129, 89, 73, 61, 61, 54, 31, 27, 0 (about 55 min)
     - setup -48.1 ps, hold +5.0 ps, 11 slew and load misses
   * - ``eco``
     - as after ``eco1``
     - 1 slew buffer, 17 cells resized (+20.1 ps on estimates), 5 hold buffers
     - 64 nets; the route stopped with DRT-1231 on ``u_link_table.g_entry[105].link[7]/SE`` (the same pin as in the earlier attempt below), the retry freed 846 nets within 5 um, and the markers went 21,447, 5,870, ... 77, 32, 27, 26, 26, 7, 7, 7, 7, 7, 6, 6, ... 1 from about the 40th pass on; stopped after 46 passes (2 h 10 min), one pass alone taking 21 min
     - 

The first round's database went on to final files, GDS and views in a
scratch folder, and ``signoff run signoff/fla_stack.toml`` (whole, not
recorded) ran there on commit fe32221. It ends SIGNOFF FAIL with 25 checks
passed, slack failed (on the stale hold row and the setup miss) and clocks
and electrical open under their pending rows:

.. list-table:: Stack sign-off after the first ECO round, r13 (scratch)
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -48.1 ps at SS on 91 of 19,457 endpoints (TNS -2.376 ns), ``u_pool_table.fetch_slot[1]`` to ``g_pool[15].g_used.next_slot[4]``; hold passes at every corner in both modes, so the pending row for the scan inputs' hold at SS is stale and was removed
   * - clocks
     - clock slew at TT 218.4 ps on 3,495 of 9,175 register clock pins (limit 60 ps)
   * - electrical
     - 7 pins over 320 ps at SS (worst 324.2 ps, link-table data inputs ``g_entry[436].link[1]/D``), 4 at FF (worst 323.6 ps); the tie cell's 384 ps of r12 is gone
   * - passed
     - 25: lock, size, structure, placement, design, crossings, equiv, lvs, grid, parasitics, corners, power, routing, coverage, macros, bench, exceptions, constrained, sdc, ir, rtl, gatesim, drc, mutants, record

The hold buffers that the first round added at SS took the two scan inputs of
r12 from -7.6 ps to a pass. The setup miss is the r12 path again: the repair
reads +20.1 ps on its estimates and the reroute gives back 68 ps.

Top on the stack's route-stage views (scratch)
----------------------------------------------

While the stack's ECO ran, the top was built in a scratch folder on commit
1d93814 from the lane's r13 final views and views that the stack's final and
view stages wrote from its r13 route, before any ECO. These are estimated
views: no figure here holds for the final ones.

.. list-table:: Top, scratch on the stack's route-stage views (flow's reading)
   :header-rows: 1

   * - stage
     - result
   * - tree
     - setup +46.9 ps, hold +3.9 ps; own registers 479.7 to 536.8 ps at SS (window 460 to 560), lanes 277.1 to 298.2 ps (255 to 305), stack 239.9 ps (205 to 255), at FF every pin and the own registers (296.8 to 348.9 ps, window 276 to 366) in their windows
   * - global route
     - 1,025 strip repeaters of 1,363 channel nets with far sinks, at most 500 over any point of the strip; setup +38.2 ps, hold -15.3 ps at FF; 18,783 cells, 61.1% utilization
   * - detailed route, 8 passes (33 min at 8 threads, peak 19.5 GB)
     - markers 13,516, 2,970, 2,073, 168, 37, 10, 9, 9 (r12 with five passes: 14,405, 3,902, 3,474, 1,548, 1,379)
   * - ECO before
     - setup +17.2 ps, hold -10.5 ps at SS and -31.3 ps at FF, 398 slew and load misses
   * - ECO edits
     - 142 buffers on 147 slew nets, 732 hold buffers, 2 delay cells; 1,750 nets rerouted
   * - ECO after, three passes
     - markers 13,701, 5,925, 5,221; setup +13.9 ps, hold +15.6 ps at SS and +6.4 ps at FF, 5 slew misses

``signoff run signoff/fla_top.toml --only slack,clocks,electrical,ir`` on that
database: slack passes (setup +12.6 ps, hold +6.4 ps), clocks pass (latency
461.7 ps, skew 81.5 ps, port skew 29.4 ps, TT clock slew 26.8 ps), IR passes
(1.48% on VDD, 1.47% on VSS), and electrical fails on five pins up to 13 ps
over the 320 ps slew limit at SS (``scan_enable_buffer5148/A`` at 333.4 ps).
The other checks were not run on it. Two changes followed for the committed
ECO: as many reroute passes as the route's (8; ab450e5), since the route had
fallen from 2,073 to 168 markers in its fourth pass, and slew and load
repaired with a 10% margin, again after the hold repair (e743669).

CI
--

``.ci/run`` in a fresh clone of commit 1d93814 with an empty HOME: 17 steps
passed, none failed (the stack's flow step 571 s).

Flat timing
-----------

``scripts/flat_timing.sh`` on the lane's final database, the stack's first ECO
round (scratch final files) and the scratch top after its ECO, each with the
netlist and parasitics of its own sign-off run:

.. list-table:: Flat timing, r13
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, worst (TNS)
     - -58.4 ps (-2,561.8 ps), ``axi_rvalid`` into the stack's refill gate
     - +207.5 ps
   * - hold, worst (TNS)
     - +12.7 ps
     - -2.2 ps (-12.4 ps), into the stack's return skid and lanes 2 and 3 (r12: -27.4 ps)
   * - clock insertion, latest of 21,458 sinks (595 ps)
     - 610.0 ps, a link-table register
     - 405.7 ps
   * - skew (100 ps)
     - 150.1 ps (430.9 to 581.0)
     - 124.4 ps (261.9 to 386.4)
   * - windows missed
     - own registers from 430.9 ps, lane 3 delivered 310.3 ps, stack inside 253.9 to 334.4 ps
     - own registers from 261.9 ps, lanes inside from 122.4 ps (window from 123), stack inside 157.3 to 219.8 ps

The shift mode gives the same clock misses; its timing passes at SS and
misses hold by 2.2 ps at FF. The top was built on the stack's route-stage
views, not on the database that flat timing reads for the stack.

Not run
-------

- The stack's second ECO round was stopped with one marker left after 46
  of its 64 passes, so the committed flow has no final stack database from
  this run, and its sign-off and project checks on that result are missing;
  the figures above are those of the first round. The route's pass limit
  lets one marker hold the stage for hours.
- The top on the partitions' final views, and the top's ECO with eight
  reroute passes and the slew margin (commits ab450e5 and e743669).
- The whole sign-off of the scratch top of r13 (only slack, clocks,
  electrical and IR ran).
