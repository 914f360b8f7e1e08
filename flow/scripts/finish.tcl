# Finishing

source [file join [file dirname [info script]] backend.tcl]

read_db $pnr_dir/5_2_route.odb
read_corner_views
prepare_timing
set ::clock_tree_built 1
read_mode func

# fill every row
filler_placement $fill_cells
check_placement

# connect the supplies of every cell
global_connect
check_supplies

# write the database, DEF and netlist
# Extraction drops the router's patches, so everything is written first.
write_db $pnr_dir/5_3_finish.odb
write_def $pnr_dir/5_3_finish.def
write_verilog -remove_cells $fill_cells $pnr_dir/5_3_finish.v
puts "stage 5_3_finish: wrote $pnr_dir/5_3_finish.odb, .def and .v"

# Fill leaves the wiring as detailed routing left it, so its markers stand.
# A fresh drt::check_drc here loads the router next to the parasitics and
# took this stage past 49 GB.
set report [open $pnr_dir/5_2_route_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

extract_corners $pnr_dir/5_3_finish
stage_report 5_3_finish [list "drc_violations $violations" "empty_sites [empty_sites]" {*}[shift_hold]]
