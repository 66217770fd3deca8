# Timing ECO procedures

# Next slower threshold flavour of a cell, or nothing at the slowest
proc slower_cell {cell} {
  return [slower_cell_of [get_lib_cells */[get_property $cell ref_name]]]
}

# Next faster threshold flavour of a cell, or nothing at the fastest
proc faster_cell {cell} {
  set name [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavour]} {
    return ""
  }
  set next [dict get {SL {} L SL R L} $flavour]
  if {$next eq ""} {
    return ""
  }
  return [get_lib_cells */$base$next]
}

proc slower_cell_of {master} {
  set name [get_name $master]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavour]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq ""} {
    return ""
  }
  return [get_lib_cells */$base$next]
}

proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# Register clock pins of a clock, with the SRAM clock pins, as the clock check counts them
proc clock_sinks {clock} {
  set cells [get_cells [all_registers -edge_triggered -clock $clock] -filter "ref_name !~ ICG*"]
  set pins [get_pins -of_objects $cells -filter "is_register_clock == 1"]
  return [concat $pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"]]
}

# Earliest and latest sink arrival from the clock pin, and the earliest and latest sink of each leaf
proc clock_spread {sinks} {
  set origin [mid_arrival [sta::find_pin core_clk]]
  set leaves {}
  set arrivals {}
  foreach pin $sinks {
    set arrival [expr {[mid_arrival $pin] - $origin}]
    lappend arrivals $arrival
    set leaf [get_full_name [driver_cell $pin]]
    if {[dict exists $leaves $leaf]} {
      lassign [dict get $leaves $leaf] earliest latest
      dict set leaves $leaf [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
    } else {
      dict set leaves $leaf [list $arrival $arrival]
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $leaves]
}

# Worst slack of a list of paths, or a large number where there is none
proc worst_slack {paths} {
  set worst 1000.0
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Registers and SRAMs that a clock cell drives, through the clock buffers and gates below it
proc registers_below {cell} {
  set found {}
  set front [list $cell]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
      foreach load [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]] {
        if {[regexp {^(BUF|INV|ICG)} [get_property $load ref_name]]} {
          lappend next $load
        } else {
          lappend found $load
        }
      }
    }
    set front $next
  }
  return $found
}

# Setup and hold slack of a port's worst paths
proc port_slacks {ports} {
  set slacks {}
  foreach delay {max min} {
    set path [find_timing_paths -to $ports -path_delay $delay]
    if {![llength $path]} {
      error "eco: no $delay path to [get_full_name [lindex $ports 0]]"
    }
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

# Swap a cell's master, dont_touch or not
# The tree step marks the write lanes' output stages and tck gates dont_touch against repair, and the
# database refuses a new master for such a cell (ODB-0368) until the mark is lifted.
proc swap_cell {cell master} {
  if {[get_name $master] eq [get_property $cell ref_name]} {
    return
  }
  set inst [sta::sta_to_db_inst $cell]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $cell $master
  $inst setDoNotTouch $held
}

# Try each cell one flavour slower and keep the swap that scores best, if it beats the score now
# The score is a command that returns a number, larger being better.
proc best_swap {cells score} {
  set now [{*}$score]
  set best {}
  foreach cell $cells {
    set slower [slower_cell $cell]
    if {$slower eq ""} continue
    set master [get_lib_cells */[get_property $cell ref_name]]
    swap_cell $cell $slower
    set trial [{*}$score]
    swap_cell $cell $master
    if {$trial > $now + 0.2 && ($best eq "" || $trial > [lindex $best 0])} {
      set best [list $trial $cell $slower]
    }
  }
  if {$best eq ""} {
    return 0
  }
  swap_cell [lindex $best 1] [lindex $best 2]
  return 1
}

# Cell that drives a pin
proc driver_cell {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

# Data cells that a hold path may be slowed in, from its endpoint back to the launch flop
# The walk stops at a port, at a cell with several inputs, and at cells that the lanes own.
proc hold_cells {endpoint} {
  set cells {}
  set pin $endpoint
  while {1} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} break
    set cell [get_cells -of_objects $drivers]
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch] || [get_full_name $cell] in $::lane_flop_names} break
    if {[llength [get_pins -of_objects $cell -filter "is_register_clock == 1"]]} {
      lappend cells $cell
      break
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} break
    lappend cells $cell
    set pin $inputs
  }
  return $cells
}

# Slow the cells of an endpoint's worst hold path until it has the wanted slack
# Each path is walked back from its endpoint through single-input cells to its launch flop. A cell goes one
# flavour slower where that mends the endpoint by more than 0.2 ps and leaves every setup path through it the
# floor's slack or more.
proc endpoint_hold {endpoint} {
  set path [find_timing_paths -to $endpoint -path_delay min]
  if {![llength $path]} {
    return 1000.0
  }
  return [get_property $path slack]
}

proc mend_hold {endpoint want {setup_floor 0.0}} {
  set cells [hold_cells $endpoint]
  set swaps 0
  while {1} {
    set now [endpoint_hold $endpoint]
    if {$now >= $want} break
    set best {}
    foreach cell $cells {
      set slower [slower_cell $cell]
      if {$slower eq ""} continue
      set master [get_lib_cells */[get_property $cell ref_name]]
      swap_cell $cell $slower
      set hold [endpoint_hold $endpoint]
      set through [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay max]
      set setup [expr {[llength $through] ? [get_property $through slack] : 1000.0}]
      swap_cell $cell $master
      if {$hold > $now + 0.2 && $setup >= $setup_floor && ($best eq "" || $hold > [lindex $best 0])} {
        set best [list $hold $cell $slower]
      }
    }
    if {$best eq ""} break
    swap_cell [lindex $best 1] [lindex $best 2]
    incr swaps
  }
  return $swaps
}

# Cell that drives an output port, found in the database because the timer gives a port no net
proc port_driver {port} {
  set net [[sta::sta_to_db_port $port] getNet]
  return [get_cells [[[$net getFirstOutput] getInst] getName]]
}

# Give each instance in a swap file its new master, the last line for an instance winning
proc apply_swaps {swap_file} {
  set file [open $swap_file]
  set lines [split [string trim [read $file]] \n]
  close $file
  set applied 0
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$::block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco: cannot apply '$line'"
    }
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      error "eco: $master_name does not fit $name"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
    incr applied
  }
  return $applied
}
