# Epsomite-MEE functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]

# Control clock
# Create ctl_clk on the output of the one gate in mee_ctl_clock, because that gate passes every other clk pulse
# (edges 1, 2 and 5 of clk). The gate is found by its cell and instance name, since flattening renames it.
set ctl_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_ctl_clock*]
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $ctl_gate -filter "direction == output"]

# Uncertainty and derates
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10%, because their Liberty is a typical view only.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set control_edge [at_mean_arrival ctl_clk]

# NoC slave, west edge
set noc_inputs [get_ports noc_* -filter "direction == input"]
set noc_outputs [get_ports noc_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 455 $noc_inputs
set_input_delay {*}$core_edge -min 0 $noc_inputs
set_output_delay {*}$core_edge -max 455 $noc_outputs
set_output_delay {*}$core_edge -min 0 $noc_outputs

# Die-to-die master, east edge
set d2d_inputs [get_ports d2d_* -filter "direction == input"]
set d2d_outputs [get_ports d2d_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 365 $d2d_inputs
set_input_delay {*}$core_edge -min 0 $d2d_inputs
set_output_delay {*}$core_edge -max 365 $d2d_outputs
set_output_delay {*}$core_edge -min 0 $d2d_outputs

# AXI4-Lite control, north edge
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$control_edge -max 1000 $cfg_inputs
set_input_delay {*}$control_edge -min 0 $cfg_inputs
set_output_delay {*}$control_edge -max 1000 $cfg_outputs
set_output_delay {*}$control_edge -min 0 $cfg_outputs

# Clock phase, resets, interrupt and scan, south edge
set south_inputs [get_ports {ctl_clk_en core_rst_n ctl_rst_n scan_en scan_in*}]
set south_outputs [get_ports {irq scan_out*}]
set_input_delay {*}$core_edge -max 410 $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs
set_output_delay {*}$core_edge -max 410 $south_outputs
set_output_delay {*}$core_edge -min 0 $south_outputs
