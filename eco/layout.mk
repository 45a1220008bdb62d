ifneq ($(ECO_DEFINED),)

# Layout ECO of a release on the routed partition of the release before it.
# Its level folder mirrors build/ulc_remote, so the views, the GDS merge and
# the checks of a finished level run on it unchanged.

ECO_LEVEL_DIR := $(ECO_DIR)/ulc_remote
ECO_START_DIR := $(ECO_BEFORE_DIR)/ulc_remote
ECO_SDC := $(ECO_DIR)/ulc_remote/synth/ulc_remote.sdc
ECO_STAGES := cone edit route finish

# The cone is synthesized again on its own, with this budget for its logic
# from the leaves to the registers' inputs. Copied as the whole partition's
# synthesis left it, the threshold compare of release 1.2.1 was a ripple
# chain of 35 gates, 2.6 ns late at the slow corner after routing and too far
# for timing repair.
ECO_CONE_BUDGET_NS := 2.0

# the kit's fanout limit, which sign-off holds every output to
ECO_MAX_FANOUT := 8

eco_env = $(call level_env,ulc_remote) LEVEL_DIR=$(ECO_LEVEL_DIR) REPORTS_DIR=$(ECO_LEVEL_DIR)/reports \
  NETLIST=$(ECO_NETLIST) SDC_FILE=$(ECO_SDC) ECO_START_DB=$(ECO_START_DIR)/finish.odb \
  ECO_CONE=$(ECO_LEVEL_DIR)/cone.tcl ECO_CHANGES=$(ECO_LEVEL_DIR)/edit.changes ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) \
  ECO_PREFIX=$(ECO_PREFIX)

# Inputs of each stage besides the previous stage's key. The start database
# enters through its own stage key.
eco_files.cone = $(ECO_REGISTERS) $(FLOW_DIR)/scripts/eco_cone.py tools/tools.mk $(ECO_NETLIST) $(ulc_remote.NETLIST) $(ECO_START_DIR)/finish.v
eco_files.edit = $(ECO_START_DIR)/finish.key $(FLOW_DIR)/eco/edit.tcl $(FLOW_DIR)/ulc_remote/setup.tcl \
  $(FLOW_DIR)/common/stage.tcl $(ECO_SDC)
eco_files.route = $(FLOW_DIR)/eco/route.tcl
eco_files.finish = $(FLOW_DIR)/eco/finish.tcl $(FLOW_DIR)/common/clocks.tcl $(FLOW_DIR)/common/parasitics.tcl \
  $(FLOW_DIR)/scripts/eco_report.py
eco_files.abstract = $(FLOW_DIR)/common/abstract.tcl $(FLOW_DIR)/common/corner_parasitics.tcl \
  $(FLOW_DIR)/common/parasitics.tcl
eco_settings.cone = ECO_CONE_BUDGET_NS ECO_MAX_FANOUT ECO_PREFIX
eco_settings.edit = ECO_MAX_FANOUT ECO_PREFIX DONT_USE_CELLS MIN_ROUTING_LAYER ulc_remote.MAX_ROUTING_LAYER ulc_remote.CLOCK_ROUTING_LAYERS
eco_settings.route = ulc_remote.ROUTING_ADJUSTMENTS ECO_PREFIX
eco_settings.finish = SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CORNERS ECO_PREFIX
eco_settings.abstract =
eco_previous.edit = cone
eco_previous.route = edit
eco_previous.finish = route
eco_previous.abstract = finish

# a stage reruns only when the hash of its inputs changes, as in the flow
define eco_stage_key
$(ECO_LEVEL_DIR)/$(1).key: $(if $(eco_previous.$(1)),$(ECO_LEVEL_DIR)/$(eco_previous.$(1)).key) $(eco_files.$(1)) flow-force
	@mkdir -p $$(@D)/reports
	@{ cat $$(filter-out flow-force,$$^); \
	  echo '$(subst ','"'"',$(foreach v,$(eco_settings.$(1)),$(v)=$($(v))))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef
$(foreach stage,$(ECO_STAGES) abstract,$(eval $(call eco_stage_key,$(stage))))

# the cone of the changed registers, stopped at logic that the database
# still holds, and synthesized again on its own
# Outside the cones of earlier ECOs, the database keeps the instance names of
# the frozen build's synthesis, so that netlist tells which logic it holds.
$(ECO_LEVEL_DIR)/cone.tcl: $(ECO_LEVEL_DIR)/cone.key
	@echo "eco cone"
	@python3 $(FLOW_DIR)/scripts/eco_cone.py extract --netlist $(ECO_NETLIST) --liberty $(KIT_LIBERTY) $(SRAM_LIBERTY) \
	  --registers $(ECO_REGISTERS) --old-netlist $(ulc_remote.NETLIST) \
	  --routed-netlist $(ECO_START_DIR)/finish.v --budget $(ECO_CONE_BUDGET_NS) --max-fanout $(ECO_MAX_FANOUT) --out $(ECO_LEVEL_DIR)/cone.v \
	  --sdc $(ECO_LEVEL_DIR)/cone.sdc --leaves $(ECO_LEVEL_DIR)/cone.leaves --report $(ECO_LEVEL_DIR)/reports/cone.rpt
	@$(call synthesize_cone,eco_cone,$(ECO_LEVEL_DIR)/cone.v,$(ECO_LEVEL_DIR)/cone.sdc,$(ECO_LEVEL_DIR)/cone_synth.v)
	@python3 $(FLOW_DIR)/scripts/eco_cone.py tcl --netlist $(ECO_LEVEL_DIR)/cone_synth.v --liberty $(KIT_LIBERTY) \
	  --leaves $(ECO_LEVEL_DIR)/cone.leaves --prefix $(ECO_PREFIX) --out $@.part
	@mv $@.part $@

define eco_stage_run
$(ECO_LEVEL_DIR)/$(1).odb: $(ECO_LEVEL_DIR)/$(1).key $(if $(filter edit,$(1)),$(ECO_LEVEL_DIR)/cone.tcl,$(ECO_LEVEL_DIR)/$(eco_previous.$(1)).odb)
	@echo "eco $(1)"
	@rm -f $$@
	@cd $(ECO_LEVEL_DIR) && start=$$$$(date +%s) && env $(eco_env) $(PNR) -threads $(NUM_CORES) \
	  $(abspath $(FLOW_DIR))/eco/$(1).tcl > reports/$(1).log 2>&1 \
	  || { tail -30 reports/$(1).log; exit 1; }; \
	  echo "eco $(1): $$$$(( $$$$(date +%s) - start )) s" > reports/$(1).time
	@test -f $$@ || { tail -30 $(ECO_LEVEL_DIR)/reports/$(1).log; echo "eco $(1): no database written"; exit 1; }
	@cat $(ECO_LEVEL_DIR)/reports/$(1).summary $(ECO_LEVEL_DIR)/reports/$(1).time
endef
$(foreach stage,edit route finish,$(eval $(call eco_stage_run,$(stage))))

# parasitics of each corner, then one session for each corner's view
$(ECO_LEVEL_DIR)/abstract.done: $(ECO_LEVEL_DIR)/abstract.key $(ECO_LEVEL_DIR)/finish.odb
	@echo "eco abstract"
	@rm -f $@
	@cd $(ECO_LEVEL_DIR) && env $(eco_env) $(PNR) -threads $(NUM_CORES) \
	  $(abspath $(FLOW_DIR))/common/corner_parasitics.tcl > reports/abstract_parasitics.log 2>&1 \
	  || { tail -30 reports/abstract_parasitics.log; exit 1; }
	@grep -h 'capacitance x' $(ECO_LEVEL_DIR)/reports/abstract_parasitics.log
	@cd $(ECO_LEVEL_DIR) && for corner in slow fast typ; do \
	  env $(eco_env) CORNERS=$$corner $(PNR) -threads $(NUM_CORES) \
	    $(abspath $(FLOW_DIR))/common/abstract.tcl > reports/abstract_$$corner.log 2>&1 \
	  || { tail -30 reports/abstract_$$corner.log; exit 1; }; \
	  grep -h "^abstract $$corner:" reports/abstract_$$corner.log || exit 1; done
	@touch $@

# This explicit rule stands ahead of the flow's pattern rule for final.gds,
# whose environment would name the level eco/ulc_remote.
$(ECO_LEVEL_DIR)/final.gds: $(ECO_LEVEL_DIR)/finish.odb $(FLOW_DIR)/scripts/merge_gds.py
	@env $(eco_env) $(KLAYOUT) -b -r $(FLOW_DIR)/scripts/merge_gds.py \
	  > $(ECO_LEVEL_DIR)/reports/gds.log 2>&1 || { tail -20 $(ECO_LEVEL_DIR)/reports/gds.log; exit 1; }
	@tail -1 $(ECO_LEVEL_DIR)/reports/gds.log

.PHONY: eco-cone eco-edit eco-route eco-partition eco-abstract eco-gds eco-layout
eco-cone: $(ECO_LEVEL_DIR)/cone.tcl
eco-edit: $(ECO_LEVEL_DIR)/edit.odb
eco-route: $(ECO_LEVEL_DIR)/route.odb
eco-partition: $(ECO_LEVEL_DIR)/finish.odb
eco-abstract: $(ECO_LEVEL_DIR)/abstract.done
eco-gds: $(ECO_LEVEL_DIR)/final.gds
eco-layout: eco-abstract eco-gds

# the partition of the ECO with its added cells highlighted, whole and in
# detail
.PHONY: eco-picture
eco-picture: $(ECO_LEVEL_DIR)/finish.odb
	@env $(eco_env) ECO_CELL_PATTERN='$(ECO_PREFIX)*' PICTURE_FILE=$(ECO_LEVEL_DIR)/reports/eco.png QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) $(abspath $(FLOW_DIR))/scripts/eco_picture.tcl > $(ECO_LEVEL_DIR)/reports/eco_picture.log 2>&1 \
	  || { tail -20 $(ECO_LEVEL_DIR)/reports/eco_picture.log; exit 1; }
	@grep '^eco picture' $(ECO_LEVEL_DIR)/reports/eco_picture.log
	@echo "$(ECO_LEVEL_DIR)/reports/eco.png $(ECO_LEVEL_DIR)/reports/eco_detail.png"

# the partition of the latest ECO release with the cells that each ECO
# release added, each drawn where its own final layout placed them
ECO_RELEASES_PICTURE := $(eco.$(lastword $(ECO_RELEASES)).dir)/ulc_remote/reports/eco_releases.png
eco_release_layers := $(foreach release,$(ECO_RELEASES),$(eco.$(release).prefix)*:$(eco.$(release).dir)/ulc_remote/finish.def:$(eco.$(release).colour))
.PHONY: eco-releases-picture
eco-releases-picture:
	@$(KLAYOUT) -zz -r $(FLOW_DIR)/scripts/marked_picture.py -rd lefs="$(ulc_remote.GDS_LEFS)" \
	  -rd base=$(eco.$(lastword $(ECO_RELEASES)).dir)/ulc_remote/finish.def -rd grow=1 -rd out=$(ECO_RELEASES_PICTURE) \
	  -rd layers="$(eco_release_layers)"

endif
