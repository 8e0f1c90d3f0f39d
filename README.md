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

![Stack after routing](runs/img/fla_stack_route.png)

![Top after two detailed-route passes, markers in cyan](runs/img/fla_top_route_markers.png)

The top after its clock tree (run r09, a scratch run on the stack's view from
global route): lanes 0 to 3 along the south edge, the stack partition north of
lanes 1 to 3 and 11.7 um east of the monitor keep-out (red) above lane 1, the
quota SRAM in the top's own region to the west. Below it, the routed lane of
run r11, with its two memories low so that the band under the top's pins on the
north edge is 17.2 um tall, and the routed stack of run r10 before any ECO,
its eight banks in two columns at each end and the logic between them. Last,
the top after two passes of its detailed route (r11, scratch, estimated
views), with the 9,925 markers left in cyan, most of them in the channel
under the stack.

## Targets and results

Figures come from the runs named in `runs/index.rst`. RTL freeze stands at
commit eb6d5b0 (run r09): from there an RTL change needs a reason from a
report, a review finding or a failing test. The top's bench is that of commit
b93bf67, the stack's port bench that of 8c627cf. The lane's layout figures
are from its whole sign-off run on commit 32d5b6b (run r11, ECO of the flow of
72bafb4 on the r10 route), the stack's from its build on the flow of commit
d98b77d (r10) and its ECO run of r11, and the top's from scratch runs on
estimated views (r10, r11). The SRAMs have typical-only Liberty views (derated 10% in
the constraints), so every timing and power figure that passes through them
is an estimate.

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
| lane sign-off timing, routed | setup and hold at least 0 | setup +15.6 ps at SS, hold +5.1 ps at FF | r11 |
| lane routing, DRC, LVS | clean | clean (0 router markers, kit deck and LVS pass) | r11 |
| lane power and static IR drop | drop at most 0.5% | 20.23 mW, 0.35% | r11 |
| stack setup WNS at global route | | -1.6 ps (TNS -2.8 ps), no overflow | r10 |
| top clock latency windows | lane pins 255 to 305 ps, stack 205 to 255 ps, own flops 460 to 560 ps at SS | at most 301.5, 245.9, 464.6 to 550.4 ps at global route (r10); with the r11 reserve and padding lane 3 at 324.4 ps and own flops up to 569.2 ps (estimates on scratch views) | r10, r11, open |
| hold buffers under 10% of cell area | | lane 7.27% (final), stack 5.68% (routed, before an ECO), top 5.73% (tree, scratch, r09) | r11, r10; stack and top final open |
| SLVT share | at most 35% of cells | lane 9.6% (final), stack 7.7% (routed) | r11, r10 |
| starting utilization | lane 54%, stack 52% | 54.6%, 52.4% | r10 |
| channels between partitions | at most 12 um | 10.8 um lanes, 11.6 um stack | r04 |
| clock insertion at most 595 ps, skew at most 100 ps | flat, both corners | lane alone: port register skew 12.3 ps; flat not measured | r11, open |
| sign-off (`signoff run`, every level) | SIGNOFF PASS | lane: SIGNOFF PASS (r11); stack: whole run before its ECO fails slack, electrical, clocks (r09), and clocks and electrical still fail on the r10 route; its r11 ECO did not finish its reroute; top not routed | r11, open |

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
  clone of commit 72bafb4 with an empty HOME (1,148 s for the stack's flow
  step); the commits after it change the top's global route script, the
  README, the run records, their pictures and `signoff/pending`.
- The project's own checks (`make checks`), each seen failing on its planted
  fault (`make check-cases`). On the lane's final database the hold-buffer,
  SLVT, utilization and scan-flush checks pass (r11), and the four-state
  check passes (r10).
- The lane goes from RTL to GDS with the project's stages, and its whole
  `signoff run signoff/fla_lane.toml --record` on commit 32d5b6b ends SIGNOFF
  PASS with 27 checks passed (run r11, its ECO run again on the flow of
  72bafb4), with 15.6 ps of setup and 5.1 ps of hold. The hold is within the
  4 to 6 ps by which hold inside a block reads worse in flat timing, so the
  flat timing must confirm it. `runs/signoff.csv` holds that run's figures.
- `make handoff-fla_lane` (and `fla_stack`) builds a partition's GDS, LEF,
  Liberty at each corner, netlist, SPEF and SDC. `make signoff` builds every
  level and runs each level's whole sign-off and every project check.

