# Back-end settings and reports

source [file join [file dirname [info script]] common.tcl]

set stage_start [clock seconds]

# corners
set fast_corner FF
set stage_corners [list $slow_corner $fast_corner]

# clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
set port_buffer_cell BUFx4_ASAP7_75t_R
set clock_trunk_layers M5-M7
set clock_wire_layers {M5 M6}
set clock_max_wire 60
set macro_clock_pin clk
set macro_levels_up 1
set balance_window {mclk 20 fclk 40}
set balance_rounds 8
set balance_step 25

# routing
set layer_adjustment {M2 0.50 M3 0.35 M4 0.30 M5 0.25 M6 0.20 M7 0.20}
set congestion_iterations 100
set critical_nets_percentage 10
set antenna_rounds 3
set route_end_iteration 64

# fill
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# ECO
# One round repairs the finished database on its extraction; a second, if
# set, repairs the first round's routed result. The threshold swap
# (vt_swap.tcl) follows the last one's routing and writes 6_final.
# flow/backend.mk reads the count from here (1 or 2).
set eco_rounds 1
set eco_signoff_dir build/signoff/$design/parasitics

# The kit ships a second SIMPLE RVT FF library (250407); sign-off reads the
# 211120 one, as the platform does, so the newer one is left out.
proc read_corner_views {} {
  global platform stage_corners
  define_corners {*}$stage_corners
  source $platform/liberty_suppressions.tcl
  foreach corner $stage_corners {
    foreach file [lsearch -all -inline -not [liberty_files $corner] *_250407.*] {
      read_liberty -corner $corner $file
    }
  }
}

# The functional mode is read with scan_en held at 0, as sign-off times it.
# Scan shift is read over it, which sets every constraint again with the
# shift values.
proc read_mode {mode} {
  global scan_enable_port
  if {$mode eq "func"} {
    read_constraints
    set_case_analysis 0 [get_ports $scan_enable_port]
  } else {
    read_sdc [file join [file dirname $::env(FUNC_SDC)] $mode.sdc]
  }
}

# Report hold in scan shift, then return to the functional mode.
proc shift_hold {} {
  global fast_corner
  read_mode shift
  set lines {}
  foreach group {mclk fclk} {
    lappend lines [format "hold  %-4s %s shift %s" $group $fast_corner [slack_summary $fast_corner min $group]]
  }
  read_mode func
  return $lines
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Read the total overflow from the last congestion table in a router log,
# or return the fallback where the log has none (an incremental route may not print one).
proc grt_overflow {log {fallback ""}} {
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log]
  if {[llength $totals] > 0} {
    return [lindex $totals end]
  }
  if {$fallback eq ""} {
    error "route: no congestion table in the global router's output"
  }
  return $fallback
}

# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
proc extract_corners {stem} {
  global platform stage_corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stem.spef
  foreach corner $stage_corners {
    read_spef -corner $corner $stem.spef
  }
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}

# Count the row sites that no cell covers.
# Give guides to the nets that the incremental global route left without any
# The incremental global route gave no guides to a net whose pins all lie in
# one gcell: in r16 two of the three new clock-pin nets, buffer and register
# side by side. The detailed router needs a guide for every net, and
# grt::have_routes is false while one is missing. Each such net gets guides
# on M1 to M3 over the gcells around its pins, as the global router gives a
# local net of its own.
proc guide_local_nets {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_x [lsort -integer [$grid getGridX]]
  set grid_y [lsort -integer [$grid getGridY]]
  set die [$block getDieArea]
  set layers {}
  foreach {name via} {M1 M2 M2 M3 M3 M3} {
    lappend layers [$tech findLayer $name] [$tech findLayer $via]
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getTermCount] < 2 || [llength [$net getGuides]] > 0} {
      continue
    }
    set x0 [$die xMax]
    set y0 [$die yMax]
    set x1 [$die xMin]
    set y1 [$die yMin]
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {[llength [$net getBTerms]] > 0} {
      error "guide_local_nets: [$net getName] has a port and no guides"
    }
    # widen the box to whole gcells
    set gx0 [$die xMin]
    set gx1 [$die xMax]
    foreach x $grid_x {
      if {$x <= $x0} {
        set gx0 $x
      }
      if {$x >= $x1 && $x < $gx1} {
        set gx1 $x
      }
    }
    set gy0 [$die yMin]
    set gy1 [$die yMax]
    foreach y $grid_y {
      if {$y <= $y0} {
        set gy0 $y
      }
      if {$y >= $y1 && $y < $gy1} {
        set gy1 $y
      }
    }
    foreach {layer via} $layers {
      odb::dbGuide_create $net $layer $via [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
    }
    puts "guides: [$net getName] given local guides over [um $gx0] [um $gy0] [um $gx1] [um $gy1] um"
    incr count
  }
  return $count
}

