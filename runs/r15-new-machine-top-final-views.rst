r15 Rebuild on a new machine, the top's grid on the bump map, the top on the final views
=========================================================================================

The build machine was replaced again between sessions, and its build folder
with it. Every level was rebuilt from RTL with ``make -j2 handoff-fla_stack
handoff-fla_lane`` on commit b8c01b5 (the run records and the top's grid
changed after the partitions' stamps were taken; neither is an input of a
partition), at the Makefile's fixed thread counts.

Partitions rebuilt
------------------

.. list-table:: Partition stages, r15 against the runs of the replaced machine (flow's reading)
   :header-rows: 1

   * - stage
     - lane r15
     - stack r15
     - earlier
   * - placement: setup, hold
     - +37.3, +0.3 ps
     - +19.3, -0.5 ps
     - the same in r13
   * - global route: setup, hold
     - +3.6, +1.5 ps
     - -1.6 (TNS -2.8), -24.1 ps
     - the same in r13
   * - detailed route: markers after each pass
     - 4,790, 1,265, 1,243, 106, 7, 7, 1, 0 (8 passes, 4 threads)
     - 38,007, 11,523, 10,557, 1,618, 458, 171, 76, 51, 45, 1, 1, 0 (12 passes, 8 threads, 1 h 07 min)
     - lane r13: 4,871, 1,204, ... 11, 0 (9 passes); stack r13: the same as r15
   * - ECO ``eco1``: markers, after
     - 319, 200, 198, 4, 2, 2, 0; setup +22.3 ps, hold +5.3 ps
     - 
     - lane r13: 338, 200, 177, 2, 2, 0; +16.8, +5.9 ps
   * - ECO ``eco``: markers, after
     - 150, 129, 135, 8, 4, 4, 0; setup +22.5 ps, hold +5.5 ps
     - (the stack takes one round)
     - lane r13: 104, 103, 103, 3, 0; +16.8, +6.0 ps

The stack's route repeated r13's marker counts pass for pass at eight
threads, while the lane's route at four threads did not: the same global
route (+3.6 and +1.5 ps) gave 4,790 markers after the first pass against
4,871. The cause was not found. The statement of r13 that every stage repeats
on a new machine at a fixed thread count therefore holds for the stack's
route only, and the lane's result after routing had to be signed off again.

Lane sign-off
-------------

``signoff run signoff/fla_lane.toml --record -j 4`` on commit b8c01b5 ends
**SIGNOFF PASS** with 27 checks passed: setup +22.5 ps at SS, hold +5.5 ps,
20.234 mW, static drop 0.35% (2.47 mV), 0 router markers, 10,030 timed
endpoints, cell area 1,713.7 um2. Commit 794cd40 holds its record in
``runs/signoff.csv``. The project's checks on its final database pass: scan
flush on all four chains (553 flops each), hold buffers 7.18% of cell area
(799 hold buffers and 430 delay cells), SLVT 9.6% of cells (1,113 of
11,578), starting utilization 54.6%.

Top grid on the bump map
------------------------

Commit b8c01b5 draws the top's M8 and M9 mesh as the specification's section
Power grid and bump map gives it: 2.0 um straps in pairs of one rail, 4 um
either side of each pad column (M9) and pad row (M8), VDD pads at
x = 15 + 40i, y = 10 + 40j, VSS pads 20 um further. In place of 1.6 um straps
every 6.48 um, the mesh has a strap every 10 um on average. The IR check
(``signoff/fla_top.toml``, ``[power]``) now feeds each rail at six points a
pad on its two M9 straps, 486 points in all (``scripts/bump_sources.py``
generates them), where it fed every top strap before. In a scratch floorplan
of the top's die the grid's straps landed where the table puts them and
``check_power_grid`` found every shape of both nets connected.

CI
--

``.ci/run`` in a fresh clone of commit b8c01b5 with an empty HOME: 17 steps
passed, none failed (the stack's flow step 672 s, the top's mutants 545 s,
while the partitions were being built beside it).

Stack: the same result as r14
-----------------------------

The stack's route and ECO repeated r13 pass for pass (``eco1``: markers
5,748, 1,247, ... 27, 27, 0; setup -48.1 ps, hold +5.0 ps after it), and its
whole ``signoff run signoff/fla_stack.toml --record -j 4`` on commit 45ab852
ends SIGNOFF OPEN with the same 24 checks passed and the same figures as r14
(``runs/signoff.csv`` unchanged): setup -48.1 ps on 91 endpoints, TT clock
slew 218.42 ps on 3,495 pins, 7 slew pins at SS (324.2 ps) and 4 at FF. Its
project checks give the figures of r14: 10 chains flushed, hold buffers 5.86%,
SLVT 7.8%, starting utilization 52.4%, and the four-state run passes.

