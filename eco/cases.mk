# Every run of the release before and the new runs, with the case files of
# the patched copy, on the RTL of the release before and on that of the ECO.
# The new runs must fail before and pass after, and every other run must
# give the same result on both.

eco.1.2.1.case_new := threshold_equal
eco.1.2.1.case_tests := $(BENCH_TESTS) $(EXTRA_BENCH_TESTS) threshold_equal
eco.1.2.1.case_rtl_before := $(TOP_RTL)

# Release 1.2.2 runs every case file of its copy, tb_zero among them, which
# passes on release 1.2 anyway and so is left out of release 1.2.1's list.
eco.1.2.2.case_new := threshold_zero tb_zero
eco.1.2.2.case_tests := $(BENCH_TESTS) $(EXTRA_BENCH_TESTS) threshold_equal threshold_zero tb_zero tb_apb
eco.1.2.2.case_rtl_before := $(addprefix $(eco.1.2.1.dir)/src/,$(TOP_RTL))
eco.1.2.2.case_before_done := $(eco.1.2.1.dir)/src.done

ECO_CASE_DIR := $(ECO_DIR)/cases
ECO_CASE_NEW := $(eco.$(ECO_RELEASE).case_new)
ECO_CASE_TESTS := $(eco.$(ECO_RELEASE).case_tests)
ECO_CASE_FILES = ../../$(ECO_SRC_REL)/tests/cases

# $(call eco_case_run,RELEASE,SOURCES): one line "RELEASE TEST pass|FAIL" a run
eco_case_run = for test in $(ECO_CASE_TESTS); do \
	  log=$(ECO_CASE_DIR)/$(1)/$$test.log; \
	  $(call simulate,$(BENCH_TOP),$(2) $(BENCH_FILES),+test=$(ECO_CASE_FILES)/$$test +period_ns=$(FIRST_PERIOD)) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$(1) $$test pass"; \
	  else \
	    echo "$(1) $$test FAIL"; \
	  fi; \
	done

.PHONY: eco-case-check
eco-case-check: $(ECO_DIR)/src.done $(eco.$(ECO_RELEASE).case_before_done)
	@rm -rf $(ECO_CASE_DIR)
	@mkdir -p $(ECO_CASE_DIR)/$(ECO_BEFORE) $(ECO_CASE_DIR)/$(ECO_RELEASE)
	@{ $(call eco_case_run,$(ECO_BEFORE),$(eco.$(ECO_RELEASE).case_rtl_before)); \
	  $(call eco_case_run,$(ECO_RELEASE),$(ECO_TOP_RTL)); } > $(ECO_CASE_DIR)/results.txt
	@printf "%-16s %-6s %-6s\n" run $(ECO_BEFORE) $(ECO_RELEASE)
	@failed=0; \
	for test in $(ECO_CASE_TESTS); do \
	  before=$$(awk -v test=$$test '$$1 == "$(ECO_BEFORE)" && $$2 == test { print $$3 }' $(ECO_CASE_DIR)/results.txt); \
	  after=$$(awk -v test=$$test '$$1 == "$(ECO_RELEASE)" && $$2 == test { print $$3 }' $(ECO_CASE_DIR)/results.txt); \
	  if echo " $(ECO_CASE_NEW) " | grep -q " $$test "; then wanted="FAIL pass"; else wanted="pass pass"; fi; \
	  if [ "$$before $$after" = "$$wanted" ]; then verdict=""; else verdict="  wanted $$wanted"; failed=1; fi; \
	  printf "%-16s %-6s %-6s%s\n" $$test "$$before" "$$after" "$$verdict"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco case check: FAIL, logs in $(ECO_CASE_DIR)"; exit 1; fi; \
	echo "eco case check: pass, only $(ECO_CASE_NEW) fail on release $(ECO_BEFORE) and pass on $(ECO_RELEASE)"

# the testbench on the ECO release's RTL: the twelve runs of its design
# description, then the other runs that the release keeps
eco.1.2.1.bench_extra := $(EXTRA_BENCH_TESTS) weights
eco.1.2.2.bench_extra := $(EXTRA_BENCH_TESTS) weights threshold_equal tb_zero
ECO_BENCH_DIR := $(ECO_DIR)/bench

.PHONY: eco-bench
eco-bench: $(ECO_DIR)/src.done
	@mkdir -p $(ECO_BENCH_DIR)
	@tests="$$(python3 -c 'import json, sys; print(" ".join(word[6:] for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] for word in run.split() if word.startswith("+test=")))' $(ECO_SRC)/design.json)"; \
	[ -n "$$tests" ] || { echo "FAIL no runs in $(ECO_SRC)/design.json"; exit 1; }; \
	$(call bench_runs,$$tests $(eco.$(ECO_RELEASE).bench_extra),$(ECO_TOP_RTL),$(ECO_CASE_FILES)/,$(ECO_BENCH_DIR), ($(ECO_RELEASE)))
