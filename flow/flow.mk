FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(FLOW_ROOT)/build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# The place-and-route command and the picture command take OpenROAD's Tcl.
# tools/tools.mk names the installed tools.
PNR ?= openroad -no_init -exit
VIEWER ?= openroad -no_init -exit
KLAYOUT ?= klayout
NUM_CORES ?= 8
PNR_HOOK_DIR ?= $(FLOW_ROOT)/tools

FLOW_LEVELS := ulc_remote huambo_ulc
FLOW_STAGES := floorplan place cts route finish abstract

# settings shared by both levels
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
MIN_ROUTING_LAYER := Metal2
CORNERS := slow fast
HOLD_SLACK_MARGIN := 0.1
SETUP_SLACK_MARGIN := 0.05
TOP_COLUMN_WIDTH := 450
TOP_ASPECT_RATIO := 1.2
TOP_CORE_MARGIN := 10.0
PARTITION_ROWS := 229

# spare cells: a cluster's gates and scan flop, with their inputs on tie
# cells of at most SPARE_TIE_FANOUT loads (the kit's fanout limit)
SPARE_CLUSTER := sg13g2_nand2_1:4 sg13g2_nor2_1:4 sg13g2_inv_1:2 sg13g2_buf_2:2 sg13g2_xor2_1:1 sg13g2_mux2_1:1 \
  sg13g2_a21oi_1:1 sg13g2_sdfrbpq_1:1
SPARE_TIE := sg13g2_tielo
SPARE_TIE_FANOUT := 8

# partition: floorplan
# outline of release 1.3 (make outline derives it from the row count and the
# synthesized and spare cell area), and the starting utilization that the
# floorplan check holds it to
ulc_remote.DIE_SIZE := 2489.76 873.18
ulc_remote.CORE_UTILIZATION := 62
ulc_remote.CORE_MARGIN := 3.78
ulc_remote.MACRO_CHANNEL := 20
ulc_remote.MACRO_HALO_Y := 7.56
ulc_remote.STRAP_PITCH := 25.2
ulc_remote.PORT_STRIP := 0
ulc_remote.MAX_ROUTING_LAYER := Metal5
# clock nets keep to the two layers of least resistance
ulc_remote.CLOCK_ROUTING_LAYERS := Metal4-Metal5
# partition: placement and scan
ulc_remote.PLACE_DENSITY := 0.70
ulc_remote.SCAN_CHAINS := clk_core:0-11 clk_half:12-14 clk_quarter:15
ulc_remote.SCAN_EXCLUDE := *_sync.*
ulc_remote.SCAN_MAX_LENGTH := 1000
# partition: spare clusters, six of them among the peak search's registers,
# whose detect logic both late fixes of release 1.2 changed
ulc_remote.SPARE_CLUSTERS := 32
ulc_remote.SPARE_NEAR := u_pipe*.u_peak_search.*:6
# the zero test of release 1.2.2 in metal: 27 two-input gates to reduce the
# 28-bit peak power, one to join the compare and a buffer for its nine loads
ulc_remote.SPARE_NEAR_GATES := 29
# partition: clock tree
ulc_remote.CTS_CLUSTER_SIZE := 8
ulc_remote.CTS_MAX_SKEW := 0.25
# The top aligns the partition's clocks by their mean register arrival, so in
# flat timing a path between two of them can lose up to 0.16 ns of the hold
# that the partition alone shows (run record R60). The partition's hold
# repairs ask those paths for 0.2 ns of uncertainty in place of 0.05 ns.
ulc_remote.RATIO_HOLD_UNCERTAINTY := 0.2
ulc_remote.EARLY_CLOCK_PINS := *bins*/B_CLK
ulc_remote.EARLY_CLOCK_LEAD := 0.3
ulc_remote.DIVIDER_FLOPS :=
ulc_remote.TRUNK_STEP :=
ulc_remote.CTS_BUFFER_DISTANCE :=
# partition: routing
# The supply via stacks under each TopMetal1 strap take 6 of a gcell's 17
# upright tracks, and those gcells overflowed with Metal2 held at 0.65.
# After the RTL change of the PRACH summary level, one gcell in the cell
# region between the memories still overflowed at Metal2 0.5 and Metal3 0.4
# (82% of it filled with small multi-input cells); at 0.3 on both none does,
# and detailed routing stays clean (run record R12).
# On the outline of release 1.1, the channel east of the peaks memory, which
# carries the clock trunks and the gated clocks on Metal4 and Metal5, was
# over by one or two upright tracks at the memory's south-east corner with
# Metal4 at 0.15. The cells have no pins above Metal1, so Metal4 needs no
# room for pin access, as in the top (run record R25).
# On the outline of release 1.3 the same channel, where the clock roots run
# down from the clock ports past the peaks memory on Metal4, was over by one
# upright track before detailed routing (run record R43); Metal2 at 0.25 and
# Metal4 at 0 left no congested gcell, and detailed routing stayed clean.
# With the commit logic of release 1.3.1 one gcell at the east pins, where
# the input buffers and their hold delay cells stand beside their pins, was
# over by one upright track with Metal2 at 0.25 (run record R48); at 0.2 none
# is, and detailed routing stays clean. The commit queue of release 1.3.4
# sends more of the settings' wires between the east pins south of the peak
# memory and the logic north of it, through the channel east of the memory:
# its upright edges were over by a track with Metal2 at 0.2, and the gcell at
# the memory's south-east corner by a level track with Metal3 at 0.3. With
# Metal2 at 0.1 and Metal3 at 0.25 no gcell is over (run record R60).
ulc_remote.ROUTING_ADJUSTMENTS := Metal2:0.1 Metal3:0.25 Metal4:0 Metal5:0.15

