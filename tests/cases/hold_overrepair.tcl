# A lane database repaired for hold at the fast corner with a 100 ps margin instead of the flow's, so hold
# buffers take far more than a tenth of the cell area. Reads INPUT_DB and writes OUTPUT_DB.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {L SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_FF_nldm_2?????.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(INPUT_DB)
read_sdc constraints/fla_lane.func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

# The resizer stops at its buffer budget with RSZ-0060. What it inserted by then is the point of the case.
catch {repair_timing -hold -hold_margin 100 -max_utilization 100 -max_buffer_percent 40}
write_db $::env(OUTPUT_DB)
