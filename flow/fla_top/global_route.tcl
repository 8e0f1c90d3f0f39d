set ::clock_tree_built 1
source flow/setup.tcl
load_stage cts

# ROUTING RESOURCES
# Every bus between the lanes and the stack runs east and west through the
# channel and over the lanes on M6, about 1,000 nets across each cut over
# lanes 1 and 2, so M4 to M7 keep no reserve. M2 and M3 keep the partitions'
# 15% for the pins of the top's own cells. With no reserve there, most of the
# detailed router's markers lay among the channel's registers on M2 to M4.
# A deeper reserve on M2 and M4 in the channel alone pushed the buses onto M6
# over lane 2, which then overflowed, because the global router does not
# search as far as the strip under the lanes.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# CELL SPACING
# The channel's registers fill 55 to 75% of their rows. Every cell of the top
# is given a free site on each side and legalized again, so that neighbours'
# M1 pins leave room for their vias. The padding is not kept in the database,
# and the ECO stage's legalizer does not see it.
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement
set_placement_padding -global -left 0 -right 0

# M6 OVER THE LANES
# The router halves a layer wherever a macro blocks the layer below and the
# layer's default via is wider than 0.8 of its pitch. VIA67 is 0.054 um on M6
# against a 0.064 um pitch, so M6 counted 4 tracks a gcell over every lane
# instead of 8, although no via can land on M5 inside a lane. The other
# default vias are marked OR_DEFAULT, which leaves M6 without one in the
# router's view. The marks stay in the database for the ECO stage's
# incremental route. The detailed router does not read them, and its default
# vias (DRT-0167) are VIA23 to VIA89 with or without them.
foreach via [[ord::get_db_tech] getVias] {
  if {[[$via getBottomLayer] getName] != "M6" &&
      [odb::dbStringProperty_find $via OR_DEFAULT] == "NULL"} {
    odb::dbStringProperty_create $via OR_DEFAULT ""
  }
}

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $out/grt.congestion.rpt \
  -congestion_report_iter_step 10 -verbose

save_db grt

# REPORTS
estimate_parasitics -global_routing
report_stage grt
