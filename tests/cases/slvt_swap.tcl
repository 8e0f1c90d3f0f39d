# A placed database in which every LVT cell that has an SLVT twin is swapped to it, as an unbounded Vt swap in
# timing repair would leave it. Reads INPUT_DB and writes OUTPUT_DB.
read_db $::env(INPUT_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_L$} $name _SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master != "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(OUTPUT_DB)
