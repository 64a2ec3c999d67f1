# Project checks beside sign-off

# Each check reads the databases that the flow has written and never rebuilds them. CHECK_STAGE picks the stage
# (6_final for sign-off, an earlier one while the flow runs), and CHECK_LEVELS can narrow a run to the partition.
CHECK_STAGE ?= 6_final
CHECK_LEVELS ?= wfbp_part wfbp_top
CHECK_THREADS ?= 2
CHECKS_DIR := $(FLOW_BUILD)/checks
CHECK_VIEWS := $(CHECKS_DIR)/views
CHECK_OPENROAD := $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_ENV := STAGE=$(CHECK_STAGE) TECH_DIR=$(TECH_DIR) BUILD=$(FLOW_BUILD) VIEWS=$(CHECK_VIEWS)
CHECK_DESIGN := $(if $(filter wfbp_top,$(CHECK_LEVELS)),wfbp_top,wfbp_part)
CHECK_SIGNOFF ?= $(FLOW_BUILD)/signoff
CHECK_REPORTS ?=

# Partition Liberty for the top's placement estimate: the final view once written, else the placed abstract
PARTITION_LIBS := $(firstword $(wildcard $(FLOW_BUILD)/wfbp_part/views/wfbp_part_ss.lib) \
    $(wildcard $(FLOW_BUILD)/wfbp_part/abstract/wfbp_part_SS.lib))

.PHONY: checks checks-views check-scan-shift check-flat-timing check-clock-tree check-slvt-share check-outline \
    check-rc-correlation check-grt-correlation checks-faults checks-summary

# Every check; run with make -k to see them all
checks: check-scan-shift check-flat-timing check-clock-tree check-slvt-share check-outline check-rc-correlation \
    check-grt-correlation

# Write each level's netlist and parasitics once per database
# The database is not a prerequisite, so that a check never starts the flow. The views keep the hash of the
# database they came from, and are written again when it differs; a copied database can keep an older time stamp.
checks-views:
	@mkdir -p $(CHECKS_DIR)
	@for level in $(CHECK_LEVELS); do \
	    database=$(FLOW_BUILD)/$$level/$(CHECK_STAGE).odb; \
	    views=$(CHECK_VIEWS)/$$level/$(CHECK_STAGE); \
	    if [ ! -f $$database ]; then echo "checks: no database $$database"; exit 1; fi; \
	    source=$$(sha256sum < $$database | cut -d' ' -f1); \
	    if [ -f $$views.spef ] && [ -f $$views.v ] && [ "$$(cat $$views.source 2>/dev/null)" = "$$source" ]; then \
	        echo "checks: views of $$level at $(CHECK_STAGE) are up to date"; continue; \
	    fi; \
	    echo "checks: writing views of $$level at $(CHECK_STAGE)"; \
	    rm -f $$views.source; \
	    LEVEL=$$level BLOCK_LIBS="$(PARTITION_LIBS)" $(CHECK_ENV) $(CHECK_OPENROAD) scripts/write_views.tcl \
	        > $(CHECKS_DIR)/views_$${level}_$(CHECK_STAGE).log 2>&1 \
	        || { tail -5 $(CHECKS_DIR)/views_$${level}_$(CHECK_STAGE).log; exit 1; }; \
	    echo $$source > $$views.source; \
	done

# Scan shift through every chain of each level
check-scan-shift: checks-views
	@status=0; for level in $(CHECK_LEVELS); do \
	    inputs="--netlist $(CHECK_VIEWS)/$$level/$(CHECK_STAGE).v"; \
	    if [ $$level = wfbp_top ]; then \
	        inputs="$$inputs --netlist $(CHECK_VIEWS)/wfbp_part/$(CHECK_STAGE).v"; \
	        inputs="$$inputs --part-chains $(FLOW_BUILD)/wfbp_part/reports/scan_chains.txt"; \
	    fi; \
	    $(PYTHON) scripts/scan_shift.py $$level $$inputs --chains $(FLOW_BUILD)/$$level/reports/scan_chains.txt \
	        --out $(CHECKS_DIR)/scan_shift | tee $(CHECKS_DIR)/scan_shift_$$level.log; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status

# Flat timing of both levels in every mode, one session a corner
check-flat-timing: checks-views
	set -o pipefail; $(CHECK_ENV) DESIGN=$(CHECK_DESIGN) CHECKS=$(CHECKS_DIR) FLAT_JOBS=$(CHECK_THREADS) \
	    $(PYTHON) scripts/flat_timing.py func shift | tee $(CHECKS_DIR)/flat_timing.log

