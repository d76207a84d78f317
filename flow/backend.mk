BACKEND_COMMON := flow/backend.tcl $(FLOW_COMMON)
VIEWS := $(RESULTS)/views
PLATFORM := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(PYTHON)

.PHONY: cts route eco finish gds views

# clock tree and repair
$(STAMPS)/cts: FORCE | $(RESULTS)/4_place.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/place flow/cts.tcl flow/scan_stitch.tcl $(BACKEND_COMMON) $(CONSTRAINTS)

$(RESULTS)/5_cts.odb: $(STAMPS)/cts | $(REPORTS) $(LOGS)
	$(STAGE_ENV) FUNC_SDC=$(FUNC_SDC) $(PNR) $(PNR_FLAGS) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

cts: $(RESULTS)/5_cts.odb

# global and detailed routing
$(STAMPS)/route: FORCE | $(RESULTS)/5_cts.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/cts flow/route.tcl $(BACKEND_COMMON) $(CONSTRAINTS)

$(RESULTS)/6_route.odb: $(STAMPS)/route
	$(STAGE_ENV) FUNC_SDC=$(FUNC_SDC) $(PNR) $(PNR_FLAGS) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log

$(RESULTS)/6_route.spef: $(RESULTS)/6_route.odb

route: $(RESULTS)/6_route.odb

# repair on extracted wires
$(STAMPS)/eco: FORCE | $(RESULTS)/6_route.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/route flow/eco.tcl $(BACKEND_COMMON) $(CONSTRAINTS)

$(RESULTS)/6_eco.odb: $(STAMPS)/eco
	$(STAGE_ENV) FUNC_SDC=$(FUNC_SDC) $(PNR) $(PNR_FLAGS) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco.log

$(RESULTS)/6_eco.spef: $(RESULTS)/6_eco.odb

eco: $(RESULTS)/6_eco.odb

# fill, final database and parasitics
$(STAMPS)/finish: FORCE | $(RESULTS)/6_eco.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/eco flow/finish.tcl $(BACKEND_COMMON) $(CONSTRAINTS)

$(RESULTS)/7_final.odb: $(STAMPS)/finish
	$(STAGE_ENV) FUNC_SDC=$(FUNC_SDC) $(PNR) $(PNR_FLAGS) flow/finish.tcl 2>&1 | tee $(LOGS)/7_final.log

$(RESULTS)/7_final.def $(RESULTS)/7_final.v $(RESULTS)/7_final.sdc $(RESULTS)/7_final.spef: $(RESULTS)/7_final.odb

finish: $(RESULTS)/7_final.odb

# layout stream
# The fakeregfile and the accumulator ship no layout and stay empty cells.
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram7_256x256.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAMPS)/gds: FORCE | $(RESULTS)/7_final.def
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/finish flow/gds.py

$(RESULTS)/7_final.gds: $(STAMPS)/gds
	$(KLAYOUT_PYTHON) flow/gds.py --def $(RESULTS)/7_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fake*' --out $@ 2>&1 | tee $(LOGS)/7_final_gds.log

gds: $(RESULTS)/7_final.gds

# hand-off views
$(STAMPS)/views: FORCE | $(RESULTS)/7_final.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/finish flow/views.tcl $(BACKEND_COMMON)

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views | $(LOGS)
	$(STAGE_ENV) VIEWS_DIR=$(VIEWS) VIEW=lef $(PNR) $(PNR_FLAGS) flow/views.tcl 2>&1 | tee $(LOGS)/views_lef.log

$(VIEWS)/$(DESIGN)_ss.lib: $(STAMPS)/views | $(LOGS)
	$(STAGE_ENV) VIEWS_DIR=$(VIEWS) VIEW=slow $(PNR) $(PNR_FLAGS) flow/views.tcl 2>&1 | tee $(LOGS)/views_ss.log

