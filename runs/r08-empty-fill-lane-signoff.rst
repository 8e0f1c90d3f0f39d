r08 Empty fill, and the lane on it through a whole sign-off run
===============================================================

The ``dram`` bench run stopped with lanes 0 to 2 each holding both of their
pops on pools that had run dry, while their waiting extents needed pools that
were still marked non-empty (review row B1). The stack now answers a pop that
waits on a dry pool with an empty fill (``lane_fill_empty``, ``fill_empty``),
which ends the lane's pending pop. The same round took three stack paths of
run r06 off the critical list: the return skid loads without the port's valid,
the spill candidates are registered a cycle, and the slot maps register the
row of their free-slot search. Every bench run passes at every level, and the
mutants check passes at every level (lane 29 of 30, 20 of 20 in control; stack
26 of 30, 15 of 20; top 28 of 30, 18 of 20), once two new checks caught a
misrouted fill of a pool with four lanes waiting and a spill source chosen
from no candidate. Coverage passes at every level.

Lane
----

The lane was built again from synthesis on this RTL (commit 9d967db, flow of
6fdb321 for the final stage). Its tree stage ran with the scan order of commit
c793207, before the fix for a repair buffer at a chain's end, which does not
touch the lane's chains. Its database after the tree was lost when a rerun of
that stage was stopped, so the ECO, final, GDS and view stages were run with
their scripts outside ``make``, and ``make`` builds the lane again from the
tree on.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS at SS
     - hold WNS at FF
   * - placement
     - 10,046
     - 59.7%
     - +45.9 ps
     - -1.8 ps
   * - global route
     - 11,496
     - 64.9%
     - +3.6 ps
     - +1.5 ps
   * - final (flow's own reading)
     - 11,496
     - 64.9%
     - +3.1 ps
     - +1.8 ps

Detailed routing took eight passes (4,790, 1,265, 1,243, 106, 7, 7, 1, 0
markers). The ECO stage found nothing to repair. The first sign-off run found a
net and a buffer of the tree stage under one name (``clk_gate_pad1169``), which
Yosys refused; the final stage now renames such nets, and the tree stage gives
its pad nets their own name.

``signoff run signoff/fla_lane.toml`` (whole, ``-j 4``) then passed 27
checks, every one but ``record``, which needs a first row in
``runs/signoff.csv``. The same run with ``--record`` (``-j 6``) wrote that
file and ended SIGNOFF PASS with the same 27 checks. ``frozen``, ``rebuilt``,
``levels``, ``goals`` and ``faults`` have nothing to judge at this level and
``antenna`` has no rules in the kit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, ``func`` at SS
     - +0.4 ps
   * - hold WNS, at FF
     - +3.0 ps
   * - clock latency, skew
     - 220.5 ps, 21.8 ps
   * - cells, cell area, utilization
     - 11,496, 1,709 um2, 65.3%
   * - wire
     - 63,627 um, 0 router markers, DRC and LVS clean
   * - power on the workload, static drop
     - 20.2 mW (17.9 mW in the memories, typical view), 0.35%
   * - gate-level bench, synthesized and final netlists
     - 22 of 22 pass
   * - mutants, coverage
     - pass (29 of 30, 20 of 20)

Setup passes by 0.4 ps, which leaves nothing for the flat timing of the
assembled top. Paths through the memories rest on their typical-only views.

Stack
-----

On this RTL the stack places at +21.9 ps and reaches global route at -33.4 ps
(TNS -1,462 ps, 124 endpoints) with no overflow. The misses now run from the
pop register's pool (``u_scheduler.pop_pool``) through the eligibility of each
pool and the lane arbiter into the pop queues (114 endpoints). Registering the
popped pool as a one-hot mask would take the compare out of that loop; it is
not made yet. The stack's detailed route was started for its marker reports
only and does not finish in this session. Placement packed the link table's
region to 70 to 80% of each 8 um bin against about 55% elsewhere, which is the
first place to look at for its routing.
