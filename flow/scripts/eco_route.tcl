# ECO routing

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_rounds.tcl]

# ECO rounds, as in eco.tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round < 1 || $eco_round > $eco_rounds} {
  error "eco_route: no round $eco_round of $eco_rounds"
}
set input 6_[expr {2 * $eco_round - 1}]_eco
# the last round's routing is followed by the threshold swap (vt_swap.tcl),
# which writes 6_final
set output 6_[expr {2 * $eco_round}]_eco_route
read_db $pnr_dir/$input.odb
source [file join [file dirname [info script]] route_layers.tcl]
if {![grt::have_routes]} {
  error "eco_route: $input.odb has no global routes"
}

# route every signal net again from its guides
# The ECO's database keeps the global route of every net: the ECO's own
# incremental global route for the nets that it opened, the route stage's for
# the rest (r32's 6_1_eco: 102,888 nets with guides, 8,684 of them without
# wires). Routing only the opened nets among the old wires did not converge:
# r32's ECO routing stopped once with DRT-1231 on a pin of an untouched net
# (g_bank[4].u_bank.s4_op[24]$_DFF_P_/D), and in its second attempt stood at
# 26,486, 8,343, 6,762, 5,949, 5,500, 5,346 and 5,328 markers after its first
# eight iterations, about 8 minutes each with 2.4 of its 12 threads busy.
# The stage's routing from the guides took about 38 minutes and ended with 0
# markers (r32's 5_2_route), so every wire goes and every net is routed from
# its guides, as the detailed route stage does; the unchanged nets keep their
# guides, so their routes stay close to the extraction that the ECO timed.
set listing [open $pnr_dir/${input}_nets.txt r]
set eco_nets [llength [split [string trim [read $listing]] "\n"]]
close $listing
set block [ord::get_db_block]
set opened 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr opened
  }
}
if {$unguided > 0} {
  error "eco_route: $unguided nets with two or more pins have no guides"
}
puts "eco_route: the ECO changed $eco_nets nets; $opened more wires removed, every net routed from its guides"

add_top_cut_via
set route_end_iteration 40
set antenna_rounds 1
set route_options [list -output_drc $pnr_dir/${output}_drc.rpt -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 1 -verbose 1]
if {[catch {detailed_route {*}$route_options} err]} {
  puts "eco_route: detailed_route stopped with $err"
  exit 1
}
# repair antennas and route again, as the detailed route stage does
set round 0
while {[check_antennas] > 0 && $round < $antenna_rounds} {
  repair_antennas
  detailed_route {*}$route_options
  incr round
}
set antennas [check_antennas -report_file $pnr_dir/${output}_antennas.rpt]
set violations [drt::detailed_route_num_drvs]

# fill and connect
filler_placement $fill_cells
check_placement
global_connect
check_supplies

# write the final database, DEF and netlist
# Extraction drops the router's patches, so everything is written first.
write_db $pnr_dir/$output.odb
write_def $pnr_dir/$output.def
write_verilog -remove_cells $fill_cells $pnr_dir/$output.v
puts "stage $output: wrote $pnr_dir/$output.odb, .def and .v"

# extract and report
read_corner_views
prepare_timing
set ::clock_tree_built 1
read_mode func
extract_corners $pnr_dir/$output
stage_report $output [list "eco_nets $eco_nets" "drc_violations $violations" "antenna_violations $antennas" "empty_sites [empty_sites]" {*}[shift_hold]]
