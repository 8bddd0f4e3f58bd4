# Honeyeater-ZFE flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen

P := build/zfe_partition
T := build/zfe
PARTITION_JSON ?= designs/zfe_partition.json
TOP_JSON ?= designs/zfe.json
PARTITION_SDC ?= constraints/zfe_partition_flow.sdc
TOP_SDC ?= constraints/zfe_flow.sdc
LIBRARY := $(sort $(wildcard flow/lib/*.tcl))
RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: ci fourstate pictures synth-partition floorplan-partition power-partition place-partition abstract-partition \
	synth-top floorplan-top power-top place-top groute-top place groute \
	check-floorplan ci-flow clean-partition clean-top FORCE

synth-partition: $(P)/synth/zfe_partition.synth.v
floorplan-partition: $(P)/floorplan/zfe_partition.odb
power-partition: $(P)/power/zfe_partition.odb
place-partition: $(P)/place/zfe_partition.odb
abstract-partition: $(P)/abstract/zfe_partition.lef

synth-top: $(T)/synth/zfe.synth.v
floorplan-top: $(T)/floorplan/zfe.odb
power-top: $(T)/power/zfe.odb
place-top: $(T)/place/zfe.odb
groute-top: $(T)/groute/zfe.odb

place: place-partition place-top
groute: groute-top

# Checks of every landing, the README's test command
ci:
	bash scripts/ci.sh

# Layout pictures of the documents, from the placed partition and the routed top
PICTURE = env DATABASE=$(1) PICTURE=doc/images/$(2).png PIXELS=$(3) $(4) $(OPENROAD) -exit -no_init scripts/pictures.tcl
pictures:
	$(call PICTURE,$(P)/place/zfe_partition.odb,zfe_partition_place,480)
	$(call PICTURE,$(T)/groute/zfe.odb,zfe_groute,640)
	$(call PICTURE,$(T)/groute/zfe.odb,zfe_groute_congestion,640,HEAT_MAP="Routing Congestion")

# Four-state reset simulation of the RTL
fourstate:
	bash scripts/fourstate.sh

# Check the placed partition against the floorplan and scan targets, and
# show that the check fails on a partition with an unmirrored SRAM
CHECK := $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
ci-flow: place-partition
	@$(call run,$(P)/check,check_floorplan,env CHECK_DESIGN=zfe_partition $(CHECK))
	@$(call run,$(P)/check,check_floorplan_case,! env CHECK_DESIGN=zfe_partition CHECK_CASE=tests/cases/floorplan_sram_unmirrored.tcl $(CHECK))
	@grep -q "FAIL" $(P)/check/check_floorplan_case.log && echo "check_floorplan: the case with an unmirrored SRAM fails, as it must"
	@grep "all passed" $(P)/check/check_floorplan.log

check-floorplan: place-partition
	@$(call run,$(P)/check,check_floorplan,env CHECK_DESIGN=zfe_partition $(CHECK))
	@if [ -f $(T)/place/zfe.odb ]; then $(call run,$(T)/check,check_floorplan,env CHECK_DESIGN=zfe $(CHECK)); fi

# Stamp a stage by the content of its inputs. The stamp is rewritten only when
# the hash changes, so a fresh checkout with old databases rebuilds nothing.
define stamp
	@mkdir -p $(dir $@)
	@for input in $(filter-out FORCE,$^); do echo "$$input"; cat "$$input"; done | cat - <(echo "$(1)") | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@D) changed"; fi
endef

# Run one stage with its log and run time: folder, log name, command
define run
	mkdir -p $(1); start=$$(date +%s); echo "make: $(2) in $(1) started $$(date +%T)"; \
	if $(3) > $(1)/$(2).log 2>&1; then \
	  echo "make: $(2) in $(1) took $$(( $$(date +%s) - start )) s" | tee $(1)/$(2).time; \
	else \
	  tail -n 30 $(1)/$(2).log; echo "make: $(2) in $(1) FAILED, log $(1)/$(2).log"; exit 1; \
	fi
endef

# Partition
$(P)/synth/inputs.sha: flow/synth.tcl $(PARTITION_JSON) $(RTL) FORCE
	$(call stamp)
$(P)/synth/zfe_partition.synth.v: $(P)/synth/inputs.sha
	@$(call run,$(@D),synth,env DESIGN=zfe_partition OUT=$(@D) DESIGN_JSON=$(PARTITION_JSON) $(YOSYS) -c flow/synth.tcl)

$(P)/floorplan/inputs.sha: $(P)/synth/zfe_partition.synth.v $(PARTITION_SDC) $(LIBRARY) \
		flow/zfe_partition/setup.tcl flow/zfe_partition/floorplan.tcl FORCE
	$(call stamp)
$(P)/floorplan/zfe_partition.odb: $(P)/floorplan/inputs.sha
	@$(call run,$(@D),floorplan,env FLOW_SDC=$(PARTITION_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe_partition/floorplan.tcl)

$(P)/power/inputs.sha: $(P)/floorplan/zfe_partition.odb $(LIBRARY) \
		flow/zfe_partition/setup.tcl flow/zfe_partition/power.tcl FORCE
	$(call stamp)
$(P)/power/zfe_partition.odb: $(P)/power/inputs.sha
	@$(call run,$(@D),power,env FLOW_SDC=$(PARTITION_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe_partition/power.tcl)

$(P)/place/inputs.sha: $(P)/power/zfe_partition.odb $(PARTITION_SDC) $(LIBRARY) \
		flow/zfe_partition/setup.tcl flow/zfe_partition/place.tcl FORCE
	$(call stamp)
$(P)/place/zfe_partition.odb: $(P)/place/inputs.sha
	@$(call run,$(@D),place,env FLOW_SDC=$(PARTITION_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe_partition/place.tcl)

# Abstract and timing views, one session a corner
$(P)/abstract/inputs.sha: $(P)/place/zfe_partition.odb $(PARTITION_SDC) $(LIBRARY) \
		flow/zfe_partition/setup.tcl flow/zfe_partition/abstract.tcl FORCE
	$(call stamp)
$(P)/abstract/zfe_partition.lef: $(P)/abstract/inputs.sha
	@$(call run,$(@D),abstract_slow,env FLOW_SDC=$(PARTITION_SDC) CORNER=slow THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe_partition/abstract.tcl)
	@$(call run,$(@D),abstract_fast,env FLOW_SDC=$(PARTITION_SDC) CORNER=fast THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe_partition/abstract.tcl)

# Top
$(T)/synth/inputs.sha: flow/synth.tcl $(TOP_JSON) $(RTL) FORCE
	$(call stamp)
$(T)/synth/zfe.synth.v: $(T)/synth/inputs.sha
	@$(call run,$(@D),synth,env DESIGN=zfe OUT=$(@D) DESIGN_JSON=$(TOP_JSON) $(YOSYS) -c flow/synth.tcl)

$(T)/floorplan/inputs.sha: $(T)/synth/zfe.synth.v $(P)/abstract/zfe_partition.lef $(TOP_SDC) $(LIBRARY) \
		flow/zfe/setup.tcl flow/zfe/floorplan.tcl FORCE
	$(call stamp)
$(T)/floorplan/zfe.odb: $(T)/floorplan/inputs.sha
	@$(call run,$(@D),floorplan,env FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/floorplan.tcl)

$(T)/power/inputs.sha: $(T)/floorplan/zfe.odb $(LIBRARY) flow/zfe/setup.tcl flow/zfe/power.tcl FORCE
	$(call stamp)
$(T)/power/zfe.odb: $(T)/power/inputs.sha
	@$(call run,$(@D),power,env FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/power.tcl)

$(T)/place/inputs.sha: $(T)/power/zfe.odb $(TOP_SDC) $(LIBRARY) flow/zfe/setup.tcl flow/zfe/place.tcl FORCE
	$(call stamp)
$(T)/place/zfe.odb: $(T)/place/inputs.sha
	@$(call run,$(@D),place,env FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/place.tcl)

$(T)/groute/inputs.sha: $(T)/place/zfe.odb $(TOP_SDC) $(LIBRARY) flow/zfe/setup.tcl flow/zfe/groute.tcl FORCE
	$(call stamp)
$(T)/groute/zfe.odb: $(T)/groute/inputs.sha
	@$(call run,$(@D),groute,env FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/groute.tcl)

clean-partition:
	rm -rf $(P)/synth $(P)/floorplan $(P)/power $(P)/place $(P)/abstract $(P)/check
clean-top:
	rm -rf $(T)/synth $(T)/floorplan $(T)/power $(T)/place $(T)/groute $(T)/check

FORCE:
