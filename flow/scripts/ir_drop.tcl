# Static IR drop

source [file join [file dirname [info script]] common.tcl]

# The placed design by default, or a later stage named by IR_STAGE
set ir_stage 3_3_place
if {[info exists ::env(IR_STAGE)]} {
  set ir_stage $::env(IR_STAGE)
}
read_db $pnr_dir/$ir_stage.odb
read_views $ir_corner
prepare_timing
read_constraints
set block [ord::get_db_block]
set reports $pnr_dir/reports
file mkdir $reports

# estimate the power of the placed cells
set_power_activity -input -activity $ir_input_activity
if {[file exists $pnr_dir/$ir_stage.spef]} {
  read_spef $pnr_dir/$ir_stage.spef
} else {
  estimate_parasitics -placement
}
report_power > $reports/${ir_stage}_power.rpt
puts [exec cat $reports/${ir_stage}_power.rpt]

# add the specification's macro powers
# Sign-off adds these to the power of each macro's Liberty view rather than
# replacing it, so the estimate does the same.
set macro_power [dict create fakeram_256x128 $bank_power_mw fakeram7_64x256 $line_buffer_power_mw \
  fakeram_32x46 $tracker_power_mw]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_power $master]} {
    continue
  }
  set json $reports/${ir_stage}_macro_power.json
  report_power -instances [get_cells [$inst getName]] -format json > $json
  set stream [open $json]
  set found [regexp {"total": ([-0-9.e+]+)} [read $stream] -> liberty_watts]
  close $stream
  if {!$found} {
    error "ir_drop: no Liberty power for [$inst getName]"
  }
  set watts [expr {$liberty_watts + [dict get $macro_power $master] * 1e-3}]
  puts [format "ir_drop: %s %.2f mW" [$inst getName] [expr {$watts * 1e3}]]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}

# analyze both rails from the M7 supply pins
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports/${ir_stage}_ir_$net.csv
}
