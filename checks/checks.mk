CHECKS_DIR = build/checks
STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(sort $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*.v)) $(STDCELL_MODELS)/empty.v
MACRO_MODELS = $(sort $(wildcard tb/macros/*.sv))

FOUR_STATE_NETLIST ?= $(RESULTS)/7_final.v
FOUR_STATE_RTL ?= $(RTL)
SCAN_NETLIST ?= $(RESULTS)/7_final.v
SCAN_REPORT ?= $(REPORTS)/scan_chains.rpt
VT_DESIGN ?= $(RESULTS)/7_final.def
VT_FLAGS ?=
VT_REPORT ?= $(REPORTS)/vt_mix.rpt
FINAL_DEF ?= $(RESULTS)/7_final.def
OUTLINE ?= 70.308 351.540 65.988 347.220
CLOCK_DEF ?= $(RESULTS)/7_final.def
CLOCK_SPEF ?= $(RESULTS)/7_final.spef
CLOCK_MODES ?= func shift
CLOCK_REPORTS ?= $(REPORTS)
CLOCK_LOGS ?= $(LOGS)
CLOCK_SDC_DIR ?= constraints
REGISTER_FILE ?= registers.*

# The kit's models cover RVT only, so a copy of the netlist names every
# flavour's cell by its RVT twin, which has the same function.
RVT_COPY = sed -E 's/^(\s+\w+_ASAP7_75t_)(L|SL) /\1R /'
NETLIST_SIM_CHECK = test "$(origin SIM_NETLIST_FLAGS)" != undefined || { echo "SIM_NETLIST_FLAGS is not defined" >&2; exit 1; }

.PHONY: own-checks check-four-state check-scan check-vt check-utilization check-clocks

own-checks: check-four-state check-scan check-vt check-utilization check-clocks

# four-state simulation after reset
check-four-state: $(FOUR_STATE_NETLIST)
	@$(NETLIST_SIM_CHECK)
	mkdir -p $(CHECKS_DIR)
	printf '%s\n' $(FOUR_STATE_RTL) $(wildcard tb/cells/*.sv) $(MACRO_MODELS) checks/four_state_tb.sv > $(CHECKS_DIR)/four_state_rtl.f
	$(SIM) $(SIM_FLAGS) $(SIM_FILES_FLAG) $(CHECKS_DIR)/four_state_rtl.f $(SIM_TOP_FLAG) four_state_tb 2>&1 | tee $(CHECKS_DIR)/four_state_rtl.log
	grep -q '^four-state check passed' $(CHECKS_DIR)/four_state_rtl.log
	$(RVT_COPY) $< > $(CHECKS_DIR)/four_state_netlist.v
	printf '%s\n' $(CHECKS_DIR)/four_state_netlist.v $(KIT_MODELS) $(MACRO_MODELS) checks/four_state_tb.sv > $(CHECKS_DIR)/four_state_netlist.f
	$(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) $(SIM_FILES_FLAG) $(CHECKS_DIR)/four_state_netlist.f $(SIM_TOP_FLAG) four_state_tb 2>&1 | tee $(CHECKS_DIR)/four_state_netlist.log
	grep -q '^four-state check passed' $(CHECKS_DIR)/four_state_netlist.log

# scan shift through every chain
check-scan: $(SCAN_NETLIST)
	@$(NETLIST_SIM_CHECK)
	mkdir -p $(CHECKS_DIR)
	$(RVT_COPY) $< > $(CHECKS_DIR)/scan_netlist.v
ifneq ($(SCAN_REPORT),)
	awk '$$1 == "chain" {print $$2, $$4}' $(SCAN_REPORT) > $(CHECKS_DIR)/scan_lengths.txt
	test "$$(wc -l < $(CHECKS_DIR)/scan_lengths.txt)" -eq 16
endif
	printf '%s\n' $(CHECKS_DIR)/scan_netlist.v $(KIT_MODELS) $(MACRO_MODELS) checks/scan_tb.sv > $(CHECKS_DIR)/scan.f
	$(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) $(SIM_FILES_FLAG) $(CHECKS_DIR)/scan.f $(SIM_TOP_FLAG) scan_tb \
	  $(if $(SCAN_REPORT),+lengths=$(CHECKS_DIR)/scan_lengths.txt) 2>&1 | tee $(CHECKS_DIR)/scan.log
	grep -q '^scan check passed' $(CHECKS_DIR)/scan.log

# threshold voltage mix and leakage
check-vt: $(VT_DESIGN)
	mkdir -p $(REPORTS)
	$(PYTHON) checks/vt_check.py $< --report $(VT_REPORT) $(VT_FLAGS)

# utilization and outline
check-utilization: $(RESULTS)/2_floorplan.def $(FINAL_DEF)
	mkdir -p $(REPORTS)
	$(PYTHON) checks/utilization_check.py --floorplan $(RESULTS)/2_floorplan.def --final $(FINAL_DEF) \
	  $(if $(OUTLINE),--outline $(OUTLINE)) | tee $(REPORTS)/utilization.rpt

# clock insertion, matching and clock path slew
check-clocks: $(CLOCK_DEF)
	mkdir -p $(CLOCK_REPORTS) $(CLOCK_LOGS)
	status=0; \
	for corner in slow fast; do \
	  for mode in $(CLOCK_MODES); do \
	    name=clocks_$${corner}_$${mode}; \
	    rm -f $(CLOCK_REPORTS)/$$name.rpt; \
	    CORNER=$$corner MODE=$$mode SDC=$(CLOCK_SDC_DIR)/$$mode.sdc CLOCK_DEF=$< CLOCK_SPEF=$(CLOCK_SPEF) \
	      REGISTER_FILE='$(REGISTER_FILE)' REPORT=$(CLOCK_REPORTS)/$$name.rpt \
	      $(OPENROAD) -no_init -no_splash -exit -threads 4 checks/clocks.tcl > $(CLOCK_LOGS)/$$name.log 2>&1 || status=1; \
	    if [ -s $(CLOCK_REPORTS)/$$name.rpt ]; then sed '/^Clock /,$$d' $(CLOCK_REPORTS)/$$name.rpt; else tail -5 $(CLOCK_LOGS)/$$name.log; fi; \
	  done; \
	done; \
	exit $$status
