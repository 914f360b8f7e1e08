# Final threshold swap on the routed database
# The three threshold flavours of a cell share their footprint and pins and
# differ only in the implant layer, so a swap between them keeps every cell
# and every wire where the router left it. This last stage, after the net
# split (eco_split.tcl) and its routing, swaps the cells
# of the setup paths that still miss to SLVT, on sign-off's extraction of
# the routed database where that is newer than the database, else on the
# route stage's own, and takes back every swap that a hold path at the fast
# corner then needs. In r19 sign-off read setup -19.2 ps at SS on 29
# endpoints of the routed database with hold met, after the fourth ECO round.

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_rounds.tcl]
source [file join [file dirname [info script]] repair.tcl]

# the net split's routed result (eco_split.tcl), which follows the last ECO round
set input $pnr_dir/6_6_split_route
set output 6_final
read_db $input.odb
set block [ord::get_db_block]
read_corner_views
prepare_timing
set ::clock_tree_built 1
read_mode func
foreach corner $stage_corners {
  set spef $eco_signoff_dir/$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $input.odb]} {
    set spef $input.spef
  }
  read_spef -corner $corner $spef
  puts "vt_swap: $corner parasitics from $spef"
}
stage_report ${output}_swap_start [shift_hold]

proc vt_base {name} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $name ""]
}

# the cells of every path that misses setup by the margin, collected first,
# since a swap invalidates the paths found
proc swap_candidates {margin_ps tree} {
  set insts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin_ps] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      dict set insts [$inst getName] $inst
    }
  }
  set found {}
  set db [ord::get_db]
  dict for {name inst} $insts {
    set master [$inst getMaster]
    if {[dict exists $tree $name] || [$master isBlock]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R)$} [$master getName]]} {
      continue
    }
    set twin [$db findMaster [vt_base [$master getName]]_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      continue
    }
    lappend found $inst $twin
  }
  return $found
}

set tree {}
foreach inst [clock_tree_cells] {
  dict set tree [$inst getName] 1
}
# Registers count too, outside the clock trees: on r19's routed database
# four rounds of combinational swaps alone took setup from -19.2 to -8.5 ps,
# and the worst paths start at LVT and RVT registers
# (u_host_port.u_req.out_data[15], SDFHx2 RVT, 100.6 ps from clock to output at
# SS on the route stage's own extraction). A faster register's other paths
# lose hold, which the check below takes back.
set swap_margin $eco_setup_margin
set swap_rounds 8
set swapped {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set count 0
  foreach {inst twin} [swap_candidates $swap_margin $tree] {
    dict set swapped [$inst getName] [[$inst getMaster] getName]
    $inst swapMaster $twin
    incr count
  }
  puts [format "vt_swap: round %d swapped %d cells, setup %.1f ps" $round $count [worst_slack_ps max]]
  if {$count == 0} {
    break
  }
}

# drive the pins over their slew limit from an SLVT twin
# On r20's database the seven-metal extraction read 324.9 ps at SS against
# 320 ps at _108063_/A, 57 um from its driver, an SDFHx1 register output.
# These swaps come ahead of the hold check and are not taken back by it.
proc slew_violators {} {
  with_output_to_variable text report_check_types -max_slew -violators
  # the report holds other checks too; only its max slew table is read
  set pins {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^(max|min) [a-z ]+$} $line]} {
      set section $line
    }
    if {$section eq "max slew" && [regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
    error "vt_swap: [sta::max_slew_violation_count] slew violations, none read from the report"
  }
  return $pins
}
set db [ord::get_db]
set slew_swaps 0
foreach pin_name [slew_violators] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq ""} {
    error "vt_swap: slew pin $pin_name not found"
  }
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set twin [$db findMaster [vt_base [$master getName]]_ASAP7_75t_SL]
    if {[dict exists $tree [$inst getName]] || $twin eq "NULL" || $twin eq $master || [$twin getWidth] != [$master getWidth]} {
      puts "vt_swap: no SLVT twin for [$inst getName], the driver of $pin_name"
      continue
    }
    $inst swapMaster $twin
    incr slew_swaps
    puts "vt_swap: [$inst getName] driving $pin_name swapped to [$twin getName]"
  }
}
puts "vt_swap: $slew_swaps drivers of slew violators swapped, [llength [slew_violators]] pins still over"