proc empty_sites {} {
  set block [ord::get_db_block]
  set row_area 0
  set site_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
    set site [$row getSite]
    set site_area [expr {wide([$site getWidth]) * [$site getHeight]}]
  }
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {($row_area - $cell_area) / $site_area}]
}

# Run the router's checker over the whole die, which a box of no area means.
proc routing_violations {file} {
  drt::check_drc -box {0 0 0 0} -output_file $file -marker_name stage_check
  return [[[ord::get_db_block] findMarkerCategory stage_check] getMarkerCount]
}

proc worst_slack_ps {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Path ends are freed by the next search, so each is read before it.
proc slack_summary {corner delay group} {
  set worst [find_timing_paths -path_delay $delay -scenes $corner -path_group $group -group_path_count 1]
  if {[llength $worst] == 0} {
    return "none"
  }
  set worst_slack [get_property [lindex $worst 0] slack]
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -path_group $group \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  return [format "wns %8.1f tns %10.1f violators %6d" $worst_slack $total $count]
}

# Measure each register clock pin as sign-off does, midway between early and
# late arrival, and write one line per clock and corner.
proc clock_summary {} {
  global stage_corners macro_clock_pin
  set lines {}
  set means {}
  set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $sinks {
    foreach corner $stage_corners {
      set times {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          lappend times [dict get $corners $corner]
        }
      }
      if {[llength $times] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "clock %s %s sinks %d min %.1f max %.1f mean %.1f skew %.1f" $clock $corner \
        [llength $times] [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$mean * 1e12}] [expr {($high - $low) * 1e12}]]
      dict set means $clock $corner $mean
    }
  }
  foreach inst [macro_insts] {
    set pin [get_pins -quiet [$inst getName]/$macro_clock_pin]
    if {$pin eq ""} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
      dict for {corner time} $corners {
        if {[dict exists $means $clock $corner]} {
          lappend lines [format "macro %s %s %s arrival %.1f offset %.1f" [$inst getName] $clock $corner \
            [expr {$time * 1e12}] [expr {($time - [dict get $means $clock $corner]) * 1e12}]]
        }
      }
    }
  }
  return $lines
}

# Write the stage's figures to NAME.rpt and its worst paths to NAME.paths.
proc stage_report {name {extra {}}} {
  global pnr_dir stage_corners slow_corner fast_corner stage_start
  set block [ord::get_db_block]
  set lines [list "stage $name"]
  lappend lines [format "runtime_s %d" [expr {[clock seconds] - $stage_start}]]
  lappend lines [format "instances %d" [llength [$block getInsts]]]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  lappend lines [format "cell_area_um2 %.1f utilization %.3f" $cell_area [rsz::utilization]]
  lappend lines {*}$extra
  foreach corner $stage_corners {
    foreach group {mclk fclk} {
      lappend lines [format "setup %-4s %s %s" $group $corner [slack_summary $corner max $group]]
      lappend lines [format "hold  %-4s %s %s" $group $corner [slack_summary $corner min $group]]
    }
  }
  lappend lines {*}[clock_summary]
  set report [open $pnr_dir/$name.rpt w]
  foreach line $lines {
    puts $report $line
    puts "report: $line"
  }
  close $report

  set paths $pnr_dir/$name.paths
  file delete $paths
  foreach group {mclk fclk} {
    report_checks -path_delay max -scenes $slow_corner -path_group $group -fields {slew cap fanout} \
      -format full_clock_expanded -digits 1 >> $paths
    report_checks -path_delay min -scenes $fast_corner -path_group $group -fields {slew cap fanout} \
      -format full_clock_expanded -digits 1 >> $paths
  }
}
