# Detailed placement and placed reports

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 3_3_repair.odb
read_constraints
set_flow_dont_use

# Legalize
detailed_placement

# Recover the setup lost in legalization
# The write-lane outputs stay out of repair until the lane tree exists.
set write_ports [get_ports {phy_wr0_* phy_wr1_*}]
estimate_parasitics -placement
set_false_path -to $write_ports
repair_timing -setup -setup_margin 0 -max_utilization 80
unset_path_exceptions -to $write_ports

# Mend the slews that sizing for setup left
set_dont_use *_ASAP7_75t_SL
repair_design
unset_dont_use *_ASAP7_75t_SL
set_flow_dont_use

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing at SS
set reports $flow_build/reports
set timing $reports/3_4_timing.txt
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
foreach group {core_clk rck0 rck1 hclk tck0 tck1} {
  report_checks -path_delay max -path_group $group -format end -group_path_count 5 -digits 1 >> $timing
}
foreach group {core_clk tck1} {
  report_checks -path_delay max -path_group $group -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Sum slack by clock group
# The write-lane groups are judged only after the lane tree.
set by_group {}
foreach group {core_clk rck0 rck1 hclk tck0 tck1} {
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $group -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack >= 0} break
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  lappend by_group [format "%-9s worst %8.1f ps  total %10.1f ps  failing endpoints %d" \
    $group $worst $total $failing]
}
puts "place: slack by group\n[join $by_group \n]"

# Count cells without fill, decap and taps
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [format "placed cells %d, SLVT %.1f percent, cell area %.0f um2, utilization %.1f percent" \
  $cells [expr {100.0 * $slvt / $cells}] $cell_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts "place: $summary"
set file [open $reports/3_4_summary.txt w]
puts $file $summary
puts $file [join $by_group \n]
close $file

if {$slvt > 0.25 * $cells} {
  error "place: SLVT cells exceed a quarter of the cells"
}

save_stage 3_4_dplace.odb
