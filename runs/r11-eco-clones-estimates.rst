r11 Gate clones and estimates in the ECO, the stack's port bench
================================================================

The stack's routed database of r10 (commit d98b77d, 0 markers) is the
starting point for the stack here. Nothing before the ECO was built again.
The lane's ECO ran again from its r10 route on the new ECO stage.

Stack port bench
----------------

The top's lanes keep at most one pop of a pool pending and return runs of one
or two chunks, so five of the stack's surviving mutants (16, 90, 92, 93, 96)
could not be reached from the top's bench. A bench of the stack alone
(``tb/fla_stack_tb.sv``, runs ``+test=pops`` and ``+test=runs``) drives its
lane and register ports with a pop in the first cycle after reset, ten pops of
one pool into the skid entry, dry pools in round-robin order, the bank-group
conflict for every pool, and four interleaved runs of 36 chunks. It checks
against a list model of each pool and the interface's rules.

.. list-table:: Stack mutants (``signoff run --only mutants``)
   :header-rows: 1

   * - bench
     - all modules
     - control logic
     - survivors
   * - top's bench only (r09)
     - 28 of 30
     - 15 of 20
     - 4, 16, 90, 92, 93, 96, 109
   * - with the port bench (r11)
     - 29 of 30
     - 19 of 20
     - 4, 109

Each new check was seen failing on the mutant it catches. The fill-hold check,
which no mutant reaches, was seen failing on a damaged expected value in a
scratch copy of the bench. Coverage rose to 99.6% of lines and 99.5% of
branches. An extra bench does not count at a release, where the stack stays at
28 of 30 and 15 of 20, above both bars.

ECO timing on estimates
-----------------------

The r10 ECO read the routed stack's SPEF and then repaired it, but the new
nets had no parasitics and fell back to wire-load models (EST-0027). A scratch
session on the r10 route shows the fix:

.. code-block:: text

   spef only:                  setup -106.5  hold -27.4
   placement estimate alone:   setup  +25.6  hold -21.2
   estimate, then spef:        setup -106.5  hold -27.4

A buffer inserted on the worst path's 19-pin net after that got an estimated
net with no warning. The ECO now estimates every net first (with M2's
resistance, since the placement estimate reads 132 ps better than the routed
stack), reads the SPEF over it, and aims the setup repair at 20 ps.

Gate clones on the routed block
-------------------------------

The cloning of commit 14d5b57 moved from the tree stage into the ECO. On the
r10 route it makes 1,198 clones for 506 of the link table's 512 gates. The
group nearest a gate stays on it, so no original gate moves. The nets that the
clones change (clone outputs, gated nets, and the clock, enable and test enable
nets they join) keep estimates instead of their stale SPEF.

Three ways of giving the touched nets their guides failed before one worked:

- Inside an incremental global route, the repair's rebuffering stopped on a
  pin that the clones had added (GRT-0703), and ending the route with the
  clones' nets dirty had not finished after 30 minutes.
- Without an incremental route, the lane's buffer removal crashed (segmentation
  fault in the global router's pin positions), and a global route of the
  routed stack counted the routed wires as blockages (on the lane, M2 fell from
  84,082 to 38,574 tracks) and had not routed the 3,930 touched nets after an
  hour. Both runs were stopped.
- With guides read from a file, the incremental route ended with GRT-0265.

Commit 72bafb4 routes a copy without wires globally in a session of its own,
as the global route stage does (about 6 minutes on the stack), and reads its
guides, once after the clones and once after legalization. A block without
clones keeps the incremental route of d98b77d.

.. list-table:: Stack ECO on the r10 route (flow's reading)
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at FF
   * - routed (r10)
     - -106.5
     - -27.4
   * - after 1,198 clones (estimates on changed nets)
     - -106.5
     - -40.4
   * - after repair_design (136 buffers on 66 nets)
     - -62.2
     - 
   * - after setup repair (9 buffers removed, 55 resized)
     - +20.1
     - -88.7
   * - after hold repair (414 buffers)
     - 
     - -21.8, one scan input

The repair ran as in the scratch sessions: 65 slew and 1 capacitance misses
mended with 136 buffers on 66 nets, setup repaired to +20.1 ps with 9
buffers removed and 55 cells resized (48 of them to a faster Vt), and 414
hold buffers, after which one scan input of the link table was left at
-21.8 ps (RSZ-0064). Legalization moved 1,803 cells (mean 0.3 um, at most
30.1 um) with every other cell locked, and 3,930 nets lost their wires.

The detailed router's first pass over those nets reached 60% with 68,049
markers after 20.6 minutes (r10's ECO had 5,869 after its whole first pass
over 600 nets). The run was then killed by the kernel for memory (24.7 GB),
with the top's detailed route (18.7 GB) and the lane's ECO on the machine at
the same time. The stack has no database after this ECO, and its sign-off
after the ECO was not run. The markers were not classified.

A second run of the same ECO, with no other route on the machine, ended the
router's first pass at 124,624 markers after 37.4 minutes (peak 25.4 GB),
nearly three times the 43,722 of the stack's whole first route in r10. That
run was left going when this record was written, and its later passes are not
part of it.

The clones, the hold buffers and the repaired nets all sit in the link
table's region, which the placement already packs tightest, so the reroute
there is large. The next attempt should put the fix where the placement sees
it: clones made in the placement stage from the global placement's own
register positions, followed by an incremental global placement, or trees
under the gates with their branches balanced, or (after freeze, with the r10
and r11 reports as the reason) enable flops in place of the per-entry gates.

Top detailed route
------------------

The top's route of r10 was run again on its w2 global route (estimated views
of the partitions) for two passes with a marker report (``-droute_end_iter 1``
runs passes 0 and 1). It left 22,080 markers, classified by place:

.. list-table:: Top markers after two passes, w2 global route
   :header-rows: 1

   * - place
     - markers
   * - channel under the stack (mostly M2 to M4)
     - 17,328
   * - top region, cells against the keep-out's north edge
     - 2,788
   * - lanes' north edges (partition pins)
     - 1,435
   * - power straps and their vias
     - 184
   * - keep-out edge
     - 140
   * - over the lanes
     - 84
   * - elsewhere (lane channels, stack edge, SRAM, strip)
     - 121

The markers follow the cell rows of the channel, whose registers fill 55 to
75% of each row from x 140 to 310 um, and the global router ran about 200 bus
nets on M2 and 220 on M4 through the same rows at every cut. The OR_DEFAULT
via marks are not the cause: the detailed router's default vias (DRT-0167)
are VIA23 to VIA89 with or without them.

Commit b48d3b2 keeps 15% of M2 and M3 for the cells' pins and gives every
top cell a free site on each side before global route (cells moved 0.1 um on
average, 8.1 um at most). A deeper reserve in the channel alone pushed the
buses onto M6 over lane 2, which still overflowed after 30 rounds, and was
stopped.

.. list-table:: Top, scratch runs on estimated views
   :header-rows: 1

   * - global route
     - overflow
     - setup, hold at global route
     - markers after pass 0
     - after pass 1
   * - w2 (r10)
     - 0
     - +32.7, -25.6 ps
     - 32,924
     - 22,080
   * - w4 (b48d3b2)
     - 0
     - -14.2 (``scan_out[23]`` only), -34.4 ps
     - 20,572
     - 9,925 (7,585 in the channel)

The w4 route was stopped during its third pass (8,989 markers at 50%). At the
w4 global route lane 3's clock pin reads 324.4 ps at SS (window 255 to
305 ps) and 218.6 ps at FF, and the top's own registers reach 569.2 ps at SS
(window up to 560 ps) and 373.3 ps at FF. Longer clock wires at global route
are the likelier cause, but the padding was not ruled out. The strip under
the lanes has about 600 free tracks that the global router does not reach;
route guides through it, or M6 tracks freed over the lanes (each of the 740
lane power-via stacks leaves a 0.44 um M6 pad), are the next candidates. No
top GDS and no top sign-off run exist.

Lane
----

The lane's ECO ran again from its r10 route on the flow of commit 72bafb4
(no spread gates, so its incremental route of d98b77d). A first run was lost:
the ECO script was edited while the run sourced it, and OpenROAD reads a
script as it goes, so the run ended on a line of the new file and make
deleted its database. The second run read setup at +3.5 ps before the ECO,
repaired it by three Vt swaps, rerouted 74 nets to zero markers, and read
+18.1 ps of setup and +5.1 ps of hold after extraction. Its final files,
GDS and views were written again, and ``signoff run signoff/fla_lane.toml
--record`` on commit 32d5b6b ended SIGNOFF PASS with 27 checks passed.

.. list-table:: Lane sign-off
   :header-rows: 1

   * - figure
     - r10 (352d69a)
     - r11 (32d5b6b)
   * - setup at SS
     - +9.4 ps
     - +15.6 ps
   * - hold at FF
     - +6.0 ps
     - +5.1 ps
   * - port register skew at SS
     - 12.2 ps
     - 12.3 ps
   * - clock slew at TT
     - 24.8 ps
     - 24.8 ps
   * - IR drop, VDD and VSS
     - 0.32%, 0.35%
     - 0.32%, 0.35%
   * - power at TT (workload)
     - 20.23 mW
     - 20.23 mW

The project's checks on the new final database: hold buffers 7.27% of cell
area, SLVT 9.6% of cells, starting utilization 54.6%, scan flush passes. The
lane's hold of 5.1 ps lies within the 4 to 6 ps by which flat timing read
hold inside a block worse, so flat timing must confirm it.

Not run
-------

- The stack's ECO to the end, its final files, views and sign-off.
- The top's detailed route to zero markers, its GDS and sign-off, and a run
  that separates the padding's effect on the clock latencies from the longer
  clock wires.
- Flat timing on routed databases.
