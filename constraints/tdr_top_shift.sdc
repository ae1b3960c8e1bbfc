# tdr_top, mode shift (times in ps, loads in fF)

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Test controls
# test_mode is high in this mode: the scan clock mux passes scan_clk alone, the divider's clock gate
# is held open and the reset synchronizers are held inactive.
set_case_analysis 1 [get_ports test_mode]

# AXI clock
# The divider's clock gate is held open by test_mode, so the AXI registers run on scan_clk. A gate
# whose test enable is tied high passes no edge in the timer, so the clock is named on its output.
set divider_gate {}
foreach pin [get_pins -hierarchical */GCLK] {
    if {[string match -nocase *divider* [get_full_name $pin]]} {
        lappend divider_gate $pin
    }
}
if {[llength $divider_gate] != 1} {
    error "tdr_top_shift.sdc: expected one clock gate output in the divider, found [llength $divider_gate]"
}
create_generated_clock -name clk_axi -source [get_ports scan_clk] -divide_by 1 $divider_gate

# clk_axi_out carries the same clock out of the router in this mode.
create_generated_clock -name clk_axi_out -source $divider_gate -divide_by 1 [get_ports clk_axi_out]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan ports
# A fifth of the shift period on either side of the chains leaves the tester's timing generous.
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The tester changes scan_en between the last shift edge and the capture edge, so it is timed as data
# with the same budget, through the spine to every tile's scan_en pin and the top's own SE pins.
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Data ports
# The PHY, TSV, test-bus and AXI ports still reach the port registers in this mode, and get the
# same fifth of the period.
set data_inputs [get_ports -filter "direction == input" {phy_* tsv_* tbus_* axi_aw* axi_w* axi_b* axi_arvalid axi_araddr* axi_r*}]
set data_outputs [get_ports -filter "direction == output" {phy_* tsv_* tbus_* axi_*}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Asynchronous resets
# Each reset is synchronized in its own clock, so it has no cycle to meet. The bound keeps its wire
# and buffers within one core cycle of every synchronizer, and its hold check is dropped.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