# top: floorplan
# the tallest die on the track grid whose channels stay within 40 um, and
# 1.2 times as tall as wide (make outline)
huambo_ulc.DIE_SIZE := 3026.88 3632.16
huambo_ulc.CORE_MARGIN := $(TOP_CORE_MARGIN)
huambo_ulc.MACRO_CHANNEL := 40
huambo_ulc.MACRO_HALO_Y := 7.56
huambo_ulc.STRAP_PITCH := 75.6
# rows west of the partitions for the west ports' buffers
huambo_ulc.PORT_STRIP := 10.08
huambo_ulc.MAX_ROUTING_LAYER := TopMetal1
# clock trunks run the column's length on the thick upper layers
huambo_ulc.CLOCK_ROUTING_LAYERS := Metal4-TopMetal1
# top: placement and scan
huambo_ulc.PLACE_DENSITY := 0.60
huambo_ulc.SCAN_CHAINS := clk_core:0-11 clk_half:12-14 clk_quarter:15 pclk:16-17
huambo_ulc.SCAN_EXCLUDE := u_crg.half_div* u_crg.quarter_div* *_sync.* u_crg.u_datapath_view.*
# the top's own part of a chain, behind the four partitions
huambo_ulc.SCAN_MAX_LENGTH := 2000
# top: the combiner's and the occasion tracker's registers, whose logic is
# placed as one block in the column at the height of the partitions' bin
# pins, its room for the clock sources and egress by the east pins, and a
# lane between it and the channel for the nets that join the partitions. At
# the placement density the combiner's block was 367 x 744 um and its own
# upright wires congested the column at 2% more reserve; at 45% it was 1,100
# um tall and took 10% (run record R42). Left outside, the tracker went
# wholly north or south of it as the netlist changed, and its weights then
# crowded that edge of the block. Within it, single gcells inside the block
# congested at 2% to 10% more reserve at 42%. At 40% the block is 2,290 um
# tall, the lane beside it and the block's west edge congested at 10%, and a
# lane of 50 um leaves the column 14% (run records R55 and R56).
huambo_ulc.BLOCK_REGISTERS := u_combiner.* u_occ_tracker.*
huambo_ulc.BLOCK_PINS := cmb_bin*
huambo_ulc.BLOCK_EAST_GAP := 60
huambo_ulc.BLOCK_WEST_GAP := 50
huambo_ulc.BLOCK_DENSITY := 0.40
# top: spare clusters, six of them among the occasion tracker's registers,
# which form the weights
huambo_ulc.SPARE_CLUSTERS := 24
huambo_ulc.SPARE_NEAR := u_occ_tracker.*:6
huambo_ulc.SPARE_NEAR_GATES := 0
# top: clock tree
huambo_ulc.CTS_CLUSTER_SIZE := 8
huambo_ulc.CTS_MAX_SKEW := 0.25
huambo_ulc.EARLY_CLOCK_PINS :=
huambo_ulc.EARLY_CLOCK_LEAD := 0
huambo_ulc.DIVIDER_FLOPS := u_crg.half_div* u_crg.quarter_div*
# On TopMetal1 a strong buffer still gives a sharp edge 900 um away.
huambo_ulc.TRUNK_STEP := 900
huambo_ulc.CTS_BUFFER_DISTANCE := 1000
# top: routing
# As in the partition, the column's gcells under the TopMetal1 straps lose
# upright tracks to the supply via stacks, and overflowed with Metal2 at 0.65.
# The gcells left over at 0.15 on Metal4 were over on Metal4 alone, with
# Metal2 tracks free beside them: the router gives long upright wires to
# Metal4, whose resistance is lower. The top's cells have no pins above
# Metal1, so Metal4 needs no room for pin access (run record R21).
huambo_ulc.ROUTING_ADJUSTMENTS := Metal2:0.3 Metal3:0.3 Metal4:0.05 Metal5:0.15 TopMetal1:0.15

