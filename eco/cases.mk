# Every run of release 1.2 and the run threshold_equal, with the case files
# of the patched copy, on the RTL of release 1.2 and on that of the ECO.
# threshold_equal must fail on release 1.2 and pass on the ECO, and every
# other run must pass on both.

ECO_CASE_DIR := $(ECO_DIR)/cases
ECO_CASE_NEW := threshold_equal
ECO_CASE_TESTS := $(BENCH_TESTS) $(EXTRA_BENCH_TESTS) $(ECO_CASE_NEW)
ECO_CASE_FILES = ../../$(ECO_SRC_REL)/tests/cases
ECO_CASE_RTL = $(ECO_TOP_RTL)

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
eco-case-check: $(ECO_DIR)/src.done
	@rm -rf $(ECO_CASE_DIR)
	@mkdir -p $(ECO_CASE_DIR)/1.2 $(ECO_CASE_DIR)/1.2.1
	@{ $(call eco_case_run,1.2,$(TOP_RTL)); $(call eco_case_run,1.2.1,$(ECO_CASE_RTL)); } > $(ECO_CASE_DIR)/results.txt
	@printf "%-16s %-6s %-6s\n" run 1.2 1.2.1
	@failed=0; \
	for test in $(ECO_CASE_TESTS); do \
	  before=$$(awk -v test=$$test '$$1 == "1.2" && $$2 == test { print $$3 }' $(ECO_CASE_DIR)/results.txt); \
	  after=$$(awk -v test=$$test '$$1 == "1.2.1" && $$2 == test { print $$3 }' $(ECO_CASE_DIR)/results.txt); \
	  if [ $$test = $(ECO_CASE_NEW) ]; then wanted="FAIL pass"; else wanted="pass pass"; fi; \
	  if [ "$$before $$after" = "$$wanted" ]; then verdict=""; else verdict="  wanted $$wanted"; failed=1; fi; \
	  printf "%-16s %-6s %-6s%s\n" $$test "$$before" "$$after" "$$verdict"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco case check: FAIL, logs in $(ECO_CASE_DIR)"; exit 1; fi; \
	echo "eco case check: pass, $(ECO_CASE_NEW) fails on release 1.2 alone"
