HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_FILES := $(foreach file,.gds .lef _ss.lib _ff.lib .v .spef .sdc,$(DESIGN)$(file)) vt_mix.rpt
HANDOFF_COMMITTED := $(foreach file,.lef _ss.lib _ff.lib .sdc,$(DESIGN)$(file)) vt_mix.rpt manifest.txt

# run of the database that the hand-off comes from, as the run table names it
HANDOFF_RUN := meco-1

# The inputs are the files that the stages' stamps hash, from synthesis to
# the views, so that the commit moves exactly when the database would be
# rebuilt.
BASE_INPUTS := rtl constraints design.json tools/synth.tcl tools/tools.mk \
  $(addprefix flow/,floorplan.tcl pdn.tcl place.tcl cts.tcl route.tcl eco.tcl finish.tcl leakage.tcl \
  views.tcl gds.py backend.tcl common.tcl settings.tcl)
HANDOFF_INPUTS := $(BASE_INPUTS) $(MECO_SCRIPTS)
HANDOFF_COMMIT = $(shell git log -1 --format=%H -- $(HANDOFF_INPUTS))
BASE_COMMIT = $(shell git log -1 --format=%H -- $(BASE_INPUTS))

.PHONY: handoff handoff-update check-handoff check-lef-pins check-liberty check-sdc

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES) manifest.txt) check-handoff

$(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_REPORTS):
	mkdir -p $@

# views
# The first line of each text view names the writer and its version, and
# gives way to a line of the hand-off's own.
HANDOFF_NOTE := written by make handoff from the database of the metal-only change, see manifest.txt

$(HANDOFF)/$(DESIGN).lef: $(MECO_VIEWS)/$(DESIGN).lef | $(HANDOFF)
	{ echo '# $(HANDOFF_NOTE)'; sed -e '1{/generated-by: /d}' $<; } > $@

$(addprefix $(HANDOFF)/$(DESIGN),_ss.lib _ff.lib): $(HANDOFF)/%: $(MECO_VIEWS)/% | $(HANDOFF)
	{ echo '/* $(HANDOFF_NOTE) */'; sed -e '1{/generated-by: /d}' $<; } > $@

# The driving cells name the slow corner's library, which the top lacks at
# the other corners, so the name is dropped and the cell is found in
# whichever library is loaded. The list of the kit's files goes too.
$(HANDOFF)/$(DESIGN).sdc: $(MECO_VIEWS)/$(DESIGN).sdc | $(HANDOFF)
	{ echo '# $(HANDOFF_NOTE)'; sed -e '1{/generated-by: /d}' -e '/^# libraries: /d' \
	  -e 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $<; } > $@

$(addprefix $(HANDOFF)/$(DESIGN),.v .spef): $(HANDOFF)/%: $(MECO_VIEWS)/% | $(HANDOFF)
	cp $< $@

# The stream is written here rather than copied from the ECO's, so that the
# hand-off follows the GDS writer without restreaming sign-off's layout.
$(HANDOFF)/$(DESIGN).gds: $(STAMPS)/meco_gds | $(HANDOFF) $(LOGS)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(MECO_RESULTS)/9_meco.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fake*' --out $@ 2>&1 | tee $(LOGS)/handoff_gds.log

# The commit is kept in a file that changes only with it, so that the
# report and the manifest follow a new commit of the inputs.
$(HANDOFF_WORK)/commit: FORCE | $(HANDOFF_WORK)
	@commit=$(HANDOFF_COMMIT); test -n "$$commit"; \
	  if [ "$$(cat $@ 2>/dev/null)" != "$$commit" ]; then echo $$commit > $@; fi

# threshold voltage mix and leakage at TT, before and after recovery
$(HANDOFF_WORK)/leakage_frozen.txt: $(RESULTS)/7_final.odb flow/vt_leakage.tcl $(BACKEND_COMMON) | $(HANDOFF_WORK) $(LOGS)
	DATABASE=$< REPORT=$@ $(PNR) $(PNR_FLAGS) flow/vt_leakage.tcl 2>&1 | tee $(LOGS)/handoff_leakage_frozen.log

$(HANDOFF_WORK)/leakage_eco.txt: $(MECO_RESULTS)/9_meco.odb flow/vt_leakage.tcl $(BACKEND_COMMON) | $(HANDOFF_WORK) $(LOGS)
	DATABASE=$< REPORT=$@ $(PNR) $(PNR_FLAGS) flow/vt_leakage.tcl 2>&1 | tee $(LOGS)/handoff_leakage_eco.log

$(HANDOFF)/vt_mix.rpt: $(HANDOFF_WORK)/leakage_frozen.txt $(HANDOFF_WORK)/leakage_eco.txt $(HANDOFF_WORK)/commit \
  checks/vt_check.py $(RESULTS)/7_final.def $(MECO_RESULTS)/9_meco.def
	$(PYTHON) checks/vt_check.py $(MECO_RESULTS)/9_meco.def --before $(RESULTS)/7_final.def \
	  --timer-before $(HANDOFF_WORK)/leakage_frozen.txt --timer-after $(HANDOFF_WORK)/leakage_eco.txt \
	  --run $(HANDOFF_RUN) --commit $$(cat $(HANDOFF_WORK)/commit) --report $@

# manifest
$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_WORK)/commit flow/manifest.py
	$(PYTHON) flow/manifest.py $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) --out $@ --design $(DESIGN) \
	  --database $(MECO_RESULTS)/9_meco.odb --run $(HANDOFF_RUN) --commit $$(cat $(HANDOFF_WORK)/commit) \
	  --inputs $(HANDOFF_INPUTS) --committed $(HANDOFF_COMMITTED)

# committed copies, which sign-off compares with the ones just built
handoff-update: handoff
	mkdir -p handoff
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED)) handoff/

# checks of the views
check-handoff: check-lef-pins check-liberty check-sdc

check-lef-pins: $(HANDOFF)/$(DESIGN).lef $(MECO_RESULTS)/9_meco.def | $(HANDOFF_REPORTS)
	$(PYTHON) checks/lef_check.py $< --interface doc/interface.rst --floorplan flow/floorplan.tcl \
	  --settings flow/settings.tcl --bank-lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
	  --def $(MECO_RESULTS)/9_meco.def --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --report $(HANDOFF_REPORTS)/lef_pins.rpt

LIBERTY_INPUTS := tx_tdata[0] tx_tdata[15] tx_tdata[31] tx_tvalid rx_tdata[0] rx_tdata[16] rx_tdata[31] rx_tvalid \
  timestamp[0] timestamp[8] timestamp[16] timestamp[24] timestamp[31] s_axil_awaddr[11] s_axil_wdata[0] s_axil_arvalid
LIBERTY_OUTPUTS := tx_tready rx_tready est_valid est_data[0] est_data[24] est_data[47] est_data[63] \
  s_axil_rdata[0] s_axil_rvalid irq
LIBERTY_TOLERANCE := 3

# The models were written without the driving cells, so the timer's
# figures are taken under the same constraints.
check-liberty: $(addprefix $(HANDOFF)/$(DESIGN),.lef _ss.lib _ff.lib) $(MECO_VIEWS)/$(DESIGN).sdc $(MECO_VIEWS)/$(DESIGN).spef \
  | $(HANDOFF_WORK) $(HANDOFF_REPORTS) $(LOGS)
	grep -v '^set_driving_cell ' $(MECO_VIEWS)/$(DESIGN).sdc > $(HANDOFF_WORK)/undriven.sdc
	for corner in slow fast; do \
	  CORNER=$$corner DATABASE=$(MECO_RESULTS)/9_meco.odb SDC=$(HANDOFF_WORK)/undriven.sdc SPEF=$(MECO_VIEWS)/$(DESIGN).spef \
	    INPUTS='$(LIBERTY_INPUTS)' OUTPUTS='$(LIBERTY_OUTPUTS)' REPORT=$(HANDOFF_WORK)/port_timing_$$corner.txt \
	    $(PNR) $(PNR_FLAGS) checks/port_timing.tcl > $(LOGS)/handoff_timing_$$corner.log 2>&1 \
	    || { tail -3 $(LOGS)/handoff_timing_$$corner.log; exit 1; }; \
	done
	$(PYTHON) checks/liberty_check.py --lef $(HANDOFF)/$(DESIGN).lef --sdc $(HANDOFF_WORK)/undriven.sdc \
	  --config signoff/block.toml --tolerance $(LIBERTY_TOLERANCE) --report $(HANDOFF_REPORTS)/liberty.rpt \
	  --corner slow $(HANDOFF)/$(DESIGN)_ss.lib $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(HANDOFF_WORK)/port_timing_slow.txt \
	  --corner fast $(HANDOFF)/$(DESIGN)_ff.lib $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $(HANDOFF_WORK)/port_timing_fast.txt

check-sdc: $(HANDOFF)/$(DESIGN).sdc | $(HANDOFF_REPORTS) $(LOGS)
	$(PYTHON) checks/sdc_check.py $< --forbid $(PNR) $(SYNTH) $(SIM) $(EQUIV) --report $(HANDOFF_REPORTS)/sdc.rpt
	for corner in slow fast typical; do \
	  CORNER=$$corner DATABASE=$(MECO_RESULTS)/9_meco.odb SDC=$< \
	    $(PNR) $(PNR_FLAGS) checks/sdc_read.tcl > $(LOGS)/handoff_sdc_$$corner.log 2>&1 || { tail -3 $(LOGS)/handoff_sdc_$$corner.log; exit 1; }; \
	  grep '^constraints read' $(LOGS)/handoff_sdc_$$corner.log | tee -a $(HANDOFF_REPORTS)/sdc.rpt; \
	done

# release 1.1's leakage-recovery database, which the metal-only change
# starts from, is rebuilt exactly when its stream, netlist and parasitics
# equal the ones released
BASE_MANIFEST := $(ECO_RESULTS)/manifest.txt
BASE_FILES := $(addprefix $(ECO_RESULTS)/8_leakage,.gds .v .spef)

.PHONY: base-manifest base-manifest-update

$(BASE_MANIFEST): $(BASE_FILES) flow/manifest.py
	commit=$(BASE_COMMIT); test -n "$$commit"; \
	$(PYTHON) flow/manifest.py $(BASE_FILES) --out $@ --design $(DESIGN)_eco --database $(ECO_RESULTS)/8_leakage.odb \
	  --run eco-5 --commit $$commit --inputs $(BASE_INPUTS) --committed manifest.txt \
	  --heading "$(DESIGN)_eco, release 1.1's leakage-recovery database, the start of the metal-only change"

base-manifest: $(BASE_MANIFEST)

base-manifest-update: base-manifest
	mkdir -p handoff/release-1.1
	cp $(BASE_MANIFEST) handoff/release-1.1/valongo_ede_eco_manifest.txt
