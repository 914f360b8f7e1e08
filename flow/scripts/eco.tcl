# Timing ECO

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_rounds.tcl]
source [file join [file dirname [info script]] repair.tcl]

# ECO rounds
# Round 1 repairs the finished database, each later round the routed result
# of the round before it on that result's extraction.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round < 1 || $eco_round > $eco_rounds} {
  error "eco: no round $eco_round of $eco_rounds"
}
if {$eco_round == 1} {
  set input $pnr_dir/5_3_finish
  set input_drc $pnr_dir/5_2_route_drc.rpt
} else {
  set input $pnr_dir/6_[expr {2 * $eco_round - 2}]_eco_route
  set input_drc ${input}_drc.rpt
}
set output 6_[expr {2 * $eco_round - 1}]_eco
puts "eco: round $eco_round from $input.odb"
read_db $input.odb
set block [ord::get_db_block]
read_corner_views
prepare_timing
set ::clock_tree_built 1
read_mode func
source [file join [file dirname [info script]] route_layers.tcl]

# read parasitics
# Sign-off's extraction is used where it is newer than the input database,
# else the input stage's own.
proc read_parasitics {} {
  global stage_corners eco_signoff_dir input
  foreach corner $stage_corners {
    set spef $eco_signoff_dir/$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $input.odb]} {
      set spef $input.spef
    }
    read_spef -corner $corner $spef
    puts "eco: $corner parasitics from $spef"
  }
}
read_parasitics

# Give the resizer a parasitics source, so that it estimates every net that
# it changes from its Steiner tree. Without one it warned EST-0027 and timed
# new and changed nets by wire load models, that is without wire: in r14 a
# net that repair_design buffered read 196 ps once routed (wire33714 to
# clone33979 on the worst path), and the ECO's -102.8 ps came back as
# -185.6 ps. The router's source (detailed_routing) builds those trees from
# the global routes instead, and on r14's routed database repair_design
# stopped on them (RSZ-0074, a guide reaching 1 of a net's 4 pins).
est::set_parasitics_src placement
stage_report ${output}_start [shift_hold]

# Setup repair keeps the tree stage's 40 iterations: with 100, on r14's ECO
# database, repair_timing stopped between its 50th and 60th iteration in the
# incremental global route (GRT-0703, no segment reaching a pin), twice.

# scan hold cells, about 18 and 34 ps at FF
set scan_hold_rounds 3
set scan_hold_small_cell HB2xp67_ASAP7_75t_R
set scan_hold_cell HB4xp67_ASAP7_75t_R

# record the masters and the connections
# A pin swap of the repair changes a cell's connections but not its master;
# with the incremental global route opened after the repair, such nets are
# found by their connections. In r19's first attempt, after a repair pass
# with 8 pin swaps, net24022 (driven by rebuffer24023, no new or resized
# cell on it) kept its old route, and the detailed router stopped at the
# end (DRT-0206, a pin not reached).
proc connection_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [join [lsort $terms] " "]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set before_connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_connections [$net getName] [connection_signature $net]
  }
}

# The three threshold flavours of a cell share their footprint and pins and
# differ only in the implant layer, so a swap between them keeps the wiring.
proc vt_base {name} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $name ""]
}
proc vt_swap_only {old new} {
  return [expr {$old ne $new && [vt_base $old] eq [vt_base $new] && [vt_base $old] ne $old}]
}

# Swap the cells of the worst setup paths to SLVT
# Ahead of the resizer, every logic cell on the worst path into each
# endpoint that misses setup by more than the margin goes to its SLVT twin.
# Such a swap needs no routing, and the SLVT share (9.0% on r14) is far
# under its limit of 25%. Clock-tree cells and sequential cells keep theirs.
proc swap_paths_to_slvt {margin_ps} {
  set db [ord::get_db]
  set tree {}
  foreach inst [clock_tree_cells] {
    dict set tree [$inst getName] 1
  }
  # collect first: a swap invalidates the paths found
  set insts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin_ps] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      dict set insts [$inst getName] $inst
    }
  }
  set swapped 0
  dict for {name inst} $insts {
    set master [$inst getMaster]
    if {[dict exists $tree $name] || [$master isSequential] || [$master isBlock]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R)$} [$master getName]]} {
      continue
    }
    set twin [$db findMaster [vt_base [$master getName]]_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
      continue
    }
    $inst swapMaster $twin
    incr swapped
  }
  return $swapped
}

