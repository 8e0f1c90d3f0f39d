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

Not run
-------

- A second ECO round on the stack, useful skew for the next-slot registers,
  a tie cell for each load of the constant net, and hold repair at SS.
- The lane's ECO on the current ECO script: the lane's signed-off database
  comes from the script of commit 72bafb4, which took its guides from the
  incremental route and had no hold-leftover step.
- Flat timing on routed databases.