SHARED_SETTINGS := DONT_USE_CELLS MIN_ROUTING_LAYER CORNERS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
  TOP_COLUMN_WIDTH TOP_ASPECT_RATIO TOP_CORE_MARGIN PARTITION_ROWS SPARE_CLUSTER SPARE_TIE SPARE_TIE_FANOUT \
  ECO_METAL_ONLY
LEVEL_SETTINGS := DIE_SIZE CORE_UTILIZATION CORE_MARGIN MACRO_CHANNEL MACRO_HALO_Y STRAP_PITCH PORT_STRIP MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS \
  PLACE_DENSITY SCAN_CHAINS SCAN_EXCLUDE SCAN_MAX_LENGTH CTS_CLUSTER_SIZE CTS_MAX_SKEW EARLY_CLOCK_PINS EARLY_CLOCK_LEAD DIVIDER_FLOPS \
  TRUNK_STEP CTS_BUFFER_DISTANCE ROUTING_ADJUSTMENTS SPARE_CLUSTERS SPARE_NEAR BLOCK_REGISTERS BLOCK_PINS BLOCK_EAST_GAP BLOCK_WEST_GAP BLOCK_DENSITY \
  RATIO_HOLD_UNCERTAINTY

# layout views for the GDS merge
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
ulc_remote.GDS_LEFS := $(KIT_LEFS) $(foreach m,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
ulc_remote.GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)
huambo_ulc.GDS_LEFS := $(KIT_LEFS) $(BUILD_DIR)/ulc_remote/ulc_remote.lef
huambo_ulc.GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(BUILD_DIR)/ulc_remote/final.gds

ulc_remote.NETLIST ?= $(BUILD_DIR)/ulc_remote/synth/ulc_remote.v
huambo_ulc.NETLIST ?= $(BUILD_DIR)/huambo_ulc/synth/huambo_ulc.v
ulc_remote.SDC ?= $(FLOW_ROOT)/constraints/ulc_remote.func.sdc
huambo_ulc.SDC ?= $(FLOW_ROOT)/constraints/huambo_ulc.func.sdc

