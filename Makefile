# ============================================================================
# Makefile : synthesis, layout and hand-off views of both levels
# ============================================================================
include tools/tools.mk
include tools/pnr.mk
-include tools/checks.mk tools/eq.mk tools/eco.mk
-include $(sort $(wildcard mk/*.mk))

BUILD        ?= build
PLATFORM_DIR ?= $(BUILD)/platform/asap7
THREADS      ?= $(PNR_THREADS)
CORNERS      := ss ff
VIEW_CORNERS := ss ff tt
LEVELS       := irc_tile irc_cluster
GRADE_LEVELS := irc_tile_1250 irc_cluster_1250
ALL_LEVELS   := $(LEVELS) $(GRADE_LEVELS)

# Module of each level, which names its flow scripts, and the level that
# gives a cluster its tile views. A grade level is a second implementation of
# a released module, with its own settings in flow/LEVEL/setup.tcl.
design_irc_tile             := irc_tile
design_irc_cluster          := irc_cluster
design_irc_tile_1250        := irc_tile
design_irc_cluster_1250     := irc_cluster
tile_level_irc_tile         := irc_tile
tile_level_irc_cluster      := irc_tile
tile_level_irc_tile_1250    := irc_tile
tile_level_irc_cluster_1250 := irc_tile_1250
level_setup_irc_tile_1250    := flow/irc_tile_1250/setup.tcl
level_setup_irc_cluster_1250 := flow/irc_cluster_1250/setup.tcl

# The cluster takes the tile's views from this stage; 3_place lets it start
# before the tile is routed.
TILE_VIEW_STAGE ?= 6_final

VIEWER        ?= openroad
KLAYOUT       ?= klayout
PICTURE_WIDTH_irc_tile    ?= 1600
PICTURE_WIDTH_irc_cluster ?= 3000
PICTURE_WIDTH_irc_tile_1250    ?= 1600
PICTURE_WIDTH_irc_cluster_1250 ?= 3000

.DEFAULT_GOAL := all
.PHONY: all FORCE platform $(LEVELS) \
        $(foreach level,$(ALL_LEVELS),$(addprefix $(level)-,synth floorplan place cts route final abstract picture))

all: $(foreach level,$(ALL_LEVELS),$(level)-final $(level)-abstract $(level)-picture) eco eco2

# ============================================================================
# Platform
# ============================================================================
PLATFORM_STAMP := $(PLATFORM_DIR).done

platform: $(PLATFORM_STAMP)

# Built once; the stages hash the script, so a changed platform reruns them.
$(PLATFORM_STAMP): | scripts/make_platform.sh
	scripts/make_platform.sh $(abspath $(PLATFORM_DIR))

# ============================================================================
# Content stamps
# ============================================================================
# A stage reruns when the content of its inputs changes. Its stamp holds a
# hash of the input files and settings, and is rewritten only when that hash
# differs, so dates alone never start a stage.
define write_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ============================================================================
# Layout stages
# ============================================================================
COMMON_TCL := $(filter-out flow/common/abstract.tcl,$(sort $(wildcard flow/common/*.tcl))) $(PNR_HOOKS)

stage_script_2_floorplan := floorplan
stage_script_3_place     := place
stage_script_4_cts       := clock
stage_script_5_route     := route
stage_script_6_final     := eco

previous_3_place := 2_floorplan
previous_4_cts   := 3_place
previous_5_route := 4_cts
previous_6_final := 5_route

tile_views = $(addprefix $(BUILD)/$(1)/abstract/irc_tile,.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

level_inputs_irc_tile         :=
level_inputs_irc_cluster      := $(call tile_views,irc_tile)
level_inputs_irc_tile_1250    :=
level_inputs_irc_cluster_1250 := $(call tile_views,irc_tile_1250)

# Every stage of a level reads the views of its blocks, so a new timing view
# reruns all of them. Scripts that a level's setup sources besides the common
# ones count as well.
level_scripts_irc_tile         :=
level_scripts_irc_cluster      := flow/irc_cluster/buffers.tcl
level_scripts_irc_tile_1250    := $(level_setup_irc_tile_1250)
level_scripts_irc_cluster_1250 := flow/irc_cluster/buffers.tcl flow/irc_cluster/spares.tcl $(level_setup_irc_cluster_1250)

# run_stage: level, stage
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	LEVEL=$(design_$(1)) RESULT_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(BUILD)/$(1)/synth \
	TILE_VIEW_DIR=$(BUILD)/$(tile_level_$(1))/abstract THREADS=$(THREADS) CORNERS="$(CORNERS)" \
	$(if $(level_setup_$(1)),LEVEL_SETUP=$(level_setup_$(1))) \
	$(PNR_RUN) flow/$(design_$(1))/$(stage_script_$(2)).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	|| { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/runtime.txt
endef

# stage_rules: level, stage, inputs
define stage_rules
$(BUILD)/$(1)/$(2).stamp: FORCE | $(3) $(PLATFORM_STAMP)
	$$(call write_stamp,$$@,$(3),$(THREADS) $(CORNERS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$$(call run_stage,$(1),$(2))
endef

# level_rules: level
define level_rules
$(1)-synth: $(BUILD)/$(1)/synth/$(design_$(1)).v $(BUILD)/$(1)/synth/$(design_$(1)).sdc
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-route: $(BUILD)/$(1)/5_route.odb
$(1)-final: $(BUILD)/$(1)/6_final.gds
$(1): $(1)-final

$(eval $(call stage_rules,$(1),2_floorplan,$(COMMON_TCL) $(level_scripts_$(1)) \
  flow/$(design_$(1))/setup.tcl flow/$(design_$(1))/floorplan.tcl flow/$(design_$(1))/pdn.tcl scripts/make_platform.sh \
  $(BUILD)/$(1)/synth/$(design_$(1)).v $(BUILD)/$(1)/synth/$(design_$(1)).sdc $(level_inputs_$(1))))
$(foreach stage,3_place 4_cts 5_route 6_final,$(eval $(call stage_rules,$(1),$(stage),$(COMMON_TCL) $(level_scripts_$(1)) \
  flow/$(design_$(1))/setup.tcl flow/$(design_$(1))/$(stage_script_$(stage)).tcl $(BUILD)/$(1)/$(previous_$(stage)).odb \
  $(level_inputs_$(1)))))
endef

$(foreach level,$(ALL_LEVELS),$(eval $(call level_rules,$(level))))

# ============================================================================
# Final GDS
# ============================================================================
GDS_MERGE := scripts/gds_merge.py

gds_blocks_irc_tile         :=
gds_blocks_irc_cluster      := $(BUILD)/irc_tile/6_final.gds
gds_blocks_irc_tile_1250    :=
gds_blocks_irc_cluster_1250 := $(BUILD)/irc_tile_1250/6_final.gds

define gds_rules
$(BUILD)/$(1)/6_final.gds.stamp: FORCE | $(BUILD)/$(1)/6_final.odb $(gds_blocks_$(1))
	$$(call write_stamp,$$@,$(GDS_MERGE) $(BUILD)/$(1)/6_final.def $(gds_blocks_$(1)) \
	  $(level_inputs_$(1)),)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.gds.stamp
	@echo "[$(1)] GDS"
	$(KLAYOUT) -zz -r $(GDS_MERGE) -rd platform=$(PLATFORM_DIR) -rd def_file=$(BUILD)/$(1)/6_final.def \
	  -rd blocks="$(gds_blocks_$(1))" -rd block_lefs="$(filter %.lef,$(level_inputs_$(1)))" \
	  -rd output=$$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
endef

$(foreach level,$(ALL_LEVELS),$(eval $(call gds_rules,$(level))))

# ============================================================================
# Abstracts
# ============================================================================
# Each corner's Liberty is written in a session of its own, from an SDC
# without driving cells, so no corner's delays leak into another's view.
define abstract_rules
$(1)-abstract: $(BUILD)/$(1)/abstract/$(design_$(1)).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/abstract/$(design_$(1))_$(corner).lib)

$(BUILD)/$(1)/abstract/$(design_$(1)).stamp: FORCE | $(BUILD)/$(1)/$(ABSTRACT_STAGE_$(1)).odb
	$$(call write_stamp,$$@,$(COMMON_TCL) $(level_scripts_$(1)) flow/common/abstract.tcl flow/$(design_$(1))/setup.tcl $(BUILD)/$(1)/$(ABSTRACT_STAGE_$(1)).odb,$(ABSTRACT_STAGE_$(1)))

$(BUILD)/$(1)/abstract/$(design_$(1)).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/abstract/$(design_$(1))_$(corner).lib) &: \
    $(BUILD)/$(1)/abstract/$(design_$(1)).stamp
	@echo "[$(1)] abstract from $(ABSTRACT_STAGE_$(1))"
	@mkdir -p $(BUILD)/$(1)/logs
	@for corner in lef $(VIEW_CORNERS); do \
	  LEVEL=$(design_$(1)) RESULT_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(BUILD)/$(1)/synth \
	  TILE_VIEW_DIR=$(BUILD)/$(tile_level_$(1))/abstract THREADS=$(THREADS) \
	  $(if $(level_setup_$(1)),LEVEL_SETUP=$(level_setup_$(1))) \
	  VIEW_SOURCE=$(ABSTRACT_STAGE_$(1)) VIEW_CORNER=$$$$corner \
	  $(PNR_RUN) flow/common/abstract.tcl > $(BUILD)/$(1)/logs/abstract_$$$$corner.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	done
endef

ABSTRACT_STAGE_irc_tile         := $(TILE_VIEW_STAGE)
ABSTRACT_STAGE_irc_cluster      := 6_final
ABSTRACT_STAGE_irc_tile_1250    := $(TILE_VIEW_STAGE)
ABSTRACT_STAGE_irc_cluster_1250 := 6_final

$(foreach level,$(ALL_LEVELS),$(eval $(call abstract_rules,$(level))))

# ============================================================================
# Pictures
# ============================================================================
picture_lefs = $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef) \
  $(foreach tag,L R SL,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_*.lef)) \
  $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef) $(filter %.lef,$(level_inputs_$(1)))

# picture_rules: level, stage, show wires
define picture_rules
$(BUILD)/$(1)/picture/$(2).png: $(BUILD)/$(1)/$(2).odb scripts/picture.tcl
	@mkdir -p $$(@D)
	@PICTURE_LEFS="$$(abspath $$(call picture_lefs,$(1)))" PICTURE_DEF=$(BUILD)/$(1)/$(2).def \
	PICTURE_PNG=$$@ PICTURE_WIRES=$(3) PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/picture.tcl > $$(@D)/$(2).log 2>&1
endef

$(foreach level,$(ALL_LEVELS),$(eval $(call picture_rules,$(level),3_place,0)))
$(foreach level,$(ALL_LEVELS),$(eval $(call picture_rules,$(level),6_final,1)))
$(foreach level,$(ALL_LEVELS),$(eval $(level)-picture: $(BUILD)/$(level)/picture/3_place.png $(BUILD)/$(level)/picture/6_final.png))

# ============================================================================
# Documentation pictures
# ============================================================================
# The README and the plan show each level's placed layout at 1000 pixels.
.PHONY: images
images: $(foreach level,$(ALL_LEVELS),$(BUILD)/$(level)/picture/3_place.png)
	@mkdir -p doc/images
	$(foreach level,$(ALL_LEVELS),convert $(BUILD)/$(level)/picture/3_place.png -resize 1000x doc/images/$(level).png;)

# ============================================================================
# Supply feed points
# ============================================================================
# The cluster's bump feed points for the drop analysis, written from the
# routed DEF and committed with the sign-off configuration.
.PHONY: bumps
bumps: $(BUILD)/irc_cluster/6_final.odb
	python3 scripts/bump_points.py $(BUILD)/irc_cluster/6_final.def signoff/irc_cluster.bumps.toml

# The tile's feed points where the cluster's M7 straps cross its M6 supply
# pins, written from the routed cluster DEF and the tile abstract.
.PHONY: feeds
feeds: $(BUILD)/irc_cluster/6_final.odb $(BUILD)/irc_tile/abstract/irc_tile.lef
	python3 scripts/tile_feed_points.py $(BUILD)/irc_cluster/6_final.def \
	  $(BUILD)/irc_tile/abstract/irc_tile.lef signoff/irc_tile.feeds.toml

# The grade's tile is fed where the grade's cluster crosses it.
.PHONY: feeds-grade
feeds-grade: $(BUILD)/irc_cluster_1250/6_final.odb $(BUILD)/irc_tile_1250/abstract/irc_tile.lef
	python3 scripts/tile_feed_points.py $(BUILD)/irc_cluster_1250/6_final.def \
	  $(BUILD)/irc_tile_1250/abstract/irc_tile.lef signoff/irc_tile_1250.feeds.toml

FORCE:
