# Scan chain maps and scan shift simulation

OPENROAD ?= openroad
SCAN_DIR ?= build/scan

# Read the routed databases once they exist, or the stage named by SCAN_STAGE
SCAN_STAGE_OF = $(or $(SCAN_STAGE),$(if $(wildcard build/$(1)/final/$(1).odb),final,place))
PARTITION_SCAN_STAGE = $(call SCAN_STAGE_OF,zfe_partition)
TOP_SCAN_STAGE = $(call SCAN_STAGE_OF,zfe)
PARTITION_SCAN_DB = build/zfe_partition/$(PARTITION_SCAN_STAGE)/zfe_partition.odb
TOP_SCAN_DB = build/zfe/$(TOP_SCAN_STAGE)/zfe.odb
PARTITION_CHAIN_MAP = build/zfe_partition/$(PARTITION_SCAN_STAGE)/zfe_partition.chains.tsv
TOP_CHAIN_MAP = build/zfe/$(TOP_SCAN_STAGE)/zfe.chains.tsv
CHAIN_MAP_TOOL := $(OPENROAD) -exit -no_init -threads 1 scripts/chain_map.tcl
SCAN_CASE := tests/cases/scan_si_cut.tcl

.PHONY: chain-map-partition chain-map-top chain-maps scan-shift-partition scan-shift-top scan-selftest

# Trace the chains of a database. These targets read the database as it is
# and never rebuild it.
chain-map-partition:
	@$(call run,$(SCAN_DIR)/zfe_partition,chain_map,env CHAIN_DATABASE=$(PARTITION_SCAN_DB) \
		CHAIN_MAP=$(PARTITION_CHAIN_MAP) $(CHAIN_MAP_TOOL))
	@grep "^chain_map:" $(SCAN_DIR)/zfe_partition/chain_map.log

chain-map-top: chain-map-partition
	@$(call run,$(SCAN_DIR)/zfe,chain_map,env CHAIN_DATABASE=$(TOP_SCAN_DB) CHAIN_MAP=$(TOP_CHAIN_MAP) \
		CHAIN_BLOCK_MAPS=zfe_partition=$(PARTITION_CHAIN_MAP) $(CHAIN_MAP_TOOL))
	@grep "^chain_map:" $(SCAN_DIR)/zfe/chain_map.log

# Copy the maps into the hand-off documents
chain-maps: chain-map-partition chain-map-top
	cp $(PARTITION_CHAIN_MAP) doc/scan_chains_zfe_partition.tsv
	cp $(TOP_CHAIN_MAP) doc/scan_chains_zfe.tsv

# Shift through every chain of the netlist written from the database
scan-shift-partition: chain-map-partition
	scripts/scan_shift.sh --level partition --database $(PARTITION_SCAN_DB) --map $(PARTITION_CHAIN_MAP) \
		--out $(SCAN_DIR)/shift_partition

scan-shift-top: chain-map-top
	scripts/scan_shift.sh --level top --database $(TOP_SCAN_DB) --partition-database $(PARTITION_SCAN_DB) \
		--map $(TOP_CHAIN_MAP) --out $(SCAN_DIR)/shift_top

# Show that the chain map and the simulation fail on a partition with one scan input cut
scan-selftest:
	@$(call run,$(SCAN_DIR)/selftest,chain_map,! env CHAIN_DATABASE=$(PARTITION_SCAN_DB) CHAIN_CASE=$(SCAN_CASE) \
		CHAIN_MAP=$(SCAN_DIR)/selftest/zfe_partition.chains.tsv $(CHAIN_MAP_TOOL))
	@grep -q "^chain_map: FAIL chain .* broken" $(SCAN_DIR)/selftest/chain_map.log
	@echo "scan-selftest: the chain map fails on the cut chain, as it must"
	@$(call run,$(SCAN_DIR)/selftest,chain_map_intact,env CHAIN_DATABASE=$(PARTITION_SCAN_DB) \
		CHAIN_MAP=$(SCAN_DIR)/selftest/intact.chains.tsv $(CHAIN_MAP_TOOL))
	@$(call run,$(SCAN_DIR)/selftest,scan_shift,! scripts/scan_shift.sh --level partition --database $(PARTITION_SCAN_DB) \
		--case $(SCAN_CASE) --map $(SCAN_DIR)/selftest/intact.chains.tsv --out $(SCAN_DIR)/selftest/shift)
	@grep -q "^SCAN SHIFT FAIL" $(SCAN_DIR)/selftest/scan_shift.log
	@echo "scan-selftest: the scan shift simulation fails on the cut chain, as it must"
