# ============================================================================
# eco.mk : first functional ECO of the routed cluster
# ============================================================================

# ============================================================================
# Settings
# ============================================================================
BUILD        ?= build
ECO_LEVEL    = irc_cluster_eco1
ECO_TOP      = irc_cluster
ECO_DIR      = $(BUILD)/$(ECO_LEVEL)
ECO_SRC      = $(ECO_DIR)/src
# The reset handshake patches follow the release 1.1 patches. The grade's
# cluster is built from these sources too, so it carries both.
ECO_PATCHES  = $(sort $(wildcard eco/$(ECO_LEVEL)/*.patch)) $(sort $(wildcard eco/reset_handshake/*.patch))
ECO_START    = $(BUILD)/irc_cluster/6_final.odb
ECO_SCRIPTS  = $(COMMON_TCL) $(level_scripts_irc_cluster) flow/irc_cluster/setup.tcl \
                flow/$(ECO_LEVEL)/eco.tcl scripts/eco/netlist_patch.py

.PHONY: eco eco-sources eco-synth eco-patch eco-final eco-abstract eco-picture

eco: eco-final eco-abstract eco-picture

# ============================================================================
# Patched sources
# ============================================================================
# The released RTL, bench, model and test cases are copied and patched here;
# the copies under rtl/, tb/, model/ and tests/ stay as released. The test
# cases are generated again by the patched model.
ECO_SOURCE_FILES = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) $(ECO_PATCHES)

eco-sources: $(ECO_SRC).done

$(ECO_SRC).stamp: FORCE
	$(call write_stamp,$@,$(ECO_SOURCE_FILES),)

$(ECO_SRC).done: $(ECO_SRC).stamp
	@echo "[$(ECO_LEVEL)] patched sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	@touch $@

# ============================================================================
# Netlist patch
# ============================================================================
# Changed registers are found by simulating both syntheses on the same random
# patterns; the patch copies their new cones into the released netlist.
ECO_LIBERTY = $(filter-out %SRAM% %FAKE%,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(BUILD)/irc_tile/abstract/irc_tile_ss.lib
ECO_PATCH_INPUTS = scripts/eco/netlist_patch.py $(BUILD)/irc_cluster/synth/irc_cluster.v \
  $(ECO_DIR)/synth/$(ECO_TOP).v $(BUILD)/irc_cluster/6_final.v

eco-patch: $(ECO_DIR)/patch.tcl

# The routed netlist comes with the released database, which has the rule.
$(ECO_DIR)/patch.stamp: FORCE | $(ECO_PATCH_INPUTS) $(ECO_START)
	$(call write_stamp,$@,$(ECO_PATCH_INPUTS),)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.stamp
	@echo "[$(ECO_LEVEL)] netlist patch"
	python3 scripts/eco/netlist_patch.py --old-synth $(BUILD)/irc_cluster/synth/irc_cluster.v \
	  --new-synth $(ECO_DIR)/synth/$(ECO_TOP).v --routed $(BUILD)/irc_cluster/6_final.v \
	  --liberty $(ECO_LIBERTY) --tcl $@ --report $(ECO_DIR)/patch.txt

# ============================================================================
# ECO stage on the routed cluster
# ============================================================================
ECO_STAGE_INPUTS = $(ECO_SCRIPTS) flow/$(ECO_LEVEL)/patch_procs.tcl $(ECO_DIR)/patch.tcl $(ECO_START) \
  $(ECO_DIR)/synth/$(ECO_TOP).sdc $(level_inputs_irc_cluster)

eco-final: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/6_final.stamp: FORCE | $(ECO_STAGE_INPUTS) $(PLATFORM_STAMP)
	$(call write_stamp,$@,$(ECO_STAGE_INPUTS),$(THREADS))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.stamp
	@mkdir -p $(ECO_DIR)/logs
	@echo "[$(ECO_LEVEL)] ECO on $(ECO_START)"
	@start=$$(date +%s); \
	LEVEL=$(ECO_TOP) RESULT_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(ECO_DIR)/synth \
	TILE_VIEW_DIR=$(BUILD)/irc_tile/abstract THREADS=$(THREADS) ECO_START=$(ECO_START) \
	ECO_PATCH=$(ECO_DIR)/patch.tcl \
	$(PNR_RUN) flow/$(ECO_LEVEL)/eco.tcl > $(ECO_DIR)/logs/6_final.log 2>&1 \
	|| { tail -40 $(ECO_DIR)/logs/6_final.log; exit 1; }; \
	echo "6_final $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/logs/runtime.txt

# ============================================================================
# GDS, views and picture
# ============================================================================
$(ECO_DIR)/6_final.gds.stamp: FORCE | $(ECO_DIR)/6_final.odb $(BUILD)/irc_tile/6_final.gds
	$(call write_stamp,$@,$(GDS_MERGE) $(ECO_DIR)/6_final.def $(BUILD)/irc_tile/6_final.gds $(level_inputs_irc_cluster),)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.gds.stamp
	@echo "[$(ECO_LEVEL)] GDS"
	$(KLAYOUT) -zz -r $(GDS_MERGE) -rd platform=$(PLATFORM_DIR) -rd def_file=$(ECO_DIR)/6_final.def \
	  -rd blocks="$(BUILD)/irc_tile/6_final.gds" -rd block_lefs="$(BUILD)/irc_tile/abstract/irc_tile.lef" \
	  -rd output=$@ > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

# The views keep the top's module name, since the ECO changes no port.
ECO_VIEWS = $(ECO_DIR)/abstract/$(ECO_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/abstract/$(ECO_TOP)_$(corner).lib)

eco-abstract: $(ECO_VIEWS)

$(ECO_DIR)/abstract/$(ECO_TOP).stamp: FORCE | $(ECO_DIR)/6_final.odb
	$(call write_stamp,$@,$(COMMON_TCL) $(level_scripts_irc_cluster) flow/common/abstract.tcl \
	  flow/irc_cluster/setup.tcl $(ECO_DIR)/6_final.odb,6_final)

$(ECO_VIEWS) &: $(ECO_DIR)/abstract/$(ECO_TOP).stamp
	@echo "[$(ECO_LEVEL)] abstract from 6_final"
	@for corner in lef $(VIEW_CORNERS); do \
	  LEVEL=$(ECO_TOP) RESULT_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(ECO_DIR)/synth \
	  TILE_VIEW_DIR=$(BUILD)/irc_tile/abstract THREADS=$(THREADS) VIEW_SOURCE=6_final VIEW_CORNER=$$corner \
	  $(PNR_RUN) flow/common/abstract.tcl > $(ECO_DIR)/logs/abstract_$$corner.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	done

eco-picture: $(ECO_DIR)/picture/6_final.png $(ECO_DIR)/picture/eco_cells.png

# The ECO's cells highlighted on the placement: copied cones, new registers,
# the clock buffer and repair cells
ECO_PICTURE_CELLS := eco1_* u_ring.u_regs.cycles* u_ring.u_node.req_index?3?*

$(ECO_DIR)/picture/eco_cells.png: $(ECO_DIR)/6_final.odb scripts/picture.tcl
	@mkdir -p $(@D)
	@PICTURE_LEFS="$(abspath $(call picture_lefs,irc_cluster))" PICTURE_DEF=$(ECO_DIR)/6_final.def \
	PICTURE_PNG=$@ PICTURE_WIRES=0 PICTURE_WIDTH=$(PICTURE_WIDTH_irc_cluster) \
	PICTURE_HIGHLIGHT="$(ECO_PICTURE_CELLS)" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/picture.tcl > $(@D)/eco_cells.log 2>&1

$(ECO_DIR)/picture/6_final.png: $(ECO_DIR)/6_final.odb scripts/picture.tcl
	@mkdir -p $(@D)
	@PICTURE_LEFS="$(abspath $(call picture_lefs,irc_cluster))" PICTURE_DEF=$(ECO_DIR)/6_final.def \
	PICTURE_PNG=$@ PICTURE_WIRES=1 PICTURE_WIDTH=$(PICTURE_WIDTH_irc_cluster) \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/picture.tcl > $(@D)/6_final.log 2>&1

# ============================================================================
# Target checks on the ECO layout
# ============================================================================
# The released checks run on the ECO's netlist, DEF and parasitics with the
# released tiles, into a folder of their own.
ECO_CHECKS_OUT ?= build/checks/eco
ECO_NETLIST     = $(ECO_DIR)/6_final.v
ECO_SPEF        = $(ECO_DIR)/6_final.spef
ECO_SIGNOFF_OUT ?= build/signoff/$(ECO_LEVEL)

check_lefs_$(ECO_LEVEL) := $(TILE_LEF)
$(eval $(call floorplan_rules,$(ECO_LEVEL),6_final))
$(eval $(call vt_rules,$(ECO_LEVEL)))
$(eval $(call reset_x_level,cluster_eco1,reset_x_tb,$(ECO_LEVEL),cluster))

.PHONY: checks-clock-$(ECO_LEVEL) checks-scan-$(ECO_LEVEL) checks-scan-flat-$(ECO_LEVEL) \
  checks-flat-$(ECO_LEVEL) checks-reset-x-$(ECO_LEVEL) checks-no-256x64-$(ECO_LEVEL) checks-top-ir-$(ECO_LEVEL) checks-eco

checks-clock-$(ECO_LEVEL):
	@mkdir -p $(CHECKS_OUT)
	@CHECK_NETLIST="$(TILE_NETLIST) $(ECO_NETLIST)" \
	CHECK_SPEF="$(ECO_SPEF) $(foreach tile,$(TILE_INSTANCES),$(tile)=$(TILE_SPEF))" CHECK_LEVEL=$(ECO_TOP) \
	PLATFORM_DIR=$(CHECKS_PLATFORM) \
	$(CLOCK_TIMER) scripts/checks/clock_check.tcl > $(CHECKS_OUT)/clock_$(ECO_LEVEL).log 2>&1; \
	status=$$?; \
	grep -E '^(Clock check|  [a-z]|error:)' $(CHECKS_OUT)/clock_$(ECO_LEVEL).log; \
	line=$$(grep '^CHECK ' $(CHECKS_OUT)/clock_$(ECO_LEVEL).log | tail -n 1); \
	set -- $${line:-CHECK x FAIL no-result 0}; \
	line="CHECK clock_$(ECO_LEVEL) $$3 $$4 $$5"; \
	[ $$status -eq 0 ] || line="CHECK clock_$(ECO_LEVEL) FAIL $$4 $$5"; \
	echo "$$line"; echo "$$line" >> $(CHECKS_OUT)/results.txt; \
	case "$$line" in *" PASS "*) true ;; *) false ;; esac

checks-reset-x-$(ECO_LEVEL):
	$(call simulation_check,reset_x_eco,check-reset-x-cluster_eco1)

checks-scan-$(ECO_LEVEL):
	$(call simulation_check,scan_$(ECO_LEVEL),check-scan-shift SCAN_NETLIST=$(ECO_NETLIST) SCAN_TOP=$(ECO_TOP) SCAN_NAME=$(ECO_LEVEL))

checks-scan-flat-$(ECO_LEVEL):
	$(call simulation_check,scan_flat_eco,check-scan-shift SCAN_NETLIST="$(TILE_NETLIST) $(ECO_NETLIST)" SCAN_TOP=$(ECO_TOP) SCAN_NAME=$(ECO_LEVEL)_flat)

checks-flat-$(ECO_LEVEL):
	$(call simulation_check,flat_eco,flat-timing FLAT_CLUSTER_NETLIST=$(ECO_NETLIST) FLAT_CLUSTER_SPEF=$(ECO_SPEF) FLAT_DIR=build/flat_eco FLAT_LEVEL=$(ECO_LEVEL))

checks-no-256x64-$(ECO_LEVEL):
	@$(MAKE) --no-print-directory checks-no-256x64 CLUSTER_NETLIST=$(ECO_NETLIST) \
	  NO_256X64_INPUTS="$(TILE_NETLIST) $(ECO_NETLIST) build/irc_tile/6_final.def $(ECO_DIR)/6_final.def $(CHECKS_PLATFORM)"

checks-top-ir-$(ECO_LEVEL):
	@$(MAKE) --no-print-directory checks-top-ir TOP_IR_DEF=$(ECO_DIR)/6_final.def TOP_IR_CONFIG=signoff/$(ECO_LEVEL).toml \
	  TOP_IR_RUN=$(ECO_SIGNOFF_OUT)

ECO_CHECK_TARGETS := checks-floorplan-$(ECO_LEVEL)-6_final checks-clock-$(ECO_LEVEL) checks-vt-$(ECO_LEVEL) \
  checks-no-256x64-$(ECO_LEVEL) checks-reset-x-$(ECO_LEVEL) checks-scan-$(ECO_LEVEL) checks-scan-flat-$(ECO_LEVEL) \
  checks-flat-$(ECO_LEVEL) checks-top-ir-$(ECO_LEVEL)

checks-eco:
	@mkdir -p $(ECO_CHECKS_OUT)
	@rm -f $(ECO_CHECKS_OUT)/results.txt
	@status=0; \
	for target in $(ECO_CHECK_TARGETS); do \
	  echo "checks: ==== $$target"; \
	  $(MAKE) --no-print-directory $$target CHECKS_OUT=$(ECO_CHECKS_OUT) || status=1; \
	done; \
	echo "checks: ==== summary"; \
	cat $(ECO_CHECKS_OUT)/results.txt; \
	if grep -q ' FAIL ' $(ECO_CHECKS_OUT)/results.txt; then status=1; fi; \
	if [ $$status -eq 0 ]; then echo "checks: PASS"; else echo "checks: FAIL"; fi; \
	exit $$status

# ============================================================================
# Exceptions of the frozen check
# ============================================================================
# The sign-off configuration lists what the patch removes from the released
# layout and adds to its clock tree. eco-frozen-except writes that list from
# the patch, to be committed; eco-frozen-check fails when it is out of date.
.PHONY: eco-frozen-except eco-frozen-check
eco-frozen-except: $(ECO_DIR)/patch.tcl
	python3 scripts/eco/frozen_except.py $(ECO_DIR)/patch.txt $(ECO_DIR)/patch.tcl signoff/$(ECO_LEVEL).toml

eco-frozen-check: $(ECO_DIR)/patch.tcl
	python3 scripts/eco/frozen_except.py $(ECO_DIR)/patch.txt $(ECO_DIR)/patch.tcl signoff/$(ECO_LEVEL).toml --check
