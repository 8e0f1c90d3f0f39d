r02 Lane placement
==================

The lane was synthesized at full size (9,666 cells, r01), floorplanned at a
64.37 x 54.00 um core (54.2% standard cells and macros over the core), given
its M1 to M5 grid, swapped to scan flops, globally placed with four chains
stitched by location, repaired and legalized (``make place-fla_lane``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after placement
     - 10,043 (929 buffers), 2,212 scan flops, 21 clock gates
   * - utilization at the floorplan, after placement
     - 54.2%, 59.7%
   * - setup WNS, TNS at SS (``func``, placement parasitics)
     - +34.5 ps, 0
   * - hold WNS at FF before any tree or hold repair
     - -5.3 ps
   * - SLVT share
     - 9.4%

The worst path starts at the ``pop_ready`` input port (0.741 ns budget) and
ends at ``u_head_cache.pending_q[1][4]``, six gates after the port buffer. The
worst path between registers is ``order_q[12]`` to ``u_request.skid_data_q[45]``
with 17 levels and +134 ps.

Not checked here: clock tree, routing, congestion and IR drop (r06).
