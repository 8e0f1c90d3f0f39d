# The top's partitions at their planned sizes, lanes 10 um apart along the south edge and the stack 20 um north of
# lanes 1 to 3, where the plan allows 12 um. The database is written to OUTPUT_DB.
set db [ord::get_db]
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set tech [$db getTech]
set library [odb::dbLib_create $db partitions $tech]

proc partition {library name width height} {
  set master [odb::dbMaster_create $library $name]
  $master setType BLOCK
  $master setWidth [ord::microns_to_dbu $width]
  $master setHeight [ord::microns_to_dbu $height]
  $master setFrozen
  return $master
}
set lane [partition $library fla_lane 82.0 66.0]
set stack [partition $library fla_stack 205.0 88.0]

set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip fla_top]
$block setDieArea [odb::new_Rect 0 0 [ord::microns_to_dbu 370.0] [ord::microns_to_dbu 180.0]]

proc place {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
for {set index 0} {$index < 4} {incr index} {
  place $block $lane u_lane$index [expr {$index * 92.0}] 0.0
}
place $block $stack u_stack 92.0 86.0

write_db $::env(OUTPUT_DB)
