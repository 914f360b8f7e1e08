# Power grid

source [file join [file dirname [info script]] common.tcl]

read_db $pnr_dir/2_2_macros.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the core grid
# The ring puts an M7 pair along the west and east edges and joins the M6
# straps there. The M7 straps run on to the die edge for the north and
# south supply pins.
proc build_grid {offset} {
  global ring_width ring_spacing ring_core_offset rail_width rail_cut_pitch m5_width m5_spacing m5_pitch \
    m6_width m6_spacing m6_pitch m6_offset m7_width m7_spacing m7_pitch m7_offset rail_stack_cuts v6_cut_pitch \
    macro_masters tracker_master macro_halo tracker_m5_width tracker_m5_spacing tracker_m5_pitch tracker_m5_offset
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_ring -grid core -layers {M6 M7} -widths [list $ring_width $ring_width] \
    -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_core_offset $ring_core_offset]
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $offset
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset \
    -extend_to_core_ring
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
    -extend_to_boundary -snap_to_grid
  # The rail-to-rail V1 cuts: at the minimum pitch (rail_cut_pitch 0) the
  # followpins hold about 3.07 million V1 cuts, which took about 45% of the
  # detailed router's memory (r29). With a cut every 1.08 um, r32's sign-off
  # read 3.03% of static drop on VDD at the workload's 63.6 mW, over the
  # requirement's 3% (r23 read 2.79% with the minimum pitch), so the minimum
  # pitch is back and the router's memory with it.
  if {$rail_cut_pitch > 0} {
    add_pdn_connect -grid core -layers {M1 M2} -cut_pitch [list $rail_cut_pitch $rail_cut_pitch]
  } else {
    add_pdn_connect -grid core -layers {M1 M2}
  }
  # Keep the M2-M5 stacks two cuts wide. At the strap's full width their M3 and
  # M4 landings covered 11 M3 tracks at every other row under each strap, and
  # the router left its last spacing and short markers against them. A rail's
  # current per stack is a few microamperes, so two cuts carry it.
  add_pdn_connect -grid core -layers {M2 M5} -max_columns $rail_stack_cuts
  add_pdn_connect -grid core -layers {M5 M6}

  # V6 cuts at the default pitch stand 34 nm apart, under the deck's spacing.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

  # join the macros where the core's M5 straps cross them
  set wide_masters [lsearch -all -inline -not -exact $macro_masters $tracker_master]
  define_pdn_grid -name macros -macro -cells $wide_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid macros -layers {M4 M5}

  # A tracker macro is only 6 um wide, so the core's M5 straps cross it once
  # or not at all. Give it its own fine M5 straps up to the M6 straps.
  define_pdn_grid -name trackers -macro -cells $tracker_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid trackers -layer M5 -width $tracker_m5_width -spacing $tracker_m5_spacing \
    -pitch $tracker_m5_pitch -offset $tracker_m5_offset
  add_pdn_connect -grid trackers -layers {M4 M5}
  add_pdn_connect -grid trackers -layers {M5 M6}
  pdngen
}

# check every macro join
# A core M5 strap that straddles a macro edge loses its M4-M5 vias there
# (PDN-0195), while check_power_grid still finds the net connected. Count the
# crossings of each macro's M4 pins with M5 straps of the same net, and stop
# on any crossing without a via.
proc missing_macro_joins {} {
  global block tech
  set m4 [$tech findLayer M4]
  set m5 [$tech findLayer M5]
  set missing_joins 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set join_vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[$via getBottomLayer] eq $m4} {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend join_vias [expr {$y / 1000}] [list $x $y]
          }
        } elseif {[$box getTechLayer] eq $m5} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set crossings 0
      set joined 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} {
          continue
        }
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer rect
          if {$layer ne $m4} {
            continue
          }
          foreach strap $straps {
            lassign $strap x1 y1 x2 y2
            set left [expr {max($x1, [$rect xMin])}]
            set right [expr {min($x2, [$rect xMax])}]
            set bottom [expr {max($y1, [$rect yMin])}]
            set top [expr {min($y2, [$rect yMax])}]
            if {$left >= $right || $bottom >= $top} {
              continue
            }
            incr crossings
            set found 0
            for {set bin [expr {$bottom / 1000}]} {$bin <= $top / 1000 && !$found} {incr bin} {
              if {![dict exists $join_vias $bin]} {
                continue
              }
              foreach point [dict get $join_vias $bin] {
                lassign $point x y
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                  set found 1
                  break
                }
              }
            }
            incr joined $found
          }
        }
      }
      puts [format "pdn: %s %s joined at %d of %d M4-M5 crossings" [$inst getName] $net_name $joined $crossings]
      incr missing_joins [expr {$crossings - $joined}]
    }
  }
  return $missing_joins
}

