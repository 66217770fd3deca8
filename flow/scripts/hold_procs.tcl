# Hold buffer procedures

# Delay cell, the hold that an endpoint is given, and the setup that its buffers must leave
set delay_cell HB4xp67_ASAP7_75t_R
set hold_margin 3.0
set setup_floor 15.0
set max_buffers 4

# Count the buffers that each endpoint needs, as its setup allows
# Records map each pin to a list of {session hold setup}, and delays map each session to the cell's delay there.
# Every session's shortfall is divided by the cell's delay there, and every session's setup must keep the floor
# after the buffers.
proc hold_plan {records delays label} {
  set plan {}
  dict for {name list} $records {
    set need 0
    set allowed $::max_buffers
    foreach record $list {
      lassign $record session hold setup
      set delay [dict get $delays $session]
      set need [expr {max($need, int(ceil(($::hold_margin - $hold) / $delay)))}]
      set allowed [expr {min($allowed, int(floor(($setup - $::setup_floor) / $delay)))}]
    }
    if {$need <= 0} continue
    set count [expr {min($need, $allowed)}]
    puts [format "%s: %s needs %d buffers, setup allows %d" $label $name $need $allowed]
    if {$count > 0} {
      dict set plan $name $count
    }
  }
  return $plan
}

# Insert each endpoint's chain at its pin and legalize the new cells with every other cell held
# The resizer appends a number to each buffer and net name given, after the prefix. Incremental global routing must be open, so
# that it routes the new nets. Returns the names of the new cells.
proc insert_hold_cells {plan label prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  dict for {name count} $plan {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "$label: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set cell [insert_buffer -buffer_cell $::delay_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] -buffer_name $prefix -net_name ${prefix}_net]
      lappend added [get_full_name $cell]
      set pin [sta::find_pin [get_full_name $cell]/A]
    }
  }
  puts "$label: [llength $added] buffers at [dict size $plan] endpoints"
  if {[llength $added] == 0} {
    return {}
  }

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  return $added
}