$(VIEWS)/$(DESIGN)_ff.lib: $(STAMPS)/views | $(LOGS)
	$(STAGE_ENV) VIEWS_DIR=$(VIEWS) VIEW=fast $(PNR) $(PNR_FLAGS) flow/views.tcl 2>&1 | tee $(LOGS)/views_ff.log

$(VIEWS)/$(DESIGN).%: $(RESULTS)/7_final.%
	mkdir -p $(VIEWS)
	cp $< $@

views: $(foreach file,.lef _ss.lib _ff.lib .gds .v .spef .sdc,$(VIEWS)/$(DESIGN)$(file))

# leakage recovery on the frozen database
ECO_RESULTS := build/$(DESIGN)_eco
ECO_VIEWS := $(ECO_RESULTS)/views
ECO_ENV = $(STAGE_ENV) ECO_DIR=$(ECO_RESULTS) FUNC_SDC=$(FUNC_SDC)

.PHONY: leakage eco-gds eco-views

$(STAMPS)/leakage: FORCE | $(RESULTS)/7_final.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/finish flow/leakage.tcl $(BACKEND_COMMON) $(CONSTRAINTS)

$(ECO_RESULTS)/8_leakage.odb: $(STAMPS)/leakage | $(LOGS)
	mkdir -p $(ECO_RESULTS)
	$(ECO_ENV) $(PNR) $(PNR_FLAGS) flow/leakage.tcl 2>&1 | tee $(LOGS)/8_leakage.log

$(ECO_RESULTS)/8_leakage.def $(ECO_RESULTS)/8_leakage.v $(ECO_RESULTS)/8_leakage.sdc $(ECO_RESULTS)/8_leakage.spef: $(ECO_RESULTS)/8_leakage.odb

leakage: $(ECO_RESULTS)/8_leakage.odb

$(STAMPS)/eco_gds: FORCE | $(ECO_RESULTS)/8_leakage.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/leakage flow/gds.py

$(ECO_RESULTS)/8_leakage.gds: $(STAMPS)/eco_gds
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_RESULTS)/8_leakage.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fake*' --out $@ 2>&1 | tee $(LOGS)/8_leakage_gds.log

eco-gds: $(ECO_RESULTS)/8_leakage.gds

# hand-off views from the leakage-recovery database
ECO_VIEW_ENV = RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(REPORTS) VIEWS_DIR=$(ECO_VIEWS) FINAL=8_leakage

$(STAMPS)/eco_views: FORCE | $(ECO_RESULTS)/8_leakage.odb
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/leakage flow/views.tcl $(BACKEND_COMMON)

$(ECO_VIEWS)/$(DESIGN).lef: $(STAMPS)/eco_views | $(LOGS)
	$(ECO_VIEW_ENV) VIEW=lef $(PNR) $(PNR_FLAGS) flow/views.tcl 2>&1 | tee $(LOGS)/eco_views_lef.log

$(ECO_VIEWS)/$(DESIGN)_ss.lib: $(STAMPS)/eco_views | $(LOGS)
	$(ECO_VIEW_ENV) VIEW=slow $(PNR) $(PNR_FLAGS) flow/views.tcl 2>&1 | tee $(LOGS)/eco_views_ss.log

$(ECO_VIEWS)/$(DESIGN)_ff.lib: $(STAMPS)/eco_views | $(LOGS)
	$(ECO_VIEW_ENV) VIEW=fast $(PNR) $(PNR_FLAGS) flow/views.tcl 2>&1 | tee $(LOGS)/eco_views_ff.log

$(ECO_VIEWS)/$(DESIGN).gds: $(ECO_RESULTS)/8_leakage.gds
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/$(DESIGN).%: $(STAMPS)/eco_views
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_RESULTS)/8_leakage.$* $@

eco-views: $(foreach file,.lef _ss.lib _ff.lib .gds .v .spef .sdc,$(ECO_VIEWS)/$(DESIGN)$(file))
