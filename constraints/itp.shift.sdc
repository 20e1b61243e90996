# ITP scan shift mode

set_units -time ps -capacitance fF

# Time both clock ports as one 100 MHz tester clock
create_clock -name scan_clk -period 10000 [get_ports {clk reg_clk}]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold scan_en high at sign-off only, as in the functional file
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads on every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate to 10% on the SRAM macros, because their Liberty is a
# single typical view that stands in for every corner. Only the late side
# of their checks is derated, since a smaller hold time would help.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]

# Give every data port the west edge's 2 ns. The resets are included,
# because the tester drives them from the same clock as the scan data.
set data_inputs [get_ports {rst_n reg_rst_n lookup_valid lookup_pc[*] history_* update_valid update_pc[*]
  update_target[*] update_mispredict update_meta[*] reg_req reg_write reg_addr[*] reg_wdata[*] scan_en scan_in[*]}]
set_input_delay {*}$scan_arrival -max 2000 $data_inputs
set_input_delay {*}$scan_arrival -min 0 $data_inputs
set data_outputs [all_outputs]
set_output_delay {*}$scan_arrival -max 2000 $data_outputs
set_output_delay {*}$scan_arrival -min 0 $data_outputs
