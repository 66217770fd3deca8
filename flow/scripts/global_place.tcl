# Global placement

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 2_4_pins.odb
read_constraints
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Hold each subchannel's lane registers in its half of the lane band
# The read window leaves about 190 ps from pin to capture flop. Only the registers keep
# their unit's name after flat synthesis, so only they join the groups.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set half [expr {[$core dx] / 2}]
set band_top [expr {[$core yMin] + int(20.0 * $dbu)}]
for {set sub 0} {$sub < 2} {incr sub} {
  set region [odb::dbRegion_create $block lane$sub]
  $region setRegionType INCLUSIVE
  set west [expr {[$core xMin] + $sub * $half}]
  odb::dbBox_create $region $west [$core yMin] [expr {$west + $half}] $band_top
  set group [odb::dbGroup_create $region lane$sub]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_(rd|wr)_lane$sub\\." [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "place: $members cells in lane band $sub"
}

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

# Place for timing and routability
global_placement -timing_driven -routability_driven -density 0.60 -skip_io

# Drop the lane regions once the lanes are placed
# The detailed placer keeps every other cell out of a region, and port and repair
# buffers belong to no group, so the regions would stop legalization.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

save_stage 3_1_gplace.odb
