# ============================================================================
# ci.mk : continuous-integration target and its steps
# ============================================================================

# ============================================================================
# Settings
# ============================================================================
CI_DIR      ?= build/ci
CI_THREADS  ?= 8
CI_LEVELS   := irc_tile irc_cluster
CI_STEPS    := synth function layout gate slack equiv early floorplan reset
CI_SIGNOFF  ?= signoff run
OPENROAD    ?= openroad
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(CI_THREADS)

# Last layout stage per level: both levels have routed, so both run
# through detailed routing to the finished layout that sign-off reads.
CI_STAGE_irc_tile    ?= route
CI_STAGE_irc_cluster ?= final

ci_stage_names := floorplan=2_floorplan place=3_place cts=4_cts route=5_route final=6_final
ci_stage_file   = $(patsubst $(1)=%,%,$(filter $(1)=%,$(ci_stage_names)))

# The tile's abstract comes from TILE_VIEW_STAGE, which may lie beyond the
# tile's CI stage, so the gate takes whichever of the two is later.
ci_last_irc_tile    = $(lastword $(sort $(call ci_stage_file,$(CI_STAGE_irc_tile)) $(TILE_VIEW_STAGE)))
ci_last_irc_cluster = $(call ci_stage_file,$(CI_STAGE_irc_cluster))

ci_drc_reports = $(if $(filter 5_route 6_final,$(ci_last_$(1))),build/$(1)/reports/5_route_drc.rpt) \
                 $(if $(filter 6_final,$(ci_last_$(1))),build/$(1)/reports/6_final_drc.rpt)

# Hardened blocks of each level
ci_block_lefs_irc_tile          :=
ci_block_lefs_irc_cluster       := build/irc_tile/abstract/irc_tile.lef
ci_block_liberty_ss_irc_tile    :=
ci_block_liberty_ss_irc_cluster := build/irc_tile/abstract/irc_tile_ss.lib
ci_block_liberty_ff_irc_tile    :=
ci_block_liberty_ff_irc_cluster := build/irc_tile/abstract/irc_tile_ff.lib

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# ============================================================================
# Whole run
# ============================================================================
# Every step runs, one after another, even after a failure, so that one run
# reports all of them. A step that depends on a failed one fails in turn.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps.txt
	@status=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: ==== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  line=$$(printf 'ci: %-10s %-4s %6d s' $$step $$verdict $$(( $$(date +%s) - start ))); \
	  echo "$$line"; echo "$$line" >> $(CI_DIR)/steps.txt; \
	done; \
	echo "ci: ==== summary"; cat $(CI_DIR)/steps.txt; \
	if [ $$status -eq 0 ]; then echo "ci: PASS"; else echo "ci: FAIL"; fi; \
	exit $$status

# ============================================================================
# 1. Platform and synthesis
# ============================================================================
ci-synth:
	@$(MAKE) --no-print-directory platform
	@$(MAKE) --no-print-directory synth-irc_tile
	@$(MAKE) --no-print-directory synth-irc_cluster

# ============================================================================
# 2. Function: design, bench and mutants
# ============================================================================
# ci_verdict: log file. Exit 0 and a last verdict of PASS, OPEN or
# PARTIAL pass; a crash without a verdict fails.
ci_verdict = verdict=$$(grep '^SIGNOFF ' $(1) | tail -n 1); \
  echo "ci: $(1): $${verdict:-no verdict}"; \
  case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) true ;; *) false ;; esac

ci-function:
	@mkdir -p $(CI_DIR)
	@status=0; \
	for level in $(CI_LEVELS); do \
	  case $$level in irc_tile) name=tile_function ;; *) name=cluster_function ;; esac; \
	  echo "ci: function of $$level"; \
	  $(CI_SIGNOFF) signoff/$$level.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(CI_DIR)/$$name > $(CI_DIR)/$$name.log 2>&1 || status=1; \
	  cat $(CI_DIR)/$$name.log; \
	  { $(call ci_verdict,$(CI_DIR)/$$name.log); } || status=1; \
	done; \
	exit $$status

# ============================================================================
# 3. Layout at full size
# ============================================================================
ci-layout:
	@echo "ci: irc_tile to $(CI_STAGE_irc_tile), its abstract, irc_cluster to $(CI_STAGE_irc_cluster)"
	@$(MAKE) --no-print-directory THREADS=$(CI_THREADS) irc_tile-$(CI_STAGE_irc_tile)
	@$(MAKE) --no-print-directory THREADS=$(CI_THREADS) irc_tile-abstract
	@$(MAKE) --no-print-directory THREADS=$(CI_THREADS) irc_cluster-$(CI_STAGE_irc_cluster)

