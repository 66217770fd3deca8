# Global routing and repair

source $::env(FLOW_ROOT)/flow/scripts/corners.tcl
load_stage 4_2_cts_repair.odb
read_tree_constraints
set_flow_dont_use
exclude_write_lanes

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve track share per layer
# M2 and M3 carry the cell pins and keep a quarter and a fifth of their tracks for the detailed router's pin access.
# M4 to M7 reach no cell pin, so they keep only 5%. With 0.45, 0.35 and 0.2 the placed design of run 12 left 17,771
# overflowed edges in one column at directory way 3 and copy bank 0, with these 3,023.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.05

# Route, leaving congested edges in place
# A run with overflow goes on to detailed routing so that every failure is known, and the overflow is reported.
set congestion $flow_build/reports/5_1_congestion.rpt
tee -variable route_log [list global_route -congestion_report_file $congestion -allow_congestion \
  -congestion_iterations 10 -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "grt: no congestion table in the router's output"
}
puts "grt: overflow $overflow"
reread_tree_constraints {estimate_parasitics -global_routing}
puts "grt: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Keep the nets into the write lanes' fixed cells as they are
# The tck gates and the lane output cells are dont_touch, and slew repair stops (RSZ-3006) when it tries to put a
# buffer in front of one of them.
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}

# Repair on routed parasitics only once the routes are free of overflow
# Routes detour around overflow and misstate the parasitics. With 5,535 overflowed edges (run 12) one leaf level of
# the copy staging clock detoured through the congested column and read 213 ps, and repair would have answered with
# hold buffers on 256 paths.
if {$overflow == 0} {

  # Repair slew and capacitance, and put repeaters on nets over 150 um
  # Run 21's extraction read up to 332 ps of slew (limit 320 ps) at eight output buffers that drive about 190 um of
  # wire to host_rsp_rdata pins, which repair on the global-route parasitics had left alone.
  repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 150
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion

  # Time the rerouted nets before repairing timing
  # Without this the buffers of the slew repair kept placement estimates, and run 17's slack moved by 5 ps.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 5 -max_utilization 85 -skip_last_gasp

  # Repair hold on the routed parasitics, in rounds of bounded size
  # The tree stage meets hold on placement estimates, but run 19's global routes still read 54 ps of hold misses.
  # Run 18's repair here, with thousands more misses, was stopped after 55 minutes, so each round stops at 1% of the
  # instances in buffers (RSZ-0060), and at most four rounds run.
  set_dont_use *_ASAP7_75t_SL
  unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
  for {set round 1} {$round <= 4} {incr round} {
    if {![catch {repair_timing -hold -hold_margin 10 -max_utilization 85 -max_buffer_percent 1} error]} {
      break
    }
    if {![string match *RSZ-0060* $error]} {
      error $error
    }
    puts "grt: hold round $round stopped at its buffer bound"
  }
  unset_dont_use *_ASAP7_75t_SL
  set_flow_dont_use
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
} else {
  puts "grt: repair skipped, $overflow overflow"
}

# Report routed timing and overflow
# Antenna repair drops the routes' parasitics (EST-0005), so the report is made ahead of it.
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
set file [open $flow_build/reports/5_1_grt_timing.txt a]
puts $file "overflow $overflow"
close $file

# Repair antennas on the global routes where the check finds any
if {[check_antennas -report_file $flow_build/reports/5_1_antenna.txt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

save_stage 5_1_grt.odb
