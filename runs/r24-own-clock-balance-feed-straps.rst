r24 The top's own clock balanced, clock wires kept through the ECO, feed straps and a strip repeater a lane
===========================================================================================================

Three causes of the top's misses were read while the release run (r23) was
building, and each got a fix in the top's flow scripts (267f163, 33ad6d2,
c9c48aa, 4de9d7c). The top was then built once with all of them, in a
worktree of 4de9d7c on copies of the r22 partitions (same files as the
release's). The partitions are not rebuilt in this run.

Own clock tree
--------------

The tree builder balances each clock gate's tree and the ungated tree apart,
and the nine clock gates hang at different depths of the clk tree. Grouped by
gate, the tree stage of the 633aaee top read (SS, estimated wires):

.. code-block:: text

   port (ungated)                      n=1302 SS 481.0/506.7/537.6
   u_lane_regs0.u_fill_gate.u_cell     n= 261 SS 541.2/542.4/544.4
   u_lane_regs2.u_fill_gate.u_cell     n= 261 SS 485.2/486.4/487.3
   ...

r22's routed top read the ungated leaves at 466.7 to 563.1 ps and the gates'
registers at 511 to 564 ps, which is most of its 103.1 ps flat skew. The
whole reroute of the ECO then laid the clock nets again, so the ECO's
balance and hold repair were judged on wires that were taken off.

The tree stage now pads the register root only while its latest leaf stays
within 12 ps of the own window's middle, then pads early gates and early
leaves toward the middle (a gate's pad or move that leaves it farther off is
taken back). The ECO does the same on the extracted tree, taking out the tree
stage's pads ahead of late leaves, and its reroute keeps the wires of every
clock net it did not change (748 of them here). Three tries at the tree stage
were read before the one kept: aiming at the middle with the root padded on
the mean (spread 498 to 564 ps, worse), moves with a check (498 to 553 ps),
and the root padded on the latest leaf with gate pads that overshot (494 to
534 ps).

Feed straps
-----------

The IR check draws each partition's current at the centre of its supply pin
shapes. In r22 the stack's current entered the top's M7 straps 3.9 to 4.7 um
either side of that point, along its own 0.288 um M6 pins (about 20 mV of
VDD's 27.9 mV), and the lanes' M5 pins met the nearest VSS strap 4.3 um from
theirs. pdngen had also dropped two of the four feed straps asked for without
a warning, since it leaves out a strap within twice the rule spacing of
another. The grid now has a feed pair centred on each partition's pins (M7
over the stack, M8 over the lanes), M8 filled to a 4 um pitch above the lane
row (mostly VSS, which must run 12.7 um east to its pads) and M9 filled to a
4 um pitch over the die, and every strap is looked up after pdngen. On r22's
routed top with only the grid rebuilt, sign-off's ir check (``--only ir``)
read:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - r22's, rebuilt the same way
     - 3.98%
     - 5.33%
   * - feed pairs and M8 fill
     - 2.09%
     - 2.36%
   * - feed pairs, M8 and M9 fill (kept)
     - 1.76%
     - 1.95%
   * - feed pairs and M9 fill without the M8 fill
     - 1.74%
     - 4.16%

Most of the gain comes from vias at the point where the check draws the
current. A load spread over the partition would see less drop with either
grid. The VSS feed's vias take about 10 M6 tracks across every lane.

Strip repeaters
---------------

r22's route left 88 of its 92 markers over lane 0's return pins (x 51 to
57 um). The fill and order bits of lanes 0 and 1 shared one strip repeater
each, whose net rose over lane 1 and ran west along lane 0's north edge
across those pins, and no routing reserve covers that place. Each lane's far
sinks now get their own repeater under them (991 repeaters on 808 nets). At
global route the gcells over lane 0's return pins with a full layer fell from
238 to 120.

Results
-------

.. list-table:: Top on the same partitions: release (633aaee files) and r24
   :header-rows: 1

   * - figure
     - release r23
     - r24
   * - tree: own registers at SS, hold buffers
     - 480.3 to 573.5 ps, 2,753
     - 491.2 to 521.5 ps, 2,313
   * - global route: overflow, usage, wire
     - 0, 751,366, 478,489 um
     - 0, 750,637, 476,922 um
   * - route markers after each pass
     - 14,184 ... 544, 537
     - 12,257, 2,246, 1,864, 68, 6, 6, 0
   * - ECO reroute markers
     - 14,831 ... 588, 562 (every wire off)
     - 12,603, 1,302, 652, 87, 12, 9, 9, 0 (748 clock nets kept)
   * - ECO, own registers at SS on the extracted tree
     - 
     - 455.4 to 523.9 ps, then 495.8 to 525.1 ps (4 gate pads, 262 leaf pads)
   * - ECO after the reroute: setup, hold at FF, slew misses
     - +5.3 ps, -16.7 ps, 119
     - -3.7 ps, -0.8 ps, 36
   * - sign-off verdict
     - FAIL: clocks, record; open: routing, ir, drc, lvs, slack, electrical
     - FAIL: levels, record, and routing, ir, drc, lvs and clocks only on their stale pending rows; open: slack, electrical
   * - routing, DRC, LVS
     - 168 shorts, 75 DRC markers, 42 LVS shorts
     - clean
   * - setup at SS, hold at FF
     - +1.9 ps, -16.7 ps (37 endpoints)
     - -3.6 ps (``axi_rvalid`` into the stack), -0.8 ps (one scan hop)
   * - slew at SS
     - 118 pins, worst 454.5 ps
     - 35 pins, worst 411.2 ps (strip repeaters' inputs), one pin at 24.2 fF
   * - clocks: TT clock slew, port skew
     - 50.2 ps, 41.1 ps
     - 26.7 ps, 17.4 ps
   * - hold-buffer share (own check)
     - 10.02%
     - 7.92%
   * - cell area
     - 3,113.0 um2
     - 3,228.0 um2

The sign-off of r24 ran with ``signoff run signoff/fla_top.toml -j 8`` in the
worktree, whose build folder holds copies of the partitions without their
own sign-off reports. So its levels check fails, and its power (14.6 mW) and
IR figures (1.61% and 1.57%) leave out the partitions' current, as an
IR run on the r22 database without those reports did. They are not the
block's figures. The IR figure that stands for this grid is the one above on
r22's database with the partitions' reports (1.76% and 1.95%), and a full
``make signoff`` has still to judge it. The ECO's script was edited while it
ran, so make would have run it again; the databases were judged as built, by
the sign-off command and the scripts called directly.

Flat timing (``OUT=build/flat_timing scripts/flat_timing.sh``, the final
stages' parasitics): func and shift pass at SS (setup +5.7 ps, hold
+1.2 ps, clk insertion 565.2 ps, skew 57.5 ps, own registers 480.7 to
537.2 ps). At FF each mode has 21 misses: hold -0.8 ps on one scan hop, and
the lanes' inside latency from 121.7 ps (window 123 to 153 ps) and the
stack's up to 189.8 ps (153 to 183 ps), which are set by the partitions'
own trees and did not change. The release read 645.1 ps of insertion and
133.5 ps of skew.

The project's checks on r24's top: hold buffers 7.92% (pass), SLVT 3.8%,
channels 11.62 um and scan shift pass.

Left open: the ``axi_rvalid`` port budget into the stack (-3.6 ps), one hold
hop (-0.8 ps), the strip repeaters' input slew (35 pins), the partitions'
inside latency at FF, and a clean ``make signoff`` of this commit with the
partitions' own runs.
