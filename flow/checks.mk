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
PARTITION_LIBS := $(wildcard $(FLOW_BUILD)/wfbp_part/abstract/wfbp_part_SS.lib)

.PHONY: checks checks-views check-scan-shift check-flat-timing check-clock-tree check-slvt-share check-outline \
    check-rc-correlation check-grt-correlation checks-faults

# Every check; run with make -k to see them all
checks: check-scan-shift check-flat-timing check-clock-tree check-slvt-share check-outline check-rc-correlation \
    check-grt-correlation

# Write each level's netlist and parasitics once per database
# The database is not a prerequisite, so that a check never starts the flow; the views follow its time stamp.
checks-views:
	@mkdir -p $(CHECKS_DIR)
	@for level in $(CHECK_LEVELS); do \
	    database=$(FLOW_BUILD)/$$level/$(CHECK_STAGE).odb; \
	    views=$(CHECK_VIEWS)/$$level/$(CHECK_STAGE); \
	    if [ ! -f $$database ]; then echo "checks: no database $$database"; exit 1; fi; \
	    if [ $$views.spef -nt $$database ] && [ $$views.v -nt $$database ]; then continue; fi; \
	    echo "checks: writing views of $$level at $(CHECK_STAGE)"; \
	    LEVEL=$$level BLOCK_LIBS="$(PARTITION_LIBS)" $(CHECK_ENV) $(CHECK_OPENROAD) scripts/write_views.tcl \
	        > $(CHECKS_DIR)/views_$${level}_$(CHECK_STAGE).log 2>&1 \
	        || { tail -5 $(CHECKS_DIR)/views_$${level}_$(CHECK_STAGE).log; exit 1; }; \
	done

# Scan shift through every chain of each level
check-scan-shift: checks-views
	@for level in $(CHECK_LEVELS); do \
	    netlists="--netlist $(CHECK_VIEWS)/$$level/$(CHECK_STAGE).v"; \
	    if [ $$level = wfbp_top ]; then netlists="$$netlists --netlist $(CHECK_VIEWS)/wfbp_part/$(CHECK_STAGE).v"; fi; \
	    $(PYTHON) scripts/scan_shift.py $$level $$netlists --out $(CHECKS_DIR)/scan_shift || exit 1; \
	done

# Flat timing of both levels in every mode
check-flat-timing: checks-views
	$(CHECK_ENV) DESIGN=$(CHECK_DESIGN) CHECKS=$(CHECKS_DIR) $(PYTHON) scripts/flat_timing.py func shift

# Insertion delay and skew, flat, at SS
check-clock-tree: checks-views
	$(CHECK_ENV) DESIGN=$(CHECK_DESIGN) MODE=func sta -no_splash -exit scripts/clock_tree.tcl \
	    > $(CHECKS_DIR)/clock_tree.log 2>&1; status=$$?; grep -v "^Warning" $(CHECKS_DIR)/clock_tree.log | tail -40; \
	    grep -q "^CHECK PASS" $(CHECKS_DIR)/clock_tree.log && [ $$status -eq 0 ]

# SLVT share per level and flat
check-slvt-share:
	@mkdir -p $(CHECKS_DIR)
	LEVELS="$(CHECK_LEVELS)" $(CHECK_ENV) $(CHECK_OPENROAD) scripts/slvt_share.tcl

# Partition outline and utilization, top channels
check-outline:
	@mkdir -p $(CHECKS_DIR)
	LEVELS="$(CHECK_LEVELS)" $(CHECK_ENV) $(CHECK_OPENROAD) scripts/outline.tcl

# Estimated against extracted RC per layer
check-rc-correlation:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for level in $(CHECK_LEVELS); do \
	    LEVEL=$$level $(CHECK_ENV) $(CHECK_OPENROAD) scripts/rc_correlation.tcl > $(CHECKS_DIR)/rc_correlation_$$level.log 2>&1; \
	    grep -v "^\[\|^Warning" $(CHECKS_DIR)/rc_correlation_$$level.log | tail -14; \
	    grep -q "^CHECK PASS" $(CHECKS_DIR)/rc_correlation_$$level.log || status=1; \
	done; exit $$status

# Global-route against sign-off WNS
check-grt-correlation:
	$(PYTHON) scripts/grt_correlation.py $(CHECK_LEVELS) --build $(FLOW_BUILD) --signoff $(FLOW_BUILD)/signoff

# Each check on a deliberately bad input
checks-faults:
	CHECK_STAGE=$(CHECK_STAGE) CHECK_LEVELS="$(CHECK_LEVELS)" TECH_DIR=$(TECH_DIR) OPENROAD="$(CHECK_OPENROAD)" \
	    PYTHON=$(PYTHON) scripts/check_faults.sh
