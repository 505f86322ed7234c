# ============================================================================
# grade.mk : path classes and target checks of the 1.25 GHz grade
# ============================================================================

ifndef GRADE_MK_INCLUDED
GRADE_MK_INCLUDED := 1

# ============================================================================
# Path classes
# ============================================================================
# The worst setup endpoint of each path class at SS, for a level and a saved
# stage: make path-classes-LEVEL-STAGE. The stage's own parasitics are used
# (placement or global-route estimates, or extraction once routed). The
# stage is read as it stands and is not rebuilt.
CLASS_DIR  ?= build/classes
CLASS_LEVELS := irc_tile irc_cluster irc_tile_1250 irc_cluster_1250 irc_cluster_1250_eco2
CLASS_KIND_irc_tile          := tile
CLASS_KIND_irc_tile_1250     := tile
CLASS_KIND_irc_cluster       := cluster
CLASS_KIND_irc_cluster_1250  := cluster
CLASS_PERIOD_irc_tile         := 869.5
CLASS_PERIOD_irc_cluster      := 869.5
CLASS_PERIOD_irc_tile_1250    := 800.0
CLASS_PERIOD_irc_cluster_1250 := 800.0
CLASS_KIND_irc_cluster_1250_eco2   := cluster
CLASS_PERIOD_irc_cluster_1250_eco2 := 800.0

# class_rules: level, stage
define class_rules
.PHONY: path-classes-$(1)-$(2)
path-classes-$(1)-$(2):
	@test -f build/$(1)/$(2).odb || { echo "path-classes: no build/$(1)/$(2).odb"; exit 1; }
	@mkdir -p $(CLASS_DIR)
	@LEVEL=$$(design_$(1)) RESULT_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) SYNTH_DIR=build/$(1)/synth \
	TILE_VIEW_DIR=build/$$(tile_level_$(1))/abstract THREADS=$$(THREADS) \
	$$(if $$(level_setup_$(1)),LEVEL_SETUP=$$(level_setup_$(1))) \
	CLASS_STAGE=$(2) CLASS_TSV=$(CLASS_DIR)/$(1)_$(2).tsv \
	$(PNR_RUN) scripts/path_classes.tcl > $(CLASS_DIR)/$(1)_$(2).log 2>&1 \
	|| { tail -20 $(CLASS_DIR)/$(1)_$(2).log; exit 1; }
	@python3 scripts/path_classes.py $(CLASS_DIR)/$(1)_$(2).tsv --level $(CLASS_KIND_$(1)) \
	  --period $(CLASS_PERIOD_$(1)) | tee $(CLASS_DIR)/$(1)_$(2).txt
endef

$(foreach level,$(CLASS_LEVELS),$(foreach stage,3_place 4_cts 5_route 6_final,$(eval $(call class_rules,$(level),$(stage)))))

# ============================================================================
# Target checks of the grade
# ============================================================================
# The released checks run on the grade's netlists, layouts and parasitics,
# into a folder of their own. The four-state reset runs on the RTL that the
# grade is built from: the released tile and the ECO's patched cluster.
GRADE_TILE        := irc_tile_1250
GRADE_CLUSTER     ?= irc_cluster_1250
GRADE_CHECKS_OUT  ?= build/checks/grade

# The same checks run on the fix level's layout (checks-grade-eco2), whose
# placed stage is the base's, whose constraints are the grade's and whose
# reset simulation runs on its own patched RTL.
GRADE_CLUSTER_STAGES   ?= 3_place 6_final
GRADE_CONSTRAINTS      ?= $(GRADE_CLUSTER)
GRADE_RESET_X_CLUSTER  ?= cluster_eco1
GRADE_FLAT_DIR         ?= build/flat_grade
GRADE_SIGNOFF_OUT ?= build/signoff
GRADE_TILE_LEF     = build/$(GRADE_TILE)/abstract/irc_tile.lef
GRADE_TILE_NETLIST = build/$(GRADE_TILE)/6_final.v
GRADE_TILE_SPEF    = build/$(GRADE_TILE)/6_final.spef
GRADE_NETLIST      = build/$(GRADE_CLUSTER)/6_final.v
GRADE_SPEF         = build/$(GRADE_CLUSTER)/6_final.spef

