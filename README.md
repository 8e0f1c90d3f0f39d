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

The top after placement (run r04): lanes 0 to 3 along the south edge, the stack
partition north of lanes 1 to 3, the monitor keep-out in red above lane 1, the
quota SRAM in the top's own region to the west.

## Targets and results

Figures come from the runs named in `runs/index.rst`, made on the RTL of commit 762d4fe (unchanged since) and the bench of commit 54d1b7c. The
SRAMs have typical-only Liberty views (derated 10% in the constraints), so
every timing and power figure that passes through them is an estimate. Timing
is after placement with estimated parasitics, not sign-off timing.

| target | limit | measured | run |
|---|---|---|---|
| allocations a cycle, four lanes | at least 4000 a kilocycle | 4000 | bench `+test=workload` |
| frees a cycle, four lanes | at least 4000 a kilocycle | 4000 | bench `+test=workload` |
| first allocate response on a hit | at most 10 cycles | 10 | bench `+test=workload` |
| setup WNS in `func` at SS after placement, lane | at least -56 ps (5% of 1.111 ns) | +34.5 ps | r02 |
| setup WNS in `func` at SS after placement, stack | at least -56 ps | -28.0 ps | r03 |
| setup WNS in `func` at SS after placement, top | at least -56 ps | +178.2 ps | r04 |
| starting utilization, lane | 54% | 54.2% | r02 |
| starting utilization, stack | 52% | 52.0% | r03 |
| channels between partitions | at most 12 um | 10.8 um lanes, 11.6 um stack | r04 |
| SLVT share | at most 35% of cells | 9.4% lane, 12.9% stack, 5.2% top (placed) | r02 to r04 |
| synthesized cells against the plan | lane 20,000, stack 22,000, top 10,000 | 9,666, 47,458, 14,321 | r01 |
| setup and hold WNS after the clock tree, lane | | +19.7 ps, +6.0 ps | r05 |
| setup WNS after the clock tree, stack | | -44.9 ps (TNS -8,468 ps) | r05 |
| clock insertion at most 595 ps, skew at most 100 ps | flat, both corners | not measured (no top tree) | open |
| hold buffers under 10% of cell area | | lane 8.2% after the tree; stack and top not measured | r05, open |
| static IR drop | 0.5% a partition, 2.5% at the top | not measured yet | open |
| sign-off (`signoff run`, every level) | SIGNOFF PASS | not reached | open |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
  integration notes (`doc/integration.rst`).
- RTL of every unit at full size with `POOLS` = 16, chosen from the first
  synthesis (run r01).
- The reference model and the self-checking top-level testbench with eleven
  runs. The workload run meets the throughput and latency goals, and eight of
  the eleven runs pass.
- The project's own checks (`make checks`): four-state simulation, scan shift
  through every chain, hold-buffer, SLVT, utilization and channel targets, and
  flat timing, each seen failing on its planted fault (`make check-cases`).
- Constraints in `func` and `shift` for every level, the signoff
  configurations, and the flow through placement for every level within 5% of
  the period at SS.

Open (see `signoff/pending` and `runs/index.rst`):

- The design is not signed off. No level has a whole `signoff run` yet.
- Three bench runs fail: `dram` (traffic stalls during a bulk free with
  refills), `core_reset` (its set-up does not reach a spill and a refill in
  flight together) and `ring_reset` (no response to a read after the ring
  reset). Their causes are not found yet, so review rows R5, R6, R9 and S6
  stay open.
- Mutants do not run in CI yet, because every bench run must pass first. A
  trial on the lane with the workload run alone caught 20 of 30 mutants.
- Coverage has not been measured.
- Clock trees and routing of the partitions are in progress (run r05): the
  lane has its tree and is in detailed routing, the stack has its tree at
  -44.9 ps. No level has a GDS yet and the top is not routed.
- The stack is 2.2 times its cell estimate (run r01) and the lane half of its
  own, so the plan's sizes are corrected in the specification.

## Tools

The project needs, on PATH: `signoff` (the project's sign-off command; only
its SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
OpenSTA (`sta`). The ASAP7 kit is used where the flow installs it, and none of
its files are copied here.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design and bench at every level, the stack flow through global placement with its early run and the floorplan check, and early runs of the lane and top |
| `make place-fla_lane` (also `fla_stack`, `fla_top`) | synthesis, floorplan, grid, scan swap and placement of one level |
| `make partitions` | both partitions placed, with their views for the top |
| `signoff run signoff/fla_top.toml` | the whole sign-off of a level (also `fla_lane`, `fla_stack`) |

`build/` holds every result and is made anew by `make`; each stage is redone
when the content of its inputs changes.
