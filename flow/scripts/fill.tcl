# Filler cells

source $::env(FLOW_ROOT)/flow/scripts/corners.tcl
load_stage 5_5_eco.odb
set block [ord::get_db_block]

# Open the lane rows to the filler
# The placement blockages over the write-lane stack rows have kept other cells out through routing. Left in,
# they kept the filler out too, and 331 n-wells of the lane cells reached no tap in run 44.
set blockages [$block getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "fill: [llength $blockages] placement blockages removed"

# Fill the rows with decap first, then plain filler
# The placer matches each gap to its neighbours' threshold implant (DPL-0050 with RVT alone), so every flavour is given.
set fill_masters {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

save_stage 5_6_fill.odb