check_lefs_$(GRADE_TILE)    :=
check_lefs_$(GRADE_CLUSTER) := $(GRADE_TILE_LEF)
$(foreach stage,3_place 6_final,$(eval $(call floorplan_rules,$(GRADE_TILE),$(stage))))
$(foreach stage,$(GRADE_CLUSTER_STAGES),$(eval $(call floorplan_rules,$(GRADE_CLUSTER),$(stage))))
$(foreach level,$(GRADE_TILE) $(GRADE_CLUSTER),$(eval $(call vt_rules,$(level))))

grade_clock_netlist_$(GRADE_TILE)    = $(GRADE_TILE_NETLIST)
grade_clock_spef_$(GRADE_TILE)       = $(GRADE_TILE_SPEF)
grade_clock_netlist_$(GRADE_CLUSTER) = $(GRADE_TILE_NETLIST) $(GRADE_NETLIST)
grade_clock_spef_$(GRADE_CLUSTER)    = $(GRADE_SPEF) $(foreach tile,$(TILE_INSTANCES),$(tile)=$(GRADE_TILE_SPEF))

# Spare flops of the cluster's base, by instance name (flow/irc_cluster/spares.tcl)
grade_clock_spares_$(GRADE_CLUSTER) = spare_g*_flop

# CLOCK_TRACE=1 adds the clock paths of the earliest and latest sink to the log
CLOCK_TRACE ?= 0

# grade_clock_rules: level, module
define grade_clock_rules
.PHONY: checks-clock-$(1)
checks-clock-$(1):
	@mkdir -p $(CHECKS_OUT)
	@CHECK_NETLIST="$(grade_clock_netlist_$(1))" CHECK_SPEF="$(grade_clock_spef_$(1))" CHECK_LEVEL=$(2) \
	PLATFORM_DIR=$(CHECKS_PLATFORM) CHECK_SPARES="$(grade_clock_spares_$(1))" CHECK_TRACE=$(CLOCK_TRACE) \
	$(CLOCK_TIMER) scripts/checks/clock_check.tcl > $(CHECKS_OUT)/clock_$(1).log 2>&1; \
	status=$$$$?; \
	grep -E '^(Clock check|  [a-z]|error:)' $(CHECKS_OUT)/clock_$(1).log; \
	$(call check_verdict,clock_$(1),$(CHECKS_OUT)/clock_$(1).log,status)
endef

$(eval $(call grade_clock_rules,$(GRADE_TILE),irc_tile))
$(eval $(call grade_clock_rules,$(GRADE_CLUSTER),irc_cluster))

.PHONY: checks-channel-grade checks-no-256x64-grade checks-reset-x-grade checks-scan-$(GRADE_TILE) \
  checks-scan-$(GRADE_CLUSTER) checks-scan-flat-grade checks-flat-grade checks-top-ir-grade checks-formal-cycles \
  checks-grade

checks-channel-grade:
	@$(MAKE) --no-print-directory checks-channel CHANNEL_DEF=build/$(GRADE_CLUSTER)/6_final.def TILE_LEF=$(GRADE_TILE_LEF)

checks-no-256x64-grade:
	@$(MAKE) --no-print-directory checks-no-256x64 CLUSTER_NETLIST=$(GRADE_NETLIST) \
	  NO_256X64_INPUTS="$(GRADE_TILE_NETLIST) $(GRADE_NETLIST) build/$(GRADE_TILE)/6_final.def \
	  build/$(GRADE_CLUSTER)/6_final.def $(CHECKS_PLATFORM)"

checks-reset-x-grade:
	$(call simulation_check,reset_x_tile,check-reset-x-tile)
	$(call simulation_check,reset_x_$(GRADE_RESET_X_CLUSTER),check-reset-x-$(GRADE_RESET_X_CLUSTER))

checks-scan-$(GRADE_TILE):
	$(call simulation_check,scan_$(GRADE_TILE),check-scan-shift SCAN_NETLIST=$(GRADE_TILE_NETLIST) SCAN_TOP=irc_tile SCAN_NAME=$(GRADE_TILE))

checks-scan-$(GRADE_CLUSTER):
	$(call simulation_check,scan_$(GRADE_CLUSTER),check-scan-shift SCAN_NETLIST=$(GRADE_NETLIST) SCAN_TOP=irc_cluster SCAN_NAME=$(GRADE_CLUSTER))

