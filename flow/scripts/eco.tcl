# Timing ECO

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] repair.tcl]

set input $pnr_dir/5_3_finish
set input_drc $pnr_dir/5_2_route_drc.rpt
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

# reroute the signal nets of the detailed router's last markers too
# The router left them against supply shapes on M3 through its last rounds,
# so each gets a new route from scratch.
set marked 0
set report [open $input_drc r]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets $name]} {
        dict set nets $name $net
        incr marked
      }
    }
  }
}
close $report
puts "eco: $marked more nets from the routing markers of $input_drc"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: rerouting [dict size $nets] nets"
global_route -end_incremental -congestion_report_file $pnr_dir/6_1_eco_congestion.rpt
stage_report 6_1_eco [list "eco_cells [llength $changed]" "eco_nets [dict size $nets]" {*}[shift_hold]]

# write the patched database
# Detailed routing runs in a session of its own, because the router next to
# the timing data and parasitics took a stage of this block past 49 GB.
set listing [open $pnr_dir/6_1_eco_nets.txt w]
puts $listing [join [dict keys $nets] "\n"]
close $listing
write_db $pnr_dir/6_1_eco.odb
puts "stage 6_1_eco: wrote $pnr_dir/6_1_eco.odb"
