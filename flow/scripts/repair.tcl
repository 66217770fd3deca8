# Electrical and timing repair

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 3_2_stitch.odb
read_constraints
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Give each tied input its own tie cell
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1.0 $tie
}

# Drive wide macro fanouts from one buffer
# Each register-file write-mask select drives 16 pins in a line on the macro edge. Left to
# repair_design, such a net became a chain of 15 buffers in series, about 600 ps (run 23), so
# one buffer at the centre of the pins drives them instead. The SRAM clock pins are left to the
# tree step, which takes them off the clock net. Counted here, they put a buffer on core_clk
# whose output lost every load at the tree step, and it stayed as a dead load on a clock leaf
# (run 38).
set block [ord::get_db_block]
set fanout_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock] && ![$iterm isClocked]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] < 8} continue
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [$pin getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set name macro_fanout_$index
  set buffer [odb::dbInst_create $block $fanout_buffer $name]
  $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  incr index
}
puts "repair: $index macro fanout buffers"

# Repair slew, capacitance and fanout without SLVT
estimate_parasitics -placement
set_dont_use *_ASAP7_75t_SL
repair_design
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup, with SLVT allowed
# The write-lane outputs are left out until the lane tree exists, because with an
# ideal clock tck reaches its pin at 0 and no repair of the data side can meet it.
set_false_path -to [get_ports {phy_wr0_* phy_wr1_*}]
unset_dont_use *_ASAP7_75t_SL
set_flow_dont_use
repair_timing -setup -setup_margin 0 -max_utilization 80
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_3_repair.odb
