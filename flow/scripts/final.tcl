# Final database, netlist and parasitics

source $::env(FLOW_ROOT)/flow/scripts/corners.tcl
load_stage 5_6_fill.odb
read_tree_constraints

# Connect the supplies of every cell that the later stages added
# global_connect passes over dont_touch cells, so the write lanes' output buffers kept no supply in run 16. Their
# flag is lifted for the connection and set again.
set block [ord::get_db_block]
set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
  $inst setDoNotTouch 0
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Check every supply pin
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "final: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr loose
    }
  }
}
if {$loose > 0} {
  error "final: $loose supply pins are not connected"
}
puts "final: every supply pin is connected, [llength $held] dont_touch cells among them"

# Rename nets that share an instance's name
# The tree step names each buffer's output net after the buffer, which a Verilog netlist cannot hold.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from their instances"
save_stage 6_final.odb

# Write the layout and the netlist without physical-only cells
write_def $flow_build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_build/6_final.v

# Extract parasitics
# The kit's extraction rules hold one process model, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_build/6_final.spef

# Report timing on the extracted layout, both corners
reread_tree_constraints [list read_spef $flow_build/6_final.spef]
report_stage_timing 6_final
