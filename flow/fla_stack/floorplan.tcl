source flow/setup.tcl

load_netlist

# OUTLINE
# The core holds the synthesized cells and the eight banks at 52%, in the
# 205:88 shape of the first plan, and is never lower than two banks with their
# halos. Heights snap to 2.16 um (rows and M4 tracks) and widths to 0.432 um
# (sites and M3/M5 tracks), so the block stays on track at the top.
set utilization 0.52
set aspect [expr {205.0 / 88.0}]
set margin 1.08
set bank_width 16.72
set bank_height 42.0
set halo 1.08
lassign [netlist_area] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap [expr {max(sqrt($core_area / $aspect), 2 * $bank_height + 4 * $halo)}] 2.16]
set core_width [snap [expr {$core_area / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
prepare_design

# BANKS
# Group 0 sits in a 2 x 2 block at the west end and group 1 at the east end.
# In each row of a block the west bank is mirrored, so its pins face east,
# and the east bank faces west across a shared pin channel of 10.8 um (up to
# the next site), which
# holds the banks' registers and hold buffers. The logic between the blocks
# reaches the banks over them on M5 and M6.
set channel 10.8
set east_offset [expr {ceil(($bank_width + $channel) / 0.432) * 0.432}]
set block_width [expr {$east_offset + $bank_width}]
set lower_y [snap [expr {$margin + ($core_height - 2 * $bank_height - 2 * $halo) / 2}] 2.16]
set upper_y [snap [expr {$lower_y + $bank_height + 2 * $halo}] 2.16]
set group_x [list $margin [expr {$margin + [snap_down [expr {$core_width - $block_width}] 0.432]}]]

set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $banks] != 8} {
  fail "expected eight banks, found [llength $banks]"
}
foreach bank $banks {
  set name [[sta::sta_to_db_inst $bank] getName]
  if {![regexp {g_group\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} $name -> group index]} {
    fail "bank $name names no group and bank"
  }
  set x [lindex $group_x $group]
  set y [expr {$index < 2 ? $lower_y : $upper_y}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$x + $east_offset}] $y] -orientation R0
  }
}

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

check_macros

# PINS
set logic_west [expr {[lindex $group_x 0] + $block_width + 2}]
set logic_east [expr {[lindex $group_x 1] - 2}]
source flow/fla_stack/pins.tcl

save_db floorplan
