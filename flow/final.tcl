set ::clock_tree_built 1
source flow/setup.tcl
# FINAL_FROM names the ECO round to start from (flow/backend.mk).
load_stage $::env(FINAL_FROM)

# FILL
# Plain fillers only. The DECAP cells carry M1 shapes that can break spacing
# to wires that are already routed. Each Vt has its own fillers, since rows
# take the implant of their neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies 1

# NAMES
# Yosys refuses a netlist in which a net and an instance share a name, and
# insert_buffer numbers its buffers and nets from one counter, so such a net
# takes a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL"} {
    $net rename ${name}_net
    puts "Net $name renamed, since an instance has its name"
  }
}

# FINAL DATABASE AND NETLIST
# Written before extraction, which drops the router's patches.
save_db final
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[lsearch {CORE_SPACER CORE_WELLTAP ENDCAP} [$master getType]] >= 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/final.v
write_def $out/final.def
write_sdc -no_timestamp $out/final.sdc

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}

# REPORTS
report_stage final
report_clock_skew -setup >> $out/final.summary
report_clock_skew -hold >> $out/final.summary
report_clock_latency -include_internal_latency -scenes slow >> $out/final.summary
report_clock_latency -include_internal_latency -scenes fast >> $out/final.summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/final.summary
report_power -scene slow >> $out/final.summary
