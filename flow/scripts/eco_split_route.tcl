# Routing of the net split ECO (eco_split.tcl)
# Keeps every wire of the routed input and routes only the nets that the
# split opened, with the scan-enable nets and the nets of pins without
# access opened as in a later ECO round's routing (eco_route.tcl). The
# threshold swap (vt_swap.tcl) follows and writes 6_final.

source [file join [file dirname [info script]] backend.tcl]

set input 6_5_split
set output 6_6_split_route
read_db $pnr_dir/$input.odb
source [file join [file dirname [info script]] route_layers.tcl]
if {![grt::have_routes]} {
  error "eco_split_route: $input.odb has no global routes"
}

# open the nets to route
set listing [open $pnr_dir/${input}_nets.txt r]
set eco_nets [llength [split [string trim [read $listing]] "\n"]]
close $listing
set block [ord::get_db_block]
set keep_wires 1
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
  if {!$keep_wires && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$unguided > 0} {
  error "eco_split_route: $unguided nets with two or more pins have no guides"
}

# open the scan-enable nets and the nets of pins without access
# Among old wires the router stopped with DRT-1231 on the SE pin of an
# untouched scan flop, and once on a D pin. The make recipe adds each such
# pin to a list and starts the stage again.
if {$keep_wires} {
  set scan_enable_nets {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $scan_enable_nets [$net getName]]} {
      dict set scan_enable_nets [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco_split_route: opened [dict size $scan_enable_nets] scan-enable nets"
  set access_list $pnr_dir/${output}_access_pins.txt
  if {[file exists $access_list]} {
    set listing [open $access_list r]
    foreach pin [split [string trim [read $listing]] "\n"] {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        error "eco_split_route: no instance for pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_split_route: pin $pin has no net"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco_split_route: opened [$net getName] for pin $pin"
    }
    close $listing
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco_split_route: the ECO changed $eco_nets nets; $unrouted nets are routed from their guides"

add_top_cut_via
set route_end_iteration 40
set antenna_rounds 1
set route_options [list -output_drc $pnr_dir/${output}_drc.rpt -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 1 -verbose 1]
if {[catch {detailed_route {*}$route_options} err]} {
  puts "eco_split_route: detailed_route stopped with $err"
  exit [expr {$err eq "DRT-1231" && $keep_wires ? 3 : 1}]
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
