# Dolerite-FLA

Dolerite-FLA is the extent free-list allocator of a storage-array controller.
It hands out and takes back 32-bit extent pointers for four host lanes, one
allocate and one free a lane a cycle at 900 MHz. Free pointers are kept in 16
pools, each a linked stack of eight-pointer chunks whose top is on chip and
whose rest is in DRAM behind a 256-bit AXI4 port. The block is built in ASAP7
in two levels: four lane partitions (`fla_lane`), one stack partition
(`fla_stack`) and the top (`fla_top`) with tenant quota, arbitration and the
register ring, 17 SRAMs in all.

![Top after its ECO, on the partitions' final views (r24)](runs/img/fla_top_final.png)

The top of run r24: lanes 0 to 3 along the south, the stack to the north-east,
the monitor keep-out (red) above lane 1 and the quota SRAM to the west.

## Status

The design is not signed off: the lane and the stack are, the top is not.

Release 1.0 is commit 28883af (run r23): one `make -j3 signoff` from a clean
checkout, then `signoff run signoff/NAME.toml --release` on each level.

| level | `make signoff` | `--release` |
|---|---|---|
| `fla_lane` | SIGNOFF PASS, 29 checks | SIGNOFF PASS |
| `fla_stack` | SIGNOFF PASS, 29 checks | SIGNOFF PASS |
| `fla_top` | SIGNOFF FAIL: clocks, record; open: routing, ir, drc, lvs, slack, electrical | SIGNOFF FAIL |

After the release, run r24 built the top of 4de9d7c on the same partitions.
Its route and ECO end without a marker, and routing, DRC, LVS and clock
checks are clean; setup (-3.6 ps), hold (-0.8 ps) and slew (35 pins) remain
open. r24's top was not built by a clean `make signoff`, so release 1.0 still
stands as the last whole run. The SRAMs have typical-only Liberty views, so
every timing and power figure that passes through them is an estimate.

| target | limit | lane (r23) | stack (r23) | top, release (r23, 28883af) | top (r24, 4de9d7c) |
|---|---|---|---|---|---|
| allocations and frees a kilocycle, four lanes | at least 4,000 each | 4,000, 4,000 | 4,000, 4,000 | 4,000, 4,000 | 4,000, 4,000 |
| first allocate response on a head-cache hit | at most 10 cycles | 10 | 10 | 10 | 10 |
| setup slack at SS | at least 0 | +16.9 ps | +9.6 ps | +1.9 ps | **-3.6 ps** (`axi_rvalid` into the stack) |
| hold slack at FF | at least 0 | +5.9 ps | +6.3 ps | **-16.7 ps** | **-0.8 ps** (one scan hop) |
| signal slew | at most 320 ps | met | met | **118 pins**, worst 454.5 ps | **35 pins**, worst 411.2 ps |
| clock slew at TT, port skew | 60 ps, 55.6 ps | 24.8 ps | 37.2 ps | 50.2 ps, 41.1 ps | 26.7 ps, 17.4 ps |
| routing, DRC, LVS | clean | clean | clean | **168 shorts, 75 DRC markers, 42 LVS shorts** | clean |
| static IR drop, worst rail | 0.5%, top 2.5% | met | met | **5.33%** | 1.95% (estimate, see r24) |
| power at TT, workload run | | 20.2 mW | 82.3 mW | 176.7 mW | not judged (see r24) |
| hold buffers | under 10% of cell area | 7.17% | 1.91% | **10.02%** | 7.92% |
| SLVT share | at most 35% of cells | 9.6% | 7.2% | 3.9% | 3.8% |
| die area | 3,780, 24,200, 70,400 um2 | 3,760.5 um2 | 24,033.4 um2 | 69,956 um2 | 69,956 um2 |
| flat clock insertion, late | at most 595 ps | | | **645.1 ps** | 565.2 ps |
| flat skew | at most 100 ps | | | **133.5 ps** SS, **115.6 ps** FF | 57.5 ps SS, 51.7 ps FF |
| flat setup and hold, both modes | at least 0 | | | setup +9.0 ps; **hold -16.7 ps** at FF | setup +5.7 ps; **hold -0.8 ps** at FF |
| flat clock latency budget | the specification's windows | | | **own registers to 614.4 ps**, lanes' inside from 121.7 ps at FF | **lanes' inside from 121.7 ps and stack's to 189.8 ps at FF** |
| sign-off verdict | SIGNOFF PASS | **PASS** | **PASS** | **FAIL** | **FAIL** |

Misses are in bold. The flat rows come from `scripts/flat_timing.sh`. r24's
sign-off ran in a worktree without the partitions' own sign-off reports, so
its levels check fails and its power and IR figures leave out the
partitions' current; the IR figure shown is sign-off's ir check on r22's
database with this grid and those reports. The records are in `runs/`
(`runs/r23-release-1.0.rst`, `runs/r24-own-clock-balance-feed-straps.rst`),
the run table in `runs/index.rst` and the history in `runs/history.rst`.

## Closed and open

Closed:

- The specification, interface, review table and integration notes in `doc/`.
- RTL of every unit at full size with `POOLS` = 16; the later changes are
  listed with their reasons in `runs/history.rst`.
- The self-checking testbench, its runs passing at every level, with the
  throughput and latency goals met, and the stack's own port bench.
- The lane and the stack from RTL to GDS, SIGNOFF PASS in release 1.0.
- Release 1.0 run and recorded (r23).
- At the top, since r24: routing, DRC and LVS clean, the clock checks met,
  the hold-buffer share under 10%, and flat timing met at SS in both modes.
- The project's checks, each seen failing on its case in `tests/cases/`.
- CI, 17 of 17 steps in a fresh clone of d576fbb with an empty HOME.

Open, each listed in `signoff/pending`:

- Top setup -3.6 ps at SS on the `axi_rvalid` port into the stack, and hold
  -0.8 ps at FF on one scan hop (r24).
- Top slew: 35 pins over 320 ps at SS, the strip repeaters' inputs, and one
  output at 24.2 fF (r24).
- Flat timing at FF: the lanes' inside clock latency from 121.7 ps against
  123 to 153 ps, the stack's to 189.8 ps against 153 to 183 ps, both set by
  the partitions' own trees, and the hold hop above.
- A clean `make signoff` of the r24 top with the partitions' own runs, which
  would judge its IR drop, power and levels.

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
