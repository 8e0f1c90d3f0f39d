r12 Gate split in placement, the stack's ECO without clones
============================================================

The stack starts again from the routed database of r10 (commit d98b77d, 0
markers), whose stages are unchanged in the current flow. The gate split was
tried on a build of its own from the scan stage and is not used by any level.

Gate split after global placement
---------------------------------

Commit 93db3f1 adds ``flow/clones.tcl``: after global placement, every small
clock gate whose registers do not fit one 20 um box gets a copy for each
further group, at the group's centre, on the gate's own clock, enable and
test enable. The place stage's repairs and legalization then see the copies.
An incremental global placement after the split does nothing, since every
copy is already placed (GPL-0156), so none is run. The build of the stack
with ``split_gate_span`` set to 20 made 1,202 copies of 505 gates.

.. list-table:: Stack with the gate split (flow's reading; r10 without it)
   :header-rows: 1

   * - stage
     - r10
     - split
   * - place: setup, hold
     - +19.3, -0.5 ps
     - +19.3, -0.5 ps
   * - tree: setup, hold
     - +25.6, -21.2 ps
     - +25.5, -6.8 ps
   * - tree: cell area, utilization
     - 7,991 um2
     - 8,455.3 um2, 60.3%
   * - tree: register clock pins over 60 ps at TT (estimate, clock wires as M3)
     - 2,506, worst 161.1 ps
     - 0 (5 pins over, all gate clock inputs, worst 78.4 ps)
   * - tree: small gated nets, median half-perimeter
     - 78.8 um
     - 18.2 um
   * - global route: setup (TNS), hold (TNS)
     - -1.6 (-2.8), -24.1 ps
     - -124.0 (-10,589.4), -112.0 (-2,649.1) ps
   * - global route: overflow, wirelength
     - 0
     - 0, 757,519 um

The split meets the clock slew estimate, but global route loses 122 ps of
setup and 88 ps of hold against the placement's estimate. The worst path is
again the fetch register's read of the link table into every pool's next
slot. Its nets grow far beyond their estimates at global route, for example
the ``OR3x1`` that drives two loads 17 um apart:

.. code-block:: text

   net _28031_ (_63178_/Y)   placement estimate: 4.2 fF of wire
                             global route:      22.2 fF load, 287.7 ps slew, 321.6 ps delay

The copies, their clock-tree leaves and their gated nets are clock nets,
which the stack routes on M4 and M5 only, in the region that the link table
already packs tightest. The same tree stage routed globally with clock nets
allowed on M2 to M5 read -67.6 ps of setup and -98.6 ps of hold (TNS
-4,840.1 and -3,620.9 ps), so the clock layers explain about half of the
loss. Only 18 clock nets carry a non-default rule, so wide clock wires are not
the cause.

Stack ECO on the r10 route
--------------------------

The ECO's gate clones of r11 are removed (commit 93db3f1). Without them the
incremental route of d98b77d stopped the setup repair with GRT-0703 on a pin
that the routed block's own guides do not reach, also when the route was
closed and opened again after the electrical repair. The guides now always
come from a copy without wires, globally routed in a session of its own, as
r11 did after clones: once before the repair and once for the touched nets
after legalization.

.. list-table:: Stack ECO on the r10 route (flow's reading)
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at FF
   * - routed (r10)
     - -106.5 ps
     - -27.4 ps
   * - repair_design: 27 buffers on 18 nets (17 slew, 1 load)
     - 
     - 
   * - setup repair: 6 buffers removed, 51 cells resized (44 of them to a faster Vt)
     - +20.1 ps (estimates on changed nets)
     - 
   * - hold repair: 149 buffers
     - 
     - every endpoint at 0 ps or more (RSZ-0064 for the 6 ps margin)
   * - after legalization and the reroute of 491 nets, extracted
     - -42.2 ps (TNS -1,978.2 ps, 80 endpoints)
     - +5.4 ps

Legalization moved the new and resized cells by 6.3 um at most, with 53,603
cells locked. The detailed router took the 491 nets from 5,856 markers after
its first pass to zero in eleven passes (1 h 30 min with eight threads, peak
25.3 GB), beside the top's route. The new step for hold leftovers found no
endpoint under 5.5 ps after the hold repair and placed no cell.

The repair again reads better than the routed result, by 62 ps this time. The
worst path after the ECO is the fetch register's read of the link table into
a pool's next slot, as before, and 41 ps of it is clock skew: the fetch
register is clocked at 294.1 ps and the next-slot register at 253.2 ps.

.. code-block:: text

     8   17.4  192.7   99.3  529.2 ^ _62521_/Y (NAND2x1_ASAP7_75t_SL)
    15   28.3  168.2   86.3  615.5 ^ _62917_/Y (OR2x2_ASAP7_75t_SL)
    19   35.6  106.6  165.3  932.7 ^ place4775/Y (BUFx5_ASAP7_75t_L)
    ...
                             -42.2   slack (VIOLATED)

Stack sign-off after the ECO
----------------------------

The final files, GDS and views were written from the ECO's database, and
``signoff run signoff/fla_stack.toml --record`` ran on commit 7acfc90, the
stack's first whole run after an ECO. It ends SIGNOFF FAIL with 24 checks
passed, among them lvs, drc, routing, ir, power, gatesim, bench, coverage and
mutants.

.. list-table:: Stack sign-off, r12
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -42.2 ps at SS on 80 of 19,457 endpoints (TNS -1.978 ns); hold -7.6 ps at SS, ``scan_in[2]`` to a link-table scan input, 2 endpoints; hold at FF passes
   * - clocks
     - clock slew at TT 218.3 ps on 3,491 of 9,175 register clock pins (limit 60 ps), the link table's; the other 8 items pass
   * - electrical
     - 22 pins over the 320 ps slew limit at SS, worst 384 ps: the inputs of 30 port buffers that one ``TIELOx1`` drives along 75 um of the north edge, and the link table's write-data pins at up to 324 ps; the r10 capacitance miss is gone
   * - ir, power
     - pass, 81.6 mW at TT
   * - record
     - the stale pending rows for capacitance and the record were removed after the run

The project's checks on the final database: hold buffers 5.85% of cell
area (4,042 hold buffers and 568 delay cells, 468.7 of 8,011.8 um2), SLVT
7.8% of cells, starting utilization 52.4%, and the scan flush passes on all
ten chains.

Top route, GDS and sign-off
---------------------------

These are scratch runs on estimated views: the lane's signed-off r11 views and
stream, the stack's views from its tree stage (with a typical view added for
sign-off) and the stack's r10 stream. No figure here holds for the final views.

The w4 latency misses came from the clock trunk, not from the padding: the
padding moved clock cells 2.9 um at most, while the trunk net
``clk_trunk_2_net`` detoured through the full channel and grew from 118 to
186 um. The global route now relieves the channel in two ways:

- A buffer in the strip under the lanes at the middle of each two-pin channel
  net of at least 60 um with at least 150 ps of setup slack, at most 500 over
  any point of the strip (736 buffers). These nets are pieces of the fill and
  return buses, with 350 to 800 ps of slack. The path through the strip is
  then as short as the one through the channel, so the router takes
  whichever is free.
- A further reserve (M2 0.25, M3 0.2, M4 0.15) in the channel under the stack
  and north of the keep-out, except over the west end of lane 2 (x 157 to
  173 um), where the router could not do without those tracks.

.. list-table:: Top global route variants (scratch)
   :header-rows: 1

   * - variant
     - overflow
     - result
   * - s1: 570 strip buffers
     - 0
     - 
   * - s2: reserve 0.35, 0.3, 0.3
     - 245 gcells
     - stopped
   * - s3: reserve 0.25, 0.2, 0.15
     - 31 gcells after 30 rounds
     - stopped
   * - s4: 736 strip buffers, s3's reserve, not over lane 2's west end
     - 6 gcells, accepted
     - setup -3.1 ps, hold -30.5 ps, every latency window met (estimates)

At s4, the own registers read 461.0 to 535.8 ps at SS (window 460 to 560),
lane 3's clock pin 299.8 ps (window 255 to 305) and 198.9 ps at FF (153 to
213). The detailed route of s4 ran five passes (5 threads, 1 h 58 min, peak
18.2 GB):

