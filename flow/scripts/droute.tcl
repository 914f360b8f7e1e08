# Detailed routing

source [file join [file dirname [info script]] backend.tcl]

read_db $pnr_dir/5_1_grt.odb
read_corner_views
prepare_timing
set ::clock_tree_built 1
read_mode func
source [file join [file dirname [info script]] route_layers.tcl]
if {![grt::have_routes]} {
  error "route: 5_1_grt.odb has no global routes"
}

# route in detail
# The router stops after 40 iterations and one antenna round; what is left
# stands in the stage report as drc_violations. At ten, the last markers of
# r11 and r13 were still falling (54, 52, 51, 50), and an iteration with about
# 50 markers takes under half a minute.
set route_end_iteration 40
set antenna_rounds 1
add_top_cut_via
# The layers come from set_routing_layers: detailed_route no longer takes them.
set route_options [list -output_drc $pnr_dir/5_2_route_drc.rpt -output_maze $pnr_dir/5_2_route_maze.log \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_options

# repair antennas and route again
set round 0
while {[check_antennas] > 0 && $round < $antenna_rounds} {
  repair_antennas
  detailed_route {*}$route_options
  incr round
}
set antennas [check_antennas -report_file $pnr_dir/5_2_route_antennas.rpt]
set violations [drt::detailed_route_num_drvs]

# Extraction drops the router's patches, so the database is written first.
write_db $pnr_dir/5_2_route.odb
puts "stage 5_2_route: wrote $pnr_dir/5_2_route.odb"

extract_corners $pnr_dir/5_2_route
stage_report 5_2_route [list "drc_violations $violations" "antenna_violations $antennas" {*}[shift_hold]]
