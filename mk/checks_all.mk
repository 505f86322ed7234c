# ============================================================================
# checks_all.mk : project target checks and the whole sign-off run
# ============================================================================

ifndef CHECKS_ALL_MK_INCLUDED
CHECKS_ALL_MK_INCLUDED := 1

# ============================================================================
# Settings
# ============================================================================
CHECKS_OUT      ?= build/checks/final
CHECKS_PLATFORM ?= build/platform/asap7
CHECKS_THREADS  ?= 4
CHECKS_TIMER    ?= $(or $(OPENROAD),openroad) -exit -no_init -threads $(CHECKS_THREADS)

# The layout tool reads the five parasitics files of the flat cluster in
# about a minute, where openroad takes several.
CLOCK_TIMER     ?= $(or $(PNR),openroad -no_init) -exit

TILE_LEF         := build/irc_tile/abstract/irc_tile.lef
TILE_NETLIST     := build/irc_tile/6_final.v
TILE_SPEF        := build/irc_tile/6_final.spef
CLUSTER_NETLIST  := build/irc_cluster/6_final.v
CLUSTER_SPEF     := build/irc_cluster/6_final.spef
TILE_INSTANCES   := u_tile0 u_tile1 u_tile2 u_tile3
CHECK_LEVELS     := irc_tile irc_cluster
CHECK_STAGES     := 3_place 6_final

check_lefs_irc_tile    :=
check_lefs_irc_cluster := $(TILE_LEF)

# check_verdict: name of the check, log file, exit status variable.
# The CHECK line is renamed after the check and kept in the results; a log
# without a passing CHECK line fails, whatever the exit status. It is only
# used inside rules made by eval, hence the doubled dollars.
define check_verdict
	line=$$$$(grep '^CHECK ' $(2) | tail -n 1); \
	set -- $$$${line:-CHECK $(1) FAIL no-result 0}; \
	line="CHECK $(1) $$$$3 $$$$4 $$$$5"; \
	[ $$$$$(3) -eq 0 ] || line="CHECK $(1) FAIL $$$$4 $$$$5"; \
	echo "$$$$line"; echo "$$$$line" >> $(CHECKS_OUT)/results.txt; \
	case "$$$$line" in "CHECK $(1) PASS "*) true ;; *) false ;; esac
endef

# ============================================================================
# Floorplan, scan structure and channels
# ============================================================================
# floorplan_rules: level, stage
define floorplan_rules
.PHONY: checks-floorplan-$(1)-$(2)
checks-floorplan-$(1)-$(2):
	@mkdir -p $(CHECKS_OUT)
	@CHECK_DEF=build/$(1)/$(2).def PLATFORM_DIR=$(CHECKS_PLATFORM) CHECK_LEFS="$(check_lefs_$(1))" \
	$(CHECKS_TIMER) scripts/checks/floorplan_check.tcl > $(CHECKS_OUT)/floorplan_$(1)_$(2).log 2>&1; \
	status=$$$$?; \
	sed -n '/^Floorplan check/,$$$$p' $(CHECKS_OUT)/floorplan_$(1)_$(2).log | grep -E '^(Floorplan|  [a-z])'; \
	grep '^error:' $(CHECKS_OUT)/floorplan_$(1)_$(2).log; \
	$(call check_verdict,floorplan_$(1)_$(2),$(CHECKS_OUT)/floorplan_$(1)_$(2).log,status)
endef

$(foreach level,$(CHECK_LEVELS),$(foreach stage,$(CHECK_STAGES),$(eval $(call floorplan_rules,$(level),$(stage)))))

# The channel items come from the floorplan check of the routed cluster.
CHANNEL_LIMIT_UM := 12.0
CHANNEL_DEF      ?= build/irc_cluster/6_final.def

