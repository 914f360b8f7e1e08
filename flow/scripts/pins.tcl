# Pin placement

source [file join [file dirname [info script]] common.tcl]

read_db $pnr_dir/2_3_pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
suppress_message PPL 70

# find the M6 supply rows
# The grid's M6 straps run on to M7 landings at the die edge and stop 0.072 um
# short of the signal pins, so an M6 pin in a strap's row faces the strap end
# head on and holds router markers for many iterations. Each row is widened by
# two M6 pitches to keep those pins out.
set m6 [[ord::get_db_tech] findLayer M6]
set supply_keepout [expr {2 * [$m6 getPitch]}]
set supply_rows {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY]} {
        dict set supply_rows [list [expr {[$box yMin] - $supply_keepout}] [expr {[$box yMax] + $supply_keepout}]] 1
      }
    }
  }
}
set supply_rows [lsort -integer -index 0 [dict keys $supply_rows]]
if {[llength $supply_rows] == 0} {
  error "pins: no M6 supply straps in the database"
}
puts [format "pins: %d M6 supply rows, each widened by %.3f um" [llength $supply_rows] [um $supply_keepout]]

proc in_supply_row {low high} {
  foreach row $::supply_rows {
    lassign $row row_low row_high
    if {$high > $row_low && $low < $row_high} {
      return 1
    }
  }
  return 0
}

# Find the track of a layer nearest to a position across it, as place_pin does.
proc nearest_track {layer_name along} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set position [dbu $along]
  set best ""
  foreach track [$grid getGridY] {
    if {$best eq "" || abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  return $best
}

# Spread one group of ports evenly along part of an edge, in name order so
# that bus bits stay in sequence. Neighbours alternate between the edge's
# layers, an M6 pin that would fall in a supply row takes M4 at the same
# place, and place_pin puts each pin on a track of its layer.
proc place_group {patterns edge fractions} {
  global die_width die_height pin_hor_layers pin_ver_layers
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lmap port [get_ports $pattern] {get_name $port}]
  }
  set names [lsort -dictionary -unique $names]
  lassign $fractions low high
  if {$edge in {west east}} {
    set layers $pin_hor_layers
    set length $die_height
  } else {
    set layers $pin_ver_layers
    set length $die_width
  }
  set start [expr {$low * $length}]
  set step [expr {($high - $low) * $length / [llength $names]}]
  set index 0
  set moved 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$start + ($index + 0.5) * $step}]
    if {$edge in {west east} && $layer eq "M6"} {
      set track [nearest_track M6 $along]
      set half [expr {[$::m6 getWidth] / 2}]
      if {[in_supply_row [expr {$track - $half}] [expr {$track + $half}]]} {
        set layer M4
        incr moved
      }
    }
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    set size [expr {$edge in {west east} ? [list $::pin_length $width] : [list $width $::pin_length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d %s on the %s edge from %.1f to %.1f um, %.3f um apart%s" \
    $index [join $patterns ","] $edge $start [expr {$start + $index * $step}] $step \
    [expr {$edge in {west east} ? ", $moved moved from M6 to M4" : ""}]]
  incr ::pins_moved $moved
}
set pins_moved 0

# west edge, host link above and through bus below
place_group {cxl_*} west $upper_part
place_group {rr_in_*} west $lower_part

# east edge, memory controller above and through bus level with its input
place_group {mc_*} east $upper_part
place_group {rr_out_*} east $lower_part

# north edge, accelerator
place_group {acc_*} north {0.05 0.95}

# south edge, configuration, test, resets and clocks
# The clocks enter at the middle, under the macro-free column between the
# two bank pairs, so each tree trunk runs north on free lower layers and
# reaches both bank channels and the north band at equal length.
place_group {ahb_*} south {0.05 0.44}
place_group {mclk fclk} south {0.48 0.52}
place_group {scan_* test_mode mrst_n frst_n} south {0.56 0.95}

puts "pins: $pins_moved west and east pins moved from M6 to M4 out of the supply rows"

# check every signal pin is placed, one to a track, and clear of the supply rows
set taken {}
set in_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      error "pins: [$bterm getName] is not placed"
    }
    foreach box [$bpin getBoxes] {
      set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin]]
      if {[dict exists $taken $key]} {
        error "pins: [$bterm getName] overlaps [dict get $taken $key]"
      }
      dict set taken $key [$bterm getName]
      if {[$box getTechLayer] eq $m6 && [in_supply_row [$box yMin] [$box yMax]]} {
        lappend in_rows [$bterm getName]
      }
    }
  }
}
if {[llength $in_rows] > 0} {
  error "pins: [llength $in_rows] M6 pins within [um $supply_keepout] um of an M6 supply strap, first [lrange $in_rows 0 4]"
}

stage_done 2_4_pins
