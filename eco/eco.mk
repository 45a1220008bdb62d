# An ECO release patches a copy of the frozen sources, synthesizes it again
# and edits the changed cones into the routed partition of the release before
# it. The main line defines no release, and each release tag keeps its own.
# A late fix adds its release to ECO_RELEASES with these settings, and
# ECO_RELEASE picks the one that the eco-* targets build:
#
#   eco.R.dir         build folder of the release
#   eco.R.patches     patches in eco/, applied in turn to the copy
#   eco.R.registers   registers whose next state the patches change
#   eco.R.before      the release that the ECO starts from
#   eco.R.before_dir  build folder of that release
#   eco.R.suffix      suffix of its sign-off configurations
#   eco.R.prefix      prefix of the cells that the ECO adds
#   eco.R.colour      colour of those cells in make eco-releases-picture
ECO_RELEASES :=
ECO_RELEASE ?= $(lastword $(ECO_RELEASES))
ECO_DEFINED := $(filter $(ECO_RELEASE),$(ECO_RELEASES))

ifeq ($(ECO_DEFINED),)
eco-%:
	$(error make $@: $(if $(ECO_RELEASES),ECO_RELEASE must be one of $(ECO_RELEASES),no ECO release is defined on this line (ECO_RELEASES in eco/eco.mk is empty)))
else

ECO_DIR := $(eco.$(ECO_RELEASE).dir)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(eco.$(ECO_RELEASE).patches)
ECO_BEFORE := $(eco.$(ECO_RELEASE).before)
ECO_BEFORE_DIR := $(eco.$(ECO_RELEASE).before_dir)
ECO_SUFFIX := $(eco.$(ECO_RELEASE).suffix)
ECO_PREFIX := $(eco.$(ECO_RELEASE).prefix)
ECO_REGISTERS := $(eco.$(ECO_RELEASE).registers)
ECO_COPIED := rtl model tests/cases tests/phase design.json designs
ECO_SRC_REL := $(patsubst $(CURDIR)/%,%,$(ECO_SRC))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_REMOTE_DESIGN := $(ECO_DIR)/ulc_remote.json

# Each release's copy is made again whenever one of its patches or a copied
# file changes.
ECO_COPIED_FILES := eco/relocate.py $(shell find $(ECO_COPIED) -type f 2>/dev/null)
define eco_source_rule
$(eco.$(1).dir)/src.done: $(eco.$(1).patches) $(ECO_COPIED_FILES)
	@rm -rf $(eco.$(1).dir)/src $$@
	@mkdir -p $(eco.$(1).dir)/src
	@cp -r --parents $(ECO_COPIED) $(eco.$(1).dir)/src
	@for patch in $(eco.$(1).patches); do \
	  patch -p1 -s -d $(eco.$(1).dir)/src --no-backup-if-mismatch < $$$$patch || { echo "eco: $$$$patch does not apply"; exit 1; }; \
	done
	@python3 eco/relocate.py --copy $(patsubst $(CURDIR)/%,%,$(eco.$(1).dir))/src --source $(eco.$(1).dir)/src/design.json --out $(eco.$(1).dir)/design.json
	@python3 eco/relocate.py --copy $(patsubst $(CURDIR)/%,%,$(eco.$(1).dir))/src --source $(eco.$(1).dir)/src/designs/ulc_remote.json --out $(eco.$(1).dir)/ulc_remote.json
	@touch $$@
	@echo "eco: copy of release $(1) in $(patsubst $(CURDIR)/%,%,$(eco.$(1).dir))/src"
endef
$(foreach release,$(ECO_RELEASES),$(eval $(call eco_source_rule,$(release))))

.PHONY: eco-source eco-synth eco-model
eco-source: $(ECO_DIR)/src.done

# the patched model's own tests, and every case file of the copy against it
eco-model: $(ECO_DIR)/src.done
	@cd $(ECO_SRC) && python3 model/test_model.py && python3 model/cases.py --check --out tests/cases

# synthesis of the patched partition, as the frozen flow runs it
ECO_REMOTE_RTL = $(addprefix $(ECO_SRC)/,$(REMOTE_RTL))
ECO_NETLIST := $(ECO_DIR)/ulc_remote/synth/ulc_remote.v
$(ECO_NETLIST): $(ECO_DIR)/src.done constraints/ulc_remote.func.sdc $(SYNTH_SCRIPT)
	@echo "synthesis of the patched ulc_remote"
	@$(call synthesize,ulc_remote,$(ECO_DIR)/ulc_remote/synth,constraints/ulc_remote.func.sdc,$(ECO_REMOTE_RTL))