# Advance the clock of the worst launching registers
# A register that launches setup misses, and whose own D input has slack to
# spare, takes its clock from the input of its leaf buffer instead of the
# output, one level up the same (gated or free) branch. On r14's ECO
# database u_host_port.u_rwd.out_valid launched the worst path into 115 of
# the 243 failing endpoints with its clock 54 ps after theirs, while its D
# input had +252.6 ps. Only buffers are stepped over, so the clock's gating
# and sense stay the same. Hold at the registers that it drives is
# repaired afterwards with the rest. Each round looks again at the
# worst paths, since a moved register lets the next startpoint show.
# The moved pin is not in the extraction, so until the net is routed again
# the pin times at its driver's output with no wire: on r14's database
# u_host_tracker.replay_addr[3] so read 316.2 ps, against the earliest
# register's 374.4 ps before the moves. The step is the leaf buffer's delay
# and the upper net's wire to it, and the router adds a short branch back.
# Estimating the two nets alone (est::estimate_parasitic_net) crashed in
# computeAverageCutResistance. The extraction is read again after each
# round, in case a moved pin drops a net's parasitics; on r14's database
# that changed no figure.
proc advance_launch_clocks {rounds margin_ps slew_limit_ps reach_um} {
  set block [ord::get_db_block]
  set moved {}
  set nets {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set starts {}
    foreach path [find_timing_paths -path_delay max -scenes SS -path_group mclk -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} {
        continue
      }
      dict incr starts [[[sta::sta_to_db_pin $start] getInst] getName]
    }
    set count 0
    dict for {name fails} $starts {
      if {[dict exists $moved $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set d_pin [get_pins -quiet $name/D]
      if {$clock_pin eq "NULL" || $d_pin eq ""} {
        continue
      }
      set leaf [$clock_pin getNet]
      set driver ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set buffer [$driver getInst]
      set parent [[$buffer findITerm A] getNet]
      if {[string match clock_pin_buf* [$buffer getName]]} {
        dict set moved $name 0
        continue
      }
      lassign [$inst getLocation] x y
      lassign [$buffer getLocation] buffer_x buffer_y
      set reach [um [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
      if {$reach > $reach_um} {
        puts [format "eco: clock of %s stays (%.1f um from %s)" $name $reach [$buffer getName]]
        dict set moved $name 0
        continue
      }
      set sta_clock [get_pins $name/CLK]
      set sta_input [get_pins [$buffer getName]/A]
      set gain [expr {[dict get [::clock_arrival::at_vertex [lindex [$sta_clock vertices] 0] rise] mclk SS] \
        - [dict get [::clock_arrival::at_vertex [lindex [$sta_input vertices] 0] rise] mclk SS]}]
      set gain [expr {$gain * 1e12}]
      set worst_d [find_timing_paths -path_delay max -scenes SS -to $d_pin -group_path_count 1]
      if {[llength $worst_d] == 0} {
        continue
      }
      set d_slack [get_property [lindex $worst_d 0] slack]
      set upper_slew [get_property $sta_input slew_max]
      if {$upper_slew > $slew_limit_ps} {
        puts [format "eco: clock of %s stays (slew %.1f ps at %s/A)" $name $upper_slew [$buffer getName]]
        dict set moved $name 0
        continue
      }
      if {$d_slack - $gain < $margin_ps} {
        puts [format "eco: clock of %s stays (D slack %.1f ps, step %.1f ps)" $name $d_slack $gain]
        dict set moved $name 0
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $parent
      dict set moved $name 1
      dict set nets [$leaf getName] $leaf
      dict set nets [$parent getName] $parent
      puts [format "eco: clock of %s (%d failing endpoints, D slack %.1f ps) moved up from %s to %s, %.1f ps earlier" \
        $name $fails $d_slack [$leaf getName] [$parent getName] $gain]
      incr count
    }
    puts "eco: clock advance round $round moved $count registers"
    if {$count == 0} {
      break
    }
    read_parasitics
  }
  return $nets
}

# Advance the clock of the SRAM macros whose inputs miss hold
# A macro whose input pins miss hold at the routed extraction takes its
# clock through a buffer of its own from the input of its leaf buffer, or
# from higher up the tree until the step covers the miss, where its inputs'
# setup leaves room for the step. Each input needs its
# 50 ps of hold at every corner, and in r32 the line buffer's clock came
# 13.2 ps after the mean register at FF: its ECO round put one more hold
# cell on each of its 256 data inputs and on the logic before them (705 to
# 1,227 hold cells in a channel of 14 by 44 um at the macro's pin edge), and
# the routing of that round stood at about 7,300 markers there after ten
# iterations. The macro's outputs come 218 ps after its clock at every
# corner, so their hold keeps ample room.
proc advance_macro_clocks {setup_margin_ps hold_margin_ps slew_limit_ps} {
  global macro_clock_pin macro_clock_cell macro_clock_delay_ps
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $macro_clock_cell]
  set nets {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    set clock_pin [$inst findITerm $macro_clock_pin]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set setup 1e6
    set hold 1e6
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq $macro_clock_pin} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set setup [expr {min($setup, $slack)}]
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        set hold [expr {min($hold, $slack)}]
      }
    }
    if {$hold >= $hold_margin_ps} {
      continue
    }

    # leave a macro that an earlier round stepped
    # The new clock net has no extraction in the session that makes it, and
    # in r34 the line buffer's came 31.5 ps later at FF once routed than
    # that estimate (38.6 ps of wire behind macro_clock_buf_1_7). Stepped
    # again, it would read as early again, so its inputs take hold cells
    # from the repair instead, timed on the routed extraction.
    set leaf_driver [[$clock_pin getNet] getFirstOutput]
    if {$leaf_driver ne "NULL" && [string match macro_clock_buf_* [[$leaf_driver getInst] getName]]} {
      puts [format "eco: clock of %s stays (input hold %.1f ps, behind %s of an earlier round)" $name $hold \
        [[$leaf_driver getInst] getName]]
      continue
    }

    # climb the tree until the step covers the hold need
    set need [expr {$hold_margin_ps - $hold}]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins $name/$macro_clock_pin] vertices] 0] rise] mclk SS]
    set leaf [$clock_pin getNet]
    set net $leaf
    set tap ""
    set gain 0.0
    set reason "no buffer drives [$leaf getName]"
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set sta_input [get_pins [[$driver getInst] getName]/A]
      set step [expr {($arrival - [dict get [::clock_arrival::at_vertex [lindex [$sta_input vertices] 0] rise] mclk SS]) \
        * 1e12 - $macro_clock_delay_ps}]
      set slew [get_property $sta_input slew_max]
      if {$slew > $slew_limit_ps || $setup - $step < $setup_margin_ps} {
        set reason [format "step %.1f ps, slew %.1f ps" $step $slew]
        break
      }
      set tap [[$driver getInst] findITerm A]
      set gain $step
      if {$step >= $need} {
        break
      }
      set net [$tap getNet]
    }
    if {$tap eq "" || $gain <= 0} {
      puts [format "eco: clock of %s stays (input hold %.1f ps, input setup %.1f ps, %s)" $name $hold $setup $reason]
      continue
    }

    # give the macro a clock buffer of its own at the tap
    # Hung straight on an upper tree net, the macro's long clock wire slowed
    # that net's other buffers: in r32b a bank macro on balance_net26077 took
    # clkbuf_3_3_0_mclk_regs from 19.1 to 36.2 ps at FF, and 130 register
    # inputs below it missed hold once routed.
    set tap_net [$tap getNet]
    set location [[$tap getInst] getLocation]
    set suffix ${::eco_round}_[incr ::macro_clock_count]
    set buffer [odb::dbInst_create $block $master macro_clock_buf_$suffix]
    set buffer_net [odb::dbNet_create $block macro_clock_net_$suffix]
    $buffer_net setSigType CLOCK
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $buffer_net
    $clock_pin disconnect
    $clock_pin connect $buffer_net

    # drop an earlier round's buffer that now drives nothing
    set old_driver [$leaf getFirstOutput]
    if {[llength [$leaf getITerms]] == 1 && $old_driver ne "NULL" \
      && [string match macro_clock_buf_* [[$old_driver getInst] getName]]} {
      set old_buffer [$old_driver getInst]
      set old_input [[$old_buffer findITerm A] getNet]
      puts "eco: [$old_buffer getName] of an earlier round removed"
      odb::dbInst_destroy $old_buffer
      odb::dbNet_destroy $leaf
      dict set nets [$old_input getName] $old_input
      set leaf $old_input
    }
    dict set nets [$leaf getName] $leaf
    dict set nets [$tap_net getName] $tap_net
    dict set nets [$buffer_net getName] $buffer_net
    puts [format "eco: clock of %s (input hold %.1f ps, input setup %.1f ps) moved from %s to %s behind %s, about %.1f ps earlier at SS" \
      $name $hold $setup [$leaf getName] [$tap_net getName] [$buffer getName] $gain]
  }
  return $nets
}

