# hand-off views of the top, from the routed databases of both levels
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 4
HANDOFF_SDC := $(FLOW_ROOT)/constraints/huambo_ulc.func.sdc
handoff_env = $(call level_env,$(1)) NUM_CORES=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
# $(call handoff_run,LEVEL,SCRIPT,LOG,SETTINGS)
handoff_run = env $(call handoff_env,$(1)) $(4) $(PNR) -threads $(HANDOFF_THREADS) $(abspath $(FLOW_DIR))/scripts/$(2) \
  > $(HANDOFF_WORK)/$(3).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(3).log; echo "FAIL $(2), see $(HANDOFF_WORK)/$(3).log"; exit 1; }

# The views are taken from the build as it stands, so that a change of the
# flow scripts since the layout never starts a new layout from here. Each
# level's parasitics are those that its own timing views were written from.
handoff_inputs := $(foreach level,$(FLOW_LEVELS),$(addprefix $(BUILD_DIR)/$(level)/,finish.odb finish.key finish.v final.gds \
  abstract.done $(level).lef $(level).spread $(foreach corner,slow typ fast,$(level)_$(corner).spef)))

.PHONY: handoff handoff-inputs handoff-views clock-report liberty-check
handoff-inputs:
	@missing=0; \
	for file in $(handoff_inputs); do \
	  test -f $$file || { echo "FAIL $$file is missing"; missing=1; }; \
	done; \
	for level in $(FLOW_LEVELS); do \
	  test $(BUILD_DIR)/$$level/final.gds -nt $(BUILD_DIR)/$$level/finish.odb \
	    || { echo "FAIL $(BUILD_DIR)/$$level/final.gds is older than its routed database"; missing=1; }; \
	  test $(BUILD_DIR)/$$level/abstract.done -nt $(BUILD_DIR)/$$level/finish.odb \
	    || { echo "FAIL the abstract and parasitics of $$level are older than its routed database"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: build both levels first (make flow-partition synth-top flow-top)"; exit 1; fi
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_WORK)

# parasitics of each level at each corner, the abstract of the top, and the
# timing views of the top, one corner in each session
handoff-views: handoff-inputs
	@for level in $(FLOW_LEVELS); do \
	  cp $(BUILD_DIR)/$$level/$${level}_slow.spef $(BUILD_DIR)/$$level/$${level}_typ.spef \
	    $(BUILD_DIR)/$$level/$${level}_fast.spef $(HANDOFF_DIR)/ || exit 1; \
	  cp $(BUILD_DIR)/$$level/$$level.spread $(HANDOFF_WORK)/ || exit 1; \
	  awk -v level=$$level '{ printf "%s %s: capacitance x%s, resistance x%s (%s set)\n", level, $$1, $$3, $$4, $$2 }' \
	    $(HANDOFF_WORK)/$$level.spread; \
	done
	@cp $(BUILD_DIR)/huambo_ulc/huambo_ulc.lef $(HANDOFF_DIR)/huambo_ulc.lef
	@for corner in slow typ fast; do \
	  $(call handoff_run,huambo_ulc,handoff_views.tcl,views_$$corner,CORNERS=$$corner VIEWS_SDC_SOURCE=$(HANDOFF_SDC)); \
	done
	@ls $(HANDOFF_DIR)/huambo_ulc_*.lib

# insertion delay and skew through both levels, at the slow and fast corners
clock-report: handoff-views
	@failed=0; \
	for corner in slow fast; do \
	  env $(call handoff_env,huambo_ulc) CORNERS=$$corner SDC_FILE=$(HANDOFF_SDC) REPORTS_DIR=$(HANDOFF_WORK) \
	    TOP_SPEF=$(HANDOFF_DIR)/huambo_ulc_$$corner.spef PARTITION_SPEF=$(HANDOFF_DIR)/ulc_remote_$$corner.spef \
	    CLOCK_REPORT=$(HANDOFF_WORK)/clocks_$$corner.rpt $(PNR) -threads $(HANDOFF_THREADS) \
	    $(abspath $(FLOW_DIR))/scripts/flat_clocks.tcl > $(HANDOFF_WORK)/clocks_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(FAIL|clock report)' $(HANDOFF_WORK)/clocks_$$corner.log \
	    || { tail -20 $(HANDOFF_WORK)/clocks_$$corner.log; failed=1; }; \
	  test -f $(HANDOFF_WORK)/clocks_$$corner.rpt || failed=1; \
	done; \
	cat $(HANDOFF_WORK)/clocks_slow.rpt $(HANDOFF_WORK)/clocks_fast.rpt > $(HANDOFF_DIR)/huambo_ulc.clocks.rpt 2>/dev/null; \
	exit $$failed

# slack of the timing views in a wrapper against flat timing
liberty-check: handoff-views
	@mkdir -p $(HANDOFF_WORK)/liberty
	@for corner in slow fast; do \
	  for step in flat model; do \
	    $(call handoff_run,huambo_ulc,liberty_check.tcl,liberty_$${step}_$$corner,CORNERS=$$corner LIBERTY_CHECK_STEP=$$step \
	      LIBERTY_CHECK_DIR=$(HANDOFF_WORK)/liberty SDC_FILE=$(HANDOFF_SDC)); \
	  done; \
	done
	@LIBERTY_CHECK_STEP=table LIBERTY_CHECK_DIR=$(HANDOFF_WORK)/liberty tclsh $(FLOW_DIR)/scripts/liberty_check.tcl; status=$$?; \
	  cp $(HANDOFF_WORK)/liberty/liberty_check.txt $(HANDOFF_DIR)/huambo_ulc.liberty_check.txt || status=1; \
	  exit $$status

# the spare cells of both levels, after the views, which empty the folder
handoff: clock-report liberty-check
	@$(MAKE) --no-print-directory spare-list
	@cp $(BUILD_DIR)/huambo_ulc/huambo_ulc_spares.csv $(BUILD_DIR)/ulc_remote/ulc_remote_spares.csv $(HANDOFF_DIR)/
	@cp $(BUILD_DIR)/huambo_ulc/final.gds $(HANDOFF_DIR)/huambo_ulc.gds
	@cp $(BUILD_DIR)/ulc_remote/ulc_remote.lef $(HANDOFF_DIR)/ulc_remote.lef
	@cp $(BUILD_DIR)/huambo_ulc/finish.v $(HANDOFF_DIR)/huambo_ulc.v
	@cp $(BUILD_DIR)/ulc_remote/finish.v $(HANDOFF_DIR)/ulc_remote.v
	@cp $(addprefix $(FLOW_ROOT)/constraints/,huambo_ulc.func.sdc huambo_ulc.shift.sdc ulc_remote.func.sdc ulc_remote.shift.sdc) \
	  $(HANDOFF_DIR)/
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) BUILD_DIR=$(BUILD_DIR) \
	  HANDOFF_COMMIT="$$(git -C $(FLOW_ROOT) rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git -C $(FLOW_ROOT) diff --quiet HEAD 2>/dev/null || echo ', with changes not committed')" \
	  tclsh $(FLOW_DIR)/scripts/handoff_manifest.tcl
	@cat $(HANDOFF_DIR)/MANIFEST.txt | sed -n '1,/^sha256/p' | sed '$$d'
