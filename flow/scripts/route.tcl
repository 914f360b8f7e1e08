# Routing

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_db $pnr_dir/4_cts.odb
read_corner_views
prepare_timing
set ::clock_tree_built 1
read_mode func
source [file join [file dirname [info script]] route_layers.tcl]

# Leave more room on the lower layers, which the pins crowd.
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route and measure overflow
# The critical tenth of the nets goes on the low-resistance layers. On r22's
# tree database this took the global-route estimate from -149.0 to -80.9 ps
# (run r24), since the long nets of the worst paths had stayed on M2 to M4.
pin_access
utl::teeStringBegin
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -resistance_aware -critical_nets_percentage $critical_nets_percentage \
  -congestion_report_file $pnr_dir/5_1_grt_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
set overflow [grt_overflow $route_log]
if {$overflow > 0} {
  write_db $pnr_dir/5_1_grt_failed.odb
  error "route: global routing left $overflow overflow; see $pnr_dir/5_1_grt_congestion.rpt"
}

# repair design rules and setup with global-route parasitics
# The layer RC fitted on the extraction puts this estimate within about 6 ps
# of the routed worst slack (r24), so setup is repaired here, to its guard
# band, rather than left to the ECO. Hold is left to the ECO on the routed
# extraction: a hold repair here, on the placement of e88c3e5, inserted
# 6,931 buffers, and the detailed placement after it crashed in the global
# router's callbacks (signal 11 in GlobalRouter::addDirtyNet). The tree's
# buffers are held, as in the tree stage's repair.
estimate_parasitics -global_routing
detailed_placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set tree {}
foreach inst [clock_tree_cells] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend tree $inst
    $inst setDoNotTouch 1
  }
}
# The legalization and reroute after a pass lost 29 ps of its gain on r22's
# tree database (-32.7 ps at the pass's end, -62.0 ps routed again), so a
# second pass repairs on the rerouted nets.
for {set pass 1} {$pass <= $grt_repair_passes} {incr pass} {
  repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $repair_utilization \
    -repair_tns $repair_tns_percent -max_iterations $grt_repair_iterations -verbose
  utl::teeStringBegin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $pnr_dir/5_1_grt_congestion.rpt
  set overflow [grt_overflow [utl::teeStringEnd] $overflow]
  estimate_parasitics -global_routing
  puts [format "route: repair pass %d, mclk setup %.1f ps" $pass [worst_slack_ps max]]
}
foreach inst $tree {
  $inst setDoNotTouch 0
}

# repair antennas
set antennas [check_antennas -report_file $pnr_dir/5_1_grt_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -iterations $antenna_rounds
  check_placement
  set antennas [check_antennas -report_file $pnr_dir/5_1_grt_antennas.rpt]
}

estimate_parasitics -global_routing
stage_report 5_1_grt [list "overflow $overflow" "antenna_violations $antennas" {*}[shift_hold]]
write_db $pnr_dir/5_1_grt.odb
puts "stage 5_1_grt: wrote $pnr_dir/5_1_grt.odb"
