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
level_setup_$(ECO2_LEVEL) = $(level_setup_$(ECO2_BASE))
design_$(ECO2_LEVEL)      = $(design_$(ECO2_BASE))
tile_level_$(ECO2_LEVEL)  = $(tile_level_$(ECO2_BASE))
ECO2_PATCHES = $(sort $(wildcard eco/irc_cluster_eco1/*.patch)) $(sort $(wildcard eco/reset_handshake/*.patch)) \
  $(sort $(wildcard eco/$(ECO2_LEVEL)/*.patch))

.PHONY: eco2 eco2-sources eco2-map eco2-final eco2-abstract

eco2: synth-$(ECO2_LEVEL) eco2-final eco2-abstract eco2-pictures

# ============================================================================
# Patched sources
# ============================================================================
# The released RTL, bench and model are copied and patched with the release
# 1.1 patches, the reset handshake patches and then the fix's own, in that
# order. The test cases are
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
# Spare mapping
# ============================================================================
# The change is mapped onto the base's free spares by rules over its
# netlist and layout; the mapping lists every connection it makes.
ECO2_START = $(BUILD)/$(ECO2_BASE)/6_final.odb
ECO2_MAP   = $(ECO2_DIR)/spare_map.tcl
ECO2_NETS  = $(ECO2_DIR)/spare_nets.tcl
ECO2_MAP_INPUTS = scripts/eco/spare_map.py $(BUILD)/$(ECO2_BASE)/6_final.def $(BUILD)/$(ECO2_BASE)/6_final.v

eco2-map: $(ECO2_MAP)

# The base's DEF and netlist come with its database, which has the rule, so
# the stamp waits for that database.
$(ECO2_DIR)/spare_map.stamp: FORCE | $(ECO2_MAP_INPUTS) $(ECO2_START)
	$(call write_stamp,$@,$(ECO2_MAP_INPUTS),)

$(ECO2_MAP) $(ECO2_NETS) &: $(ECO2_DIR)/spare_map.stamp
	@echo "[$(ECO2_LEVEL)] spare mapping"
	python3 scripts/eco/spare_map.py --def $(BUILD)/$(ECO2_BASE)/6_final.def --netlist $(BUILD)/$(ECO2_BASE)/6_final.v \
	  --tcl $(ECO2_MAP) --nets $(ECO2_NETS) --report $(ECO2_DIR)/spare_map.txt --used $(ECO2_DIR)/spare_used.txt

# ============================================================================
# Metal-only stage on the routed base
# ============================================================================
# The spares are wired in on the base's database, the changed nets are
# routed on M2 to M4 in a session that holds every other net, their wiring
# is put into the edited layout, and the result is checked, timed and saved.
ECO2_SCRIPTS = $(COMMON_TCL) $(level_scripts_$(ECO2_BASE)) flow/irc_cluster/setup.tcl \
  $(sort $(wildcard flow/$(ECO2_LEVEL)/*.tcl)) scripts/eco/splice_nets.py
ECO2_STAGE_INPUTS = $(ECO2_SCRIPTS) $(ECO2_MAP) $(ECO2_NETS) $(ECO2_START) $(BUILD)/$(ECO2_BASE)/6_final.def \
  $(ECO2_DIR)/synth/$(ECO2_TOP).sdc $(level_inputs_$(ECO2_BASE))
ECO2_ENV = LEVEL=$(ECO2_TOP) RESULT_DIR=$(ECO2_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(ECO2_DIR)/synth \
  TILE_VIEW_DIR=$(BUILD)/$(tile_level_$(ECO2_BASE))/abstract THREADS=$(THREADS) \
  LEVEL_SETUP=$(level_setup_$(ECO2_BASE)) ECO_START=$(ECO2_START) ECO_MAP=$(ECO2_MAP) ECO_NETS=$(ECO2_NETS)

eco2-final: $(ECO2_DIR)/6_final.gds

$(ECO2_DIR)/6_final.stamp: FORCE | $(ECO2_STAGE_INPUTS) $(PLATFORM_STAMP)
	$(call write_stamp,$@,$(ECO2_STAGE_INPUTS),$(THREADS))

$(ECO2_DIR)/6_final.odb: $(ECO2_DIR)/6_final.stamp
	@mkdir -p $(ECO2_DIR)/logs
	@echo "[$(ECO2_LEVEL)] metal-only fix on $(ECO2_START)"
	@start=$$(date +%s); \
	for step in edit route; do \
	  $(ECO2_ENV) $(PNR_RUN) flow/$(ECO2_LEVEL)/$$step.tcl > $(ECO2_DIR)/logs/$$step.log 2>&1 \
	  || { tail -40 $(ECO2_DIR)/logs/$$step.log; exit 1; }; \
	done; \
	python3 scripts/eco/splice_nets.py --edited $(ECO2_DIR)/edited.def --routed $(ECO2_DIR)/routed_changes.def \
	  --nets $(ECO2_NETS) --output $(ECO2_DIR)/spliced.def > $(ECO2_DIR)/logs/splice.log 2>&1 \
	  || { cat $(ECO2_DIR)/logs/splice.log; exit 1; }; \
	$(ECO2_ENV) $(PNR_RUN) flow/$(ECO2_LEVEL)/final.tcl > $(ECO2_DIR)/logs/6_final.log 2>&1 \
	|| { tail -40 $(ECO2_DIR)/logs/6_final.log; exit 1; }; \
	echo "6_final $$(( $$(date +%s) - start )) s" >> $(ECO2_DIR)/logs/runtime.txt

# ============================================================================
# GDS and views
# ============================================================================
$(ECO2_DIR)/6_final.gds.stamp: FORCE | $(ECO2_DIR)/6_final.odb $(gds_blocks_$(ECO2_BASE))
	$(call write_stamp,$@,$(GDS_MERGE) $(ECO2_DIR)/6_final.def $(gds_blocks_$(ECO2_BASE)) $(level_inputs_$(ECO2_BASE)),)

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final.gds.stamp
	@echo "[$(ECO2_LEVEL)] GDS"
	$(KLAYOUT) -zz -r $(GDS_MERGE) -rd platform=$(PLATFORM_DIR) -rd def_file=$(ECO2_DIR)/6_final.def \
	  -rd blocks="$(gds_blocks_$(ECO2_BASE))" -rd block_lefs="$(filter %.lef,$(level_inputs_$(ECO2_BASE)))" \
	  -rd output=$@ > $(ECO2_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/gds.log; exit 1; }

# The views keep the top's module name, since the fix changes no port.
ECO2_VIEWS = $(ECO2_DIR)/abstract/$(ECO2_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(ECO2_DIR)/abstract/$(ECO2_TOP)_$(corner).lib)

eco2-abstract: $(ECO2_VIEWS)

$(ECO2_DIR)/abstract/$(ECO2_TOP).stamp: FORCE | $(ECO2_DIR)/6_final.odb
	$(call write_stamp,$@,$(COMMON_TCL) $(level_scripts_$(ECO2_BASE)) flow/common/abstract.tcl \
	  flow/irc_cluster/setup.tcl $(ECO2_DIR)/6_final.odb,6_final)

$(ECO2_VIEWS) &: $(ECO2_DIR)/abstract/$(ECO2_TOP).stamp
	@echo "[$(ECO2_LEVEL)] abstract from 6_final"
	@for corner in lef $(VIEW_CORNERS); do \
	  LEVEL=$(ECO2_TOP) RESULT_DIR=$(ECO2_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(ECO2_DIR)/synth \
	  TILE_VIEW_DIR=$(BUILD)/$(tile_level_$(ECO2_BASE))/abstract THREADS=$(THREADS) VIEW_SOURCE=6_final \
	  VIEW_CORNER=$$corner LEVEL_SETUP=$(level_setup_$(ECO2_BASE)) \
	  $(PNR_RUN) flow/common/abstract.tcl > $(ECO2_DIR)/logs/abstract_$$corner.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	done

# Four-state reset simulation of the fix's patched RTL
$(eval $(call reset_x_level,cluster_eco2,reset_x_tb,$(ECO2_LEVEL),cluster))

# ============================================================================
# Spare report
# ============================================================================
# Groups, pitch, reach and chains of the base, and the spares that the fix
# takes from it
.PHONY: spare-report
spare-report: $(ECO2_DIR)/6_final.odb
	@mkdir -p $(BUILD)/$(ECO2_BASE)/reports
	python3 scripts/spare_report.py --def $(BUILD)/$(ECO2_BASE)/6_final.def --netlist $(BUILD)/$(ECO2_BASE)/6_final.v \
	  --used $(ECO2_DIR)/spare_used.txt | tee $(BUILD)/$(ECO2_BASE)/reports/spares.txt

# ============================================================================
# Pictures of the base and the fix
# ============================================================================
# The base's spare groups highlighted over its placement
.PHONY: eco2-pictures
eco2-pictures: $(BUILD)/$(ECO2_BASE)/picture/spares.png $(ECO2_DIR)/picture/fix.png $(ECO2_DIR)/picture/6_final.png

$(BUILD)/$(ECO2_BASE)/picture/spares.png: $(BUILD)/$(ECO2_BASE)/6_final.odb scripts/picture.tcl
	@mkdir -p $(@D)
	@PICTURE_LEFS="$(abspath $(call picture_lefs,$(ECO2_BASE)))" PICTURE_DEF=$(BUILD)/$(ECO2_BASE)/6_final.def \
	PICTURE_PNG=$@ PICTURE_WIRES=0 PICTURE_WIDTH=$(PICTURE_WIDTH_$(ECO2_BASE)) \
	PICTURE_HIGHLIGHT="spare_g*" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/picture.tcl > $(@D)/spares.log 2>&1

# The fix's spares and its rerouted nets highlighted over the layout
$(ECO2_DIR)/picture/fix.png: $(ECO2_DIR)/6_final.odb scripts/picture.tcl
	@mkdir -p $(@D)
	@PICTURE_LEFS="$(abspath $(call picture_lefs,$(ECO2_BASE)))" PICTURE_DEF=$(ECO2_DIR)/6_final.def \
	PICTURE_PNG=$@ PICTURE_WIRES=0 PICTURE_WIDTH=$(PICTURE_WIDTH_$(ECO2_BASE)) \
	PICTURE_HIGHLIGHT="$$(cut -d' ' -f1 $(ECO2_DIR)/spare_used.txt)" \
	PICTURE_NETS="$$(sed -n 's/^  {\(.*\)}$$/\1/p' $(ECO2_NETS))" \
	PICTURE_AREA="$$(python3 scripts/eco/change_area.py $(ECO2_DIR)/6_final.def $(ECO2_DIR)/spare_used.txt 12)" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/picture.tcl > $(@D)/fix.log 2>&1

$(ECO2_DIR)/picture/6_final.png: $(ECO2_DIR)/6_final.odb scripts/picture.tcl
	@mkdir -p $(@D)
	@PICTURE_LEFS="$(abspath $(call picture_lefs,$(ECO2_BASE)))" PICTURE_DEF=$(ECO2_DIR)/6_final.def \
	PICTURE_PNG=$@ PICTURE_WIRES=1 PICTURE_WIDTH=$(PICTURE_WIDTH_$(ECO2_BASE)) \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/picture.tcl > $(@D)/6_final.log 2>&1

# Pictures of the documents: the base with its spares, the fix on its area
.PHONY: images-eco2
images-eco2: $(BUILD)/$(ECO2_BASE)/picture/spares.png $(ECO2_DIR)/picture/fix.png
	@mkdir -p doc/images
	convert $(BUILD)/$(ECO2_BASE)/picture/spares.png -resize 1000x doc/images/$(ECO2_BASE)_spares.png
	convert $(ECO2_DIR)/picture/fix.png -resize 1000x doc/images/$(ECO2_LEVEL).png
