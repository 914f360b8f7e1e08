# ECO routing

source [file join [file dirname [info script]] backend.tcl]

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

# route the nets that the ECO opened
# Forty iterations at most, as in detailed routing.
set listing [open $pnr_dir/${input}_nets.txt r]
set eco_nets [llength [split [string trim [read $listing]] "\n"]]
close $listing
puts "eco_route: $eco_nets nets without wires"

# open the nets of pins that an earlier attempt found without access
# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, where the net's old wiring blocks every access point. The make
# recipe then adds the pin to this list and starts the stage again, and the
# pin's net is routed from its guides like the ECO's own nets.
set access_list $pnr_dir/${output}_access_pins.txt
set block [ord::get_db_block]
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
    incr eco_nets
    puts "eco_route: opened [$net getName] for pin $pin"
  }
  close $listing
}

# open the scan-enable nets
# In r13 the first two attempts both stopped on an SE pin of an untouched
# scan flop, 15 to 20 minutes in, so every net that reaches an SE pin is
# routed again from its guides.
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
incr eco_nets [dict size $scan_enable_nets]
puts "eco_route: opened [dict size $scan_enable_nets] scan-enable nets"

add_top_cut_via
set route_end_iteration 40
if {[catch {detailed_route -output_drc $pnr_dir/${output}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1} err]} {
  puts "eco_route: detailed_route stopped with $err"
  exit [expr {$err eq "DRT-1231" ? 3 : 1}]
}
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
stage_report $output [list "eco_nets $eco_nets" "drc_violations $violations" "empty_sites [empty_sites]" {*}[shift_hold]]
