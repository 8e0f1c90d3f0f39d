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

![Top after five detailed-route passes, markers in cyan](runs/img/fla_top_route_final.png)

The top after its clock tree (run r09, a scratch run on the stack's view from
global route): lanes 0 to 3 along the south edge, the stack partition north of
lanes 1 to 3 and 11.7 um east of the monitor keep-out (red) above lane 1, the
quota SRAM in the top's own region to the west. Below it, the routed lane of
run r11, with its two memories low so that the band under the top's pins on the
north edge is 17.2 um tall, and the stack's final database of run r12 (its
r10 route after the ECO), its eight banks in two columns at each end and the
logic between them. Last,
the top after five passes of its detailed route (r12, scratch, estimated
views), with the 1,379 markers left in cyan, nearly all of them in the
channel between the stack's west end and lane 2.

## Targets and results

Figures come from the runs named in `runs/index.rst`. RTL freeze stands at
commit eb6d5b0 (run r09): from there an RTL change needs a reason from a
report, a review finding or a failing test. The top's bench is that of commit
b93bf67, the stack's port bench that of 8c627cf. The lane's layout figures
are from its whole sign-off run on commit 32d5b6b (run r11, ECO of the flow of
72bafb4 on the r10 route), the stack's from its whole sign-off run on commit
7acfc90 (run r12, the ECO of that commit on the r10 route of commit d98b77d),
and the top's from scratch runs on estimated views (r10 to r12). The SRAMs have typical-only Liberty views (derated 10% in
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
| lane sign-off timing, routed | setup and hold at least 0 | setup +16.9 ps at SS, hold +5.9 ps | r13 |
| lane routing, DRC, LVS | clean | clean (0 router markers, kit deck and LVS pass) | r13 |
| lane power and static IR drop | drop at most 0.5% | 20.23 mW, 0.35% | r13 |
| stack setup WNS at global route | | -1.6 ps (TNS -2.8 ps), no overflow | r10 |
| stack sign-off timing, routed | setup and hold at least 0 | setup -42.2 ps at SS (80 endpoints), hold -7.6 ps at SS (2 scan inputs), hold at FF met | r12, open |
| stack routing, DRC, LVS, IR | clean | 0 router markers after the ECO, drc (53 sampled windows), lvs and ir pass; 81.6 mW | r12 |
| top clock latency windows | lane pins 255 to 305 ps, stack 205 to 255 ps, own flops 460 to 560 ps at SS | met at global route (r12: lanes at most 299.8 ps, own flops 461.0 to 535.8 ps); extracted after routing, own flops from 417.1 ps and lane 3 at 312.9 ps (estimates on scratch views) | r12, open |
| hold buffers under 10% of cell area | | lane 7.17% (final), stack 5.85% (final), top 5.73% (tree, scratch, r09) | r13, r12; top final open |
| SLVT share | at most 35% of cells | lane 9.6% (final), stack 7.8% (final) | r13, r12 |
| starting utilization | lane 54%, stack 52% | 54.6%, 52.4% | r10 |
| channels between partitions | at most 12 um | 10.8 um lanes, 11.6 um stack | r04 |
| clock insertion at most 595 ps, skew at most 100 ps | flat, both corners | flat timing on routed databases (top a scratch route): insertion 617.3 ps at SS, skew 164.8 ps at SS and 133.5 ps at FF; lane alone: port register skew 12.3 ps | r12, r11, open |
| sign-off (`signoff run`, every level) | SIGNOFF PASS | lane: SIGNOFF PASS (r11); stack: whole run after its ECO ends SIGNOFF FAIL with 24 checks passed (lvs, drc, routing, ir, power at 81.6 mW among them), electrical failed on 22 slew pins and slack and clocks open; top (scratch, estimated views, no ECO): SIGNOFF FAIL with 18 checks passed, among them clocks, power and bench, and slack (hold -45.5 ps at FF), electrical, routing, drc, lvs and ir failed | r11, r12, open |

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
  clone of commit 5b01283 with an empty HOME (1,029 s for the stack's flow
  step); the commits after it change only the README and the run records.
- The project's own checks (`make checks`), each seen failing on its planted
  fault (`make check-cases`). On the lane's and the stack's final databases
  the hold-buffer, SLVT, utilization and scan-flush checks pass (r11, r12),
  and the four-state check passes (r10).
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

- The design is not signed off: the stack's whole `signoff run` after its
  ECO fails (below), and the top has no sign-off run on the partitions' final
  views.
