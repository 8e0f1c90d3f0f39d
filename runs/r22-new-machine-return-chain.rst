r22 Every level rebuilt on a new machine, and the top's return multiplexer as a chain
===================================================================================

The machine was replaced between sessions and its build cache was empty, so
every level was built again from the committed files: ``make -j2
gds-fla_lane views-fla_lane gds-fla_stack views-fla_stack`` on 76dd9a8 (the
partitions' files are unchanged since r20), then the top. The machine has 15
cores and 47 GB, and the Makefile's thread counts were used (four a run, eight
for the stack's route and ECO and the top's route and ECO).

Partitions
----------

Both partitions were signed off again on this machine, each with ``signoff
run signoff/NAME.toml -j 4`` (without ``--record``, so ``runs/signoff.csv``
keeps r20's rows).

.. list-table::
   :header-rows: 1

   * - figure
     - lane, r20
     - lane, r22
     - stack, r20
     - stack, r22
   * - verdict
     - PASS
     - PASS, 29 checks
     - PASS
     - PASS, 29 checks
   * - setup at SS
     - +22.5 ps
     - +16.9 ps
     - +17.7 ps
     - +15.9 ps
   * - hold at FF
     - +5.5 ps
     - +5.9 ps
     - +6.2 ps
     - +6.4 ps
   * - cell area
     - 
     - 1,713.5 um2
     - 
     - 7,668.5 um2
   * - power at TT
     - 20.2 mW
     - 20.2 mW
     - 82.3 mW
     - 82.3 mW
   * - build time
     - 
     - route 32 min (four threads), whole build 66 min
     - 
     - route 36 min (eight threads), whole build 2 h 3 min

The routes differ from r20's in their marker counts, as class 10 of the
closure plan expects on a new machine, and both ECOs still converged. The
stack's ECO stopped three times on a pin without an access point (DRT-1231)
and freed 712, 805 and 523 nets around those pins, as ``flow/eco_route.tcl``
provides, and ended its round at setup +15.9 ps and hold +6.4 ps with 940
router markers in its own report (r20: 389). Sign-off's routing check, which
runs the checker afresh, passed, as it did in r20.

The return chain
----------------

About 1,040 nets cross each north-south cut over lanes 2 and 3 in the channel
under the stack (r20, r21). The four lanes' 262-bit return entries met in one
four-way multiplexer in front of the ``lane_ret_*`` register, by the stack's
return pins over lane 3. Commit 5db73bb makes that multiplexer a chain of
two-way stages, one by each of lanes 1 to 3, with the stages' outputs kept as
nets (review row C1). The arbiter is equivalent to the four-way version
(yosys ``equiv_induct``, 302 of 302 cells), and the bench (15 of 15),
coverage and mutants (survivors 101 and 105, as before) pass on it. In the
flow's own synthesis each bit's cone reads only its lane's entry and the
stage before it. A synthesis of the arbiter alone with the keep attribute
folded the stages, so the floorplan stage now fails unless both stages' 262
outputs drive a cell. On the baseline's netlist it fails with ``return chain
stage 1: 0 of 262 output bits drive a cell``.

We built the top twice to global route on the same partitions: the chain
(5db73bb) and a baseline without it (619acb8, which has the per-lane order
registers of 839af1d).

.. list-table:: Nets crossing a north-south cut, at placement (every net whose pins lie on both sides)
   :header-rows: 1

   * - cut
     - baseline
     - chain
   * - x = 160 um (lane 2's west edge)
     - 771
     - 775
   * - x = 200 um
     - 704
     - 710
   * - x = 232 um (lanes 2 and 3)
     - 942
     - 691
   * - x = 250 um
     - 731
     - 469
   * - x = 270 um
     - 565
     - 316

The chain takes about 250 nets off the channel east of lane 2, where the
lanes 0 to 2 entries used to run to the four-way multiplexer. At lane 2's
west edge it changes nothing, because synthesis had already merged lanes 0
and 1 before that cut. Of the 775 nets there, about 300 are the shared fill
bus, 81 the order bus and one return bus, and those cross once however the
registers are placed.

Both tops first stopped in the tree stage: the hold repair on the scan hops
between the own registers' leaves reached the stock cap of 10% of the cells
(RSZ-0060), the chain's at 2,323 buffers with -14.6 ps left. Commit dcd02f0
raises the cap to 15% (r20 needed 1,942). The project's own check of the
hold cells' share of the area judges the result after routing (below).

.. list-table:: Top, tree and global route (flow's reading)
   :header-rows: 1

   * - figure
     - baseline
     - chain
   * - tree: setup, hold at FF, hold buffers
     - +0.2 ps, +7.4 ps, 2,699
     - +10.9 ps, +5.7 ps, 2,584
   * - global route overflow (r20: 16 after 20 rounds)
     - 0 after 9 extra rounds
     - 0 after 11 extra rounds
   * - global route usage and wire
     - 831,135 (13.21%), 524,979 um
     - 750,020 (11.92%), 476,424 um
   * - global route setup, hold at FF
     - +2.2 ps, -8.4 ps
     - -18.6 ps (14 endpoints, all into ``lane_ret_data``), -5.7 ps

The baseline also ends without overflow on this machine, so overflow alone
does not separate the two. The chain uses 10% fewer global route resources
and 9% less wire. Its setup misses at global route are the chain's own path,
from the lanes' return entries through three stages to the register by the
stack's pins, which the ECO repairs on extracted parasitics.

Detailed route and ECO
----------------------

The chain top went on with ``make gds-fla_top route-picture-fla_top`` (eight
threads for the route and the ECO). The baseline was routed too, at four
threads (``make route-fla_top NUM_CORES=4``) beside it, for comparison only,
so its counts carry the difference of thread count as well.

.. list-table:: Router markers after each pass
   :header-rows: 1

   * - run
     - markers
     - time
   * - r20's top, route (old machine)
     - 15,082, 4,932, 3,731, 1,671, 1,480, 1,296, 1,226, 1,158
     - 51 min
   * - baseline, route (four threads)
     - 11,908, 3,504, 3,104, 1,028, 660, 522, 498, 456
     - 71 min
   * - chain, route
     - 10,269, 2,951, 2,220, 541, 216, 135, 119, 91
     - 35 min
   * - chain, ECO's whole reroute
     - 11,510, 3,659, 3,020, 769, 393, 328, 293, 293
     - 47 min with its repair and guides (r21: 2 h 31 min)

The route's 91 markers and 266 of the ECO's 293 lie at x 51 to 57 um and y 67
to 74 um, over lane 0's return pins in the top's own region; 18 remain at
lane 2's corner (r21: 2,885). The ECO's repair, judged on its estimates,
met every figure (setup +3.5 ps, hold +6.0 ps at FF, 2 slew misses) after 140
repair buffers, 81 hold buffers and the clock balance pads. After the whole
reroute it reads setup -65.3 ps at SS, hold -26.3 ps at FF and 97 slew and
capacitance misses on extracted parasitics: as in r21, the wires that the
repair was judged on are taken off and laid again differently.

Sign-off of the chain top
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fla_top.toml --record -j 8`` on the final database of
the build above (the top's files of dcd02f0) ends SIGNOFF FAIL: 22 checks
passed; failed: clocks; open: routing, ir, drc, lvs, slack, electrical.

.. list-table::
   :header-rows: 1

   * - item
     - r21
     - r22
   * - routing
     - 3,238 markers, 932 shorts
     - 291 markers, 88 shorts, nearly all at x 51 to 57 um and y 67 to 74 um over lane 0's return pins, the rest at lane 2's fill pins (x 167 um)
   * - DRC
     - 541 markers in 13 rules
     - 65 markers in 8 rules (M4 spacing 36, M4 bends 10, M5 spacing 6, M7 bends 6, V4 and V5 spacing 6, V3 width 1), at the same two places
   * - LVS
     - 74 shorts, one of them VDD to VSS
     - 25 shorts, one of them VDD to VSS (``_03250_`` and ``_03484_``, over lane 0's return pins)
   * - setup at SS
     - -24.6 ps
     - -65.3 ps on 62 endpoints, ``u_lane_regs1.ret_pending`` through the arbiter's choice and the chain into ``lane_ret_data[48]``
   * - hold at FF
     - -75.4 ps on 125 endpoints
     - -26.3 ps on 139 endpoints, scan hops (``u_lane_regs2.order[0]`` into ``fill_data[252]/SI``)
   * - clocks
     - passed
     - port skew at SS 62.6 ps against 55.6 ps, on ``u_credit.counter[40]`` (1 of 10 port registers); TT clock slew 44.6 ps
   * - slew at SS
     - 205 pins over, worst 815.4 ps
     - 97 pins over, worst 467.2 ps (``u_lane_regs2.fill_data[91]/D``)
   * - IR drop
     - 3.98% VDD, 5.33% VSS
     - 3.98% VDD, 5.33% VSS (the same grid and the same stack current, at the stack's pins' centre)
   * - power at TT
     - 176.2 mW
     - 176.6 mW
   * - cell area, wire
     - 2,860.8 um2, 512,925 um
     - 3,038.8 um2, 434,403 um

The worst setup path is the one the review of C1 named as the chain's risk:
the choice of lane depends on every lane's ``ret_pending``, reaches the
first stage by lanes 0 and 1, and comes back east through the other two
stages in the same cycle. Each stage only has to be right when the chosen
lane lies at or west of it, so stages 1 and 2 can decide from the pending
bits of their own and the western lanes and the pointer. That RTL change is
the next step; it was not made in this run.

The project's checks on the same database (``make -k check-scan-fla_top
check-hold-fla_top check-slvt-fla_top check-channels``): scan shift passes
(32 chains), SLVT 3.2% passes, channels 11.62 um pass, and the hold-buffer
share fails at 10.08% of the cell area (3,002 cells, 306.4 um2; r21: 7.57%),
the cost of the tree stage's raised cap. The lane and stack checks were not
run again in r22.

Flat timing
~~~~~~~~~~~

``make flat-timing FLAT_SOURCE=r22`` on the three final databases, each with
its own sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r22
   * - setup WNS at SS
     - -75.5 ps
     - -65.3 ps (the chain path above); across the boundaries all met, worst +12.5 ps
   * - hold WNS at FF
     - -75.4 ps
     - -26.3 ps (the top's scan hops)
   * - clk insertion at SS
     - 652.8 ps
     - 605.4 ps (at most 595)
   * - clk skew at SS and FF
     - 145.6 ps, 129.4 ps
     - 103.1 ps, 87.5 ps (at most 100)
   * - top's own sinks at SS
     - 476.1 to 621.8 ps
     - 473.5 to 576.5 ps (window 460 to 560)
   * - lane clock pins at SS
     - up to 334.0 ps
     - 267.3 to 294.5 ps, all in their window
   * - lanes inside at FF
     - from 121.6 ps
     - from 121.7 ps (window 123 to 153)
   * - stack inside at FF
     - 160.8 to 190.1 ps
     - 161.3 to 189.8 ps (window 153 to 183)
   * - hold from the partitions into the top's registers at FF
     - down to -56.8 ps
     - lane 1 -21.3 ps, lane 2 -3.5 ps, lane 3 -11.9 ps, stack -20.5 ps; lane 0 +7.7 ps
   * - hold into the partitions
     - met
     - met, least +32.2 ps (stack, shift)

The lane clock pins are in their window for the first time and skew at FF
is met. The late own registers (to 576.5 ps) and the insertion of 605.4 ps
remain, as do the partitions' inside windows at FF, which no top change
moves.

A second ECO round
~~~~~~~~~~~~~~~~~~

A second round with the partitions' ECO script (``flow/eco.tcl``, ECO_FROM
eco, kept wires) was started on the signed-off database by hand, outside the
Makefile, to see whether it repairs the top without a whole reroute. Its
repair session, which begins with a global route of a wire-free copy for the
guides, had not ended after 37 minutes and was stopped to free the machine
for the next build, so it has no result. The top's own ECO took a few
minutes for the same kind of session, with the top's routing reserve boxes,
which the partitions' script does not read; that difference was not looked
into.

After the run
~~~~~~~~~~~~~

Commit 633aaee lets each chain stage decide from its own and the western
lanes' pending bits and the pointer, which removes the round trip of the
worst setup path. It is equivalent to the four-way multiplexer (yosys
``equiv_induct``, 302 of 302 cells; the same check with the order test
reversed leaves 262 unproven), the bench passes (15 of 15), and in the
flow's synthesis both stages' 262 outputs drive a cell. Coverage and
mutants pass on it (survivors 101 and 105, as before), and CI passed 17 of 17
steps in a fresh clone of 448ee54 with an empty HOME.

A top on 633aaee and the r22 partitions was started in a scratch checkout
(``make route-fla_top``) and reached global route before this record was
landed:

.. list-table::
   :header-rows: 1

   * - figure
     - chain of 5db73bb
     - chain of 633aaee
   * - tree: setup, hold at FF, hold buffers
     - +10.9 ps, +5.7 ps, 2,584
     - +4.9 ps, +5.9 ps, 2,641
   * - global route overflow
     - 0 after 11 extra rounds
     - 0 after 8 extra rounds
   * - global route usage and wire
     - 750,020 (11.92%), 476,424 um
     - 757,227 (12.04%), 481,488 um
   * - global route setup, hold at FF
     - -18.6 ps on 14 endpoints into ``lane_ret_data``, -5.7 ps
     - -20.1 ps on 1 endpoint (``u_stack/axi_rvalid``), +3.1 ps

No ``lane_ret_data`` endpoint misses at global route any more. The one
miss is the AXI read-valid input into the stack, which r21's flat timing
read at +8.5 ps. Its detailed route had read 11,273, 3,350 and 2,940 markers
after its first three passes (5db73bb's: 10,269, 2,951 and 2,220) when the
record was landed; its end, ECO and sign-off are the next run's.
