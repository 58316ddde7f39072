# Flatbill-OTB build

.PHONY: all synth synth-slice synth-top
all: synth

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk
-include flow/flow.mk
-include flow/handoff.mk

# synthesis
synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/otb_slice/cells.txt $(SYNTH_DIR)/otb_slice/otb_slice.sdc
synth-top: $(SYNTH_DIR)/otb_top/cells.txt $(SYNTH_DIR)/otb_top/otb_top.sdc

.SECONDEXPANSION:
# The SLVT share is held to the specification's 25% on the placed and the
# routed levels (the flow trims to 24%, and the floorplan check fails above
# 25%). At synthesis it only is reported: there it moved between 20% and 30%
# with changes that alter no logic.
$(SYNTH_DIR)/%/cells.txt: $(SYNTH_DIR)/$$*/$$*.v scripts/count_cells.py
	python3 scripts/count_cells.py --json $(@D)/cells.json $< > $@ \
	  || { cat $@; rm -f $@; exit 1; }
	@cat $@

# The layout flow copies its constraints to another folder, so it gets the
# functional mode in one file.
$(SYNTH_DIR)/%.sdc: constraints/$$(notdir $$*)_func.sdc constraints/$$(notdir $$*).sdc
	@mkdir -p $(@D)
	{ grep -v '^source' $<; cat $(word 2,$^); } > $@

# continuous integration: sign-off's function checks, then the layout as far
# as the flow goes, with the floorplan check and sign-off's early run on each
# placed level.
SIGNOFF_OUT = build/signoff
# Yosys 0.69 runs opt_clean on several threads, and on the top's RTL that
# crashed at random (a double free or a segmentation fault in 3 of 14 runs of
# sign-off's own read script on this machine); on one thread it passed 22 of
# 22. Every Yosys run under make, sign-off's included, takes one thread.
export YOSYS_MAX_THREADS = 1
PLACED_DEF_otb_slice = $(CURDIR)/build/pnr/otb_slice/results/asap7/otb_slice/base/3_place.def
PLACED_DEF_otb_top = $(CURDIR)/build/pnr/otb_top/results/asap7/otb_top/base/3_place.def

.PHONY: ci ci-function ci-layout
ci: ci-function xcheck defect-tests bench-4 ci-layout

ci-function:
	signoff lock
	signoff run signoff/otb_slice.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/ci_function_otb_slice
	signoff run signoff/otb_top.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/ci_function_otb_top

ci-layout: synth
	$(MAKE) pnr-otb_slice-place pnr-otb_slice-check $(PLACED_DEF_otb_slice)
	signoff run signoff/otb_slice.toml --early $(PLACED_DEF_otb_slice) --out $(SIGNOFF_OUT)/ci_early_otb_slice
	$(MAKE) pnr-otb_top-place pnr-otb_top-check $(PLACED_DEF_otb_top)
	signoff run signoff/otb_top.toml --early $(PLACED_DEF_otb_top) --out $(SIGNOFF_OUT)/ci_early_otb_top
	$(MAKE) pnr-otb_slice-final pnr-otb_top-final
	$(MAKE) routed-gate
	$(MAKE) equiv

# routed levels: router violations and slack, each a miss unless
# signoff/pending lists it
ROUTED_LEVELS = otb_slice otb_top
routed_base = $(PNR_BUILD)/$(1)/$(2)/asap7/$(1)/base

.PHONY: routed-gate
routed-gate: $(foreach level,$(ROUTED_LEVELS),pnr-$(level)-routed-report)
	@status=0; for level in $(ROUTED_LEVELS); do \
	  python3 scripts/routed_gate.py --level $$level \
	    --drc $(call routed_base,$$level,reports)/5_route_drc.rpt \
	    --timing $(call routed_base,$$level,logs)/routed_report.log || status=1; \
	done; exit $$status

# sign-off: both levels from the netlist to GDS, then one whole sign-off run
# a level (the slice first, since the top reads its views) and the project's
# own checks of the routed levels. Every check runs; any miss fails the
# target at the end.
.PHONY: signoff signoff-layout
signoff-layout: synth
	$(MAKE) pnr-otb_slice-gds pnr-otb_top-gds

signoff: signoff-layout
	@status=0; \
	for step in "signoff run signoff/otb_slice.toml --out $(SIGNOFF_OUT)/otb_slice" \
	    "signoff run signoff/otb_top.toml --out $(SIGNOFF_OUT)/otb_top" \
	    "$(MAKE) pnr-otb_slice-check-final pnr-otb_top-check-final" "$(MAKE) routed-gate" \
	    "$(MAKE) flat-timing" "$(MAKE) equiv" "$(MAKE) netsim" "$(MAKE) handover-node"; do \
	  echo "== $$step"; $$step || { echo "== failed: $$step"; status=1; }; \
	done; exit $$status

# scan chain map from the routed levels' scan reports
.PHONY: scan-map
scan-map:
	python3 scripts/scan_map.py --slice $(SLICE_SCAN_REPORT) --top $(TOP_SCAN_REPORT) --rst doc/scan_chains.rst \
	  --source-names $(patsubst $(SIM_PNR_DIR)/%,build/pnr/%,$(SLICE_SCAN_REPORT) $(TOP_SCAN_REPORT))