# Delay the clock of the worst capturing registers
# A register that captures setup misses, whose own launched paths and input
# hold have room, takes its clock through a small buffer of its own, placed
# by its group of registers on the same leaf net. r15's sign-off misses
# ended at a few state registers (u_host_tracker.free_count,
# u_host_lane.late_idx and late_hit, u_status.stale_count), launched from
# the request queue's head behind its clock gate 71.5 ps after their clock.
# A register fed by or feeding a port is left alone, since sign-off holds
# port registers to a skew of 62.5 ps about their mean. Each round looks
# again at the failing endpoints, so a register can take up to one buffer
# a round.
proc delay_capture_clocks {rounds cell out_margin_ps hold_margin_ps} {
  set block [ord::get_db_block]
  set delayed {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set groups {}
    set seen {}
    # collect first: a later query frees the paths found (a segmentation
    # fault in r17's first attempt)
    set ends {}
    foreach path [find_timing_paths -path_delay max -scenes SS -path_group mclk -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
      set end [get_property $path endpoint]
      if {![get_property $end is_port]} {
        lappend ends [[sta::sta_to_db_pin $end] getInst] [get_property $path slack]
      }
    }
    foreach {inst slack} $ends {
      set name [$inst getName]
      if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen $name 1
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set sta_clock [get_pins $name/CLK]
      # worst setup slack through its outputs, worst hold slack at its functional
      # inputs; a scan input that misses hold gets a scan hold cell below
      set out_slack 1e6
      set hold_slack 1e6
      foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] eq "output"} {
          set out_slack [expr {min($out_slack, [get_property $pin slack_max])}]
        } elseif {[get_property $pin lib_pin_name] ni {CLK SI}} {
          set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
        }
      }
      set data_inputs {}
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          lappend data_inputs $pin
        }
      }
      if {[llength [find_timing_paths -from [all_inputs -no_clocks] -to $data_inputs -group_path_count 1]] > 0
        || [llength [find_timing_paths -from $sta_clock -to [all_outputs] -group_path_count 1]] > 0} {
        puts "eco: clock of $name stays (a port register)"
        continue
      }
      if {$out_slack < $out_margin_ps || $hold_slack < $hold_margin_ps} {
        puts [format "eco: clock of %s stays (slack %.1f ps, launched %.1f ps, hold %.1f ps)" $name \
          $slack $out_slack $hold_slack]
        continue
      }
      dict lappend groups [[$clock_pin getNet] getName] $sta_clock
      dict incr delayed $name
    }
    if {[dict size $groups] == 0} {
      puts "eco: capture delay round $round found no register"
      break
    }
    dict for {net_name pins} $groups {
      insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins \
        -buffer_name clock_delay_buf -net_name clock_delay_net
      puts "eco: [llength $pins] registers on $net_name take a delayed clock: [join [lmap pin $pins {get_full_name $pin}]]"
    }
    puts "eco: capture delay round $round, [dict size $groups] buffers"
  }
  return $delayed
}

# Bring back buffers that stand far off their net's way
# A signal buffer whose driver and loads lie on one side of it, so that its
# two nets run out and back, goes to the midpoint between its driver and the
# centre of its loads, and is legalized there with the new cells. On r14's
# ECO database 119 buffers stood more than 25 um off the way, most of them
# wire buffers of the first round's repair_design legalized onto a macro's
# edge; wire33713 on the worst path sat at 59.6, 124.7 um between a driver
# at 7.1, 216.3 um and loads at 12, 154 um, 153.6 um out of the way.
proc relocate_detour_buffers {limit_um} {
  set block [ord::get_db_block]
  set tree {}
  foreach inst [clock_tree_cells] {
    dict set tree [$inst getName] 1
  }
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $tree [$inst getName]] \
      || [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
      continue
    }
    set in [$inst findITerm A]
    set out [$inst findITerm Y]
    if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [[$in getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    if {$driver eq "" || $loads == 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    set load_x [expr {$sum_x / $loads}]
    set load_y [expr {$sum_y / $loads}]
    set via [expr {abs($driver_x - $x) + abs($driver_y - $y) + abs($x - $load_x) + abs($y - $load_y)}]
    set direct [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
    if {$via - $direct > [dbu $limit_um]} {
      $inst setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
      dict set moved [$inst getName] 1
    }
  }
  return $moved
}

# Give each register whose clock pin is slow a clock buffer of its own
# A register that an earlier round moved onto an upper-level net can sit far
# from that net's buffers: in r15 u_host_tracker.replay_addr[3] read 164.7 ps
# at SS (141.3 ps at TT, against sign-off's 60 ps clock slew limit), 75 um
# from its driver. A small buffer next to the register takes the long branch
# on its input, where the other buffers of that net see the same slew, and
# drives the one pin; the register's clock comes later by about the
# buffer's delay.
proc buffer_slow_clock_pins {slew_limit_ps cell} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit_ps} {
      lappend pins [list $pin $slew [[$iterm getNet] getName]]
    }
  }
  set buffered {}
  foreach item $pins {
    lassign $item pin slew net_name
    set name [get_full_name $pin]
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name clock_pin_buf -net_name clock_pin_net]
    dict set buffered $name $net_name
    set db_buffer [[sta::sta_to_db_pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]] getInst]
    puts [format "eco: %s (slew %.1f ps at SS on %s) gets a clock buffer of its own, %s at %s" $name $slew $net_name \
      [$db_buffer getName] [$db_buffer getLocation]]
  }
  return $buffered
}