# take back the swaps on hold paths that miss, in either mode
# Only the swapped cell nearest the endpoint goes back on each failing path,
# and the paths are timed again, so that a swap off the failing part of a
# path stays. On r20's database with the seven-metal extraction the seven
# cells taken back were the same either way, and they gave back 11.6 ps of
# the 17.9 ps of setup that the swaps had gained.
set restored 0
set restore_passes 8
foreach mode {func shift} {
  read_mode $mode
  for {set pass 1} {$pass <= $restore_passes} {incr pass} {
    set back {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set last ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        if {[dict exists $swapped $name]} {
          set last $name
        }
      }
      if {$last ne ""} {
        dict set back $last [dict get $swapped $last]
      }
    }
    if {[dict size $back] == 0} {
      break
    }
    dict for {name master} $back {
      [$block findInst $name] swapMaster [$db findMaster $master]
      dict unset swapped $name
      incr restored
    }
    puts "vt_swap: $mode hold pass $pass took back [dict size $back] swaps"
  }
}
read_mode func
puts "vt_swap: [dict size $swapped] cells swapped to SLVT, $restored taken back for hold"

# slow the hold paths that still miss by threshold
# A hold miss that the ECO's routing leaves cannot take a hold cell here,
# since this stage keeps every wire. A cell on the failing path whose setup
# has room goes to its next slower flavour instead (SLVT to LVT, LVT to RVT),
# with the same footprint: on each failing path the cell with the most setup
# slack at its output, if that is at least the room below (20 ps), and the paths
# are timed again after each pass. Clock-tree cells keep theirs. Its trial on
# r32's routed database before the ECO (5_3_finish, hold -35.8 ps at FF on
# 1,103 endpoints, shift -21.6 ps on 18) slowed 1,570 cells: hold misses fell
# to 404 (-29.2 ps, TNS -7,877 to -2,831 ps) and shift to 6 (-12.4 ps), with
# setup unchanged (-64.3 ps). Short paths with few cells stay for the ECO.
proc slower_twin {master} {
  set name [$master getName]
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  } else {
    return NULL
  }
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}
proc inst_setup_slack {name} {
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
# r32's routed first ECO round: the pass with 40 ps of room took hold at FF
# from -14.1 ps on 96 endpoints to -6.0 ps on 23 and then found no cell with
# that much room on the paths left; 20 ps keeps each slowed cell's paths
# above the ECO's setup guard band of 10 ps.
set hold_slow_room 20
set hold_slow_passes 6
set hold_slowed {}
foreach mode {func shift} {
  read_mode $mode
  for {set pass 1} {$pass <= $hold_slow_passes} {incr pass} {
    # collect first: a later query frees the paths found (a segmentation
    # fault in this stage's first trial, as in r17's ECO)
    set path_cells {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set names {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          lappend names [[[sta::sta_to_db_pin $pin] getInst] getName]
        }
      }
      lappend path_cells $names
    }
    set picks {}
    set rooms {}
    foreach names $path_cells {
      set best ""
      set best_room $hold_slow_room
      foreach name $names {
        set inst [$block findInst $name]
        if {[dict exists $tree $name] || [[$inst getMaster] isBlock] || [slower_twin [$inst getMaster]] eq "NULL"} {
          continue
        }
        if {![dict exists $rooms $name]} {
          dict set rooms $name [inst_setup_slack $name]
        }
        set room [dict get $rooms $name]
        if {$room >= $best_room} {
          set best $name
          set best_room $room
        }
      }
      if {$best ne ""} {
        dict set picks $best 1
      }
    }
    if {[dict size $picks] == 0} {
      break
    }
    foreach name [dict keys $picks] {
      set inst [$block findInst $name]
      dict lappend hold_slowed $name [[$inst getMaster] getName]
      $inst swapMaster [slower_twin [$inst getMaster]]
    }
    puts [format "vt_swap: %s hold pass %d slowed %d cells, hold %.1f ps, setup %.1f ps" $mode $pass \
      [dict size $picks] [worst_slack_ps min] [worst_slack_ps max]]
  }
}
read_mode func
puts "vt_swap: [dict size $hold_slowed] cells slowed by threshold for hold"

# write the final database, DEF and netlist
write_db $pnr_dir/$output.odb
write_def $pnr_dir/$output.def
write_verilog -remove_cells $fill_cells $pnr_dir/$output.v
puts "stage $output: wrote $pnr_dir/$output.odb, .def and .v"
stage_report ${output}_swapped [list "vt_swaps [dict size $swapped]" "vt_restored $restored" "hold_slowed [dict size $hold_slowed]" {*}[shift_hold]]

# the stage's own extraction and report, as the route stages give
extract_corners $pnr_dir/$output
stage_report $output [list "vt_swaps [dict size $swapped]" "vt_restored $restored" "hold_slowed [dict size $hold_slowed]" "empty_sites [empty_sites]" {*}[shift_hold]]