# Insertion delay and skew, flat, at SS
check-clock-tree: checks-views
	$(CHECK_ENV) DESIGN=$(CHECK_DESIGN) MODE=func CORNER=SS sta -no_splash -exit scripts/clock_tree.tcl \
	    > $(CHECKS_DIR)/clock_tree.log 2>&1; status=$$?; grep -v "^Warning" $(CHECKS_DIR)/clock_tree.log | tail -40; \
	    grep -q "^CHECK PASS" $(CHECKS_DIR)/clock_tree.log && [ $$status -eq 0 ]

# SLVT share per level and flat
check-slvt-share:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; LEVELS="$(CHECK_LEVELS)" $(CHECK_ENV) $(CHECK_OPENROAD) scripts/slvt_share.tcl \
	    | tee $(CHECKS_DIR)/slvt_share.log

# Partition outline and utilization, top channels
check-outline:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; LEVELS="$(CHECK_LEVELS)" $(CHECK_ENV) $(CHECK_OPENROAD) scripts/outline.tcl | tee $(CHECKS_DIR)/outline.log

# Estimated against extracted RC per layer
# A level with estimation RC values of its own (flow/LEVEL/rc.tcl, which its global-route stage reads over the
# shared table) is compared against the shared table with those values over it; the others against the table alone.
check-rc-correlation:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for level in $(CHECK_LEVELS); do \
	    rc=$(TECH_DIR)/rc.tcl; if [ -f $(FLOW_DIR)/$$level/rc.tcl ]; then rc="$$rc $(FLOW_DIR)/$$level/rc.tcl"; fi; \
	    echo "rc_correlation: $$level against $$rc"; \
	    LEVEL=$$level RC_FILE="$$rc" $(CHECK_ENV) $(CHECK_OPENROAD) scripts/rc_correlation.tcl > $(CHECKS_DIR)/rc_correlation_$$level.log 2>&1; \
	    grep -v "^\[\|^Warning" $(CHECKS_DIR)/rc_correlation_$$level.log | tail -14; \
	    grep -q "^CHECK PASS" $(CHECKS_DIR)/rc_correlation_$$level.log || status=1; \
	done; exit $$status

# Global-route against sign-off WNS
# CHECK_REPORTS can name another sign-off report of a level, as LEVEL=PATH.
check-grt-correlation:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) scripts/grt_correlation.py $(CHECK_LEVELS) --build $(FLOW_BUILD) --signoff $(CHECK_SIGNOFF) \
	    $(foreach report,$(CHECK_REPORTS),--report $(report)) | tee $(CHECKS_DIR)/grt_correlation.log

# Table of every check's figure and verdict, from the logs of the last run
checks-summary:
	$(PYTHON) scripts/check_summary.py --levels "$(CHECK_LEVELS)" --stage $(CHECK_STAGE) --checks $(CHECKS_DIR) \
	    --build $(FLOW_BUILD)

# Each check on a deliberately bad input
checks-faults:
	CHECK_STAGE=$(CHECK_STAGE) CHECK_LEVELS="$(CHECK_LEVELS)" TECH_DIR=$(TECH_DIR) OPENROAD="$(CHECK_OPENROAD)" \
	    PYTHON=$(PYTHON) scripts/check_faults.sh

# Technology set-up against the installed kit: it may only remove or tighten
.PHONY: check-tech check-tech-fault
check-tech: $(TECH_DIR)/tech.tcl
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(TCLSH) scripts/check_tech_setup.tcl $(KIT) $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl \
	    | tee $(CHECKS_DIR)/tech_setup.log

# The set-up check must fail on a copy that adds a cell and a layer and loosens the SLVT cap, and name each fault
TECH_FAULT := tests/cases/tech_setup
check-tech-fault:
	@mkdir -p $(CHECKS_DIR)
	@log=$(CHECKS_DIR)/tech_setup_fault.log; \
	if $(TCLSH) scripts/check_tech_setup.tcl $(KIT) $(TECH_FAULT)/tech.tcl $(TECH_FAULT)/rc.tcl > $$log 2>&1; then \
	    cat $$log; echo "check-tech-fault: the check passed a faulty set-up"; exit 1; \
	fi; \
	grep -E "FAIL" $$log; \
	missed=""; \
	for item in cells power_layers rc slvt_cap; do grep -q "^check_tech: FAIL $$item:" $$log || missed="$$missed $$item"; done; \
	if [ -n "$$missed" ]; then echo "check-tech-fault: the check failed, but not on:$$missed"; exit 1; fi; \
	echo "check-tech-fault: the check failed the faulty set-up on each planted fault, as it must"
