# The clock latency windows in ps, from an SDC's clock_latency_budget, read in
# a safe interpreter without the rest of the file.
proc read_budget {path} {
  set file [open $path]
  set command ""
  while {[gets $file line] >= 0} {
    if {$command == "" && ![regexp {^\s*set\s+clock_latency_budget\s} $line]} {
      continue
    }
    append command $line \n
    if {[info complete $command]} {
      break
    }
  }
  close $file
  if {$command == ""} {
    fail "$path has no clock_latency_budget"
  }
  set reader [interp create -safe]
  $reader eval $command
  set budget [$reader eval {set clock_latency_budget}]
  interp delete $reader
  return $budget
}
