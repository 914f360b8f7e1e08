# Net split ECO on the routed database
# After the last ECO round's routing, every signal net whose slew at a load
# comes within split_margin of the Liberty limit on that routing's own
# extraction has its loads split into groups by place, each group driven by
# a buffer of its own at the group's centre. The ECO rounds' repair_design
# times a net that it does not change on the extraction, but a net that a
# resized load opens is timed on its Steiner estimate, which reads a long
# M2/M3 tree as short: in r37 net24672 (place24673, BUFx10, 65 loads over
# 21 x 35 um, 156 um routed, 74 um of it on M2 and M3) read 26.8 ps at its
# driver and 336 to 386 ps at its loads once extracted, past the 320 ps
# limit on 28 to 33 pins, and its 229 ps of wire set the worst setup paths
# (u_host_port.u_req.out_valid to u_host_tracker.free_count, -27.4 ps at SS).
# Only the new cells move; every other cell is locked through the
# legalization, and only the split nets are routed again (eco_split_route.tcl).
# The threshold swap (vt_swap.tcl) follows on the routed result.

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_rounds.tcl]
source [file join [file dirname [info script]] repair.tcl]

set input $pnr_dir/6_[expr {2 * $eco_rounds}]_eco_route
set output 6_5_split
puts "eco_split: from $input.odb"
read_db $input.odb
set block [ord::get_db_block]
read_corner_views
prepare_timing
set ::clock_tree_built 1
read_mode func
source [file join [file dirname [info script]] route_layers.tcl]
# the input stage's own extraction, the same for every corner (extract_corners)
foreach corner $stage_corners {
  read_spef -corner $corner $input.spef
}
est::set_parasitics_src placement
stage_report ${output}_start [shift_hold]

# limits
# The Liberty's default_max_transition (320 ps) is sign-off's slew limit;
# the margin is the specification's slew room at sign-off (Timing budgets,
# Stage guard bands), so that only nets that break or nearly break the
# limit are split. At 15% the split took ten nets of r37, nine of them two
# to twelve loads at 272 to 287 ps, where a buffer at each group's centre
# leaves the driver's long wire in place.
set split_slew_limit 320.0
set split_margin 5
set split_group_loads 16
set split_cell BUFx6f_ASAP7_75t_SL
set split_kmeans_rounds 20
set split_threshold [expr {$split_slew_limit * (100 - $split_margin) / 100.0}]

# find the nets
# Clock nets (the tree's cells drive them) and nets with a port are left
# out and listed.
set tree_cells {}
foreach inst [clock_tree_cells] {
  dict set tree_cells [$inst getName] 1
}
set worst_slew {}
set net_objects {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $split_threshold} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set name [get_full_name $net]
  if {![dict exists $worst_slew $name] || [dict get $worst_slew $name] < $slew} {
    dict set worst_slew $name $slew
    dict set net_objects $name $net
  }
}
puts [format "eco_split: %d nets with a load over %.1f ps" [dict size $worst_slew] $split_threshold]

# the database's instance or net of a timer's name; the database keeps the
# brackets of a name escaped where the timer does not
proc db_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ ""} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco_split: no [string tolower $kind] $name in the database"
}

