# Pin placement

source [file join [file dirname [info script]] common.tcl]

read_db $pnr_dir/2_3_pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
suppress_message PPL 70

# Spread one group of ports evenly along part of an edge, in name order so
# that bus bits stay in sequence. Neighbours alternate between the edge's
# layers, and place_pin puts each pin on a track of its layer.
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
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [expr {$start + ($index + 0.5) * $step}]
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
  puts [format "pins: %d %s on the %s edge from %.1f to %.1f um, %.3f um apart" \
    $index [join $patterns ","] $edge $start [expr {$start + $index * $step}] $step]
}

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

# check every signal pin is placed, one to a track
set taken {}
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
    }
  }
}

stage_done 2_4_pins