Top on the partitions' final views
----------------------------------

``make gds-fla_top route-picture-fla_top`` on commit bce2699, on the lane's
and the stack's final views of this run, with the grid on the bump map:

.. list-table:: Top, r15 (flow's reading)
   :header-rows: 1

   * - stage
     - result
   * - tree
     - setup +69.8 ps, hold +7.0 ps; at SS lanes 276.8 to 298.1 ps (window 255 to 305), stack 240.2 ps (205 to 255), own registers 478.4 to 536.1 ps, mean 505.0 (460 to 560), quota SRAM 502.6 ps; at FF lanes 172.4 to 197.2 ps, stack 157.8 ps, own registers 297.0 to 348.4 ps, all in their windows
   * - global route
     - setup -20.8 ps (``scan_out[16]`` in ``func``, the only miss), hold -11.8 ps at FF (TNS -109.7 ps); 18,736 cells, 2,700.7 um2, 61.1% utilization, SLVT 4.8% (r14, with the old grid and the lane's r13 views: +48.4 and -34.2 ps)
   * - detailed route, 8 passes (35 min at 8 threads)
     - markers 13,695, 3,206, 2,335, 390, 246, 202, 149, 133 (r13 on estimated views: 13,516, 2,970, ... 9, 9)
   * - ECO before
     - setup -38.9 ps, hold -21.2 ps at SS and -40.1 ps at FF, 400 slew and load misses
   * - ECO edits
     - 177 buffers on 171 slew nets, 5 cells resized, 829 hold buffers, 1 delay cell (1,008 cells); 2,014 nets rerouted; the incremental global route ended with congestion and took the non-default rule off three clock nets (GRT-0273)
   * - ECO reroute, 8 passes (the whole stage 1 h 21 min)
     - markers 15,064, 6,229, 5,669, 4,592, 4,173, 4,021, 3,904, 3,850
   * - ECO after
     - setup -12.2 ps, hold +13.1 ps at SS and +3.7 ps at FF, 4 slew misses
   * - final
     - 19,744 cells, 2,824.9 um2, 61.3% utilization, SLVT 4.5%

``signoff run signoff/fla_top.toml --record -j 8`` on commit bce2699 ends
**SIGNOFF FAIL** with 19 checks passed (lock, size, equiv, design, coverage,
bench, placement, grid, parasitics, gatesim, corners, power at 175.4 mW,
rtl, macros, clocks, exceptions, sdc, mutants, goals); levels is open, since
the stack's own run says OPEN. Commit e543782 lists every failed item in
``signoff/pending`` with its figure:

.. list-table:: Top sign-off, r15 (recorded, commit bce2699)
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -12.2 ps at SS on 2 of 9,499 endpoints (TNS -20.9 ps), ``u_lane0/ret_valid`` into ``u_lane_regs0.ret_ready``; hold +4.5 ps; the top's ECO repairs no setup
   * - electrical
     - 4 pins over 320 ps at every corner, worst ``scan_enable_buffer5144/A`` at 453.6 ps at SS
   * - ir
     - 4.93% on VDD (34.5 mV at lane 3), 5.67% on VSS (39.7 mV at the stack), against 2.5%, fed at the 486 bump points
   * - routing, drc, lvs
     - 3,850 router markers (34 of 37 items), 13 of 16 deck rule items (the 559 markers of the twelve rules listed first all in the channel under the stack), 60 shorts, one of them VDD to VSS; the router markers lie at x 160 to 220 um, y 55 to 80 um (3,850 of 3,856 entries)
   * - structure, crossings, constrained
     - the stack's 69 tied AXI outputs: its Liberty views from write_timing_model give them no arc and no function, so at the top they are driven by the partition, read as asynchronous sources and are unconstrained, and 21 ``[[allow]]`` names for constant outputs match no finding

The project's checks on the top's final database: scan flush passes, hold
buffers 6.32% of cell area, SLVT 4.5% of cells (892 of 19,744), six
channels, the widest 11.62 um against 12 um.

Reading the result
------------------

- The IR drop is the first figure of the bump map at the top. The spec's
  mesh feeds the stack only through the M7 straps over it (0.544 um every
  8.64 um a pair), and a rail's M8 straps now come every 40 um, so current
  runs up to 20 um along M7; the lanes take theirs through six-row via
  stacks. Before r15 the check fed every top strap, which the sign-off
  manual says shows little (1.48% in r13). Denser or wider M7 straps over
  the stack and fuller via stacks into the lanes are the candidates; none
  was tried.
- The channel under the stack, between x 160 and 220 um, holds the top's
  strip repeaters, the lanes' fill and return buses and now the ECO's 829
  hold buffers. The route left 133 markers there; the ECO's reroute of 2,014
  nets started from 15,064 and ended at 3,850. The same hot spot held the
  markers of r12. Fewer hold buffers in the channel (hold repair at the
  partitions' pins, or margins that leave less for the top) and a reroute
  that starts from the route's own state are the candidates.
- Global route read -20.8 ps against +48.4 ps in r14, on ``scan_out[16]``,
  a stack scan output to the west edge. Between the two, the grid changed and
  the lane's views came from its new route; the stack's views are the same
  result. Which of the two cost the 69 ps was not separated.

Flat timing
-----------

``scripts/flat_timing.sh`` on the three final databases of this run, each
with its own sign-off's parasitics:

.. list-table:: Flat timing, r15
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, worst (TNS)
     - -91.2 ps (-3,304.8 ps), ``axi_rvalid`` into the stack's refill gate; -15.6 ps out of lane 0 into ``u_lane_regs0.ret_ready``
     - +188.4 ps
   * - hold, worst (TNS)
     - +12.7 ps
     - -3.5 ps (-81.3 ps), into lanes 2 and 3 and the stack's return skid
   * - clock insertion, latest of 21,458 sinks (595 ps)
     - 616.0 ps, a link-table register
     - 
   * - skew (100 ps)
     - 161.3 ps (425.4 to 586.7)
     - 132.5 ps (259.2 to 391.7)
   * - windows missed
     - own registers from 425.4 ps, lane 3 delivered 315.9 ps, stack inside 253.9 to 334.4 ps
     - own registers from 259.2 ps, lane 3 delivered 214.1 ps, lanes inside from 122.4 ps, stack inside 157.3 to 219.8 ps

The shift mode gives the same clock misses and the same hold misses at FF;
its setup passes.

Not run
-------

- A stack ECO with a 10% slew margin and a setup target 75 ps past the
  margin (in place of 15), meant to judge whether the repair can cover the
  68 ps that the stack's reroute gives back: it was started twice in a
  scratch copy beside the flow's own runs and stopped both times when free
  memory fell to 1 GB (the stack's ECO reroute and the top's route each take
  about 20 GB), before its reroute ended. No figure came of it.

Top sign-off with its misses listed
-----------------------------------

``signoff run signoff/fla_top.toml -j 8`` (whole, not recorded) on commit
e543782, which lists each failed item of the recorded run in
``signoff/pending``, ends **SIGNOFF OPEN** with 20 checks passed (the record
check now among them, so the figures repeated) and structure, crossings,
routing, ir, drc, lvs, slack, electrical, constrained and levels open.

CI on the records' commit
-------------------------

``.ci/run`` in a fresh clone of commit 1720738 with an empty HOME: 17 steps
passed, none failed (the stack's flow step 600 s, the top's mutants 508 s,
beside that sign-off run).
