SHELL := /bin/bash
BUILD_DIR := $(CURDIR)/build

include tools/tools.mk

# The layout reads the netlist and the constraints that synthesis used.
ulc_remote.NETLIST := $(BUILD_DIR)/ulc_remote/synth/ulc_remote.v
ulc_remote.SDC := $(BUILD_DIR)/ulc_remote/synth/ulc_remote.sdc
huambo_ulc.NETLIST := $(BUILD_DIR)/huambo_ulc/synth/huambo_ulc.v
huambo_ulc.SDC := $(BUILD_DIR)/huambo_ulc/synth/huambo_ulc.sdc

include flow/flow.mk

.DEFAULT_GOAL := synth

# sources, as the design descriptions list them
json = $(shell python3 -c 'import functools, json, sys; value = functools.reduce(lambda table, key: table[int(key)] if isinstance(table, list) else table[key], sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(map(str, value)) if isinstance(value, list) else value)' $(1) $(2))
REMOTE_RTL := $(call json,designs/ulc_remote.json,files)
TOP_RTL := $(call json,design.json,files)
BENCH_TOP := $(call json,design.json,bench top)
BENCH_FILES := $(call json,design.json,bench files)
BENCH_TESTS := $(patsubst +test=%,%,$(call json,design.json,bench plusargs))
FIRST_PERIOD := $(call json,design.json,clocks 0 period_ns)

# The partition's slow view, once the layout has written one, times it in
# the top's synthesis.
PARTITION_LIB := $(BUILD_DIR)/ulc_remote/ulc_remote_slow.lib
export PARTITION_LIB

.PHONY: synth synth-remote synth-top equiv equiv-remote equiv-top early early-remote early-top bench

synth: synth-remote synth-top
synth-remote: $(ulc_remote.NETLIST)
synth-top: $(huambo_ulc.NETLIST)

$(ulc_remote.NETLIST) $(ulc_remote.SDC) &: $(REMOTE_RTL) constraints/ulc_remote.func.sdc $(SYNTH_SCRIPT)
	@echo "synthesis of ulc_remote"
	@$(call synthesize,ulc_remote,$(BUILD_DIR)/ulc_remote/synth,constraints/ulc_remote.func.sdc,$(REMOTE_RTL))

$(huambo_ulc.NETLIST) $(huambo_ulc.SDC) &: $(TOP_RTL) constraints/huambo_ulc.func.sdc $(SYNTH_SCRIPT) $(wildcard $(PARTITION_LIB))
	@echo "synthesis of huambo_ulc"
	@$(call synthesize,huambo_ulc,$(BUILD_DIR)/huambo_ulc/synth,constraints/huambo_ulc.func.sdc,$(TOP_RTL))

# cells, area and registers of each unit, from a synthesis that keeps the
# hierarchy
.PHONY: sizes
sizes:
	@$(call synthesize_units,ulc_remote,$(BUILD_DIR)/ulc_remote/units,constraints/ulc_remote.func.sdc,$(REMOTE_RTL))
	@python3 scripts/unit_sizes.py $(BUILD_DIR)/ulc_remote/units/ulc_remote.v \
	  $(BUILD_DIR)/ulc_remote/units/ulc_remote.cells.txt --top ulc_remote --depth 4
	@$(call synthesize_units,huambo_ulc,$(BUILD_DIR)/huambo_ulc/units,constraints/huambo_ulc.func.sdc,$(TOP_RTL))
	@python3 scripts/unit_sizes.py $(BUILD_DIR)/huambo_ulc/units/huambo_ulc.v \
	  $(BUILD_DIR)/huambo_ulc/units/huambo_ulc.cells.txt --top huambo_ulc --depth 1

# equivalence of each synthesized netlist with its RTL
equiv: equiv-remote equiv-top
equiv-remote: $(ulc_remote.NETLIST)
	@$(call prove_equal,ulc_remote,$(BUILD_DIR)/ulc_remote/synth,$(BUILD_DIR)/ulc_remote/synth/equiv,$(REMOTE_RTL))
equiv-top: $(huambo_ulc.NETLIST)
	@$(call prove_equal,huambo_ulc,$(BUILD_DIR)/huambo_ulc/synth,$(BUILD_DIR)/huambo_ulc/synth/equiv,$(TOP_RTL))