- The stack's routed database is that of r10 (flow of commit d98b77d: global
  route -1.6 ps with no overflow, detailed route at zero markers in twelve
  passes, 3 h 01 min with eight threads), whose stages are unchanged in the
  current flow. The ECO of commit 7acfc90 (r12) repaired it in its own reading
  to +20.1 ps of setup with 27 slew buffers and 149 hold buffers, and rerouted
  491 nets to zero markers in eleven passes (1 h 30 min). Its whole
  `signoff run --record` on 7acfc90 ends SIGNOFF FAIL with 24 checks passed,
  lvs, drc, routing, ir and power among them:
  - slack: setup -42.2 ps at SS on 80 endpoints, the fetch register's read of
    the link table into the pools' next slots, of which 41 ps is clock skew
    between the two registers; hold -7.6 ps at SS on two scan inputs fed from
    `scan_in[2]`, since the flow repairs hold at FF only;
  - clocks: clock slew at TT of 218.3 ps against 60 ps on 3,491 of 9,175
    register clock pins, the link table's. An entry's nine registers sit
    beside their bits' read trees, up to 57.5 by 54.0 um apart, so one gate's
    net carries 38.7 fF of wire (r10);
  - electrical: 22 pins over the 320 ps slew limit at SS, worst 384 ps on the
    inputs of 30 port buffers that one tie cell drives along 75 um of the
    north edge.
- Splitting the small clock gates fixes the clock slew estimate wherever it is
  done, but costs timing: at the tree stage 146 ps at global route (r10), on
  the routed block a reroute that did not converge (r11), and after global
  placement (commit 93db3f1, not enabled) -124.0 ps of setup and -112.0 ps of
  hold at global route against -1.6 and -24.1 ps (r12). With clock nets
  allowed on M2 to M5 that global route read -67.6 ps, so the clock layers
  explain about half of the loss. The next candidates are trees under the
  gates with their branches balanced, or enable flops in place of the
  per-entry gates (after freeze, with the r10 to r12 reports as the reason).
- The ECO stage locks unchanged cells and routes again only the nets whose
  pins changed or moved, and runs on slew and load misses and on slack under
  5 ps of setup or 6 ps of hold. Its global guides come from a global route of
  a copy without wires in a session of its own, since the router counts routed
  wires as blockages and the routed block's own guides stopped the repair with
  GRT-0703 (r12). Its repair still reads 62 ps better than the routed result
  on the stack. The lane's signed-off database comes from the ECO script of
  commit 72bafb4 (incremental guides, no hold-leftover step). Run through the
  current script in a scratch folder, the lane read +10.3 ps of setup and
  +5.8 ps of hold after its reroute (r12), but that database was not carried
  on to sign-off.
- The top has been routed, streamed and signed off only in scratch runs on
  estimated views (r12: the lane's r11 views, the stack's tree-stage views and
  its r10 stream). A buffer in the strip under the lanes for each long
  two-pin channel net with slack to spare (736) and a further reserve in the
  channel under the stack (commit 4b1f77a) brought every latency window back
  at global route and the markers to 1,379 after five passes, 1,304 of them
  in the channel between the stack's west end and lane 2, which keeps no
  further reserve. The committed route stops after five passes, and the top
  has no ECO stage yet: its routed database goes on to fill unchanged. The
  whole `signoff run` of that scratch top ends SIGNOFF FAIL with 18 checks
  passed. It misses hold by up to 45.5 ps at FF on ports into partition pins
  (no ECO), has 295 slew misses on the `scan_en` port's net, 1,362 router
  markers with 390 shorts and 57 LVS shorts (one between VDD and VSS) in
  that channel, 217 DRC markers in the sampled windows, 2.77% of IR drop at
  lane 3 against 2.5%, and 9 differences between the lane LEF that the
  floorplan read and the current one. After extraction the own registers'
  clock starts 42.9 ps before its window and lane 3's pin is 7.9 ps late.
- The top's tree script repeats helper procedures of the partitions' tree
  script (`sta_pin`, `ungated_leaves`, `mean`, `group_loads`, the scan-enable
  tree), its global route and GDS scripts repeat the partitions' with other
  settings, and its budget reader repeats the flat-timing script's.
- The top's M8 and M9 mesh (1.6 um straps every 12.96 um) does not yet follow
  the bump map of the specification, and the drop through the six-row vias to
  the lanes is not checked.
- Flat timing across the hierarchy ran once on routed databases (r12: the
  lane of r11, the stack of r12 and the scratch top on estimated views). It
  misses in both modes at both corners: clock insertion 617.3 ps at SS against
  595 ps at a link-table register, skew 164.8 ps at SS and 133.5 ps at FF
  against 100 ps, hold down to -27.4 ps at FF on paths into the lanes and the
  stack, and the latency windows of the top's own registers, lane 3's pin and
  the stack's inside. The hold buffers of the top are not measured on a
  routed database.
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
