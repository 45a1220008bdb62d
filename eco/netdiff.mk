ifneq ($(ECO_DEFINED),)

# The ECO's final netlist may differ from that of the release before only in
# the next state of the registers that the patch changes. SCAN_MODES=functional holds
# scan_en at 0, and the default leaves it free.
NETDIFF_GOLDEN ?= $(ECO_BEFORE_DIR)/ulc_remote/finish.v
NETDIFF_CANDIDATE ?= $(ECO_DIR)/ulc_remote/finish.v
NETDIFF_REGISTERS ?= $(ECO_REGISTERS)
NETDIFF_DIR ?= $(ECO_DIR)/netdiff

.PHONY: eco-netlist-diff
eco-netlist-diff:
	@$(call prove_register_diff,$(NETDIFF_GOLDEN),$(NETDIFF_CANDIDATE),$(NETDIFF_REGISTERS),$(NETDIFF_DIR))

# Cases of the check on netlists of the build, each with the outcome that it
# must have. The fault in another register's cone is a copy of the routed
# netlist with one AND gate turned into an OR. The renamed register is
# caught by its name alone, since the checker would pair it by behaviour.
NETDIFF_CASES_DIR ?= $(ECO_DIR)/netdiff_cases
netdiff_synth := $(ECO_BEFORE_DIR)/ulc_remote/synth/ulc_remote.v
netdiff_patched := $(ECO_DIR)/ulc_remote/synth/ulc_remote.v
netdiff_routed := $(ECO_BEFORE_DIR)/ulc_remote/finish.v
# the first register of the list that names one register alone
netdiff_left_out := $(firstword $(shell grep -v -e '^\#' -e '\*' $(NETDIFF_REGISTERS) 2>/dev/null))
netdiff_renamed := u_peak_store.write_last
NETDIFF_CASES := synth left_out unknown routed broken renamed

# outcome, golden, candidate, register list
netdiff_case.synth = pass $(netdiff_synth) $(netdiff_patched) $(NETDIFF_REGISTERS)
netdiff_case.left_out = fail $(netdiff_synth) $(netdiff_patched) $(NETDIFF_CASES_DIR)/left_out.txt
netdiff_case.unknown = fail $(netdiff_synth) $(netdiff_patched) $(NETDIFF_CASES_DIR)/unknown.txt
netdiff_case.routed = pass $(netdiff_routed) $(netdiff_routed) $(NETDIFF_REGISTERS)
netdiff_case.broken = fail $(netdiff_routed) $(NETDIFF_CASES_DIR)/broken.v $(NETDIFF_REGISTERS)
netdiff_case.renamed = fail $(netdiff_routed) $(NETDIFF_CASES_DIR)/renamed.v $(NETDIFF_REGISTERS)

# line that a failing case must print
netdiff_expect.left_out = differs: $(netdiff_left_out)$$
netdiff_expect.unknown = no register matches u_pipe0.u_peak_search.best_detect
netdiff_expect.broken = differs: $$(sed -n 's/.*output to //p' $(NETDIFF_CASES_DIR)/broken.txt)$$
netdiff_expect.renamed = > $(netdiff_renamed)_copy$$

.PHONY: eco-netlist-diff-cases eco-netlist-diff-inputs $(addprefix eco-netlist-diff-case-,$(NETDIFF_CASES))
eco-netlist-diff-inputs:
	@rm -rf $(NETDIFF_CASES_DIR)
	@mkdir -p $(NETDIFF_CASES_DIR)
	@grep -vxF '$(netdiff_left_out)' $(NETDIFF_REGISTERS) > $(NETDIFF_CASES_DIR)/left_out.txt
	@{ cat $(NETDIFF_REGISTERS); echo u_pipe0.u_peak_search.best_detect; } > $(NETDIFF_CASES_DIR)/unknown.txt
	@python3 tests/eco/break_netlist.py --netlist $(netdiff_routed) --registers $(NETDIFF_REGISTERS) \
	  --out $(NETDIFF_CASES_DIR)/broken.v | tee $(NETDIFF_CASES_DIR)/broken.txt
	@sed 's/^\( *[a-z0-9_]* \\$(netdiff_renamed)\)\$$/\1_copy$$/' $(netdiff_routed) > $(NETDIFF_CASES_DIR)/renamed.v
	@grep -qF '$(netdiff_renamed)_copy$$' $(NETDIFF_CASES_DIR)/renamed.v \
	  || { echo "case renamed: $(netdiff_renamed) is not a register of $(netdiff_routed)"; exit 1; }

$(addprefix eco-netlist-diff-case-,$(NETDIFF_CASES)): eco-netlist-diff-case-%:
	@set -- $(netdiff_case.$*); outcome=$$1; \
	$(call prove_register_diff,$$2,$$3,$$4,$(NETDIFF_CASES_DIR)/$*) > $(NETDIFF_CASES_DIR)/$*.out 2>&1; status=$$?; \
	grep -E '^register diff: [0-9]|^  differs|^[<>] |no register matches|is missing' $(NETDIFF_CASES_DIR)/$*.out | head -12; \
	if [ $$outcome = pass ] && [ $$status -eq 0 ]; then echo "case $*: passes as it must"; \
	elif [ $$outcome = fail ] && [ $$status -ne 0 ] && grep -qF "$(netdiff_expect.$*)" $(NETDIFF_CASES_DIR)/$*.out; then \
	  echo "case $*: fails as it must"; \
	else echo "case $*: exit $$status, where it must $$outcome"; exit 1; fi

eco-netlist-diff-cases: eco-netlist-diff-inputs
	@passed=0; failed=0; for name in $(NETDIFF_CASES); do \
	  if $(MAKE) --no-print-directory eco-netlist-diff-case-$$name; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

endif
