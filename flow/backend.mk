# ITP settings from the clock tree to GDS

include $(dir $(DESIGN_CONFIG))config.mk

# Corners, with the macros' single view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree. The macros are left off it and given their own branch in the
# post hook, which also reads the constraints again and repairs timing.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ITP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(ITP_FLOW)/cts_post.tcl

# Repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# Global route, with setup and hold repaired again on its parasitics
export PRE_GLOBAL_ROUTE_TCL = $(ITP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(ITP_FLOW)/report_tree.tcl

# Final report on the extracted parasitics of each corner
export POST_FINAL_REPORT_TCL = $(ITP_FLOW)/final_report.tcl
