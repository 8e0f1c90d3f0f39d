r18 The stack's link table as a placed array
============================================

The stack was built again from synthesis up to global route in a build
folder of its own, four threads a run, on the commits named below. No
detailed route, ECO or sign-off ran on this placement.

Cause
-----

Sign-off of r14 read 218.4 ps of clock slew at TT (limit 60 ps) on 3,495
register clock pins, all in the link table. Each of its 512 entries has a
clock gate that drives nine registers without a tree of its own, and those
nine registers were spread over up to 57.5 by 54.0 um (r10). The netlist
shows why placement spread them. Synthesis built the 512-to-1 read of each
bit as one tree and paired entries of any slots in it, differently for each
bit:

.. code-block:: text

   read tree of the r14 netlist, first level (cells fed by two entries)
     pairs per bit            236, 238, 242, 239, 237, 240, 240, 235, 232
     pairs common to all 9    0
     slot distance, median    155 (90th percentile 356)

Each register was pulled towards a different partner for each bit, and
nothing pulled an entry's nine registers towards their gate. Splitting the
gates after placement (r10, r12, r13) shortened the clock nets but moved the
read trees, which did not route or cost over 100 ps of setup.

Fix
---

- RTL (commit 2542b88). The read takes slot bits [3:0] within a row of 16
  entries and bits [8:4] across the 32 rows. Each row's nine bits are a kept
  net, so synthesis builds every row's tree from that row's entries alone. In
  the new netlist no cell that an entry register drives mixes two rows, and
  the first cells that do are three levels on. The stack
  bench passes (14 of 14 items, as before), and the netlist grew by 128 cells
  and 20.4 um2.
- Placement (commit f8676fa). ``flow/fla_stack/preplace.tcl`` finds each
  entry by its clock gate and the sinks of the gate's net, and places the
  gate and its nine registers as one cluster of two rows (7.8 by 0.54 um, the
  gate in the middle of the lower row, the cells' two padding sites kept and
  taps stepped over). The entries are tiled in slot order, a row of 16 as a
  tile of 2 by 8 entries, on a pitch of 170 sites by four rows so that two
  rows in four stay free for the read and write logic. The 32 tiles form an
  array of 73.4 by 69.1 um against the east bank group, centred vertically.
  The cells are FIRM during global placement and PLACED after it.
  ``flow/global_place.tcl`` sources the script that a level names in
  ``preplace_script``, and the Makefile adds it to the stage's stamp.
- Report (commit 13ab15e). For a level that sets ``clock_slew_limit``, the
  tree and global-route stages write the estimated parasitics to SPEF and
  time every register clock pin at TT in a session of its own
  (``scripts/clock_slew.tcl``), with the half-perimeter of every small gated
  net. The count includes the eight bank clock pins, so it reads 9,183 where
  sign-off counts 9,175.

Run on the old placement, the report gives 161.1 ps and 2,507 pins over
60 ps at the tree stage (r10: 2,506 and 161.1 ps), and 192.8 ps and 2,627
pins at global route, where sign-off of the routed block read 218.4 ps.

Results
-------

