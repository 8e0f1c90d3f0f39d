set ::clock_tree_built 1
source flow/setup.tcl

# The port budgets count from the mean clock arrival, so the parasitics are
# read before the constraints.
read_db $out/final.odb
read_spef -corner slow $out/final.spef
read_constraints
write_sdc -no_timestamp $::env(OUTPUT_SDC)

# write_sdc drops the latency budget, a Tcl variable, so it follows as comments.
if {[info exists ::clock_latency_budget]} {
  set file [open $::env(OUTPUT_SDC) a]
  puts $file "# Clock latency budget in ps (window at SS and FF):"
  dict for {name windows} $::clock_latency_budget {
    puts $file "#   $name $windows"
  }
  close $file
}
puts "Wrote $::env(OUTPUT_SDC) from $::env(SDC_FILE)"
