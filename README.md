# Dolerite-FLA

Dolerite-FLA is the extent free-list allocator of a storage-array controller.
It hands out and takes back 32-bit extent pointers for four host lanes, one
allocate and one free a lane a cycle at 900 MHz. Free pointers are kept in 16
pools, each a linked stack of eight-pointer chunks whose top is on chip and
whose rest is in DRAM behind a 256-bit AXI4 port. The block is built in ASAP7
in two levels: four lane partitions (`fla_lane`), one stack partition
(`fla_stack`) and the top (`fla_top`) with tenant quota, arbitration and the
register ring, 17 SRAMs in all.

![Top level after its clock tree](runs/img/fla_top_cts.png)

![Lane after routing](runs/img/fla_lane_final.png)

![Stack after its ECO](runs/img/fla_stack_final.png)

![Top after its ECO, on the partitions' final views](runs/img/fla_top_final.png)

The top after its clock tree (run r09, a scratch run on the stack's view from
global route): lanes 0 to 3 along the south edge, the stack partition north of
lanes 1 to 3 and 11.7 um east of the monitor keep-out (red) above lane 1, the
quota SRAM in the top's own region to the west. Below it, the routed lane of
run r13, with its two memories low so that the band under the top's pins on the
north edge is 17.2 um tall, and the stack's final database of run r12 (its
r10 route after the ECO), its eight banks in two columns at each end and the
logic between them. Last, the top after its ECO (r15, on the partitions' final
views): strip repeaters and top cells along the channel under the stack, the
partitions as their abstracts, and the M9 straps in pairs under the bump
columns of the specification. The picture does not show the 3,850 router
markers that the ECO's eight reroute passes left in that channel.

## Targets and results

Figures come from the runs named in `runs/index.rst`. RTL freeze stands at
commit eb6d5b0 (run r09): from there an RTL change needs a reason from a
report, a review finding or a failing test. The top's bench is that of commit
b93bf67, the stack's port bench that of 8c627cf. Every level was rebuilt from
RTL in r15 on a new build machine. The lane's layout figures are from its
whole sign-off run on commit b8c01b5 (r15). The stack's come from its whole
sign-off run on commit 960087d (r14, recorded), which r15 repeated on commit
45ab852 with the same figures, and the figures of its route and ECO from r13
and r15, which agree. The top's come from its
whole sign-off run on commit bce2699 (r15, recorded), on the partitions'
final views. The SRAMs have typical-only Liberty views (derated 10% in the
constraints), so every timing and power figure that passes through them is an
estimate.

