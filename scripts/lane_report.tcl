# Per-lane report

set corner $::env(LANE_CORNER)
if {$corner ni {SS FF}} {
  error "lane_report: LANE_CORNER must be SS or FF, not $corner"
}
set report_file $::env(LANE_REPORT)
puts "lane_report: $::env(LANE_DB) at $corner"

# Read one corner only
# With two corners loaded, a generated clock's latency mixes them, and tck is one.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(LANE_DB)

# Read the constraints over the parasitics
# The port budgets count from the register nearest the mean arrival as the constraints are read, so the
# parasitics come first, and once more after the port loads.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  set parasitics [list read_spef $::env(LANE_SPEF)]
  set label "SPEF $::env(LANE_SPEF)"
} else {
  set parasitics {estimate_parasitics -placement}
  set label "placement estimate"
}
{*}$parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
{*}$parasitics
report_worst_slack -max -digits 1

proc mid_arrival {pin edge} {
  return [expr {([get_property $pin arrival_max_$edge] + [get_property $pin arrival_min_$edge]) / 2}]
}

proc worst_slack {delay what args} {
  set path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $path] == 0} {
    error "lane_report: no $delay path for $what"
  }
  return [get_property $path slack]
}

set lines {}
set failures {}
lappend lines "Lane report at $corner, [file tail $::env(LANE_DB)], $label"
lappend lines ""

# Measure each read lane
# The window is the PHY's, so the flops are judged against the rck pin and the input delays of the SDC.
lappend lines [format "%-6s %9s %9s %9s %9s %9s %9s" lane flops "setup ps" "hold ps" "skew ps" "ins. min" "ins. max"]
for {set lane 0} {$lane < 2} {incr lane} {
  puts "lane_report: read lane $lane"
  set port [sta::find_pin rck$lane]
  set origin [mid_arrival $port rise]
  set flops [get_cells -quiet "u_rd_lane$lane.capture_data* u_rd_lane$lane.capture_valid*"]
  set clocks [get_pins -of_objects $flops -filter "is_register_clock == 1"]
  if {[llength $clocks] != 289} {
    error "lane_report: read lane $lane has [llength $clocks] capture flops, not 289"
  }
  set arrivals [lmap pin $clocks {expr {[mid_arrival $pin rise] - $origin}}]
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set inputs [get_ports "phy_rd${lane}_data* phy_rd${lane}_valid"]
  set setup [worst_slack max "read lane $lane" -from $inputs]
  set hold [worst_slack min "read lane $lane" -from $inputs]
  lappend lines [format "rd%-4d %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $lane [llength $clocks] $setup $hold \
    [expr {$last - $first}] $first $last]
  if {$setup < 0 || $hold < 0} { lappend failures "read lane $lane misses the window" }
  if {$last - $first > 60} { lappend failures "rck$lane skew over 60 ps" }
  if {$last > 250} { lappend failures "rck$lane insertion over 250 ps" }
}
lappend lines ""

# Measure each write lane
# The offset is the data edge minus the tck edge at the pins, midway between early and late.
lappend lines [format "%-6s %9s %9s %9s %9s %9s %9s" lane bits "setup ps" "hold ps" "off. min" "off. max" "launch"]
for {set lane 0} {$lane < 2} {incr lane} {
  puts "lane_report: write lane $lane"
  set tck [mid_arrival [sta::find_pin tck$lane] rise]
  set ports [get_ports "phy_wr${lane}_data* phy_wr${lane}_valid"]
  if {[llength $ports] != 289} {
    error "lane_report: write lane $lane has [llength $ports] bits, not 289"
  }
  set offsets {}
  set worst {}
  foreach port $ports {
    foreach edge {rise fall} {
      set offset [expr {[mid_arrival [sta::find_pin [get_full_name $port]] $edge] - $tck}]
      lappend offsets $offset
      if {$worst eq "" || abs($offset + 10) > abs([lindex $worst 0] + 10)} {
        set worst [list $offset [get_full_name $port] $edge]
      }
    }
  }
  set launch {}
  foreach pin [get_pins -of_objects [get_cells u_wr_lane$lane.*] -filter "is_register_clock == 1"] {
    lappend launch [mid_arrival $pin rise]
  }
  set setup [worst_slack max "write lane $lane" -to $ports]
  set hold [worst_slack min "write lane $lane" -to $ports]
  lappend lines [format "wr%-4d %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $lane [llength $ports] $setup $hold \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {[tcl::mathfunc::max {*}$launch] - [tcl::mathfunc::min {*}$launch]}]]
  lappend lines [format "       worst bit %s (%s), offset %.1f ps" {*}[lrange $worst 1 2] [lindex $worst 0]]
  if {$setup < 0 || $hold < 0} { lappend failures "write lane $lane misses the tck window" }
}
lappend lines ""

# Measure every clock over its register clock pins, with the SRAM pins on core_clk
puts "lane_report: clocks"
lappend lines [format "%-8s %7s %9s %9s %9s %9s" clock sinks "ins. min" "ins. max" "mean" "skew ps"]
foreach clock {core_clk rck0 rck1 hclk} {
  set origin [mid_arrival [sta::find_pin $clock] rise]
  set cells [get_cells [all_registers -edge_triggered -clock $clock] -filter "ref_name !~ ICG*"]
  set pins [get_pins -of_objects $cells -filter "is_register_clock == 1"]
  if {$clock eq "core_clk"} {
    set pins [concat $pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"]]
  }
  set arrivals [lmap pin $pins {expr {[mid_arrival $pin rise] - $origin}}]
  if {[llength $arrivals] == 0} {
    error "lane_report: $clock reaches no register"
  }
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  lappend lines [format "%-8s %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $arrivals] $first $last \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$last - $first}]]
}
lappend lines ""

# Report the worst slack of every path group
puts "lane_report: path groups"
lappend lines [format "%-8s %9s %9s" group "setup ps" "hold ps"]
foreach group {core_clk rck0 rck1 hclk tck0 tck1} {
  set slacks {}
  foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1]
    if {[llength $path]} {
      lappend slacks [format %9.1f [get_property $path slack]]
    } else {
      lappend slacks [format %9s none]
    }
  }
  lappend lines [format "%-8s %s %s" $group {*}$slacks]
}
lappend lines ""
lappend lines "Read lanes: setup and hold slack of phy_rd<s> into the capture flops, rck skew and insertion"
lappend lines "over the 289 capture flops from the rck pin. Write lanes: setup and hold slack of phy_wr<s>"
lappend lines "against tck<s>, data minus tck at the pins over both edges of every bit, and the launch-flop skew."
lappend lines "Clocks: arrivals midway between early and late, from the clock pin."
if {[llength $failures]} {
  lappend lines "FAIL: [join $failures {, }]"
} else {
  lappend lines "PASS"
}

set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
