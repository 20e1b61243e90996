# ITP functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold scan_en low at sign-off only, which times the chains in shift mode.
# The flow leaves it free so that the SI paths get timed and hold-repaired.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads on every port. The hand-off views leave the drivers to
# the parent, because a timing model counts the clock port's driver into
# every arc.
if {![info exists ::itp_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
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
set core_arrival [at_mean_arrival clk]
set reg_arrival [at_mean_arrival reg_clk]

# Lookup from fetch, north
set lookup_inputs [get_ports {lookup_valid lookup_pc[*]}]
set_input_delay {*}$core_arrival -max 420 $lookup_inputs
set_input_delay {*}$core_arrival -min 0 $lookup_inputs
set_output_delay {*}$core_arrival -max 590 [get_ports lookup_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports lookup_ready]

# Prediction to fetch's far redirect mux, north
set predict_outputs [get_ports predict_*]
set_output_delay {*}$core_arrival -max 590 $predict_outputs
set_output_delay {*}$core_arrival -min 0 $predict_outputs

# History push and repair from the branch unit, south
set history_inputs [get_ports history_*]
set_input_delay {*}$core_arrival -max 470 $history_inputs
set_input_delay {*}$core_arrival -min 0 $history_inputs

# Update from retire, south
set update_inputs [get_ports {update_valid update_pc[*] update_target[*] update_mispredict update_meta[*]}]
set_input_delay {*}$core_arrival -max 530 $update_inputs
set_input_delay {*}$core_arrival -min 0 $update_inputs
set_output_delay {*}$core_arrival -max 590 [get_ports update_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports update_ready]

# Register port on reg_clk, west
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_arrival -max 2000 $reg_inputs
set_input_delay {*}$reg_arrival -min 0 $reg_inputs
set_output_delay {*}$reg_arrival -max 2000 $reg_outputs
set_output_delay {*}$reg_arrival -min 0 $reg_outputs

# Scan ports, west. Their data matters in shift mode alone, so they carry a
# nominal 100 ps budget against clk here, enough for the flow to time and
# repair them.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_arrival -max 100 $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max 100 [get_ports scan_out[*]]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out[*]]

# Bound the clk and reg_clk crossings to one core period and drop their hold
# checks. Every crossing goes through itp_sync or through data that a
# synchronized request or acknowledge holds stable, so only the delay matters.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Bound each reset to one core period and drop its hold check, because the
# resets are asynchronous and may change in any cycle. Each pin reaches only
# the first stage of its reset synchronizer, so the bound covers the wire to
# that flip-flop, and one core period is also within a reg_clk period.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
