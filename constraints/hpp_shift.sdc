# Kericho-HPP scan shift mode

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Read lane clocks
create_clock -name rck0 -period 10000 [get_ports rck0]
create_clock -name rck1 -period 10000 [get_ports rck1]

# Forwarded write lane clocks
# The source is the clock pin of each lane's tck gate, so the clock fails to build if the gate is renamed or bypassed.
# The name filter matches the gate in a flat netlist (u_wr_lane0.u_tck_gate.u_cell) and in a hierarchical one.
set lane0_gate [get_cells -hierarchical -filter "ref_name =~ ICGx* && full_name =~ *u_wr_lane0?u_tck_gate?u_cell"]
set lane1_gate [get_cells -hierarchical -filter "ref_name =~ ICGx* && full_name =~ *u_wr_lane1?u_tck_gate?u_cell"]
create_generated_clock -name tck0 -master_clock core_clk -divide_by 1 \
    -source [get_pins -of_objects $lane0_gate -filter "lib_pin_name == CLK"] [get_ports tck0]
create_generated_clock -name tck1 -master_clock core_clk -divide_by 1 \
    -source [get_pins -of_objects $lane1_gate -filter "lib_pin_name == CLK"] [get_ports tck1]

# Fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]

# Set uncertainty on every clock
set_clock_uncertainty -setup 75 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock domain crossings
# The functional crossings stay in the netlist during shift, and the clocks stay asynchronous. They keep the functional
# mode's 700 ps bound without a hold check, since no chain crosses a domain and no crossing carries shift data.
# The exceptions come ahead of the port budgets, because at_mean_arrival times the design.
set_max_delay 700 -ignore_clock_latency -from [get_clocks rck0] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rck0]
set_max_delay 700 -ignore_clock_latency -from [get_clocks rck1] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rck1]
set_max_delay 700 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks rck0] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rck0]
set_false_path -hold -from [get_clocks rck1] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rck1]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Reset crossings
# A reset port's path starts at the outside clock edge, so its bound adds the 3000 ps port budget and a 350 ps clock
# insertion to the 700 ps crossing bound.
set_max_delay 4050 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks hclk]
set_max_delay 4050 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {tck0 tck1 phy_wr0_* phy_wr1_*}]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their models have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Ports on core_clk
# The tck ports carry the forwarded clock and no data, so their delays time no path. They keep check_setup from listing
# the ports as unconstrained endpoints.
set core_inputs [get_ports -filter "direction == input" {host_* sched_* core_rst_n scan_en}]
set core_outputs [get_ports -filter "direction == output" {host_* sched_* phy_wr0_* phy_wr1_* tck0 tck1}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB-Lite slave, ahb_hresetn included
set_input_delay {*}$fabric_outside -max 3000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric_outside -max 3000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == output" ahb_*]

# Read lanes
set lane0_outside [at_mean_arrival rck0]
set_input_delay {*}$lane0_outside -max 3000 [get_ports {phy_rd0_valid phy_rd0_data*}]
set_input_delay {*}$lane0_outside -min 0 [get_ports {phy_rd0_valid phy_rd0_data*}]
set lane1_outside [at_mean_arrival rck1]
set_input_delay {*}$lane1_outside -max 3000 [get_ports {phy_rd1_valid phy_rd1_data*}]
set_input_delay {*}$lane1_outside -min 0 [get_ports {phy_rd1_valid phy_rd1_data*}]

# Scan ports by chain clock
# Chains 0 to 10 run on core_clk, 11 and 12 on rck0, 13 and 14 on rck1 and 15 on hclk. Each port is timed against its own
# chain's clock, because no chain crosses a clock domain.
foreach {clock first last} {core_clk 0 10 rck0 11 12 rck1 13 14 hclk 15 15} {
    set outside [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$outside -max 3000 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max 3000 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# Hold scan_en high so that every flop takes its scan input and every clock gate is open
# The case comes after the port budgets. With SE held at 1 the timer passes no rising edge through an ASAP7 clock gate,
# so the read-lane FIFO registers behind their gates would drop out of the mean rck arrival.
set_case_analysis 1 [get_ports scan_en]
