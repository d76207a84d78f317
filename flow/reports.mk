REPORT_ENV = $(STAGE_ENV) FUNC_SDC=$(FUNC_SDC)

.PHONY: reports hold-buffers

# hold buffers by endpoint class, on the frozen database
$(REPORTS)/hold_buffers.rpt: $(RESULTS)/7_final.odb $(RESULTS)/7_final.spef flow/hold_buffers.tcl $(BACKEND_COMMON)
	$(REPORT_ENV) FINAL=7_final REPORT=$@ $(PNR) $(PNR_FLAGS) flow/hold_buffers.tcl 2>&1 | tee $(LOGS)/hold_buffers.log

hold-buffers: $(REPORTS)/hold_buffers.rpt

reports: hold-buffers clock-tree

# The reports below take seconds and read the databases as they stand, so
# they run every time and never ask make to rebuild a database.
DATABASE_final := $(RESULTS)/7_final
DATABASE_eco := $(ECO_RESULTS)/8_leakage
CLOCK_TREE_CORNERS := slow fast typical

.PHONY: clock-tree clock-tree-final clock-tree-eco

# clock tree by branch, one session a corner
clock-tree-final clock-tree-eco: clock-tree-%: | $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/clock_tree_$*.rpt $(REPORTS)/clock_tree_$*_*.rpt
	for corner in $(CLOCK_TREE_CORNERS); do \
	  $(REPORT_ENV) CORNER=$$corner DATABASE=$(DATABASE_$*).odb SPEF=$(DATABASE_$*).spef \
	    REPORT=$(REPORTS)/clock_tree_$*_$$corner.rpt $(PNR) $(PNR_FLAGS) flow/clock_tree.tcl \
	    > $(LOGS)/clock_tree_$*_$$corner.log 2>&1 || { tail -5 $(LOGS)/clock_tree_$*_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(CLOCK_TREE_CORNERS),$(REPORTS)/clock_tree_$*_$(corner).rpt) > $(REPORTS)/clock_tree_$*.rpt
	cat $(REPORTS)/clock_tree_$*.rpt

clock-tree: clock-tree-final clock-tree-eco
