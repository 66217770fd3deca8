# Write-lane clock trees

# Each lane's launch flops and tck gate sit on one lane root at mid-lane. A single leaf net of 290 sinks
# over the 130 um lane reads 357 ps of slew and 90 ps of skew with the M5 estimate, so the root drives
# eight leaf buffers instead, and the derate then covers the root's wire and the leaves.
set lane_output [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set lane_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set lane_root [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set lane_leaf [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set enable_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set lane_leaves 8

# The flop and the inverter after its QN take about 50 ps more than the gate at SS, so the gate
# is clocked through two small buffers. Their size sets the offset, and was chosen at SS and FF.
set tck_delay [list [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lane_y [$core yMin]
set lane_roots {}

source $::env(FLOW_ROOT)/flow/scripts/lane_columns.tcl

for {set lane 0} {$lane < 2} {incr lane} {

  set bits [lane_bits $lane]
  set gate [$block findInst "u_wr_lane${lane}.u_tck_gate.u_cell"]
  set tck [$block findBTerm tck$lane]
  set tck_output [driver_cell [$tck getNet]]
  if {$gate eq "NULL" || [[[$tck_output findITerm A] getNet] getFirstOutput] ne [$gate findITerm GCLK]} {
    error "lane clocks: tck$lane is not driven by the lane gate through one buffer"
  }
  puts "lane clocks: write lane $lane, [llength $bits] bits"

  # Stack each bit at its pin
  stack_lane_bits $bits $lane

  # Drive the scan input of the next flop through its own buffer
  # The chain was stitched before the flops moved to their pins, and its wires would load QN unevenly.
  set scan_index 0
  foreach bit $bits {
    lassign $bit x flop
    set qn [[$flop findITerm QN] getNet]
    set scan_pins [lmap iterm [$qn getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
    if {[llength $scan_pins]} {
      set name wr_lane${lane}_scan_$scan_index
      set buffer [odb::dbInst_create $block $scan_buffer $name]
      set net [odb::dbNet_create $block $name]
      foreach iterm $scan_pins {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $qn
      place_at $buffer $x [expr {$lane_y + 3 * $row_height}]
      incr scan_index
    }
  }

  # Put the gate and its output buffer at the tck pin
  set box [$tck getBBox]
  set tck_x [expr {([$box xMin] + [$box xMax]) / 2}]
  $gate swapMaster $lane_gate
  $tck_output swapMaster $lane_output
  place_at $tck_output $tck_x $lane_y
  place_at $gate $tck_x [expr {$lane_y + 2 * $row_height}]

  # Drive the gate's enable and scan enable through buffers beside it
  # The gate is kept from repair, and so would the nets into it be. Run 17 read 828 ps of slew at the
  # enable, whose net crossed the lane from its register. Behind a buffer the long net can be repaired.
  foreach pin {ENA SE} {
    set iterm [$gate findITerm $pin]
    set source [$iterm getNet]
    set name wr_lane${lane}_tck_[string tolower $pin]
    set buffer [odb::dbInst_create $block $enable_buffer $name]
    set net [odb::dbNet_create $block $name]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source
    place_at $buffer $tck_x [expr {$lane_y + 5 * $row_height}]
  }

  # Build the lane root and the leaves
  # The root drives all eight leaves. With two branch buffers under it (runs 30 to 43) the tck leaf shared
  # only the root with the bits of the other branch, and the derate on both branches took about 9 ps from
  # their window in run 43. The outer leaves come about 16 ps after the inner ones (run 27), which the
  # ECO evens by slowing the inner leaves.
  set sinks [lmap bit [lsort -integer -index 0 $bits] {
    list [lindex $bit 0] [expr {$lane_y + 2 * $row_height}] [[lindex $bit 1] findITerm CLK]
  }]
  set leaf_xs {}
  set leaf_buffers {}
  for {set leaf 0} {$leaf < $lane_leaves} {incr leaf} {
    set first [expr {$leaf * [llength $sinks] / $lane_leaves}]
    set last [expr {($leaf + 1) * [llength $sinks] / $lane_leaves - 1}]
    set group [lrange $sinks $first $last]
    lassign [box_center $group] leaf_x
    set buffer [add_buffer wr_lane${lane}_leaf_$leaf $leaf_x [expr {$lane_y + 4 * $row_height}] $lane_leaf]
    move_pins $group [[$buffer findITerm Y] getNet]
    lappend leaf_xs $leaf_x
    lappend leaf_buffers $buffer
  }
  set root_x [expr {([lindex $leaf_xs 0] + [lindex $leaf_xs end]) / 2}]
  set root [add_buffer wr_lane${lane}_root $root_x [expr {$lane_y + 5 * $row_height}] $lane_root]
  foreach leaf $leaf_buffers {
    [$leaf findITerm A] connect [[$root findITerm Y] getNet]
  }
  set nearest {}
  foreach buffer $leaf_buffers leaf_x $leaf_xs {
    if {$nearest eq "" || abs($leaf_x - $tck_x) < [lindex $nearest 0]} {
      set nearest [list [expr {abs($leaf_x - $tck_x)}] $buffer]
    }
  }

  # Clock the gate from the middle leaf through the tck delay
  set feed [[[lindex $nearest 1] findITerm Y] getNet]
  set stage 0
  foreach master $tck_delay {
    set buffer [add_buffer wr_lane${lane}_tck_delay_$stage $tck_x [expr {$lane_y + (3 + $stage) * $row_height}] $master]
    [$buffer findITerm A] connect $feed
    set feed [[$buffer findITerm Y] getNet]
    incr stage
  }
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $feed

  # Keep repair off the output stages, which are balanced against tck
  # The flops stay free, because their scan and hold-multiplexer nets belong to other paths.
  foreach bit $bits {
    lassign $bit x flop inverter output
    [[$flop findITerm QN] getNet] setDoNotTouch 1
    [[$inverter findITerm Y] getNet] setDoNotTouch 1
    [[$output findITerm Y] getNet] setDoNotTouch 1
    $inverter setDoNotTouch 1
    $output setDoNotTouch 1
  }
  [[$gate findITerm GCLK] getNet] setDoNotTouch 1
  [[$tck_output findITerm Y] getNet] setDoNotTouch 1
  $gate setDoNotTouch 1
  $tck_output setDoNotTouch 1
  lappend lane_roots [$root findITerm A]
}