| target | limit | measured | run |
|---|---|---|---|
| allocations a cycle, four lanes | at least 4000 a kilocycle | 4000 | bench `+test=workload` |
| frees a cycle, four lanes | at least 4000 a kilocycle | 4000 | bench `+test=workload` |
| first allocate response on a hit | at most 10 cycles | 10 | bench `+test=workload` |
| rate while pools refill from DRAM | (no limit) | 770 allocations, 622 frees a kilocycle, 148 refill reads in 1,500 cycles | bench `+test=workload` |
| bench runs | all pass | 11 of 11 at every level, and the stack's two port-bench runs | `signoff --only bench`, every level; stack port bench r11 |
| mutants caught | 26 of 30, 14 of 20 in control | lane 29/30 and 20/20, stack 29/30 and 19/20 with its port bench (28/30 and 15/20 at a release, where an extra bench does not count), top 30/30 and 18/20 | r09; stack r11 |
| coverage | 90% of lines and branches | pass at every level; stack 99.2% of lines, 99.1% of branches | CI on 75e83b8, r09 |
| setup WNS in `func` at SS after placement | at least -56 ps (5% of 1.111 ns) | lane +37.3 ps, stack +19.3 ps, top +178.2 ps | r09, r09, r04 |
| lane sign-off timing, routed | setup and hold at least 0 | setup +22.5 ps at SS, hold +5.5 ps | r15 |
| lane routing, DRC, LVS | clean | clean (0 router markers, kit deck and LVS pass) | r15 |
| lane power and static IR drop | drop at most 0.5% | 20.23 mW, 0.35% | r15 |
| stack setup WNS at global route | | -1.6 ps (TNS -2.8 ps), no overflow | r10, r13 |
| stack sign-off timing, routed | setup and hold at least 0 | setup -48.1 ps at SS (91 endpoints, TNS -2.376 ns), hold +5.0 ps at FF | r14, r15, open |
| stack routing, DRC, LVS, IR | clean | 0 router markers after the first ECO round; drc, lvs, routing and ir pass | r14, r15 |
| top sign-off timing, routed | setup and hold at least 0 | setup -12.2 ps at SS (2 endpoints), hold +4.5 ps | r15, open |
| top routing, DRC, LVS | clean | 3,850 router markers, 13 deck rule items and 60 shorts, in the channel under the stack | r15, open |
| top static IR drop, fed at the bumps | at most 2.5% | 4.93% on VDD, 5.67% on VSS | r15, open |
| top clock latency windows | lane pins 255 to 305 ps, stack 205 to 255 ps, own flops 460 to 560 ps at SS | met at the tree stage on the final views (lanes 276.8 to 298.1 ps, stack 240.2 ps, own flops 478.4 to 536.1 ps), and sign-off's clocks check passes; flat timing on the routed levels misses (below) | r15, open |
| hold buffers under 10% of cell area | | lane 7.18% (final), stack 5.86% (final, r14 and r15), top 6.32% (final) | r15 |
| SLVT share | at most 35% of cells | lane 9.6% (final), stack 7.8% (final), top 4.5% (final) | r15, r15, r15 |
| starting utilization | lane 54%, stack 52% | 54.6%, 52.4% | r10 |
| channels between partitions | at most 12 um | 6 channels, the widest 11.62 um | r15 |
| clock insertion at most 595 ps, skew at most 100 ps | flat, both corners | flat timing on the final databases: insertion 616.0 ps at SS, skew 161.3 ps at SS and 132.5 ps at FF; lane alone: port register skew 12.3 ps | r15, r11, open |
| sign-off (`signoff run`, every level) | SIGNOFF PASS | lane: SIGNOFF PASS on commit b8c01b5 (r15); stack: SIGNOFF OPEN on commit 960087d, 24 checks passed, slack, clocks and electrical listed (r14); top: SIGNOFF FAIL on commit bce2699 (19 checks passed), and SIGNOFF OPEN on commit e543782 once its misses were listed (20 passed, the record among them) (r15) | r15, r14, open |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
  integration notes (`doc/integration.rst`).
- RTL of every unit at full size with `POOLS` = 16, frozen at eb6d5b0 (r09).
- The self-checking testbench: all eleven runs pass at every level, and the
  workload run meets the throughput and latency goals. It builds in under a
  minute. The stack also has a port bench of its own (two runs). Mutants and
  coverage run in CI (`.ci/run`), which passed all 17 of its steps in a fresh
  clone of commit 1720738 with an empty HOME (r15); the commits after it
  change the README and the run records.
- The project's own checks (`make checks`), each seen failing on its planted
  fault (`make check-cases`). On the lane's final database of r15 the
  hold-buffer (7.18%), SLVT (9.6%), utilization (54.6%) and scan-flush
  checks pass; on the stack's of r15 they pass too (5.86%, 7.8%, 52.4%,
  10 chains flushed), as does the four-state run.
- On a new build machine (r15) every stage of the stack, its route and ECO
  included, and of the lane up to global route repeated its earlier results
  at the Makefile's fixed thread counts. The lane's detailed route at four
  threads did not (4,790 markers after its first pass against 4,871 in r13),
  so its later figures changed; the cause was not found.
- The lane goes from RTL to GDS with the project's stages, and its whole
  `signoff run signoff/fla_lane.toml --record` on commit b8c01b5 ends SIGNOFF
  PASS with 27 checks passed (run r15, rebuilt from RTL with the two-round
  ECO), with 22.5 ps of setup and 5.5 ps of hold. The hold is within the
  4 to 6 ps by which hold inside a block reads worse in flat timing, so the
  flat timing must confirm it. `runs/signoff.csv` holds that run's figures.
- `make handoff-fla_lane` (and `fla_stack`) builds a partition's GDS, LEF,
  Liberty at each corner, netlist, SPEF and SDC. `make signoff` builds every
  level and runs each level's whole sign-off and every project check.

Open (see `signoff/pending` and `runs/index.rst`):

- The design is not signed off: the stack's whole `signoff run` ends
  SIGNOFF OPEN on three listed misses, and the top's SIGNOFF FAIL on the
  partitions' final views (r15; its failed items are now listed, below).
