# Physical design flow

FLOW_DIR ?= flow
FLOW_BUILD ?= build
DESIGNS ?= designs
KIT ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
TCLSH ?= tclsh
FLOW_PYTHON ?= python3
KLAYOUT ?= klayout
FLOW_UTIL ?= /opt/orfs/flow/util

TECH_DIR := $(FLOW_BUILD)/tech
STAMP := $(FLOW_DIR)/lib/stamp.sh
LIB_SCRIPTS := $(FLOW_DIR)/lib/common.tcl $(FLOW_DIR)/lib/supply.tcl $(FLOW_DIR)/lib/scan_swap.tcl \
    $(FLOW_DIR)/lib/scan_stitch.tcl $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl

# Run one OpenROAD stage: level, script, log name
# A level may replace a library stage SCRIPT with SCRIPT_stage.tcl in its own folder.
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "flow: $(1) $(3)"
	LEVEL=$(1) LEVEL_DIR=$(FLOW_BUILD)/$(1) TECH_DIR=$(TECH_DIR) FLOW_DIR=$(FLOW_DIR) KLAYOUT=$(KLAYOUT) FLOW_UTIL=$(FLOW_UTIL) OPENROAD=$(OPENROAD) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	    $(firstword $(wildcard $(FLOW_DIR)/$(1)/$(2)_stage.tcl) $(FLOW_DIR)/lib/$(2).tcl) \
	    > $(FLOW_BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

.PHONY: flow-force tech

# Technology
$(TECH_DIR)/inputs: flow-force
	@$(STAMP) $@ $(FLOW_DIR)/tech/make_tech.tcl $(FLOW_DIR)/tech/rc_table.tcl kit=$(KIT) $(KIT)/lef/fakeram_256x64.lef \
	    $(KIT)/lib/NLDM/fakeram_256x64.lib

$(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl &: $(TECH_DIR)/inputs
	$(TCLSH) $(FLOW_DIR)/tech/make_tech.tcl $(KIT) $(TECH_DIR) $(FLOW_DIR)/tech/rc_table.tcl

tech: $(TECH_DIR)/tech.tcl

# Stages of one level
define level_rules
$(1)_DIR := $(FLOW_BUILD)/$(1)
# The stages read the functional constraints alone; the modes' other files are sign-off's
$(1)_SDC := constraints/$(1)_func.sdc
$(1)_SETUP := $(FLOW_DIR)/$(1)/setup.tcl
# A level that times both modes in its stages (modes.tcl) reads the other mode files too
$(1)_MODE_FILES := $$(if $$(wildcard $(FLOW_DIR)/$(1)/modes.tcl),$(FLOW_DIR)/$(1)/modes.tcl constraints/$(1)_func_static.sdc constraints/$(1)_shift.sdc)

$$($(1)_DIR)/rtl_files: flow-force
	@mkdir -p $$(@D)
	@$(FLOW_PYTHON) $(FLOW_DIR)/lib/rtl_files.py $(DESIGNS)/$(1).json $$@ $$($(1)_BLOCKS)
	@cmp -s $$@.new $$@ || mv $$@.new $$@; rm -f $$@.new

$$($(1)_DIR)/synth.inputs: $$($(1)_DIR)/rtl_files flow-force $(TECH_DIR)/tech.tcl $(2)
	@$(STAMP) $$@ $(FLOW_DIR)/lib/synth.tcl $(FLOW_DIR)/$(1)/setup.tcl $(TECH_DIR)/tech.tcl $$$$(cat $$<) $(2)

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.inputs $(TECH_DIR)/tech.tcl $(2)
	@echo "flow: $(1) synth"
	@mkdir -p $$(@D)/logs
	LEVEL=$(1) LEVEL_DIR=$$(@D) TECH_DIR=$(TECH_DIR) FLOW_DIR=$(FLOW_DIR) \
	    $(YOSYS) -q -l $$(@D)/logs/synth.log -c $(FLOW_DIR)/lib/synth.tcl > /dev/null || { tail -20 $$(@D)/logs/synth.log; exit 1; }

$$($(1)_DIR)/2_floorplan.inputs: flow-force $$($(1)_DIR)/synth.v $(3)
	@$(STAMP) $$@ $$($(1)_DIR)/synth.v $(FLOW_DIR)/lib/floorplan.tcl $(LIB_SCRIPTS) $$($(1)_SETUP) \
	    $(FLOW_DIR)/$(1)/floorplan.tcl $$($(1)_SDC) $(3)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.inputs $$($(1)_DIR)/synth.v $(3)
	$$(call run_stage,$(1),floorplan,2_floorplan)

$(call stage_rule,$(1),2_pdn,pdn,2_floorplan,$(FLOW_DIR)/$(1)/pdn.tcl)
$(call stage_rule,$(1),3_global_place,global_place,2_pdn,$$(wildcard $(FLOW_DIR)/$(1)/scan_stitch.tcl))
$(call stage_rule,$(1),3_place,detail_place,3_global_place)
$(call stage_rule,$(1),4_1_tree,cts,3_place,$(FLOW_DIR)/$(1)/clock.tcl)
$(call stage_rule,$(1),4_cts,cts_repair,4_1_tree)
# A level may estimate wires from global routing on with an RC of its own, calibrated on an earlier extraction
$(call stage_rule,$(1),5_global_route,global_route,4_cts,$$(wildcard $(FLOW_DIR)/$(1)/rc.tcl))
$(call stage_rule,$(1),5_route,detail_route,5_global_route)
# A level's own ECO steps (flow/LEVEL/eco.tcl) hook into the library's ECO stage
$(call stage_rule,$(1),5_eco,eco,5_route,$$(wildcard $(FLOW_DIR)/$(1)/eco.tcl))
$(call stage_rule,$(1),6_final,finish,5_eco)

# Worst paths of a stage, STAGE=3_place by default
$(1)-paths:
	@mkdir -p $$($(1)_DIR)/logs
	LEVEL=$(1) LEVEL_DIR=$$($(1)_DIR) TECH_DIR=$(TECH_DIR) FLOW_DIR=$(FLOW_DIR) STAGE=$$(or $$(STAGE),3_place) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/lib/paths.tcl \
	    > $$($(1)_DIR)/logs/paths.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/paths.log; exit 1; }
	@tail -2 $$($(1)_DIR)/logs/paths.log

# Table of the stages' figures
$(1)-table:
	@$(FLOW_PYTHON) $(FLOW_DIR)/lib/run_table.py $$($(1)_DIR)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-ci $(1)-paths $(1)-table
$(1)-synth: $$($(1)_DIR)/synth.v
$(1)-floorplan: $$($(1)_DIR)/2_pdn.odb
$(1)-place: $$($(1)_DIR)/3_place.odb
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$(1)-route: $$($(1)_DIR)/5_route.odb
$(1)-eco: $$($(1)_DIR)/5_eco.odb
$(1)-final: $$($(1)_DIR)/6_final.odb
endef

# One OpenROAD stage rule: level, output, script, input, the level's own script for the stage
# The stamp waits for the stage before it, so that it hashes that stage's output rather than its absence.
define stage_rule
$$($(1)_DIR)/$(2).inputs: flow-force $$($(1)_DIR)/$(4).odb
	@$(STAMP) $$@ $$($(1)_DIR)/$(4).odb $(FLOW_DIR)/lib/$(3).tcl $(LIB_SCRIPTS) $$($(1)_SETUP) $(5) $$($(1)_SDC) \
	    $$(wildcard $(FLOW_DIR)/$(1)/$(3)_stage.tcl) $$($(1)_MODE_FILES)
$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).inputs $$($(1)_DIR)/$(4).odb
	$$(call run_stage,$(1),$(3),$(2))
