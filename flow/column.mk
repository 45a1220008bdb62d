# crossing nets of the top's column, by band of 30 um, from one stage's database
COLUMN_STAGE ?= route
COLUMN_BAND ?= 30
.PHONY: column-bands
column-bands:
	@cd $(BUILD_DIR)/huambo_ulc && env $(call level_env,huambo_ulc) DATABASE=$(BUILD_DIR)/huambo_ulc/$(COLUMN_STAGE).odb \
	  BAND_HEIGHT=$(COLUMN_BAND) BAND_DETAIL='$(COLUMN_DETAIL)' $(PNR) -threads $(NUM_CORES) $(abspath $(FLOW_DIR))/scripts/column_bands.tcl

# extra reserve on the upright layers that the top's global route takes
# without a congested gcell, in steps of MARGIN_STEP
MARGIN_STEP ?= 0.02
MARGIN_LIMIT ?= 0.5
.PHONY: column-margin
column-margin:
	@test -f $(BUILD_DIR)/huambo_ulc/$(COLUMN_STAGE).odb || { echo "column-margin: no $(BUILD_DIR)/huambo_ulc/$(COLUMN_STAGE).odb"; exit 1; }
	@rm -f $(BUILD_DIR)/huambo_ulc/reports/column_margin_$(COLUMN_STAGE).rpt
	@cd $(BUILD_DIR)/huambo_ulc && env $(call level_env,huambo_ulc) MARGIN_STAGE=$(COLUMN_STAGE) MARGIN_STEP=$(MARGIN_STEP) \
	  MARGIN_LIMIT=$(MARGIN_LIMIT) $(PNR) -threads $(NUM_CORES) $(abspath $(FLOW_DIR))/scripts/column_margin.tcl \
	  > reports/column_margin_$(COLUMN_STAGE).log 2>&1 || { tail -20 reports/column_margin_$(COLUMN_STAGE).log; exit 1; }
	@cat $(BUILD_DIR)/huambo_ulc/reports/column_margin_$(COLUMN_STAGE).rpt
	@grep -q '^column_margin: [+c]' $(BUILD_DIR)/huambo_ulc/reports/column_margin_$(COLUMN_STAGE).rpt \
	  || { echo "column-margin: no result in reports/column_margin_$(COLUMN_STAGE).rpt"; exit 1; }

# The partition rebuilt from its floorplan with 0.15 ns of hold uncertainty
# between its clocks, and the top synthesized against its views and laid out,
# in a build folder of its own, as the main build would do with those
# constraints. The partition's netlist is that of the main build. Both copies
# are touched, because a copy older than the sources would be synthesized
# again in the variant's folder with the plain constraints.
RATIO_HOLD_DIR ?= $(BUILD_DIR)/variants/ratio_hold
RATIO_HOLD_STAGE ?= route
.PHONY: ratio-hold
ratio-hold: $(ulc_remote.NETLIST) $(ulc_remote.SDC)
	@mkdir -p $(RATIO_HOLD_DIR)/ulc_remote/synth
	@cmp -s $(ulc_remote.NETLIST) $(RATIO_HOLD_DIR)/ulc_remote/synth/ulc_remote.v \
	  || cp $(ulc_remote.NETLIST) $(RATIO_HOLD_DIR)/ulc_remote/synth/ulc_remote.v
	@cat $(ulc_remote.SDC) tests/column/ratio_hold.sdc > $(RATIO_HOLD_DIR)/ulc_remote/synth/ulc_remote.sdc.new
	@cmp -s $(RATIO_HOLD_DIR)/ulc_remote/synth/ulc_remote.sdc.new $(RATIO_HOLD_DIR)/ulc_remote/synth/ulc_remote.sdc \
	  && rm $(RATIO_HOLD_DIR)/ulc_remote/synth/ulc_remote.sdc.new \
	  || mv $(RATIO_HOLD_DIR)/ulc_remote/synth/ulc_remote.sdc.new $(RATIO_HOLD_DIR)/ulc_remote/synth/ulc_remote.sdc
	@touch $(RATIO_HOLD_DIR)/ulc_remote/synth/ulc_remote.v $(RATIO_HOLD_DIR)/ulc_remote/synth/ulc_remote.sdc
	@$(MAKE) --no-print-directory BUILD_DIR=$(RATIO_HOLD_DIR) ulc_remote-abstract
	@$(MAKE) --no-print-directory BUILD_DIR=$(RATIO_HOLD_DIR) synth-top
	@$(MAKE) --no-print-directory BUILD_DIR=$(RATIO_HOLD_DIR) huambo_ulc-$(RATIO_HOLD_STAGE)
	@grep -h 'congested gcells' $(RATIO_HOLD_DIR)/huambo_ulc/reports/route.log