.. list-table:: Top detailed-route markers
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - w4 (r11)
     - 20,572
     - 9,925
     - 
     - 
     - 
   * - s4
     - 14,405
     - 3,902
     - 3,474
     - 1,548
     - 1,379

Of the 1,379 markers left, 1,304 lie in the channel at x 160 to 180 um, the
stretch without the further reserve, and 63 on lane 2's north edge below it.
The route was still converging when it stopped. No ECO ran on the top: the
routed database went on to fill, final files and the GDS (238 MB).

After extraction two windows that global route met are missed again: the own
registers start at 417.1 ps at SS (42.9 ps early) and lane 3's clock pin reads
312.9 ps at SS and 213.2 ps at FF (7.9 and 0.2 ps late).

``signoff run signoff/fla_top.toml`` (whole, both modes, on these views) ends
SIGNOFF FAIL with 18 checks passed and one that could not judge:

.. list-table:: Top sign-off, scratch, estimated views
   :header-rows: 1

   * - check
     - result
   * - passed
     - lock, design, bench, coverage (99.7% of lines, 99.3% of branches), mutants (100%, 90% in control), gatesim, size, equiv, rtl, placement, grid, parasitics, corners, power (93.73 mW), clocks (latency 458.7 ps, skew 88.8 ps, port skew 27.6 ps, TT clock slew 37.1 ps), sdc, exceptions, goals
   * - slack
     - setup +10.6 ps at SS in func; hold -36.0 ps at SS, -41.3 ps at TT and -45.5 ps at FF (944 endpoints at FF), ports into partition pins (``axi_rvalid`` to ``u_stack/axi_rvalid``), since no ECO repaired hold after routing
   * - electrical
     - 295 pins over the slew limit at SS, worst ``scan_enable_buffer5668/A`` at 1.625 ns on the ``scan_en`` port's net
   * - routing
     - 1,362 router markers and 390 shorts, nearly all at x 160 to 180 um
   * - drc
     - 217 markers in 149 of 741 sampled windows
   * - lvs
     - 57 shorts, one of them VDD to VSS, one between ``scan_en`` and a strip buffer's net
   * - ir
     - drop 2.77% on VDD and 2.63% on VSS at lane 3, against 2.5%
   * - macros
     - 9 differences between the lane LEF that the floorplan read (10:12) and the current one
   * - structure, crossings, constrained
     - the stack's 69 constant AXI outputs, which the tree-stage view of the stack gives no timing arcs
   * - levels
     - no run of the stack's own judged the r10 stream
   * - record
     - cannot judge: ``runs/signoff.csv`` has no row for the top

