# Simulator rules: the four-state reset check
K_STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_DIR ?= build/sim
XCHECK_SOURCES = $(sort $(wildcard rtl/lib/*.sv rtl/slice/*.sv rtl/top/*.sv)) models/fakeram_256x128.sv \
  models/fakeram7_64x256.sv tb/otb_xcheck_tb.sv

.PHONY: xcheck
xcheck:
	@mkdir -p $(SIM_DIR)
	poppy sim -v $(K_STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(K_STDCELL)/asap7sc7p5t_AO_RVT_TT_201020.v \
	  -v $(K_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(XCHECK_SOURCES) --top otb_xcheck_tb --seed 1 > $(SIM_DIR)/xcheck.log 2>&1 || { tail -20 $(SIM_DIR)/xcheck.log; exit 1; }
	@tail -3 $(SIM_DIR)/xcheck.log
