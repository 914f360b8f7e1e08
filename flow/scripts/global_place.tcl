# Global placement

source [file join [file dirname [info script]] common.tcl]

read_db $pnr_dir/2_5_scan_swap.odb
read_views
prepare_timing
read_constraints

# split tie cells so each drives one load
# This waits until the macros are placed, since each new tie is put beside
# its load.
foreach {cell pin} {TIELOx1 L TIEHIx1 H} {
  set lib_cell [lindex [get_lib_cells ${cell}_ASAP7_75t_*] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation $tie_separation $library/[get_name $lib_cell]/$pin
}

# rebuffer from scratch with a buffer at every port
remove_buffers
buffer_ports

# place for timing
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
# Spread the host side's match logic by routing demand as well as timing.
# With timing alone it packed the north-west to the target density, and
# global routing needed 21 extra iterations and long detours there.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $groute_adjustment
global_placement -timing_driven -routability_driven -density $place_density

# connect supplies of the new buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

stage_done 3_1_gpl