# environment of one level's stages
level_env = FLOW_DIR=$(abspath $(FLOW_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
  PNR_HOOK_DIR=$(PNR_HOOK_DIR) LEVEL=$(1) LEVEL_DIR=$(BUILD_DIR)/$(1) REPORTS_DIR=$(BUILD_DIR)/$(1)/reports \
  NETLIST=$($(1).NETLIST) SDC_FILE=$($(1).SDC) PARTITION_DIR=$(BUILD_DIR)/ulc_remote ECO_SCRIPT=$(ECO_SCRIPT) \
  GDS_LEFS='$($(1).GDS_LEFS)' GDS_CELLS='$($(1).GDS_CELLS)' \
  $(foreach v,$(SHARED_SETTINGS),$(v)='$($(v))') $(foreach v,$(LEVEL_SETTINGS),$(v)='$($(1).$(v))')

# Inputs of each stage besides the previous stage's key, which carries all
# earlier inputs. Settings that every stage reads belong to the floorplan.
stage_files.floorplan = $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/common/stage.tcl $(FLOW_DIR)/$(1)/floorplan.tcl \
  $(FLOW_DIR)/$(1)/power.tcl $(FLOW_DIR)/common/pins.tcl $(FLOW_DIR)/$(1)/pins.csv $($(1).NETLIST) $($(1).SDC)
stage_files.place = $(FLOW_DIR)/$(1)/place.tcl $(FLOW_DIR)/common/scan.tcl $(FLOW_DIR)/common/clocks.tcl \
  $(FLOW_DIR)/common/spares.tcl
stage_files.cts = $(FLOW_DIR)/$(1)/clock.tcl $(FLOW_DIR)/common/clocks.tcl
stage_files.route = $(FLOW_DIR)/$(1)/route.tcl
stage_files.finish = $(FLOW_DIR)/$(1)/finish.tcl $(FLOW_DIR)/common/clocks.tcl $(FLOW_DIR)/common/parasitics.tcl \
  $(FLOW_DIR)/common/eco.tcl
stage_files.abstract = $(FLOW_DIR)/common/abstract.tcl $(FLOW_DIR)/common/corner_parasitics.tcl \
  $(FLOW_DIR)/common/parasitics.tcl
stage_files.eco = $(FLOW_DIR)/$(1)/eco.tcl $(FLOW_DIR)/common/eco.tcl $(ECO_SCRIPT)
stage_settings.floorplan = DONT_USE_CELLS MIN_ROUTING_LAYER CORNERS TOP_COLUMN_WIDTH TOP_ASPECT_RATIO \
  TOP_CORE_MARGIN DIE_SIZE CORE_UTILIZATION CORE_MARGIN MACRO_CHANNEL MACRO_HALO_Y STRAP_PITCH PORT_STRIP MAX_ROUTING_LAYER \
  CLOCK_ROUTING_LAYERS
stage_settings.place = ROUTING_ADJUSTMENTS PLACE_DENSITY SCAN_CHAINS SCAN_EXCLUDE SCAN_MAX_LENGTH SETUP_SLACK_MARGIN \
  SPARE_CLUSTER SPARE_TIE SPARE_TIE_FANOUT SPARE_CLUSTERS SPARE_NEAR BLOCK_REGISTERS BLOCK_PINS BLOCK_EAST_GAP BLOCK_WEST_GAP BLOCK_DENSITY
stage_settings.cts = CTS_CLUSTER_SIZE CTS_MAX_SKEW EARLY_CLOCK_PINS EARLY_CLOCK_LEAD DIVIDER_FLOPS TRUNK_STEP CTS_BUFFER_DISTANCE \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN RATIO_HOLD_UNCERTAINTY
stage_settings.route = ROUTING_ADJUSTMENTS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN RATIO_HOLD_UNCERTAINTY
stage_settings.finish = SETUP_SLACK_MARGIN
stage_settings.abstract =
stage_settings.eco = ROUTING_ADJUSTMENTS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ECO_METAL_ONLY
setting = $(if $(filter $(2),$(SHARED_SETTINGS)),$($(2)),$($(1).$(2)))
stage_script.floorplan = floorplan.tcl
stage_script.place = place.tcl
stage_script.cts = clock.tcl
stage_script.route = route.tcl
stage_script.finish = finish.tcl
stage_script.eco = eco.tcl
previous.place = floorplan
previous.cts = place
previous.route = cts
previous.finish = route
previous.abstract = finish
previous.eco = finish

# The top's floorplan reads the partition's abstract and timing views.
upstream.ulc_remote =
upstream.huambo_ulc = $(BUILD_DIR)/ulc_remote/abstract.key

.PHONY: flow-force
flow-force:

# A stage reruns only when the hash of its inputs changes. The key holds that
# hash and is rewritten only when it differs, so dates of sources and of
# touched files do not matter.
define stage_key
$(BUILD_DIR)/$(1)/$(2).key: $(if $(previous.$(2)),$(BUILD_DIR)/$(1)/$(previous.$(2)).key) $(upstream.$(1)) \
  $(stage_files.$(2)) flow-force
	@mkdir -p $$(@D)/reports
	@{ cat $$(filter-out flow-force,$$^) $(wildcard $(PNR_HOOK_DIR)/pnr_*.tcl); \
	  echo '$(subst ','"'"',$(foreach v,$(stage_settings.$(2)),$(v)=$(call setting,$(1),$(v))))'; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

define stage_run
$(BUILD_DIR)/$(1)/$(2).odb: $(BUILD_DIR)/$(1)/$(2).key $(if $(previous.$(2)),$(BUILD_DIR)/$(1)/$(previous.$(2)).odb)
	@echo "$(1) $(2)"
	@rm -f $$@
	@cd $(BUILD_DIR)/$(1) && env $(call level_env,$(1)) $(PNR) -threads $(NUM_CORES) \
	  $(abspath $(FLOW_DIR))/$(1)/$(stage_script.$(2)) > reports/$(2).log 2>&1 \
	  || { tail -30 reports/$(2).log; exit 1; }
	@test -f $$@ || { tail -30 $(BUILD_DIR)/$(1)/reports/$(2).log; echo "$(1) $(2): no database written"; exit 1; }
	@cat $(BUILD_DIR)/$(1)/reports/$(2).summary

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD_DIR)/$(1)/$(2).odb
endef

# parasitics of each corner (LEVEL_slow.spef, LEVEL_fast.spef, LEVEL_typ.spef),
# which the views and the hand-off read, then the timing views: one session
# for each corner, with that corner alone loaded
define abstract_run
$(BUILD_DIR)/$(1)/abstract.done: $(BUILD_DIR)/$(1)/abstract.key $(BUILD_DIR)/$(1)/finish.odb
	@echo "$(1) abstract"
	@rm -f $$@
	@cd $(BUILD_DIR)/$(1) && env $(call level_env,$(1)) $(PNR) -threads $(NUM_CORES) \
	  $(abspath $(FLOW_DIR))/common/corner_parasitics.tcl > reports/abstract_parasitics.log 2>&1 \
	  || { tail -30 reports/abstract_parasitics.log; exit 1; }
	@grep -h 'capacitance x' $(BUILD_DIR)/$(1)/reports/abstract_parasitics.log
	@cd $(BUILD_DIR)/$(1) && for corner in slow fast typ; do \
	  env $(call level_env,$(1)) CORNERS=$$$$corner $(PNR) -threads $(NUM_CORES) \
	    $(abspath $(FLOW_DIR))/common/abstract.tcl > reports/abstract_$$$$corner.log 2>&1 \
	  || { tail -30 reports/abstract_$$$$corner.log; exit 1; }; \
	  grep -h "^abstract $$$$corner:" reports/abstract_$$$$corner.log || exit 1; done
	@touch $$@

.PHONY: $(1)-abstract
$(1)-abstract: $(BUILD_DIR)/$(1)/abstract.done
endef

# An ECO round runs on the finished database only when asked for, with the
# change in ECO_SCRIPT (a Tcl file of edits); its database is eco.odb.
ECO_SCRIPT ?=
# A metal-only round (ECO_METAL_ONLY=1) only connects pins, of spare cells
# mostly, and fails when a cell is added, moved or resized.
ECO_METAL_ONLY ?= 0

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES) eco,$(eval $(call stage_key,$(level),$(stage)))))
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(filter-out abstract,$(FLOW_STAGES)) eco,$(eval $(call stage_run,$(level),$(stage)))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call abstract_run,$(level))))

