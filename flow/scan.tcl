source flow/setup.tcl
load_stage pdn

# SCAN FLOPS
# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt, with the same clock, data
# and inverted output. The two masters have different pins, so each flop is
# rebuilt under its own name. SE goes to scan_en, and SI stays open until the
# chains are stitched by location after global placement. Synchronizer flops
# stay plain and off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  fail "no scan_en net"
}

# Synchronizer flops are found by the source of their register in the netlist.
set synchronizers [dict create]
set netlist [open $out/synth.v]
set source ""
while {[gets $netlist line] >= 0} {
  if {[regexp {\(\* src = "[^"]*/?fla_(reset_)?sync\.sv} $line]} {
    set source sync
  } elseif {[regexp {^\s+(DFF\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
    if {$source == "sync"} {
      dict set synchronizers $name $master
    }
    set source ""
  } elseif {![string match *(\** $line]} {
    set source ""
  }
}
close $netlist

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[dict exists $synchronizers [string map {\\ ""} $name]]} {
    incr kept
    continue
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan flops: $swapped swapped, $kept synchronizer flops kept plain"
dict for {name master} $synchronizers {
  puts "  synchronizer $name ($master)"
}

save_db scan
