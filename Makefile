# Flatbill-OTB build

.PHONY: all synth synth-slice synth-top
all: synth

include tools/tools.mk
-include flow/flow.mk

# synthesis
synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/otb_slice/cells.txt $(SYNTH_DIR)/otb_slice/otb_slice.sdc
synth-top: $(SYNTH_DIR)/otb_top/cells.txt $(SYNTH_DIR)/otb_top/otb_top.sdc

.SECONDEXPANSION:
$(SYNTH_DIR)/%/cells.txt: $(SYNTH_DIR)/$$*/$$*.v scripts/count_cells.py
	python3 scripts/count_cells.py --max-slvt-share 0.25 --json $(@D)/cells.json $< > $@ \
	  || { cat $@; rm -f $@; exit 1; }
	@cat $@

# The layout flow copies its constraints to another folder, so it gets the
# functional mode in one file.
$(SYNTH_DIR)/%.sdc: constraints/$$(notdir $$*)_func.sdc constraints/$$(notdir $$*).sdc
	@mkdir -p $(@D)
	{ grep -v '^source' $<; cat $(word 2,$^); } > $@