# early sign-off of each level's constraints, on its placed design where the
# layout has placed the current netlist, and on the netlist otherwise
early_view = $(if $(shell test $(BUILD_DIR)/$(1)/place.def -nt $($(1).NETLIST) && echo placed),$(BUILD_DIR)/$(1)/place.def,$($(1).NETLIST))
early: early-remote early-top
early-remote: $(ulc_remote.NETLIST)
	signoff run signoff/ulc_remote.toml --early $(call early_view,ulc_remote)
early-top: $(huambo_ulc.NETLIST)
	signoff run signoff/huambo_ulc.toml --early $(call early_view,huambo_ulc)

# the testbench on the RTL, one run for each test, as sign-off runs it, and
# then every other case file, which sign-off leaves out since its runs are at
# most twelve
BENCH_DIR ?= $(BUILD_DIR)/bench
CASE_TESTS := $(sort $(basename $(notdir $(wildcard tests/cases/*.txt))))
EXTRA_BENCH_TESTS := $(filter-out $(BENCH_TESTS),$(CASE_TESTS))
bench:
	@mkdir -p $(BENCH_DIR)
	@$(call bench_runs,$(BENCH_TESTS) $(EXTRA_BENCH_TESTS),$(TOP_RTL),,$(BENCH_DIR))

.PHONY: bench-extra
bench-extra:
	@mkdir -p $(BENCH_DIR)
	@$(call bench_runs,$(EXTRA_BENCH_TESTS),$(TOP_RTL),,$(BENCH_DIR))

# $(call bench_runs,TESTS,SOURCES,CASE_PREFIX,LOG_DIR,NOTE): one line for
# each run, and a failing status when any run fails
bench_runs = failed=""; \
	for test in $(1); do \
	  $(call simulate,$(BENCH_TOP),$(2) $(BENCH_FILES),+test=$(3)$$test +period_ns=$(FIRST_PERIOD)) > $(4)/$$test.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(4)/$$test.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(4)/$$test.log; then \
	    echo "pass $$test$(5)"; \
	  else \
	    echo "FAIL $$test$(5) (exit $$status): $$last"; failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The run summary_order reaches its state through the RTL's summary
# latencies, which the model does not track, so this counts inside the
# occasion tracker the formations that read a remote's older summary.
SUMMARY_STATE_TEST ?= summary_order
.PHONY: summary-state
summary-state:
	@mkdir -p $(BENCH_DIR)
	@$(call simulate,summary_state_tb,$(TOP_RTL) $(BENCH_FILES) tests/extra/summary_state_tb.sv,+test=$(SUMMARY_STATE_TEST) +period_ns=$(FIRST_PERIOD)) \
	  > $(BENCH_DIR)/summary_state.log 2>&1; status=$$?; \
	  grep -E '^(BENCH|SUMMARY STATE)' $(BENCH_DIR)/summary_state.log | tail -3; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/summary_state.log \
	    && grep -q '^SUMMARY STATE PASS' $(BENCH_DIR)/summary_state.log

# sign-off runs: $(call signoff_run,CONFIG,OPTIONS,OUT_DIR) passes on SIGNOFF
# PASS, OPEN or PARTIAL, and prints the failed and open items and the verdict
SIGNOFF_JOBS ?= 4
PENDING_FILE ?= signoff/pending
comma := ,
verdict_of = $$(grep -oE '^SIGNOFF [A-Z]+' $(1).log | tail -1)
last_lines = $$(tail -qn1 $(1) | paste -sd';' | sed 's/;/; /g')
signoff_run = mkdir -p $(dir $(3)); signoff run $(1) $(2) -j $(SIGNOFF_JOBS) --out $(3) > $(3).log 2>&1; status=$$?; \
  grep -E '^(FAIL|OPEN|ERROR) ' $(3).log; verdict=$(call verdict_of,$(3)); \
  echo "$(notdir $(3)): $${verdict:-no verdict} (exit $$status)"; \
  [ $$status -eq 0 ] && echo "$$verdict" | grep -qxE 'SIGNOFF (PASS|OPEN|PARTIAL)'

# flow check of a routed database: constraints, placement, supplies, routing,
# antennas and slack, against the rows of signoff/pending. Each mode is timed
# at each corner in a session of its own before the main session judges all.
# SHIFT_SDC, if given, replaces the shift-mode constraints.
.PHONY: $(addprefix check-flow-,$(FLOW_LEVELS))
$(addprefix check-flow-,$(FLOW_LEVELS)): check-flow-%:
	@mkdir -p $(BUILD_DIR)/$*/reports
	@cd $(BUILD_DIR)/$*/reports || exit 1; rm -f check_flow*.log check_flow*.results*; \
	for mode in func shift; do \
	  case $$mode in \
	    func) sdc=$($*.SDC);; \
	    shift) sdc=$(or $(SHIFT_SDC),$(CURDIR)/constraints/$*.shift.sdc);; \
	  esac; \
	  for corner in $(CORNERS); do \
	    env $(call level_env,$*) NUM_CORES=4 CHECK_MODE=$$mode CORNERS=$$corner SDC_FILE=$$sdc $(PNR) -threads 4 \
	      $(CURDIR)/flow/scripts/check_flow.tcl > check_flow_$${mode}_$$corner.log 2>&1; \
	  done; \
	done; \
	env $(call level_env,$*) NUM_CORES=4 PENDING_FILE=$(abspath $(PENDING_FILE)) CHECK_MODES='func shift' $(PNR) -threads 4 \
	  $(CURDIR)/flow/scripts/check_flow.tcl > check_flow.log 2>&1; status=$$?; \
	grep -E '^(pass|open|note|FAIL) ' check_flow.log; tail -1 check_flow.log; exit $$status

# equivalence of the flow's last netlist of a level with the RTL, with the
# synthesis stages as hints
EQUIV_BUDGET_S.ulc_remote ?= 1800
EQUIV_BUDGET_S.huambo_ulc ?= 1800
equiv_sources.ulc_remote = $(REMOTE_RTL)
equiv_sources.huambo_ulc = $(TOP_RTL)
.PHONY: $(addprefix equiv-final-,$(FLOW_LEVELS))
$(addprefix equiv-final-,$(FLOW_LEVELS)): equiv-final-%:
	@test -f $(BUILD_DIR)/$*/finish.v || { echo "$(BUILD_DIR)/$*/finish.v is missing"; exit 1; }
	@NETLIST=$(BUILD_DIR)/$*/finish.v EQUIV_BUDGET_S=$(EQUIV_BUDGET_S.$*) \
	  GOLDEN_NETLIST=$(if $(EQUIV_FROM_SYNTH),$($*.NETLIST)) \
	  $(call prove_equal,$*,$(BUILD_DIR)/$*/synth,$(BUILD_DIR)/$*/equiv_final,$(equiv_sources.$*))

# scan shift through every chain of each level's final netlist, with cell
# models made from the kit's Liberty functions
SCAN_DIR := $(BUILD_DIR)/scan
KIT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBERTY := $(foreach m,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SCAN_NETLIST.ulc_remote ?= $(BUILD_DIR)/ulc_remote/finish.v
SCAN_NETLIST.huambo_ulc ?= $(BUILD_DIR)/huambo_ulc/finish.v
SCAN_BENCH := tests/scan/scan_shift_check.sv
scan_blocks.ulc_remote =
scan_blocks.huambo_ulc = ulc_remote=$(SCAN_DIR)/ulc_remote.chains
scan_netlists.ulc_remote = $(SCAN_NETLIST.ulc_remote)
scan_netlists.huambo_ulc = $(SCAN_NETLIST.ulc_remote) $(SCAN_NETLIST.huambo_ulc)
scan_chains.ulc_remote = 16
scan_chains.huambo_ulc = 18

$(SCAN_DIR)/cells.v: $(KIT_LIBERTY) $(SRAM_LIBERTY) tests/scan/clock_gates.tcl
	@mkdir -p $(@D)
	@yosys -q -p "read_liberty -ignore_miss_func $(KIT_LIBERTY); write_verilog -noattr $@.part"
	@yosys -q -p "read_liberty -lib $(SRAM_LIBERTY); write_verilog -noattr -blackboxes $@.macros"
	@cat $@.macros >> $@.part
	@tclsh tests/scan/clock_gates.tcl $(KIT_LIBERTY) >> $@.part
	@mv $@.part $@
	@rm $@.macros

.PHONY: scan-shift $(addprefix scan-shift-,$(FLOW_LEVELS))
scan-shift:
	@$(MAKE) --no-print-directory -k scan-shift-ulc_remote scan-shift-huambo_ulc

# A chain that the netlist trace cannot follow fails, and the others are
# still simulated.
$(addprefix scan-shift-,$(FLOW_LEVELS)): scan-shift-%: $(SCAN_DIR)/cells.v
	@for file in $(scan_netlists.$*); do test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	@traced=0; \
	  if [ $* = huambo_ulc ]; then \
	    tclsh tests/scan/chains.tcl $(SCAN_NETLIST.ulc_remote) ulc_remote 16 > $(SCAN_DIR)/ulc_remote.chains || traced=1; \
	  fi; \
	  tclsh tests/scan/chains.tcl $(SCAN_NETLIST.$*) $* $(scan_chains.$*) $(scan_blocks.$*) > $(SCAN_DIR)/$*.chains || traced=1; \
	  $(call simulate_cells,$*_scan_tb,$(SCAN_DIR)/cells.v $(scan_netlists.$*) $(SCAN_BENCH) tests/scan/$*_scan_tb.sv,+chains=$(SCAN_DIR)/$*.chains) \
	    > $(SCAN_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E '^(chain|SCAN)' $(SCAN_DIR)/$*.log | tail -25; \
	  if [ $$traced -eq 0 ] && [ $$status -eq 0 ] && [ "$$(tail -1 $(SCAN_DIR)/$*.log)" = "SCAN PASS" ]; then \
	    echo "scan shift of $*: pass"; \
	  else \
	    echo "scan shift of $*: FAIL, see $(SCAN_DIR)/$*.log"; exit 1; \
	  fi

# four-state simulation from X: the top's RTL through both resets with idle
# ports, then the synthesized netlists on the stimulus of three testbench runs
XRESET_DIR := $(BUILD_DIR)/xreset
XRESET_NETLISTS ?= $(huambo_ulc.NETLIST) $(ulc_remote.NETLIST)
XRESET_CASES := rst_n_mid commits presetn_mid
.PHONY: xreset
xreset:
	@mkdir -p $(XRESET_DIR)
	@failed=""; \
	for file in $(XRESET_NETLISTS); do test -f $$file || { echo "FAIL $$file is missing"; failed="$$failed netlist"; }; done; \
	for run in rtl $(XRESET_CASES); do \
	  if [ $$run = rtl ]; then \
	    $(call simulate,xreset_tb,$(TOP_RTL) tests/xreset/xreset_tb.sv,) > $(XRESET_DIR)/$$run.log 2>&1; \
	  else \
	    $(call simulate,xreset_case_tb,$(XRESET_NETLISTS) tests/xreset/xreset_case_tb.sv,+case=tests/cases/$$run.txt) \
	      > $(XRESET_DIR)/$$run.log 2>&1; \
	  fi; \
	  status=$$?; \
	  grep -E '^(unknown|check)' $(XRESET_DIR)/$$run.log | tail -12; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $(XRESET_DIR)/$$run.log)" = "XRESET PASS" ]; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run (exit $$status), see $(XRESET_DIR)/$$run.log"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "four-state reset: FAIL:$$failed"; exit 1; fi; \
	echo "four-state reset: pass"

# switching activity of the workload run in the partition instance u_remote0,
# with its routed netlist, for the static drop of the partition. Only that
# instance runs as the netlist, which keeps the run to about 12 minutes, and
# the other three keep their RTL. The netlist's module and the top's instance
# of it are renamed in copies, since both netlist and RTL define ulc_remote.
ACTIVITY_DIR := $(BUILD_DIR)/activity
ACTIVITY_NETLIST ?= $(BUILD_DIR)/ulc_remote/finish.v
ACTIVITY_TEST := workload
ACTIVITY_FILE ?= $(ACTIVITY_DIR)/ulc_remote.saif
ACTIVITY_RTL := $(filter-out rtl/huambo_ulc.sv,$(TOP_RTL))
SRAM_MODELS := $(filter %_bist.v %_ideal.v,$(KIT_MODELS))

$(ACTIVITY_DIR)/cells.v: $(KIT_LIBERTY) tests/scan/clock_gates.tcl
	@mkdir -p $(@D)
	@yosys -q -p "read_liberty -ignore_miss_func $(KIT_LIBERTY); write_verilog -noattr $@.part"
	@tclsh tests/scan/clock_gates.tcl $(KIT_LIBERTY) >> $@.part
	@mv $@.part $@

.PHONY: activity ir
activity: $(ACTIVITY_DIR)/cells.v
	@test -f $(ACTIVITY_NETLIST) || { echo "FAIL $(ACTIVITY_NETLIST) is missing"; exit 1; }
	@rm -f $(ACTIVITY_FILE)
	@sed 's/^module ulc_remote (/module ulc_remote_netlist (/' $(ACTIVITY_NETLIST) > $(ACTIVITY_DIR)/ulc_remote_netlist.v
	@sed 's/^\( *\)ulc_remote u_remote0 (/\1ulc_remote_netlist u_remote0 (/' rtl/huambo_ulc.sv > $(ACTIVITY_DIR)/huambo_ulc.sv
	@grep -q 'ulc_remote_netlist u_remote0' $(ACTIVITY_DIR)/huambo_ulc.sv || { echo "FAIL u_remote0 not found in rtl/huambo_ulc.sv"; exit 1; }
	@$(call simulate_activity,activity_tb,$(ACTIVITY_DIR)/bench,$(ACTIVITY_DIR)/cells.v $(SRAM_MODELS) $(ACTIVITY_RTL) \
	  $(ACTIVITY_DIR)/ulc_remote_netlist.v $(ACTIVITY_DIR)/huambo_ulc.sv $(BENCH_FILES) tests/power/activity_tb.sv, \
	  +test=$(ACTIVITY_TEST) +period_ns=$(FIRST_PERIOD) +activity=$(ACTIVITY_FILE)) > $(ACTIVITY_DIR)/$(ACTIVITY_TEST).log 2>&1; \
	  status=$$?; grep -E '^(case|checked|BENCH)' $(ACTIVITY_DIR)/$(ACTIVITY_TEST).log; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(ACTIVITY_DIR)/$(ACTIVITY_TEST).log && [ -s $(ACTIVITY_FILE) ]; then \
	    echo "activity of u_remote0 in $(ACTIVITY_TEST): $(ACTIVITY_FILE)"; \
	  else \
	    echo "activity: FAIL (exit $$status), see $(ACTIVITY_DIR)/$(ACTIVITY_TEST).log and bench.build.log"; exit 1; \
	  fi

# the partition's static drop with that activity
ir: activity
	@$(MAKE) --no-print-directory ir-ulc_remote IR_ACTIVITY_FILE=$(ACTIVITY_FILE)

# switching activity of the top's own cells in the same run, with the routed
# top netlist as dut and the four partitions as RTL (about eight minutes)
ACTIVITY_TOP_NETLIST ?= $(BUILD_DIR)/huambo_ulc/finish.v
ACTIVITY_TOP_FILE ?= $(ACTIVITY_DIR)/huambo_ulc.saif

.PHONY: activity-top ir-top
activity-top: $(ACTIVITY_DIR)/cells.v
	@test -f $(ACTIVITY_TOP_NETLIST) || { echo "FAIL $(ACTIVITY_TOP_NETLIST) is missing"; exit 1; }
	@rm -f $(ACTIVITY_TOP_FILE)
	@$(call simulate_activity,activity_top_tb,$(ACTIVITY_DIR)/bench_top,$(ACTIVITY_DIR)/cells.v $(SRAM_MODELS) $(REMOTE_RTL) \
	  $(ACTIVITY_TOP_NETLIST) $(BENCH_FILES) tests/power/activity_top_tb.sv, \
	  +test=$(ACTIVITY_TEST) +period_ns=$(FIRST_PERIOD) +activity=$(ACTIVITY_TOP_FILE)) > $(ACTIVITY_DIR)/$(ACTIVITY_TEST)_top.log 2>&1; \
	  status=$$?; grep -E '^(case|checked|BENCH)' $(ACTIVITY_DIR)/$(ACTIVITY_TEST)_top.log; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(ACTIVITY_DIR)/$(ACTIVITY_TEST)_top.log && [ -s $(ACTIVITY_TOP_FILE) ]; then \
	    echo "activity of the top in $(ACTIVITY_TEST): $(ACTIVITY_TOP_FILE)"; \
	  else \
	    echo "activity-top: FAIL (exit $$status), see $(ACTIVITY_DIR)/$(ACTIVITY_TEST)_top.log and bench_top.build.log"; exit 1; \
	  fi

# the top's static drop with that activity, each partition drawing the power
# of the partition's own analysis (make ir)
ir-top: activity-top
	@$(MAKE) --no-print-directory ir-huambo_ulc IR_ACTIVITY_FILE=$(ACTIVITY_TOP_FILE)

# both levels timed flat at the slow and fast corners, on the netlists and
# parasitics that the sign-off runs of both levels wrote, and on those of the
# hand-off (the typical extraction scaled by the kit's corner sets)
FLAT_TIMING_DIR := $(BUILD_DIR)/flat_timing
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
FLAT_TIMING_SETS := signoff handoff
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_TIMING_DIR)
	@rm -f $(FLAT_TIMING_DIR)/flat_timing_*.rpt $(FLAT_TIMING_DIR)/flat_timing.txt
	@failed=""; \
	for set in $(FLAT_TIMING_SETS); do \
	  for corner in slow fast; do \
	    env $(call level_env,huambo_ulc) NUM_CORES=4 CORNERS=$$corner PARASITICS_SET=$$set \
	      SIGNOFF_DIR=$(SIGNOFF_OUT) HANDOFF_DIR=$(HANDOFF_DIR) SDC_FILE=$(CURDIR)/constraints/huambo_ulc.func.sdc \
	      REPORTS_DIR=$(FLAT_TIMING_DIR) $(PNR) -threads 4 $(abspath $(FLOW_DIR))/scripts/flat_timing.tcl \
	      > $(FLAT_TIMING_DIR)/$${set}_$$corner.log 2>&1; status=$$?; \
	    grep -hE '^(FAIL|flat timing|Error)' $(FLAT_TIMING_DIR)/$${set}_$$corner.log || status=1; \
	    test -f $(FLAT_TIMING_DIR)/flat_timing_$${set}_$$corner.rpt || status=1; \
	    [ $$status -eq 0 ] || failed="$$failed $$set/$$corner"; \
	  done; \
	done; \
	{ printf "%-10s %-6s %10s %10s\n" parasitics corner "setup (ns)" "hold (ns)"; \
	  for set in $(FLAT_TIMING_SETS); do \
	    for corner in slow fast; do \
	      report=$(FLAT_TIMING_DIR)/flat_timing_$${set}_$$corner.rpt; \
	      if [ -f $$report ]; then \
	        awk -v set=$$set -v corner=$$corner '$$1 == "setup" && NF == 4 { setup = $$2 } $$1 == "hold" && NF == 4 { hold = $$2 } \
	          END { printf "%-10s %-6s %10s %10s\n", set, corner, setup == "" ? "n/a" : setup, hold == "" ? "n/a" : hold }' $$report; \
	      else \
	        printf "%-10s %-6s %10s %10s\n" $$set $$corner n/a n/a; \
	      fi; \
	    done; \
	  done; } | tee $(FLAT_TIMING_DIR)/flat_timing.txt; \
	if [ -n "$$failed" ]; then echo "flat timing: FAIL:$$failed"; exit 1; fi; \
	echo "flat timing: pass"

# continuous integration: two lanes side by side, each running its steps in
# turn and stopping at its first failure
CI_DIR := $(BUILD_DIR)/ci
CI_LANE_FUNCTION := function model
CI_LANE_LAYOUT := units flow check-flow early floorplan equiv
CI_STEPS := $(CI_LANE_FUNCTION) $(CI_LANE_LAYOUT)
.PHONY: ci ci-lane $(addprefix ci-,$(CI_STEPS))
ci:
	@mkdir -p $(CI_DIR); start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LANE_FUNCTION)" > $(CI_DIR)/lane_function.txt 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LANE_LAYOUT)" > $(CI_DIR)/lane_layout.txt 2>&1 & layout=$$!; \
	wait $$function; function_status=$$?; wait $$layout; layout_status=$$?; \
	cat $(CI_DIR)/lane_function.txt $(CI_DIR)/lane_layout.txt; \
	passed=$$(cat $(CI_DIR)/lane_*.txt | grep -c '^ci: .* passed in'); \
	echo "ci: total $$(( $$(date +%s) - start )) s"; \
	if [ $$function_status -ne 0 ] || [ $$layout_status -ne 0 ]; then echo "ci: $$passed passed, a lane failed"; exit 1; fi; \
	echo "ci: $$passed passed, 0 failed"

ci-lane:
	@for step in $(CI_LANE); do \
	  begin=$$(date +%s); \
	  $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  if [ $$status -ne 0 ]; then \
	    tail -40 $(CI_DIR)/$$step.log; \
	    echo "ci: $$step FAILED in $$seconds s, see $(CI_DIR)/$$step.log"; exit 1; \
	  fi; \
	  echo "ci: $$step passed in $$seconds s: $$(tail -1 $(CI_DIR)/$$step.log)"; \
	done

ci-function:
	@$(call signoff_run,signoff/huambo_ulc.toml,--only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage,$(CI_DIR)/top-function)
	@$(call signoff_run,signoff/ulc_remote.toml,--only lock$(comma)design$(comma)bench,$(CI_DIR)/remote-function)
	@echo "huambo_ulc $(call verdict_of,$(CI_DIR)/top-function), ulc_remote $(call verdict_of,$(CI_DIR)/remote-function)"

# the unit benches, among them those that compare each unit of the area
# recovery with its RTL of commit a94c277
# one seed of each seeded bench, where its run.sh takes three by default
UNIT_SEEDS ?= 1
UNIT_BENCHES := top ulc_remote corr_pipe bin_writer commit_queue peak_search corr_pipe_compare peak_store report_reader \
  occ_summary fft lockstep area block
.PHONY: units ci-units
units:
	@mkdir -p $(BUILD_DIR); failed=""; for bench in $(UNIT_BENCHES); do \
	  BUILD_DIR=$(BUILD_DIR) SEEDS="$(UNIT_SEEDS)" bash tests/unit/$$bench/run.sh > $(BUILD_DIR)/unit-$$bench.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "pass $$bench: $$(tail -1 $(BUILD_DIR)/unit-$$bench.log)"; \
	  else echo "FAIL $$bench (exit $$status), see $(BUILD_DIR)/unit-$$bench.log"; failed="$$failed $$bench"; fi; \
	  grep '^listed' $(BUILD_DIR)/unit-$$bench.log || true; \
	done; if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
ci-units: units

ci-model:
	python3 model/test_model.py
	python3 model/cases.py --check --out tests/cases
	python3 tests/extra/summary_order.py --check
	$(MAKE) --no-print-directory summary-state
	$(MAKE) --no-print-directory bench-extra
	$(MAKE) --no-print-directory phase

# divided clocks on one clk_core edge in every partition, and the bin path
# from the memory read to the east register
.PHONY: phase
phase:
	@mkdir -p $(BUILD_DIR)/tb
	@bash tests/phase/run.sh > $(BUILD_DIR)/tb/phase.log 2>&1; status=$$?; \
	  grep -v '^- ' $(BUILD_DIR)/tb/phase.log | tail -12; exit $$status

# The top is synthesized once the partition's timing view exists, so a
# separate make call reads it.
ci-flow:
	@$(MAKE) --no-print-directory NUM_CORES=8 synth-remote
	@$(MAKE) --no-print-directory NUM_CORES=8 ulc_remote-route ulc_remote-abstract
	@$(MAKE) --no-print-directory NUM_CORES=8 synth-top
	@$(MAKE) --no-print-directory NUM_CORES=8 huambo_ulc-route huambo_ulc-finish
	@echo "routed: $$(paste -d' ' $(BUILD_DIR)/ulc_remote/reports/route.summary $(BUILD_DIR)/huambo_ulc/reports/route.summary | tr -s ' ')"

ci-check-flow:
	@$(MAKE) --no-print-directory -k check-flow-ulc_remote check-flow-huambo_ulc
	@$(MAKE) --no-print-directory reset-view
	@echo "$(call last_lines,$(foreach level,$(FLOW_LEVELS),$(BUILD_DIR)/$(level)/reports/check_flow.log)); $$(tail -1 $(BUILD_DIR)/huambo_ulc/reports/reset_view.log)"

ci-early:
	@$(call signoff_run,signoff/ulc_remote.toml,--early $(BUILD_DIR)/ulc_remote/place.def,$(CI_DIR)/ulc_remote-early)
	@$(call signoff_run,signoff/huambo_ulc.toml,--early $(BUILD_DIR)/huambo_ulc/place.def,$(CI_DIR)/huambo_ulc-early)
	@echo "ulc_remote $(call verdict_of,$(CI_DIR)/ulc_remote-early), huambo_ulc $(call verdict_of,$(CI_DIR)/huambo_ulc-early)"

ci-floorplan:
	@$(MAKE) --no-print-directory -k check-floorplan-ulc_remote check-floorplan-huambo_ulc
	@echo "$(foreach level,$(FLOW_LEVELS),$(level) $$(grep -o 'utilization [0-9.]*%' $(BUILD_DIR)/$(level)/reports/check_floorplan.log | head -1)$(comma) $$(tail -1 $(BUILD_DIR)/$(level)/reports/check_floorplan.log | sed 's/floorplan check: //');)"

# The final netlist is proved equal to the RTL in two steps, the
# synthesized netlist against the RTL and the final netlist against the
# synthesized one. A direct proof of the recovered partition's final netlist
# had not ended after 13 minutes, where the two steps take about half a
# minute (run record R28).
ci-equiv:
	@$(MAKE) --no-print-directory equiv
	@$(MAKE) --no-print-directory equiv-final-ulc_remote EQUIV_FROM_SYNTH=1
	@$(MAKE) --no-print-directory equiv-final-huambo_ulc EQUIV_FROM_SYNTH=1
	@echo "$(foreach level,$(FLOW_LEVELS),$(level) $$(grep -o 'Verdict: [A-Z]*' $(BUILD_DIR)/$(level)/synth/equiv/run.log) then $$(grep -o 'Verdict: [A-Z]*' $(BUILD_DIR)/$(level)/equiv_final/run.log))"

# sign-off from a clean build: every level to GDS, the hand-off views with
# the flat clock report, the whole sign-off runs of both levels and the
# project's own checks, each of which runs even when an earlier one failed
# (nohup make signoff > FILE &). SIGNOFF_OPTIONS=--release gives the release
# runs.
SIGNOFF_CONFIGS := ulc_remote huambo_ulc
OWN_CHECKS := scan-shift xreset floorplan flat-timing reset-view
SIGNOFF_CHECKS := clocks configs $(OWN_CHECKS) phase
.PHONY: signoff signoff-layout signoff-configs $(addprefix signoff-,$(SIGNOFF_CHECKS))
signoff:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory -j1 -k $(addprefix signoff-,$(SIGNOFF_CHECKS))
	@grep -h '^SIGNOFF' $(foreach config,$(SIGNOFF_CONFIGS),build/signoff/$(config).log)

# release runs of every configuration on the build that make signoff left
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff-configs SIGNOFF_OPTIONS=--release

signoff-layout:
	rm -rf $(BUILD_DIR)/ulc_remote $(BUILD_DIR)/huambo_ulc
	$(MAKE) --no-print-directory synth-remote
	$(MAKE) --no-print-directory flow-partition
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory flow-top

# The hand-off views, with the clock report and the check of the timing
# views, come from the same build.
signoff-clocks:
	$(MAKE) --no-print-directory handoff

# The whole runs go one at a time on SIGNOFF_JOBS threads. The top's levels
# check reads the partition's report, so the top starts once the partition's
# run has ended, and still runs when that failed.
signoff-configs:
	@status=0; \
	$(MAKE) --no-print-directory signoff-ulc_remote || status=1; \
	$(MAKE) --no-print-directory signoff-huambo_ulc || status=1; \
	exit $$status

$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	@$(call signoff_run,signoff/$*.toml,$(SIGNOFF_OPTIONS),build/signoff/$*)

# An own check that fails is open while signoff/pending lists it by name.
signoff-floorplan:
	$(MAKE) --no-print-directory -k check-floorplan-ulc_remote check-floorplan-huambo_ulc \
	  || { grep -qE '^floorplan[[:space:]]' $(PENDING_FILE) && echo "floorplan check: open, listed in $(PENDING_FILE)"; }
signoff-scan-shift signoff-xreset signoff-flat-timing signoff-reset-view signoff-phase: signoff-%:
	$(MAKE) --no-print-directory $* \
	  || { grep -qE '^$*[[:space:]]' $(PENDING_FILE) && echo "$*: open, listed in $(PENDING_FILE)"; }

# hand-off views of the top, as the integration notes list them, the clock
# report and the check of the timing views against flat timing
include flow/handoff.mk
include flow/column.mk
include eco/eco.mk
include eco/layout.mk
include eco/netdiff.mk
