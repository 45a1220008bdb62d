# crossing nets of the top's column, by band of 30 um, from one stage's database
COLUMN_STAGE ?= route
COLUMN_BAND ?= 30
.PHONY: column-bands
column-bands:
	@cd $(BUILD_DIR)/huambo_ulc && env $(call level_env,huambo_ulc) DATABASE=$(BUILD_DIR)/huambo_ulc/$(COLUMN_STAGE).odb \
	  BAND_HEIGHT=$(COLUMN_BAND) BAND_DETAIL='$(COLUMN_DETAIL)' $(PNR) -threads $(NUM_CORES) $(abspath $(FLOW_DIR))/scripts/column_bands.tcl

# The partition rebuilt from its floorplan with 0.15 ns of hold uncertainty
# between its clocks, and the top synthesized against its views and laid out,
# in a build folder of its own, as the main build would do with those
# constraints. The partition's netlist is that of the main build.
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
	@$(MAKE) --no-print-directory BUILD_DIR=$(RATIO_HOLD_DIR) ulc_remote-abstract
	@$(MAKE) --no-print-directory BUILD_DIR=$(RATIO_HOLD_DIR) synth-top
	@$(MAKE) --no-print-directory BUILD_DIR=$(RATIO_HOLD_DIR) huambo_ulc-$(RATIO_HOLD_STAGE)
	@grep -h 'congested gcells' $(RATIO_HOLD_DIR)/huambo_ulc/reports/route.log
