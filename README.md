# Dolerite-FLA

Dolerite-FLA is the extent free-list allocator of a storage-array controller.
It hands out and takes back 32-bit extent pointers for four host lanes, one
allocate and one free a lane a cycle at 900 MHz. Free pointers are kept in 16
pools, each a linked stack of eight-pointer chunks whose top is on chip and
whose rest is in DRAM behind a 256-bit AXI4 port. The block is built in ASAP7
in two levels: four lane partitions (`fla_lane`), one stack partition
(`fla_stack`) and the top (`fla_top`) with tenant quota, arbitration and the
register ring, 17 SRAMs in all.

![Top after its ECO, on the partitions' final views (r21)](runs/img/fla_top_final.png)

The top of run r21: lanes 0 to 3 along the south, the stack to the north-east,
the monitor keep-out (red) above lane 1 and the quota SRAM to the west.

## Status

The design is not signed off: the lane and the stack are (r20), the top is
not. The partitions' figures below come from their runs of r20, each signed
off on the commit named in its column, and the top's from its run of r21 on
the r20 partitions, whose sign-off ran on 05cfeba and ended SIGNOFF FAIL
(slack and electrical fail; routing, ir, drc and lvs open). The SRAMs
have typical-only Liberty views, so every timing and power figure that passes
through them is an estimate. The top's own sign-off times the partitions by
their abstracts, and the flat rows time the whole block.

| target | limit | lane (r20, 6fa4971) | stack (r20, a7b8286) | top (r21, 05cfeba) |
|---|---|---|---|---|
| allocations and frees a kilocycle, four lanes | at least 4,000 each | 4,000, 4,000 | 4,000, 4,000 | 4,000, 4,000 |
| first allocate response on a head-cache hit | at most 10 cycles | 10 | 10 | 10 |
| bench runs | all pass | 11 of 11 | 11 of 11 | 11 of 11 |
| mutants caught, all and control | 85% and 70% | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 30 of 30, 18 of 20 |
| coverage, lines and branches | at least 90% | 100%, 100% | 99.6%, 99.5% | 99.7%, 99.3% |
| setup slack at SS | at least 0 | +22.5 ps | +17.7 ps | **-24.6 ps** (r16: +1.4 ps) |
| hold slack at FF | at least 0 | +5.5 ps | +6.2 ps | **-75.4 ps** (r16: +1.5 ps) |
| clock slew at TT | at most 60 ps | 25.0 ps | 37.0 ps | 29.9 ps |
| signal slew | at most 320 ps | 314.8 ps | 314.3 ps | **205 pins over**, worst 815.4 ps (r16: 309.8 ps) |
| routing, DRC, LVS | clean | clean | clean at sign-off (the router's report keeps 389 markers, see below) | **3,238 markers and 932 shorts, 541 DRC markers, 74 LVS shorts** |
| static IR drop, worst rail | 0.5%, top 2.5% | 0.35% | 0.28% | **5.33%** (VSS), **3.98%** (VDD) |
| power at TT, workload run | | 20.2 mW | 82.3 mW | 176.2 mW |
| hold buffers | under 10% of cell area | 7.18% | 1.91% | 7.57% |
| SLVT share | at most 35% of cells | 9.6% | 7.2% | 4.4% |
| starting utilization | lane 54%, stack 52% | 54.6% | 52.4% | |
| channels between partitions | at most 12 um | | | 11.62 um |
| die area | 3,780, 24,200, 70,400 um2 | 3,760.5 um2 | 24,033.4 um2 | 69,956 um2 |
| flat clock insertion, late | at most 595 ps | | | **652.8 ps** at SS |
| flat skew | at most 100 ps | | | **145.6 ps** at SS, **129.4 ps** at FF |
| flat setup and hold, both modes | at least 0 | | | **setup -75.5 ps** at SS; **hold -75.4 ps** at FF (the top's own scan hops); into the partitions met, from them into the top's registers **-56.8 ps** at FF |
| flat clock latency budget | the specification's windows | | | **missed**: lane 3 pin 334.0 ps, own registers to 621.8 ps, lanes' inside from 121.6 ps at FF, stack's inside to 190.1 ps at FF |
| sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks | **PASS**, 29 checks | **FAIL**, 23 of 29 checks pass |

Misses are in bold. The flat rows come from `scripts/flat_timing.sh` on
r21's final databases (the r20 partitions and r21's top); the top's own
hold misses enter them. The top of r21 is worse than r16's: its ECO now
reroutes the whole top, which ended with more markers than the route it
started from and with setup, hold and slew misses that r16 did not have.
The die areas and figures are the recorded sign-off figures in
`runs/signoff.csv`. The hold-buffer, SLVT, utilization, channel and
scan-flush rows are the project's checks on the same databases (all pass;
the lane's with r15's figures). The history behind these figures is in
`runs/history.rst`, the run table in `runs/index.rst`, and the last records
in `runs/r20-stack-routed-array-ir-estimate.rst` and
`runs/r21-top-on-r20-partitions-flat-timing.rst`.

## Closed and open

Closed:

- The specification, interface, review table and integration notes in `doc/`.
- RTL of every unit at full size with `POOLS` = 16, frozen at eb6d5b0 (r09).
  The stack's link table (read rows of 16 entries) and its refill clock gate
  changed after it, with their reasons in r18, and the top's per-lane order
  registers are kept apart in synthesis since 839af1d (r21).
- The self-checking testbench, its runs passing at every level, with the
  throughput and latency goals met, and the stack's own port bench.
- The lane from RTL to GDS, SIGNOFF PASS (r15, again in r20 with the same
  figures).
- The stack from RTL to GDS on its link table placed as an array (r18, r20):
  setup +17.7 ps (r14: -48.1 ps), TT clock slew 37.0 ps (218.4 ps), signal
  slew 314.3 ps (324.2 ps), SIGNOFF PASS with 29 checks on a7b8286.
- `axi_rvalid` reaches no clock gate since r18 (the refill gate opens on
  `axi_rready`), which removes the flat setup path of r16 by design; flat
  timing of r21 reads +8.5 ps there.
- At the top: structure, crossings, constrained, clocks, equivalence,
  gate-level simulation and the other checks that pass in r21; setup, hold
  and slew passed in r16 and fail in r21.
- The project's checks, each seen failing on its case in `tests/cases/`.
- The partitions' views carry their input checks with the SDC's derates,
  which `write_timing_model` leaves out (r17).
- CI, 17 of 17 steps in a fresh clone of 839af1d with an empty HOME.

Open, each listed in `signoff/pending`:

- Top routing, DRC and LVS (r21: 3,238 router markers and 932 shorts, 541
  DRC markers, 74 LVS shorts), nearly all above lane 2's north-west corner,
  where lane 2's fill pins meet about 1,040 nets crossing the channel at
  x = 160 um. Tried in r21 and not kept: the lanes' data registers as placed
  blocks (global route overflow rose to 904 cells), the corner cleared of
  rows (the crossings did not fall and the tree stage failed its hold
  repair), lane 2 mirrored (impossible on the M3 and M5 track grids), the
  lanes' north pins swapped (the overflow moved with lane 2's fill pins and
  rose). Next: lane 2's fill pins spread wider, or the lanes 0 and 1 traffic
  taken off the channel over lane 2, with a review row.
