include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := valongo_ede
RESULTS := build/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
STAMPS := $(RESULTS)/stamps
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

DESIGN_JSON ?= design.json
export DESIGN_JSON
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC := constraints/func.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl

STAGE_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS)

include flow/backend.mk
include eco/eco.mk
include flow/reports.mk
include flow/handoff.mk
include checks/checks.mk

.PHONY: all synth floorplan pdn place picture check-floorplan ci clean
.PHONY: equiv-place model-test cases-check signoff-bench signoff-early signoff
.PHONY: FORCE

all: place

$(RESULTS) $(REPORTS) $(LOGS):
	mkdir -p $@

# synthesis
$(STAMPS)/synth: FORCE
	@$(PYTHON) flow/stamp.py $@ $(DESIGN_JSON) $(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk

$(RESULTS)/1_synth.v: $(STAMPS)/synth | $(LOGS)
	SYNTH_NETLIST=$@ SYNTH_SDC=$(FUNC_SDC) $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(LOGS)/1_synth.log

synth: $(RESULTS)/1_synth.v

# floorplan, taps, pins and scan swap
$(STAMPS)/floorplan: FORCE | $(RESULTS)/1_synth.v
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/synth flow/floorplan.tcl $(FLOW_COMMON)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan | $(REPORTS) $(LOGS)
	$(STAGE_ENV) NETLIST=$(RESULTS)/1_synth.v $(PNR) $(PNR_FLAGS) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

floorplan: $(RESULTS)/2_floorplan.odb

# power grid
$(STAMPS)/pdn: FORCE | $(RESULTS)/2_floorplan.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/floorplan flow/pdn.tcl $(FLOW_COMMON)

$(RESULTS)/3_pdn.odb: $(STAMPS)/pdn
	$(STAGE_ENV) $(PNR) $(PNR_FLAGS) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

pdn: $(RESULTS)/3_pdn.odb

# placement and scan stitching
$(STAMPS)/place: FORCE | $(RESULTS)/3_pdn.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/pdn flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS)

$(RESULTS)/4_place.odb: $(STAMPS)/place
	$(STAGE_ENV) FUNC_SDC=$(FUNC_SDC) $(PNR) $(PNR_FLAGS) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

$(RESULTS)/4_place.def $(RESULTS)/4_place.v: $(RESULTS)/4_place.odb

$(STAMPS)/timing: FORCE | $(RESULTS)/4_place.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/place flow/timing.tcl $(FLOW_COMMON) $(CONSTRAINTS)

$(REPORTS)/4_place_%.summary.rpt: $(STAMPS)/timing
	$(STAGE_ENV) MODE=$* SDC=constraints/$*.sdc $(PNR) $(PNR_FLAGS) flow/timing.tcl 2>&1 | tee $(LOGS)/4_place_$*.log

place: $(REPORTS)/4_place_func.summary.rpt $(REPORTS)/4_place_shift.summary.rpt

# layout pictures of the released database
# The database is named by its absolute path, which has no rule, so that a picture never
# starts a rebuild of the layout.
PICTURES := build/pictures
PICTURE_DEF := $(abspath $(ECO_RESULTS)/8_leakage.def)

$(PICTURES):
	mkdir -p $@

$(PICTURES)/$(DESIGN)_eco.png: $(PICTURE_DEF) flow/picture.tcl flow/settings.tcl | $(PICTURES) $(LOGS)
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) RESOLUTION=0.4 \
	  $(OPENROAD) -gui -exit -no_init flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	test -s $@

$(PICTURES)/$(DESIGN)_units.png: $(PICTURE_DEF) flow/unit_picture.py | $(PICTURES) $(LOGS)
	rm -f $@
	$(KLAYOUT_PYTHON) flow/unit_picture.py --def $< --lef $(GDS_LEFS) \
	  --title "$(DESIGN)_eco placement" --out $@ 2>&1 | tee $(LOGS)/unit_picture.log
	test -s $@

doc/%.png: $(PICTURES)/%.png
	cp $< $@

picture: doc/$(DESIGN)_eco.png doc/$(DESIGN)_units.png

# floorplan and scan targets
check-floorplan: $(RESULTS)/4_place.def
	$(PYTHON) checks/floorplan_check.py --floorplan $(RESULTS)/2_floorplan.def --placed $<

# equivalence of the placed netlist with the RTL
EQUIV_DIR = $(realpath build)/$(DESIGN)/equiv_place

equiv-place: $(RESULTS)/4_place.v
	$(EQUIV_PREPARE) --netlist $< --stages $(RESULTS)/1_synth_stages --out $(EQUIV_DIR) $(EQUIV_HOLD)
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml 2>&1 | tail -20

# reference model
model-test:
	$(PYTHON) -m unittest discover -s model

cases-check:
	$(PYTHON) model/gen_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases

# sign-off groups run at every landing
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

signoff-early: $(RESULTS)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/ci_early

ci:
	bash checks/ci.sh

# whole sign-off: the sign-off command and the project's own checks
signoff: gds views eco-gds eco-views base-manifest eco-src eco-synth meco-gds meco-views handoff
	status=0; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) check-vt VT_DESIGN=$(ECO_RESULTS)/8_leakage.def VT_FLAGS=--eco VT_REPORT=$(REPORTS)/vt_mix_eco.rpt || status=1; \
	$(MAKE) -k meco-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(DESIGN) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml --out build/signoff/$(DESIGN)_eco $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(MECO).toml --out build/signoff/$(MECO) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status


clean:
	rm -rf $(RESULTS)
