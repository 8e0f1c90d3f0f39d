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
