r20 The stack routed on its placed link table, the lane again, an IR estimate with the feed straps, and the top's ECO as a whole reroute
=======================================================================================================================================

Runs on one machine (15 cores, 47 GB), the Makefile's thread counts. The
partitions were built with ``make -j2 gds-fla_stack views-fla_stack
gds-fla_lane views-fla_lane`` on commit ea84ef0, which holds r18's link
table and the shared scripts. The stack was built from synthesis, the lane
from its tree stage (its placement and global route came out byte-identical,
so its route was kept).

Stack: the link table routed
----------------------------

.. list-table:: Stack, r20 (flow's reading; r18 is the same placement)
   :header-rows: 1

   * - stage
     - result
   * - tree
     - setup +9.8 ps, hold +7.0 ps, 50,627 cells, 7,665.0 um2; TT clock slew 34.1 ps, none of 9,183 register clock pins over 60 ps; 515 gated nets, half-perimeter median 8.2 um, largest 9.7 um
   * - global route (11 s, no overflow)
     - setup -24.0 ps (TNS -785.6 ps), hold +0.3 ps; TT clock slew 42.5 ps
   * - detailed route (32 min, 8 threads, peak 20.9 GB)
     - 23,928 markers after the first pass, 0 at the end
   * - ECO round ``eco1``
     - before: setup +2.9 ps, hold +3.5 ps, 20 slew and load misses; 166 nets changed; the route stopped once on a pin without an access point (DRT-1231) and freed 712 nets near it; after: setup +19.4 ps, hold +6.2 ps (extracted)
   * - ECO reroute
     - 2,407, 644, 531, 408 markers, then 389 in every pass up to the 64th (14 minutes)
   * - final
     - 50,703 cells, 7,669.3 um2, setup +1.7 ps, hold +6.2 ps

The worst setup path at global route ran from ``lane_ret_data[172]`` into
``u_ret_input.out_data[172]``: the port's input delay of 741 ps counts from
a register whose clock reads 345.4 ps (late), two hold cells took 163.8 ps
(``HB4xp67`` 78.6, ``HB3xp67`` 85.2) and an ``OA211x2`` on 13.1 fF 66.3 ps,
against a capture clock of 288.1 ps. The ECO's repair took it to +17.7 ps at
sign-off.

Sign-off of that database
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fla_stack.toml --record -j 4`` on commit 6fa4971 (the
stack's files as on ea84ef0) ends SIGNOFF FAIL with 25 checks passed, and
the three that fail do so only on their pending rows, which have no miss left
under them:

.. list-table::
   :header-rows: 1

   * - item
     - r14 (recorded)
     - r20
   * - setup at SS, ``func``
     - -48.1 ps (91 endpoints)
     - +17.7 ps (``lane_ret_data[172]`` into ``u_ret_input``)
   * - hold at FF
     - +5.0 ps
     - +6.2 ps
   * - clock slew at TT
     - 218.4 ps on 3,495 pins
     - 37.0 ps, none over 60 ps
   * - signal slew at SS
     - 324.2 ps, 7 pins over 320 ps
     - 314.3 ps, none over
   * - cell area, wire
     - 8,015.4 um2, 540,002 um
     - 7,669.3 um2, 444,815 um
   * - power at TT
     - 81.6 mW
     - 82.3 mW

Routing (opens, shorts, rules), DRC on 53 of 264 windows, LVS and the rest
pass. Yet the ECO's own router report lists 389 markers (181 shorts, 102
end-of-line keep-outs, 46 spacing, 36 cut spacing, 16 end-of-line, 8 cut
shorts) that no pass cleared. We read one of the shorts in the final DEF: the
report puts nets ``_04883_`` and ``_13569_`` together on M2 at x 120.49 um,
y 40.64 um, where ``_13569_`` has an M2 segment and ``_04883_`` has no shape
within 1.4 um (its nearest wires are on M3 and M4 at x 121.98 um).

The ECO's whole reroute
~~~~~~~~~~~~~~~~~~~~~~~

Commit 969daca made a partition's ECO count the markers that its reroute
leaves and, when any was left, take every wire off and route the level again
on the ECO's guides. The stack's ECO ran again with it in a build folder of
its own, from the same route: the reroute gave the same 389, and the whole
route went 24,870, 5,349, 4,429, 594, 391 and then 389 in every pass up to
the 64th. Its marker report is byte-identical to the reroute's, every marker
at the same place between the same nets, although no wire of the first was
kept. So these markers do not come from the routes; they come with the ECO's
changes to the placement or the cells, which the route stage (zero markers
on the same placement before the ECO) did not have. Their cause was not
found. Commit df1c8ab took the whole reroute out again, so the stack's
database is the one built on ea84ef0's scripts.

Sign-off, recorded
~~~~~~~~~~~~~~~~~~

Commit a7b8286 records those figures in ``runs/signoff.csv`` and removes the
stack's three pending rows (setup, clock slew, slew). The whole run again on
that commit:

``signoff run signoff/fla_stack.toml -j 4`` on a7b8286 ends **SIGNOFF PASS**
with 29 checks passed, the record's comparison among them; frozen, antenna,
rebuilt, levels and faults have nothing to judge. Its DRC ran on 53 of the
264 windows; a second draw (``--only drc --seed 2``) passed on 53 others.
The project's checks on the database: hold buffers 1.91% of cell area
(r14: 5.86%), SLVT 7.2% of cells, starting utilization 52.4%, and the scan
flush passes on all ten chains.

Lane
----

The lane's tree stage ran again (shared scripts), its outputs equal to r15's
up to the route, and its ECO rounds repeated r15's figures marker for marker
(``eco1``: 319, 200, 198, 4, 2, 2, 0; setup +22.3 ps, hold +5.3 ps).
``signoff run signoff/fla_lane.toml --record -j 4`` ends **SIGNOFF PASS** with
28 checks passed, and its recorded figures are unchanged (setup +22.5 ps,
hold +5.5 ps, 20.2 mW).

IR drop with the feed straps (estimate)
---------------------------------------

No top built on the grid of 18f3c4e has reached sign-off. To measure that
grid, a scratch database took r16's final DEF (cells and routes) and
replaced its ``SPECIALNETS`` section and its VDD and VSS pins with those of
r17's grid stage (both DEFs carry the same 27 via definitions), read back
with the technology, cell and partition LEFs. Its M8 straps equal the grid
stage's: VDD 11 (with the lanes' feed at y = 39.04 um), VSS 13 (with the
stack's at 120.96 um); r16's final database had VDD 10 and VSS 13, without
either. ``signoff run signoff/fla_top.toml --only ir`` on it, with r15's
partition files:

.. list-table::
   :header-rows: 1

   * - rail
     - r16 (recorded)
     - r16's cells on r17's grid
   * - VDD
     - 4.93% (34.5 mV at lane 3)
     - 1.66% (11.6 mV at the quota SRAM)
   * - VSS
     - 5.67% (39.7 mV at the stack)
     - 2.13% (14.9 mV at the quota SRAM)

Both are under 2.5%, and the worst point moved from the partitions to the
quota SRAM at (19.3, 128.5) um. This is an estimate: the cells and routes
are r16's, the partitions r15's, and the SRAMs' power rests on their
typical-only views. The pending row stays until a top built on this grid is
signed off.

The top's corner above lane 2, read on r17
------------------------------------------

r17's route left 494 markers, 452 of them within x 155 to 185 um and y 55 to
85 um. Read from its marker report and its global-route database:

- The densest 2 um squares are at (160, 70), (160, 66), (162, 66) and (176,
  66) um: lane 2's north-west corner (the lane spans x 159.84 to 226.80 um
  and y 10.37 to 66.53 um). In x 158 to 170 um and y 62 to 72 um the markers
  lie on M4 outside the lane (99), on M7 and M6 over the lane (62 and 40), on
  M2 (57) and on V6 over the lane (25). End-of-line keep-outs (172) and shorts
  (127) lead.
