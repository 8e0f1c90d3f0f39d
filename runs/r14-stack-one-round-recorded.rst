r14 The stack's final files from one ECO round, its recorded sign-off
=====================================================================

Runs on the build machine of r13, with the build folder of r13 still in
place, on commits 960087d and d3329e9.

Why one round
-------------

In r13 the stack's second ECO round (64 changed nets) rerouted for over two
hours and was stopped with one marker left, while its first round had ended
at zero markers. Commit 960087d makes each partition name the ECO round that
its final files start from (``ECO_LAST_fla_lane = eco``,
``ECO_LAST_fla_stack = eco1`` in ``flow/backend.mk``; ``flow/final.tcl``
loads the stage that ``FINAL_FROM`` names). The lane keeps both rounds.

Lane: the rebuild of its ECO
----------------------------

The stamps of the lane's ECO had changed with commit fe32221 (an edit of the
ECO script in the stack's part), so ``make`` ran both of the lane's ECO rounds
again. The new ``eco.odb``, ``final.def`` and ``final.v`` were byte-identical
to those of r13 (MD5 sums compared), so the lane's recorded sign-off of r13 on
commit 3481256 (SIGNOFF PASS) stands for this build.

Stack: final files and sign-off
-------------------------------

``make handoff-fla_stack`` wrote the final files, GDS and the views at each
corner from the first round's database (about 5 minutes).
``signoff run signoff/fla_stack.toml --record -j 4`` on commit 960087d ends
**SIGNOFF OPEN**: 24 checks passed, and slack, clocks and electrical are open
under their rows in ``signoff/pending``, which d3329e9 rewrote with this run's
figures.

.. list-table:: Stack sign-off, r14 (recorded, commit 960087d)
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -48.1 ps at SS on 91 of 19,457 endpoints (TNS -2.376 ns); hold +5.0 ps at FF, +12.7 ps at SS
   * - worst path
     - ``u_pool_table.fetch_slot[1]`` to ``g_pool[15].g_used.next_slot[4]``: 1.087 ns of logic, of which a BUFx5 on 19 loads takes 164 ps; the launch clock arrives 294.0 ps, the capture clock 253.1 ps (40.9 ps apart, 20.0 ps after pessimism removal)
   * - clocks
     - clock slew at TT 218.4 ps (limit 60 ps) on 3,495 of 9,175 register clock pins, the link table's; the gated net of entry 256 carries 39.3 fF and 4.9 kohm of summed wire resistance on M2 to M6
   * - electrical
     - 7 pins over the 320 ps slew limit at SS (worst 324.2 ps, ``g_entry[436].link[1]/D``), 4 at FF (worst 323.6 ps, ``_65497_/B1``)
   * - passed
     - 24, drc, lvs, routing, ir, power, mutants, coverage, gatesim and bench among them
   * - figures
     - cell area 8,015.4 um2, 40,326 timed endpoints, 81.6 mW, 540,002 um of wire

The project's checks on the stack's final database: scan flush passes on all
10 chains (917 or 918 flops each), hold buffers 5.86% of cell area, SLVT 7.8%
of cells (4,186 of 53,903), starting utilization 52.4%, and the four-state
run passes.

CI
--

``.ci/run`` in a fresh clone of commit 960087d with an empty HOME: 17 steps
passed, none failed.

Top on the final views
----------------------

``make gds-fla_top`` then started the top on the partitions' final views:

.. list-table:: Top on the final views, r14 (flow's reading)
   :header-rows: 1

   * - stage
     - result
   * - tree
     - setup +64.6 ps, hold +6.7 ps; at SS lanes 276.5 to 298.2 ps (window 255 to 305), stack 239.4 ps (205 to 255), own registers 480.5 to 538.2 ps, mean 505.2 (460 to 560), quota SRAM 503.6 ps; at FF lanes 172.3 to 197.3 ps, stack 157.3 ps, own registers 297.4 to 350.5 ps, all in their windows
   * - global route
     - setup +48.4 ps, hold -34.2 ps at FF (TNS -684.9 ps), 18,756 cells, 2,703.5 um2, 61.1% utilization, SLVT 4.8% of cells
   * - detailed route
     - markers 13,915 after the first pass and 2,577 after the second

The build machine was then shut down, which ended the run in its detailed
route.

Not run
-------

- The top's detailed route past its second pass, its ECO, GDS and sign-off
  on the final views.
- Flat timing on the final databases of this run.
