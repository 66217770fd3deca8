# Two-corner session after the tree

set flow_build $::env(FLOW_BUILD)

# Read SS and FF
define_corners slow fast
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

proc load_stage {name} {
  puts "load: $name"
  read_db $::flow_build/$name
}

proc save_stage {name} {
  puts "save: $name"
  write_db $::flow_build/$name
}

# Read the constraints with the tree built, failing on names that match nothing
# scan_en is left free with the shift budget, as in the stages before the tree.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  puts "constraints: $::env(SDC_FUNC)"
  tee -variable sdc_log [list read_sdc $::env(SDC_FUNC)]
  if {[regexp -line {STA-\d+.*not found} $sdc_log]} {
    error "constraints name objects that do not exist"
  }
  unset_case_analysis [get_ports scan_en]
  set_max_delay 7000 -from [get_ports scan_en]
  source $::env(FLOW_ROOT)/flow/scripts/wire_rc.tcl
  set_propagated_clock [all_clocks]
}

# Read the constraints again over the parasitics
# The port budgets count from the register that at_mean_arrival finds nearest the mean clock arrival as the constraints
# are read. Read with no parasitics loaded, run 38's final layout chose u_rd_lane1.beat_data[1], 16 ps from the
# register that sign-off chooses with its SPEF loaded, and timed the hold of scan_in[10] at -26.6 ps where sign-off read
# -12.3 ps. The parasitics are given once more after the constraints, because the port loads that they set are not timed
# until then.
proc reread_tree_constraints {parasitics} {
  {*}$parasitics
  read_tree_constraints
  {*}$parasitics
}

# Leave the write lanes out of repair
# With two corners loaded, tck takes latency from both corners and its hold reads about 140 ps short. The lanes are
# balanced in the tree step and judged one corner at a time by the lane report.
proc exclude_write_lanes {} {
  set_false_path -to [get_ports {phy_wr0_* phy_wr1_*}]
}

proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
}

# Write worst slack of both corners, TNS and design-rule misses
proc report_stage_timing {name} {
  set path $::flow_build/reports/${name}_timing.txt
  file mkdir [file dirname $path]
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1 > $path
  report_tns -digits 1 >> $path
  report_worst_slack -min -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_checks -path_delay max -group_path_count 3 -format end >> $path
  report_checks -path_delay min -group_path_count 3 -format end >> $path
  report_checks -path_delay max -digits 1 >> $path
}
