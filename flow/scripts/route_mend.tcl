# Routing repair by cell moves

# Runs 43 and 46 held a few violations through their last iterations where dense logic meets a column of the
# grid's M2 to M5 via stacks, with signal wires shorted to the stacks' M4 pads. The stage follows the hold stage,
# whose routing is the last, and reads the report of the layout it loads.
source $::env(FLOW_ROOT)/flow/scripts/corners.tcl
load_stage 5_3_hold.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Window around a marker, and how far each cell in it moves
set window_x 1.5
set window_y 0.54
set move_sites 12
set wide_net 16
set max_rounds 1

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
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    if {[movable $inst]} {
      lappend found $inst
    }
  }
  return $found
}

set route_args [list -droute_end_iter 40 -verbose 1]
set report $flow_build/reports/5_3_hold_drc.rpt
set markers [read_markers $report]
puts "mend: [llength $markers] violations after routing"

for {set round 1} {[llength $markers] > 0 && $round <= $max_rounds} {incr round} {

  # Record where every cell stands
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }

  # Move the cells beside each marker away from its centre
  # A cell left of the centre moves left and one right of it moves right, so the space over the marker opens.
  global_route -start_incremental
  set moved 0
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 layer
    set centre [expr {int(($x0 + $x1) / 2.0 * $dbu)}]
    set window [list [expr {int(($x0 - $window_x) * $dbu)}] [expr {int(($y0 - $window_y) * $dbu)}] \
      [expr {int(($x1 + $window_x) * $dbu)}] [expr {int(($y1 + $window_y) * $dbu)}]]
    set cells [cells_near {*}$window]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      if {[dict get $before [$inst getName]] ne [list $x $y]} continue
      set box [$inst getBBox]
      set step [expr {$move_sites * $site_width}]
      if {([$box xMin] + [$box xMax]) / 2 < $centre} {
        set step [expr {-$step}]
      }
      $inst setLocation [expr {$x + $step}] $y
      incr moved
    }
    puts [format "mend: round %d, %s marker at (%.3f, %.3f), %d cells beside it" $round $layer $x0 $y0 [llength $cells]]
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

  # Find every cell that placement moved
  set shifted {}
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] eq [$inst getLocation]} continue
    lappend shifted $inst
  }
  puts "mend: round $round moves $moved cells and placement [llength $shifted] in all"

  # Remove every signal route
  # The router stops on a routed database (DRT-1231, a pin with no access point, on run 46's layout loaded
  # with nothing changed), so the design is routed again from its global routes.
  set ripped 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  puts "mend: round $round removes the routes of $ripped nets"

  # Route the moved cells' nets globally, then the design in detail
  # Congestion is allowed here as in the other incremental routes. On run 48 the global router stopped
  # (GRT-0232) on the nets of 14 moved cells at copy bank 1's pin edge, and the detailed router that follows
  # routes every net again in any case.
  global_route -end_incremental -allow_congestion
  set report $flow_build/reports/5_4_mend_drc_$round.rpt
  file delete -force $report
  detailed_route -output_drc $report {*}$route_args
  set previous [llength $markers]
  set markers [read_markers $report]
  puts "mend: round $round leaves [llength $markers] violations, $previous before"
}

# Report antennas
# Diodes are not added here, since placing them would need another routing pass on a routed database.
check_antennas -report_file $flow_build/reports/5_4_mend_antenna.txt
file copy -force $report $flow_build/reports/5_4_mend_drc.rpt
puts "mend: [llength $markers] routing violations left"
if {![design_is_routed]} {
  error "mend: some nets are not routed"
}

save_stage 5_4_mend.odb
