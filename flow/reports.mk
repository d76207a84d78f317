REPORT_ENV = $(STAGE_ENV) FUNC_SDC=$(FUNC_SDC)

.PHONY: reports hold-buffers

# hold buffers by endpoint class, on the frozen database
$(REPORTS)/hold_buffers.rpt: $(RESULTS)/7_final.odb $(RESULTS)/7_final.spef flow/hold_buffers.tcl $(BACKEND_COMMON)
	$(REPORT_ENV) FINAL=7_final REPORT=$@ $(PNR) $(PNR_FLAGS) flow/hold_buffers.tcl 2>&1 | tee $(LOGS)/hold_buffers.log

hold-buffers: $(REPORTS)/hold_buffers.rpt

reports: hold-buffers clock-tree closure

# The reports below take seconds and read the databases as they stand, so
# they run every time and never ask make to rebuild a database.
DATABASE_final := $(RESULTS)/7_final
DATABASE_eco := $(ECO_RESULTS)/8_leakage

# SPEF_final and SPEF_eco may name another extraction of the same layout,
# and VARIANT then keeps its reports apart
SPEF_final := $(DATABASE_final).spef
SPEF_eco := $(DATABASE_eco).spef
VARIANT :=
CLOCK_TREE_CORNERS := slow fast typical

.PHONY: clock-tree clock-tree-final clock-tree-eco

# clock tree by branch, one session a corner
clock-tree-final clock-tree-eco: clock-tree-%: | $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/clock_tree_$*$(VARIANT).rpt $(foreach corner,$(CLOCK_TREE_CORNERS),$(REPORTS)/clock_tree_$*$(VARIANT)_$(corner).rpt)
	for corner in $(CLOCK_TREE_CORNERS); do \
	  $(REPORT_ENV) CORNER=$$corner DATABASE=$(DATABASE_$*).odb SPEF=$(SPEF_$*) \
	    REPORT=$(REPORTS)/clock_tree_$*$(VARIANT)_$$corner.rpt $(PNR) $(PNR_FLAGS) flow/clock_tree.tcl \
	    > $(LOGS)/clock_tree_$*$(VARIANT)_$$corner.log 2>&1 || { tail -5 $(LOGS)/clock_tree_$*$(VARIANT)_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(CLOCK_TREE_CORNERS),$(REPORTS)/clock_tree_$*$(VARIANT)_$(corner).rpt) > $(REPORTS)/clock_tree_$*$(VARIANT).rpt
	cat $(REPORTS)/clock_tree_$*$(VARIANT).rpt

clock-tree: clock-tree-final clock-tree-eco

# worst paths by endpoint class, one session a mode and corner
REPORTS_final := $(REPORTS)
REPORTS_eco := $(ECO_RESULTS)/reports
CLOSURE_SESSIONS := func_slow func_fast shift_slow shift_fast

.PHONY: closure closure-final closure-eco

closure-final closure-eco: closure-%: | $(LOGS)
	mkdir -p $(REPORTS_$*)
	rm -f $(REPORTS_$*)/closure_$*$(VARIANT).rpt $(foreach session,$(CLOSURE_SESSIONS),$(REPORTS_$*)/closure_$*$(VARIANT)_$(session).rpt)
	for session in $(CLOSURE_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  $(STAGE_ENV) MODE=$$mode CORNER=$$corner SDC=constraints/$$mode.sdc \
	    DATABASE=$(DATABASE_$*).odb SPEF=$(SPEF_$*) REPORT=$(REPORTS_$*)/closure_$*$(VARIANT)_$$session.rpt \
	    $(PNR) $(PNR_FLAGS) flow/closure.tcl > $(LOGS)/closure_$*$(VARIANT)_$$session.log 2>&1 \
	    || { tail -5 $(LOGS)/closure_$*$(VARIANT)_$$session.log; exit 1; }; \
	done
	cat $(foreach session,$(CLOSURE_SESSIONS),$(REPORTS_$*)/closure_$*$(VARIANT)_$(session).rpt) > $(REPORTS_$*)/closure_$*$(VARIANT).rpt
	grep -E '^worst|^(setup|hold) +[0-9.-]+ ps with' $(REPORTS_$*)/closure_$*$(VARIANT).rpt

closure: closure-final closure-eco

# the release figures, from both sign-off runs and the flow's reports
.PHONY: figures
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

figures: | $(REPORTS)
	$(PYTHON) flow/figures.py --final build/signoff/$(DESIGN)/report.json --eco build/signoff/$(DESIGN)_eco/report.json \
	  --hold-buffers $(REPORTS)/hold_buffers.rpt --vt-mix $(HANDOFF)/vt_mix.rpt --summary $(REPORTS)/7_final.summary.rpt \
	  --def $(RESULTS)/7_final.def --lef $(CELL_LEFS) > $(REPORTS)/figures.rpt
	cat $(REPORTS)/figures.rpt

# clock lead and input slack of each macro, on either database
.PHONY: macro-lead macro-lead-final macro-lead-eco
macro-lead-final macro-lead-eco: macro-lead-%: | $(REPORTS) $(LOGS)
	$(REPORT_ENV) DATABASE=$(DATABASE_$*).odb SPEF=$(SPEF_$*) REPORT=$(REPORTS)/macro_lead_$*$(VARIANT).rpt \
	  $(PNR) $(PNR_FLAGS) flow/macro_lead.tcl > $(LOGS)/macro_lead_$*$(VARIANT).log 2>&1 \
	  || { tail -5 $(LOGS)/macro_lead_$*$(VARIANT).log; exit 1; }
	cat $(REPORTS)/macro_lead_$*$(VARIANT).rpt

macro-lead: macro-lead-final macro-lead-eco
