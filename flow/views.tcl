# Hand-off views of the routed design for one corner

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ITP_ROUTED)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Leave the ports' driving cells to the parent. A driver on the clock port
# would be counted into every arc of the timing model.
set ::clock_tree_built 1
set ::itp_views 1
read_sdc $::env(ITP_ROOT)/constraints/itp.func.sdc
read_spef $::env(ITP_SPEF)
set_propagated_clock [all_clocks]

# Write the timing model with the tree's insertion delay, not the source's
set corner $::env(CORNERS)
set views $::env(ITP_VIEWS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/itp_$corner.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/itp.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/itp.v
  write_sdc -no_timestamp $views/itp.sdc
}
