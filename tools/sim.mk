# Simulator rules: the four-state reset check
K_STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_DIR ?= build/sim
# the kit cells that the RTL instantiates
BENCH_CELLS = $(addprefix -v $(K_STDCELL)/asap7sc7p5t_,INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v \
  SEQ_RVT_TT_220101.v)
XCHECK_SOURCES = $(sort $(wildcard rtl/lib/*.sv rtl/slice/*.sv rtl/top/*.sv)) models/fakeram_256x128.sv \
  models/fakeram7_64x256.sv tb/otb_xcheck_tb.sv

.PHONY: xcheck
xcheck:
	@mkdir -p $(SIM_DIR)
	poppy sim $(BENCH_CELLS) $(XCHECK_SOURCES) --top otb_xcheck_tb --seed 1 > $(SIM_DIR)/xcheck.log 2>&1 || { tail -20 $(SIM_DIR)/xcheck.log; exit 1; }
	@tail -3 $(SIM_DIR)/xcheck.log

# The bench's handover run with both south ports held to their bounds, in
# the simulator that the team uses (sign-off's bench runs the same test).
BENCH_SOURCES = $(sort $(wildcard rtl/lib/*.sv rtl/slice/*.sv rtl/top/*.sv)) models/fakeram_256x128.sv \
  models/fakeram7_64x256.sv tb/otb_model_pkg.sv tb/otb_tb.sv

.PHONY: handover-node
handover-node:
	@mkdir -p $(SIM_DIR)
	poppy sim $(BENCH_CELLS) $(BENCH_SOURCES) --top otb_tb --seed 1 +test=handover +period_ns=0.7407 \
	  > $(SIM_DIR)/handover.log 2>&1 || true
	@grep -h "idle cycles\|FIGURE handover\|BENCH" $(SIM_DIR)/handover.log | tail -12
	@grep -q "^BENCH PASS" $(SIM_DIR)/handover.log && ! grep -q "BENCH FAIL" $(SIM_DIR)/handover.log

# bench_run(log, options): one run of otb_tb on the RTL. The log appears only
# once the run has ended, and its last line gives the run time and the
# simulator's exit status.
define bench_run
	@mkdir -p $(dir $(1))
	@echo "otb_tb $(2)"
	@start=$$(date +%s); \
	poppy sim $(BENCH_CELLS) $(2) $(BENCH_SOURCES) --top otb_tb > $(1).new 2>&1; \
	status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s, exit status $$status" >> $(1).new; \
	mv $(1).new $(1)
endef

# The rate run at every level and seed, RATE_JOBS runs at a time. Each run
# writes its own log and the summary judges them all, so one failing run
# does not stop the others.
RATE_SEEDS ?= 8
RATE_LEVELS ?= 0 3 7 10 14 17
RATE_JOBS ?= 4
RATE_DIR = $(SIM_DIR)/rate
RATE_LOGS = $(foreach level,$(RATE_LEVELS),$(foreach seed,$(shell seq 1 $(RATE_SEEDS)),\
  $(RATE_DIR)/level$(level)_seed$(seed).log))

.PHONY: rate-sweep
rate-sweep:
	rm -rf $(RATE_DIR)
	-$(MAKE) --no-print-directory -j $(RATE_JOBS) $(RATE_LOGS)
	python3 scripts/rate_summary.py --levels "$(RATE_LEVELS)" --seeds $(RATE_SEEDS) $(RATE_DIR)

# level<L>_seed<S>.log
rate_level = $(word 1,$(subst _seed, ,$(1)))
rate_seed = $(word 2,$(subst _seed, ,$(1)))

$(RATE_DIR)/level%.log:
	$(call bench_run,$@,--seed $(call rate_seed,$*) +seed=$(call rate_seed,$*) +test=rate \
	  +level=$(call rate_level,$*) +period_ns=0.7407)

# judge_runs(dir, runs): a run passes only with exit status 0 and BENCH PASS
# as the bench's last line; any other run, or a missing log, fails the target
define judge_runs
	@status=0; \
	for run in $(2); do \
	  log=$(1)/$$run.log; \
	  if [ ! -f $$log ]; then echo "$$run: no log"; status=1; continue; fi; \
	  if [ "$$(tail -1 $$log | sed 's/.*, //')" = "exit status 0" ] \
	    && [ "$$(tail -2 $$log | head -1)" = "BENCH PASS" ]; then \
	    echo "$$run: pass, $$(tail -1 $$log)"; \
	  else \
	    echo "$$run: FAIL, $$(tail -1 $$log), log in $$log"; \
	    grep -m 3 '^ERROR at' $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

# The three defect runs, which failed on the RTL of adbe9bb: APB views after an
# APB reset and a core reset at the end of a BIST run, each at 8 and 4
# slices, and the rate run at a failing level and seed.
RATE_FAIL_LEVEL ?= 14
RATE_FAIL_SEED ?= 1
DEFECT_DIR = $(SIM_DIR)/defect
DEFECT_RUNS = apb_reset_8 apb_reset_4 bist_reset_end_8 bist_reset_end_4 rate
BIST_STUCK = '+sram_stuck=u_slice_1.g_bank[1].u_collar_a' +sram_stuck_bit=48 +bist_fail_macro=11
DEFECT_SEED = --seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=0.7407
defect_options_apb_reset_8 = $(DEFECT_SEED) +test=apb_reset
defect_options_apb_reset_4 = +define+OTB_SLICES=4 $(DEFECT_SEED) +test=apb_reset
defect_options_bist_reset_end_8 = $(DEFECT_SEED) +test=bist_reset_end $(BIST_STUCK)
defect_options_bist_reset_end_4 = +define+OTB_SLICES=4 $(DEFECT_SEED) +test=bist_reset_end $(BIST_STUCK)
defect_options_rate = --seed $(RATE_FAIL_SEED) +seed=$(RATE_FAIL_SEED) +period_ns=0.7407 +test=rate \
  +level=$(RATE_FAIL_LEVEL)

.PHONY: defect-tests
defect-tests:
	rm -rf $(DEFECT_DIR)
	-$(MAKE) --no-print-directory -j $(RATE_JOBS) $(DEFECT_RUNS:%=$(DEFECT_DIR)/%.log)
	$(call judge_runs,$(DEFECT_DIR),$(DEFECT_RUNS))

$(DEFECT_DIR)/%.log:
	$(call bench_run,$@,$(defect_options_$*))

# The bench's runs that sign-off makes (design.json), at 4 slices: sign-off
# builds the block with its default parameters only, and its bench may not
# override them, so this target stands in for its bench check of the
# 4-slice build.
BENCH4_DIR = $(SIM_DIR)/bench4
BENCH4_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench-4
bench-4:
	rm -rf $(BENCH4_DIR)
	-$(MAKE) --no-print-directory -j $(RATE_JOBS) $(BENCH4_RUNS:%=$(BENCH4_DIR)/%.log)
	$(call judge_runs,$(BENCH4_DIR),$(BENCH4_RUNS))

$(BENCH4_DIR)/%.log:
	$(call bench_run,$@,+define+OTB_SLICES=4 --seed $(SIM_SEED) +seed=$(SIM_SEED) +test=$* +period_ns=0.7407)

# Routed netlists with the kit's cell models
# The kit ships behavioural models for its RVT cells only. The netlists also
# use the LVT (_L) and SLVT (_SL) cells, which behave alike, so each model
# file is copied under the build folder with the cell names renamed.
SIM_THREADS ?= 4
SIM_PNR_DIR ?= build/pnr
SLICE_NETLIST ?= $(SIM_PNR_DIR)/otb_slice/results/asap7/otb_slice/base/6_final.v
SLICE_SCAN_REPORT ?= $(dir $(SLICE_NETLIST))scan_chains.txt
TOP_NETLIST ?= $(SIM_PNR_DIR)/otb_top/results/asap7/otb_top/base/6_final.v
TOP_SCAN_REPORT ?= $(dir $(TOP_NETLIST))scan_chains.txt
SIM_PLUSARGS ?=
SIM_SEED ?= 1

K_CELL_MODELS = $(addprefix $(K_STDCELL)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
NETSIM_CELLS = $(SIM_DIR)/cells/cells.f
NETSIM_MODELS = models/fakeram_256x128.sv models/fakeram7_64x256.sv

$(NETSIM_CELLS): tools/sim.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	@for file in $(K_CELL_MODELS); do \
	  test -f $$file || { echo "no cell model $$file"; exit 1; }; \
	  echo "-v $$file" >> $@.new; \
	  for vt in L SL; do \
	    copy=$(@D)/$$(basename $$file .v)_$$vt.v; \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $$copy || exit 1; \
	    echo "-v $$copy" >> $@.new; \
	  done; \
	done
	@mv $@.new $@

# netsim_run(name, top module, netlists, bench, options, pass line)
# A run passes only with exit status 0 and the bench's pass line at the end
# of its log.
define netsim_run
	@mkdir -p $(SIM_DIR)
	@for file in $(3); do test -f $$file || { echo "missing netlist $$file"; exit 1; }; done
	@{ echo "netlists:"; sha256sum $(3); } > $(SIM_DIR)/$(1).log
	@echo "simulation of $(2), log in $(SIM_DIR)/$(1).log"
	@start=$$(date +%s); \
	poppy sim -f $(NETSIM_CELLS) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) $(NETSIM_MODELS) $(3) $(4) --top $(2) --seed $(SIM_SEED) \
	  +seed=$(SIM_SEED) $(5) $(SIM_PLUSARGS) >> $(SIM_DIR)/$(1).log 2>&1; \
	status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s, exit status $$status" >> $(SIM_DIR)/$(1).log; \
	grep '^FIGURE\|^chain [0-9]*:' $(SIM_DIR)/$(1).log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^run time' $(SIM_DIR)/$(1).log | tail -1)" != "$(6)" ]; then \
	  tail -20 $(SIM_DIR)/$(1).log; exit 1; \
	fi
	@tail -2 $(SIM_DIR)/$(1).log
endef

.PHONY: scan-sim-slice scan-sim-top bist-sim netsim
netsim: scan-sim-slice scan-sim-top bist-sim

scan-sim-slice: $(NETSIM_CELLS) scripts/scan_map.py
	@mkdir -p $(SIM_DIR)
	python3 scripts/scan_map.py --slice $(SLICE_SCAN_REPORT) --plusargs slice > $(SIM_DIR)/scan_slice.args
	$(call netsim_run,scan_slice,otb_scan_tb,$(SLICE_NETLIST),tb/otb_scan_tb.sv,-f $(SIM_DIR)/scan_slice.args,SCAN PASS)

scan-sim-top: $(NETSIM_CELLS) scripts/scan_map.py
	@mkdir -p $(SIM_DIR)
	python3 scripts/scan_map.py --slice $(SLICE_SCAN_REPORT) --top $(TOP_SCAN_REPORT) --plusargs top \
	  > $(SIM_DIR)/scan_top.args
	$(call netsim_run,scan_top,otb_scan_tb,$(SLICE_NETLIST) $(TOP_NETLIST),tb/otb_scan_tb.sv,\
	  +define+SCAN_TOP -f $(SIM_DIR)/scan_top.args,SCAN PASS)

bist-sim: $(NETSIM_CELLS)
	$(call netsim_run,bist,otb_bist_tb,$(SLICE_NETLIST) $(TOP_NETLIST),tb/otb_bist_tb.sv,,BIST PASS)
