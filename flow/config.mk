# ITP flow settings

export ITP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export ITP_FLOW := $(ITP_ROOT)/flow

# Design
export DESIGN_NAME = itp
export DESIGN_NICKNAME = itp
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ITP_ROOT)/constraints/itp.func.sdc
export LAYER_PARASITICS_FILE = $(ITP_FLOW)/rc.tcl

# Macros
export ITP_MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(ITP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(ITP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis at the slow corner, LVT first
export CORNER = WC
export ASAP7_USE_VT ?= LVT SLVT
export SYNTH_HIERARCHICAL = 0

# Leave adders to ABC. The platform's adder map builds the 32-bit count
# registers' increment as a ripple of half adders, 1.1 ns at SS.
export ADDER_MAP_FILE =

# Checkpoint count, chosen by trial synthesis against the 47,000-cell estimate
export CHECKPOINTS ?= 16
export VERILOG_TOP_PARAMS = CHECKPOINTS $(CHECKPOINTS)

# Let the checkpoint records through as flops, about 5,200 bits in one array
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
export ITP_UTILIZATION = 0.48
export ITP_ASPECT = 1.6
export ITP_KEEPOUT = 18.0 60.0
export PRE_FLOORPLAN_TCL = $(ITP_FLOW)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(ITP_FLOW)/floorplan.tcl

# Skip the floorplan's repair on wire-load estimates. Timing-driven global
# placement removes the synthesis buffers and repairs with placed wires.
export REMOVE_ABC_BUFFERS = 1

# Macro placement
export ITP_MACRO_HALO = 2.0
export MACRO_ROWS_HALO_X = $(ITP_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(ITP_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(ITP_FLOW)/macros.tcl

# Power grid
export PDN_TCL = $(ITP_FLOW)/pdn.tcl

# Placement, pins and scan chains
export PLACE_DENSITY = 0.62

# Place for timing alone. The routability loop took global placement from 5.5
# to 11 minutes at full size while its congestion estimate stayed near 1.06.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_IO_PLACEMENT_TCL = $(ITP_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(ITP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ITP_FLOW)/detail_place.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