eco-synth: $(ECO_NETLIST)

# the top of an ECO release: the frozen build's routed top, whose netlist,
# placement and wiring stay as they are, merged with the partition of the ECO
ECO_TOP_DIR := $(ECO_DIR)/huambo_ulc
ECO_TOP_FILES := finish.odb finish.def finish.v finish.sdc finish.key floorplan.def place.def route.def abstract.done \
  huambo_ulc.lef huambo_ulc.spread huambo_ulc_slow.spef huambo_ulc_typ.spef huambo_ulc_fast.spef
# The frozen build's routed top written as a netlist, the start of the frozen
# check of each ECO's top. The DEF can't serve, since it is the ECO top's
# final layout itself.
ECO_TOP_START := $(BUILD_DIR)/huambo_ulc/frozen_start.v
$(ECO_TOP_START): $(BUILD_DIR)/huambo_ulc/finish.def $(FLOW_DIR)/eco/start_netlist.tcl
	@env $(call level_env,huambo_ulc) LEVEL_DIR=$(BUILD_DIR)/huambo_ulc START_DEF=$< START_NETLIST=$@.part \
	  $(VIEWER) $(abspath $(FLOW_DIR))/eco/start_netlist.tcl > $(BUILD_DIR)/huambo_ulc/reports/frozen_start.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/huambo_ulc/reports/frozen_start.log; exit 1; }
	@mv $@.part $@
	@grep '^start netlist' $(BUILD_DIR)/huambo_ulc/reports/frozen_start.log

.PHONY: eco-top
eco-top: eco-gds $(ECO_TOP_START)
	@for file in $(ECO_TOP_FILES); do test -f $(BUILD_DIR)/huambo_ulc/$$file || { echo "FAIL $(BUILD_DIR)/huambo_ulc/$$file is missing"; exit 1; }; done
	@rm -rf $(ECO_TOP_DIR)
	@mkdir -p $(ECO_TOP_DIR)/reports
	@cp -p $(addprefix $(BUILD_DIR)/huambo_ulc/,$(ECO_TOP_FILES)) $(ECO_TOP_DIR)/
	@cp -rp $(BUILD_DIR)/huambo_ulc/synth $(ECO_TOP_DIR)/synth
	@env $(call level_env,huambo_ulc) LEVEL_DIR=$(ECO_TOP_DIR) GDS_CELLS='$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ECO_DIR)/ulc_remote/final.gds' \
	  GDS_LEFS='$(KIT_LEFS) $(ECO_DIR)/ulc_remote/ulc_remote.lef' \
	  $(KLAYOUT) -b -r $(FLOW_DIR)/scripts/merge_gds.py > $(ECO_TOP_DIR)/reports/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/reports/gds.log; exit 1; }
	@tail -1 $(ECO_TOP_DIR)/reports/gds.log

# the whole ECO build: patch, synthesis, the partition's layout ECO with its
# views and GDS, and the top
.PHONY: eco-build
eco-build: eco-source eco-synth
	$(MAKE) --no-print-directory eco-partition
	$(MAKE) --no-print-directory eco-abstract eco-gds
	$(MAKE) --no-print-directory eco-top

# The partition's abstract must stay that of the frozen build, which the
# chip's top has taken, in every ECO release.
.PHONY: eco-lef
eco-lef:
	@cmp $(BUILD_DIR)/ulc_remote/ulc_remote.lef $(ECO_DIR)/ulc_remote/ulc_remote.lef \
	  && echo "partition abstract: equal to the frozen build's ($$(sha256sum < $(ECO_DIR)/ulc_remote/ulc_remote.lef | cut -c1-16))" \
	  || { echo "partition abstract: FAIL, differs from the frozen build's"; exit 1; }

