# Routing repair procedures

# Window around a marker, and how far each cell in it moves
set window_x 1.5
set window_y 0.54
set move_sites 12
set wide_net 16

# Read the violation markers of a router report
# A report that cannot be read stops the stage, since an unread report would pass a layout with violations.
proc read_markers {path} {
  if {![file exists $path]} {
    error "mend: no router report $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set markers {}
  set count [regexp -all -line {^violation type} $text]
  foreach {match x0 y0 x1 y1 layer} [regexp -all -line -inline \
      {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    lappend markers [list $x0 $y0 $x1 $y1 $layer]
  }
  if {[llength $markers] != $count} {
    error "mend: $path gives $count violations but [llength $markers] boxes"
  }
  return $markers
}

# Tell whether a cell drives a clock net
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Tell whether a cell may move
# Registers, clock cells and cells on wide nets stay, because moving one pin of a wide net has the router
# route the whole net again, and on run 46's layout that left a scan enable pin with no access point.
proc movable {inst} {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    return 0
  }
  if {[drives_clock $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > $::wide_net} {
      return 0
    }
  }
  return 1
}

# Movable standard cells that touch a window
proc cells_near {x0 y0 x1 y1} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    if {[movable $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# Move the cells beside each marker away from its centre and legalize, returning every cell that moved
# A cell left of the centre moves left and one right of it moves right, so the space over the marker opens.
# Global routing must be open for incremental work.
proc move_beside {markers label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set moved 0
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 layer
    set centre [expr {int(($x0 + $x1) / 2.0 * $dbu)}]
    set window [list [expr {int(($x0 - $::window_x) * $dbu)}] [expr {int(($y0 - $::window_y) * $dbu)}] \
      [expr {int(($x1 + $::window_x) * $dbu)}] [expr {int(($y1 + $::window_y) * $dbu)}]]
    set cells [cells_near {*}$window]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      if {[dict get $before [$inst getName]] ne [list $x $y]} continue
      set box [$inst getBBox]
      set step [expr {$::move_sites * $site_width}]
      if {([$box xMin] + [$box xMax]) / 2 < $centre} {
        set step [expr {-$step}]
      }
      $inst setLocation [expr {$x + $step}] $y
      incr moved
    }
    puts [format "mend: %s, %s marker at (%.3f, %.3f), %d cells beside it" $label $layer $x0 $y0 [llength $cells]]
  }

  # Legalize with every cell that may not move held in place
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![movable $inst]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set shifted {}
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
      lappend shifted $inst
    }
  }
  puts "mend: $label moves $moved cells and placement [llength $shifted] in all"
  return $shifted
}

# Route in detail, removing the wires of each net whose pin the router cannot reach
# The error carries only its code, so the pin is read from the router's output.
proc route_again {report args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    file delete -force $report
    if {![catch {tee -variable output [list detailed_route -output_drc $report {*}$args]} message]} {
      return
    }
    set stuck ""
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set stuck $pin
    }
    if {![string match *DRT-1231* $message] || $stuck eq ""} {
      error "mend: router stopped: $message"
    }
    set iterm [$block findITerm $stuck]
    if {$iterm eq "NULL"} {
      error "mend: router stopped at $stuck"
    }
    puts "mend: attempt $attempt, router stopped at $stuck, its net's wires removed"
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  error "mend: router stopped six times"
}

# Clear what a routing leaves, in the session that routed it, and return the violations left
# Cells beside each marker move, their nets lose their wires, and the router runs again on the routed layout, as
# it does after each antenna round. Loaded in a new session instead, run 47's and run 52's layouts stopped the
# router on pins that it had connected (DRT-1231) and ended such reroutes with 194 and 758 violations.
proc mend_in_session {report rounds args} {
  set block [ord::get_db_block]
  set markers [read_markers $report]
  for {set round 1} {[llength $markers] > 0 && $round <= $rounds} {incr round} {
    set previous [llength $markers]
    global_route -start_incremental
    set shifted [move_beside $markers "in-session round $round"]
    set ripped {}
    foreach inst $shifted {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $ripped $net] >= 0} continue
        lappend ripped $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    puts "mend: in-session round $round removes the routes of [llength $ripped] nets"
    global_route -end_incremental -allow_congestion
    route_again $report {*}$args
    set markers [read_markers $report]
    puts "mend: in-session round $round leaves [llength $markers] violations, $previous before"
  }
  return [llength $markers]
}