- The stack was rebuilt from RTL in r13 (route: 0 markers after twelve passes,
  58 min with eight threads, the same as r10). The first ECO round repaired
  248 slew and load misses, gave each of the 69 loads of the two shared ties
  a tie of its own, added 149 hold buffers and 2 delay cells at SS and FF,
  and rerouted 556 nets to zero markers in fifteen passes. Since commit
  960087d the stack's final files start from that round. Its whole
  `signoff run signoff/fla_stack.toml --record` on that commit ends SIGNOFF
  OPEN with 24 checks passed, drc, lvs, routing, ir, power and mutants among
  them (r14):
  - slack: setup -48.1 ps at SS on 91 endpoints (TNS -2.376 ns), the fetch
    register's read of the link table into the pools' next slots, of which
    about 41 ps is clock skew between the two registers (r12); hold passes at
    every corner, so the row for the scan inputs' hold at SS is gone;
  - clocks: clock slew at TT of 218.4 ps against 60 ps on 3,495 of 9,175
    register clock pins, the link table's. An entry's nine registers sit
    beside their bits' read trees, up to 57.5 by 54.0 um apart, so one gate's
    net carries 38.7 fF of wire (r10);
  - electrical: 7 pins over the 320 ps slew limit at SS, worst 324.2 ps on
    link-table data inputs, and 4 at FF; the tie cell's 384 ps of r12 is gone.
  The second round (repair on the first round's extracted parasitics: 17
  cells resized, 1 slew buffer, 5 hold buffers) was stopped in r13 with one
  marker left after 46 of its 64 reroute passes (2 h 10 min; one pass took
  21 min), so the stack takes one round; the lane keeps two.
- Splitting the small clock gates fixes the clock slew estimate wherever it is
  done, but costs timing: at the tree stage 146 ps at global route (r10), on
  the routed block a reroute that did not converge (r11), and after global
  placement (commit 93db3f1, not enabled) -124.0 ps of setup and -112.0 ps of
  hold at global route against -1.6 and -24.1 ps (r12). With clock nets
  allowed on M2 to M5 that global route read -67.6 ps, so the clock layers
  explain about half of the loss. In the ECO on the routed stack (r13), a
  buffer for each group of at most three registers within 30 um (1,813
  buffers, 485 pad buffers out) left 38,373 router markers after four passes
  of its reroute (1 h 10 min), and the run was stopped; no level takes the
  split now. The next candidates are stronger gates, trees under the gates
  with their branches balanced, or enable flops in place of the per-entry
  gates (after freeze, with the r10 to r13 reports as the reason).
- The ECO stage runs in rounds (`eco1` from the route, `eco` from `eco1`),
  each on the parasitics extracted from the round before; the lane's final
  files come from the second round, the stack's from the first. It locks
  unchanged cells and routes again only the nets whose pins changed or moved,
  and runs on slew and load misses, shared ties and slack under 5 ps of setup
  or 6 ps of hold at SS or FF. Its global guides come from a global route of
  a copy without wires in a session of its own (r12). It reads the
  constraints after the extracted parasitics, so that the port delays count
  from the same register as in sign-off. When the router stops on a pin
  without an access point (DRT-1231), the nets of the cells within 5 um of it
  come off and the route starts again; in the stack's second round of r13
  that freed 846 nets and the route went on. The repair still reads better
  than the routed result: on the stack by 62 ps in r12 and by 68 ps in the
  first round of r13 (+20.1 ps on estimates, -48.1 ps after the reroute).
