# Views of the routed levels for chip integration (make handoff)

HANDOFF_DIR     ?= $(LAYOUT_ROOT)/build/handoff
HANDOFF_LEVELS   = otb_slice otb_top
HANDOFF_CORNERS  = slow typical fast
HANDOFF_MODES    = func shift mbist
HANDOFF_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

handoff_level = $(HANDOFF_DIR)/$(1)
handoff_stamps = $(HANDOFF_DIR)/$(1)/stamps
handoff_log = $(call pnr_work,$(1))/logs/asap7/$(1)/base/$(2).log

# The top's typical view reads the slice's typical view. It is named here and
# not in the top's config.mk, because every line there counts in the layout's
# stamps and would start the top's flow again.
HANDOFF_VARS_otb_top = 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/otb_slice_typical.lib'
HANDOFF_INPUTS_otb_top = $(addprefix $(SLICE_VIEWS)/,otb_slice.lef otb_slice_slow.lib otb_slice_typical.lib otb_slice_fast.lib)

handoff_constraints = $(LAYOUT_ROOT)/constraints/$(1).sdc \
  $(foreach mode,$(HANDOFF_MODES),$(LAYOUT_ROOT)/constraints/$(1)_$(mode).sdc) /opt/signoff/sdc.tcl

# Content stamps
# A view is written again only when the content of what it reads changed:
# the routed database, the committed constraints, settings and scripts, this
# file included. $(1) stamp, $(2) files.
define handoff_stamp
	@mkdir -p $(dir $(1))
	@md5sum $(2) | cut -c1-32 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# A copy of a routed file, made only when it differs
define handoff_copy
	@mkdir -p $(dir $(2))
	@cmp -s $(1) $(2) || cp $(1) $(2)
endef

define handoff_views
$(call handoff_stamps,$(1))/timing.md5: FORCE
	$$(call handoff_stamp,$$@,$(call pnr_results,$(1))/6_final.odb $(call pnr_results,$(1))/6_final.spef \
	  $(HANDOFF_INPUTS_$(1)) $(call handoff_constraints,$(1)) $(call pnr_config,$(1)) $(LAYOUT_ROOT)/flow/abstract.tcl \
	  $(LAYOUT_ROOT)/flow/handoff.mk)

$(call handoff_stamps,$(1))/sdc.md5: FORCE
	$$(call handoff_stamp,$$@,$(call pnr_results,$(1))/6_final.odb $(call pnr_results,$(1))/6_final.spef \
	  $(HANDOFF_INPUTS_$(1)) $(call handoff_constraints,$(1)) $(call pnr_config,$(1)) $(LAYOUT_ROOT)/flow/handoff_sdc.tcl \
	  $(LAYOUT_ROOT)/flow/handoff.mk)

# LEF and one Liberty view a corner, each corner in a session of its own
$(call handoff_level,$(1))/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_level,$(1))/$(1)_$(corner).lib) &: \
    $(call handoff_stamps,$(1))/timing.md5
	for corner in $(HANDOFF_CORNERS); do \
	  ABSTRACT_SOURCE=6_final ABSTRACT_DIR=$(call handoff_level,$(1)) ABSTRACT_CORNERS="$(HANDOFF_CORNERS)" \
	  ABSTRACT_SDC=$(LAYOUT_ROOT)/constraints/$(1)_func.sdc \
	    $$(call pnr_run,$(1),$(LAYOUT_ROOT)/flow/abstract.tcl,handoff_$$$$corner) CORNERS=$$$$corner \
	    $$(HANDOFF_VARS_$(1)) > /dev/null \
	    || { echo "failed, log in $(call handoff_log,$(1),handoff_$$$$corner)"; exit 1; }; \
	done

# constraints by mode, each in a session of its own
$(call handoff_level,$(1))/$(1)_%.sdc: $(call handoff_stamps,$(1))/sdc.md5
	HANDOFF_SDC=$(LAYOUT_ROOT)/constraints/$(1)_$$*.sdc HANDOFF_SDC_OUT=$$@ \
	  $$(call pnr_run,$(1),$(LAYOUT_ROOT)/flow/handoff_sdc.tcl,handoff_sdc_$$*) > /dev/null \
	  || { echo "failed, log in $(call handoff_log,$(1),handoff_sdc_$$*)"; exit 1; }

