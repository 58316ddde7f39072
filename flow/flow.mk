# Layout of both levels from the synthesized netlist to detailed placement

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
-include $(LAYOUT_ROOT)/tools/layout.mk

FLOW_HOME     ?= /opt/orfs/flow
PNR_EXE       ?= openroad
PICTURE_EXE   ?= openroad
PNR_BUILD     ?= $(LAYOUT_ROOT)/build/pnr
PNR_THREADS   ?= 8
# The level above reads the views of the routed block; 3_place lets it start
# from the placed one.
ABSTRACT_SOURCE ?= 6_final
SYNTH_BUILD   ?= $(if $(SYNTH_DIR),$(SYNTH_DIR),$(LAYOUT_ROOT)/build/synth)

NETLIST_otb_slice ?= $(SYNTH_BUILD)/otb_slice/otb_slice.v
NETLIST_otb_top   ?= $(SYNTH_BUILD)/otb_top/otb_top.v
SDC_otb_slice     ?= $(LAYOUT_ROOT)/constraints/otb_slice_func.sdc
SDC_otb_top       ?= $(LAYOUT_ROOT)/constraints/otb_top_func.sdc
SHIFT_SDC_otb_slice ?= $(LAYOUT_ROOT)/constraints/otb_slice_shift.sdc
SHIFT_SDC_otb_top   ?= $(LAYOUT_ROOT)/constraints/otb_top_shift.sdc

# The top reads the placed slice's views and scan report, copied only when
# they differ
SLICE_VIEWS = $(PNR_BUILD)/otb_top/slice_views
PNR_EXTRA_VARS_otb_top ?= SLICE_VIEWS=$(SLICE_VIEWS) SCAN_BLOCK_REPORT=$(SLICE_VIEWS)/scan_chains.txt
LEVEL_INPUTS_otb_top = $(SLICE_VIEWS)/views.md5
# The slice's layout goes into the top's GDS; it is copied with the views but
# changes only the merge.
LEVEL_GDS_INPUTS_otb_top = $(SLICE_VIEWS)/views.md5

pnr_work    = $(PNR_BUILD)/$(1)
pnr_results = $(PNR_BUILD)/$(1)/results/asap7/$(1)/base
pnr_config  = $(LAYOUT_ROOT)/flow/$(1)/config.mk

pnr_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(call pnr_config,$(1)) WORK_HOME=$(call pnr_work,$(1)) \
  FLOW_ROOT=$(LAYOUT_ROOT) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) FLOW_SDC_FILE=$(SDC_$(1)) FLOW_SHIFT_SDC_FILE=$(SHIFT_SDC_$(1)) \
  $(PNR_TOOL_VARS) $(PNR_EXTRA_VARS_$(1))

# A script in the level's flow environment; fails when the script fails
pnr_run = $(call pnr_make,$(1)) -s SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' \
  RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) run

# stages: settings and hook scripts
STAGE_VARS_2_1_floorplan = DIE_AREA CORE_AREA UTILIZATION_TARGET MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER POST_FLOORPLAN_TCL
STAGE_VARS_2_2_floorplan_macro = SLICE_[A-Z0-9_]+ TOP_[A-Z0-9_]+ MACRO_[A-Z0-9_]+
STAGE_VARS_2_3_floorplan_tapcell = TAPCELL_TCL
STAGE_VARS_2_4_floorplan_pdn = PDN_TCL POST_PDN_TCL PIN_[A-Z0-9_]+
STAGE_VARS_3_1_place_gp_skip_io = SCAN_[A-Z0-9_]+ PORT_BUFFER_[A-Z0-9_]+ PORT_REGISTER_[A-Z0-9_]+ PIPE_PLACE_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL
STAGE_VARS_3_2_place_iop =
STAGE_VARS_3_3_place_gp = PLACE_DENSITY[A-Z0-9_]* GPL_[A-Z0-9_]+ CELL_PAD_[A-Z0-9_]+ DONT_BUFFER_PORTS \
  BUFFER_PORTS_ARGS
STAGE_VARS_3_4_place_resized = TNS_END_PERCENT \
  MAX_[A-Z0-9_]*FANOUT[A-Z0-9_]* SLEW_MARGIN CAP_MARGIN
STAGE_VARS_3_5_place_dp = DPL_[A-Z0-9_]+ POST_DETAIL_PLACE_TCL SLVT_SHARE_LIMIT SCAN_[A-Z0-9_]+
STAGE_VARS_4_1_cts = CTS_[A-Z0-9_]+ PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING SETUP_SLACK_MARGIN \
  HOLD_SLACK_MARGIN