- The nets they name are mostly lane 2's ``fill_data`` inputs (266 times).
  Every lane copy takes its fills, order, pop, quota, clock, reset and scan on
  the west part of its north edge (2 to 20 um from its corner). Lane 2's 256
  ``fill_data`` drivers sit at x 154 to 160 um, in the gap between lanes 1 and
  2 (x 149.4 to 159.8 um), so all of them turn east at the corner. Lane 3's
  sit the same way in its own gap, where the markers are few.
- 897 nets cross the cut x = 160 um between the strip and the stack (guides
  on M6 over the lane 575, M4 306, M2 253 and M6 174 in the channel), against
  764 at lane 3's corner. Beside lane 2's own fills (142) and its registers
  (135), the shared fill nets of lanes 2 and 3 and the stack (145), lane 1's
  registers (124) and lane 0's (85, and 48 with strip repeaters) pass there.
  The channel's cells fill 64% of its rows in x 160 to 170 um, against 36 to
  61% further east.
- The register tree's net ``clknet_2_3_0_clk_regs`` (driver at x 179.0 um,
  sinks from 149 to 211 um) was given 263 um of guides for about 62 um of
  span, through that corner, and its next stage read 101.4 ps at FF. The
  registers below it then read hold -74.7 ps at global route, where the tree
  stage had estimated -10.4 ps; that is r17's hold at global route.

No change was made from this: moving the fills' pins or the return buses
changes partitions' pins or the top's data flow (see the open items).

Top on the r20 partitions
-------------------------

``make gds-fla_top route-picture-fla_top`` on commit 6fa4971, started once
the partitions' views were written (so the top's tree and global route stand
on the stack's database described above). Commit 6fa4971 makes the top's
ECO take every wire off after its repair and route the top again on its
guides with the route stage's eight passes: rerouting only the touched nets on
guides that no longer agree with the kept wires had gone from 14,886 markers
to 2,080 on r16 and from 28,651 to 9,510 on r17.

.. list-table:: Top, r20 (flow's reading)
   :header-rows: 1

   * - stage
     - result
   * - tree
     - setup +7.4 ps, hold +7.6 ps at FF (estimates), 1,942 hold buffers; own registers 479.0 to 537.7 ps at SS, lane pins 278.4 to 298.2 ps, stack pin 239.5 ps
   * - global route (38 min 45 s)
     - setup -10.1 ps, hold -31.8 ps at FF (TNS -1,162.9 ps); overflow 16, all at x 161.9 to 163.6 um and y 69.5 to 77.5 um; 1,014 strip repeaters
   * - detailed route (51 min, 8 threads, peak 19.7 GB)
     - 15,082, 4,932, 3,731, 1,671, 1,480, 1,296, 1,226, 1,158 markers (r17: 494, r16: 88); 989 of them at x 155 to 185 um and y 55 to 85 um
   * - ECO before repair (extracted)
     - setup -18.3 ps, hold -21.6 ps at SS and -38.3 ps at FF, 473 slew and load misses
   * - clock balance
     - own registers' mean 457.1 to 507.9 ps (2 pads); lane pins 270.7, 280.2, 288.1, 292.4 ps; stack pin 219.8 to 244.2 ps
   * - ECO repair (estimates)
     - setup +5.3 ps, hold +23.1 ps at SS and +6.0 ps at FF, 8 slew and load misses; 202 buffers on 208 nets, 179 hold buffers, 388 cells in all (r17: 893); 767 nets changed
   * - guides for the whole reroute
     - 71 minutes of global route, ending with congestion (GRT-0115); r17's guide session took 95
   * - whole reroute (8 threads), at landing
     - 19,744, 7,610, 6,448, 3,750, 3,539 markers after its first five of eight passes (the route stage: 15,082, 4,932, 3,731, 1,671, 1,480)

The work was landed while the reroute ran, so this top has no ECO result,
final database, sign-off or flat timing in this record. Its stages up to the
route are saved in the build folder, and ``make`` goes on from the ECO. The
whole reroute reads more markers pass for pass than the route stage did,
since the ECO's 388 cells and 767 changed nets sit in the corner above lane 2
where the route already left 989.
