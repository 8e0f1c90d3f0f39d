# Dolerite-FLA

Dolerite-FLA is the extent free-list allocator of a storage-array controller.
It hands out and takes back 32-bit extent pointers for four host lanes, one
allocate and one free a lane a cycle at 900 MHz. Free pointers are kept in 16
pools, each a linked stack of eight-pointer chunks whose top is on chip and
whose rest is in DRAM behind a 256-bit AXI4 port. The block is built in ASAP7
in two levels: four lane partitions (`fla_lane`), one stack partition
(`fla_stack`) and the top (`fla_top`) with tenant quota, arbitration and the
register ring, 17 SRAMs in all.

![Top after its ECO, on the partitions' final views (r16)](runs/img/fla_top_final.png)

The top of run r16: lanes 0 to 3 along the south, the stack to the north-east,
the monitor keep-out (red) above lane 1 and the quota SRAM to the west.

## Status

The design is not signed off: the lane and the stack are (r20), the top is
not. The partitions' figures below come from their runs of r20, each signed
off on the commit named in its column, and the top's from its run of r16,
whose sign-off was recorded on fe6d5a4 on the partitions of r15. The SRAMs
have typical-only Liberty views, so every timing and power figure that passes
through them is an estimate. The top's own sign-off times the partitions by
their abstracts, and the flat rows time the whole block.

| target | limit | lane (r20, 6fa4971) | stack (r20, a7b8286) | top (r16, fe6d5a4) |
|---|---|---|---|---|
| allocations and frees a kilocycle, four lanes | at least 4,000 each | 4,000, 4,000 | 4,000, 4,000 | 4,000, 4,000 |
| first allocate response on a head-cache hit | at most 10 cycles | 10 | 10 | 10 |
| bench runs | all pass | 11 of 11 | 11 of 11 | 11 of 11 |
| mutants caught, all and control | 85% and 70% | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 30, 18 |
| coverage, lines and branches | at least 90% | 100%, 100% | 99.6%, 99.5% | 99.7%, 99.3% |
| setup slack at SS | at least 0 | +22.5 ps | +17.7 ps | +1.4 ps |
| hold slack at FF | at least 0 | +5.5 ps | +6.2 ps | +1.5 ps |
| clock slew at TT | at most 60 ps | 25.0 ps | 37.0 ps | 29.4 ps |
| signal slew | at most 320 ps | 314.8 ps | 314.3 ps | 309.8 ps |
| routing, DRC, LVS | clean | clean | clean at sign-off (the router's report keeps 389 markers, see below) | **2,048 markers, 369 DRC markers, 61 shorts** |
| static IR drop, worst rail | 0.5%, top 2.5% | 0.35% | 0.28% | **5.67%** (VSS), 4.93% (VDD); 2.13% estimated with the feed straps (r20) |
| power at TT, workload run | | 20.2 mW | 82.3 mW | 175.4 mW |
| hold buffers | under 10% of cell area | 7.18% | 1.91% | 6.31% |
| SLVT share | at most 35% of cells | 9.6% | 7.2% | 4.5% |
| starting utilization | lane 54%, stack 52% | 54.6% | 52.4% | |
| channels between partitions | at most 12 um | | | 11.62 um |
| die area | 3,780, 24,200, 70,400 um2 | 3,760.5 um2 | 24,033.4 um2 | 70,035.3 um2 |
| flat clock insertion, late | at most 595 ps | | | **612.8 ps** at SS |
| flat skew | at most 100 ps | | | **155.6 ps** at SS, **123.9 ps** at FF |
| flat hold across boundaries, both modes | at least 0 | | | **-6.5 ps** at FF |
| flat clock latency budget | the specification's windows | | | **missed**: lane 3 pin 314.3 ps, own registers from 428.0 ps |
| sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks | **PASS**, 29 checks | **OPEN**, 25 checks |

Misses are in bold. The flat rows come from `scripts/flat_timing.sh` on
r16's final databases, which hold the partitions of r15; no top has been
built to its end on the partitions of r20. The die areas and figures are the
recorded sign-off figures in `runs/signoff.csv`. The partitions' hold-buffer,
SLVT, utilization and scan-flush rows are the project's checks on their r20 databases (all pass, the lane's with r15's figures). The history
behind these figures is in `runs/history.rst`, the run table in
`runs/index.rst`, and r20's record in `runs/r20-stack-routed-array-ir-estimate.rst`.

## Closed and open

Closed:

- The specification, interface, review table and integration notes in `doc/`.
- RTL of every unit at full size with `POOLS` = 16, frozen at eb6d5b0 (r09).
  The stack's link table (read rows of 16 entries) and its refill clock gate
  changed after it, with their reasons in r18.
- The self-checking testbench, its runs passing at every level, with the
  throughput and latency goals met, and the stack's own port bench.
- The lane from RTL to GDS, SIGNOFF PASS (r15, again in r20 with the same
  figures).
- The stack from RTL to GDS on its link table placed as an array (r18, r20):
  setup +17.7 ps (r14: -48.1 ps), TT clock slew 37.0 ps (218.4 ps), signal
  slew 314.3 ps (324.2 ps), SIGNOFF PASS with 29 checks on a7b8286.
- `axi_rvalid` reaches no clock gate since r18 (the refill gate opens on
  `axi_rready`), which removes the flat setup path of r16 by design; flat
  timing has not read it yet.
- At the top: setup, hold, slew, structure, crossings and constrained (r16).
- The project's checks, each seen failing on its case in `tests/cases/`.
- The partitions' views carry their input checks with the SDC's derates,
  which `write_timing_model` leaves out (r17).
- CI, 17 of 17 steps in a fresh clone of 3f0e850 with an empty HOME.

Open, each listed in `signoff/pending`:

- Flat timing on r16: setup -48.1 ps at SS inside the stack and -2.6 ps on
  `axi_rvalid`, hold -6.5 ps at FF into lanes 2 and 3, insertion 612.8 ps,
  skew 155.6 ps at SS and 123.9 ps at FF, and the latency windows. No top on
  the r20 partitions has reached its final database yet. The stack's inside
  latency at its tree stage (273.2 to 312.4 ps at SS, 173.1 to 202.0 ps at FF)
  already misses its window (255 to 305, 153 to 183 ps): its clk pin lies
  about 108 um of wire from its tree's root.
- Top IR drop: 4.93% on VDD and 5.67% on VSS against 2.5% (r16). With the
  feed straps of 18f3c4e on r16's cells, a scratch run read 1.66% and 2.13%
  (r20, an estimate); no top with that grid has been signed off.
- Top routing, DRC and LVS (r16: 2,048 router markers, 369 DRC markers, 61
  shorts), all above lane 2's north-west corner. The top of r20 left 1,158
  markers after its route, 989 of them at that corner, where lane 2's 256
  fill inputs enter on the west 18 um of its north edge from drivers in the
  gap beside it and 897 nets cross the cut x = 160 um. The ECO now reroutes
  the whole top on its guides (r20); fewer crossings at that corner need a
  change to the lanes' pins or the top's data flow, not yet made.
- Top levels: open until a top is signed off on the r20 partitions.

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
| `make signoff` | every level to GDS, each level's whole sign-off run, and every project check |
| `signoff run signoff/fla_top.toml` | the whole sign-off of a level (also `fla_lane`, `fla_stack`) |

`build/` holds every result and is made anew by `make`. Each stage is redone
when the content of its inputs changes.
