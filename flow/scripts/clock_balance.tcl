# Clock tree balancing and port buffers
#
# Shared by the clock-tree stage, which balances on placement estimates, and
# the ECO, which balances again on the routed database's extracted parasitics.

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

# Read the slow-corner arrival of every register clock pin, by instance.
proc register_arrivals {} {
  global slow_corner
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      dict set arrivals [[$iterm getInst] getName] [list [dict get $corners $slow_corner] $pin]
    }
  }
  return $arrivals
}

# Return the net below a load of the tree, or "" for a register.
proc tree_child {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [[$inst findITerm Y] getNet]
  }
  if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}

# Find the latest register arrival below a load, or -1 where none is known.
proc load_latest {iterm} {
  upvar #0 balance_arrivals arrivals
  set child [tree_child $iterm]
  if {$child eq ""} {
    set name [[$iterm getInst] getName]
    return [expr {[dict exists $arrivals $name] ? [lindex [dict get $arrivals $name] 0] : -1.0}]
  }
  if {$child eq "NULL"} {
    return -1.0
  }
  return [net_latest $child]
}

proc net_latest {net} {
  upvar #0 balance_latest latest_of
  set name [$net getName]
  if {![dict exists $latest_of $name]} {
    set latest -1.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set latest [expr {max($latest, [load_latest $iterm])}]
      }
    }
    dict set latest_of $name $latest
  }
  return [dict get $latest_of $name]
}

# Delay every part of the tree below a net that arrives early by more than
# the window. A net whose loads are all early gets a chain of buffers ahead
# of them, one for each balance_step that it is early. Early registers and
# early clock gates on a net with later loads get one buffer of their own,
# ahead of the gate's clock pin, so that a gate keeps its lead on the
# registers that launch its enable.
# Elsewhere early subtrees are delayed at their own top, and early registers
# on a net with later loads get one buffer of their own.
proc delay_early {net target} {
  global clock_buffer balance_step
  upvar #0 balance_arrivals arrivals
  set late 0
  set child_nets {}
  set early_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set latest [load_latest $iterm]
    if {$latest < 0} {
      continue
    }
    set inst [$iterm getInst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {$latest >= $target} {
      incr late
      if {[tree_child $iterm] ne ""} {
        lappend child_nets [tree_child $iterm]
      }
    } elseif {$gate} {
      lappend early_pins [sta::find_pin [$inst getName]/CLK]
    } elseif {[tree_child $iterm] ne ""} {
      lappend child_nets [tree_child $iterm]
    } else {
      lappend early_pins [lindex [dict get $arrivals [$inst getName]] 1]
    }
  }
  if {$late == 0} {
    if {[llength $child_nets] + [llength $early_pins] == 0} {
      return 0
    }
    set steps [expr {max(1, int(($target - [net_latest $net]) / ($balance_step * 1e-12)))}]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $clock_buffer -net [sta::find_net [$net getName]] -buffer_name balance_buf \
        -net_name balance_net
    }
    return $steps
  }
  set added 0
  foreach child $child_nets {
    incr added [delay_early $child $target]
  }
  if {[llength $early_pins] > 0} {
    insert_buffer -buffer_cell $clock_buffer -net [sta::find_net [$net getName]] -load_pins $early_pins \
      -buffer_name balance_buf -net_name balance_net
    incr added
  }
  return $added
}

