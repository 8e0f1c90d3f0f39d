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

# STACK MESH
# Above the lanes the M8 mesh is filled in to a 4 um pitch. Only the VDD
# pads' straps and one strap between them are VDD there: the VDD pads'
# columns pass over the stack's supply-pin centre, while the nearest VSS pads
# lie 12.7 um east of it and M8 is the only east-west layer that can carry
# the stack's VSS current to them. The lanes keep the bump map's M8 alone,
# since every M8 strap over a lane takes M6 tracks for its stacked vias.
# pdngen leaves out, without a warning, a strap that lies within twice the
# rule deck's spacing of another strap of either net: in trials on the r22
# database it dropped 2.0 um straps 2.0 um apart and drew them 2.04 um apart.
# So the fill straps are 1.92 um wide, 2.04 um from a pad's strap.
set lane_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "fla_lane"} {
    set lane_top [expr {max($lane_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set core_top [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMax]]
set mesh_straps {}
for {set centre [expr {40 * floor($lane_top / 40) + 2}]} {$centre + 1.0 <= $core_top} {set centre [expr {$centre + 4}]} {
  set phase [expr {round($centre) % 40}]
  if {$centre - 1.0 < $lane_top || $phase in {6 14 26 34}} {
    continue
  }
  set net [expr {$phase == 10 ? "VDD" : "VSS"}]
  lappend mesh_straps [list $net M8 $centre 1.92]
  add_pdn_stripe -grid core -layer M8 -nets $net -width 1.92 -pitch 40 \
    -offset [expr {$centre - $core_origin}] -number_of_straps 1
}
puts "Stack mesh: [llength $mesh_straps] M8 straps between y = $lane_top um and the core's top"

# M9 FILL
# M9 is filled in to a 4 um pitch across the whole die, the rails
# alternating, so that each rail has a strap every 8 um with the pads'
# straps among them. The lanes' feed straps (below) then reach M9 every 8 um
# instead of running up to 24 um along M8 to a pad's strap.
set core_right [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMax]]
foreach {net phase} {VDD 3 VSS 7 VSS 15 VSS 23 VDD 27 VDD 35} {
  set count 0
  for {set centre $phase} {$centre + 1.0 <= $core_right} {set centre [expr {$centre + 40}]} {
    lappend mesh_straps [list $net M9 $centre 1.92]
    incr count
  }
  add_pdn_stripe -grid core -layer M9 -nets $net -width 1.92 -pitch 40 \
    -offset [expr {$phase - $core_origin}] -number_of_straps $count
}

# PARTITION FEEDS
# The drop analysis draws a partition's whole current at the centre of each
# of its supply pin shapes, so every pin shape carries its share from that
# point to the top's nearest via on it. In run r22 the stack's 117 mA entered
# at M7 straps 4 um either side of the centre, and that length of its M6 pins
# took about 19 mV of VDD's 27.9 mV. The lanes' M5 pins met the nearest VSS
# strap 4.3 um from their centre, which took 22 mV of VSS's 34.2 mV. So each
# partition gets a pair of feed straps, VSS and VDD side by side and centred
# on its pins' centre, on the first top layer that crosses the pins: M7 over
# the stack's M6 pins, at the M7 straps' width and spacing, and M8 over the
# lanes' M5 pins. The M8 pair is 0.96 um wide, under the rule deck's 1.0 um
# class, so that pdngen keeps the two 1.04 um apart and each lies 1.0 um from
# the centre.
proc pin_centre {inst net} {
  set xs {}
  set ys {}
  set layers {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {$xs == {}} {
    fail "[$inst getName] has no $net pin shapes"
  }
  set layers [lsort -unique $layers]
  if {[llength $layers] != 1} {
    fail "[$inst getName] has $net pins on [join $layers {, }]"
  }
  lassign [$inst getOrigin] x y
  list [lindex $layers 0] \
    [ord::dbu_to_microns [expr {$x + ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
    [ord::dbu_to_microns [expr {$y + ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set feeds {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fla_lane fla_stack}} {
    continue
  }
  lassign [pin_centre $inst VDD] pin_layer vdd_x vdd_y
  lassign [pin_centre $inst VSS] vss_layer vss_x vss_y
  if {$pin_layer != $vss_layer} {
    fail "[$inst getName] has VDD pins on $pin_layer and VSS pins on $vss_layer"
  }
  if {[[[ord::get_db_tech] findLayer $pin_layer] getDirection] == "HORIZONTAL"} {
    set feed [list M7 0.544 [expr {($vdd_x + $vss_x) / 2}] 0.736 0.004]
  } else {
    set feed [list M8 0.96 [expr {($vdd_y + $vss_y) / 2}] 2.0 0.08]
  }
  dict set feeds $feed 1
}
set feed_straps {}
foreach feed [dict keys $feeds] {
  lassign $feed layer width middle separation grid
  set vss_centre [snap [expr {$middle - $separation / 2}] $grid]
  foreach {net centre} [list VSS $vss_centre VDD [expr {$vss_centre + $separation}]] {
    lappend feed_straps [list $net $layer $centre $width]
    puts [format "Feed strap: %s on %s at %.3f um, %.3f um from the pins' centre at %.3f um" \
      $net $layer $centre [expr {abs($centre - $middle)}] $middle]
    add_pdn_stripe -grid core -layer $layer -nets $net -width $width -pitch 40 \
      -offset [expr {$centre - $core_origin}] -number_of_straps 1
  }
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

# pdngen can leave out a strap without a warning, so every strap added above
# is looked up.
foreach strap [concat $mesh_straps $feed_straps] {
  lassign $strap net layer centre width
  set low [ord::microns_to_dbu [expr {$centre - $width / 2}]]
  set high [ord::microns_to_dbu [expr {$centre + $width / 2}]]
  set drawn 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != $layer} {
        continue
      }
      if {$layer == "M8"} {
        set edges [list [$box yMin] [$box yMax]]
      } else {
        set edges [list [$box xMin] [$box xMax]]
      }
      if {abs([lindex $edges 0] - $low) <= 1 && abs([lindex $edges 1] - $high) <= 1} {
        set drawn 1
      }
    }
  }
  if {!$drawn} {
    fail "pdngen did not draw the $net strap on $layer at $centre um"
  }
}
puts "Straps added and drawn: [llength $mesh_straps] in the mesh fill, [llength $feed_straps] feeds"

check_power_grid -net VDD
check_power_grid -net VSS

save_db pdn