# repair in passes
# One pass only, because later passes gained little at CTS and each takes
# about 20 minutes on the routed database.
set repair_passes 1
# The swaps and the clock moves come ahead of the incremental global route:
# a clock pin moved inside it made the router stop in repair_timing
# (GRT-0703, no segment reaching the pin). The moved clock nets keep their
# old guides, and the detailed router patches the guides to the new pin.
set detour_limit 25
set relocated [relocate_detour_buffers $detour_limit]
puts "eco: [dict size $relocated] buffers more than $detour_limit um off their way moved back"

read_parasitics
set slvt_swaps [swap_paths_to_slvt $eco_setup_margin]
puts "eco: $slvt_swaps cells on the worst setup paths swapped to SLVT"
# Slow clock pins are buffered first, from the extraction: a register moved
# in this round has no parasitics yet, and the clock step skips a register
# that has a clock buffer of its own.
set clock_pin_slew_limit 60
set clock_pin_cell BUFx4f_ASAP7_75t_L
set clock_pin_buffers [buffer_slow_clock_pins $clock_pin_slew_limit $clock_pin_cell]
puts "eco: [dict size $clock_pin_buffers] registers with a clock buffer of their own"
set advance_rounds 4
set advance_margin 20
# The upper net's slew at the leaf buffer's input, at SS, stays under sign-off's
# 60 ps clock slew limit at TT with room: in r15 three registers moved onto
# upper-level nets read 110 to 165 ps at SS and failed that limit.
set advance_slew_limit 50
# The upper net reaches the register through a new branch as long as the
# register's distance from the buffer stepped over; in r16's first attempt
# u_host_port.u_req.out_valid would have gone up a second time, 75 um from
# balance_buf24231, onto a branch that long.
set advance_reach 20
set advanced_nets [advance_launch_clocks $advance_rounds $advance_margin $advance_slew_limit $advance_reach]
# A BUFx12f with a macro's clock wire takes about 20 ps at SS, and the wire
# has no extraction in this session, so 25 ps are counted.
set macro_clock_cell BUFx12f_ASAP7_75t_L
set macro_clock_delay_ps 25
set macro_clock_count 0
set macro_clock_nets [advance_macro_clocks $eco_setup_margin $hold_margin $advance_slew_limit]
puts "eco: [dict size $macro_clock_nets] clock nets of macros moved up a level"
if {[dict size $macro_clock_nets] > 0} {
  read_parasitics
}
set advanced_nets [dict merge $advanced_nets $macro_clock_nets]
# A BUFx4f with a few registers delays them by about 20 to 25 ps at SS and
# 12 to 15 ps at FF; the margins leave room for that and for the estimate.
# Its first attempt in r17 stopped the stage with a segmentation fault (a
# path read after a later query had freed it); with that mended, a trial on
# r15's database with sign-off's extraction left every failing endpoint where
# it was: all had 300 to 960 ps to spare on the paths they launch, but only
# 9 to 25 ps of hold at their inputs, scan inputs among them, against a
# 25 ps margin. The hold check now leaves out the scan inputs, which the
# scan hold cells below mend, and the margin is 20 ps.
set capture_delay_rounds 2
set capture_delay_cell BUFx4f_ASAP7_75t_L
set capture_out_margin 40
set capture_hold_margin 20
set delayed_captures [delay_capture_clocks $capture_delay_rounds $capture_delay_cell $capture_out_margin \
  $capture_hold_margin]
