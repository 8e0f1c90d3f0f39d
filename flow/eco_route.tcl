# Detailed route of an ECO on a routed block, shared by the partitions' and
# the top's ECO stages.
#
# The router can stop on a pin without an access point (DRT-1231) among wires
# that stayed. Taking every wire off cost a whole route of the stack (run r13,
# stopped after two hours), so first the wires of the nets on that pin's cell
# and on the cells within access_reach um of it come off, and the route runs
# again, at most access_tries times. Only then, where the caller allows it,
# does every wire come off; otherwise the stage fails.
set access_reach 5.0
set access_tries 6

# One route: returns "" when it ran through, the pin's name when it stopped
# with DRT-1231, and fails on any other stop. Its log goes to $log.
proc eco_route_once {log args} {
  set failed [catch {tee -file $log [list detailed_route {*}$args]} message]
  if {!$failed} {
    return ""
  }
  puts "ECO route stopped: $message"
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    return $pin
  }
  fail "ECO route stopped without an access-point pin: $message"
}

# Takes the wires off every net on the pin's cell and on the cells whose
# outlines lie within access_reach um of it.
proc eco_free_neighbourhood {pin} {
  global access_reach
  set block [ord::get_db_block]
  set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
  if {$inst == "NULL"} {
    fail "ECO route stopped on $pin, whose cell is not in the block"
  }
  set reach [ord::microns_to_dbu $access_reach]
  set box [$inst getBBox]
  set nets {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  set freed 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "ECO: $freed nets near $pin to route again"
}

# prefix names the logs ($prefix.route1.log and on); whole_fallback 1 lets the
# last resort take every wire off; args go to detailed_route.
proc eco_detailed_route {prefix whole_fallback args} {
  global access_tries
  for {set attempt 1} {$attempt <= $access_tries} {incr attempt} {
    set pin [eco_route_once $prefix.route$attempt.log {*}$args]
    if {$pin == ""} {
      return
    }
    eco_free_neighbourhood $pin
  }
  if {!$whole_fallback} {
    fail "the ECO's route stopped $access_tries times on pins without access points"
  }
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: every net to route again"
  detailed_route {*}$args
}
