REPORT_ENV = $(STAGE_ENV) FUNC_SDC=$(FUNC_SDC)

.PHONY: reports hold-buffers

# hold buffers by endpoint class, on the frozen database
$(REPORTS)/hold_buffers.rpt: $(RESULTS)/7_final.odb $(RESULTS)/7_final.spef flow/hold_buffers.tcl $(BACKEND_COMMON)
	$(REPORT_ENV) FINAL=7_final REPORT=$@ $(PNR) $(PNR_FLAGS) flow/hold_buffers.tcl 2>&1 | tee $(LOGS)/hold_buffers.log

hold-buffers: $(REPORTS)/hold_buffers.rpt

reports: hold-buffers