puts "eco: [dict size $delayed_captures] registers take a delayed clock"

# repair without the incremental global route
# In r18's three attempts repair_timing stopped inside the incremental
# global route (GRT-0703, no segment reaching a pin) once the capture-delay
# buffers were in, whether they came before the route started, were marked
# for it, or came inside it. The resizer times changed nets from their
# Steiner trees (parasitics source placement) either way, so it runs first,
# and the incremental global route opens only after the legalization below,
# for the nets of every changed cell.
remove_fillers
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set repair_parasitics ""
for {set pass 1} {$pass <= $repair_passes} {incr pass} {
  repair_stage_timing $eco_setup_margin
  set setup [worst_slack_ps max]
  set hold [worst_slack_ps min]
  puts [format "eco: pass %d setup %.1f ps hold %.1f ps" $pass $setup $hold]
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
stage_report ${output}_repaired [list "relocated_buffers [dict size $relocated]" "slvt_swaps $slvt_swaps" \
  "advanced_clock_nets [dict size $advanced_nets]" "clock_pin_buffers [dict size $clock_pin_buffers]" \
  "delayed_captures [dict size $delayed_captures]" {*}[shift_hold]]

# No clock buffer is moved for IR drop. In r16 72 tree buffers left the
# ends of supply rails after the repair, and the clock nets that they
# opened (110 with the round's other clock changes) came back from the
# router longer and with more vias:
# clknet_2_0_0_mclk, 8 pins, went from 272 um and 73 vias to 321 um and 191
# vias, and the slew at clkbuf_leaf_4_mclk's input from 153 to 318 ps (SS);
# the routed mclk skew at SS grew from 92.2 ps (r15) to 134.5 ps, both on
# the stage's own extraction.

# legalize only new and resized cells
# Every other cell is locked, so that placed wiring stays where it is; a
# cell that only changed its threshold flavour counts as unchanged.
set changed {}
set locked {}
set vt_swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set unchanged [expr {[dict exists $before $name] && [dict get $before $name] eq $master \
    && ![dict exists $relocated $name]}]
  if {!$unchanged && [dict exists $before $name] && ![dict exists $relocated $name]
    && [vt_swap_only [dict get $before $name] $master]} {
    set unchanged 1
    incr vt_swapped
  }
  if {$unchanged} {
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
puts "eco: [llength $changed] new or resized cells, $vt_swapped cells with only a new threshold flavour"
global_route -start_incremental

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

# reroute the nets whose connections changed in place
set reconnected 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![dict exists $nets $name] && [dict exists $before_connections $name]
    && [dict get $before_connections $name] ne [connection_signature $net]} {
    dict set nets $name $net
    incr reconnected
  }
}
puts "eco: $reconnected more nets whose connections changed in place"

