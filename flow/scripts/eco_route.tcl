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

# open the nets to route
# The first round routes every net again from its guides, as the detailed
# route stage does: routing only its 8,684 opened nets among the old wires
# (r32) needed two attempts (DRT-1231 on an untouched pin) and about as long,
# and routed 12 ps worse. A later round changes about 1,400 nets and keeps
# every other net's wires: on r32b's second round that routed clean in one
# attempt of 14 minutes, against 38 for a full reroute, at -13.8 ps setup and
# -10.3 ps hold against -11.8 and -8.3 ps.
set listing [open $pnr_dir/${input}_nets.txt r]
set eco_nets [llength [split [string trim [read $listing]] "\n"]]
close $listing
set block [ord::get_db_block]
set keep_wires [expr {$eco_round > 1}]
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
  error "eco_route: $unguided nets with two or more pins have no guides"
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
  puts "eco_route: opened [dict size $scan_enable_nets] scan-enable nets"
  set access_list $pnr_dir/${output}_access_pins.txt
  if {[file exists $access_list]} {
    set listing [open $access_list r]
    foreach pin [split [string trim [read $listing]] "\n"] {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        error "eco_route: no instance for pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_route: pin $pin has no net"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco_route: opened [$net getName] for pin $pin"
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
puts "eco_route: the ECO changed $eco_nets nets; $unrouted nets are routed from their guides"

add_top_cut_via
set route_end_iteration 40
set antenna_rounds 1
set route_options [list -output_drc $pnr_dir/${output}_drc.rpt -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 1 -verbose 1]
if {[catch {detailed_route {*}$route_options} err]} {
  puts "eco_route: detailed_route stopped with $err"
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