proc pin_inst {pin} {
  return [db_object Inst [get_full_name [get_cells -of_objects $pin]]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# k-means on the loads' places, seeded by the load farthest from the driver
# and then by the load farthest from every seed so far
proc split_groups {points k rounds origin} {
  set seeds {}
  set far -1.0
  set first 0
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x y
    set d [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
    if {$d > $far} {
      set far $d
      set first $i
    }
  }
  lappend seeds [lindex $points $first]
  while {[llength $seeds] < $k} {
    set far -1.0
    set pick 0
    for {set i 0} {$i < [llength $points]} {incr i} {
      lassign [lindex $points $i] x y
      set near 1e30
      foreach s $seeds {
        set d [expr {abs($x - [lindex $s 0]) + abs($y - [lindex $s 1])}]
        set near [expr {min($near, $d)}]
      }
      if {$near > $far} {
        set far $near
        set pick $i
      }
    }
    lappend seeds [lindex $points $pick]
  }
  set assign [lrepeat [llength $points] 0]
  for {set round 0} {$round < $rounds} {incr round} {
    for {set i 0} {$i < [llength $points]} {incr i} {
      lassign [lindex $points $i] x y
      set best 0
      set near 1e30
      for {set g 0} {$g < $k} {incr g} {
        set s [lindex $seeds $g]
        set d [expr {abs($x - [lindex $s 0]) + abs($y - [lindex $s 1])}]
        if {$d < $near} {
          set near $d
          set best $g
        }
      }
      lset assign $i $best
    }
    set moved {}
    for {set g 0} {$g < $k} {incr g} {
      set sx 0.0
      set sy 0.0
      set n 0
      for {set i 0} {$i < [llength $points]} {incr i} {
        if {[lindex $assign $i] == $g} {
          set sx [expr {$sx + [lindex $points $i 0]}]
          set sy [expr {$sy + [lindex $points $i 1]}]
          incr n
        }
      }
      lappend moved [expr {$n > 0 ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : [lindex $seeds $g]}]
    }
    set seeds $moved
  }
  return [list $assign $seeds]
}

set known {}
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}
# The incremental global route opens before the buffers go in: with the
# buffers put in first, as the ECO rounds do (eco.tcl), the router took none
# of the 27 new nets of a trial on r37 and each got a box of M1 to M3 guides
# (guide_local_nets), up to 22 by 44 um.
remove_fillers
global_route -start_incremental
set split_nets {}
set left {}
foreach name [lsort [dict keys $worst_slew]] {
  set dbnet [db_object Net $name]
  if {[$dbnet isSpecial] || [$dbnet getSigType] eq "CLOCK" || [llength [$dbnet getBTerms]] > 0} {
    lappend left $name
    puts "eco_split: $name is left (a clock, special or port net)"
    continue
  }
  set driver ""
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set loads {}
  set points {}
  foreach pin [get_pins -of_objects [dict get $net_objects $name] -filter "direction == input"] {
    lappend loads $pin
    lappend points [inst_centre [pin_inst $pin]]
  }
  if {$driver eq "" || [dict exists $tree_cells [$driver getName]]} {
    lappend left $name
    puts "eco_split: $name is left (no driver, or a clock tree cell drives it)"
    continue
  }
  set k [expr {max(2, ([llength $loads] + $split_group_loads - 1) / $split_group_loads)}]
  lassign [split_groups $points $k $split_kmeans_rounds [inst_centre $driver]] assign centres
  for {set g 0} {$g < $k} {incr g} {
    set pins {}
    for {set i 0} {$i < [llength $loads]} {incr i} {
      if {[lindex $assign $i] == $g} {
        lappend pins [lindex $loads $i]
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    lassign [lindex $centres $g] cx cy
    insert_buffer -buffer_cell $split_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $cx $cy] -buffer_name split -net_name split_net
    puts [format "eco_split: %s (%.1f ps) group %d, %d loads, buffer at %.1f %.1f um" $name \
      [dict get $worst_slew $name] $g [llength $pins] $cx $cy]
  }
  lappend split_nets $name
}

# legalize only the new cells
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new_cells $inst
  }
}
if {[llength $new_cells] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco_split: [llength $split_nets] nets split by [llength $new_cells] buffers, [llength $left] nets left"

# route the split nets and the new ones again
set nets {}
foreach inst $new_cells {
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
  # a pin taken off and put back makes the net one that the incremental
  # global route routes again
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $pnr_dir/${output}_congestion.rpt
set unrouted {}
dict for {name net} $nets {
  if {[llength [$net getGuides]] == 0} {
    lappend unrouted $name
  }
}
puts "eco_split: [llength $unrouted] of [dict size $nets] split nets without global routes: $unrouted"
set local_guides [guide_local_nets]
puts "eco_split: $local_guides nets given local guides"
if {![grt::have_routes]} {
  error "eco_split: the global routes are incomplete or congested"
}

# the loads' slews, now on the estimate of the split nets
set over 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input"} {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $split_threshold} {
      incr over
    }
  }
}
puts [format "eco_split: %d loads over %.1f ps after the split (estimate)" $over $split_threshold]
stage_report $output [list "split_nets [llength $split_nets]" "split_buffers [llength $new_cells]" \
  "left_nets [llength $left]" "unrouted_split_nets [llength $unrouted]" "loads_over_threshold $over" {*}[shift_hold]]

set listing [open $pnr_dir/${output}_nets.txt w]
puts $listing [join [dict keys $nets] "\n"]
close $listing
write_db $pnr_dir/$output.odb
puts "stage $output: wrote $pnr_dir/$output.odb"
