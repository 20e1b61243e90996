# Final timing on extracted parasitics

# Read the extracted parasitics into each corner. The stock report reads
# them once, which leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(ITP_FLOW)/report_tree.tcl
report_clock_latency -clocks clk -scenes fast
report_clock_latency -clocks clk -scenes slow
