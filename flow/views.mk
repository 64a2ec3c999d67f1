# Hand-off views

# The finished databases are not prerequisites, so that the views never start the flow; make signoff builds them
# first. The stamp hashes each database with its GDS, netlist and parasitics, and the views are written again only
# when one of them or a script changes. The top's timing views read the partition's views of the same corner.
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEW_THREADS ?= 2
MANIFEST ?= runs/manifest.rst

# Views of one level: level, extra environment, the views it reads
define view_rules
$(VIEWS_DIR)/$(1).inputs: flow-force $(3)
	@$(STAMP) $$@ $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final.gds $(FLOW_BUILD)/$(1)/6_final.v \
	    $(FLOW_BUILD)/$(1)/6_final.spef scripts/block_views.tcl $(FLOW_DIR)/lib/common.tcl $(TECH_DIR)/tech.tcl \
	    $(FLOW_DIR)/$(1)/setup.tcl constraints/$(1)_func.sdc constraints/$(1)_func_static.sdc \
	    constraints/$(1)_shift.sdc $(3)

$(VIEWS_DIR)/$(1)/SHA256SUMS: $(VIEWS_DIR)/$(1).inputs $(3)
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(1) into $(VIEWS_DIR)/$(1)"
	@start=$$$$(date +%s); \
	LEVEL=$(1) LEVEL_DIR=$(FLOW_BUILD)/$(1) TECH_DIR=$(TECH_DIR) FLOW_DIR=$(FLOW_DIR) OPENROAD=$(OPENROAD) \
	    VIEWS=$(VIEWS_DIR)/$(1) VIEW_LOGS=$(VIEWS_DIR)/logs VIEW_THREADS=$(VIEW_THREADS) $(2) \
	    $(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/block_views.tcl \
	    > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }; \
	grep "^views:" $(VIEWS_DIR)/logs/$(1).log; \
	echo "views: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	cd $(VIEWS_DIR)/$(1) && sha256sum *.gds *.lef *.lib *.v *.spef *.sdc > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
endef

$(eval $(call view_rules,wfbp_part,,))
$(eval $(call view_rules,wfbp_top,BLOCK_VIEWS=$(VIEWS_DIR)/wfbp_part,$(VIEWS_DIR)/wfbp_part/SHA256SUMS))

.PHONY: views manifest integration
views: $(VIEWS_DIR)/wfbp_part/SHA256SUMS $(VIEWS_DIR)/wfbp_top/SHA256SUMS

# Sizes and checksums of the release
manifest: views
	$(FLOW_PYTHON) scripts/manifest.py --views $(VIEWS_DIR) --build $(FLOW_BUILD) --out $(MANIFEST)

# Four tops read back from their views, timed and placed
integration: views
	VIEWS_DIR=$(VIEWS_DIR) INTEGRATION_OUT=$(FLOW_BUILD)/integration tests/integration/run.sh
