# Tool commands behind the project's make targets

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 8
export SYNTH_THREADS

# synthesis
# Each level reruns when the hash of its sources, constraints, scripts and
# the synthesis version changes, whatever the file dates say.
SYNTH_SCRIPTS = tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl
packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

otb_slice_sources = $(call packages_first,$(sort $(wildcard rtl/lib/*.sv rtl/slice/*.sv)))
otb_slice_sdc = constraints/otb_slice_func.sdc constraints/otb_slice.sdc
otb_slice_boxes =

otb_top_sources = $(call packages_first,$(sort $(wildcard rtl/lib/*.sv rtl/top/*.sv)) rtl/slice/otb_slice.sv)
otb_top_sdc = constraints/otb_top_func.sdc constraints/otb_top.sdc
otb_top_boxes = otb_slice
# Once the slice is hardened, its slow-corner timing view replaces the black box estimate.
otb_top_block_libs = $(OTB_SLICE_SLOW_LIB)

define synth_level
$(SYNTH_DIR)/$(1)/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $$($(1)_sources) > $$(@D)/sources.f
	@{ gatesyn --version; printf '%s\n' $$($(1)_boxes); sha256sum $$($(1)_sources) $$($(1)_sdc) $$($(1)_block_libs) $$(SYNTH_SCRIPTS); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SYNTH_DIR)/$(1)/$(1).v: $(SYNTH_DIR)/$(1)/inputs.sha256
	@echo "synthesis of $(1), log in $$(@D)/synth.log"
	@rm -f $$@
	@gatesyn tools/synth.tcl $(1) $$(@D) $$(firstword $$($(1)_sdc)) $$(@D)/sources.f "$$($(1)_boxes)" "$$($(1)_block_libs)" > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $$(@D)/synth.log || true
endef

$(eval $(call synth_level,otb_slice))
$(eval $(call synth_level,otb_top))

.PHONY: FORCE
FORCE:
