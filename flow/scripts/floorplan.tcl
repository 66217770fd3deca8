# Floorplan and macros

source $::env(FLOW_ROOT)/flow/scripts/load.tcl

# Read the netlist
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design hpp
read_constraints

# Sum cell area with scan flops
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[regsub {^DFFHQN} $name SDFH scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: %d flops, cell area %.0f um2 with scan, macro area %.0f um2" \
  $flop_count $cell_area $macro_area]

# Read macro sizes from the LEF
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Core outline, fixed at RTL freeze
# The frozen netlist has 10,881 um2 of cells with scan and 13,247 um2 of macros, which at 56 percent and 1.6:1 gives
# 262.440 x 164.160 um (the height in whole rows of 0.54 um, the width in 0.108 um steps). The outline stays fixed
# from here, and the utilization follows the netlist.
lassign [master_size fakeram_256x128] dir_width dir_height
lassign [master_size fakeram7_64x256] copy_width copy_height
lassign [master_size fakeregfile_128x64] file_width file_height
set lane_top 20.016
set copy_top [expr {$lane_top + $copy_height}]
set core_width 262.440
set core_height 164.160
set block_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, aspect %.2f, %.1f percent utilization" \
  $core_width $core_height [expr {$core_width / $core_height}] [expr {100.0 * $block_utilization}]]

# Leave four rows of margin so that the outer rails get their vias and the pins
# stay clear of the core grid.
set margin 1.08
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Record the utilization for the floorplan check
odb::dbDoubleProperty_create [ord::get_db_block] floorplan_utilization $block_utilization

# Find macros by master and index
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# Region edges
set strip_width 14.0
set host_bottom [expr {$core_height - 14.0}]
set channel 6.5

# Place the macros
# Places are given from the core origin. Each origin is snapped to the M4 pitch
# in y, where the macro pins sit, and never moves past the core's top edge.
set macro_places {}
proc put_macro {inst x y orient} {
  set x [expr {round(($::margin + $x) * 1000) / 1000.0}]
  set y [expr {floor(($::margin + $y) / 0.048 + 0.5) * 0.048}]
  set top [expr {$::margin + $::core_height - [lindex [master_size [[$inst getMaster] getName]] 1]}]
  if {$y > $top + 1e-6} {
    set y [expr {floor($top / 0.048) * 0.048}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend ::macro_places [list [$inst getName] $x $y $orient]
}

# Put the directory ways flush north, pins east into their channels
for {set way 0} {$way < 4} {incr way} {
  set inst [find_macro fakeram_256x128 "u_lookup\\..*\\\[$way\\\]\\..*u_dir_ram"]
  set x [expr {$strip_width + $way * ($dir_width + $channel)}]
  put_macro $inst $x [expr {$core_height - $dir_height}] MY
}
set directory_east [expr {$strip_width + 4 * ($dir_width + $channel)}]

# Put copy pair 0 back to back flush with the west strip, pair 1 flush east with a pin channel
set pair_gap 8.0
set pair0_x $strip_width
set pair1_x [expr {$core_width - 2 * $copy_width - $pair_gap}]
set copy_places [list \
  [list $pair0_x R0] \
  [list [expr {$pair0_x + $copy_width}] MY] \
  [list $pair1_x R0] \
  [list [expr {$core_width - $copy_width}] R0]]
for {set bank 0} {$bank < 4} {incr bank} {
  set inst [find_macro fakeram7_64x256 "u_migrate\\..*\\\[$bank\\\]\\..*u_copy_ram"]
  lassign [lindex $copy_places $bank] x orient
  put_macro $inst $x $lane_top $orient
}

# Put the check-bit file above the copy buffer, west of pair 1
set inst [find_macro fakeregfile_128x64 {u_migrate\..*u_check_ram}]
put_macro $inst [expr {$pair1_x - $file_width - $channel}] [expr {$copy_top + $channel}] R0

# Put the sketch rows above the copy buffer, east of the directory
set sketch_y [expr {($copy_top + $host_bottom - $file_height) / 2.0}]
for {set row 0} {$row < 4} {incr row} {
  set inst [find_macro fakeregfile_128x64 "u_sketch\\..*\\\[$row\\\]\\..*u_counter_ram"]
  set x [expr {$directory_east + $channel + $row * ($file_width + $channel)}]
  put_macro $inst $x $sketch_y R0
}

# Check macro boxes
# A macro closer to an edge than one row counts as flush.
set edge_rule 14.0
set flush 0.27
set boxes {}
foreach place $macro_places {
  set inst [$block findInst [lindex $place 0]]
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [lindex $place 3] \
    [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
    [expr {[$box xMax] / double($dbu) - $margin}] [expr {[$box yMax] / double($dbu) - $margin}]]
}
foreach box $boxes {
  lassign $box name orient llx lly urx ury
  foreach gap [list $llx $lly [expr {$core_width - $urx}] [expr {$core_height - $ury}]] {
    if {$gap < -0.001 || ($gap >= $flush && $gap < $edge_rule)} {
      error "floorplan: $name is [format %.3f $gap] um from a core edge"
    }
  }
  foreach other $boxes {
    lassign $other other_name - other_llx other_lly other_urx other_ury
    if {$other_name eq $name} continue
    if {$llx < $other_urx && $other_llx < $urx && $lly < $other_ury && $other_lly < $ury} {
      error "floorplan: $name overlaps $other_name"
    }
  }
  puts [format "macro: %-48s %-4s %8.3f %8.3f %8.3f %8.3f" $name $orient $llx $lly $urx $ury]
}

# Insert taps and cut rows around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

save_stage 2_1_floorplan.odb
