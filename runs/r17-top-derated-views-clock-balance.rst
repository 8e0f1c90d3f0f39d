r17 The top on derated partition views, with a clock balance in its ECO
=======================================================================

The partitions' databases of r15 stayed as they were. Their views were
written again with derated input checks, and the top was rebuilt on them
from placement with ``make gds-fla_top route-picture-fla_top`` on commit
234a582. The run was stopped in the ECO's third reroute pass to land the
session's work, so it has no final database, GDS, sign-off or flat timing.

Why the top's hold read better than flat timing
-----------------------------------------------

Flat timing of r16 read -6.5 ps of hold at FF from ``u_lane_regs2.fill_data[132]``
into lane 2, where the top's own sign-off on the views read +2.9 ps. The
same path timed three ways:

.. list-table::
   :header-rows: 1

   * - session
     - lane clock pin
     - inside clock to the register
     - inside data
     - check at the pin
   * - top on the view
     - 201.8 ps
     -
     -
     - 86.3 ps (the view's ``hold_rising``, fall)
   * - lane alone, SDC derates on
     - 0
     - 141.6 ps (late)
     - 48.2 ps (early)
     - 95.5 ps
   * - flat
     - 201.9 ps
     - 143.2 ps (late)
     - 49.7 ps (early)
     - 95.5 ps

The view's 86.3 ps is the lane's check with no derate at all: 134.9 ps of
nominal clock, 2.1 ps of library hold and 50.7 ps of nominal data.
``write_timing_model`` leaves the SDC's 5% derates out of the checks at input
pins, while the top derates the partitions' clock-to-output arcs itself. So
``flow/views.tcl`` now times every input pin's setup and hold again with the
derates, from a zero input delay and without uncertainty, and
``scripts/view_checks.py`` writes the values over the model's (commit
0908ee8; ``check-cases`` holds its bad input). The views moved by:

.. list-table::
   :header-rows: 1

   * - view
     - constraints
     - shift from the model (mean, range)
   * - lane SS / FF / TT
     - 1,768
     - +15.9 (+10.5 to +27.4) / +9.2 (+6.1 to +17.3) / +11.6 ps
   * - stack SS / FF
     - 2,356
     - +20.4 (+16.5 to +25.5) / +12.3 (+10.2 to +15.6) ps

The stack's boundary setup at SS was thus read about 20 ps too well at the
top, which fits the -2.6 ps that flat timing found on ``axi_rvalid`` while
the top's own run passed. The top's own hand-off view skips the step, since
its SDC gives the AXI ports input delays on a reference pin that cannot be
replaced in that session.

The first rebuild on the new views went straight from the floorplan to the
tree stage: placement was not stamped with the macros' views, and the new
views left the floorplan database unchanged. Placement now stamps them
(commit 234a582), and the run was started again from global placement.

Clock balance in the ECO
------------------------

In r16 the top's own registers came about 50 ps earlier in flat timing
(428.0 to 502.7 ps at SS) than the tree stage had estimated (480.5 to 550.8
ps), and lanes 2 and 3 14 to 16 ps later, which put lane 3's pin at 314.3 ps
against its 305 ps limit. The ECO now measures on the extracted parasitics and
adds pads after the clk port buffer until the own registers' mean reaches the
middle of its window, and adds or removes pads ahead of each partition's pin
driver until the pin is within 10 ps of its window's middle. On this run:

.. list-table::
   :header-rows: 1

   * - sinks at SS
     - window middle
     - before
     - after (estimates on the changed nets)
   * - own registers' mean
     - 510.0
     - 462.0
     - 512.6 (2 pads)
   * - ``u_lane0/clk``
     - 280.0
     - 265.0
     - 289.3 (1 pad in)
   * - ``u_lane1/clk``
     - 280.0
     - 269.6
     - 293.9 (1 pad in)
   * - ``u_lane2/clk``
     - 280.0
     - 303.9
     - 270.3 (1 pad out)
   * - ``u_lane3/clk``
     - 280.0
     - 310.6
     - 285.8 (1 pad out)
   * - ``u_stack/clk``
     - 230.0
     - 261.7
     - 220.9 (1 out, 1 in)

These are the flow's figures before the reroute. Flat timing has not judged
them.

The run
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - tree
     - setup +68.6 ps, hold -10.4 ps at FF (estimates)
   * - global route
     - setup -29.9 ps (``scan_out[15]``), hold -74.7 ps at FF (TNS -3,426.7 ps, the lane registers' capture of ``refund_*`` and ``free_*`` from the lanes), overflow 4 at x 160 to 163 um and y 67 to 77 um; the router took the non-default rule off ``clknet_0_clk``
   * - route
     - 14,990 markers after the first pass, 494 after the eighth (r16: 88), 452 of them at x 155 to 185 um and y 55 to 85 um
   * - ECO before repair
     - setup -49.6 ps, hold -73.0 ps at SS and -80.0 ps at FF, 456 slew and load misses
   * - ECO after repair (estimates)
     - setup -41.6 ps, hold +19.3 ps at SS and +6.0 ps at FF, 6 slew and load misses, 893 cells added, 1,745 nets to reroute
   * - ECO reroute
     - its guide session took 95 minutes of global route with congestion; passes read 28,651, 11,872, 10,526 and 9,510 markers, then the run was stopped

Hold at global route is 70 ps worse than r16's, and the corner above lane 2
holds nearly all of the route's markers, as in r16. Neither was diagnosed
further. The grid with the feed straps of commit 18f3c4e was built (VSS at
y = 120.96 um, VDD at 39.04 um), but the drop was not measured, since the
run did not reach sign-off.

Not run: final, GDS, sign-off, flat timing and the project's checks on this
top. The partitions were not rebuilt.
