# Hand-off views, one corner and mode a session
# With several corners loaded, a timing model takes the slow clock-to-output at the fast corner too, so each corner is
# written in a session of its own.

set flow_build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $flow_build/views
file mkdir $views

# Read the corner's libraries and the final layout
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $flow_build/6_final.odb
read_spef $flow_build/6_final.spef

# Read the mode's constraints with the tree built
# The SPEF comes first for the port budgets' reference register, and again after the port loads.
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
read_spef $flow_build/6_final.spef

# Write the constraints with the port budgets resolved to numbers
if {$corner eq "SS"} {
  write_sdc $views/hpp_$mode.sdc
  puts "views: hpp_$mode.sdc"
}

if {$mode eq "func"} {
  # Model the block without the input driver
  # The driving cell in the constraints stands for the neighbour. Left in, it adds about 25 ps to every arc and hides
  # hold at the top level, where the real driver is timed.
  set_drive 0 [all_inputs]
  write_timing_model -library_name hpp_$corner -cell_name hpp $views/hpp_$corner.lib
  puts "views: hpp_$corner.lib"

  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/hpp.lef
    file copy -force $flow_build/6_final.v $views/hpp.v
    file copy -force $flow_build/6_final.spef $views/hpp.spef
    puts "views: hpp.lef, hpp.v, hpp.spef"
  }
}
