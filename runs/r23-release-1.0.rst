r23 Release 1.0: one make signoff from a clean checkout
=========================================================

Release 1.0 is commit 28883af. We cloned it into an empty folder, linked
``build/`` to an empty cache folder and ran ``make -j3 signoff`` with the
Makefile's thread counts. The run started at 06:09 and the top's sign-off
ended at 09:50, so the whole build took about 3 h 15 min on this machine
(15 cores, 47 GB). Then ``signoff run signoff/NAME.toml --release`` ran on
each level, each with its own ``--out``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``--release``
   * - ``fla_lane``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ``fla_stack``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ``fla_top``
     - SIGNOFF FAIL: 22 passed; failed: clocks, record; open: routing, ir, drc, lvs, slack, electrical
     - SIGNOFF FAIL: 22 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, record (with ``--release`` an open item fails)

The design is not signed off. ``make signoff`` exits 1, since the top fails
and the project's checks miss flat timing and the top's hold-buffer share.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - figure
     - lane, r22
     - lane, release
     - stack, r22
     - stack, release
   * - setup at SS
     - +16.9 ps
     - +16.9 ps
     - +15.9 ps
     - +9.6 ps
   * - hold at FF
     - +5.9 ps
     - +5.9 ps
     - +6.4 ps
     - +6.3 ps
   * - cell area
     - 1,713.5 um2
     - 1,713.5 um2
     - 7,668.5 um2
     - 7,669.5 um2
   * - power at TT
     - 20.2 mW
     - 20.2 mW
     - 82.3 mW
     - 82.3 mW
   * - ECO
     - 
     - one round, 107 nets rerouted
     - three stops on pins without access
     - one round, 160 nets rerouted, no stop
   * - GDS written after the start
     - 
     - 1 h 21 min
     - 
     - 1 h 36 min

The lane repeated r22's figures exactly. The stack did not: its setup reads
6.3 ps less and its cell area 1.0 um2 more, the tree stage's mirroring
differing from run to run (a known weakness), and it still passes. The
partitions' files are unchanged since r20.

Top
---

The top is the one of 633aaee (the return chain's local choice), built for
the first time here.

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (dcd02f0 files)
     - release
   * - tree: hold buffers, own registers at SS
     - 2,584
     - 2,753, 480.3 to 573.5 ps (window 460 to 560)
   * - global route: overflow, usage, setup, hold at FF
     - 0, 750,020, -18.6 ps, -5.7 ps
     - 0, 751,366, -26.0 ps (``axi_rvalid``), -15.0 ps
   * - route markers after each pass
     - 10,269 ... 91
     - 14,184, 3,570, 3,167, 1,299, 902, 626, 544, 537
   * - ECO's whole reroute
     - 11,510 ... 293
     - 14,831, 3,951, 3,525, 1,161, 793, 642, 588, 562
   * - ECO: before, repair estimate, after
     - -122 / +3.5 / -65.3 ps setup
     - setup -21.2 / +6.4 / +5.3 ps, hold at FF -19.3 / +6.0 / -16.7 ps
   * - sign-off setup at SS
     - -65.3 ps
     - +1.9 ps
   * - sign-off hold at FF
     - -26.3 ps
     - -16.7 ps on 37 endpoints (scan hops in ``u_credit``)
   * - slew at SS
     - 97 pins, worst 467.2 ps
     - 118 pins, worst 454.5 ps (``u_lane_regs2.fill_data[94]``)
   * - routing, DRC, LVS
     - 291 markers and 88 shorts, 65 DRC, 25 LVS shorts
     - 168 shorts in the routing check, 75 DRC markers in 6 rules, 42 LVS shorts (VDD and VSS among them), nearly all at x 51 to 57 um over lane 0's return pins, a few at lane 2's fill pins (x 160 um) and one over the keep-out's south edge (x 128 um)
   * - IR drop
     - 3.98% VDD, 5.33% VSS
     - the same (same grid)
   * - clocks
     - port skew 62.6 ps (fail)
     - port skew 41.1 ps, met; the check fails because the pending row for it is no longer needed
   * - record
     - 
     - fails: cell area 3,113.0 um2, setup +1.9 ps and 14,995 synthesized cells differ from r22's recorded row
   * - power at TT, cell area, wire
     - 176.6 mW, 3,038.8 um2, 434,403 um
     - 176.7 mW, 3,113.0 um2, 436,692 um

The chain's local choice removed the setup miss of r22: the ECO's repair
reads +6.4 ps and sign-off +1.9 ps. Every other class of r22 stays. The
route ended at 537 markers, more than r22's 91, at the same place over lane
0's return pins.

Project checks and flat timing
------------------------------

Scan shift, the four-state run, the abstracts, SLVT shares, starting
utilization and channels pass. The top's hold-buffer share is 10.02%
against under 10%.

.. list-table:: Flat timing of the release (``scripts/flat_timing.sh`` on the release's databases and sign-off parasitics)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - worst setup
     - +9.0 ps
     - 
   * - worst hold
     - +8.8 ps
     - -16.7 ps (the top's scan hops), and from lanes 1 to 3 and the stack into the top's registers down to -13.4 ps
   * - clk insertion, late
     - 645.1 ps (at most 595)
     - 
   * - clk skew
     - 133.5 ps (480.8 to 614.4 ps)
     - 115.6 ps
   * - own registers
     - 480.8 to 614.4 ps (460 to 560)
     - 291.1 to 406.7 ps (276 to 366)
   * - partition pins
     - every lane and stack pin in its window
     - 
   * - inside latency
     - stack 254.8 to 292.6 ps (255 to 305)
     - lanes from 121.7 ps (123 to 153)

The own registers' spread (134 ps at SS) is the main cause of the flat
misses, and of most hold buffers. Run r24 treats it.
