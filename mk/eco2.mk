# ============================================================================
# eco2.mk : metal-only fix of the grade's cluster
# ============================================================================

# ============================================================================
# Settings
# ============================================================================
ECO2_LEVEL   = irc_cluster_1250_eco2
ECO2_BASE    = irc_cluster_1250
ECO2_TOP     = irc_cluster
ECO2_DIR     = $(BUILD)/$(ECO2_LEVEL)
ECO2_SRC     = $(ECO2_DIR)/src
ECO2_PATCHES = $(sort $(wildcard eco/irc_cluster_eco1/*.patch)) $(sort $(wildcard eco/$(ECO2_LEVEL)/*.patch))

.PHONY: eco2-sources

# ============================================================================
# Patched sources
# ============================================================================
# The released RTL, bench and model are copied and patched with the release
# 1.1 patches and then with the fix's own, in that order. The test cases are
# generated again by the patched model.
ECO2_SOURCE_FILES = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) $(ECO2_PATCHES)

eco2-sources: $(ECO2_SRC).done

$(ECO2_SRC).stamp: FORCE
	$(call write_stamp,$@,$(ECO2_SOURCE_FILES),)

$(ECO2_SRC).done: $(ECO2_SRC).stamp
	@echo "[$(ECO2_LEVEL)] patched sources"
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	@cp -r rtl tb model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 -d $(ECO2_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO2_SRC) && python3 model/gen_cases.py > gen_cases.log
	@touch $@

# ============================================================================
# Pictures of the base and the fix
# ============================================================================
# The base's spare groups highlighted over its placement
.PHONY: eco2-pictures
eco2-pictures: $(BUILD)/$(ECO2_BASE)/picture/spares.png

$(BUILD)/$(ECO2_BASE)/picture/spares.png: $(BUILD)/$(ECO2_BASE)/6_final.odb scripts/picture.tcl
	@mkdir -p $(@D)
	@PICTURE_LEFS="$(abspath $(call picture_lefs,$(ECO2_BASE)))" PICTURE_DEF=$(BUILD)/$(ECO2_BASE)/6_final.def \
	PICTURE_PNG=$@ PICTURE_WIRES=0 PICTURE_WIDTH=$(PICTURE_WIDTH_$(ECO2_BASE)) \
	PICTURE_HIGHLIGHT="spare_g*" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/picture.tcl > $(@D)/spares.log 2>&1