.PHONY: checks-channel
checks-channel:
	@mkdir -p $(CHECKS_OUT)
	@CHECK_DEF=$(CHANNEL_DEF) PLATFORM_DIR=$(CHECKS_PLATFORM) CHECK_LEFS="$(TILE_LEF)" \
	$(CHECKS_TIMER) scripts/checks/floorplan_check.tcl > $(CHECKS_OUT)/channel.log 2>&1; \
	grep '^  tile_channel_' $(CHECKS_OUT)/channel.log; \
	widest=$$(awk '/^  tile_channel_/ { if ($$3 > widest) widest = $$3; count++ } \
	  END { if (count == 2) print widest }' $(CHECKS_OUT)/channel.log); \
	if [ -z "$$widest" ]; then \
	  line="CHECK channel_width FAIL no-result $(CHANNEL_LIMIT_UM)"; \
	elif grep -q '^  tile_channel_.* FAIL ' $(CHECKS_OUT)/channel.log; then \
	  line="CHECK channel_width FAIL $$widest $(CHANNEL_LIMIT_UM)"; \
	else \
	  line="CHECK channel_width PASS $$widest $(CHANNEL_LIMIT_UM)"; \
	fi; \
	echo "$$line"; echo "$$line" >> $(CHECKS_OUT)/results.txt; \
	case "$$line" in *" PASS "*) true ;; *) false ;; esac

# ============================================================================
# Clock insertion and skew on the routed netlists
# ============================================================================
check_netlist_irc_tile    := $(TILE_NETLIST)
check_spef_irc_tile       := $(TILE_SPEF)
check_netlist_irc_cluster := $(TILE_NETLIST) $(CLUSTER_NETLIST)
check_spef_irc_cluster    := $(CLUSTER_SPEF) $(foreach tile,$(TILE_INSTANCES),$(tile)=$(TILE_SPEF))

define clock_rules
.PHONY: checks-clock-$(1)
checks-clock-$(1):
	@mkdir -p $(CHECKS_OUT)
	@CHECK_NETLIST="$(check_netlist_$(1))" CHECK_SPEF="$(check_spef_$(1))" CHECK_LEVEL=$(1) \
	PLATFORM_DIR=$(CHECKS_PLATFORM) \
	$(CLOCK_TIMER) scripts/checks/clock_check.tcl > $(CHECKS_OUT)/clock_$(1).log 2>&1; \
	status=$$$$?; \
	grep -E '^(Clock check|  [a-z]|error:)' $(CHECKS_OUT)/clock_$(1).log; \
	$(call check_verdict,clock_$(1),$(CHECKS_OUT)/clock_$(1).log,status)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call clock_rules,$(level))))

# ============================================================================
# Threshold voltage mix
# ============================================================================
define vt_rules
.PHONY: checks-vt-$(1)
checks-vt-$(1):
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/checks/vt_check.py build/$(1)/6_final.def > $(CHECKS_OUT)/vt_$(1).log 2>&1; \
	status=$$$$?; \
	grep -v '^CHECK ' $(CHECKS_OUT)/vt_$(1).log; \
	$(call check_verdict,vt_slvt_$(1),$(CHECKS_OUT)/vt_$(1).log,status)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call vt_rules,$(level))))

# ============================================================================
# Withdrawn macro
# ============================================================================
NO_256X64_INPUTS := $(TILE_NETLIST) $(CLUSTER_NETLIST) build/irc_tile/6_final.def \
  build/irc_cluster/6_final.def $(CHECKS_PLATFORM)

.PHONY: checks-no-256x64
checks-no-256x64:
	@mkdir -p $(CHECKS_OUT)
	@scripts/check_no_256x64.sh $(NO_256X64_INPUTS) > $(CHECKS_OUT)/no_256x64.log 2>&1; \
	status=$$?; \
	tail -n 3 $(CHECKS_OUT)/no_256x64.log; \
	if [ $$status -eq 0 ]; then line="CHECK no_256x64 PASS 0 0"; \
	else line="CHECK no_256x64 FAIL $$(grep -c fakeram_256x64 $(CHECKS_OUT)/no_256x64.log) 0"; fi; \
	echo "$$line"; echo "$$line" >> $(CHECKS_OUT)/results.txt; \
	[ $$status -eq 0 ]

# ============================================================================
# Simulations and flat timing
# ============================================================================
# The cluster netlist holds the tiles as black boxes: its run shifts the
# top's four chains and traces the 32 tile chains from each cluster port to
# the tile pin and back. The tile's run shifts those eight chains inside,
# and the flat run shifts all 36 through the cluster with the tile netlist.
define simulation_check
	@mkdir -p $(CHECKS_OUT)
	@$(MAKE) --no-print-directory $(2) > $(CHECKS_OUT)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(chain |links=|scan_shift:|FLAT |CHECK |ERROR|  )' $(CHECKS_OUT)/$(1).log; \
	grep '^CHECK ' $(CHECKS_OUT)/$(1).log >> $(CHECKS_OUT)/results.txt; \
	grep -q '^CHECK ' $(CHECKS_OUT)/$(1).log || echo "CHECK $(1) FAIL no-result 0" | tee -a $(CHECKS_OUT)/results.txt; \
	[ $$status -eq 0 ] && ! grep -q '^CHECK .* FAIL ' $(CHECKS_OUT)/$(1).log