STAGE_VARS_5_1_grt = GLOBAL_ROUTE_[A-Z0-9_]+ FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL \
  ROUTING_LAYER_ADJUSTMENT SKIP_INCREMENTAL_REPAIR PORT_BALANCE_[A-Z0-9_]+
STAGE_VARS_5_2_route = DETAILED_ROUTE_[A-Z0-9_]+ PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL VT_ECO_[A-Z0-9_]+ \
  ROUTED_ECO_[A-Z0-9_]+ SHIFT_INPUT_HOLD_[A-Z0-9_]+
STAGE_VARS_6_finish = FILL_CELLS PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL ADDITIONAL_GDS PORT_ECO_[A-Z0-9_]+

STAGE_FILES_2_1_floorplan = flow/floorplan.tcl flow/scan_swap.tcl
STAGE_FILES_2_2_floorplan_macro = flow/$(1)/macro_place.tcl
STAGE_FILES_2_3_floorplan_tapcell =
STAGE_FILES_2_4_floorplan_pdn = flow/$(1)/pdn.tcl flow/pins.tcl
STAGE_FILES_3_1_place_gp_skip_io = flow/place_start.tcl flow/port_buffers.tcl \
  $(wildcard flow/$(1)/pipe_place.tcl)
STAGE_FILES_3_2_place_iop =
STAGE_FILES_3_3_place_gp =
STAGE_FILES_3_4_place_resized =
STAGE_FILES_3_5_place_dp = flow/place_repair.tcl flow/scan_stitch.tcl flow/vt_limit.tcl flow/vt_trim.tcl $(patsubst $(LAYOUT_ROOT)/%,%,$(PNR_TOOL_TCL))
STAGE_FILES_4_1_cts = flow/cts_pre.tcl flow/cts_post.tcl flow/block_clock_balance.tcl flow/shift_hold.tcl
STAGE_FILES_5_1_grt = $(wildcard flow/$(1)/fastroute.tcl) $(wildcard flow/$(1)/port_balance.tcl)
STAGE_FILES_5_2_route = flow/vt_limit.tcl flow/vt_eco.tcl flow/routed_eco.tcl $(patsubst $(LAYOUT_ROOT)/%,%,$(POST_DETAIL_ROUTE_TCL))
# (stripped, so that a level with none of these files reads as having none)
STAGE_FILES_6_finish = $(strip $(wildcard flow/$(1)/final_*.tcl) $(wildcard tools/final_$(1).tcl) \
  $(if $(wildcard flow/$(1)/port_early.tcl),flow/port_registers.tcl flow/$(1)/port_early.tcl))

PNR_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  4_1_cts 5_1_grt 5_2_route 6_finish
ALL_STAGE_VARS = $(foreach stage,$(PNR_STAGES),$(STAGE_VARS_$(stage)))

config_settings = awk -f $(LAYOUT_ROOT)/flow/settings.awk $(1)
settings_pattern = ^(override )?(export )?($(subst $() ,|,$(strip $(1))))[[:space:]]*[:?+]?=

# Content stamps
# A stage runs again only when the content of its inputs changed: the stage
# before, its hook scripts and the config.mk lines that set its variables.
# Lines that no stage names count for the first. $(1) level, $(2) stage,
# $(3) stamp file.
define stamp_recipe
	@mkdir -p $(dir $(3))
	@{ $(if $(STAGE_VARS_$(2)),$(call config_settings,$(call pnr_config,$(1))) \
	     | grep -E '$(call settings_pattern,$(STAGE_VARS_$(2)))' ;) \
	   $(if $(STAGE_FILES_$(2)),cd $(LAYOUT_ROOT) && md5sum $(call STAGE_FILES_$(2),$(1)) ;) true ; } > $(3).new
	@if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); echo "Stage $(2) of $(1): inputs changed"; fi
endef

define pnr_level
$(call pnr_work,$(1))/stamps/%.sig: FORCE
	$$(call stamp_recipe,$(1),$$*,$$@)

