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

# Placement, pins and scan chains. At a density of 0.62 the placer packed the
# logic into a spine whose 20 um tiles held 1,500 to 1,700 cells (median 487),
# and detailed route left 39,386 violations there, mostly M2 end-of-line
# spacing and shorts at pin access (run flow-4). A lower density spreads the
# spine into the free area beside the macro fields, and a site of padding on
# each side of every cell leaves M2 room to reach its pins.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Place for timing alone. The routability loop took global placement from 5.5
# to 11 minutes at full size while its congestion estimate stayed near 1.06.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_IO_PLACEMENT_TCL = $(ITP_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(ITP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ITP_FLOW)/detail_place.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