$(call handoff_level,$(1))/$(1).gds: FORCE
	$$(call handoff_copy,$(call pnr_results,$(1))/6_final.gds,$$@)

$(call handoff_level,$(1))/$(1).v: FORCE
	$$(call handoff_copy,$(call pnr_results,$(1))/6_final.v,$$@)

$(call handoff_level,$(1))/$(1).spef: FORCE
	$$(call handoff_copy,$(call pnr_results,$(1))/6_final.spef,$$@)

HANDOFF_VIEWS_$(1) = $(addprefix $(call handoff_level,$(1))/$(1),.gds .lef .v .spef _sim.f \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_VIEWS_$(1))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_views,$(level))))

# Simulation
# The routed netlists run with the kit's cell models, renamed for the LVT
# and SLVT cells as for the project's own netlist runs, and the SRAM models.
# Paths in the file lists count from the hand-off folder.
HANDOFF_SIM = $(HANDOFF_DIR)/sim
HANDOFF_SRAM_MODELS = models/fakeram_256x128.sv models/fakeram7_64x256.sv

$(HANDOFF_SIM)/cells.f: $(NETSIM_CELLS) $(HANDOFF_SRAM_MODELS)
	@rm -rf $(@D) && mkdir -p $(@D)/cells $(@D)/models
	@for file in $$(sed 's/^-v //' $<); do cp $$file $(@D)/cells/ && echo "-v sim/cells/$$(basename $$file)" >> $@.new || exit 1; done
	@for file in $(HANDOFF_SRAM_MODELS); do cp $$file $(@D)/models/ && echo "sim/models/$$(basename $$file)" >> $@.new || exit 1; done
	@mv $@.new $@

$(call handoff_level,otb_slice)/otb_slice_sim.f: $(HANDOFF_SIM)/cells.f
	{ cat $<; echo otb_slice/otb_slice.v; } > $@

$(call handoff_level,otb_top)/otb_top_sim.f: $(HANDOFF_SIM)/cells.f
	{ cat $<; echo otb_slice/otb_slice.v; echo otb_top/otb_top.v; } > $@

.PHONY: handoff handoff-check
handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	$(HANDOFF_PYTHON) $(LAYOUT_ROOT)/scripts/check_handoff.py --handoff $(HANDOFF_DIR) --rtl $(LAYOUT_ROOT)/rtl \
	  --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# Liberty views against the routed level's own timing, at every corner: port
# slacks under one set of port constraints, from the view alone, from the
# view with the 5% cell derate of the level above, and from the layout with
# one corner loaded
HANDOFF_TIMING_DIR = $(HANDOFF_DIR)/timing

define handoff_timing
.PHONY: handoff-timing-$(1)
handoff-timing-$(1): handoff-$(1)
	@mkdir -p $(HANDOFF_TIMING_DIR)/$(1)
	@for corner in $(HANDOFF_CORNERS); do for view in model derated routed; do \
	  TIMING_VIEW=$$$$view TIMING_OUT=$(HANDOFF_TIMING_DIR)/$(1)/$$$${view}_$$$$corner.txt \
	  TIMING_SDC=$(LAYOUT_ROOT)/constraints/$(1)_func.sdc HANDOFF_LEVEL_DIR=$(call handoff_level,$(1)) \
	    $$(call pnr_run,$(1),$(LAYOUT_ROOT)/scripts/handoff_timing.tcl,handoff_timing_$$$${view}_$$$$corner) \
	    CORNERS=$$$$corner $$(HANDOFF_VARS_$(1)) > /dev/null \
	  || { echo "failed, log in $(call handoff_log,$(1),handoff_timing_$$$${view}_$$$$corner)"; exit 1; }; \
	done; done
	python3 $(LAYOUT_ROOT)/scripts/handoff_timing.py --dir $(HANDOFF_TIMING_DIR)/$(1) --corners $(HANDOFF_CORNERS) \
	  | tee $(HANDOFF_TIMING_DIR)/$(1)/comparison.txt
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_timing,$(level))))

.PHONY: handoff-timing
handoff-timing: $(foreach level,$(HANDOFF_LEVELS),handoff-timing-$(level))