.. list-table:: Stack at the tree stage (flow's reading; r13 repeats r10)
   :header-rows: 1

   * - figure
     - r13
     - r18 (13ab15e)
     - r18 (bcc1b81)
   * - setup at SS, hold at FF
     - +25.6, -21.2 ps
     - +8.0, +6.1 ps
     - +9.8, +7.0 ps
   * - clock slew at TT, register clock pins (estimate)
     - 161.1 ps, 2,507 over 60 ps
     - 25.2 ps, none over
     - 34.1 ps, none over
   * - small gated nets, half-perimeter median and largest
     - 80.3, 117.1 um
     - 8.3, 10.3 um
     - 8.2, 9.7 um
   * - clock latency at SS, min, mean and max (window 255 to 305 ps)
     - 258.4, 297.4, 327.4 ps
     - 286.3, 296.5, 317.3 ps
     - 273.2, 288.2, 312.4 ps
   * - cell area
     - 7,991.1 um2
     - 7,721.2 um2
     - 7,665.0 um2

.. list-table:: Stack at global route (flow's estimates)
   :header-rows: 1

   * - figure
     - r13
     - r18 (13ab15e)
     - r18 (bcc1b81)
   * - overflow, wire
     - 0, 638,166 um
     - 0, 541,512 um
     - 0, 536,429 um
   * - setup WNS (TNS), endpoints under 0
     - -1.6 (-2.8) ps
     - -16.1 (-214.4) ps, 29
     - -24.0 (-785.2) ps, 62
   * - hold WNS at FF
     - -24.1 ps
     - +1.0 ps
     - +0.3 ps
   * - fetch read into the next slots, worst
     - -1.6 ps (the worst path)
     - +82.3 ps
     - +100.5 ps
   * - clock slew at TT (estimate)
     - 192.8 ps, 2,627 over 60 ps
     - 26.5 ps, none over
     - 42.5 ps, none over
   * - pins over the 320 ps slew limit at SS
     - 81, worst 502.8 ps
     - 5, worst 336.5 ps (a scan input)
     - 2, worst 323.3 ps (a scan input)

The fetch path (the r14 setup miss) now keeps 82.3 ps at global route. The
link table's write data, whose pins were 4 ps over the slew limit in r14, no
longer appear among the slew misses. The gated branches arrive early now, so
the tree stage pads each gate once or twice (1,020 ``BUFx2`` pads with
13ab15e). The tree is tighter, and its hold repair placed 978 buffers where
r13's placed 3,893.

The worst setup paths moved elsewhere. With 13ab15e they run from the spill
engine's state into the pop queue's counts and the scheduler (29 endpoints),
and with bcc1b81 from ``lane_ret_data`` into the return input register, whose
input buffer became a delay cell at the tree stage:

.. code-block:: text

     1    1.1   10.8    3.1 1089.4 v lane_ret_data[172] (in)
     1    0.8   29.4   78.6 1168.0 v hold9131/Y (HB4xp67_ASAP7_75t_L)
     2    3.5   59.1   85.2 1253.2 v input6340/Y (HB3xp67_ASAP7_75t_L)
     ...
                             -24.0   slack (VIOLATED)

Both kinds pass through the array's columns. A tenth of the return input's
256 data registers are placed above y = 77 um, beside the east group's upper
banks that they write, 70 um from their pins on the south edge.

A channel east of the array
---------------------------

To give those buses a way past the array, a scratch build left 200 sites
(10.8 um) between the array and the east bank group's halo, in place of 25,
on bcc1b81. The tree stage read +15.2 ps of setup and +5.7 ps of hold, with
the clock slew at 25.3 ps, but global route fell to -57.1 ps (TNS
-2,546.6 ps) on the write data of group 0's bank 3
(``g_group[0].g_bank[3].u_bank.u_macro/wd_in[47]``), whose logic the
array's move crowded. The gap went back to 25 sites, and the build repeated
on the committed script gave bcc1b81's figures above to the tenth of a
picosecond.

AXI read valid
--------------

Commit bcc1b81 opens the refill entry's clock gate on ``axi_rready``, a
register, instead of ``axi_rvalid && axi_rready``. The entry then loads in
every cycle that ready is high, and ready falls after a beat is taken, so the
beat is held until the entry is freed. ``axi_rvalid`` reaches no clock gate
any more, which removes the flat-timing miss of r16 (-2.6 ps into that gate)
at its cause. Synthesis then gave 380 fewer cells and 50.9 um2 less area
than on 2542b88, more than the gate's enable explains; we did not trace where
ABC saved them. The stack bench passes (14 of 14), and the mutants check passes
with the same survivors as before (4 and 109; 93.3% by the design's own
bench, 75.0% in control). Flat timing was not run on it.

Not run
-------

- Detailed route, ECO, final files and sign-off of the new placement. The
  clock slew, setup and slew figures above are the flow's estimates, and
  sign-off's clocks, slack and electrical rows stay open until a routed
  database is judged.
- Flat timing, so the stack's inside latency (r16: up to 334.5 ps at SS) is
  read only at the tree stage here.
- CI as a whole. On bcc1b81 these of its steps were run by hand: the stack
  bench and mutants, the stack's flow through global placement, the early
  sign-off run on it (4 checks passed), the floorplan check (6 held, 0
  failed) and its damaged case (the four expected failures).
