# Reads the clock_latency_budget of an SDC, the windows in ps, in a safe
# interpreter, so that nothing else in the file runs. The caller gives fail.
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
