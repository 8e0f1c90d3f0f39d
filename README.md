# Dolerite-FLA

Dolerite-FLA is the extent free-list allocator of a storage-array controller.
It hands out and takes back 32-bit extent pointers for four host lanes, one
allocate and one free a lane a cycle at 900 MHz. Free pointers are kept in 16
pools, each a linked stack of eight-pointer chunks whose top is on chip and
whose rest is in DRAM behind a 256-bit AXI4 port. The block is built in ASAP7
in two levels: four lane partitions (`fla_lane`), one stack partition
(`fla_stack`) and the top (`fla_top`) with tenant quota, arbitration and the
register ring, 17 SRAMs in all.

![Top after its ECO, on the partitions' final views (r25)](runs/img/fla_top_final.png)

The top of run r25: lanes 0 to 3 along the south, the stack to the north-east,
the monitor keep-out (red) above lane 1 and the quota SRAM to the west.

## Status

The design is not signed off. The lane is; the stack and the top are open on
the items in `signoff/pending`.

Commit 8c664bb mends four faults found at the block's ports (stray read data
after a core reset, credits lost behind a backlog, a full-chip hang, and an
idle spill and refill loop), and run r25 laid every level out again from
8c664bb's layout inputs in a clean build folder. Each level's whole sign-off
was then run with `--record`, on the bench of 1bfcf30 (twelve runs).

| level | r25 sign-off |
|---|---|
| `fla_lane` | SIGNOFF PASS, 28 checks |
| `fla_stack` | SIGNOFF OPEN, 27 checks passed; open: electrical (10 pins at FF, up to 323.0 ps) |
| `fla_top` | SIGNOFF OPEN, 25 checks passed; open: slack (hold -10.5 ps on one scan hop), electrical (30 slew pins), levels (the stack is open), goals (rate with refills) |

Release 1.0 (commit 28883af, run r23) is the last release; its lane and
stack were SIGNOFF PASS and its top SIGNOFF FAIL. The SRAMs have
typical-only Liberty views, so every timing and power figure that passes
through them is an estimate.

| target | limit | lane (r25) | stack (r25) | top (r25) | top, release 1.0 (r23) |
|---|---|---|---|---|---|
| allocations and frees a kilocycle, four lanes, pools on chip | at least 4,000 each | 4,000, 4,000 | 4,000, 4,000 | 4,000, 4,000 | 4,000, 4,000 |
| the same with pools refilled from DRAM (reads of 2 to 40 cycles, writes of 20 to 120) | at least 4,000 each | | | **1,022, 592** | (770, 622; no limit then) |
| first allocate response on a head-cache hit | at most 10 cycles | 10 | 10 | 10 | 10 |
| setup slack at SS | at least 0 | +16.9 ps | +1.2 ps | +9.1 ps | +1.9 ps |
| hold slack at FF (SS) | at least 0 | +5.9 ps | +2.6 ps | **-0.4 ps (-10.5 ps)**, one scan hop | **-16.7 ps** |
| signal slew | at most 320 ps | met | **10 pins at FF**, worst 323.0 ps | **30 pins at SS**, worst 379.7 ps | **118 pins**, worst 454.5 ps |
| clock slew at TT, port skew | 60 ps, 55.6 ps | 24.8 ps, 12.1 ps | 25.1 ps, 21.4 ps | 25.2 ps, 24.4 ps | 50.2 ps, 41.1 ps |
| routing, DRC, LVS | clean | clean | clean | clean | **168 shorts, 75 DRC markers, 42 LVS shorts** |
| static IR drop, worst rail | 0.5%, top 2.5% | 0.35% | 0.28% | 1.95% | **5.33%** |
| power at TT, workload run | | 20.2 mW | 82.8 mW | 180.2 mW | 176.7 mW |
| hold buffers | under 10% of cell area | 7.17% | 2.00% | 6.47% | **10.02%** |
| SLVT share | at most 35% of cells | 9.6% | 6.7% | 4.8% | 3.9% |
| die area | 3,780, 24,200, 70,400 um2 | 3,760.5 um2 | 24,121.2 um2 | 70,114.6 um2 | 69,956 um2 |
| cell area | | 1,713.5 um2 | 7,769.2 um2 | 4,095.8 um2 | 3,113.0 um2 |
| flat clock insertion, late | at most 595 ps | | | 575.4 ps | **645.1 ps** |
| flat skew | at most 100 ps | | | 60.6 ps SS, 54.0 ps FF | **133.5 ps** SS, **115.6 ps** FF |
| flat setup and hold, both modes | at least 0 | | | setup +1.2 ps; **hold -10.2 ps** at SS | setup +9.0 ps; **hold -16.7 ps** at FF |
| flat clock latency budget | the specification's windows | | | **u_lane3 delivered 310.6 ps at SS; lanes' inside from 121.7 ps and stack's to 192.0 ps at FF** | **own registers to 614.4 ps**, lanes' inside from 121.7 ps at FF |
| sign-off verdict | SIGNOFF PASS | PASS | **OPEN** | **OPEN** | **FAIL** |

Misses are in bold. The flat rows come from `scripts/flat_timing.sh` on r25's
final databases. The top's cell area grew by about 1,000 um2 with the mended
credit counters, which now keep a 12-bit owed amount a tenant (21,590
synthesized cells against release 1.0's 14,995). The records are in `runs/`
(`runs/r25-four-mends.rst`, `runs/r23-release-1.0.rst`), the run table in
`runs/index.rst` and the history in `runs/history.rst`. No ECO script or patch
of an earlier layout is kept outside the flow: each level's ECO is a stage of
`make`.

## Closed and open

Closed:

- The specification, interface and review table in `doc/`. The integration
  notes give r25's figures.
- RTL of every unit at full size with `POOLS` = 16, with the four mends of
  8c664bb; the later changes are listed with their reasons in
  `runs/history.rst`.
- The self-checking testbench, its twelve runs passing at every level, each
  of the four faults with a run that fails on the RTL before its mend, the
  throughput and latency goals met with pools on chip, and the stack's own
  port bench.
- The lane from RTL to GDS, SIGNOFF PASS in r25.
- At the top in r25: setup met, routing, DRC and LVS clean, IR drop within
  2.5%, the clock checks met and the hold-buffer share under 10%.
- The project's checks other than flat timing pass on r25 (four-state,
  scan shift, hold buffers, SLVT, utilization, channels, proofs, abstracts),
  and each is seen failing on its case in `tests/cases/`.
- CI, 17 of 17 steps in a fresh clone of c35296c with an empty HOME.

Open, each listed in `signoff/pending`:

- The rate while stripes draw on pools held in DRAM: 1,022 allocations and
  592 frees a kilocycle against 4,000, bound by four one-beat reads and four
  spills in flight.
- Top hold -10.5 ps at SS and -0.4 ps at FF on one scan hop from the
  `scan_in[29]` port (r25).
- Top slew: 30 pins over 320 ps at SS, 29 of them strip repeaters' inputs
  and one a stage output of the return chain (r25).
- The stack's slew at FF: 10 pins up to 323.0 ps on one buffer's net (r25).
- Flat timing: u_lane3's delivered clock at 310.6 ps at SS against 255 to
  305 ps, the scan hold hop above, and at FF the lanes' inside latency from
  121.7 ps against 123 to 153 ps and the stack's to 192.0 ps against 153 to
  183 ps, both set by the partitions' own trees.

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