endef

.PHONY: checks-reset-x checks-scan-irc_tile checks-scan-irc_cluster checks-scan-flat checks-flat
checks-reset-x:
	$(call simulation_check,reset_x,check-reset-x)

checks-scan-irc_tile:
	$(call simulation_check,scan_irc_tile,check-scan-shift SCAN_NETLIST=$(TILE_NETLIST) SCAN_TOP=irc_tile SCAN_NAME=irc_tile)

checks-scan-irc_cluster:
	$(call simulation_check,scan_irc_cluster,check-scan-shift SCAN_NETLIST=$(CLUSTER_NETLIST) SCAN_TOP=irc_cluster SCAN_NAME=irc_cluster)

checks-scan-flat:
	$(call simulation_check,scan_flat,check-scan-shift SCAN_NETLIST="$(TILE_NETLIST) $(CLUSTER_NETLIST)" SCAN_TOP=irc_cluster SCAN_NAME=irc_cluster_flat)

checks-flat:
	$(call simulation_check,flat,flat-timing)

# ============================================================================
# Cluster drop with the tiles' current spread along their supply pins
# ============================================================================
# The sign-off command's drop analysis draws each tile's current at the
# centres of its supply pin shapes. This check repeats the analysis of the
# cluster's grid with the same power, resistances and feed points, and each
# tile pin cut into pieces of one M5 pitch, where the tile's via stacks take
# the current down (scripts/checks/top_ir.tcl). Instance power comes from the
# cluster's sign-off power check, the tile's power from the tile's own run and
# the SRAM figures from the cluster's configuration. TOP_IR_SPLIT_UM = 0 keeps
# the pins whole and gives the sign-off command's figure.
TOP_IR_RUN      ?= build/signoff/irc_cluster
TOP_IR_TILE_RUN ?= build/signoff/irc_tile
TOP_IR_SPLIT_UM ?= 5.4
TOP_IR_LIMIT    ?= 2.0
TOP_IR_DEF      ?= build/irc_cluster/6_final.def
TOP_IR_CONFIG   ?= signoff/irc_cluster.toml

.PHONY: checks-top-ir
checks-top-ir:
	@mkdir -p $(CHECKS_OUT)/top_ir
	@macro_mw=$$(python3 -c 'import json, sys, tomllib; \
	  tile = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	  tile = tile["value"] if isinstance(tile, dict) else tile; \
	  sram = tomllib.load(open(sys.argv[2], "rb"))["power"]["macro_mw"]; \
	  print(" ".join(["%s=%s" % kv for kv in sram.items()] + ["irc_tile=%s" % tile]))' \
	  $(TOP_IR_TILE_RUN)/report.json $(TOP_IR_CONFIG) 2> $(CHECKS_OUT)/top_ir.log); \
	PLATFORM_DIR=$(CHECKS_PLATFORM) CHECK_DEF=$(TOP_IR_DEF) TILE_LEF=$(TILE_LEF) \
	POWER_TSV=$(TOP_IR_RUN)/power/instances.tsv MACRO_MW="$$macro_mw" \
	SOURCES_TOML=signoff/irc_cluster.bumps.toml SPLIT_UM=$(TOP_IR_SPLIT_UM) OUT_DIR=$(CHECKS_OUT)/top_ir \
	VOLTS=0.7 LIMIT_PCT=$(TOP_IR_LIMIT) \
	$(CHECKS_TIMER) scripts/checks/top_ir.tcl >> $(CHECKS_OUT)/top_ir.log 2>&1; \
	status=$$?; \
	grep -E '^(tile supply|sheet|power:|note:|V[DS][DS]:|  drop|error:)' $(CHECKS_OUT)/top_ir.log; \
	line=$$(grep '^CHECK ' $(CHECKS_OUT)/top_ir.log | tail -n 1); \
	set -- $${line:-CHECK top_ir FAIL no-result 0}; \
	line="CHECK top_ir $$3 $$4 $$5"; \
	[ $$status -eq 0 ] || line="CHECK top_ir FAIL $$4 $$5"; \
	echo "$$line"; echo "$$line" >> $(CHECKS_OUT)/results.txt; \
	case "$$line" in "CHECK top_ir PASS "*) true ;; *) false ;; esac

