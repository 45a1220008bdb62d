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

# the testbench on the RTL, one run for each test, as sign-off runs it
BENCH_DIR ?= $(BUILD_DIR)/bench
bench:
	@mkdir -p $(BENCH_DIR)
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  $(call simulate,$(BENCH_TOP),$(TOP_RTL) $(BENCH_FILES),+test=$$test +period_ns=$(FIRST_PERIOD)) \
	    > $(BENCH_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  last=$$(tail -1 $(BENCH_DIR)/$$test.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(BENCH_DIR)/$$test.log; then \
	    echo "pass $$test"; \
	  else \
	    echo "FAIL $$test (exit $$status): $$last"; failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
