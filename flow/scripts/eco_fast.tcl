# Timing ECO at the fast corner

# The find session balances the write lanes and mends hold at SS. This session loads the fast corner alone,
# with those swaps in place, and adds the swaps that FF needs: in func, a write-lane bit that reaches its pin
# too late gets a faster cell and a register input that misses hold slower ones; in shift, a read-lane input
# path that misses hold gets a slower one.
set flow_build $::env(FLOW_BUILD)
set mode $::env(ECO_MODE)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set eco_name $::env(ECO_NAME)
read_db $flow_build/$::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl
set swap_file $flow_build/reports/${eco_name}_swaps.txt
set lane_flop_names {}

# Setup margin of a late write-lane bit at FF, and the hold that its faster cell must leave at SS
# A flavour step moves a bit about 1.5 times as far at SS as at FF, so the SS hold is reckoned with twice the
# FF gain.
set lane_margin 0.5
set slow_ratio 2.0

# Hold that a read-lane input is given at FF in shift
set shift_hold_margin 2.0

# Hold that a register input is given at FF in func, and the setup at FF that a slower cell must leave
# A path with 500 ps of setup at FF has its SS delay inside the period, at about twice its FF delay.
set func_hold_margin 1.0
set func_setup_floor 500.0

# Apply the swaps found so far and record every master
puts "eco fast: [apply_swaps $swap_file] swaps applied"
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Read the routed wires and the mode's constraints
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
read_spef $flow_build/$eco_name.spef
set clock_tree_built 1
set sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
puts "constraints: $sdc"
read_sdc $sdc
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  set_max_delay 7000 -from [get_ports scan_en]
} else {

  # Hold scan_en at the scan flops alone, as the shift hold repair does
  set clock_gates [get_cells -filter "ref_name =~ ICG*"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  set_false_path -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}
set_propagated_clock [all_clocks]
read_spef $flow_build/$eco_name.spef
puts "eco fast: $mode at FF"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$mode eq "func"} {

  # Read each bit's slacks at SS
  set slow {}
  set file [open $flow_build/reports/${eco_name}_lanes_SS.txt]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line port setup hold
    dict set slow $port $hold
  }
  close $file

  # Give each late bit the faster cell that meets its setup with the least change
  set sped 0
  foreach port [get_ports {phy_wr0_* phy_wr1_*}] {
    set name [get_full_name $port]
    lassign [port_slacks $port] setup hold
    if {$setup >= $lane_margin} continue
    set output [port_driver $port]
    set inverter [driver_cell [get_pins -of_objects $output -filter "direction == input"]]
    set flop [driver_cell [get_pins -of_objects $inverter -filter "direction == input"]]
    set best {}
    foreach cell [list $output $inverter $flop] {
      set faster [faster_cell $cell]
      if {$faster eq ""} continue
      set master [get_lib_cells */[get_property $cell ref_name]]
      swap_cell $cell $faster
      lassign [port_slacks $port] trial_setup trial_hold
      swap_cell $cell $master
      set gain [expr {$trial_setup - $setup}]
      if {$gain <= 0.1 || $trial_hold < $lane_margin} continue
      if {[dict get $slow $name] - $slow_ratio * $gain < $lane_margin} continue
      set meets [expr {$trial_setup >= $lane_margin}]
      if {$best eq "" || $meets > [lindex $best 0] || ($meets == [lindex $best 0] && \
        ($meets ? $gain < [lindex $best 1] : $gain > [lindex $best 1]))} {
        set best [list $meets $gain $cell $faster]
      }
    }
    if {$best eq ""} {
      puts [format "eco fast: %s setup %.1f ps, no faster cell fits" $name $setup]
      continue
    }
    swap_cell [lindex $best 2] [lindex $best 3]
    lassign [port_slacks $port] setup hold
    puts [format "eco fast: %s setup %.1f ps, hold %.1f ps with %s" $name $setup $hold [get_full_name [lindex $best 2]]]
    incr sped
  }
  puts "eco fast: $sped write-lane bits made faster"

  # Slow the cells of register paths that miss hold
  # The find session mends hold at SS alone, and its setup swaps can take hold from a path at FF. In run 51
  # four register inputs missed hold at FF after the ECO. The lane flops keep their balanced flavours.
  foreach port [get_ports {phy_wr0_* phy_wr1_*}] {
    set inverter [driver_cell [get_pins -of_objects [port_driver $port] -filter "direction == input"]]
    lappend lane_flop_names [get_full_name [driver_cell [get_pins -of_objects $inverter -filter "direction == input"]]]
  }
  set endpoints [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] \
    {get_full_name [get_property $path endpoint]}]
  set mended 0
  foreach endpoint $endpoints {
    if {[string first / $endpoint] < 0} continue
    incr mended [mend_hold [sta::find_pin $endpoint] $func_hold_margin $func_setup_floor]
  }
  puts "eco fast: $mended swaps for hold in func"

} else {

  # Slow the read-lane input paths that miss hold
  # Their setup in func at SS has at least 90 ps (run 44), more than a flavour step costs, so the shift setup is
  # not asked.
  # The endpoints are named before any swap, which leaves the timer's paths stale.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $shift_hold_margin -group_path_count 200 \
    -endpoint_path_count 1] {
    if {[string match phy_rd* [get_full_name [get_property $path startpoint]]]} {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
  }
  set mended 0
  foreach endpoint $endpoints {
    incr mended [mend_hold [sta::find_pin $endpoint] $shift_hold_margin -1e9]
  }
  puts "eco fast: $mended swaps for hold in shift"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Add the new swaps to the file
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
    lappend swaps [list $name $master]
  }
}
set file [open $swap_file a]
if {[llength $swaps]} {
  puts $file [join $swaps \n]
}
close $file
puts "eco fast: [llength $swaps] swaps added"