# ============================================================================
# 4. Layout gate
# ============================================================================
# ci_gate_rules: level
define ci_gate_rules
.PHONY: ci-gate-$(1)
ci-gate-$(1):
	@mkdir -p $(CI_DIR)
	@echo "ci: gate of $(1) on $$(ci_last_$(1))"
	@GATE_LEVEL=$(1) GATE_DEF=build/$(1)/$$(ci_last_$(1)).def GATE_STAGE=$$(ci_last_$(1)) \
	GATE_SDC=constraints/$(1)_func.sdc GATE_PENDING=$(CI_PENDING) PLATFORM_DIR=$(PLATFORM_DIR) \
	GATE_DRC_REPORTS="$$(strip $$(call ci_drc_reports,$(1)))" GATE_LEFS="$(ci_block_lefs_$(1))" \
	GATE_LIBERTY_SS="$(ci_block_liberty_ss_$(1))" GATE_LIBERTY_FF="$(ci_block_liberty_ff_$(1))" \
	GATE_ASYNC_INPUTS="$$(call ci_async_inputs,$(1))" \
	$(OPENROAD_RUN) scripts/ci_gate.tcl > $(CI_DIR)/gate_$(1).log 2>&1; \
	status=$$$$?; \
	sed -n '/^Layout gate/,$$$$p' $(CI_DIR)/gate_$(1).log | grep -E '^(Layout gate|  [a-zA-Z_]+ +(pass|pending|FAIL) |CHECK |error:)'; \
	grep -q '^CHECK ci_gate_$(1) PASS' $(CI_DIR)/gate_$(1).log && [ $$$$status -eq 0 ]
endef

CI_PENDING ?= signoff/pending

# Reset inputs that the design file calls asynchronous
ci_async_inputs = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(r["port"] for r in [d["reset"]] + d.get("more_resets", []) if not r["sync"]))' designs/$(1).json)

ci-gate:
	@status=0; \
	for level in $(CI_LEVELS); do \
	  $(MAKE) --no-print-directory ci-gate-$$level || status=1; \
	done; \
	exit $$status

$(foreach level,$(CI_LEVELS),$(eval $(call ci_gate_rules,$(level))))

# ============================================================================
# Slack, by the sign-off command's own check
# ============================================================================
ci-slack:
	@mkdir -p $(CI_DIR)
	@status=0; \
	for level in $(CI_LEVELS); do \
	  echo "ci: slack of $$level"; \
	  $(CI_SIGNOFF) signoff/$$level.toml -j $(CI_THREADS) --only slack \
	    --out $(CI_DIR)/$${level}_slack > $(CI_DIR)/$${level}_slack.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|OPEN|N/A) |^ +fail |^SIGNOFF' $(CI_DIR)/$${level}_slack.log; \
	  { $(call ci_verdict,$(CI_DIR)/$${level}_slack.log); } || status=1; \
	done; \
	exit $$status

# ============================================================================
# 5. Equivalence of the last netlist with the RTL
# ============================================================================
ci-equiv:
	@status=0; \
	$(MAKE) --no-print-directory equiv-irc_tile || status=1; \
	$(MAKE) --no-print-directory equiv-irc_cluster || status=1; \
	exit $$status

# ============================================================================
# 6. Early sign-off on the placed layouts
# ============================================================================
ci-early:
	@mkdir -p $(CI_DIR)
	@status=0; \
	for level in $(CI_LEVELS); do \
	  echo "ci: early sign-off of $$level on build/$$level/3_place.def"; \
	  $(CI_SIGNOFF) signoff/$$level.toml -j $(CI_THREADS) --early build/$$level/3_place.def \
	    --out $(CI_DIR)/$${level}_early > $(CI_DIR)/$${level}_early.log 2>&1 || status=1; \
	  cat $(CI_DIR)/$${level}_early.log; \
	  { $(call ci_verdict,$(CI_DIR)/$${level}_early.log); } || status=1; \
	done; \
	exit $$status

# ============================================================================
# 7. Floorplan, scan and reset checks
# ============================================================================
ci-floorplan:
	@mkdir -p $(CI_DIR)
	@status=0; \
	for level in $(CI_LEVELS); do \
	  lefs=; [ $$level = irc_cluster ] && lefs=$(ci_block_lefs_irc_cluster); \
	  CHECK_DEF=build/$$level/3_place.def PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEFS="$$lefs" \
	    $(OPENROAD_RUN) scripts/checks/floorplan_check.tcl > $(CI_DIR)/floorplan_$$level.log 2>&1 || status=1; \
	  sed -n '/^Floorplan check/,$$p' $(CI_DIR)/floorplan_$$level.log | grep -E '^(Floorplan|  [a-z_0-9A-Z]+ |CHECK |error:)'; \
	  grep -q '^CHECK floorplan_.* PASS' $(CI_DIR)/floorplan_$$level.log || status=1; \
	done; \
	exit $$status

ci-reset:
	@$(MAKE) --no-print-directory check-reset-x
