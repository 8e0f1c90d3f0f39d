Build history
=============

These notes follow the block from its frozen RTL to the top on the
partitions' final views, by topic rather than by run. The run table is in
*Runs*, beside this file, and each run has its own record with the tool's
lines. Figures that pass through the SRAMs rest on their typical-only views
(derated 10% in the constraints) and are estimates.

Freeze, benches and sources
---------------------------

RTL freeze stands at commit eb6d5b0 (run r09). From there an RTL change needs
a reason from a report, a review finding or a failing test. Every unit is at
full size with ``POOLS`` = 16. The top's bench is that of commit b93bf67 and
the stack's port bench that of 8c627cf.

The figures that the README quotes come from these runs:

- lane: its whole sign-off on commit b8c01b5 (r15), rebuilt from RTL with the
  two-round ECO;
- stack: its whole sign-off on commit 960087d (r14, recorded), which r15
  repeated on commit 45ab852 with the same figures. The figures of its route
  and ECO come from r13 and r15, which agree;
- top: its whole sign-off on commit fe6d5a4 (r16, recorded), on the
  partitions' final views. Commits 18f3c4e (the top's grid) and 15cae82 (the
  ECO's guide sessions) came after that run, and the top has not been rebuilt
  with them.

Pictures
--------

.. image:: img/fla_top_cts.png

The top after its clock tree (r09, a scratch run on the stack's view from
global route). Lanes 0 to 3 lie along the south edge and the stack north of
lanes 1 to 3, 11.7 um east of the monitor keep-out (red) above lane 1. The
quota SRAM sits in the top's own region to the west.

.. image:: img/fla_lane_final.png

The routed lane of r13. Its two memories sit low, so that the band under the
top's pins on the north edge is 17.2 um tall.

.. image:: img/fla_stack_final.png

The stack's final database of r12 (its r10 route after the ECO), with its
eight banks in two columns at each end and the logic between them.

.. image:: img/fla_top_final.png

The top after its ECO (r16, on the partitions' final views). It shows the
strip repeaters and top cells along the channel under the stack, the
partitions as their abstracts, and the M9 straps in pairs under the bump
columns. It does not show the 2,048 router markers that the ECO's eight
reroute passes left above lane 2's north-west corner.

Earlier figures against the targets
-----------------------------------

The README's table carries the latest runs. These rows give earlier figures,
and stage targets that it leaves out.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - bench runs
     - all pass
     - 11 of 11 at every level, and the stack's two port-bench runs
     - ``signoff run --only bench`` at every level, the stack's port bench in
       r11
   * - rate while pools refill from DRAM
     - none
     - 770 allocations and 622 frees a kilocycle, 148 refill reads in 1,500
       cycles
     - bench ``+test=workload``
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - lane 29/30 and 20/20, stack 29/30 and 19/20 with its port bench
       (28/30 and 15/20 at a release, where an extra bench does not count),
       top 30/30 and 18/20
     - r09, stack r11
   * - coverage
     - 90% of lines and branches
     - pass at every level, stack 99.2% of lines and 99.1% of branches
     - CI on 75e83b8, r09
   * - setup WNS in ``func`` at SS after placement
     - at least -56 ps (5% of 1.111 ns)
     - lane +37.3 ps, stack +19.3 ps, top +178.2 ps
     - r09, r09, r04
   * - stack setup WNS at global route
     - 
     - -1.6 ps (TNS -2.8 ps), no overflow
     - r10, r13
   * - starting utilization
     - lane 54%, stack 52%
     - 54.6%, 52.4%
     - r10
   * - port register skew, lane alone
     - 
     - 12.3 ps
     - r11
   * - top clock latency windows at the tree stage
     - lane pins 255 to 305 ps, stack 205 to 255 ps, own flops 460 to 560 ps
       at SS
     - lanes 277.0 to 298.4 ps, stack 239.6 ps, own flops 479.0 to 548.5 ps,
       and sign-off's clocks check passes
     - r16

Rebuild on a new machine
------------------------

Every level was rebuilt from RTL in r15 on a new build machine. Every stage
of the stack, its route and ECO included, and of the lane up to global route
repeated its earlier results at the Makefile's fixed thread counts. The lane's
detailed route at four threads did not: 4,790 markers after its first pass
against 4,871 in r13, so its later figures changed. The cause was not found.

Lane
----

The lane goes from RTL to GDS with the project's stages. Its whole
``signoff run signoff/fla_lane.toml --record`` on commit b8c01b5 ends SIGNOFF
PASS with 27 checks passed (r15), with 22.5 ps of setup and 5.5 ps of hold.
That hold lies within the 4 to 6 ps by which hold inside a block reads worse
in flat timing, so the flat timing must confirm it. ``runs/signoff.csv``
holds the run's figures. On the lane's final database of r15 the project's
checks pass: hold buffers 7.18% of cell area, SLVT 9.6% of cells,
utilization 54.6% and the scan flush of all four chains.

The lane keeps two ECO rounds.

Stack
-----

The stack was rebuilt from RTL in r13. Its route left 0 markers after twelve
passes, in 58 min with eight threads, the same as r10. The first ECO round
repaired 248 slew and load misses, gave each of the 69 loads of the two
shared ties a tie of its own, added 149 hold buffers and 2 delay cells at SS
and FF, and rerouted 556 nets to zero markers in fifteen passes. Since commit
960087d the stack's final files start from that round.

Its whole ``signoff run signoff/fla_stack.toml --record`` on that commit ends
SIGNOFF OPEN with 24 checks passed, drc, lvs, routing, ir, power and mutants
among them (r14). Three misses are listed:

- slack: setup -48.1 ps at SS on 91 endpoints (TNS -2.376 ns), the fetch
  register's read of the link table into the pools' next slots. About 41 ps
  of it is clock skew between the two registers (r12). Hold passes at every
  corner, so the row for the scan inputs' hold at SS is gone.
- clocks: clock slew at TT of 218.4 ps against 60 ps on 3,495 of 9,175
  register clock pins, the link table's. An entry's nine registers sit beside
  their bits' read trees, up to 57.5 by 54.0 um apart, so one gate's net
  carries 38.7 fF of wire (r10).
- electrical: 7 pins over the 320 ps slew limit at SS, worst 324.2 ps on
  link-table data inputs, and 4 at FF. The tie cell's 384 ps of r12 is gone.

On the stack's final database of r15 the project's checks pass: hold buffers
5.86%, SLVT 7.8%, utilization 52.4%, 10 chains flushed, and the four-state run
passes.

The second ECO round (repair on the first round's extracted parasitics: 17
cells resized, 1 slew buffer, 5 hold buffers) was stopped in r13 with one
marker left after 46 of its 64 reroute passes (2 h 10 min, one pass taking
21 min). The stack therefore takes one round.

Clock-gate split
~~~~~~~~~~~~~~~~

Splitting the small clock gates fixes the clock slew estimate wherever it is
done, but costs timing:

- at the tree stage, 146 ps at global route (r10);
- on the routed block, a reroute that did not converge (r11);
- after global placement (commit 93db3f1, not enabled), -124.0 ps of setup
  and -112.0 ps of hold at global route against -1.6 and -24.1 ps (r12). With
  clock nets allowed on M2 to M5 that global route read -67.6 ps, so the
  clock layers explain about half of the loss;
- in the ECO on the routed stack (r13), a buffer for each group of at most
  three registers within 30 um (1,813 buffers, 485 pad buffers out) left
  38,373 router markers after four passes of its reroute (1 h 10 min), and
  the run was stopped.

No level takes the split now. The next candidates are stronger gates, trees
under the gates with their branches balanced, or enable flops in place of
the per-entry gates. Any of these is an RTL change after freeze, with the
r10 to r13 reports as its reason.

The ECO stage
-------------

The ECO runs in rounds (``eco1`` from the route, ``eco`` from ``eco1``), each
on the parasitics extracted from the round before. The lane's final files
come from the second round and the stack's from the first.

- It locks unchanged cells and routes again only the nets whose pins changed
  or moved.
- It acts on slew and load misses, shared ties, and slack under 5 ps of setup
  or 6 ps of hold at SS or FF.
- Its global guides come from a global route of a copy without wires, in a
  session of its own (r12).
- It reads the constraints after the extracted parasitics, so that the port
  delays count from the same register as in sign-off.
- When the router stops on a pin without an access point (DRT-1231), the
  nets of the cells within 5 um of it come off and the route starts again. In
  the stack's second round of r13 that freed 846 nets and the route went on.

The repair still reads better than the routed result: on the stack by 62 ps
in r12 and by 68 ps in the first round of r13 (+20.1 ps on estimates,
-48.1 ps after the reroute).

Every reroute after an ECO session reloads the routed database and starts from
far more markers than the nets it changed would explain. The stack's second
round had 21,447 after the first pass for 64 changed and 846 freed nets, the
lane's 104 for 4 nets. The stack's link-table pin ``g_entry[105].link[7]/SE``
has no access point in every reroute from an ECO's database. The cause is not
known.

Top on the partitions' final views
----------------------------------

r16 built the top on commits e276b31 and fe6d5a4. The partitions' views now
give the stack's 69 tied AXI outputs their constant function
(``scripts/tie_functions.py``), so structure, crossings (the tied fields
listed as static) and constrained pass. Three other changes went in:

- The tree's hold repair gives the partitions' clock pins 30 ps more hold
  uncertainty, since hold into them read 11 to 39 ps worse after extraction
  than at the global route in r15.
- A strip repeater comes out when it leaves its sinks under 150 ps.
- The ECO legalizes its cells with a free site each side, and takes its
  reroute guides with the channel reserve.

The route left 88 markers. The ECO had 125 hold endpoints (r15: 738), added
330 cells (r15: 1,008) and rerouted 657 nets. The whole
``signoff run signoff/fla_top.toml --record`` on commit fe6d5a4 ends SIGNOFF
FAIL with 22 checks passed. Slack (+1.4 ps setup, +1.5 ps hold) and
electrical are among them, and failed only on their stale pending rows.
Commit 788345d removes those rows, and the whole run again after it ends
SIGNOFF OPEN with 25 checks passed. These stay open:

- routing (2,048 markers), drc (14 of 17 rule items, 369 markers) and lvs
  (61 shorts, one of them VDD to VSS), all above lane 2's north-west corner,
  where the channel under the stack meets the gap down to the strip. The
  ECO's detailed router takes up every net that has a guide, not only the
  changed ones (first pass 14,886 markers). Its guide sessions' five rounds of
  global route ended with congestion, where the global route stage's thirty
  do not. Commit 15cae82 gives them thirty rounds, and it has not been run.
- ir: 4.93% on VDD and 5.67% on VSS against 2.5%, the same as r15.
- levels: open on the stack's own OPEN run.

The project's checks on the top's final database of r16: the scan flush
passes, hold buffers take 6.31% of cell area, SLVT 4.5% of cells (882 of
19,681), and the six channels between partitions are at most 11.62 um wide.

IR drop and the feed straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop analysis draws a partition's current at the centre of its supply
pins, 7.6 um (lanes, VDD) and 14.2 um (stack, VSS) from the rail's nearest M8
strap. Of the three feed straps asked for there, pdngen drew one, without a
warning.

A scratch ir run that read 1.67% and 2.43% ran on a grid that had lost most
of its M8 and M9 straps when it was rebuilt on the routed database, and that
reading is void.

In single-strap trials pdngen dropped a strap 1.54 um from its neighbour and
drew one 3.04 um away. Commit 18f3c4e keeps 3.0 um between M8 straps and
fails the stage when a strap is missing. Run alone on the floorplan, that
stage draws a VDD strap 0.59 um from the lanes' pin centre and a VSS strap
7.28 um from the stack's. The top has not been rebuilt with it.

Flat timing
-----------

Flat timing across the hierarchy on the final databases of r16 misses in both
modes at both corners:

- setup -48.1 ps at SS, the stack's own fetch path (TNS -2,378.8 ps), and
  -2.6 ps on ``axi_rvalid`` into the stack's refill gate (r15: -91.2 ps);
- hold -6.5 ps at FF (TNS -224.2 ps) from the top's fill registers into
  lanes 2 and 3;
- clock insertion 612.8 ps at SS against 595 ps, at a link-table register;
- skew 155.6 ps at SS and 123.9 ps at FF against 100 ps;
- the latency windows of the top's own registers (from 428.0 ps at SS), of
  lane 3's pin (314.3 ps at SS) and of the partitions' inside.

CI
--

``.ci/run`` passed all 17 of its steps in a fresh clone of commit 99f8193
with an empty HOME (r16). The commits after it changed the README and the
specification's wording, and sign-off's design check passed again on the
changed text. The testbench builds in under a minute.

Known weaknesses
----------------

- Five mutants survive the benches (stack 16, 90, 92, 93 and 96 are caught
  by the stack's port bench since r11). The mutant notes in ``doc/`` settle
  each one:

  - stack 4 (a lost reset of the spill search register) and lane 4 (the reset
    value of the pop pool register) are equivalent wherever their outputs are
    read, by the proofs ``stack_4`` and ``lane_4`` in ``tb/proofs``. Stack 4's
    proof assumes resets of two cycles or more, which the top's reset control
    gives the stack by reading of its RTL, not by proof;
  - top 105 (idle reads of bank group 1) changes only the banks' pins and read
    data while idle, by the reads of ``fla_stack`` and the proofs
    ``top_105_groups`` and ``top_105_pop_group``;
  - stack 109 (the phase of the key refresh) and top 101 (the order of pools
    among a lane's returns) change the lane order and a lane's return order
    within what the specification and the interface leave free, so they are
    neither equivalent nor caught. The bounded checks that showed them
    different were run by hand, and no script holds them.

  The proofs run in ``make checks`` (``check-proofs``), outside CI.

- The empty answers that the bench's dry-pool step relies on do not show at
  the top's ports. ``make check-cases`` runs that step on a stack that never
  answers pool 14 empty and requires it to fail there, so a change that leaves
  the step unreached is found by check-cases, not by CI. The stack's port
  bench repeats the case at the stack's ports and fails when no pop waits as
  the pool's mark falls or none comes after it.
- The flow read setup about 6 ps more optimistic than sign-off on the routed
  lane in r07 (r09: 3.5 against 0.9 ps; r10: 11.9 against 9.4 ps).
- The tree and global route stages report the TT clock slew only for a level
  that sets ``clock_slew_limit`` (the stack since r18), and they report
  rather than stop. The lane sets none.
- The tree, ECO, global route and GDS stages of every level share their
  common procedures (``flow/tree_helpers.tcl``, ``flow/eco_helpers.tcl``,
  ``flow/reserve.tcl`` and ``flow/fla_top/reserve.tcl``, ``flow/gds.py``),
  and the top's tree stage, its ECO and the flat timing script read the
  latency budgets with one reader (``flow/latency_budget.tcl``). The
  partitions' and the top's ECO keep their own guide sessions and reroute,
  and the lane's and the stack's grid scripts stay separate.
- ``optimize_mirroring`` picks different orientations from run to run with
  the same script and inputs (2 cells on the lane, 3 pads on the top), so the
  tree stage is not byte-reproducible and a repeated build reroutes.
- The top's own hand-off view keeps ``write_timing_model``'s input checks
  without derates, since its SDC's reference-pin delays on the AXI ports cannot be
  replaced in the view session. The derated checks' handling of a second
  clock has run on no design yet.
- The stack's TT clock slew report at the tree and global route stages counts
  the 8 bank clock pins, so it reads 9,183 pins where sign-off counts 9,175.
- The specification's floorplan section places the link table in the middle
  of the stack; r18 places it east of centre, against bank group 1. It also
  gives the lane 655 north pins, where the lane's abstract has 656 with
  ``clk``.
- The ECO's clock balance judges its pads on estimates for the nets it
  changes. Flat timing read a top built with it in r21, on a top whose ECO
  reroute had left hold at -75.4 ps, so the balance is not judged yet.
- The stack's ECO router report of r20 keeps 389 markers (181 of them
  shorts) that sign-off's routing, DRC (53 of 264 windows) and LVS checks do
  not find, and one short read in the final DEF names a net with no shape
  there. A whole reroute repeats the report exactly, so the markers follow
  the ECO's cell changes, not the routes; their cause is not known.
- The stack's inside clock latency misses its window at the tree stage of
  r20 (273.2 to 312.4 ps at SS against 255 to 305, 173.1 to 202.0 ps at FF
  against 153 to 183). The stack's clk pin sits at x 47.5 um of its south
  edge, and its port buffer drives about 108 um of wire to the register
  tree's root (80.6 ps at SS at global route), so the FF latency is 0.635 of
  the SS latency where the budget assumes 0.6.
- The top's ECO as a whole reroute (since 6fa4971) ended r21 with 3,263
  markers against the route's 1,158 and with worse timing than its repair's
  estimate (setup -25.8 ps, hold -75.4 ps at FF, 205 slew misses), so the
  ECO leaves the top worse than the route it starts from while the lane 2
  corner stays congested.
- Synthesis merged the four lanes' order registers, which hold equal values,
  into one set kept in ``u_lane_regs3`` (80 flops, found in r21). Lane 0's
  order bus then crossed the channel from above lane 3, the worst flat setup
  path of r21 (-75.5 ps at SS). A keep attribute holds the copies apart since
  839af1d, and the top of r22 was built with it.
- No lane can be placed mirrored at the top: its pins lie on M3 and M5 tracks
  whose offsets (0.009 on 0.036 um, 0.012 on 0.048 um) no position of a
  mirrored lane can meet on both layers (r21).
- The stack's FF inside-latency window is 30 ps wide and the stack's tree
  spreads 29.3 ps at FF in r21's flat timing, so a shift of its latency alone
  leaves no margin.
- The IR estimate of r20 (1.66% and 2.13%) did not hold on the top of r21
  (3.98% and 5.33%, at the stack); why the two differ is not known.
- The return chain's stages are kept apart only by the keep attribute on
  their output nets. The flow's synthesis kept them (r22), while a synthesis
  of the arbiter alone with other settings folded them back; the top's
  floorplan stage checks the netlist for it.
- In the chain, the lane choice reaches stage 1 from every lane's pending bit
  and the data come back east through two more stages in the same cycle,
  the worst setup path of r22 (-65.3 ps at SS after the ECO's reroute).
- The top's tree stage needed 2,584 hold buffers on the r22 partitions (r20:
  1,942) and its cap was raised to 15% of the cells; the hold-buffer share
  of the area is still judged by its own check.
- The router markers of r22's and the release's top lay over lane 0's
  return pins, where lanes 0 and 1's fill and order bits ran west from one
  shared strip repeater each. r24 gives each lane its own repeater and
  routes clean, on one build only.
- The release's stack (r23) read setup +9.6 ps against +15.9 ps in r22 from
  the same files, so a rebuilt partition's figures move by several ps.
- r24's sign-off ran without the partitions' own sign-off reports, so its
  power and IR figures leave out the partitions' current and its levels
  check fails. The IR estimate for r24's grid (1.76% and 1.95%) comes from
  sign-off's ir check on r22's routed top with only the grid rebuilt, and
  most of its gain rests on vias at the point where that check draws each
  partition's current.
- r24's flat timing used the final stages' parasitics, not sign-off's.
- The own clock balance adds about 400 pads at the tree stage and about 270
  at the ECO, judged on estimated and extracted wires, and the ECO keeps
  the clock wires only where its changes leave a net's pins alone.

- The full-chip hang of ``full_chip`` needs the last free slots to go to
  lane chunks rather than a refill, which depends on the AXI slave's random
  latency. On the RTL before the fix, 4 of seeds 1 to 40 hung (2, 5, 35 and
  40), so the bench runs seed 35, the one that matches the fault report.
  With the fix, seeds 1, 2, 5, 35 and 40 were run and pass.
- The bench's refund storm (``credit_backlog``) reaches about four refunds a
  lane in 524 cycles, far below a stripe refunded on every lane every 8
  cycles. The 320-cycle bound on a release's wait and the 12-bit owed
  amount rest on the reasoning in *Dolerite-FLA interface*, Quota, and no
  run shows the bound; the reference model allows that wait.
- While any pool has chunks in DRAM, lane chunks leave two free slots that no
  refill in flight keeps, so the stack then holds at most 510 chunks from
  the lanes. Without chunks in DRAM every slot is used (``merge``).
- A write response or read beat held over a core reset and delivered while a
  new transfer of the same channel is in flight pairs with that transfer, as
  the specification's weaknesses say; ``stray_read`` delivers them with
  nothing in flight.
- The mended credit counters give each of the 64 tenants a 12-bit owed
  amount and its own adder, about 7,400 more synthesized cells at the top
  (r25). One shared adder for the one refund a cycle, beside an incrementer
  a tenant for the wraps, would need fewer.
- The scan hop from the ``scan_in[29]`` port to ``u_lane_regs1.fill_data[27]``
  misses hold by 10.5 ps at SS in r25. The top's ECO read it at -7.4 ps at
  SS after its reroute, which follows its repair, and no stage repairs after
  the reroute.
