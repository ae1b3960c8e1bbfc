# tdr_tile, mode func: core clock at 1.125 GHz (times in ps, loads in fF)

if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# Core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held low by the top in this mode. Sign-off fixes it by case analysis, but the layout flow
# leaves it free, so that the scan shift paths are timed and get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} { set_case_analysis 0 [get_ports scan_en] }

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The router's timer computes the mean a little apart from sign-off's and can take another register
# beside it, and registers at the same mean arrival differ by up to 10 ps in their late arrival. The
# layout flow therefore names the register that sign-off takes, where it knows it.
if {[info exists ::env(TILE_PORT_REFERENCE)] && ![info exists ::env(SIGNOFF_MODE)]} {
    set outside [list -clock clk -reference_pin [get_pins $::env(TILE_PORT_REFERENCE)]]
}

# PHY side, west edge
set_input_delay {*}$outside -max 650 [get_ports {phy_wr_valid phy_wr_data phy_wr_dbi phy_wr_ecc phy_wr_bg phy_rd_ready}]
set_input_delay {*}$outside -min 0 [get_ports {phy_wr_valid phy_wr_data phy_wr_dbi phy_wr_ecc phy_wr_bg phy_rd_ready}]
set_output_delay {*}$outside -max 650 [get_ports {phy_rd_valid phy_rd_data phy_rd_dbi phy_rd_ecc phy_wr_ready}]
set_output_delay {*}$outside -min 0 [get_ports {phy_rd_valid phy_rd_data phy_rd_dbi phy_rd_ecc phy_wr_ready}]

# TSV side, east edge
set_input_delay {*}$outside -max 605 [get_ports {tsv_up_lane tsv_up_valid tsv_up_pc tsv_up_beat tsv_up_seq tsv_dn_ready}]
set_input_delay {*}$outside -min 0 [get_ports {tsv_up_lane tsv_up_valid tsv_up_pc tsv_up_beat tsv_up_seq tsv_dn_ready}]
set_output_delay {*}$outside -max 605 [get_ports {tsv_dn_lane tsv_dn_valid tsv_dn_pc tsv_dn_beat tsv_dn_seq tsv_up_ready}]
set_output_delay {*}$outside -min 0 [get_ports {tsv_dn_lane tsv_dn_valid tsv_dn_pc tsv_dn_beat tsv_dn_seq tsv_up_ready}]

# Test bus, each half of a hop between tiles
set_input_delay {*}$outside -max 600 [get_ports tbus_in]
set_input_delay {*}$outside -min 0 [get_ports tbus_in]
set_output_delay {*}$outside -max 600 [get_ports tbus_out]
set_output_delay {*}$outside -min 0 [get_ports tbus_out]

# Configuration ring and reset
set_input_delay {*}$outside -max 600 [get_ports {cfg_in_valid cfg_in_flit rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_in_valid cfg_in_flit rst_n}]
set_output_delay {*}$outside -max 600 [get_ports {cfg_out_valid cfg_out_flit}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_out_valid cfg_out_flit}]

# Scan ports, static in this mode. The enable reaches every scan flip-flop, whose SE setup alone is
# about 100 ps at the slow corner, so it is given 300 ps outside and the tree the rest.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 600 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 600 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
