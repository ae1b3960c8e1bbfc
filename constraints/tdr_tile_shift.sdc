# tdr_tile, mode shift: scan shift clock of 100 MHz on the core clock port (times in ps, loads in fF)

if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains. A chain runs on from one tile's scan_out to the next tile's scan_in with a register at both
# ends, so each tile takes 4 ns of the period and leaves 2 ns for the top's wire and the skew between tiles.
set_input_delay {*}$outside -max 4000 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 4000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Scan enable
# The tester changes scan_en between the last shift edge and the capture edge, so it is timed as data:
# each change reaches every SE pin and clock-gate test enable within the period, with the chains' budget.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Functional ports keep their func budgets
set_input_delay {*}$outside -max 650 [get_ports {phy_wr_valid phy_wr_data phy_wr_dbi phy_wr_ecc phy_wr_bg phy_rd_ready}]
set_input_delay {*}$outside -min 0 [get_ports {phy_wr_valid phy_wr_data phy_wr_dbi phy_wr_ecc phy_wr_bg phy_rd_ready}]
set_output_delay {*}$outside -max 650 [get_ports {phy_rd_valid phy_rd_data phy_rd_dbi phy_rd_ecc phy_wr_ready}]
set_output_delay {*}$outside -min 0 [get_ports {phy_rd_valid phy_rd_data phy_rd_dbi phy_rd_ecc phy_wr_ready}]
set_input_delay {*}$outside -max 605 [get_ports {tsv_up_lane tsv_up_valid tsv_up_pc tsv_up_beat tsv_up_seq tsv_dn_ready}]
set_input_delay {*}$outside -min 0 [get_ports {tsv_up_lane tsv_up_valid tsv_up_pc tsv_up_beat tsv_up_seq tsv_dn_ready}]
set_output_delay {*}$outside -max 605 [get_ports {tsv_dn_lane tsv_dn_valid tsv_dn_pc tsv_dn_beat tsv_dn_seq tsv_up_ready}]
set_output_delay {*}$outside -min 0 [get_ports {tsv_dn_lane tsv_dn_valid tsv_dn_pc tsv_dn_beat tsv_dn_seq tsv_up_ready}]
set_input_delay {*}$outside -max 600 [get_ports {tbus_in cfg_in_valid cfg_in_flit rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {tbus_in cfg_in_valid cfg_in_flit rst_n}]
set_output_delay {*}$outside -max 600 [get_ports {tbus_out cfg_out_valid cfg_out_flit}]
set_output_delay {*}$outside -min 0 [get_ports {tbus_out cfg_out_valid cfg_out_flit}]
