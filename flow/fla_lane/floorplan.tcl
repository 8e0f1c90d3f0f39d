source flow/setup.tcl

load_netlist

# OUTLINE
# The core holds the synthesized cells and both memories at 54%, in the 82:66
# shape of the first plan. Heights snap to 2.16 um (rows and M4 tracks) and
# widths to 0.432 um (sites and M3/M5 tracks), so copies at the top stay on track.
set utilization 0.54
set aspect [expr {82.0 / 66.0}]
set margin 1.08
lassign [netlist_area] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect)}] 2.16]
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

# MACROS
# Every SRAM pin is on M4 at the macro's west edge. The head cache sits at the
# west edge mirrored, so its pins face east into the logic, and the free batch
# buffer sits at the east edge unmirrored, its pins facing west. Both sit low,
# 4.32 um above the core's south edge. Centred in height, they left an 11.8 um
# band under the top's 655 north pins, and every detailed-route marker after
# the first passes lay in that band's corners. Low, they leave 17.2 um. The
# host pins on the south edge run on M5 over the memories.
set memories [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set head_cache [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *head*]
set free_batch [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *free*]
if {[llength $memories] != 2 || [llength $head_cache] != 1 || [llength $free_batch] != 1} {
  fail "expected one head cache and one free batch buffer among [llength $memories] memories"
}

set memory_width 8.36
set memory_height 33.6
set memory_y [expr {$margin + 4.32}]
set east_x [expr {$margin + [snap_down [expr {$core_width - $memory_width}] 0.432]}]
place_macro -macro_name [[sta::sta_to_db_inst $head_cache] getName] -location [list $margin $memory_y] -orientation MY
place_macro -macro_name [[sta::sta_to_db_inst $free_batch] getName] -location [list $east_x $memory_y] -orientation R0

check_macros

# ROWS AND TAPS
set halo 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# PINS
source flow/fla_lane/pins.tcl

save_db floorplan
