# Repair on the routed layout

source $::env(FLOW_ROOT)/flow/scripts/corners.tcl
load_stage 5_3_fill.odb
read_tree_constraints
set_flow_dont_use
exclude_write_lanes
set block [ord::get_db_block]

# Extract the routed parasitics and read them at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $flow_build/5_4_eco_input.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "eco: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Record every cell's master, place and nets
proc cell_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
  }]
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

global_route -start_incremental

# Drive the write-lane clock gates' enables through buffers beside them
# Repair leaves the inputs of a dont_touch cell alone, and the shared enable of both lanes read 650 ps of slew at
# the gates in run 17.
set enable_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set lane 0} {$lane < 2} {incr lane} {
  set gate [$block findInst "u_wr_lane${lane}.u_tck_gate.u_cell"]
  lassign [$gate getLocation] gate_x gate_y
  $gate setDoNotTouch 0
  foreach pin_name {ENA SE} {
    set iterm [$gate findITerm $pin_name]
    set source [$iterm getNet]
    set name wr_lane${lane}_gate_[string tolower $pin_name]
    set buffer [odb::dbInst_create $block $enable_buffer $name]
    set net [odb::dbNet_create $block $name]
    $source setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source
    $buffer setLocation $gate_x [expr {$gate_y + $row_height}]
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
  }
  $gate setDoNotTouch 1
}

# Repair slew and capacitance, then setup, then hold without SLVT
# Buffers are not removed, so that every changed net keeps a cell that shows the change. Hold repair is bounded,
# because at global routing in run 17 it kept adding buffers for 20 minutes with the worst endpoint 1.9 ps short.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -max_utilization 85 -skip_last_gasp -skip_buffer_removal -verbose
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 5 -max_utilization 85 -skip_buffer_removal -max_iterations 1500 -verbose
unset_dont_use *_ASAP7_75t_SL
set_flow_dont_use

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lrange [dict get $before $name] 0 1] eq [lrange [cell_state $inst] 0 1]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the nets on new, moved, resized or reconnected cells
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $changed cells changed on [dict size $touched] nets"

# Route the changed nets globally, then drop every signal wire
# Detailed routing over the kept wires lost the connection of 3,881 nets and crashed in run 17, so the whole block
# is routed again on the updated guides.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $flow_build/reports/5_4_congestion.rpt
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route again and repair antennas
set drc_report $flow_build/reports/5_4_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "eco: antenna repair round $round"
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $flow_build/reports/5_4_antenna.txt
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

# Fill the rows again
set fill_masters {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose

save_stage 5_4_eco.odb