$(BUILD_DIR)/huambo_ulc/floorplan.odb: $(BUILD_DIR)/ulc_remote/abstract.done

# checks, pictures and layout
.PHONY: $(addprefix check-floorplan-,$(FLOW_LEVELS))
$(addprefix check-floorplan-,$(FLOW_LEVELS)): check-floorplan-%: $(BUILD_DIR)/%/place.odb
	@env $(call level_env,$*) $(VIEWER) $(abspath $(FLOW_DIR))/scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/$*/reports/check_floorplan.log 2>&1; status=$$?; \
	  cat $(BUILD_DIR)/$*/reports/check_floorplan.log; exit $$status

# The pin files of both levels are written from the floorplans of a build,
# which PIN_SOURCE names for their first line (run and commit), and the pin
# table from the files.
.PHONY: pin-files pin-table
pin-files:
	@test -n "$(PIN_SOURCE)" || { echo "pin-files: PIN_SOURCE must name the build, as in 'run R29 (commit 76597ce)'"; exit 1; }
	@cd $(FLOW_ROOT) && python3 flow/scripts/pin_files.py --build $(BUILD_DIR) --source '$(PIN_SOURCE)'
pin-table:
	@cd $(FLOW_ROOT) && python3 flow/scripts/pin_files.py

# both outlines from the partition's row count and the synthesized and spare
# cell area, which fails on a die over its area goal
.PHONY: outline pin-outline
outline: $(ulc_remote.NETLIST)
	@python3 $(FLOW_ROOT)/scripts/outline.py $(dir $(ulc_remote.NETLIST))ulc_remote.cells.txt \
	  --memory-lef $(KIT_REF)/sg13g2_sram/lef --cell-lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --rows $(PARTITION_ROWS) --spare-cluster '$(SPARE_CLUSTER)' --spare-tie $(SPARE_TIE) \
	  --spare-clusters $(ulc_remote.SPARE_CLUSTERS)

# The pin files of both levels moved onto the outlines of DIE_SIZE, from the
# present files, which PIN_SOURCE names for their first line.
pin-outline:
	@test -n "$(PIN_SOURCE)" || { echo "pin-outline: PIN_SOURCE must name the present pin files, as in 'release 1.2.2 (commit ba151dc)'"; exit 1; }
	@cd $(FLOW_ROOT) && python3 flow/scripts/pin_outline.py --partition-die $(ulc_remote.DIE_SIZE) \
	  --top-die $(huambo_ulc.DIE_SIZE) --top-margin $(TOP_CORE_MARGIN) --source '$(PIN_SOURCE)'

# The partition's count inputs from the top go into a free stretch of its
# east edge beside the configuration pins, and every other pin stays.
PIN_INSERT_LIKE ?= cfg_roots[0]
PIN_INSERT ?= cmb_opened=179.34 cmb_open_tag[0]=180.18 cmb_open_tag[1]=181.02 cmb_open_tag[2]=181.86 \
  cmb_open_tag[3]=182.70 cmb_open_tag[4]=183.54
.PHONY: pin-insert
pin-insert:
	@test -n "$(PIN_SOURCE)" || { echo "pin-insert: PIN_SOURCE must name the present pin files, as in 'release 1.3.1 (commit 9fefe36)'"; exit 1; }
	@cd $(FLOW_ROOT) && python3 flow/scripts/pin_insert.py --level ulc_remote --like '$(PIN_INSERT_LIKE)' \
	  --source '$(PIN_SOURCE)' $(foreach pin,$(PIN_INSERT),'$(pin)')

define picture_run
.PHONY: picture-$(1)-$(2)
picture-$(1)-$(2): $(BUILD_DIR)/$(1)/$(2).odb
	@env $(call level_env,$(1)) STAGE=$(2) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) $(abspath $(FLOW_DIR))/scripts/picture.tcl > $(BUILD_DIR)/$(1)/reports/picture_$(2).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/reports/picture_$(2).log; exit 1; }
	@echo "$(BUILD_DIR)/$(1)/reports/$(2).png"
endef
$(foreach level,$(FLOW_LEVELS),$(foreach stage,floorplan place cts route finish,$(eval $(call picture_run,$(level),$(stage)))))

# a small picture of each finished level, for the README
define small_picture
$(BUILD_DIR)/$(1)/$(1).png: $(BUILD_DIR)/$(1)/finish.odb $(FLOW_DIR)/scripts/picture.tcl
	@env $(call level_env,$(1)) STAGE=finish PICTURE_FILE=$$@ PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) $(abspath $(FLOW_DIR))/scripts/picture.tcl > $(BUILD_DIR)/$(1)/reports/picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/reports/picture.log; exit 1; }
	@echo "$$@"
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call small_picture,$(level))))
.PHONY: pictures
pictures: $(foreach level,$(FLOW_LEVELS),$(BUILD_DIR)/$(level)/$(level).png)

# clock arrival at every sink through both levels, from the routed netlists
# and their extracted parasitics, one session for each corner
.PHONY: flat-clocks
flat-clocks: $(BUILD_DIR)/huambo_ulc/finish.odb $(BUILD_DIR)/ulc_remote/finish.odb
	@for corner in slow fast; do \
	  env $(call level_env,huambo_ulc) CORNERS=$$corner $(PNR) -threads $(NUM_CORES) \
	    $(abspath $(FLOW_DIR))/scripts/flat_clocks.tcl > $(BUILD_DIR)/huambo_ulc/reports/flat_clocks_$$corner.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/huambo_ulc/reports/flat_clocks_$$corner.log; exit 1; }; \
	  cat $(BUILD_DIR)/huambo_ulc/reports/flat_clocks_$$corner.rpt; done

# spare cells of each routed level with their places and kinds, for the
# hand-off, and the checks of their ties, open outputs and dont_touch
SPARE_REACH := 100
.PHONY: spare-list $(addprefix spare-list-,$(FLOW_LEVELS))
spare-list:
	@$(MAKE) --no-print-directory -k $(addprefix spare-list-,$(FLOW_LEVELS))
$(addprefix spare-list-,$(FLOW_LEVELS)): spare-list-%: $(BUILD_DIR)/%/finish.odb
	@env $(call level_env,$*) SPARE_LIST=$(BUILD_DIR)/$*/$*_spares.csv SPARE_REPORT=$(BUILD_DIR)/$*/reports/spares.rpt \
	  SPARE_REACH=$(SPARE_REACH) SPARE_NEAR='$($*.SPARE_NEAR)' SPARE_NEAR_GATES=$($*.SPARE_NEAR_GATES) \
	  $(PNR) $(abspath $(FLOW_DIR))/scripts/spare_list.tcl > $(BUILD_DIR)/$*/reports/spare_list.log 2>&1; status=$$?; \
	  grep -E '^(spare|other|farthest|FAIL)' $(BUILD_DIR)/$*/reports/spare_list.log | sed 's/^/$*: /'; \
	  [ $$status -eq 0 ] && grep -q '^spare list: pass' $(BUILD_DIR)/$*/reports/spare_list.log

# the pclk view of the datapath reset must reach only its synchronizer;
# RESET_VIEW_NETLIST checks a netlist instead of the routed top
.PHONY: reset-view
reset-view: $(BUILD_DIR)/huambo_ulc/finish.odb
	@mkdir -p $(BUILD_DIR)/huambo_ulc/reports; \
	  env $(call level_env,huambo_ulc) $(if $(RESET_VIEW_NETLIST),RESET_VIEW_NETLIST=$(abspath $(RESET_VIEW_NETLIST))) \
	  $(PNR) $(abspath $(FLOW_DIR))/scripts/reset_view.tcl > $(BUILD_DIR)/huambo_ulc/reports/reset_view.log 2>&1; status=$$?; \
	  grep -E '^(netlist|load|reset view|FAIL)' $(BUILD_DIR)/huambo_ulc/reports/reset_view.log; \
	  [ $$status -eq 0 ] && grep -q '^reset view: pass' $(BUILD_DIR)/huambo_ulc/reports/reset_view.log

