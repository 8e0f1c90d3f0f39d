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

The design is not signed off. The figures below come from the lane's and the
stack's runs of r15 and the top's run of r16, whose sign-off was recorded on
commit fe6d5a4. Each column names the commit of its level's sign-off run. The
SRAMs have typical-only Liberty views, so every timing and power figure that
passes through them is an estimate. The top's own sign-off times the
partitions by their abstracts, and the flat rows time the whole block.

| target | limit | lane (r15, b8c01b5) | stack (r15, 45ab852) | top (r16, fe6d5a4) |
|---|---|---|---|---|
| allocations and frees a kilocycle, four lanes | at least 4,000 each | 4,000, 4,000 | 4,000, 4,000 | 4,000, 4,000 |
| first allocate response on a head-cache hit | at most 10 cycles | 10 | 10 | 10 |
| bench runs | all pass | 11 of 11 | 11 of 11 | 11 of 11 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29, 20 | 29, 19 (with the port bench) | 30, 18 |
| coverage, lines and branches | at least 90% | 100%, 100% | 99.6%, 99.5% | 99.7%, 99.3% |
| setup slack at SS | at least 0 | +22.5 ps | **-48.1 ps** (91 endpoints) | +1.4 ps |
| hold slack at FF | at least 0 | +5.5 ps | +5.0 ps | +1.5 ps |
| clock slew at TT | at most 60 ps | 25.0 ps | **218.4 ps** (3,495 pins) | 29.4 ps |
| signal slew | at most 320 ps | 314.8 ps | **324.2 ps** (7 pins at SS) | 309.8 ps |
| routing, DRC, LVS | clean | clean | clean | **2,048 markers, 369 DRC markers, 61 shorts** |
| static IR drop, worst rail | 0.5%, top 2.5% | 0.35% | 0.28% | **5.67%** (VSS), 4.93% (VDD) |
| power at TT, workload run | | 20.2 mW | 81.6 mW | 175.4 mW |
| hold buffers | under 10% of cell area | 7.18% | 5.86% | 6.31% |
| SLVT share | at most 35% of cells | 9.6% | 7.8% | 4.5% |
| starting utilization | lane 54%, stack 52% | 54.6% | 52.4% | |
| channels between partitions | at most 12 um | | | 11.62 um |
| die area | 3,780, 24,200, 70,400 um2 | 3,760.5 um2 | 24,077.3 um2 | 70,035.3 um2 |
| flat clock insertion, late | at most 595 ps | | | **612.8 ps** at SS |
| flat skew | at most 100 ps | | | **155.6 ps** at SS, **123.9 ps** at FF |
| flat hold across boundaries, both modes | at least 0 | | | **-6.5 ps** at FF |
| flat clock latency budget | the specification's windows | | | **missed**: lane 3 pin 314.3 ps, own registers from 428.0 ps |
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks | **OPEN**, 24 checks | **OPEN**, 25 checks |

Misses are in bold. The stack's run on 45ab852 repeated the figures of its
recorded run on 960087d (r14). The top's recorded run on fe6d5a4 ended SIGNOFF
FAIL only on two pending rows with no miss left under them, and the whole run
again on the same databases after 788345d removed them ends SIGNOFF OPEN. The flat rows come from `scripts/flat_timing.sh`
on r16's final databases. The die areas are the recorded sign-off figures in
`runs/signoff.csv`, measured before the die-area goals were added. The
history behind these figures is in `runs/history.rst`, and the run table in
`runs/index.rst`.

## Closed and open

Closed:

- The specification, interface, review table and integration notes in `doc/`.
- RTL of every unit at full size with `POOLS` = 16, frozen at eb6d5b0 (r09).
  The stack's link table (read rows of 16 entries) and its refill clock gate
  changed after it, with their reasons in r18.
- The self-checking testbench, its eleven runs passing at every level, with
  the throughput and latency goals met, and the stack's own port bench.
- The lane from RTL to GDS, SIGNOFF PASS on b8c01b5 (r15).
- At the top: setup, hold, slew, structure, crossings and constrained (r16).
- The project's checks, each seen failing on its case in `tests/cases/`.
- The partitions' views carry their input checks with the SDC's derates,
  which `write_timing_model` leaves out (r17: the lane's hold checks at FF
  read 9.2 ps too well on average, the stack's setup checks at SS 20.4 ps).
- CI, 17 of 17 steps in a fresh clone of f9ae915 with an empty HOME, and
  `make check-cases` on df33f00.

Open, each listed in `signoff/pending`:

- Flat timing on r16: setup -48.1 ps at SS inside the stack and -2.6 ps on
  `axi_rvalid`, hold -6.5 ps at FF into lanes 2 and 3, insertion 612.8 ps,
  skew 155.6 ps at SS and 123.9 ps at FF, and the latency windows. The
  derated views (r17), the ECO's clock balance (r17) and the stack's placed
  link table (r18) address these, but no top has reached sign-off on them.
- Stack setup: -48.1 ps on 91 endpoints (TNS -2.376 ns), the link table's read
  into the pools' next slots. With the link table as a placed array (r18),
  that path has +100.5 ps at global route, but setup reads -24.0 ps there on
  other paths across the array. The stack is not routed on it yet.
- Stack clock slew: 218.4 ps at TT on 3,495 of 9,175 clock pins, the link
  table's. At r18's global route the estimate is 42.5 ps, none over 60 ps.
- Stack slew: 7 pins over 320 ps at SS, worst 324.2 ps, and 4 at FF.
- Top IR drop: 4.93% on VDD and 5.67% on VSS against 2.5%. The grid with feed
  straps at the partitions' pin centres (18f3c4e) was built in r17, whose run
  stopped before sign-off, so its drop is not measured.
- Top routing, DRC and LVS: 2,048 router markers, 14 of 17 rule items with 369
  markers, and 61 shorts, all above lane 2's north-west corner. The ECO with
  thirty global-route rounds in its guide sessions (15cae82) ran in r17 and
  was stopped at 9,510 markers in its third pass, after a route that left
  494 (452 at that corner). An ECO reroute that keeps the other nets' wires
  was tried on the lane (r19) and not kept.
- Top levels: open while the stack's own run is OPEN.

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