# choose the M5 offset
# The bank field is centred in the core, so its edges move against the
# straps whenever the core's width changes. Offsets are tried outwards from
# the nominal one until every macro join holds a via.
set offsets [list $m5_offset]
for {set step 1} {$step <= $m5_offset_tries} {incr step} {
  lappend offsets [expr {$m5_offset + $step * $m5_offset_step}] [expr {$m5_offset - $step * $m5_offset_step}]
}
set missing_joins -1
foreach offset $offsets {
  if {$offset < 0 || $offset >= $m5_pitch - 2 * $m5_width - $m5_spacing} {
    continue
  }
  build_grid $offset
  set missing_joins [missing_macro_joins]
  if {$missing_joins == 0} {
    puts [format "pdn: M5 straps at offset %.3f um join every macro" $offset]
    break
  }
  puts [format "pdn: M5 offset %.3f um leaves %d macro joins without a via" $offset $missing_joins]
  pdngen -ripup
  pdngen -reset
  set_voltage_domain -name CORE -power VDD -ground VSS
}
if {$missing_joins != 0} {
  error "pdn: no M5 offset within [expr {$m5_offset_tries * $m5_offset_step}] um of $m5_offset joins every macro"
}

# check the grid stays on M7 and below
set top_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        error "pdn: $net_name has a shape on [$layer getName]"
      }
    }
  }
}


# add supply pins on M7 along the edges
# North and south pins sit on the ends of the M7 straps and reach over the
# M6 ring, so each pin holds the strap's via to the ring. A pin that holds no
# via is no node of the grid, and the IR analysis drops it as a source.
set die [$block getDieArea]
set core [$block getCoreArea]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set south_reach [expr {[$core yMin] - [$die yMin] - [dbu $ring_core_offset]}]
set north_reach [expr {[$die yMax] - [$core yMax] - [dbu $ring_core_offset]}]

# On the west and east edges the ring's outer M7 strap would enclose the
# inner net's pins, and the deck allows no M7 shape over 0.64 um wide
# (M7.W.2), so M7 cannot cross the ring. Each M6 strap therefore runs on
# under the ring to an M7 landing at the die edge, one strap wide, joined by
# V6. The strap stops short of the edge by the signal pin length and the
# wide-metal spacing, because M6 signal pins sit in the same rows.
set landing [dbu $m7_width]
set strap_height [dbu $m6_width]
set clearance [expr {[dbu $pin_length] + [$m6 getSpacing $strap_height $strap_height]}]

# Cut the landing via like the grid's own M6-M7 vias.
set grid_via NULL
foreach via [$block getVias] {
  if {[$via hasParams] && [$via getBottomLayer] eq $m6 && [$via getTopLayer] eq $m7} {
    set grid_via $via
    break
  }
}
if {$grid_via eq "NULL"} {
  error "pdn: the grid has no M6-M7 via to copy"
}
set grid_params [$grid_via getViaParams]
set cut [$grid_params getXCutSize]
set cut_spacing [$grid_params getXCutSpacing]
set overlap [expr {$landing - $clearance}]
set columns [expr {($overlap - 2 * [$grid_params getXTopEnclosure] + $cut_spacing) / ($cut + $cut_spacing)}]
if {$columns < 1} {
  error "pdn: no room for a V6 cut between the M6 strap end and the edge landing"
}
set edge_enclosure [expr {($overlap - $columns * $cut - ($columns - 1) * $cut_spacing) / 2}]
set landing_params [odb::dbViaParams]
$landing_params setBottomLayer $m6
$landing_params setCutLayer [$grid_params getCutLayer]
$landing_params setTopLayer $m7
$landing_params setXCutSize $cut
$landing_params setYCutSize [$grid_params getYCutSize]
$landing_params setXCutSpacing $cut_spacing
$landing_params setYCutSpacing [$grid_params getYCutSpacing]
$landing_params setNumCutRows [$grid_params getNumCutRows]
$landing_params setNumCutCols $columns
$landing_params setXBottomEnclosure $edge_enclosure
$landing_params setYBottomEnclosure [$grid_params getYBottomEnclosure]
$landing_params setXTopEnclosure $edge_enclosure
$landing_params setYTopEnclosure [$grid_params getYTopEnclosure]
set landing_via [odb::dbVia_create $block pdn_edge_landing_v6]
$landing_via setViaParams $landing_params