# each level with its memories or partitions and its spare cells marked
SPARE_PICTURE_COLOR := d02020
.PHONY: spare-pictures
spare-pictures: $(foreach level,$(FLOW_LEVELS),$(BUILD_DIR)/$(level)/finish.odb)
	@for level in $(FLOW_LEVELS); do \
	  case $$level in ulc_remote) lefs="$(ulc_remote.GDS_LEFS)";; huambo_ulc) lefs="$(huambo_ulc.GDS_LEFS)";; esac; \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/scripts/marked_picture.py -rd lefs="$$lefs" -rd base=$(BUILD_DIR)/$$level/finish.def \
	    -rd grow=3 -rd pixels=1200 -rd detail=0 -rd out=$(BUILD_DIR)/$$level/reports/$${level}_spares.png \
	    -rd layers="spare_*:$(BUILD_DIR)/$$level/finish.def:$(SPARE_PICTURE_COLOR)" || exit 1; \
	done

# static drop of each level's grid at the slow corner, on the finished
# database with the switching activity of the workload run (make activity,
# make activity-top), against the level's share of the specification's
# limit. The top's partitions draw the power of the partition's own analysis.
ulc_remote.IR_ACTIVITY_FILE := $(BUILD_DIR)/activity/ulc_remote.saif
ulc_remote.IR_ACTIVITY_SCOPE := activity_tb/bench/dut/u_remote0
ulc_remote.IR_LIMIT_PCT := 1.5
ulc_remote.IR_PARTITION_REPORT :=
huambo_ulc.IR_ACTIVITY_FILE := $(BUILD_DIR)/activity/huambo_ulc.saif
huambo_ulc.IR_ACTIVITY_SCOPE := activity_top_tb/bench/dut
huambo_ulc.IR_LIMIT_PCT := 1.5
huambo_ulc.IR_PARTITION_REPORT := $(BUILD_DIR)/ulc_remote/reports/ir_drop.rpt
IR_ACTIVITY_FILE ?=
.PHONY: $(addprefix ir-,$(FLOW_LEVELS))
$(addprefix ir-,$(FLOW_LEVELS)): ir-%:
	@mkdir -p $(BUILD_DIR)/$*/reports
	@cd $(BUILD_DIR)/$* && env $(call level_env,$*) ACTIVITY_FILE=$(or $(IR_ACTIVITY_FILE),$($*.IR_ACTIVITY_FILE)) \
	  ACTIVITY_SCOPE=$($*.IR_ACTIVITY_SCOPE) IR_LIMIT_PCT=$($*.IR_LIMIT_PCT) PARTITION_REPORT=$($*.IR_PARTITION_REPORT) \
	  $(PNR) -threads $(NUM_CORES) $(abspath $(FLOW_DIR))/scripts/ir_drop.tcl > reports/ir_drop.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL) ' reports/ir_drop.log; \
	  tail -1 reports/ir_drop.log | grep -q '^static drop .*: pass$$' && [ $$status -eq 0 ] \
	  || { grep -E '^(Error|\[ERROR)' reports/ir_drop.log; echo "static drop: FAIL, see $(BUILD_DIR)/$*/reports/ir_drop.log"; exit 1; }

$(BUILD_DIR)/%/final.gds: $(BUILD_DIR)/%/finish.odb $(FLOW_DIR)/scripts/merge_gds.py
	@env $(call level_env,$*) $(KLAYOUT) -b -r $(FLOW_DIR)/scripts/merge_gds.py \
	  > $(BUILD_DIR)/$*/reports/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/$*/reports/gds.log; exit 1; }

$(BUILD_DIR)/huambo_ulc/final.gds: $(BUILD_DIR)/ulc_remote/final.gds

.PHONY: flow-partition flow-top flow
flow-partition: ulc_remote-abstract $(BUILD_DIR)/ulc_remote/final.gds
flow-top: huambo_ulc-abstract $(BUILD_DIR)/huambo_ulc/final.gds
flow: flow-partition flow-top