- Every reroute after an ECO session reloads the routed database and starts
  from far more markers than the nets it changed would explain (the stack's
  second round: 21,447 after the first pass for 64 changed and 846 freed
  nets; the lane's: 104 for 4 nets), and the stack's link-table pin
  `g_entry[105].link[7]/SE` has no access point in every reroute from an
  ECO's database. The cause is not known.
- The top on the partitions' final views (r15, commit bce2699): the tree
  meets every latency window at both corners; the route left 133 markers;
  the ECO repaired 400 slew and load misses and hold (829 hold buffers),
  rerouted 2,014 nets and left 3,850 markers after eight passes, nearly all
  in the channel under the stack at x 160 to 220 um. Its whole
  `signoff run signoff/fla_top.toml --record` ends SIGNOFF FAIL with 19
  checks passed (clocks, power, mutants, coverage, bench and gatesim among
  them); commit e543782 lists each failed item in `signoff/pending`, and the
  whole run again on that commit ends SIGNOFF OPEN with 20 checks passed:
  - routing (3,850 markers), drc (13 of 16 rule items) and lvs (60 shorts,
    one of them VDD to VSS), all from the channel's markers;
  - ir: 4.93% on VDD and 5.67% on VSS against 2.5%, now fed at the 486
    points of the specification's bump map, whose M8 and M9 mesh the top
    draws since commit b8c01b5 (fed over every top strap before: 1.48% in
    r13). The mesh reaches the stack only through the M7 straps over it, and
    the lanes through six-row via stacks;
  - slack: setup -12.2 ps on 2 endpoints (out of lane 0 into `ret_ready`),
    since the top's ECO repairs no setup; hold +4.5 ps;
  - electrical: 4 scan-enable and strip buffers over the 320 ps slew limit,
    up to 453.6 ps;
  - structure, crossings and constrained: the stack's 69 tied AXI outputs
    have no arc and no function in its Liberty views (write_timing_model),
    so at the top they are driven by the partition, unconstrained and read
    as asynchronous; the `[[allow]]` entries for them match nothing there.
  The levels check is open on the stack's own OPEN run.
- The top's tree script repeats helper procedures of the partitions' tree
  script (`sta_pin`, `ungated_leaves`, `mean`, `group_loads`, the scan-enable
  tree), its global route and GDS scripts repeat the partitions' with other
  settings, and its budget reader repeats the flat-timing script's.
- Flat timing across the hierarchy on the final databases of r15 misses in
  both modes at both corners: setup -91.2 ps at SS on `axi_rvalid` into the
  stack's refill gate (TNS -3,304.8 ps with the stack's own misses) and
  -15.6 ps out of lane 0, hold -3.5 ps at FF into lanes 2 and 3 and the
  stack, clock insertion 616.0 ps at SS against 595 ps at a link-table
  register, skew 161.3 ps at SS and 132.5 ps at FF against 100 ps, and the
  latency windows of the top's own registers (from 425.4 ps at SS), lane 3's
  pin (315.9 ps at SS) and the partitions' inside.
- Mutants that survive without a test, each for a stated reason (stack 16,
  90, 92, 93 and 96 are caught by the stack's port bench since r11):
  - stack 4, a lost reset of the spill search register, which reloads every
    cycle from a value that is zero after the first reset edge, while every
    spill request and pool count is reset, so no output changes;
  - stack 109, the phase of the key refresh counter, which changes which two
    pools get a fresh key in a cycle but not the rate or the key age that the
    specification fixes;
  - lane 4, the reset value of the pop pool register, which differs only
    before the first pop, while its valid is low;
  - top 101, the order of pools among a lane's returns, which the interface
    leaves free;
  - top 105, idle bank reads whose data no register loads.
- The bench's dry-pool step relies on one lane's pop reaching the stack after
  the pool's mark has fallen, which the bench cannot see at the ports, so a
  timing change could leave it unreached without a failure.
- The flow read setup about 6 ps more optimistic than sign-off on the routed
  lane in r07 (r09: 3.5 against 0.9 ps; r10: 11.9 against 9.4 ps).
- The tree stage's slew at TT is not checked by the flow: the r10 stack's
  tree stage estimated 2,506 register clock pins over 60 ps at TT, which only
  sign-off found after routing.

## Tools

The project needs, on PATH: `signoff` (the project's sign-off command; only
its SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
OpenSTA (`sta`). The ASAP7 kit is used where the flow installs it, and none of
its files are copied here.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage at every level, the stack flow through global placement with its early run and the floorplan check, and early runs of the lane and top |
| `make place-fla_lane` (also `fla_stack`, `fla_top`) | synthesis, floorplan, grid, scan swap and placement of one level |
| `make partitions` | both partitions placed, with their views for the top |
| `make gds-fla_lane views-fla_lane` (also `fla_stack`) | a partition through its tree, routing, ECO, fill, final files, GDS and its views at every corner |
| `make gds-fla_top` | the top from placement to GDS on the partitions' final views (not clean yet, see above) |
| `signoff run signoff/fla_top.toml` | the whole sign-off of a level (also `fla_lane`, `fla_stack`) |

`build/` holds every result and is made anew by `make`; each stage is redone
when the content of its inputs changes.