Flat timing on routed databases
-------------------------------

``scripts/flat_timing.sh`` ran once on routed databases: the lane's final
database and sign-off parasitics of r11, the stack's of this run, and the
scratch top above, whose own parasitics come from its scratch sign-off run.
The stack's view inside the top's route was its tree-stage view, but flat
timing reads every level's own netlist and parasitics, so its figures hold
for this combination of databases.

.. list-table:: Flat timing, r12
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, worst (TNS)
     - -42.2 ps (-1,978.2 ps), the stack's own
     - +216.8 ps
   * - hold, worst (TNS)
     - -4.2 ps (-6.6 ps), ``axi_rresp[1]`` into the stack
     - -27.4 ps (-11,182.6 ps), fill data into lane 3
   * - clock insertion, latest of 21,458 sinks (595 ps)
     - 617.3 ps, a link-table register
     - 
   * - skew (100 ps)
     - 164.8 ps (423.2 to 587.9)
     - 133.5 ps (259.1 to 392.6)
   * - windows missed
     - own registers from 423.2 ps, lane 3 delivered 316.5 ps, stack inside 253.9 to 333.9 ps
     - own registers from 259.1 ps, lane 3 delivered 215.3 ps, lanes inside from 122.5 ps (window from 123), stack inside 157.4 to 219.8 ps

The shift mode gives the same misses with hold at -11.3 ps at SS and -27.4 ps
at FF. The link table's late clocks (its gated nets, see above) set both the
insertion and the skew.

Lane ECO on the current script (scratch)
----------------------------------------

The lane's ECO ran again in a scratch folder on its r10 route with the ECO
of commit 7acfc90 (guides from a copy without wires, hold-leftover step). It
repaired the same misses and rerouted 72 nets (r11: 74), which took 1 h 03 min
of detailed routing from 679 markers after the first pass, and read +10.3 ps
of setup and +5.8 ps of hold after extraction (r11: +18.1 and +5.1 ps). The
step for hold leftovers placed no cell. That database was not carried on to
final files or sign-off, so the lane's signed-off database stays that of r11.

Not run
-------

- A second ECO round on the stack, useful skew for the next-slot registers,
  a tie cell for each load of the constant net, and hold repair at SS.
- The lane's final files, views and sign-off from the current ECO script:
  the lane's signed-off database comes from the script of commit 72bafb4,
  which took its guides from the incremental route and had no hold-leftover
  step.
- The top's ECO, its route to zero markers (the stretch at x 157 to 173 um
  needs strip buffers for the nets that cross it, or the registers moved out
  of it), and its build and sign-off on the partitions' final views.
