# Dolerite-FLA

Dolerite-FLA is the extent free-list allocator of a storage-array controller.
It hands out and takes back 32-bit extent pointers for four host lanes, one
allocate and one free a lane a cycle at 900 MHz. Free pointers are kept in 16
pools, each a linked stack of eight-pointer chunks whose top is on chip and
whose rest is in DRAM behind a 256-bit AXI4 port. The block is built in ASAP7
in two levels: four lane partitions (`fla_lane`), one stack partition
(`fla_stack`) and the top (`fla_top`) with tenant quota, arbitration and the
register ring, 17 SRAMs in all.

![Top after its ECO, on the partitions' final views (r22)](runs/img/fla_top_final.png)

The top of run r22: lanes 0 to 3 along the south, the stack to the north-east,
the monitor keep-out (red) above lane 1 and the quota SRAM to the west.

## Status

The design is not signed off: the lane and the stack are, the top is not.
Every level was built again on a new machine in r22. The partitions'
figures below are r20's, recorded in `runs/signoff.csv` with the commit named
in their column; their sign-off runs of r22 passed again (lane setup +16.9 ps,
stack +15.9 ps, see the r22 record). The top's figures come from r22 on the
r22 partitions, with the return multiplexer as a chain (5db73bb, dcd02f0),
whose sign-off ended SIGNOFF FAIL (clocks fail; routing, ir, drc, lvs, slack
and electrical open). The SRAMs have typical-only Liberty views, so every
timing and power figure that passes through them is an estimate. The top's
own sign-off times the partitions by their abstracts, and the flat rows time
the whole block.

| target | limit | lane (r20, 6fa4971) | stack (r20, a7b8286) | top (r22, dcd02f0) |
|---|---|---|---|---|
| allocations and frees a kilocycle, four lanes | at least 4,000 each | 4,000, 4,000 | 4,000, 4,000 | 4,000, 4,000 |
| first allocate response on a head-cache hit | at most 10 cycles | 10 | 10 | 10 |
| bench runs | all pass | 11 of 11 | 11 of 11 | 11 of 11 |
| mutants caught, all and control | 85% and 70% | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 30 of 30, 18 of 20 |
| coverage, lines and branches | at least 90% | 100%, 100% | 99.6%, 99.5% | 99.7%, 99.3% |
| setup slack at SS | at least 0 | +22.5 ps | +17.7 ps | **-65.3 ps** (r16: +1.4 ps) |
| hold slack at FF | at least 0 | +5.5 ps | +6.2 ps | **-26.3 ps** (r16: +1.5 ps) |
| clock slew at TT | at most 60 ps | 25.0 ps | 37.0 ps | 44.6 ps; **port skew 62.6 ps** at SS on one port register (at most 55.6 ps) |
| signal slew | at most 320 ps | 314.8 ps | 314.3 ps | **97 pins over**, worst 467.2 ps (r16: 309.8 ps) |
| routing, DRC, LVS | clean | clean | clean at sign-off (the router's report keeps 389 markers, see below) | **291 markers and 88 shorts, 65 DRC markers, 25 LVS shorts** |
| static IR drop, worst rail | 0.5%, top 2.5% | 0.35% | 0.28% | **5.33%** (VSS), **3.98%** (VDD) |
| power at TT, workload run | | 20.2 mW | 82.3 mW | 176.6 mW |
| hold buffers | under 10% of cell area | 7.18% | 1.91% | **10.08%** (3,002 cells) |
| SLVT share | at most 35% of cells | 9.6% | 7.2% | 3.2% |
| starting utilization | lane 54%, stack 52% | 54.6% | 52.4% | |
| channels between partitions | at most 12 um | | | 11.62 um |
| die area | 3,780, 24,200, 70,400 um2 | 3,760.5 um2 | 24,033.4 um2 | 69,956 um2 |
| flat clock insertion, late | at most 595 ps | | | **605.4 ps** at SS |
| flat skew | at most 100 ps | | | **103.1 ps** at SS, 87.5 ps at FF |
| flat setup and hold, both modes | at least 0 | | | **setup -65.3 ps** at SS (the return chain's choice path); **hold -26.3 ps** at FF (the top's own scan hops); into the partitions met, from them into the top's registers **-21.3 ps** at FF |
| flat clock latency budget | the specification's windows | | | **missed**: own registers to 576.5 ps, lanes' inside from 121.7 ps at FF, stack's inside to 189.8 ps at FF; every partition clock pin in its window |
| sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks | **PASS**, 29 checks | **FAIL**, 22 of 29 checks pass |

Misses are in bold. The flat rows come from `scripts/flat_timing.sh` on
r22's final databases; the top's own misses enter them. The die areas and
sign-off figures are the recorded ones in `runs/signoff.csv`. The
hold-buffer, SLVT, utilization, channel and scan-flush rows are the project's
checks on the same databases (the lane's with r15's figures); all pass
but the top's hold-buffer share. The history behind these figures is in
`runs/history.rst`, the run table in `runs/index.rst`, and the last record in
`runs/r22-new-machine-return-chain.rst`.

## Closed and open

Closed:

- The specification, interface, review table and integration notes in `doc/`.
- RTL of every unit at full size with `POOLS` = 16, frozen at eb6d5b0 (r09).
  The stack's link table (read rows of 16 entries) and its refill clock gate
  changed after it, with their reasons in r18, and the top's per-lane order
  registers are kept apart in synthesis since 839af1d (r21). The top's
  return multiplexer is a chain of two-way stages since 5db73bb (r22,
  review row C1), whose stages decide from their own and the western lanes'
  pending bits since 633aaee (bench, coverage, mutants and an equivalence
  proof against the four-way multiplexer pass; no top routed with it yet).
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
- At the top: structure, crossings, constrained, equivalence, gate-level
  simulation and the other checks that pass in r22; setup, hold and slew
  passed in r16 and fail in r21 and r22.
- Lane 2's corner (class 5 of the closure plan): with the return chain the
  top's route ends at 91 markers (a baseline without it, built beside it on
  the same partitions: 456; r20: 1,158) and 18 of the final markers remain
  there (r21: 2,885).
- The project's checks, each seen failing on its case in `tests/cases/`.
- The partitions' views carry their input checks with the SDC's derates,
  which `write_timing_model` leaves out (r17).
- CI, 17 of 17 steps in a fresh clone of 448ee54 with an empty HOME.

Open, each listed in `signoff/pending`:

- Top routing, DRC and LVS (r22: 291 router markers and 88 shorts, 65 DRC
  markers, 25 LVS shorts, one of them VDD to VSS), nearly all at x 51 to
  57 um over lane 0's return pins in the top's own region, a few at lane 2's
  fill pins. Four tries at lane 2's corner in r21 were not kept; the return
  chain of r22 moved the markers off it.
- Top slack, slew and port skew (r22: setup -65.3 ps on the chain's choice
  path, hold -26.3 ps at FF on scan hops, 97 pins over 320 ps, port skew
  62.6 ps against 55.6 ps): the ECO's repair met setup, hold and slew on its
  estimates, and its whole reroute lost them. The chain's choice path is
  changed in the RTL since 633aaee and not yet built; a repair round that
  keeps the wires is next.
- Top hold buffers (r22): 3,002 cells, 10.08% of the cell area against
  under 10%, after the tree stage's cap was raised to 15% of the cells.
- Top IR drop (r21 and r22, same grid: 3.98% on VDD, 5.33% on VSS against
  2.5%, at the stack's pins' centre). Two of the four feed straps asked for
  were drawn. A denser M8 mesh over the stack's pins is not yet tried.
- Flat timing (r22): setup -65.3 ps (the chain path), hold misses of the
  top's scan hops and from the partitions into the top's registers (to
  -21.3 ps at FF), insertion 605.4 ps, skew 103.1 ps at SS (87.5 ps at FF,
  met), the own registers to 576.5 ps, the lanes' inside latency at FF
  (1.3 ps under) and the stack's at FF (6.8 ps over, a tree spread of
  28.5 ps in a 30 ps window). Every partition clock pin is in its window.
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
