# Detailed routing and antenna repair

source $::env(FLOW_ROOT)/flow/scripts/corners.tcl
load_stage 5_1_grt.odb
read_tree_constraints
set_flow_dont_use
if {![grt::have_routes]} {
  error "route: 5_1_grt.odb holds no global routes"
}

# Mend the slews that hold repair left on the global routes
# Run 19's hold rounds put buffers ahead of wide fanout trees, whose inputs then read up to 738 ps of slew and setup
# -127.2 ps. On the same global routes this repair took setup to -75.3 ps and left no slew miss.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 150
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Bound the router while global routing leaves overflow
# The guides then cross full edges and the violations do not converge. Run 16 gave 94,104 and 55,214 violations in
# the first two iterations, 11 and 12 minutes each, and the third ran past 15 minutes, so such a pass keeps the
# first iteration's routes without antenna repair, to show every failure in the layout.
set grt_report [open $flow_build/reports/5_1_grt_timing.txt]
if {![regexp -line {^overflow (\d+)$} [read $grt_report] -> overflow]} {
  error "route: 5_1_grt_timing.txt gives no overflow"
}
close $grt_report
if {$overflow > 0} {
  set iterations 0
  set antenna_rounds 0
  puts "route: $overflow overflowed edges, so the first iteration only and no antenna repair"
} else {
  set iterations 40
  set antenna_rounds 3
}

# Route
# The router's late iterations only repeat a stuck solution. Run 41 held three violations from its 27th to its 50th
# iteration and run 43 eight from its 29th to its 40th, so 40 iterations end the stage about 25 minutes sooner.
set drc_report $flow_build/reports/5_2_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $iterations -verbose 1]
detailed_route {*}$route_args

# Repair antennas with diodes and reroute
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  incr round
  puts "route: antenna repair round $round"
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $flow_build/reports/5_2_antenna.txt

# Count what is left
set drc_count 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set drc_count [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "route: $drc_count routing violations after $round antenna rounds"
if {![design_is_routed]} {
  error "route: some nets are not routed"
}

save_stage 5_2_route.odb
