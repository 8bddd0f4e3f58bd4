# Flat timing across the hierarchy

FLAT_OUT ?= build/flat
FLAT_TOP_NETLIST ?= build/zfe/final/zfe.v
FLAT_PARTITION_NETLIST ?= build/zfe_partition/final/zfe_partition.v
# The kit has one set of extraction rules, so both corners read one SPEF
FLAT_TOP_SPEF_SLOW ?= build/zfe/final/zfe.spef
FLAT_TOP_SPEF_FAST ?= build/zfe/final/zfe.spef
FLAT_PARTITION_SPEF_SLOW ?= build/zfe_partition/final/zfe_partition.spef
FLAT_PARTITION_SPEF_FAST ?= build/zfe_partition/final/zfe_partition.spef
FLAT_CLOCKS ?= propagated
FLAT_THREADS := 4
FLAT_CASES := $(sort $(wildcard tests/cases/flat/*.sh))

FLAT_ENV = env FLAT_OUT=$(FLAT_OUT) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_TOP_SPEF_SLOW=$(FLAT_TOP_SPEF_SLOW) FLAT_TOP_SPEF_FAST=$(FLAT_TOP_SPEF_FAST) \
	FLAT_PARTITION_SPEF_SLOW=$(FLAT_PARTITION_SPEF_SLOW) FLAT_PARTITION_SPEF_FAST=$(FLAT_PARTITION_SPEF_FAST) \
	FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_THREADS=$(FLAT_THREADS)

.PHONY: flat-timing flat-selftest

# Time the final netlists flat in every mode at the slow and fast corners
flat-timing:
	$(FLAT_ENV) bash scripts/flat_timing.sh

# Show that each bad-input case fails for its own reason
flat-selftest:
	@for case in $(FLAT_CASES); do $(FLAT_ENV) bash scripts/flat_timing.sh --case $$case || exit 1; done
	@echo "flat-selftest: every case failed as it must"
