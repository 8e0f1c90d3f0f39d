source flow/setup.tcl
load_stage scan

# DESIGNED PLACEMENT
# A level that sets preplace_script places some cells there ahead of global
# placement and lists them in preplaced. They are FIRM while the rest is
# placed, and PLACED after it.
set preplaced {}
if {[info exists preplace_script]} {
  source $preplace_script
}

# GLOBAL PLACEMENT
# A level that sets place_routability also spreads cells where the router's
# estimate is crowded.
set place_options {}
if {[info exists place_routability] && $place_routability} {
  lappend place_options -routability_driven
}
global_placement -timing_driven -density $place_density {*}$place_options
foreach inst $preplaced {
  $inst setPlacementStatus PLACED
}

# SPLIT CLOCK GATES
# A level that sets split_gate_span splits its spread small clock gates here
# (flow/clones.tcl), ahead of the repairs and the legalization of the place
# stage. An incremental global placement would skip the copies, since they are
# placed (GPL-0156). No level sets it yet: on the stack the split met the clock
# slew estimate at TT but took global route from -1.6 to -124.0 ps of setup
# (run r12).
if {[info exists split_gate_span]} {
  source flow/clones.tcl
  if {[split_spread_gates $split_gate_span 17] > 0} {
    global_connect
  }
}

# SCAN CHAINS
source flow/stitch.tcl

# PORT BUFFERS
# Every switching port gets its own buffer, the chains' ports included.
buffer_ports
global_connect

# CHECKS
# Loading the stage has already failed on a constraint that matches nothing.
# Here the flow stops on an unconstrained endpoint, a macro off the plan or a
# supply pin off the grid. At the top, an output that a partition ties to a
# constant has no arc in the partition's Liberty view and reads as
# unconstrained, so such outputs are listed and let through.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]
set findings {}
set block_constants {}
foreach line [split $setup_messages "\n"] {
  set name [string trim $line]
  if {$name == "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  set starts {}
  if {$port != {}} {
    set starts [get_fanin -to $port -flat -startpoints_only]
  }
  set constant [expr {[llength $starts] > 0}]
  foreach pin $starts {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell == {} || ![[[sta::sta_to_db_inst $cell] getMaster] isBlock] ||
        [llength [get_timing_edges -to $pin]] > 0} {
      set constant 0
    }
  }
  if {$constant} {
    lappend block_constants $name
  } else {
    lappend findings $line
  }
}
if {$block_constants != {}} {
  puts "Outputs tied off inside a partition, not timed here: [join $block_constants {, }]"
}
if {$findings != {}} {
  puts [join $findings "\n"]
  fail "check_setup reports unclocked, unconstrained or looped logic"
}

check_macros

check_supplies 0

save_db global_place
