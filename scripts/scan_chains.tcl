set level $::env(LEVEL)
set out $::env(OUT)
# First top scan bit of each partition copy
set partition_bits {fla_lane {u_lane0 0 u_lane1 4 u_lane2 8 u_lane3 12} fla_stack {u_stack 16}}

proc open_block {path} {
  if {![file exists $path]} {
    puts "Error: no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Chain lengths by scan_in bit from a flow report
proc read_report {path} {
  if {![file exists $path]} {
    puts "Error: no chain report $path"
    exit 1
  }
  set lengths [dict create]
  set file [open $path]
  gets $file header
  while {[gets $file line] >= 0} {
    if {[string trim $line] == ""} {
      continue
    }
    if {![regexp {^\S+\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s} $line -> bit out_bit flops]} {
      puts "Error: unparsed line in $path: $line"
      exit 1
    }
    dict set lengths $bit [list $out_bit $flops]
  }
  close $file
  return $lengths
}

# Everything that a net reaches through buffers and inverters, as {kind object inversions}. Between two scan
# flops a chain may pass only those, so exactly one SI pin, partition scan pin or scan_out port must be reached.
proc reached {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin == "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $iterm $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
          }
        }
      }
    }
  }
  return $found
}

# Follows one chain, and returns {flops inversions end problem}
proc trace {block bit partitions} {
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    return [list 0 0 "" "scan_in\[$bit\] is not connected"]
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  while {1} {
    set next [reached $net]
    if {[llength $next] == 0} {
      return [list $flops $inversions "" "cut after $flops flops: [$net getName] reaches no SI pin or scan_out"]
    }
    if {[llength $next] > 1} {
      set names [lmap entry $next { lindex $entry 0 }]
      return [list $flops $inversions "" "forks after $flops flops: [$net getName] reaches $names"]
    }
    lassign [lindex $next 0] kind object path_inversions
    incr inversions $path_inversions
    switch $kind {
      port {
        return [list $flops $inversions [$object getName] ""]
      }
      flop {
        incr flops
        incr inversions
        set net [[$object findITerm QN] getNet]
        if {$net == "NULL"} {
          return [list $flops $inversions "" "cut after $flops flops: [$object getName]/QN is open"]
        }
      }
      partition {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $partitions $master]} {
          return [list $flops $inversions "" "reaches [$inst getName], a macro without a traced netlist"]
        }
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner_bit
        lassign [trace [dict get $partitions $master] $inner_bit {}] inner_flops inner_inversions inner_end problem
        if {$problem != ""} {
          return [list $flops $inversions "" "inside [$inst getName]: $problem"]
        }
        incr flops $inner_flops
        incr inversions $inner_inversions
        set net [[$inst findITerm $inner_end] getNet]
        if {$net == "NULL"} {
          return [list $flops $inversions "" "cut after $flops flops: [$inst getName]/$inner_end is open"]
        }
      }
    }
  }
}

# DATABASES AND REPORTS
set block [open_block $::env(DB)]
puts "scan chains of $level: tracing $::env(DB)"
set reports [dict create $level [read_report build/$level/scan_chains.rpt]]
puts "scan chains of $level: lengths from build/$level/scan_chains.rpt"
if {[file mtime build/$level/scan_chains.rpt] > [file mtime $::env(DB)]} {
  puts "scan chains of $level: note that the report is newer than the database, so a rebuild may be under way"
}
set partitions [dict create]
set expected [dict create]
dict for {bit entry} [dict get $reports $level] {
  dict set expected $bit [lindex $entry 1]
}
if {$level == "fla_top"} {
  foreach partition {fla_lane fla_stack} {
    dict set partitions $partition [open_block $::env(DB_$partition)]
    puts "scan chains of $level: tracing $partition in $::env(DB_$partition)"
    set report [read_report build/$partition/scan_chains.rpt]
    puts "scan chains of $level: lengths of $partition from build/$partition/scan_chains.rpt"
    dict for {inst offset} [dict get $partition_bits $partition] {
      dict for {bit entry} $report {
        dict set expected [expr {$offset + $bit}] [lindex $entry 1]
      }
    }
  }
}

# TRACE
# Length and inversions of each chain go to the simulation as chains.svh.
set bits 0
while {[$block findBTerm "scan_in\[$bits\]"] != "NULL"} {
  incr bits
}
if {$bits == 0} {
  puts "Error: $level has no scan_in port"
  exit 1
}

set problems 0
set table [open $out/chains.txt w]
set header [open $out/chains.svh w]
puts $header "localparam int CHAINS = $bits;"
puts $header "localparam int LONGEST = [tcl::mathfunc::max {*}[dict values $expected]];"
set lengths {}
set polarities {}
for {set bit 0} {$bit < $bits} {incr bit} {
  lassign [trace $block $bit $partitions] flops inversions end problem
  if {![dict exists $expected $bit]} {
    set problem "scan_in\[$bit\] is in no chain report"
    set length 0
  } else {
    set length [dict get $expected $bit]
  }
  if {$problem == "" && $end != "scan_out\[$bit\]"} {
    set problem "ends on $end"
  }
  if {$problem == "" && $flops != $length} {
    set problem "holds $flops flops, the report $length"
  }
  if {$problem == ""} {
    set inverted [expr {$inversions % 2}]
    set line [format "scan_in\[%d\] to scan_out\[%d\]: %d flops, %d inversions, output %s" $bit $bit $flops \
      $inversions [expr {$inverted ? "inverted" : "true"}]]
  } else {
    incr problems
    set inverted 2
    set line "scan_in\[$bit\]: $problem"
  }
  puts "  $line"
  puts $table $line
  lappend lengths $length
  lappend polarities $inverted
}
close $table

# Unknown polarity (2) lets the simulation accept either, so a broken chain is still shifted and judged.
puts $header "function automatic int chain_length(input int chain);"
puts $header "  case (chain)"
foreach length $lengths index [lsearch -all $lengths *] {
  puts $header "    $index: return $length;"
}
puts $header "    default: return 0;"
puts $header "  endcase"
puts $header "endfunction"
puts $header "function automatic int chain_polarity(input int chain);"
puts $header "  case (chain)"
foreach polarity $polarities index [lsearch -all $polarities *] {
  puts $header "    $index: return $polarity;"
}
puts $header "    default: return 2;"
puts $header "  endcase"
puts $header "endfunction"
close $header

if {$problems > 0} {
  puts "scan chains of $level: $problems of $bits chains FAIL the trace"
  exit 1
}
puts "scan chains of $level: $bits chains traced and match the report"
