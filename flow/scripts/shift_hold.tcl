# Hold repair in the shift mode

source $::env(FLOW_ROOT)/flow/scripts/corners.tcl
load_stage 5_1_grt.odb

# Read the shift constraints over the global routes
# The port budgets count from the register nearest the mean arrival as the constraints are read, so the parasitics
# come first, and once more after the port loads.
source $::env(FLOW_ROOT)/flow/scripts/wire_rc.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
puts "constraints: $::env(SDC_SHIFT)"
tee -variable sdc_log [list read_sdc $::env(SDC_SHIFT)]
if {[regexp -line {STA-\d+.*not found} $sdc_log]} {
  error "constraints name objects that do not exist"
}
set_propagated_clock [all_clocks]

# Hold scan_en at the scan flops alone
# With SE held at 1 the timer passes no rising edge through a clock gate, which leaves the read-lane FIFO registers
# untimed here where sign-off times them. In run 45 the read-lane inputs then missed hold at FF by 4.3 ps in sign-off.
# The gates' SE pins are left free and their checks false, because sign-off holds them at 1.
set clock_gates [get_cells -filter "ref_name =~ ICG*"]
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set_false_path -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
set_flow_dont_use
estimate_parasitics -global_routing
puts "shift hold: before repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Repair hold in shift with the hold buffers
# The shift mode times the read lanes' inputs from the mean rck arrival with no minimum delay, about 100 ps ahead of
# the functional window at FF, so they need hold buffers that the functional repair never asks for. Run 21 missed
# hold there by 19.0 ps at FF. On run 22's global routes this repair met them with 119 cells, and the functional
# setup and hold read as before.
# Run 46's repair met every endpoint with 5 ps to spare, but placing its 160 cells (up to 4 um of movement) left two
# read-lane inputs at -3.4 ps, so a second pass repairs what placement cost.
# The detailed routes then took up to 5.7 ps more from these paths (run 47 read phy_rd1_data[240] at -0.7 ps at FF
# in sign-off after 5 ps here), so the repair leaves 10 ps, and a second pass runs where placement left less than 8.
set hold_margin 10.0
for {set pass 1} {$pass <= 2} {incr pass} {
  set_dont_use *_ASAP7_75t_SL
  unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 85 -max_buffer_percent 1} error]} {
    if {![string match *RSZ-0060* $error]} {
      error $error
    }
    puts "shift hold: repair stopped at its buffer bound"
  }
  unset_dont_use *_ASAP7_75t_SL
  set_flow_dont_use

  # Place and route the new cells
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  check_placement -verbose

  estimate_parasitics -global_routing
  puts "shift hold: after repair pass $pass"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_margin - 2.0} break
}

save_stage 5_1_grt.odb
