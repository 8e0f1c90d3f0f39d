# A copy of a placed lane in which chain 2 is cut ahead of its last flop, whose SI pin is left open. The flop's
# name comes from the flow's chain report. Reads INPUT_DB and REPORT, writes OUTPUT_DB.
read_db $::env(INPUT_DB)
set report [open $::env(REPORT)]
set last ""
while {[gets $report line] >= 0} {
  regexp {^\S+\s+scan_in\[2\]\s+\S+\s+\d+\s+\S+\s+(\S+)} $line -> last
}
close $report

set flop [[ord::get_db_block] findInst $last]
if {$last == "" || $flop == "NULL"} {
  puts "Error: no last flop of chain 2 in $::env(REPORT)"
  exit 1
}
[$flop findITerm SI] disconnect
puts "cut chain 2 at $last/SI"
write_db $::env(OUTPUT_DB)