$(call pnr_work,$(1))/stamps/1_synth.sig: FORCE
	@mkdir -p $$(dir $$@)
	@{ $(call config_settings,$(call pnr_config,$(1))) \
	     | grep -vE '$(call settings_pattern,$(ALL_STAGE_VARS))' ; \
	   cat $(wildcard $(LAYOUT_ROOT)/tools/layout.mk) /dev/null ; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Stage 1_synth of $(1): settings changed"; fi

# netlist and constraints, copied only when they differ
$(call pnr_results,$(1))/1_2_yosys.v: $(NETLIST_$(1)) FORCE
	@mkdir -p $$(dir $$@)
	@cmp -s $$< $$@ || cp $$< $$@

# The constraints are sourced where they lie, so that the files they source
# are found; their hashes make the copy change with any of them.
$(call pnr_results,$(1))/1_2_yosys.sdc: $(SDC_$(1)) FORCE
	@mkdir -p $$(dir $$@)
	@{ md5sum $$(dir $$<)*.sdc | sed 's/^/# /'; echo "source $$<"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call pnr_results,$(1))/1_synth.odb: $(call pnr_results,$(1))/1_2_yosys.v \
    $(call pnr_results,$(1))/1_2_yosys.sdc $(call pnr_work,$(1))/stamps/1_synth.sig $(LEVEL_INPUTS_$(1))
	$$(call pnr_make,$(1)) do-1_synth

$(call pnr_results,$(1))/2_1_floorplan.odb: $(call pnr_results,$(1))/1_synth.odb \
    $(call pnr_work,$(1))/stamps/2_1_floorplan.sig
	$$(call pnr_make,$(1)) do-2_1_floorplan

$(call pnr_results,$(1))/2_2_floorplan_macro.odb: $(call pnr_results,$(1))/2_1_floorplan.odb \
    $(call pnr_work,$(1))/stamps/2_2_floorplan_macro.sig
	$$(call pnr_make,$(1)) do-2_2_floorplan_macro

$(call pnr_results,$(1))/2_3_floorplan_tapcell.odb: $(call pnr_results,$(1))/2_2_floorplan_macro.odb \
    $(call pnr_work,$(1))/stamps/2_3_floorplan_tapcell.sig
	$$(call pnr_make,$(1)) do-2_3_floorplan_tapcell

$(call pnr_results,$(1))/2_floorplan.odb: $(call pnr_results,$(1))/2_3_floorplan_tapcell.odb \
    $(call pnr_work,$(1))/stamps/2_4_floorplan_pdn.sig
	$$(call pnr_make,$(1)) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(call pnr_results,$(1))/3_2_place_iop.odb: $(call pnr_results,$(1))/2_floorplan.odb \
    $(call pnr_work,$(1))/stamps/3_1_place_gp_skip_io.sig
	$$(call pnr_make,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop

$(call pnr_results,$(1))/3_3_place_gp.odb: $(call pnr_results,$(1))/3_2_place_iop.odb \
    $(call pnr_work,$(1))/stamps/3_3_place_gp.sig
	$$(call pnr_make,$(1)) do-3_3_place_gp

$(call pnr_results,$(1))/3_4_place_resized.odb: $(call pnr_results,$(1))/3_3_place_gp.odb \
    $(call pnr_work,$(1))/stamps/3_4_place_resized.sig
	$$(call pnr_make,$(1)) do-3_4_place_resized

$(call pnr_results,$(1))/3_place.odb: $(call pnr_results,$(1))/3_4_place_resized.odb \
    $(call pnr_work,$(1))/stamps/3_5_place_dp.sig
	$$(call pnr_make,$(1)) do-3_5_place_dp do-3_place do-3_place.sdc

$(call pnr_results,$(1))/4_cts.odb: $(call pnr_results,$(1))/3_place.odb \
    $(call pnr_work,$(1))/stamps/4_1_cts.sig
	$$(call pnr_make,$(1)) do-4_1_cts do-4_cts

$(call pnr_results,$(1))/5_1_grt.odb: $(call pnr_results,$(1))/4_cts.odb \
    $(call pnr_work,$(1))/stamps/5_1_grt.sig
	$$(call pnr_make,$(1)) do-5_1_grt

$(call pnr_results,$(1))/5_route.odb: $(call pnr_results,$(1))/5_1_grt.odb \
    $(call pnr_work,$(1))/stamps/5_2_route.sig
	$$(call pnr_make,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(call pnr_results,$(1))/6_final.odb: $(call pnr_results,$(1))/5_route.odb \
    $(call pnr_work,$(1))/stamps/6_finish.sig
	$$(call pnr_make,$(1)) do-finish

$(call pnr_results,$(1))/6_final.gds: $(call pnr_results,$(1))/6_final.odb $(LEVEL_GDS_INPUTS_$(1))
	$$(call pnr_make,$(1)) do-gds

# Views for the level above, one session a corner
$(call pnr_work,$(1))/abstract/$(1).lef: $(call pnr_results,$(1))/$(ABSTRACT_SOURCE).odb $(LAYOUT_ROOT)/flow/abstract.tcl
	for corner in slow fast typical; do \
	  ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_DIR=$$(@D) ABSTRACT_CORNERS="slow fast typical" \
	    $$(call pnr_run,$(1),$(LAYOUT_ROOT)/flow/abstract.tcl,abstract_$$$$corner) CORNERS=$$$$corner || exit 1; \
	done

# DEF for the picture and sign-off's early run
$(call pnr_results,$(1))/%.def: $(call pnr_results,$(1))/%.odb
	ODB=$$< DEF=$$@ $$(call pnr_run,$(1),$(LAYOUT_ROOT)/flow/write_def.tcl,write_def_$$*)

$(call pnr_work,$(1))/%.png: $(call pnr_results,$(1))/%.def $(LAYOUT_ROOT)/scripts/layout_picture.tcl
	DEF=$$< PNG=$$@ QT_QPA_PLATFORM=offscreen $$(call pnr_run,$(1),$(LAYOUT_ROOT)/scripts/layout_picture.tcl,picture_$$*) \
	  OPENROAD_EXE=$$(shell command -v $(PICTURE_EXE))

.PHONY: pnr-$(1)-check-final pnr-$(1)-routed-report pnr-$(1)-floorplan pnr-$(1)-place pnr-$(1)-cts pnr-$(1)-grt pnr-$(1)-route pnr-$(1)-final pnr-$(1)-gds pnr-$(1)-abstract pnr-$(1)-check pnr-$(1)-report pnr-$(1)-pictures pnr-$(1)-clean
pnr-$(1)-floorplan: $(call pnr_results,$(1))/2_floorplan.odb
pnr-$(1)-place: $(call pnr_results,$(1))/3_place.odb
pnr-$(1)-abstract: $(call pnr_work,$(1))/abstract/$(1).lef
pnr-$(1)-cts: $(call pnr_results,$(1))/4_cts.odb
pnr-$(1)-grt: $(call pnr_results,$(1))/5_1_grt.odb
pnr-$(1)-route: $(call pnr_results,$(1))/5_route.odb
pnr-$(1)-final: $(call pnr_results,$(1))/6_final.odb
pnr-$(1)-gds: $(call pnr_results,$(1))/6_final.gds

pnr-$(1)-check: $(call pnr_results,$(1))/3_place.odb
	ODB=$$< $$(call pnr_run,$(1),$(LAYOUT_ROOT)/scripts/check_floorplan.tcl,check_floorplan)

pnr-$(1)-check-final: $(call pnr_results,$(1))/6_final.odb
	ODB=$$< $$(call pnr_run,$(1),$(LAYOUT_ROOT)/scripts/check_floorplan.tcl,check_floorplan_final)

pnr-$(1)-routed-report: $(call pnr_results,$(1))/6_final.odb
	$$(call pnr_run,$(1),$(LAYOUT_ROOT)/scripts/routed_report.tcl,routed_report)

pnr-$(1)-report: $(call pnr_results,$(1))/3_place.odb
	ODB=$$< $$(call pnr_run,$(1),$(LAYOUT_ROOT)/scripts/placed_report.tcl,placed_report)

$(call pnr_work,$(1))/%_centre.png: $(call pnr_results,$(1))/%.def $(LAYOUT_ROOT)/scripts/layout_picture.tcl
	DEF=$$< PNG=$$@ PICTURE_SHARE=0.15 QT_QPA_PLATFORM=offscreen \
	  $$(call pnr_run,$(1),$(LAYOUT_ROOT)/scripts/layout_picture.tcl,picture_$$*_centre) \
	  OPENROAD_EXE=$$(shell command -v $(PICTURE_EXE))

pnr-$(1)-pictures: $(call pnr_work,$(1))/2_floorplan.png $(call pnr_work,$(1))/3_place.png \
  $(if $(filter otb_top,$(1)),$(call pnr_work,$(1))/3_place_centre.png)

pnr-$(1)-clean:
	rm -rf $(call pnr_work,$(1))
endef

$(SLICE_VIEWS)/views.md5: $(PNR_BUILD)/otb_slice/abstract/otb_slice.lef $(call pnr_results,otb_slice)/6_final.gds FORCE
	@mkdir -p $(@D)
	@for file in $(<D)/otb_slice.lef $(<D)/otb_slice_slow.lib $(<D)/otb_slice_fast.lib $(<D)/otb_slice_typical.lib \
	    $(call pnr_results,otb_slice)/scan_chains.txt $(call pnr_results,otb_slice)/6_final.gds; do \
	  cmp -s $$file $(@D)/$$(basename $$file) || cp $$file $(@D)/; done
	@cd $(@D) && md5sum otb_slice.lef otb_slice_slow.lib otb_slice_fast.lib scan_chains.txt > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach level,otb_slice otb_top,$(eval $(call pnr_level,$(level))))

.PRECIOUS: $(PNR_BUILD)/%.def

.PHONY: FORCE
FORCE:

# Clock arrivals at the top's slice clock pins and port registers, and the
# slack of each chain crossing, on the tree as built (or CLOCK_STAGE=6_final)
CLOCK_STAGE ?= 4_cts
.PHONY: clock-report
clock-report: $(call pnr_results,otb_top)/$(CLOCK_STAGE).odb
	CLOCK_ODB=$(CLOCK_STAGE).odb CLOCK_SDC=$(CLOCK_STAGE).sdc \
	  $(call pnr_run,otb_top,$(LAYOUT_ROOT)/scripts/clock_report.tcl,clock_report_$(CLOCK_STAGE))
	grep -h '^CLOCK ' $(call pnr_work,otb_top)/logs/asap7/otb_top/base/clock_report_$(CLOCK_STAGE).log

# Flat timing of the routed top with every slice copy, each mode and corner
# in a session of its own
FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= slow fast
.PHONY: flat-timing
flat-timing: $(call pnr_results,otb_top)/6_final.odb $(call pnr_results,otb_slice)/6_final.odb
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(LAYOUT_ROOT)/constraints/otb_top_$$mode.sdc \
	  TOP_RESULTS=$(call pnr_results,otb_top) SLICE_RESULTS=$(call pnr_results,otb_slice) \
	  $(call pnr_run,otb_top,$(LAYOUT_ROOT)/scripts/flat_timing.tcl,flat_$${mode}_$${corner}) > /dev/null 2>&1 || status=1; \
	  grep -h '^FLAT ' $(call pnr_work,otb_top)/logs/asap7/otb_top/base/flat_$${mode}_$${corner}.log || status=1; \
	done; done; exit $$status

# Slack of the paths through the slice ports in each mode and corner: the
# routed top with the slice's timing views, then flat, where the part outside
# the slices is also held against the slices' port budgets
# (scripts/slice_ports.tcl)
PORTS_MODES ?= func shift mbist
.PHONY: slice-ports
slice-ports: $(call pnr_results,otb_top)/6_final.odb $(call pnr_results,otb_slice)/6_final.odb
	@status=0; log=$(call pnr_work,otb_top)/logs/asap7/otb_top/base; \
	for mode in $(PORTS_MODES); do for corner in $(FLAT_CORNERS); do \
	  PORTS_LEVEL=top PORTS_MODE=$$mode PORTS_SDC=$(LAYOUT_ROOT)/constraints/otb_top_$$mode.sdc \
	  $(call pnr_run,otb_top,$(LAYOUT_ROOT)/scripts/slice_ports.tcl,ports_top_$${mode}_$${corner}) \
	    CORNERS=$$corner > /dev/null 2>&1 || status=1; \
	  grep -h '^PORTS\|^  worst' $$log/ports_top_$${mode}_$${corner}.log || status=1; \
	  PORTS_LEVEL=flat PORTS_MODE=$$mode FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_SDC=$(LAYOUT_ROOT)/constraints/otb_top_$$mode.sdc \
	  TOP_RESULTS=$(call pnr_results,otb_top) SLICE_RESULTS=$(call pnr_results,otb_slice) \
	  $(call pnr_run,otb_top,$(LAYOUT_ROOT)/scripts/slice_ports.tcl,ports_flat_$${mode}_$${corner}) > /dev/null 2>&1 || status=1; \
	  grep -h '^PORTS\|^  worst\|^INSERTION\|^REFERENCE' $$log/ports_flat_$${mode}_$${corner}.log || status=1; \
	done; done; exit $$status
