# ITP global route settings

include $(dir $(DESIGN_CONFIG))cts.mk

# Leave repair to the clock tree stage in this pass, so that the figures at
# global route show what that repair left
export SKIP_INCREMENTAL_REPAIR = 1
