r07 Lane to GDS and its first sign-off groups
=============================================

The lane of run r06 (RTL of commit 6f60231, before the empty fill) went on
from its clean detailed route through the ECO stage, fill, the final files,
the GDS and its views. ``signoff run signoff/fla_lane.toml`` was then run by
groups (``--only timing``, ``layout``, ``decks`` and ``logic``, each with its
own ``--out``). The function group was not run on this RTL, whose ``dram``
bench run fails on the deadlock that the empty fill removes.

Two flow faults showed up and are fixed:

* The first ECO stage took off the wires of the 61 nets that hold repair had
  touched and routed again. The old wires stayed in the router's way and the
  first pass reached 97,073 markers at 80%, so the run was stopped. The stage
  now runs only on a miss, and then routes every signal net again on the kept
  guides.
* With no ECO needed, the stage saved the database after extracting
  parasitics, which drops the router's patches. Sign-off's rule check found
  7,669 M2 minimum-area markers and 1,266 corner-spacing ones. The stage now
  passes the routed database on as it is, and ``routing`` then passed.

Results on the final database, SS, TT and FF for timing:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - size, structure, equiv, rtl, crossings
     - pass
     - 9,666 synthesized cells
   * - placement, macros, grid
     - pass
     - 11,003 cells, 1,653 um2, utilization 64.2%
   * - routing
     - pass
     - 61,774 um of wire
   * - lvs
     - pass
     - 
   * - power, ir
     - pass
     - 20.2 mW (17.9 mW in the two memories, typical view), drop 0.30% (limit 0.5%)
   * - parasitics, electrical, corners, clocks, sdc, constrained, exceptions
     - pass
     - latency 229 ps, skew 18.5 ps
   * - slack
     - fail
     - setup -2.3 ps at SS on one endpoint (``pop_ready`` to ``u_head_cache.pending_q[1][4]``); hold +4.0 ps at FF
   * - drc
     - pass
     - the kit's deck on the streamed GDS, 26 minutes

The project's own checks on the final database and netlist: hold buffers
4.47% of cell area (313 buffers and 435 delay cells, under 10%), SLVT 9.0% of
cells (at most 35%), and the scan flush through all four chains of the final
netlist passed (``make check-hold-fla_lane check-slvt-fla_lane``,
``scripts/scan_shift.sh fla_lane``).

The flow read +4.0 ps of setup on the routed block, 6 ps more than sign-off,
and the ECO stage only repairs a miss of its own reading. Paths that touch the
memories rest on their typical-only views and are estimates.

This layout is not the release: the lane is built again from the RTL with the
empty fill (run r08).