- Top slack and slew (r21: setup -24.6 ps, hold -75.4 ps at FF, 205 pins
  over 320 ps): the ECO's whole reroute (since 6fa4971) ends worse than its
  repair's estimate; r16's ECO met all three.
- Top IR drop (r21: 3.98% on VDD, 5.33% on VSS against 2.5%, at the stack's
  pins' centre). Two of the four feed straps asked for were drawn. The
  estimate of r20 (1.66% and 2.13%) did not hold.
- Flat timing (r21): setup -75.5 ps at SS from the order registers, which
  synthesis merged into one set for the four lanes, into lane 0 (held apart
  in the RTL since 839af1d, not yet built); hold misses
  of the top's own scan hops and from the partitions into the top's
  registers; insertion 652.8 ps, skew 145.6 ps at SS and 129.4 ps at FF;
  lane 3's pin, the own registers, the lanes' inside latency at FF (1.4 ps
  under) and the stack's at FF (7.1 ps over, with a tree spread of 29.3 ps in
  a 30 ps window). `axi_rvalid` meets (+8.5 ps).
- Top levels: open until a top is signed off.
- Release 1.0 has not been run.

Known weaknesses, and the mutants that survive with their reasons, are listed
in `runs/history.rst`, section Known weaknesses.

## Tools

The project needs, on PATH: `signoff` (the project's sign-off command; only
its SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
OpenSTA (`sta`). The ASAP7 kit is used where the flow installs it, and none of
its files are copied here.

## Build and sign-off

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage at every level, the stack flow through global placement with its early run and the floorplan check, and early runs of the lane and top |
| `make place-fla_lane` (also `fla_stack`, `fla_top`) | synthesis, floorplan, grid, scan swap and placement of one level |
| `make partitions` | both partitions placed, with their views for the top |
| `make gds-fla_lane views-fla_lane` (also `fla_stack`) | a partition through its tree, routing, ECO, fill, final files, GDS and its views at every corner |
| `make gds-fla_top` | the top from placement to GDS on the partitions' final views |
| `make handoff` | every level's GDS (the top's with both partitions merged), LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode in `build/handoff`, after `check-abstracts`, with `MANIFEST` (commit, tree state, sign-off state, size and sha256 of each file); `handoff-fla_lane` (also `fla_stack`, `fla_top`) builds one level's folder |
| `make flat-timing` | flat timing over all three levels at SS and FF in both modes into `build/flat_timing`, with `flat_timing.rst` for the run records (`FLAT_SOURCE=` names the run that built the databases) |
| `make checks`, `make check-cases` | the project's own checks, and each check against its bad input |
| `make -j3 signoff` | every level to GDS, each level's whole sign-off run (a partition's as soon as its GDS is written, while the top is built), and every project check |
| `signoff run signoff/fla_top.toml` | the whole sign-off of a level (also `fla_lane`, `fla_stack`) |

`build/` holds every result and is made anew by `make`. Each stage is redone
when the content of its inputs changes.
