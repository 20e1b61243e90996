# Hold repair in shift mode after the clock tree
#
# The clock tree step repairs the functional constraints, where clk and
# reg_clk are separate clocks and their crossings have no hold check. In
# shift mode one tester clock drives both ports, so the paths from reg_clk
# flip-flops into clk flip-flops and back get hold checks at sign-off. This
# session loads the tree with the shift-mode constraints alone and repairs
# hold on them. It writes the database back in place as the tree step's
# result; global route repairs the functional constraints again after it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(ITP_ROOT)/constraints/itp.shift.sdc
source $::env(LAYER_PARASITICS_FILE)

# Estimate clock wires as M5, as the tree step does
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc shift_hold {stage} {
  foreach corner {slow fast} {
    # Read the worst path before the next search frees it
    set worst [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set failing [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts [format "shift: hold %-6s %-4s worst %7.1f ps at %s, %d failing endpoints" $stage $corner \
      $slack $endpoint $failing]
  }
}

shift_hold before
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
shift_hold after

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
