# Epsomite-MEE scan mode, shift and capture

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

# Leave scan_en free, because it changes in this mode between the shift and capture cycles. Its paths to every
# scan-enable pin and clock-gate test enable are timed here, against the south port budget below.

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

# Every port on clk
set port_inputs [all_inputs -no_clocks]
set port_outputs [all_outputs]
set_input_delay {*}$core_edge -max 410 $port_inputs
set_input_delay {*}$core_edge -min 0 $port_inputs
set_output_delay {*}$core_edge -max 410 $port_outputs
set_output_delay {*}$core_edge -min 0 $port_outputs
