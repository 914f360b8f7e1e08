# Floorplan

source [file join [file dirname [info script]] common.tcl]

# read the netlist
foreach file [lef_files] {
  read_lef $file
}
read_views
read_verilog $::env(NETLIST)
link_design $design
prepare_timing

# measure cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "netlist: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cell_count $cell_area $macro_area]

# size the core on the row grid
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]

# solve (W - 2 mx)(a W - 2 my) = core area for the die width W, since the
# die, which the abstract gives the top level, is the block's outline
set quad_a $die_aspect
set quad_b [expr {-2.0 * ($margin_y + $die_aspect * $margin_x)}]
set quad_c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_width [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $quad_a * $quad_c)) / (2.0 * $quad_a)}]

# snap the core to the site and row grid, then pick the row count that
# keeps the die closest to its aspect
set width [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$width + 2 * $margin_x}]
set height [expr {round(($die_aspect * $die_width - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$height + 2 * $margin_y}]
puts [format "die: %.3f x %.3f um, aspect %.4f; core: %.3f x %.3f um, utilization %.4f" \
  $die_width $die_height [expr {$die_height / $die_width}] \
  $width $height [expr {($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

# make tracks up to M7 only
set top_level [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]
set tracks [open $platform/openRoad/make_tracks.tcl]
foreach line [split [read $tracks] "\n"] {
  if {[lindex $line 0] ne "make_tracks"} {
    continue
  }
  set level [[[ord::get_db_tech] findLayer [lindex $line 1]] getRoutingLevel]
  if {$level >= 1 && $level <= $top_level} {
    eval $line
  }
}
close $tracks

# record the starting sizes
set core [$block getCoreArea]
set sizing [open $pnr_dir/floorplan_sizing.json w]
puts $sizing "{"
puts $sizing [format {  "cell_area_um2": %.3f,} $cell_area]
puts $sizing [format {  "macro_area_um2": %.3f,} $macro_area]
puts $sizing [format {  "netlist_cells": %d,} $cell_count]
puts $sizing [format {  "core_width_um": %.3f,} [um [$core dx]]]
puts $sizing [format {  "core_height_um": %.3f,} [um [$core dy]]]
puts $sizing [format {  "die_width_um": %.3f,} $die_width]
puts $sizing [format {  "die_height_um": %.3f,} $die_height]
puts $sizing [format {  "starting_utilization": %.4f} \
  [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]]
puts $sizing "}"
close $sizing

stage_done 2_1_floorplan
