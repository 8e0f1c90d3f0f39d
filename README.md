# Dolerite-FLA

Dolerite-FLA is the extent free-list allocator of a storage-array controller.
It hands out and takes back 32-bit extent pointers for four host lanes, one
allocate and one free a lane a cycle at 900 MHz. Free pointers are kept in 16
pools, each a linked stack of eight-pointer chunks whose top is on chip and
whose rest is in DRAM behind a 256-bit AXI4 port. The block is built in ASAP7
in two levels: four lane partitions (`fla_lane`), one stack partition
(`fla_stack`) and the top (`fla_top`) with tenant quota, arbitration and the
register ring, 17 SRAMs in all.

![Top level after placement](runs/img/fla_top_place.png)

![Lane after routing](runs/img/fla_lane_final.png)

The top after placement (run r04): lanes 0 to 3 along the south edge, the stack
partition north of lanes 1 to 3, the monitor keep-out in red above lane 1, the
quota SRAM in the top's own region to the west. Below it, the routed lane of
run r08, with its two memories low so that the band under the top's pins on the
north edge is 17.2 um tall.

## Targets and results

Figures come from the runs named in `runs/index.rst`. The RTL is that of
commit 9d967db (the empty fill), unchanged since, and the bench that of commit
decc03e. The lane's layout figures are from its whole sign-off run (r08) on
that RTL; r07 holds the same checks on the lane just before the empty fill.
The SRAMs have typical-only Liberty views (derated 10% in the constraints), so
every timing and power figure that passes through them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| allocations a cycle, four lanes | at least 4000 a kilocycle | 4000 | bench `+test=workload` |
| frees a cycle, four lanes | at least 4000 a kilocycle | 4000 | bench `+test=workload` |
| first allocate response on a hit | at most 10 cycles | 10 | bench `+test=workload` |
| rate while pools refill from DRAM | (no limit) | 770 allocations, 622 frees a kilocycle, 147 refill reads in 1,500 cycles | bench `+test=workload` |
| bench runs | all pass | 11 of 11 | `signoff --only bench`, every level |
| mutants caught | 26 of 30, 14 of 20 in control | lane 29/30 and 20/20, stack 26/30 and 15/20, top 28/30 and 18/20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | pass at every level (99.1 to 100% of lines) | `signoff --only coverage` |
| setup WNS in `func` at SS after placement | at least -56 ps (5% of 1.111 ns) | lane +45.9 ps, stack +21.9 ps, top +178.2 ps | r08, r08, r04 |
| lane sign-off timing, routed | setup and hold at least 0 | setup +0.4 ps at SS, hold +3.0 ps at FF | r08 |
| lane routing, DRC, LVS | clean | clean (0 router markers, kit deck and LVS pass) | r08 |
| lane power and static IR drop | drop at most 0.5% | 20.2 mW, 0.35% | r08 |
| stack setup WNS at global route | | -33.4 ps (TNS -1,462 ps), no overflow | r08 |
| top clock latency windows | lane pins 255 to 305 ps, stack 205 to 255 ps, own flops 460 to 560 ps at SS | 272 to 289, 241, 493 to 547 ps (estimated parasitics) | top back end in progress |
| hold buffers under 10% of cell area | | lane 4.47% (final, r07); top 4.6% after its tree, with a stand-in stack view | r07, open |
| SLVT share | at most 35% of cells | lane 9.0% (final), stack 6.5% (tree) | r07, r08 |
| starting utilization | lane 54%, stack 52% | 54.2%, 52.0% | r02, r03 |
| channels between partitions | at most 12 um | 10.8 um lanes, 11.6 um stack | r04 |
| clock insertion at most 595 ps, skew at most 100 ps | flat, both corners | lane alone: 220.5 ps, skew 21.8 ps; flat not measured | r08, open |
| sign-off (`signoff run`, every level) | SIGNOFF PASS | lane: SIGNOFF PASS; stack and top not reached | r08, open |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
  integration notes (`doc/integration.rst`).
- RTL of every unit at full size with `POOLS` = 16 (run r01). A lane could
  deadlock with both of its pops waiting on pools that had run dry; the stack
  now answers such a pop with an empty fill (`fill_empty`), and the `dram`
  run that found it passes.
- The self-checking testbench: all eleven runs pass at every level, and the
  workload run meets the throughput and latency goals. It builds in under a
  minute. Mutants run in CI (`.ci/run`).
- Coverage passes at every level.
- The project's own checks (`make checks`), each seen failing on its planted
  fault (`make check-cases`). On the lane's final database the hold-buffer,
  SLVT and scan-flush checks pass.
- The lane goes from RTL to GDS with the project's stages, and its whole
  `signoff run signoff/fla_lane.toml` on this RTL ends SIGNOFF PASS with 27
  checks passed (run r08): bench, gate-level bench, mutants, coverage, logic
  equivalence, routing, DRC, LVS, power, IR drop and every timing check. Its
  figures are recorded in `runs/signoff.csv`, written by that run's
  `--record`.

Open (see `signoff/pending` and `runs/index.rst`):

- The design is not signed off: the stack and the top have no whole
  `signoff run` yet.
- The lane's setup passes sign-off by only 0.4 ps at SS, and its database
  after the clock tree was lost, so `make` rebuilds it from the tree on.
- The stack reaches global route on this RTL at -33.4 ps (TNS -1,462 ps) with
  no overflow (r08). Its misses run from the pop register's pool into the pop
  queues. Its detailed route is slow: a first attempt on the RTL before the
  empty fill had 34,499 markers after its first pass, and placement packs the
  link table's region to 70 to 80%. The stack has no GDS yet.
- The top has clock trees that meet the latency budget on estimated
  parasitics, but its global route overflows beside the monitor keep-out,
  where about 1,000 nets cross a 4.3 um gap between the keep-out and the
  stack. Widening that gap is the next floorplan change. The top has no
  detailed route or GDS yet, and its tree and ECO scripts repeat parts of the
  partitions' scripts.
- Flat timing across the hierarchy, and hold buffers of the stack and the top,
  are not measured on routed databases (`signoff/pending`).
- Mutants that survive and have no test yet: in the stack an empty answer to a
  pool that is not dry (survivor 19, not seen at the top's ports), the
  empty-answer arbiter's fairness (10), the pop hold-off during a push to a
  reserved slot (16) and a lost reset that reloads anyway (4); at the top a
  refill count bit and the lane 2 return order (1, 101), which an earlier
  check caught only through a timing fault of its own, since fixed.
- The flow reads setup about 6 ps more optimistic than sign-off on the routed
  lane (r07), and its ECO stage repairs only its own misses.
- No RTL freeze yet: the stack's pop loop still misses at global route.

## Tools
## Tools

The project needs, on PATH: `signoff` (the project's sign-off command; only
its SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
OpenSTA (`sta`). The ASAP7 kit is used where the flow installs it, and none of
its files are copied here.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench and mutants at every level, the stack flow through global placement with its early run and the floorplan check, and early runs of the lane and top |
| `make place-fla_lane` (also `fla_stack`, `fla_top`) | synthesis, floorplan, grid, scan swap and placement of one level |
| `make partitions` | both partitions placed, with their views for the top |
| `make gds-fla_lane views-fla_lane` (also `fla_stack`) | a partition through its tree, routing, ECO, fill, final files, GDS and its views at every corner |
| `make gds-fla_top` | the top from placement to GDS (in progress, see above) |
| `signoff run signoff/fla_top.toml` | the whole sign-off of a level (also `fla_lane`, `fla_stack`) |

`build/` holds every result and is made anew by `make`; each stage is redone
when the content of its inputs changes.
