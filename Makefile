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
# Port budgets that the flow's constraints source
PORT_SDC := constraints/zfe_partition_ports.sdc constraints/zfe_ports.sdc
LIBRARY := $(sort $(wildcard flow/lib/*.tcl))
RTL := $(sort $(wildcard rtl/*.sv))
# The partition's own units. Its design description lists the top's too,
# because its bench runs it where it stands.
PARTITION_RTL := $(addprefix rtl/zfe_,$(addsuffix .sv,pkg partition cube_writer window_gen sram_array sram \
	clock_gate lane bank_select twiddle sine_table result_collect))

.PHONY: ci fourstate pictures synth-partition floorplan-partition power-partition place-partition cts-partition \
	groute-partition droute-partition eco-partition final-partition abstract-partition \
	synth-top floorplan-top power-top place-top cts-top groute-top droute-top eco-top final-top place groute \
	check-floorplan ci-flow bumps check-bumps signoff handoff clean-partition clean-top FORCE

synth-partition: $(P)/synth/zfe_partition.synth.v
floorplan-partition: $(P)/floorplan/zfe_partition.odb
power-partition: $(P)/power/zfe_partition.odb
place-partition: $(P)/place/zfe_partition.odb
cts-partition: $(P)/cts/zfe_partition.odb
groute-partition: $(P)/groute/zfe_partition.odb
droute-partition: $(P)/droute/zfe_partition.odb
eco-partition: $(P)/eco/zfe_partition.odb
final-partition: $(P)/final/zfe_partition.odb
abstract-partition: $(P)/abstract/zfe_partition.lef

synth-top: $(T)/synth/zfe.synth.v
floorplan-top: $(T)/floorplan/zfe.odb
power-top: $(T)/power/zfe.odb
place-top: $(T)/place/zfe.odb
cts-top: $(T)/cts/zfe.odb
groute-top: $(T)/groute/zfe.odb
droute-top: $(T)/droute/zfe.odb
eco-top: $(T)/eco/zfe.odb
final-top: $(T)/final/zfe.odb

place: place-partition place-top
groute: groute-top

# Checks of every landing, the README's test command
ci:
	bash scripts/ci.sh

# Layout pictures of the documents, from the routed levels and the top's global route
PICTURE = env DATABASE=$(1) PICTURE=doc/images/$(2).png PIXELS=$(3) $(4) $(OPENROAD) -exit -no_init scripts/pictures.tcl
pictures:
	$(call PICTURE,$(P)/final/zfe_partition.odb,zfe_partition_final,480)
	$(call PICTURE,$(T)/final/zfe.odb,zfe_final,640)
	$(call PICTURE,$(T)/groute/zfe.odb,zfe_groute_congestion,640,HEAT_MAP="Routing Congestion")
	env DATABASE=$(firstword $(wildcard $(T)/final/zfe.odb) $(T)/cts/zfe.odb) PICTURE=doc/images/zfe_clock_tree.png PIXELS=960 $(OPENROAD) -exit -no_init scripts/clock_picture.tcl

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
$(P)/synth/inputs.sha: flow/synth.tcl $(PARTITION_JSON) $(PARTITION_RTL) FORCE
	$(call stamp)
$(P)/synth/zfe_partition.synth.v: $(P)/synth/inputs.sha
	@$(call run,$(@D),synth,env DESIGN=zfe_partition OUT=$(@D) DESIGN_JSON=$(PARTITION_JSON) $(YOSYS) -c flow/synth.tcl)

$(P)/floorplan/inputs.sha: $(P)/synth/zfe_partition.synth.v $(PARTITION_SDC) $(PORT_SDC) $(LIBRARY) \
		flow/zfe_partition/setup.tcl flow/zfe_partition/floorplan.tcl FORCE
	$(call stamp)
$(P)/floorplan/zfe_partition.odb: $(P)/floorplan/inputs.sha
	@$(call run,$(@D),floorplan,env FLOW_SDC=$(PARTITION_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe_partition/floorplan.tcl)

$(P)/power/inputs.sha: $(P)/floorplan/zfe_partition.odb $(LIBRARY) \
		flow/zfe_partition/setup.tcl flow/zfe_partition/power.tcl FORCE
	$(call stamp)
$(P)/power/zfe_partition.odb: $(P)/power/inputs.sha
	@$(call run,$(@D),power,env FLOW_SDC=$(PARTITION_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe_partition/power.tcl)

$(P)/place/inputs.sha: $(P)/power/zfe_partition.odb $(PARTITION_SDC) $(PORT_SDC) $(LIBRARY) \
		flow/zfe_partition/setup.tcl flow/zfe_partition/place.tcl FORCE
	$(call stamp)
$(P)/place/zfe_partition.odb: $(P)/place/inputs.sha
	@$(call run,$(@D),place,env FLOW_SDC=$(PARTITION_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe_partition/place.tcl)

$(P)/cts/inputs.sha: $(P)/place/zfe_partition.odb $(PARTITION_SDC) $(PORT_SDC) $(LIBRARY) \
		flow/zfe_partition/setup.tcl flow/stages/cts.tcl FORCE
	$(call stamp)
$(P)/cts/zfe_partition.odb: $(P)/cts/inputs.sha
	@$(call run,$(@D),cts,env DESIGN=zfe_partition FLOW_SDC=$(PARTITION_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/stages/cts.tcl)

$(P)/groute/inputs.sha: $(P)/cts/zfe_partition.odb $(PARTITION_SDC) $(PORT_SDC) $(LIBRARY) \
		flow/zfe_partition/setup.tcl flow/stages/groute.tcl FORCE
	$(call stamp)
$(P)/groute/zfe_partition.odb: $(P)/groute/inputs.sha
	@$(call run,$(@D),groute,env DESIGN=zfe_partition FLOW_SDC=$(PARTITION_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/stages/groute.tcl)

$(P)/droute/inputs.sha: $(P)/groute/zfe_partition.odb $(LIBRARY) \
		flow/zfe_partition/setup.tcl flow/stages/droute.tcl FORCE
	$(call stamp)
$(P)/droute/zfe_partition.odb: $(P)/droute/inputs.sha
	@$(call run,$(@D),droute,env DESIGN=zfe_partition FLOW_SDC=$(PARTITION_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/stages/droute.tcl)

$(P)/eco/inputs.sha: $(P)/droute/zfe_partition.odb $(PARTITION_SDC) $(PORT_SDC) $(LIBRARY) \
		flow/zfe_partition/setup.tcl flow/stages/eco.tcl FORCE
	$(call stamp)
$(P)/eco/droute.spef: $(P)/droute/zfe_partition.odb flow/stages/extract.tcl
	@$(call run,$(@D),extract,env DESIGN=zfe_partition OUT=$@ THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/stages/extract.tcl)
$(P)/eco/zfe_partition.odb: $(P)/eco/inputs.sha $(P)/eco/droute.spef
	@$(call run,$(@D),eco,env DESIGN=zfe_partition FLOW_SDC=$(PARTITION_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/stages/eco.tcl)

$(P)/final/inputs.sha: $(P)/eco/zfe_partition.odb $(PARTITION_SDC) $(PORT_SDC) $(LIBRARY) \
		flow/zfe_partition/setup.tcl flow/stages/final.tcl scripts/gds.sh FORCE
	$(call stamp)
$(P)/final/zfe_partition.odb: $(P)/final/inputs.sha
	@$(call run,$(@D),final,env DESIGN=zfe_partition FLOW_SDC=$(PARTITION_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/stages/final.tcl)
	@$(call run,$(@D),gds,scripts/gds.sh zfe_partition $(@D))

# Abstract and timing views, one session a corner
$(P)/abstract/inputs.sha: $(P)/final/zfe_partition.odb $(PARTITION_SDC) $(PORT_SDC) $(LIBRARY) \
		flow/zfe_partition/setup.tcl flow/zfe_partition/abstract.tcl FORCE
	$(call stamp)
$(P)/abstract/zfe_partition.lef: $(P)/abstract/inputs.sha
	@$(call run,$(@D),abstract_slow,env FLOW_SDC=$(PARTITION_SDC) CORNER=slow THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe_partition/abstract.tcl)
	@$(call run,$(@D),abstract_typical,env FLOW_SDC=$(PARTITION_SDC) CORNER=typical THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe_partition/abstract.tcl)
	@$(call run,$(@D),abstract_fast,env FLOW_SDC=$(PARTITION_SDC) CORNER=fast THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe_partition/abstract.tcl)

# Top
$(T)/synth/inputs.sha: flow/synth.tcl $(TOP_JSON) $(RTL) FORCE
	$(call stamp)
$(T)/synth/zfe.synth.v: $(T)/synth/inputs.sha
	@$(call run,$(@D),synth,env DESIGN=zfe OUT=$(@D) DESIGN_JSON=$(TOP_JSON) $(YOSYS) -c flow/synth.tcl)

$(T)/floorplan/inputs.sha: $(T)/synth/zfe.synth.v $(P)/abstract/zfe_partition.lef $(TOP_SDC) $(PORT_SDC) $(LIBRARY) \
		flow/zfe/setup.tcl flow/zfe/floorplan.tcl FORCE
	$(call stamp)
$(T)/floorplan/zfe.odb: $(T)/floorplan/inputs.sha
	@$(call run,$(@D),floorplan,env FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/floorplan.tcl)

$(T)/power/inputs.sha: $(T)/floorplan/zfe.odb $(LIBRARY) flow/zfe/setup.tcl flow/zfe/power.tcl FORCE
	$(call stamp)
$(T)/power/zfe.odb: $(T)/power/inputs.sha
	@$(call run,$(@D),power,env FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/power.tcl)

$(T)/place/inputs.sha: $(T)/power/zfe.odb $(TOP_SDC) $(PORT_SDC) $(LIBRARY) flow/zfe/setup.tcl flow/zfe/place.tcl FORCE
	$(call stamp)
$(T)/place/zfe.odb: $(T)/place/inputs.sha
	@$(call run,$(@D),place,env FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/place.tcl)

$(T)/cts/inputs.sha: $(T)/place/zfe.odb $(P)/abstract/zfe_partition.lef $(TOP_SDC) $(PORT_SDC) $(LIBRARY) \
		flow/zfe/setup.tcl flow/zfe/cts.tcl FORCE
	$(call stamp)
$(T)/cts/zfe.odb: $(T)/cts/inputs.sha
	@$(call run,$(@D),cts,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/cts.tcl)

$(T)/groute/inputs.sha: $(T)/cts/zfe.odb $(TOP_SDC) $(PORT_SDC) $(LIBRARY) flow/zfe/setup.tcl flow/zfe/groute.tcl \
		flow/zfe/guides.tcl FORCE
	$(call stamp)
$(T)/groute/zfe.odb: $(T)/groute/inputs.sha
	@$(call run,$(@D),groute,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/groute.tcl)
	@$(call run,$(@D),guides,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/guides.tcl)

$(T)/droute/inputs.sha: $(T)/groute/zfe.odb $(LIBRARY) flow/zfe/setup.tcl flow/stages/droute.tcl FORCE
	$(call stamp)
$(T)/droute/zfe.odb: $(T)/droute/inputs.sha
	@$(call run,$(@D),droute,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/stages/droute.tcl)

$(T)/eco/inputs.sha: $(T)/droute/zfe.odb $(TOP_SDC) $(PORT_SDC) $(LIBRARY) flow/zfe/setup.tcl flow/stages/eco.tcl \
		flow/zfe/eco_hold.tcl flow/zfe/eco_route.tcl flow/zfe/eco_retry.tcl flow/zfe/eco_unbuffer.tcl \
		flow/zfe/eco_slew.tcl flow/zfe/eco_lib.tcl flow/zfe/eco_delay.tcl flow/zfe/eco_detour.tcl constraints/zfe_shift.sdc FORCE
	$(call stamp)
$(T)/eco/droute.spef: $(T)/droute/zfe.odb flow/stages/extract.tcl
	@$(call run,$(@D),extract,env DESIGN=zfe OUT=$@ THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/stages/extract.tcl)
$(T)/eco/zfe.odb: $(T)/eco/inputs.sha $(T)/eco/droute.spef
	@$(call run,$(@D),eco,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/stages/eco.tcl)
	@$(call run,$(@D),eco_hold,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_hold.tcl)
	@$(call run,$(@D),eco_route,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_route.tcl)
	@$(call run,$(@D),eco_retry,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_retry.tcl)
	@$(call run,$(@D),eco_retry_2,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_retry.tcl)
	@$(call run,$(@D),eco_retry_3,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_retry.tcl)
	@$(call run,$(@D),eco_unbuffer_list,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) STEP=list THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_unbuffer.tcl)
	@$(call run,$(@D),eco_unbuffer_remove,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) STEP=remove THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_unbuffer.tcl)
	@$(call run,$(@D),eco_delay_setup,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) STEP=setup THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_delay.tcl)
	@$(call run,$(@D),eco_delay_hold,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) STEP=hold THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_delay.tcl)
	@$(call run,$(@D),eco_delay_hold_shift,env DESIGN=zfe FLOW_SDC=constraints/zfe_shift.sdc STEP=hold DELAY_MODE=shift THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_delay.tcl)
	@$(call run,$(@D),eco_slew_list,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) STEP=list THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_slew.tcl)
	@$(call run,$(@D),eco_slew_apply,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) STEP=apply THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_slew.tcl)
	@$(call run,$(@D),eco_slew_retry,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) RETRY=slew THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_retry.tcl)
	@$(call run,$(@D),eco_slew_retry_2,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) RETRY=slew THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_retry.tcl)
	@$(call run,$(@D),eco_slew_retry_3,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) RETRY=slew THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_retry.tcl)
	@$(call run,$(@D),eco_detour_list,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) STEP=list THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_detour.tcl)
	@$(call run,$(@D),eco_detour_list_shift,env DESIGN=zfe FLOW_SDC=constraints/zfe_shift.sdc STEP=list PLAN_APPEND=1 THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_detour.tcl)
	@$(call run,$(@D),eco_detour_apply,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) STEP=apply THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_detour.tcl)
	@$(call run,$(@D),eco_detour_retry,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) RETRY=detour THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_retry.tcl)
	@$(call run,$(@D),eco_detour_retry_2,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) RETRY=detour THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_retry.tcl)
	@$(call run,$(@D),eco_detour_retry_3,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) RETRY=detour THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/zfe/eco_retry.tcl)

$(T)/final/inputs.sha: $(T)/eco/zfe.odb $(P)/final/zfe_partition.odb $(TOP_SDC) $(PORT_SDC) $(LIBRARY) \
		flow/zfe/setup.tcl flow/stages/final.tcl scripts/gds.sh FORCE
	$(call stamp)
$(T)/final/zfe.odb: $(T)/final/inputs.sha
	@$(call run,$(@D),final,env DESIGN=zfe FLOW_SDC=$(TOP_SDC) THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/stages/final.tcl)
	@$(call run,$(@D),gds,scripts/gds.sh zfe $(@D) $(P)/abstract/zfe_partition.lef $(P)/final/zfe_partition.gds)

# Bump feed points of the sign-off's drop analysis, from the routed top
$(T)/final/zfe.power.toml: $(T)/final/zfe.odb flow/zfe/bumps.tcl flow/zfe/setup.tcl
	@$(call run,$(@D),bumps,env OUT=$@ $(OPENROAD) -exit -no_init flow/zfe/bumps.tcl)
bumps: $(T)/final/zfe.power.toml
	cp $< signoff/zfe.power.toml
check-bumps: $(T)/final/zfe.power.toml
	cmp $< signoff/zfe.power.toml && echo "bumps: signoff/zfe.power.toml matches the routed top"

# Both levels to GDS, sign-off at both and the project's own checks
signoff:
	bash scripts/signoff.sh; status=$$?; make handoff && exit $$status

include flow/scan.mk
include flow/flat.mk
include flow/targets.mk
include flow/handoff.mk
include flow/reports.mk

clean-partition:
	rm -rf $(P)/synth $(P)/floorplan $(P)/power $(P)/place $(P)/cts $(P)/groute $(P)/droute $(P)/eco $(P)/final $(P)/abstract $(P)/check
clean-top:
	rm -rf $(T)/synth $(T)/floorplan $(T)/power $(T)/place $(T)/cts $(T)/groute $(T)/droute $(T)/eco $(T)/final $(T)/check

FORCE:
