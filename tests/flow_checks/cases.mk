# make -f Makefile -f tests/flow_checks/cases.mk flow-check-cases CASES_DIR=DIR
CASES_DIR ?= $(BUILD_DIR)/flow_checks
FLOW_CASES := open antenna shift overflow

# items that each case must fail
case_items.open := routing:opens
case_items.antenna := antenna:nets
case_items.overflow := routing:overflow
case_items.shift := slack:setup/shift/slow slack:hold/shift/slow slack:setup/shift/fast slack:hold/shift/fast

# The cases start from copies of the partition's routed database, router
# report and constraints. Nothing here may name a file of the build as a
# prerequisite, since the flow's rules would then rebuild it.
case_source := $(BUILD_DIR)/ulc_remote
case_options.shift = SHIFT_SDC=$(CASES_DIR)/shift/ulc_remote.shift.sdc

.PHONY: flow-check-cases $(addprefix flow-check-case-,$(FLOW_CASES))
$(addprefix flow-check-case-,$(FLOW_CASES)): flow-check-case-%:
	@test -f $(case_source)/route.odb || { echo "case $*: $(case_source)/route.odb is missing"; exit 1; }
	@rm -rf $(CASES_DIR)/$*
	@mkdir -p $(CASES_DIR)/$*/ulc_remote/reports $(CASES_DIR)/$*/ulc_remote/synth
	@cp $(case_source)/reports/route.drc.rpt $(CASES_DIR)/$*/ulc_remote/reports/
	@cp $(case_source)/reports/global_route.summary $(CASES_DIR)/$*/ulc_remote/reports/
	@cp $(case_source)/synth/ulc_remote.sdc $(CASES_DIR)/$*/ulc_remote/synth/

# bad input of the case
	@case $* in \
	  overflow) cp $(case_source)/route.odb $(CASES_DIR)/$*/ulc_remote/route.odb; \
	    sed -i 's/ overflow [0-9]* / overflow 3 /' $(CASES_DIR)/overflow/ulc_remote/reports/global_route.summary; \
	    echo "case overflow: a global route summary with 3 congested gcells";; \
	  shift) cp $(case_source)/route.odb $(CASES_DIR)/$*/ulc_remote/route.odb; \
	    { cat constraints/ulc_remote.shift.sdc; echo 'set_clock_uncertainty -setup 30.0 [all_clocks]'; \
	      echo 'set_clock_uncertainty -hold 0.5 [all_clocks]'; } > $(CASES_DIR)/shift/ulc_remote.shift.sdc; \
	    echo "case shift: shift constraints with 30 ns of setup and 0.5 ns of hold uncertainty";; \
	  *) env DATABASE=$(case_source)/route.odb OUTPUT=$(CASES_DIR)/$*/ulc_remote/route.odb CASE=$* \
	      $(PNR) -threads 4 $(CURDIR)/tests/flow_checks/break_route.tcl > $(CASES_DIR)/$*/break_route.log 2>&1 \
	      || { tail -5 $(CASES_DIR)/$*/break_route.log; exit 1; }; \
	    echo "case $*: $$(tail -1 $(CASES_DIR)/$*/break_route.log)";; \
	esac

	@$(MAKE) --no-print-directory -f Makefile check-flow-ulc_remote BUILD_DIR=$(CASES_DIR)/$* $(case_options.$*) \
	  > $(CASES_DIR)/$*/check_flow.out 2>&1; status=$$?; \
	grep '^FAIL ' $(CASES_DIR)/$*/check_flow.out; missing=; \
	for key in $(case_items.$*); do \
	  grep -q "^FAIL  ulc_remote:$$key " $(CASES_DIR)/$*/check_flow.out || missing="$$missing $$key"; \
	done; \
	if [ $$status -ne 0 ] && [ -z "$$missing" ]; then echo "case $*: the check fails as it must"; \
	else echo "case $*: the check exited $$status and did not fail$$missing"; exit 1; fi