set feed [open $pnr_dir/feed_points.txt w]
puts $feed "# net layer x_um y_um, written by flow/scripts/pdn.tcl"
set all_pins {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial

  # find strap ends at the edges
  set pins {}
  set m6_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m7} {
        if {[$box yMax] == [$die yMax]} {
          lappend pins [list [$box xMin] [expr {[$box yMax] - $north_reach}] [$box xMax] [$box yMax]]
        }
        if {[$box yMin] == [$die yMin]} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $south_reach}]]
        }
      }
      if {[$box getTechLayer] eq $m6 && [$box getWireShapeType] eq "STRIPE" \
        && [$box xMin] < [$core xMin] && [$box xMax] > [$core xMax]} {
        lappend m6_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # extend the M6 straps to landings on both edges
  set edge_wire [odb::dbSWire_create $net ROUTED]
  foreach strap $m6_straps {
    lassign $strap x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]
    set west [$die xMin]
    set east [$die xMax]
    odb::dbSBox_create $edge_wire $m6 [expr {$west + $clearance}] $y1 [expr {$x1 + $strap_height}] $y2 STRIPE
    odb::dbSBox_create $edge_wire $m6 [expr {$x2 - $strap_height}] $y1 [expr {$east - $clearance}] $y2 STRIPE
    odb::dbSBox_create $edge_wire $m7 $west $y1 [expr {$west + $landing}] $y2 STRIPE
    odb::dbSBox_create $edge_wire $m7 [expr {$east - $landing}] $y1 $east $y2 STRIPE
    odb::dbSBox_create $edge_wire $landing_via [expr {$west + ($clearance + $landing) / 2}] $y STRIPE
    odb::dbSBox_create $edge_wire $landing_via [expr {$east - ($clearance + $landing) / 2}] $y STRIPE
    lappend pins [list $west $y1 [expr {$west + $landing}] $y2]
    lappend pins [list [expr {$east - $landing}] $y1 $east $y2]
  }

  foreach pin $pins {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m7 {*}$pin
    $bpin setPlacementStatus FIRM
    lassign $pin x1 y1 x2 y2
    puts $feed [format "%s M7 %.3f %.3f" $net_name [um [expr {($x1 + $x2) / 2}]] [um [expr {($y1 + $y2) / 2}]]]
  }
  dict set all_pins $net_name $pins
  puts [format "pdn: %s has %d pins on M7" $net_name [llength $pins]]
}
close $feed

# check each pin is reachable from outside
# Every pin must touch the die edge, hold a via of its own net and keep the
# M7 spacing from the other net, so that a top-level wire can land on it.
set m7_spacing [$m7 getSpacing $landing $landing]
set m7_boxes {}
set m7_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getTopLayer] eq $m7} {
          dict lappend m7_vias $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      } elseif {[$box getTechLayer] eq $m7} {
        dict lappend m7_boxes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set bad_pins 0
foreach {net_name other_name} {VDD VSS VSS VDD} {
  foreach pin [dict get $all_pins $net_name] {
    lassign $pin x1 y1 x2 y2
    set where [format "%s pin at (%.3f, %.3f)" $net_name [um $x1] [um $y1]]
    if {$x1 != [$die xMin] && $x2 != [$die xMax] && $y1 != [$die yMin] && $y2 != [$die yMax]} {
      puts "pdn: $where does not touch the die edge"
      incr bad_pins
    }
    set held 0
    foreach point [dict get $m7_vias $net_name] {
      lassign $point x y
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set held 1
        break
      }
    }
    if {!$held} {
      puts "pdn: $where holds no V6 via"
      incr bad_pins
    }
    foreach box [dict get $m7_boxes $other_name] {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 < $x2 + $m7_spacing && $bx2 > $x1 - $m7_spacing && $by1 < $y2 + $m7_spacing && $by2 > $y1 - $m7_spacing} {
        puts [format "pdn: %s is within %.3f um of %s on M7" $where [um $m7_spacing] $other_name]
        incr bad_pins
        break
      }
    }
  }
}
if {$bad_pins > 0} {
  error "pdn: $bad_pins supply pin faults"
}

# check every supply pin is on the grid
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

stage_done 2_3_pdn
