# SPREAD CLOCK GATES, SPLIT IN PLACEMENT
# A small clock gate that gets no tree of its own (see the tree stage) drives
# its registers itself. The stack's link-table entries place their nine
# registers beside their bits' read trees, up to 57.5 by 54.0 um apart, and
# such a net carried 38.7 fF of wire and gave 215.4 ps of clock slew at TT
# (run r10). Split after global placement, each further group of registers
# gets a copy of the gate on the gate's own clock, enable and test enable, so
# that the branch keeps a gate's latency, and the place stage's repairs and
# legalization see the copies. The same split on the legalized block after the
# tree (r10) cost 146 ps at global route, and on the routed block (r11) its
# reroute did not converge.
#
# split_spread_gates SPAN_UM MAX_SINKS: every ICG cell with at most MAX_SINKS
# loads whose loads do not fit one box of SPAN_UM by SPAN_UM (2 SPAN_UM tall,
# centred on the group's first register) gets a copy named <gate>_split<n>
# for each further group, placed at the group's centre. The group nearest the
# gate stays on it. Returns the number of copies.
proc split_spread_gates {span_um max_sinks} {
  set span [ord::microns_to_dbu $span_um]
  set block [ord::get_db_block]
  set copies 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated == "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] > $max_sinks} {
      continue
    }
    # Groups from the west: a register joins the group of the westmost one
    # left if it lies within SPAN east of it and within SPAN north or south.
    set groups {}
    set sinks [lsort -integer -index 0 $sinks]
    while {[llength $sinks] > 0} {
      lassign [lindex $sinks 0] seed_x seed_y
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink x y
        if {$x - $seed_x <= $span && abs($y - $seed_y) <= $span} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      lappend groups $group
      set sinks $rest
    }
    if {[llength $groups] < 2} {
      continue
    }
    incr gates
    lassign [$inst getLocation] gate_x gate_y
    set centres {}
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
      lappend centres [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $x $y $group]
    }
    set index 0
    foreach centre [lrange [lsort -integer -index 0 $centres] 1 end] {
      lassign $centre distance x y group
      incr index
      set name "[$inst getName]_split$index"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      if {$copy == "NULL"} {
        error "split_spread_gates: cannot create $name"
      }
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split$index"]
      $net setSigType [$gated getSigType]
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "Clock gates split: $gates gates with registers beyond one box of $span_um um, $copies copies"
  return $copies
}