# The floorplan check's case moves one pin by two tracks in a copy of the
# partition's floorplan and expects the check to name it.
FLOORPLAN_CASES := pin
case_pin := west_valid
case_move := 0.84
.PHONY: flow-check-case-pin
flow-check-case-pin:
	@test -f $(case_source)/floorplan.odb || { echo "case pin: $(case_source)/floorplan.odb is missing"; exit 1; }
	@rm -rf $(CASES_DIR)/pin
	@mkdir -p $(CASES_DIR)/pin/ulc_remote
	@cp $(case_source)/place.def $(CASES_DIR)/pin/ulc_remote/
	@env DATABASE=$(case_source)/floorplan.odb OUTPUT=$(CASES_DIR)/pin/ulc_remote/floorplan.def PIN=$(case_pin) MOVE=$(case_move) \
	  $(PNR) -threads 2 $(CURDIR)/tests/flow_checks/move_pin.tcl > $(CASES_DIR)/pin/move_pin.log 2>&1 \
	  || { tail -5 $(CASES_DIR)/pin/move_pin.log; exit 1; }
	@echo "case pin: $$(tail -1 $(CASES_DIR)/pin/move_pin.log)"
	@env $(call level_env,ulc_remote) LEVEL_DIR=$(CASES_DIR)/pin/ulc_remote $(VIEWER) $(CURDIR)/flow/scripts/check_floorplan.tcl \
	  > $(CASES_DIR)/pin/check_floorplan.out 2>&1; status=$$?; \
	grep -E '^(FAIL |      )' $(CASES_DIR)/pin/check_floorplan.out; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  pin positions' $(CASES_DIR)/pin/check_floorplan.out \
	  && grep -q '^      $(case_pin): ' $(CASES_DIR)/pin/check_floorplan.out; then echo "case pin: the check fails as it must"; \
	else echo "case pin: the check exited $$status and did not name $(case_pin)"; exit 1; fi

# A metal-only fix on spare cells (tests/flow_checks/spare_fix.tcl) routes on
# a copy of the finished partition with no cell added or moved, and the same
# fix with one new cell must stop the ECO round.
ECO_CASES := spare spare_cell
case_eco_options.spare_cell := SPARE_FIX_EXTRA_CELL=1
.PHONY: $(addprefix flow-check-case-,$(ECO_CASES))
$(addprefix flow-check-case-,$(ECO_CASES)): flow-check-case-%:
	@test -f $(case_source)/finish.odb || { echo "case $*: $(case_source)/finish.odb is missing"; exit 1; }
	@rm -rf $(CASES_DIR)/$*
	@mkdir -p $(CASES_DIR)/$*/ulc_remote/reports
	@cp $(case_source)/finish.odb $(case_source)/finish.spef $(CASES_DIR)/$*/ulc_remote/
	@cd $(CASES_DIR)/$*/ulc_remote && env $(call level_env,ulc_remote) LEVEL_DIR=$(CASES_DIR)/$*/ulc_remote \
	  REPORTS_DIR=$(CASES_DIR)/$*/ulc_remote/reports ECO_SCRIPT=$(CURDIR)/tests/flow_checks/spare_fix.tcl ECO_METAL_ONLY=1 \
	  $(case_eco_options.$*) $(PNR) -threads 4 $(CURDIR)/flow/ulc_remote/eco.tcl > $(CASES_DIR)/$*/eco.log 2>&1; status=$$?; \
	grep -hE '^(spare fix|eco: |eco  )|metal-only' $(CASES_DIR)/$*/eco.log | head -4; \
	case $* in \
	  spare) if [ $$status -eq 0 ] && grep -q '^eco: 0 nets of changed cells' $(CASES_DIR)/$*/eco.log \
	      && grep -q ' drc 0 ' $(CASES_DIR)/$*/ulc_remote/reports/eco.summary; then \
	      echo "case spare: the fix routes in metal alone with no router violation"; \
	    else echo "case spare: the ECO round exited $$status or changed cells or left violations"; exit 1; fi;; \
	  spare_cell) if [ $$status -ne 0 ] && grep -q 'metal-only change added, moved, resized or removed 1 cells' $(CASES_DIR)/$*/eco.log; then \
	      echo "case spare_cell: the ECO round stops as it must"; \
	    else echo "case spare_cell: the ECO round exited $$status and did not name the new cell"; exit 1; fi;; \
	esac

flow-check-cases:
	@passed=0; failed=0; for name in $(FLOW_CASES) $(FLOORPLAN_CASES) $(ECO_CASES); do \
	  if $(MAKE) --no-print-directory -f Makefile -f tests/flow_checks/cases.mk flow-check-case-$$name; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
