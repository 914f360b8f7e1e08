# Timing ECO

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] repair.tcl]

# Put a buffer between a port and its logic, unless the port's net already
# meets exactly one buffer. The buffer sits at the port, and the next
# detailed_placement legalizes it. Returns 1 if a buffer was added.
proc buffer_port {bterm cell} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "buffer_port: [$bterm getName] is not connected"
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    return 0
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "buffer_port: no master $cell"
  }
  set name "port_buf_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
  set inst [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      set load [$iterm getInst]
      set mterm [$iterm getMTerm]
      $iterm disconnect
      [$load findITerm [$mterm getName]] connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

# List the clock trees' cells: every buffer, inverter and clock gate that the
# clock ports reach through buffers, inverters and the gates' clock pins.
# Timing repair leaves them alone: on another placement it swapped 14 tree
# buffers and 2 clock gates to SLVT for setup, which took one gated branch
# 40 ps ahead of the rest and doubled the skew (34.7 to 67.7 ps at SS).
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach name {mclk fclk} {
    lappend nets [[$block findBTerm $name] getNet]
  }
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master]} {
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend cells $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $cells
}

# Give each register that an input port feeds with too little hold a delay
# cell of its own, one a round. repair_timing leaves paths that start at a
# port: on the placement of e88c3e5 all 271 such paths stayed at about -50 ps
# (FF) while it inserted 10,000 buffers elsewhere, so they go first.
proc mend_port_hold {} {
  global port_hold_cell port_hold_rounds repair_parasitics
  for {set round 1} {$round <= $port_hold_rounds} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      if {[get_property [get_property $path startpoint] is_port]} {
        lappend pins [get_property $path endpoint]
      }
    }
    puts "hold: round $round, [llength $pins] registers fed by ports miss hold"
    if {[llength $pins] == 0} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $port_hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name port_hold -net_name port_hold_net
    }
    if {$repair_parasitics ne ""} {
      estimate_parasitics -$repair_parasitics
    }
  }
}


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

# buffer the scan ports
# Scan stitching joins scan_in and scan_out straight to flops and to the
# output gates, after buffer_ports has run; sign-off's electrical check wants
# a buffer at each port that switches.
set port_buffer_cell BUFx4_ASAP7_75t_R
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    incr port_buffers [buffer_port $bterm $port_buffer_cell]
  }
}
puts "eco: $port_buffers scan port buffers"

repair_design

# hold the clock trees' buffers out of timing repair
# The clock gates stay free: the resizer cannot put a buffer ahead of a
# dont_touch gate's enable (RSZ-3006), and stops.
set tree {}
foreach inst [clock_tree_cells] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend tree $inst
    $inst setDoNotTouch 1
  }
}
puts "eco: [llength $tree] clock tree buffers held"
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
foreach inst $tree {
  $inst setDoNotTouch 0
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
