# ============================================================================
# views.mk : timing views of the test modes for the delivered levels
# ============================================================================

ifndef VIEWS_MK_INCLUDED
VIEWS_MK_INCLUDED := 1

include $(dir $(lastword $(MAKEFILE_LIST)))handoff.mk

BUILD ?= build

# Modes whose views these rules write. The func views come from each build
# level's abstract target, because the level above is built with them.
VIEW_MODES := $(filter-out func,$(HANDOFF_MODES))

# ============================================================================
# Views of a mode
# ============================================================================
# Each corner is written in a session of its own from the 6_final database,
# with the mode's constraints less set_driving_cell, as the func views are.
# A level with a block reads the block's view of the same mode, because the
# block runs in that mode too (in shift mode the tile's own arcs are its
# shift arcs). The views are written again when the script, the level's
# setup, the mode's constraints, the database or the block's views change.

# view_rules: level, mode
define view_rules
$(call view_stamp,$(1),$(2)): FORCE | $(call view_database,$(1)) $(call view_block_files,$(1),$(2))
	$$(call write_stamp,$$@,$$(COMMON_TCL) $$(level_scripts_$(call handoff_module,$(1))) flow/common/abstract.tcl \
	  flow/$(call handoff_module,$(1))/setup.tcl $(call handoff_sdc,$(1),$(2)) $(call view_database,$(1)) \
	  $(call view_block_files,$(1),$(2)),6_final)

$(foreach corner,$(HANDOFF_CORNERS),$(call build_view,$(1),$(2),$(corner))) &: $(call view_stamp,$(1),$(2))
	@echo "[$(call handoff_source,$(1))] $(2) views from 6_final"
	@mkdir -p $(BUILD)/$(call handoff_source,$(1))/logs
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(BUILD)/$(call handoff_source,$(1))/logs/abstract_$(2)_$$$$corner.log; \
	  LEVEL=$(call handoff_module,$(1)) RESULT_DIR=$(BUILD)/$(call handoff_source,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_DIR=$(BUILD)/$(call handoff_source,$(1))/synth TILE_VIEW_DIR=$(call handoff_block_dir,$(1)) \
	  THREADS=$(HANDOFF_THREADS) VIEW_SOURCE=6_final VIEW_CORNER=$$$$corner VIEW_MODE=$(2) \
	  $$(if $$(level_setup_$(call handoff_source,$(1))),LEVEL_SETUP=$$(level_setup_$(call handoff_source,$(1)))) \
	  VIEW_SDC=$(call handoff_sdc,$(1),$(2)) \
	  $(if $(call handoff_block,$(1)),VIEW_BLOCK_LIBERTY="$(call handoff_module,$(call handoff_block,$(1))) $(call build_view,$(call handoff_block,$(1)),$(2),$$$$corner)") \
	  $$(PNR_RUN) flow/common/abstract.tcl > $$$$log 2>&1 || { tail -30 $$$$log; exit 1; }; \
	done
endef

view_database   = $(BUILD)/$(call handoff_source,$(1))/6_final.odb
view_stamp      = $(BUILD)/$(call handoff_source,$(1))/abstract/$(call handoff_module,$(1))_$(2).stamp
view_block_files = $(if $(call handoff_block,$(1)),\
  $(foreach corner,$(HANDOFF_CORNERS),$(call build_view,$(call handoff_block,$(1)),$(2),$(corner))))

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_rules,$(level),$(mode)))))

# ============================================================================
# Targets
# ============================================================================
.PHONY: views $(addprefix views-,$(HANDOFF_LEVELS))

views: $(addprefix views-,$(HANDOFF_LEVELS))

$(foreach level,$(HANDOFF_LEVELS),$(eval views-$(level): \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call build_view,$(level),$(mode),$(corner))))))

endif
