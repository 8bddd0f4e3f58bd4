# Hand-off reports

PYTHON ?= python3
REPORTS_DIR ?= build/reports
REPORT_RUNS = --top-run "$(TOP_RUN)" --partition-run "$(PARTITION_RUN)"
SIGNOFF_DIR := $(CURDIR)/build/signoff

.PHONY: reports timing-summary ir-summary reports-runs reports-selftest

# Write the timing and drop summaries of doc/ from the latest sign-off, flat
# timing and targets, for example make reports TOP_RUN=t10 PARTITION_RUN=p5
reports: timing-summary ir-summary

reports-runs:
	@if [ -z "$(TOP_RUN)" ] || [ -z "$(PARTITION_RUN)" ]; then \
	  echo "reports: name the runs that the build holds, as in make reports TOP_RUN=t10 PARTITION_RUN=p5"; exit 1; fi

timing-summary: reports-runs
	$(PYTHON) scripts/timing_summary.py $(REPORT_RUNS) --out doc/timing_summary.rst

ir-summary: reports-runs
	$(PYTHON) scripts/ir_summary.py $(REPORT_RUNS) --out doc/ir_summary.rst --images doc/images

# Show that each summary fails on a sign-off folder with one file removed
reports-selftest:
	@rm -rf $(REPORTS_DIR)/selftest && mkdir -p $(REPORTS_DIR)/selftest/zfe $(REPORTS_DIR)/selftest/zfe_shift
	@ln -s $(SIGNOFF_DIR)/zfe/report.json $(REPORTS_DIR)/selftest/zfe/report.json
	@ln -s $(SIGNOFF_DIR)/zfe_shift/report.json $(REPORTS_DIR)/selftest/zfe_shift/report.json
	@cp -rs $(SIGNOFF_DIR)/zfe/timing $(REPORTS_DIR)/selftest/zfe/timing
	@cp -rs $(SIGNOFF_DIR)/zfe_shift/ir $(REPORTS_DIR)/selftest/zfe_shift/ir
	@rm $(REPORTS_DIR)/selftest/zfe/timing/shift/FF/hold.rpt $(REPORTS_DIR)/selftest/zfe_shift/ir/VSS.voltage.csv
	@! $(PYTHON) scripts/timing_summary.py --top-run selftest --partition-run selftest --top $(REPORTS_DIR)/selftest/zfe \
		--out $(REPORTS_DIR)/selftest/timing_summary.rst > $(REPORTS_DIR)/selftest/timing_summary.log 2>&1
	@grep -q "ERROR missing $(REPORTS_DIR)/selftest/zfe/timing/shift/FF/hold.rpt" $(REPORTS_DIR)/selftest/timing_summary.log
	@echo "reports-selftest: the timing summary fails without the top's shift hold report at FF, as it must"
	@! $(PYTHON) scripts/ir_summary.py --top-run selftest --partition-run selftest \
		--shift build/signoff/zfe_partition_shift $(REPORTS_DIR)/selftest/zfe_shift --out $(REPORTS_DIR)/selftest/ir_summary.rst \
		--images $(REPORTS_DIR)/selftest > $(REPORTS_DIR)/selftest/ir_summary.log 2>&1
	@grep -q "ERROR missing $(REPORTS_DIR)/selftest/zfe_shift/ir/VSS.voltage.csv" $(REPORTS_DIR)/selftest/ir_summary.log
	@echo "reports-selftest: the drop summary fails without the top's VSS voltages at shift, as it must"
