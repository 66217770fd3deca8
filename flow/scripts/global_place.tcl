# Global placement

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 2_4_pins.odb
read_constraints
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]

# Rebuild the buffering from placement
remove_buffers
buffer_ports

# Build fanout trees on wide nets before placing
# Buffering after placement strings a wide net into one long chain, and gain buffering
# on every net doubles the logic depth of ordinary paths.
set wide_fanout 24
set narrow {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] + [$net getBTermCount] <= $wide_fanout} {
    $net setDoNotTouch 1
    lappend narrow $net
  }
}
set_dont_use *_ASAP7_75t_SL
repair_design -pre_placement
foreach net $narrow {
  $net setDoNotTouch 0
}
unset_dont_use *_ASAP7_75t_SL
set_flow_dont_use

# Stack the write-lane bits at their pins and hold them there while placing
# Left free, the launch flops of run 16 gathered at one end of each half, the write data and the copy staging
# followed them, and the tree stage then moved the flops to their pins, up to 130 um away.
source $::env(FLOW_ROOT)/flow/scripts/lane_columns.tcl
set lane_cells {}
for {set lane 0} {$lane < 2} {incr lane} {
  set bits [lane_bits $lane]
  stack_lane_bits $bits $lane
  foreach bit $bits {
    lappend lane_cells {*}[lrange $bit 1 end]
  }
}
foreach inst $lane_cells {
  $inst setPlacementStatus FIRM
}
puts "place: [llength $lane_cells] write-lane cells stacked at their pins"

# Close the free sites of a row between two x positions with placement blockages
proc close_free_sites {row x_min x_max boxes} {
  set block [ord::get_db_block]
  set row_box [$row getBBox]
  set spans {}
  foreach box $boxes {
    lassign $box left bottom right top
    if {$bottom >= [$row_box yMax] || $top <= [$row_box yMin]} continue
    if {$right <= $x_min || $left >= $x_max} continue
    lappend spans [list $left $right]
  }
  set gaps 0
  set next $x_min
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left > $next} {
      odb::dbBlockage_create $block $next [$row_box yMin] $left [$row_box yMax]
      incr gaps
    }
    set next [expr {max($next, $right)}]
  }
  if {$next < $x_max} {
    odb::dbBlockage_create $block $next [$row_box yMin] $x_max [$row_box yMax]
    incr gaps
  }
  return $gaps
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Close the free sites of the lane-stack rows to every other cell
# Run 43's detailed routing stuck above the write-lane 0 pins, where other cells had filled the stack rows to about
# 92%. The blockages stay in the database, so the tree, repair and hold stages keep out of those rows as well.
set band_top [tcl::mathfunc::max {*}[lmap inst $lane_cells {[$inst getBBox] yMax}]]
set gaps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $band_top} continue
  incr gaps [close_free_sites $row [$row_box xMin] [$row_box xMax] $placed]
}
puts "place: $gaps gaps closed in the lane rows up to y [expr {$band_top / 1000.0}] um"

# Keep cells out of each copy bank's lower pin corner
# Runs 46 and 47 held their last routing violations on the M4 pads of the via column 4.5 um inside copy bank 1's
# lower east corner, 3 to 5 um below the bank, where the bank's pin nets turn down into the lane band. Run 48 kept a
# strip over that column free and its last violations moved to the next column, 0.75 um outside the pin edge. The
# block now runs from the inner column to 2.4 um past the pin edge, 8 um down from the bank. The tap cells in it
# stay, since a blockage over a placed cell fails the legalizer's row check.
set dbu [$block getDbUnitsPerMicron]
set strip_half [expr {round(1.2 * $dbu)}]
set corner_reach [expr {round(2.4 * $dbu)}]
set corner_depth [expr {round(8.0 * $dbu)}]
set columns {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M3"} {
        lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
}
set columns [lsort -integer -unique $columns]
set corners 0
foreach inst [$block getInsts] {
  if {![string match *u_copy_ram.u_macro [$inst getName]]} continue
  set box [$inst getBBox]
  set pin_x 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr pin_count
  }
  set east_pins [expr {$pin_x / $pin_count > ([$box xMin] + [$box xMax]) / 2}]
  set inside {}
  foreach x $columns {
    if {$x > [$box xMin] && $x < [$box xMax]} {
      lappend inside $x
    }
  }
  set column [expr {$east_pins ? [lindex $inside end] : [lindex $inside 0]}]
  foreach x $columns {
    if {abs($x - $column) < $strip_half && abs($x - $column) > 0} {
      set column [expr {($x + $column) / 2}]
      break
    }
  }
  if {$east_pins} {
    set x_min [expr {$column - $strip_half}]
    set x_max [expr {[$box xMax] + $corner_reach}]
  } else {
    set x_min [expr {[$box xMin] - $corner_reach}]
    set x_max [expr {$column + $strip_half}]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] - $corner_depth || [$row_box yMax] > [$box yMin]} continue
    if {[$row_box xMax] <= $x_min || [$row_box xMin] >= $x_max} continue
    close_free_sites $row [expr {max($x_min, [$row_box xMin])}] [expr {min($x_max, [$row_box xMax])}] $placed
  }
  puts [format "place: x %.2f to %.2f um kept free below %s" [expr {double($x_min) / $dbu}] \
    [expr {double($x_max) / $dbu}] [$inst getName]]
  incr corners
}
if {$corners != 4} {
  error "place: $corners copy banks found, not 4"
}

# Place for timing and routability
# No region holds the read lanes' registers in the lane band. With two such regions, placement in run 16 diverged
# and fell back to a snapshot at 23% overflow, which detailed placement then had to spread.
global_placement -timing_driven -routability_driven -density 0.60 -skip_io
foreach inst $lane_cells {
  $inst setPlacementStatus PLACED
}

save_stage 3_1_gplace.odb
