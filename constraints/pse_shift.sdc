# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]

# The tester drives both clock pins at the shift rate with aligned edges. The chains never cross between the
# clocks, and the remaining crossings are timed as ordinary paths.
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The 20 ps pin-to-pin skew that integration allows between the two clock pins is added to the crossings.
set_clock_uncertainty -setup 48 -from core_clk -to cfg_clk
set_clock_uncertainty -setup 48 -from cfg_clk -to core_clk
set_clock_uncertainty -hold 28 -from core_clk -to cfg_clk
set_clock_uncertainty -hold 28 -from cfg_clk -to core_clk

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# scan_en is free in this mode and timed as a core_clk input with the scan budget below, so that its changes
# between shift and capture are timed at the scan enable of every flop and the test enable of every clock gate.
# With scan_en free, the data inputs of the flops are timed at the shift period too, as in a capture cycle.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays carry 10% in place of 5%.
foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# port budgets
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# scan
# Chain 15 holds the cfg_clk registers, so its two ports are timed against cfg_clk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_arrival -max 2500 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 2500 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$cfg_arrival -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_arrival -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[15]}]

# stream ports and core reset
set core_inputs [get_ports {s?_axis_tvalid s?_axis_tdata* s?_axis_tuser* s?_axis_tlast m?_axis_tready m?_desc_ready core_rst_n}]
set core_outputs [get_ports {s?_axis_tready m?_axis_tvalid m?_axis_tdata* m?_axis_tkeep* m?_axis_tlast m?_desc_valid m?_desc_data*}]
set_input_delay {*}$core_arrival -max 2500 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 2500 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# register port and register reset
set register_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready cfg_rst_n}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$cfg_arrival -max 2500 $register_inputs
set_input_delay {*}$cfg_arrival -min 0 $register_inputs
set_output_delay {*}$cfg_arrival -max 2500 $register_outputs
set_output_delay {*}$cfg_arrival -min 0 $register_outputs