endef

# The top reads the partition's views
PART_ABSTRACT := $(FLOW_BUILD)/wfbp_part/views/wfbp_part.lef
wfbp_top_BLOCKS := wfbp_part

# The top's synthesis needs only the placed partition's abstract; its floorplan needs the finished views
PART_PLACED := $(FLOW_BUILD)/wfbp_part/abstract/wfbp_part.lef

$(eval $(call level_rules,wfbp_part,,))
$(eval $(call level_rules,wfbp_top,$(PART_PLACED),$(PART_ABSTRACT)))

# Partition abstract from its placed database
$(FLOW_BUILD)/wfbp_part/abstract.inputs: flow-force $(FLOW_BUILD)/wfbp_part/3_place.odb
	@$(STAMP) $@ $(FLOW_BUILD)/wfbp_part/3_place.odb $(FLOW_DIR)/lib/abstract_placed.tcl $(LIB_SCRIPTS) $(wfbp_part_SETUP) $(wfbp_part_SDC)
$(PART_PLACED): $(FLOW_BUILD)/wfbp_part/abstract.inputs $(FLOW_BUILD)/wfbp_part/3_place.odb
	$(call run_stage,wfbp_part,abstract_placed,abstract)

# Partition views from its finished database
$(FLOW_BUILD)/wfbp_part/views.inputs: flow-force $(FLOW_BUILD)/wfbp_part/6_final.odb
	@$(STAMP) $@ $(FLOW_BUILD)/wfbp_part/6_final.odb $(FLOW_DIR)/lib/abstract.tcl $(LIB_SCRIPTS) $(wfbp_part_SETUP) $(wfbp_part_SDC)
$(PART_ABSTRACT): $(FLOW_BUILD)/wfbp_part/views.inputs $(FLOW_BUILD)/wfbp_part/6_final.odb
	$(call run_stage,wfbp_part,abstract,views)

.PHONY: wfbp_part-views
wfbp_part-views: $(PART_ABSTRACT)

# Checks that CI runs after global placement
$(FLOW_BUILD)/wfbp_part/reports/ci.txt: $(FLOW_BUILD)/wfbp_part/3_global_place.odb $(FLOW_DIR)/lib/ci_checks.tcl
	$(call run_stage,wfbp_part,ci_checks,ci_checks)

.PHONY: ci-flow check-floorplan check-floorplan-fault
ci-flow: $(FLOW_BUILD)/wfbp_part/reports/ci.txt
	@cat $<

check-floorplan: $(FLOW_BUILD)/wfbp_part/3_global_place.odb
	LEVEL=wfbp_part FLOORPLAN_DB=$< TECH_DIR=$(TECH_DIR) FLOW_DIR=$(FLOW_DIR) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The floorplan check must fail on a database with a turned SRAM, a cut chain and a pin on the wrong edge
check-floorplan-fault: $(FLOW_BUILD)/wfbp_part/3_global_place.odb
	$(call run_stage,wfbp_part,floorplan_fault,floorplan_fault)
	@if LEVEL=wfbp_part FLOORPLAN_DB=$(FLOW_BUILD)/wfbp_part/fault/3_global_place.odb TECH_DIR=$(TECH_DIR) FLOW_DIR=$(FLOW_DIR) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/wfbp_part/logs/check_floorplan_fault.log 2>&1; then \
	    cat $(FLOW_BUILD)/wfbp_part/logs/check_floorplan_fault.log; echo "check-floorplan-fault: the check passed a faulty database"; exit 1; \
	else \
	    grep -E "FAIL" $(FLOW_BUILD)/wfbp_part/logs/check_floorplan_fault.log; echo "check-floorplan-fault: the check failed the faulty database, as it must"; \
	fi
