# Target scripts

.PHONY: targets targets-selftest

OPENROAD ?= openroad
TCLSH ?= tclsh
TARGET_THREADS ?= 4
TARGET_DIR ?= build/targets

# Use the latest stage database of each level, and for the clock the latest one from the tree on
latest_stage = $(lastword $(3) $(foreach stage,$(2),$(if $(wildcard build/$(1)/$(stage)/$(1).odb),$(stage))))
PARTITION_STAGE ?= $(call latest_stage,zfe_partition,place cts groute droute final,place)
TOP_STAGE ?= $(call latest_stage,zfe,place cts groute droute final,place)
clock_stage = $(if $(wildcard build/$(1)/cts/$(1).odb),$(call latest_stage,$(1),cts groute droute final,cts),cts)
PARTITION_CLOCK_STAGE ?= $(call clock_stage,zfe_partition)
TOP_CLOCK_STAGE ?= $(call clock_stage,zfe)

# Sign-off reports of the two workloads, partition then top
IR_REPORTS ?= cues build/signoff/zfe_partition/report.json build/signoff/zfe/report.json \
	shift build/signoff/zfe_partition_shift/report.json build/signoff/zfe_shift/report.json
SCAN_MAPS ?= doc/scan_chains_zfe_partition.tsv doc/scan_chains_zfe.tsv

# Script commands: results folder, script, then the level, stage, corner and case for OpenROAD
target_openroad = env RESULTS=$(1) DESIGN=$(3) STAGE=$(4) CORNER=$(5) TARGET_CASE=$(6) THREADS=$(TARGET_THREADS) \
	$(OPENROAD) -exit -no_init -threads $(TARGET_THREADS) scripts/targets/$(2).tcl
target_tclsh = env RESULTS=$(1) $(TCLSH) scripts/targets/$(2).tcl

# Keep this order, because the top's clock adds the partition's figures
TARGET_RUNS := slvt_zfe_partition slvt_zfe hold_buffers_zfe_partition hold_buffers_zfe \
	utilization_zfe_partition channels_zfe \
	clock_zfe_partition_slow clock_zfe_partition_fast clock_zfe_slow clock_zfe_fast ir scan
RUNS := $(TARGET_DIR)/runs
run.slvt_zfe_partition = $(call target_openroad,$(RUNS),slvt,zfe_partition,$(PARTITION_STAGE))
run.slvt_zfe = $(call target_openroad,$(RUNS),slvt,zfe,$(TOP_STAGE))
run.hold_buffers_zfe_partition = $(call target_openroad,$(RUNS),hold_buffers,zfe_partition,$(PARTITION_STAGE))
run.hold_buffers_zfe = $(call target_openroad,$(RUNS),hold_buffers,zfe,$(TOP_STAGE))
run.utilization_zfe_partition = $(call target_openroad,$(RUNS),utilization,zfe_partition,place)
run.channels_zfe = $(call target_openroad,$(RUNS),channels,zfe,$(TOP_STAGE))
run.clock_zfe_partition_slow = $(call target_openroad,$(RUNS),clock,zfe_partition,$(PARTITION_CLOCK_STAGE),slow)
run.clock_zfe_partition_fast = $(call target_openroad,$(RUNS),clock,zfe_partition,$(PARTITION_CLOCK_STAGE),fast)
run.clock_zfe_slow = $(call target_openroad,$(RUNS),clock,zfe,$(TOP_CLOCK_STAGE),slow)
run.clock_zfe_fast = $(call target_openroad,$(RUNS),clock,zfe,$(TOP_CLOCK_STAGE),fast)
run.ir = $(call target_tclsh,$(RUNS),ir) $(IR_REPORTS)
run.scan = $(call target_tclsh,$(RUNS),scan) $(SCAN_MAPS)

# Run every script on the current build, gather the rows, and fail if any target failed or could not run.
# A run that died without its rows gets an error row of its own.
targets:
	@rm -rf $(TARGET_DIR) && mkdir -p $(RUNS)
	@set -o pipefail; failed=0; \
	$(foreach run,$(TARGET_RUNS),echo "targets: $(run) started"; \
	  $(run.$(run)) 2>&1 | tee $(RUNS)/$(run).log | grep -E "^[a-z_]+: " || failed=$$((failed + 1)); \
	  [ -f $(RUNS)/$(run).tsv ] || printf '%s\t-\t-\tERROR\t%s\n' $(run) $(RUNS)/$(run).log > $(RUNS)/$(run).tsv;) \
	{ printf 'target\tfigure\tlimit\tverdict\tsource\n'; \
	  $(foreach run,$(TARGET_RUNS),cat $(RUNS)/$(run).tsv;) } > $(TARGET_DIR)/targets.tsv; \
	echo "targets: $$(grep -c PASS $(TARGET_DIR)/targets.tsv) passed, $$(grep -c -E 'FAIL|ERROR' $(TARGET_DIR)/targets.tsv) failed or not measured, in $(TARGET_DIR)/targets.tsv"; \
	[ $$failed -eq 0 ]

# Cases of the self-test: run name, command, then the exit status and line that it must give.
# Status 1 is a failed target, 2 a target that could not be measured.
CASES := tests/cases/targets
SELFTEST := $(TARGET_DIR)/selftest
SELFTEST_RUNS := clock slvt hold_buffers hold_buffers_delay utilization channels ir ir_no_check scan_long_chain scan_uneven \
	scan_edge_share scan_unparsed ir_good scan_good
case.clock = $(call target_openroad,$(SELFTEST),clock,zfe_partition,$(PARTITION_CLOCK_STAGE),slow,$(CASES)/clock_slow_sram_gate.tcl)
case.slvt = $(call target_openroad,$(SELFTEST),slvt,zfe_partition,place,,$(CASES)/slvt_everywhere.tcl)
case.hold_buffers = $(call target_openroad,$(SELFTEST),hold_buffers,zfe,place,,$(CASES)/hold_buffers_excess.tcl)
case.hold_buffers_delay = $(call target_openroad,$(SELFTEST),hold_buffers,zfe,place,,$(CASES)/hold_buffers_delay.tcl)
case.utilization = $(call target_openroad,$(SELFTEST),utilization,zfe_partition,place,,$(CASES)/utilization_crowded.tcl)
case.channels = $(call target_openroad,$(SELFTEST),channels,zfe,place,,$(CASES)/channels_wide_column.tcl)
case.ir = $(call target_tclsh,$(SELFTEST),ir) cues $(CASES)/ir_good/zfe_partition.json $(CASES)/ir_good/zfe.json \
	shift $(CASES)/ir_top_over/zfe_partition.json $(CASES)/ir_top_over/zfe.json
case.ir_no_check = $(call target_tclsh,$(SELFTEST),ir) cues $(CASES)/ir_no_check/zfe_partition.json $(CASES)/ir_no_check/zfe.json
case.ir_good = $(call target_tclsh,$(SELFTEST),ir) cues $(CASES)/ir_good/zfe_partition.json $(CASES)/ir_good/zfe.json
case.scan_long_chain = $(call target_tclsh,$(SELFTEST),scan) $(CASES)/scan_long_chain/zfe_partition.tsv $(CASES)/scan_long_chain/zfe.tsv
case.scan_uneven = $(call target_tclsh,$(SELFTEST),scan) $(CASES)/scan_uneven/zfe_partition.tsv $(CASES)/scan_uneven/zfe.tsv
case.scan_edge_share = $(call target_tclsh,$(SELFTEST),scan) $(CASES)/scan_edge_share/zfe_partition.tsv $(CASES)/scan_edge_share/zfe.tsv
case.scan_unparsed = $(call target_tclsh,$(SELFTEST),scan) $(CASES)/scan_unparsed/zfe_partition.tsv $(CASES)/scan_unparsed/zfe.tsv
case.scan_good = $(call target_tclsh,$(SELFTEST),scan) $(CASES)/scan_good/zfe_partition.tsv $(CASES)/scan_good/zfe.tsv
expect.clock = 1 clock_insertion_slow_ps.*FAIL
expect.slvt = 1 slvt_share_pct.*FAIL
expect.hold_buffers = 1 hold_buffer_area_pct.*FAIL
expect.hold_buffers_delay = 1 hold_buffer_area_pct.*FAIL
expect.utilization = 1 utilization_pct.*FAIL
expect.channels = 1 widest_channel_um.*FAIL
expect.ir = 1 shift/zfe_ir_drop_pct.*FAIL
expect.ir_no_check = 2 cannot run
expect.ir_good = 0 all passed
expect.scan_long_chain = 1 longest_chain_flops.*FAIL
expect.scan_uneven = 1 chain_spread_pct.*FAIL
expect.scan_edge_share = 1 shift_edge_share_pct.*FAIL
expect.scan_unparsed = 2 cannot run
expect.scan_good = 0 all passed

# Run every script on its bad case, and the file readers on a good one too
targets-selftest:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@failed=0; \
	$(foreach run,$(SELFTEST_RUNS),echo "targets-selftest: $(run) started"; \
	  $(case.$(run)) > $(SELFTEST)/$(run).log 2>&1; status=$$?; \
	  if [ $$status -eq $(word 1,$(expect.$(run))) ] && grep -q -E "$(wordlist 2,9,$(expect.$(run)))" $(SELFTEST)/$(run).log; then \
	    echo "targets-selftest: $(run) gave status $$status and '$(wordlist 2,9,$(expect.$(run)))', as it must"; \
	  else \
	    tail -n 5 $(SELFTEST)/$(run).log; \
	    echo "targets-selftest: FAIL $(run) gave status $$status, expected $(word 1,$(expect.$(run))) and '$(wordlist 2,9,$(expect.$(run)))'"; \
	    failed=$$((failed + 1)); \
	  fi;) \
	echo "targets-selftest: $$failed of $(words $(SELFTEST_RUNS)) cases wrong"; \
	[ $$failed -eq 0 ]
