# Pin placement

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 2_3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]

# Region edges from the placed macros
proc macro_extent {master side} {
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    lappend values [expr {[$box $side] / double([[ord::get_db_block] getDefUnits])}]
  }
  return [tcl::mathfunc::max {*}$values]
}
set directory_east [expr {[macro_extent fakeram_256x128 xMax] + 6.5}]
set copy_top [macro_extent fakeram7_64x256 yMax]
set lane_top [expr {$core_y + 20.0}]
set host_bottom [expr {$core_top - 14.0}]

# Free tracks of a vertical layer along an edge, clear of supply straps
# A track is taken when a strap, widened by the layer spacing, covers it.
proc free_tracks {layer x_from x_to} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitchX] / double($dbu)}]
  set offset [expr {[$tech_layer getOffsetX] / double($dbu)}]
  set keep [expr {([$tech_layer getSpacing] + [$tech_layer getWidth] / 2.0) / double($dbu)}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} continue
        lappend blocked [list [expr {[$box xMin] / double($dbu) - $keep}] [expr {[$box xMax] / double($dbu) + $keep}]]
      }
    }
  }
  set tracks {}
  set first [expr {int(ceil(($x_from - $offset) / $pitch))}]
  set last [expr {int(floor(($x_to - $offset) / $pitch))}]
  for {set index $first} {$index <= $last} {incr index} {
    set x [expr {$offset + $index * $pitch}]
    set free 1
    foreach range $blocked {
      if {$x > [lindex $range 0] && $x < [lindex $range 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }
  return $tracks
}

# Spread an ordered pin list along the north or south edge
# Pins alternate between M5 and M7 and keep their order. Each takes the first free track
# at or after its even share of the edge, past the previous pin and two pitches clear of
# the last pin on its layer. The shares stop 2 um short of the end, which absorbs the
# pins pushed past straps.
set pin_length 0.256
proc place_edge_pins {names x_from x_to y} {
  set count [llength $names]
  set share [expr {($x_to - $x_from - 2.0) / double($count)}]
  foreach layer {M5 M7} {
    set tracks($layer) [free_tracks $layer $x_from $x_to]
    set next($layer) 0
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width($layer) [expr {[$tech_layer getWidth] / double([[ord::get_db_block] getDefUnits])}]
  }
  set index 0
  set last_x -1.0
  foreach name $names {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    set target [expr {max($x_from + ($index + 0.5) * $share, $last_x + 0.01)}]
    while {$next($layer) < [llength $tracks($layer)] && [lindex $tracks($layer) $next($layer)] < $target} {
      incr next($layer)
    }
    if {$next($layer) >= [llength $tracks($layer)]} {
      error "pins: no free $layer track for $name before x $x_to"
    }
    set x [lindex $tracks($layer) $next($layer)]
    set last_x $x
    incr next($layer) 2
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width($layer) $::pin_length] -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d from x %.1f to %.1f, %.3f um each" $count $x_from $x_to $share]
}

# Port names of a bus, lowest bit first
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

suppress_message PPL 70

# South edge in the PHY order
# Read and write bytes alternate from the west end of each half, and the
# lane clocks and valids sit at the middle of the half.
set edge_margin 1.0
set half_width [expr {($core_east - $core_x) / 2.0}]
for {set sub 0} {$sub < 2} {incr sub} {
  set order {}
  for {set byte 0} {$byte < 36} {incr byte} {
    if {$byte == 18} {
      lappend order phy_rd${sub}_valid rck$sub tck$sub phy_wr${sub}_valid
    }
    foreach lane [list phy_rd$sub phy_wr$sub] {
      lappend order {*}[lrange [bus_bits ${lane}_data 288] [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    }
  }
  set x_from [expr {$core_x + $sub * $half_width + $edge_margin}]
  place_edge_pins $order $x_from [expr {$x_from + $half_width - 2 * $edge_margin}] 0
}

# North edge, request then response
set order [list host_req_valid host_req_ready host_req_write \
  {*}[bus_bits host_req_addr 46] {*}[bus_bits host_req_tag 8] {*}[bus_bits host_req_wdata 576] \
  host_rsp_valid host_rsp_write {*}[bus_bits host_rsp_tag 8] {*}[bus_bits host_rsp_rdata 576]]
place_edge_pins $order [expr {$directory_east + $edge_margin}] [expr {$core_east - $edge_margin}] $die_height

# West and east edges
set_io_pin_constraint -pin_names [get_ports {ahb_* hclk}] \
  -region left:[expr {$lane_top + 4}]-[expr {$lane_top + 70}]
set_io_pin_constraint -pin_names [get_ports sched_*] \
  -region left:[expr {$lane_top + 74}]-$host_bottom
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n scan_*}] \
  -region right:[expr {$copy_top + 6}]-$host_bottom
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# Check every port has a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports without a place"
}

save_stage 2_4_pins.odb
