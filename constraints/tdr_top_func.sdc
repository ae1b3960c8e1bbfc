# tdr_top, mode func (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 889 [get_ports clk]

# Test controls
# test_mode is low in this mode, so the scan clock mux passes clk alone and the divider is not bypassed.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in this mode too. It is held by case analysis only when sign-off runs, so that the
# flow still sees the shift paths through the scan multiplexers and repairs their hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# AXI clock
# The divider is a clock gate on the core clock that opens on every second cycle, so its output is
# clk divided by two with its edges on clk's rising edges. The gate is found by its place in the design.
set divider_gate {}
foreach pin [get_pins -hierarchical */GCLK] {
    if {[string match -nocase *divider* [get_full_name $pin]]} {
        lappend divider_gate $pin
    }
}
if {[llength $divider_gate] != 1} {
    error "tdr_top_func.sdc: expected one clock gate output in the divider, found [llength $divider_gate]"
}
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} $divider_gate

# The AXI master runs on the clock that leaves on clk_axi_out, so the AXI ports count from that pin.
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
set outside [at_mean_arrival clk]

# The router's timer computes the mean a little apart from sign-off's and can take another register
# beside it, up to 10 ps from sign-off's in its late arrival, so the layout flow names the register
# that sign-off takes, where it knows it.
if {[info exists ::env(TOP_PORT_REFERENCE)] && $::env(TOP_PORT_REFERENCE) ne "" && ![info exists ::env(SIGNOFF_MODE)]} {
    set outside [list -clock clk -reference_pin [get_pins $::env(TOP_PORT_REFERENCE)]]
}

# PHY ports
set phy_inputs [get_ports -filter "direction == input" phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$outside -max 400 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 400 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# TSV ports
set tsv_inputs [get_ports -filter "direction == input" tsv_*]
set tsv_outputs [get_ports -filter "direction == output" tsv_*]
set_input_delay {*}$outside -max 355 $tsv_inputs
set_input_delay {*}$outside -min 0 $tsv_inputs
set_output_delay {*}$outside -max 355 $tsv_outputs
set_output_delay {*}$outside -min 0 $tsv_outputs

# Test bus
set_input_delay {*}$outside -max 445 [get_ports tbus_in*]
set_input_delay {*}$outside -min 0 [get_ports tbus_in*]
set_output_delay {*}$outside -max 445 [get_ports tbus_out*]
set_output_delay {*}$outside -min 0 [get_ports tbus_out*]

# AXI4-Lite ports
set axi_inputs [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_arvalid axi_araddr* axi_r*}]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay -clock clk_axi_out -max 890 $axi_inputs
set_input_delay -clock clk_axi_out -min 0 $axi_inputs
set_output_delay -clock clk_axi_out -max 890 $axi_outputs
set_output_delay -clock clk_axi_out -min 0 $axi_outputs

# Scan ports
# They carry nothing while scan_en is low. The chains through tiles 3 and 7 leave at the north
# and run about 570 um down the spine to their ports, so func gives them a short outside budget
# that only keeps each path bounded; shift mode times them at its own period.
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$outside -max 445 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]

    # The layout flow alone leaves scan_en free, and only for the hold of the shift paths. Its own
    # setup is not a func-mode path, because it is static here; the shift mode times it at 10 ns.
    # Without this the flow rebuffers its whole tree against one core cycle.
    set_false_path -setup -from [get_ports scan_en]
}

# Scan hops between tiles
# A tile's scan_in pins reach only the scan inputs of the first flip-flops of its chains, which take
# them only while scan_en is high, and this mode holds scan_en low. The proof: the tile's RTL leaves
# scan_in unread (its chains are stitched in the layout), and sign-off's equivalence check proves the
# routed tile's netlist equal to that RTL with scan_en held at 0, so no register or output of a tile
# depends on scan_in in this mode. The hop from one tile's last flip-flop through the channel to the
# next tile's first is therefore given two cycles here, which keeps it bounded; shift mode times it at
# its own period, and its hold check stays at the same edge as every other path's. The paths are named
# through the pins, which flat timing also finds inside the tiles' netlists.
set_multicycle_path 2 -setup -through [get_pins u_tile*/scan_in*]
set_multicycle_path 1 -hold -through [get_pins u_tile*/scan_in*]

# Asynchronous resets
# Each reset is synchronized in its own clock, so it has no cycle to meet. The bound keeps its wire
# and buffers within one core cycle of every synchronizer, and its hold check is dropped.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