Open (see `signoff/pending` and `runs/index.rst`):

- The design is not signed off: the stack and the top have no whole
  `signoff run` after an ECO yet.
- The stack's routed database is that of r10 (flow of commit d98b77d: global
  route -1.6 ps with no overflow, detailed route at zero markers in twelve
  passes, 3 h 01 min with eight threads). Routed, the flow reads setup at
  -106.5 ps and hold at -27.4 ps. Its r10 ECO timed new nets on wire-load
  models and ended at -216.8 ps of setup; that ECO's database is not used.
- On that routed database, `signoff run --only clocks,electrical` (r10)
  fails electrical on 242 logic pins over 320 ps at SS (worst 501 ps) and one
  pin 0.01 fF over its capacitance limit, and clocks on the link table's
  clock slew at TT (215.4 ps against 60 ps on 3,496 of 9,175 register clock
  pins). An entry's nine registers sit beside their bits' read trees, up to
  57.5 by 54.0 um apart, so one gate's net carries 38.7 fF of wire. Cloning
  the gates at the tree stage cost 146 ps at global route (r10).
- The ECO stage (commits 412cf5d and 72bafb4, run r11) now estimates every
  net before it reads the extracted SPEF, so that the nets the repair changes
  are timed on estimated wires, aims the setup repair 15 ps past its margin,
  and clones each small clock gate for every further 20 um group of its
  registers on the routed block. On the r10 stack it made 1,198 clones and
  repaired setup to +20.1 ps in its reading, with 136 buffers for 66 slew and
  load misses and 414 hold buffers (one scan input left at -21.8 ps). The
  3,930 nets that it touched, all in the link table's region, gave the
  detailed router 68,049 markers at 60% of its first pass, and the run was
  killed for memory beside the top's route. A second run ended its first
  pass at 124,624 markers after 37.4 minutes (peak 25.4 GB), nearly three
  times the 43,722 of the stack's whole first route, so the clones must move
  into placement (see r11). The stack has no database after an ECO, no views
  from one and no whole sign-off after one.
- The ECO stage locks unchanged cells and routes again only the nets whose
  pins changed or moved, and runs on slew and load misses, on slack under
  5 ps of setup or 6 ps of hold, and on spread clock gates. Each of its route
  passes still visits the whole block. Its global guides come from an
  incremental route, or after clones from a global route of a copy without
  wires in a session of its own, since the router counts routed wires as
  blockages.
- The top reached zero overflow at global route in scratch runs on estimated
  views (r10), once M6 over the lanes is counted whole: the global router had
  halved it because VIA67 is wider than 0.8 of M6's pitch and the lanes'
  abstracts block M5. Its detailed route does not converge yet (r11). Most
  markers lay among the registers of the channel under the stack, whose rows
  are 55 to 75% full, under about 200 bus nets on M2 and 220 on M4. A 15%
  reserve on M2 and M3 and a free site beside every cell (commit b48d3b2) took
  the markers from 22,080 to 9,925 after two passes, 7,585 of them still in
  the channel, mostly on M4; the run was stopped. That global route puts lane
  3's clock pin at 324.4 ps at SS (window 255 to 305 ps) and the top's own
  registers up to 569.2 ps (window up to 560 ps), estimates. The strip under
  the lanes has about 600 free tracks that the global router does not reach.
  The top has no GDS and no sign-off run.
- The top's tree script repeats helper procedures of the partitions' tree
  script (`sta_pin`, `ungated_leaves`, `mean`, `group_loads`, the scan-enable
  tree), its global route and GDS scripts repeat the partitions' with other
  settings, and its budget reader repeats the flat-timing script's.
- The top's M8 and M9 mesh (1.6 um straps every 12.96 um) does not yet follow
  the bump map of the specification, and the drop through the six-row vias to
  the lanes is not checked.
- Flat timing across the hierarchy, and the hold buffers of the stack and the
  top, are not measured on routed databases (`signoff/pending`).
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
| `make gds-fla_top` | the top from placement to GDS (in progress, see above) |
| `signoff run signoff/fla_top.toml` | the whole sign-off of a level (also `fla_lane`, `fla_stack`) |

`build/` holds every result and is made anew by `make`; each stage is redone
when the content of its inputs changes.
