# Functional change of release 1.2 (SLIP), made on a patched copy of the RTL,
# testbench and model, so that rtl/, tb/ and model/ still build release 1.1.
MECO := $(DESIGN)_meco
MECO_RESULTS := build/$(MECO)
MECO_SRC := $(MECO_RESULTS)/src
MECO_REPORTS := $(MECO_RESULTS)/reports
MECO_LOGS := $(MECO_RESULTS)/logs
ECO_PATCH := eco/slip.patch
ECO_DESIGN_JSON := eco/design.json
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv model/*.py))

.PHONY: eco-src eco-model-test eco-cases eco-cases-check eco-synth eco-bench

# patched copy
$(STAMPS)/eco_src: FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO_PATCH) $(ECO_SOURCES)

$(MECO_SRC)/applied: $(STAMPS)/eco_src
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r rtl tb model $(MECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(MECO_SRC) < $(ECO_PATCH)
	touch $@

eco-src: $(MECO_SRC)/applied

eco-model-test: $(MECO_SRC)/applied
	$(PYTHON) -m unittest discover -s $(MECO_SRC)/model

# cases of the new runs, written by the patched model
eco-cases: $(MECO_SRC)/applied
	$(PYTHON) $(MECO_SRC)/model/gen_cases.py --eco eco/cases

eco-cases-check: eco-cases
	git diff --exit-code --stat -- eco/cases
	test -z "$$(git status --porcelain -- eco/cases)"

# synthesis of the patched RTL, the reference of the metal-only change
$(STAMPS)/meco_synth: FORCE | $(MECO_SRC)/applied
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/eco_src $(ECO_DESIGN_JSON) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk

$(MECO_RESULTS)/1_synth.v: $(STAMPS)/meco_synth | $(MECO_LOGS)
	DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_NETLIST=$@ SYNTH_SDC=$(FUNC_SDC) $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(MECO_LOGS)/1_synth.log

eco-synth: $(MECO_RESULTS)/1_synth.v

$(MECO_RESULTS) $(MECO_REPORTS) $(MECO_LOGS):
	mkdir -p $@

# design and bench checks of the patched copy
eco-bench: $(MECO_SRC)/applied
	signoff run signoff/$(MECO).toml --only lock,design,bench --out build/signoff/ci_eco_bench

# metal-only change on the leakage-recovery database
MECO_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(MECO_REPORTS) START_DIR=$(ECO_RESULTS) MECO_DIR=$(MECO_RESULTS) \
  MECO_MAP=eco/slip_map.tcl FUNC_SDC=$(FUNC_SDC)
MECO_VIEWS := $(MECO_RESULTS)/views
MECO_SCRIPTS := flow/meco_common.tcl flow/meco.tcl flow/meco_route.tcl flow/meco_splice.py flow/meco_final.tcl eco/slip_map.tcl

.PHONY: meco meco-gds meco-views meco-report meco-picture

$(STAMPS)/meco: FORCE | $(ECO_RESULTS)/8_leakage.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/leakage $(MECO_SCRIPTS) $(BACKEND_COMMON) $(CONSTRAINTS)

$(MECO_RESULTS)/9_meco.odb: $(STAMPS)/meco | $(MECO_REPORTS) $(MECO_LOGS)
	$(MECO_ENV) $(PNR) $(PNR_FLAGS) flow/meco.tcl 2>&1 | tee $(MECO_LOGS)/9_meco_edit.log
	$(MECO_ENV) $(PNR) $(PNR_FLAGS) flow/meco_route.tcl 2>&1 | tee $(MECO_LOGS)/9_meco_route.log
	$(PYTHON) flow/meco_splice.py --edited $(MECO_RESULTS)/9_meco_edit.def --routed $(MECO_RESULTS)/9_meco_scratch.def \
	  --nets $(MECO_RESULTS)/9_meco.nets --pins $(MECO_RESULTS)/9_meco.pins --out $(MECO_RESULTS)/9_meco.def
	$(MECO_ENV) $(PNR) $(PNR_FLAGS) flow/meco_final.tcl 2>&1 | tee $(MECO_LOGS)/9_meco_final.log
	grep -q 'router violations 0  antenna violations 0  wiring faults 0' $(MECO_REPORTS)/9_meco.summary.rpt

$(MECO_RESULTS)/9_meco.def $(MECO_RESULTS)/9_meco.v $(MECO_RESULTS)/9_meco.sdc $(MECO_RESULTS)/9_meco.spef: $(MECO_RESULTS)/9_meco.odb

meco: $(MECO_RESULTS)/9_meco.odb

$(STAMPS)/meco_gds: FORCE | $(MECO_RESULTS)/9_meco.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/meco flow/gds.py

$(MECO_RESULTS)/9_meco.gds: $(STAMPS)/meco_gds
	$(KLAYOUT_PYTHON) flow/gds.py --def $(MECO_RESULTS)/9_meco.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fake*' --out $@ 2>&1 | tee $(MECO_LOGS)/9_meco_gds.log

meco-gds: $(MECO_RESULTS)/9_meco.gds

# hand-off views of the changed database
MECO_VIEW_ENV = RESULTS_DIR=$(MECO_RESULTS) REPORTS_DIR=$(MECO_REPORTS) VIEWS_DIR=$(MECO_VIEWS) FINAL=9_meco

$(STAMPS)/meco_views: FORCE | $(MECO_RESULTS)/9_meco.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/meco flow/views.tcl $(BACKEND_COMMON)

$(MECO_VIEWS)/$(DESIGN).lef: $(STAMPS)/meco_views | $(MECO_LOGS)
	$(MECO_VIEW_ENV) VIEW=lef $(PNR) $(PNR_FLAGS) flow/views.tcl 2>&1 | tee $(MECO_LOGS)/views_lef.log

$(MECO_VIEWS)/$(DESIGN)_ss.lib: $(STAMPS)/meco_views | $(MECO_LOGS)
	$(MECO_VIEW_ENV) VIEW=slow $(PNR) $(PNR_FLAGS) flow/views.tcl 2>&1 | tee $(MECO_LOGS)/views_ss.log

$(MECO_VIEWS)/$(DESIGN)_ff.lib: $(STAMPS)/meco_views | $(MECO_LOGS)
	$(MECO_VIEW_ENV) VIEW=fast $(PNR) $(PNR_FLAGS) flow/views.tcl 2>&1 | tee $(MECO_LOGS)/views_ff.log

$(MECO_VIEWS)/$(DESIGN).gds: $(MECO_RESULTS)/9_meco.gds
	mkdir -p $(MECO_VIEWS)
	cp $< $@

$(MECO_VIEWS)/$(DESIGN).%: $(STAMPS)/meco_views
	mkdir -p $(MECO_VIEWS)
	cp $(MECO_RESULTS)/9_meco.$* $@

meco-views: $(foreach file,.lef _ss.lib _ff.lib .gds .v .spef .sdc,$(MECO_VIEWS)/$(DESIGN)$(file))

# own checks on the changed database
# The patched RTL is named apart: a changed DESIGN_JSON or RTL would change
# the stamp of synthesis and rebuild release 1.1's databases from it.
MECO_CHECKS_DIR := build/checks/meco
MECO_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))' 2>/dev/null)

.PHONY: meco-checks

meco-checks: $(MECO_RESULTS)/9_meco.v $(MECO_RESULTS)/9_meco.def $(MECO_RESULTS)/9_meco.spef
	status=0; \
	$(MAKE) check-four-state FOUR_STATE_NETLIST=$(MECO_RESULTS)/9_meco.v FOUR_STATE_RTL='$(MECO_RTL)' CHECKS_DIR=$(MECO_CHECKS_DIR) || status=1; \
	$(MAKE) check-scan SCAN_NETLIST=$(MECO_RESULTS)/9_meco.v CHECKS_DIR=$(MECO_CHECKS_DIR) || status=1; \
	$(MAKE) check-vt VT_DESIGN=$(MECO_RESULTS)/9_meco.def VT_FLAGS=--eco VT_REPORT=$(MECO_REPORTS)/vt_mix.rpt || status=1; \
	$(MAKE) check-clocks CLOCK_DEF=$(MECO_RESULTS)/9_meco.def CLOCK_SPEF=$(MECO_RESULTS)/9_meco.spef CLOCK_REPORTS=$(MECO_REPORTS) CLOCK_LOGS=$(MECO_LOGS) || status=1; \
	exit $$status

# spare cells, nets and masks of the change
$(MECO_REPORTS)/9_meco.change.rpt: $(MECO_RESULTS)/9_meco.def $(ECO_RESULTS)/8_leakage.def flow/meco_report.py eco/slip_map.tcl
	$(PYTHON) flow/meco_report.py --before $(ECO_RESULTS)/8_leakage.def --after $(MECO_RESULTS)/9_meco.def \
	  --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef --map eco/slip_map.tcl --report $@

meco-report: $(MECO_REPORTS)/9_meco.change.rpt

# picture of the change: its spare cells and wiring over the placement
MECO_WINDOW := 0 25 70.308 230

build/pictures/$(MECO).png: $(MECO_RESULTS)/9_meco.def flow/meco_picture.py flow/unit_picture.py eco/slip_map.tcl
	mkdir -p $(dir $@)
	cd flow && $(KLAYOUT_PYTHON) meco_picture.py --def $(abspath $<) --lef $(GDS_LEFS) --nets $(abspath $(MECO_RESULTS)/9_meco.nets) \
	  --map $(abspath eco/slip_map.tcl) --window $(MECO_WINDOW) --title "$(MECO)" --resolution 0.15 --out $(abspath $@)
	test -s $@

meco-picture: doc/$(MECO).png
