source flow/setup.tcl
load_stage floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 to M7 straps serve the top's own cells and stop at the
# partitions, whose abstracts block the layers they use. The M8 and M9 mesh
# runs over everything, the monitor keep-out included, and carries the bumps.
# Vias between M6 and M7 and between M8 and M9 are spaced wider than pdngen's
# default arrays, which break the cut spacing of the rule deck.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 8.64 -offset 2.0
# The M8 and M9 mesh follows the bump map of the specification (Power grid and
# bump map): 2.0 um straps, two of a pad's rail under each pad column (M9) and
# each pad row (M8), 4 um either side of the pads' centres, so that the rails
# alternate every 20 um. VDD pads stand at x = 15 + 40i (nine columns) and
# y = 10 + 40j (five rows), VSS pads 20 um further in both directions (nine
# columns, four rows). A strap's offset is its centre less the core's origin.
set core_origin 1.08
foreach {net centre count} {VDD 6 5 VDD 14 5 VSS 26 4 VSS 34 4} {
  add_pdn_stripe -grid core -layer M8 -nets $net -width 2.0 -pitch 40 \
    -offset [expr {$centre - $core_origin}] -number_of_straps $count
}
foreach {net centre count} {VDD 11 9 VDD 19 9 VSS 31 9 VSS 39 9} {
  add_pdn_stripe -grid core -layer M9 -nets $net -width 2.0 -pitch 40 \
    -offset [expr {$centre - $core_origin}] -number_of_straps $count
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRIDS
# A lane's M5 straps cross the M8 mesh and take stacked vias from it. M6 over
# the lanes carries the top's east-west buses, and full vias (24 rows of cuts)
# left an M6 pad 1.57 um tall every 3 um along each M8 strap, which took a
# quarter of the M6 tracks over a lane. Six rows leave a 0.44 um pad. Their V6
# cuts take the core grid's wider pitch, since the rule deck wants 45 nm
# between cuts. The stack's M6 straps run parallel to M8, so they are taken up
# by the M7 straps that pass over the stack.
define_pdn_grid -name lanes -macro -cells fla_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
define_pdn_grid -name stack -macro -cells fla_stack -voltage_domains CORE
add_pdn_connect -grid stack -layers {M6 M7} -cut_pitch {0.078 0.078}

# QUOTA MEMORY GRID
define_pdn_grid -name quota -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid quota -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_db pdn