checks-scan-flat-grade:
	$(call simulation_check,scan_flat_grade,check-scan-shift SCAN_NETLIST="$(GRADE_TILE_NETLIST) $(GRADE_NETLIST)" SCAN_TOP=irc_cluster SCAN_NAME=$(GRADE_CLUSTER)_flat)

checks-flat-grade:
	$(call simulation_check,flat_grade,flat-timing FLAT_CLUSTER_NETLIST=$(GRADE_NETLIST) FLAT_CLUSTER_SPEF=$(GRADE_SPEF) \
	  FLAT_TILE_NETLIST=$(GRADE_TILE_NETLIST) FLAT_TILE_SPEF=$(GRADE_TILE_SPEF) FLAT_LEVEL=$(GRADE_CONSTRAINTS) FLAT_DIR=$(GRADE_FLAT_DIR))

checks-top-ir-grade:
	@$(MAKE) --no-print-directory checks-top-ir TOP_IR_DEF=build/$(GRADE_CLUSTER)/6_final.def \
	  TOP_IR_CONFIG=signoff/$(GRADE_CLUSTER).toml TOP_IR_RUN=$(GRADE_SIGNOFF_OUT)/$(GRADE_CLUSTER) \
	  TOP_IR_TILE_RUN=$(GRADE_SIGNOFF_OUT)/$(GRADE_TILE) TILE_LEF=$(GRADE_TILE_LEF)

checks-formal-cycles:
	@mkdir -p $(CHECKS_OUT)
	@$(MAKE) --no-print-directory formal-cycles > $(CHECKS_OUT)/formal_cycles.log 2>&1; \
	status=$$?; \
	grep -E '^[a-z_0-9]+ +(PASS|FAIL|NONE)' $(CHECKS_OUT)/formal_cycles.log; \
	line=$$(grep '^CHECK formal_cycles ' $(CHECKS_OUT)/formal_cycles.log | tail -n 1); \
	set -- $${line:-CHECK formal_cycles FAIL no-result 0}; \
	[ $$status -eq 0 ] || line="CHECK formal_cycles FAIL $$4 $$5"; \
	line=$${line:-CHECK formal_cycles FAIL no-result 0}; \
	echo "$$line"; echo "$$line" >> $(CHECKS_OUT)/results.txt; \
	case "$$line" in "CHECK formal_cycles PASS "*) true ;; *) false ;; esac

GRADE_CHECK_TARGETS := $(foreach stage,3_place 6_final,checks-floorplan-$(GRADE_TILE)-$(stage)) \
  $(foreach stage,$(GRADE_CLUSTER_STAGES),checks-floorplan-$(GRADE_CLUSTER)-$(stage)) \
  checks-channel-grade $(addprefix checks-clock-,$(GRADE_TILE) $(GRADE_CLUSTER)) \
  $(addprefix checks-vt-,$(GRADE_TILE) $(GRADE_CLUSTER)) checks-no-256x64-grade checks-reset-x-grade \
  checks-scan-$(GRADE_TILE) checks-scan-$(GRADE_CLUSTER) checks-scan-flat-grade checks-flat-grade \
  checks-top-ir-grade checks-formal-cycles

.PHONY: checks-grade-eco2
checks-grade-eco2:
	@$(MAKE) --no-print-directory checks-grade GRADE_CLUSTER=irc_cluster_1250_eco2 GRADE_CLUSTER_STAGES=6_final \
	  GRADE_CONSTRAINTS=irc_cluster_1250 GRADE_RESET_X_CLUSTER=cluster_eco2 GRADE_FLAT_DIR=build/flat_grade_eco2 \
	  GRADE_CHECKS_OUT=build/checks/grade_eco2

checks-grade:
	@mkdir -p $(GRADE_CHECKS_OUT)
	@rm -f $(GRADE_CHECKS_OUT)/results.txt
	@status=0; \
	for target in $(GRADE_CHECK_TARGETS); do \
	  echo "checks: ==== $$target"; \
	  $(MAKE) --no-print-directory $$target CHECKS_OUT=$(GRADE_CHECKS_OUT) || status=1; \
	done; \
	echo "checks: ==== summary"; \
	cat $(GRADE_CHECKS_OUT)/results.txt; \
	if grep -q ' FAIL ' $(GRADE_CHECKS_OUT)/results.txt; then status=1; fi; \
	if [ $$status -eq 0 ]; then echo "checks: PASS"; else echo "checks: FAIL"; fi; \
	exit $$status

endif