# which views of the ECO's hand-off differ from those of the release before
.PHONY: eco-handoff-compare
eco-handoff-compare:
	@test -f $(ECO_BEFORE_DIR)/handoff/MANIFEST.txt -a -f $(ECO_DIR)/handoff/MANIFEST.txt \
	  || { echo "FAIL both hand-offs are needed (releases $(ECO_BEFORE) and $(ECO_RELEASE))"; exit 1; }
	@for file in $$(cd $(ECO_BEFORE_DIR)/handoff && ls | grep -vxE 'work|MANIFEST.txt|changes.txt'); do \
	  if [ ! -f $(ECO_DIR)/handoff/$$file ]; then echo "FAIL $$file is missing from the ECO's hand-off"; exit 1; fi; \
	  if cmp -s $(ECO_BEFORE_DIR)/handoff/$$file $(ECO_DIR)/handoff/$$file; then state=unchanged; else state=new; fi; \
	  printf "%-30s %s\n" $$file $$state; \
	done | tee $(ECO_DIR)/handoff/changes.txt

# The top of the ECO must be the frozen build's layout and netlist, which the
# frozen check of sign-off can't compare with themselves.
ECO_TOP_COMPARED ?= $(ECO_TOP_DIR)/finish.def $(ECO_TOP_DIR)/finish.v
.PHONY: eco-top-layout
eco-top-layout:
	@failed=0; for file in $(ECO_TOP_COMPARED); do \
	  if cmp -s $(BUILD_DIR)/huambo_ulc/$$(basename $$file) $$file; then \
	    echo "pass  $$(basename $$file) of the top equal to the frozen build's"; \
	  else \
	    echo "FAIL  $$file differs from the frozen build's or is missing"; failed=1; \
	  fi; \
	done; exit $$failed

# The project's own checks on the ECO build. Each one runs the check of the
# frozen build with the ECO's folders and sources: the build folder is the
# ECO's, whose level folders hold the same files as the frozen ones.
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SIGNOFF := $(ECO_DIR)/signoff
eco_make = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR)
.PHONY: eco-scan-shift eco-xreset eco-floorplan eco-clocks eco-flat-timing eco-phase
eco-scan-shift:
	@$(eco_make) scan-shift
eco-xreset:
	@$(eco_make) xreset TOP_RTL='$(ECO_TOP_RTL)'
eco-clocks:
	@$(eco_make) handoff

# The floorplan check on the ECO build: the floorplan and the placement that
# the ECO keeps, with the routed layers of its final database, and then the
# pins of that final database against the pin files.
.PHONY: $(addprefix eco-floorplan-,$(FLOW_LEVELS))
eco-floorplan:
	@$(MAKE) --no-print-directory -k $(addprefix eco-floorplan-,$(FLOW_LEVELS))
$(addprefix eco-floorplan-,$(FLOW_LEVELS)): eco-floorplan-%:
	@cp -p $(BUILD_DIR)/$*/floorplan.def $(BUILD_DIR)/$*/place.def $(ECO_DIR)/$*/
	@mkdir -p $(ECO_DIR)/$*/reports
	@status=0; for run in floorplan pins; do \
	  case $$run in \
	    floorplan) settings="CHECK_ROUTED_DEF=finish.def";; \
	    pins) settings="CHECK_FLOORPLAN_DEF=finish.def CHECK_ITEMS=pin*";; \
	  esac; \
	  env $(call level_env,$*) LEVEL_DIR=$(ECO_DIR)/$* REPORTS_DIR=$(ECO_DIR)/$*/reports PARTITION_DIR=$(ECO_DIR)/ulc_remote \
	    $$settings $(VIEWER) $(abspath $(FLOW_DIR))/scripts/check_floorplan.tcl \
	    > $(ECO_DIR)/$*/reports/check_floorplan_$$run.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|note|floorplan check)' $(ECO_DIR)/$*/reports/check_floorplan_$$run.log | sed "s/^/$* $$run: /"; \
	done; exit $$status

# flat timing on the sign-off runs of the ECO configurations
eco-flat-timing:
	@mkdir -p $(ECO_SIGNOFF)
	@ln -sfn $(BUILD_DIR)/signoff/ulc_remote$(ECO_SUFFIX) $(ECO_SIGNOFF)/ulc_remote
	@ln -sfn $(BUILD_DIR)/signoff/huambo_ulc$(ECO_SUFFIX) $(ECO_SIGNOFF)/huambo_ulc
	@$(eco_make) flat-timing SIGNOFF_OUT=$(ECO_SIGNOFF)

eco-phase:
	@mkdir -p $(ECO_DIR)/tb
	@bash $(ECO_SRC)/tests/phase/run.sh > $(ECO_DIR)/tb/phase.log 2>&1; status=$$?; \
	  grep -v '^- ' $(ECO_DIR)/tb/phase.log | tail -12; exit $$status

endif