# ============================================================================
# All checks
# ============================================================================
# Every check runs, even after a failure. Each prints one CHECK line or
# more, and a check that printed none counts as failed.
CHECK_TARGETS := $(foreach level,$(CHECK_LEVELS),$(foreach stage,$(CHECK_STAGES),checks-floorplan-$(level)-$(stage))) \
  checks-channel $(addprefix checks-clock-,$(CHECK_LEVELS)) $(addprefix checks-vt-,$(CHECK_LEVELS)) \
  checks-no-256x64 checks-reset-x checks-scan-irc_tile checks-scan-irc_cluster checks-scan-flat checks-flat \
  checks-top-ir

.PHONY: checks
checks:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/results.txt
	@status=0; \
	for target in $(CHECK_TARGETS); do \
	  echo "checks: ==== $$target"; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	echo "checks: ==== summary"; \
	cat $(CHECKS_OUT)/results.txt; \
	if grep -q ' FAIL ' $(CHECKS_OUT)/results.txt; then status=1; fi; \
	if [ $$status -eq 0 ]; then echo "checks: PASS"; else echo "checks: FAIL"; fi; \
	exit $$status

# ============================================================================
# Checks on bad inputs
# ============================================================================
# Each target check runs once on an input made faulty on purpose (a turned
# macro, a wide channel, a wide cluster, a late macro clock, a moved clock
# buffer, SLVT cells, a 256x64 macro, a register out of reset, a cut chain, a
# scan enable tied low, a fast clock, tile pins left whole) and must fail on
# it. The hand-off's own checks follow: a timing view with a shifted arc, one
# with a late output, the cluster's func view in the shift check, and a
# delivered SDC with a moved reference pin.
.PHONY: checks-faults
checks-faults:
	CHECKS_PLATFORM=$(CHECKS_PLATFORM) CHECKS_TIMER="$(CHECKS_TIMER)" scripts/checks/faults.sh build/checks/faults
	$(MAKE) --no-print-directory handoff-check-fault

# ============================================================================
# Whole sign-off
# ============================================================================
# Both levels, the ECO, the grade's levels and the fix are rebuilt first, then each
# gets its own full run, one after the other because a whole run fills most of the memory. The runs write to
# the command's own folders, where the cluster's levels check finds the
# tile's run and the drop check finds both. Only SIGNOFF PASS counts; an open
# or partial verdict fails the target.
SIGNOFF_CMD   ?= signoff run
SIGNOFF_JOBS  ?= 4
SIGNOFF_OUT   ?= build/signoff
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, to be committed
SIGNOFF_FLAGS ?=

.PHONY: signoff
SIGNOFF_LEVELS := $(CHECK_LEVELS) irc_cluster_eco1 irc_tile_1250 irc_cluster_1250 irc_cluster_1250_eco2

signoff:
	$(MAKE) --no-print-directory irc_tile-final irc_tile-abstract irc_cluster-final eco-final eco-abstract \
	  irc_tile_1250-final irc_tile_1250-abstract irc_cluster_1250-final irc_cluster_1250-abstract eco2
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: ==== $$level"; \
	  $(SIGNOFF_CMD) signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level \
	    > $(SIGNOFF_OUT)/$$level.log 2>&1 || status=1; \
	  verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT)/$$level.log | tail -n 1); \
	  echo "signoff: $$level: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	$(MAKE) --no-print-directory checks TOP_IR_RUN=$(SIGNOFF_OUT)/irc_cluster \
	  TOP_IR_TILE_RUN=$(SIGNOFF_OUT)/irc_tile || status=1; \
	$(MAKE) --no-print-directory checks-eco ECO_SIGNOFF_OUT=$(SIGNOFF_OUT)/irc_cluster_eco1 \
	  TOP_IR_TILE_RUN=$(SIGNOFF_OUT)/irc_tile || status=1; \
	$(MAKE) --no-print-directory checks-grade GRADE_SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory checks-grade-eco2 GRADE_SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: PASS"; else echo "signoff: FAIL"; fi; \
	exit $$status

endif
