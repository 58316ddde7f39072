# Place and route tool for the layout flow (flow/flow.mk)
ifndef LAYOUT_TOOL_MK
LAYOUT_TOOL_MK := 1

PNR_EXE := /usr/local/bin/laypnr
PNR_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

endif
