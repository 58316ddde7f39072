# Place and route tool for the layout flow (flow/flow.mk)
ifndef LAYOUT_TOOL_MK
LAYOUT_TOOL_MK := 1

PNR_EXE := /usr/local/bin/laypnr
PNR_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)
# settings in the tool's own commands, for the placement hook
export PNR_TOOL_TCL := $(LAYOUT_ROOT)/tools/laypnr.tcl
# repair on the routed design, after detailed routing
export POST_DETAIL_ROUTE_TCL := $(LAYOUT_ROOT)/tools/routed_repair.tcl
export ROUTED_REPAIR_ROUNDS ?= 6
export ROUTED_REPAIR_HOLD_MARGIN ?= 5

endif