# reroute the clock nets whose registers moved up a level
dict for {name net} $advanced_nets {
  dict set nets $name $net
}
puts "eco: [dict size $advanced_nets] clock nets with moved registers"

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
# A pin taken off and put back makes the net one that the incremental
# global route routes again.
dict for {name net} $nets {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: rerouting [dict size $nets] nets"
global_route -end_incremental -congestion_report_file $pnr_dir/${output}_congestion.rpt
set local_guides [guide_local_nets]
puts "eco: $local_guides nets given local guides"
if {![grt::have_routes]} {
  error "eco: the global routes are incomplete or congested"
}

# mend hold that the global route shows
# The repair times a changed clock net on its old extraction, and the global
# route then gives it its new way. In r19's first attempt out_valid's old
# 76 um branch left clknet_5_16_0_mclk_regs, the leaf buffers below
# balance_buf24231 came earlier, and 38 endpoints read hold down to -24.0 ps
# at FF (u_host_port.u_req.g_store.g_entry[0].value[7]/SI) on the routed
# estimate, after +8.0 ps at the repair's end. Each endpoint under the
# margin, in either mode, gets a hold cell of its own on its pin, as the
# scan inputs do, where its setup slack leaves room; the cells are
# legalized and routed in a second incremental global route, which holds
# no repair_timing.
set late_hold_margin 5
set late_hold_setup_room 60
set late_hold_rounds 2
# Each session ends with the incremental global route, after which the
# changed nets read their new estimates: in r19's second attempt one session
# left 7 endpoints at down to -14.6 ps, timed again only after it, so the
# sessions repeat until one finds no endpoint under the margin.
set late_hold_sessions 3
set all_late_cells {}
for {set session 1} {$session <= $late_hold_sessions} {incr session} {
  set known {}
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  global_route -start_incremental
  for {set round 1} {$round <= $late_hold_rounds} {incr round} {
    set count 0
    foreach mode {func shift} {
      read_mode $mode
      set ends {}
      foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $late_hold_margin] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
          lappend ends $pin [get_property $path slack]
        }
      }
      foreach {pin slack} $ends {
        set name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        if {$setup < $late_hold_setup_room} {
          puts [format "eco: %s keeps its hold miss of %.1f ps (%s, setup %.1f ps)" $name $slack $mode $setup]
          continue
        }
        set cell [expr {$slack > -15.0 ? $scan_hold_small_cell : $scan_hold_cell}]
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
          -buffer_name late_hold -net_name late_hold_net
        puts [format "eco: %s (hold %.1f ps, %s) gets %s" $name $slack $mode $cell]
        incr count
      }
    }
    read_mode func
    puts "eco: late hold round $round, $count hold cells"
    if {$count == 0} {
      break
    }
  }
  set late_cells {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend late_cells $inst
    }
  }
  if {[llength $late_cells] > 0} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $late_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        set first [lindex [$net getITerms] 0]
        $first disconnect
        $first connect $net
      }
    }
  }
  puts "eco: late hold session $session, [llength $late_cells] hold cells, rerouting [dict size $nets] nets in all"
  global_route -end_incremental -congestion_report_file $pnr_dir/${output}_late_congestion.rpt
  set local_guides [guide_local_nets]
  puts "eco: $local_guides more nets given local guides"
  if {![grt::have_routes]} {
    error "eco: the global routes are incomplete or congested after the late hold cells"
  }
  set all_late_cells [concat $all_late_cells $late_cells]
  if {[llength $late_cells] == 0} {
    break
  }
}
stage_report $output [list "eco_cells [llength $changed]" "late_hold_cells [llength $all_late_cells]" "vt_swaps $vt_swapped" \
  "eco_nets [dict size $nets]" {*}[shift_hold]]

# write the patched database
# Detailed routing runs in a session of its own, because the router next to
# the timing data and parasitics took a stage of this block past 49 GB.
set listing [open $pnr_dir/${output}_nets.txt w]
puts $listing [join [dict keys $nets] "\n"]
close $listing
write_db $pnr_dir/$output.odb
puts "stage $output: wrote $pnr_dir/$output.odb"
