# ITP settings from the clock tree to GDS

include $(dir $(DESIGN_CONFIG))config.mk

# Corners, with the macros' single view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree. The macros are left off it and given their own branch in the
# post hook, which also reads the constraints again and repairs timing.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Leaf clusters. Global route takes the clock nets that reach flip-flops
# over the signal layers, not the clock layers, and in run flow-9 the router
# ran leaf nets of 13 to 19 loads and 33 to 78 um over M2 and M3: the far
# flip-flops saw up to 107 ps of clock slew at TT against 60 ps. The tree's
# own choice there was 10 to 30 sinks within 50 um. Smaller clusters keep
# each leaf wire short.
export CTS_CLUSTER_SIZE ?= 10
export CTS_CLUSTER_DIAMETER ?= 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ITP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(ITP_FLOW)/cts_post.tcl

# Repair
# Margins over the estimates. In run flow-9 detailed route took setup from
# -0.2 ps at global route to -58.8 ps, hold from +8.0 ps to -10.6 ps, and
# left 125 pins over the 0.32 ns slew limit at SS. Hold keeps 10 ps at the
# tree, where 20 ps took 10,307 hold buffers against 2,552 (trial of this
# flow on flow-9's placement). Global route repairs to 10 ps as well (15 ps
# took the resizer 25 minutes and 2,884 buffers in a trial), and its hook
# then delays the paths still under 12 ps (grt_post.tcl).
export HOLD_SLACK_MARGIN ?= 10
export GRT_HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 20
export SLEW_MARGIN ?= 20
export CAP_MARGIN ?= 10
export SKIP_REPORT_METRICS = 1

# Global route, with setup and hold repaired again on its parasitics
export PRE_GLOBAL_ROUTE_TCL = $(ITP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(ITP_FLOW)/grt_post.tcl

# Final report on the extracted parasitics of each corner
export POST_FINAL_REPORT_TCL = $(ITP_FLOW)/final_report.tcl
