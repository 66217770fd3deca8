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

# Close the free sites of the lane-stack rows to every other cell
# Run 43's detailed routing stuck above the write-lane 0 pins, where other cells had filled the stack rows to about
# 92%. The blockages stay in the database, so the tree, repair and hold stages keep out of those rows as well.
set band_top [tcl::mathfunc::max {*}[lmap inst $lane_cells {[$inst getBBox] yMax}]]
set gaps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $band_top} continue
  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
    if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
    lappend spans [list [$box xMin] [$box xMax]]
  }
  set next [$row_box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left > $next} {
      odb::dbBlockage_create $block $next [$row_box yMin] $left [$row_box yMax]
      incr gaps
    }
    set next [expr {max($next, $right)}]
  }
  if {$next < [$row_box xMax]} {
    odb::dbBlockage_create $block $next [$row_box yMin] [$row_box xMax] [$row_box yMax]
    incr gaps
  }
}
puts "place: $gaps gaps closed in the lane rows up to y [expr {$band_top / 1000.0}] um"

# Place for timing and routability
# No region holds the read lanes' registers in the lane band. With two such regions, placement in run 16 diverged
# and fell back to a snapshot at 23% overflow, which detailed placement then had to spread.
global_placement -timing_driven -routability_driven -density 0.60 -skip_io
foreach inst $lane_cells {
  $inst setPlacementStatus PLACED
}

save_stage 3_1_gplace.odb
