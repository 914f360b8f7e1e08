# Timing ECO

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] repair.tcl]

set input $pnr_dir/5_3_finish
read_db $input.odb
set block [ord::get_db_block]
read_corner_views
prepare_timing
set ::clock_tree_built 1
read_mode func
source [file join [file dirname [info script]] route_layers.tcl]

# read parasitics
# Sign-off's extraction is used where it is newer than the database, else
# the finishing stage's own.
foreach corner $stage_corners {
  set spef $eco_signoff_dir/$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $input.odb]} {
    set spef $input.spef
  }
  read_spef -corner $corner $spef
  puts "eco: $corner parasitics from $spef"
}
stage_report 6_0_eco_start [shift_hold]

# scan hold cells, about 18 and 34 ps at FF
set scan_hold_rounds 3
set scan_hold_small_cell HB2xp67_ASAP7_75t_R
set scan_hold_cell HB4xp67_ASAP7_75t_R

# record the masters
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair in rounds
# One round only in this pass, because later rounds gained little at CTS and
# each takes about 20 minutes on the routed database.
set eco_rounds 1
remove_fillers
global_route -start_incremental
repair_design
set repair_parasitics ""
for {set round 1} {$round <= $eco_rounds} {incr round} {
  repair_stage_timing
  set setup [worst_slack_ps max]
  set hold [worst_slack_ps min]
  puts [format "eco: round %d setup %.1f ps hold %.1f ps" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    break
  }
}

# mend hold at scan inputs
# Functional-mode hold misses at SI pins come from skew between gated and free
# clock branches (up to 85 ps at FF), and repair_timing stalls on them. Each
# such pin gets a hold cell of its own, sized to the miss, one a round.
for {set round 1} {$round <= $scan_hold_rounds} {incr round} {
  set pins {}
  set slacks {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "SI"} {
      lappend pins $pin
      lappend slacks [get_property $path slack]
    }
  }
  puts "eco: scan hold round $round, [llength $pins] scan inputs miss hold"
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins slack $slacks {
    set cell [expr {$slack > -15.0 ? $scan_hold_small_cell : $scan_hold_cell}]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name scan_hold -net_name scan_hold_net
  }
}
stage_report 6_0_eco_repaired [shift_hold]

# legalize only new and resized cells
# Every other cell is locked, so that placed wiring stays where it is.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] new or resized cells"

# reroute the nets of every changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: rerouting [dict size $nets] nets"
global_route -end_incremental -congestion_report_file $pnr_dir/6_1_eco_congestion.rpt
if {[dict size $nets] > 0} {
  add_top_cut_via
  # ten iterations at most, as in detailed routing
  set route_end_iteration 10
  detailed_route -output_drc $pnr_dir/6_1_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations [drt::detailed_route_num_drvs]
} else {
  set violations [routing_violations $pnr_dir/6_1_eco_drc.rpt]
}

# fill and connect
filler_placement $fill_cells
check_placement
global_connect
check_supplies

# write the final database, DEF and netlist
# Extraction drops the router's patches, so everything is written first.
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
write_verilog -remove_cells $fill_cells $pnr_dir/6_final.v
puts "stage 6_final: wrote $pnr_dir/6_final.odb, .def and .v"

extract_corners $pnr_dir/6_final
stage_report 6_final [list "eco_cells [llength $changed]" "eco_nets [dict size $nets]" \
  "drc_violations $violations" "empty_sites [empty_sites]" {*}[shift_hold]]
