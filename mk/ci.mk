# ============================================================================
# ci.mk : continuous-integration target and its steps
# ============================================================================

# ============================================================================
# Settings
# ============================================================================
CI_DIR      ?= build/ci
CI_LEVELS   := irc_tile irc_cluster
CI_GRADE_LEVELS := irc_tile_1250 irc_cluster_1250
CI_SIGNOFF  ?= signoff run
OPENROAD    ?= openroad

# The layout runs at the thread count that every layout is made with, so
# that CI reproduces it exactly. Steps that run beside it take fewer threads,
# and at most CI_JOBS steps run at once on the machine's 15 cores.
CI_THREADS      ?= 8
CI_STEP_THREADS ?= 4
CI_JOBS         ?= 5
OPENROAD_RUN     = $(OPENROAD) -exit -no_init -threads $(CI_STEP_THREADS)

# Steps and the steps each one needs
CI_STEPS := synth $(addprefix function-,$(CI_LEVELS)) layout $(addprefix gate-,$(CI_LEVELS)) \
  $(addprefix slack-,$(CI_LEVELS)) equiv $(addprefix early-,$(CI_LEVELS)) floorplan reset \
  eco-function eco-layout eco-gate eco-slack eco-early eco-equiv \
  grade-synth grade-layout $(addprefix gate-,$(CI_GRADE_LEVELS)) $(addprefix slack-,$(CI_GRADE_LEVELS)) \
  $(addprefix early-,$(CI_GRADE_LEVELS)) grade-equiv grade-floorplan \
  eco2-function eco2-layout eco2-gate eco2-slack eco2-early eco2-equiv
ci_needs_synth    :=
ci_needs_layout   := synth
ci_needs_equiv    := layout
ci_needs_floorplan := layout
ci_needs_reset    :=
ci_needs_eco-function := synth
ci_needs_eco-layout   := layout
ci_needs_eco-gate     := eco-layout
ci_needs_eco-slack    := eco-layout
ci_needs_eco-early    := eco-layout
ci_needs_eco-equiv    := eco-layout
$(foreach level,$(CI_LEVELS),$(eval ci_needs_function-$(level) := synth))
$(foreach level,$(CI_LEVELS),$(eval ci_needs_gate-$(level) := layout))
$(foreach level,$(CI_LEVELS),$(eval ci_needs_slack-$(level) := layout))
$(foreach level,$(CI_LEVELS),$(eval ci_needs_early-$(level) := layout))
ci_needs_grade-synth     := synth
ci_needs_grade-layout    := grade-synth
ci_needs_grade-equiv     := grade-layout
ci_needs_grade-floorplan := grade-layout
ci_needs_eco2-function := synth
ci_needs_eco2-layout   := grade-layout
ci_needs_eco2-gate     := eco2-layout
ci_needs_eco2-slack    := eco2-layout
ci_needs_eco2-early    := eco2-layout
ci_needs_eco2-equiv    := eco2-layout
$(foreach level,$(CI_GRADE_LEVELS),$(eval ci_needs_gate-$(level) := grade-layout))
$(foreach level,$(CI_GRADE_LEVELS),$(eval ci_needs_slack-$(level) := grade-layout))
$(foreach level,$(CI_GRADE_LEVELS),$(eval ci_needs_early-$(level) := grade-layout))

# Last layout stage per level: both levels have routed, so both run
# through detailed routing to the finished layout that sign-off reads.
CI_STAGE_irc_tile    ?= route
CI_STAGE_irc_cluster ?= final
CI_STAGE_irc_tile_1250    ?= route
CI_STAGE_irc_cluster_1250 ?= final

ci_stage_names := floorplan=2_floorplan place=3_place cts=4_cts route=5_route final=6_final
ci_stage_file   = $(patsubst $(1)=%,%,$(filter $(1)=%,$(ci_stage_names)))

# The tile's abstract comes from TILE_VIEW_STAGE, which may lie beyond the
# tile's CI stage, so the gate takes whichever of the two is later.
ci_last_irc_tile    = $(lastword $(sort $(call ci_stage_file,$(CI_STAGE_irc_tile)) $(TILE_VIEW_STAGE)))
ci_last_irc_cluster = $(call ci_stage_file,$(CI_STAGE_irc_cluster))
ci_last_irc_tile_1250    = $(lastword $(sort $(call ci_stage_file,$(CI_STAGE_irc_tile_1250)) $(TILE_VIEW_STAGE)))
ci_last_irc_cluster_1250 = $(call ci_stage_file,$(CI_STAGE_irc_cluster_1250))

ci_drc_reports = $(if $(filter 5_route 6_final,$(ci_last_$(1))),build/$(1)/reports/5_route_drc.rpt) \
                 $(if $(filter 6_final,$(ci_last_$(1))),build/$(1)/reports/6_final_drc.rpt)

# Hardened blocks of each level
ci_block_lefs_irc_tile          :=
ci_block_lefs_irc_cluster       := build/irc_tile/abstract/irc_tile.lef
ci_block_liberty_ss_irc_tile    :=
ci_block_liberty_ss_irc_cluster := build/irc_tile/abstract/irc_tile_ss.lib
ci_block_liberty_ff_irc_tile    :=
ci_block_liberty_ff_irc_cluster := build/irc_tile/abstract/irc_tile_ff.lib
ci_block_lefs_irc_tile_1250          :=
ci_block_lefs_irc_cluster_1250       := build/irc_tile_1250/abstract/irc_tile.lef
ci_block_liberty_ss_irc_tile_1250    :=
ci_block_liberty_ss_irc_cluster_1250 := build/irc_tile_1250/abstract/irc_tile_ss.lib
ci_block_liberty_ff_irc_tile_1250    :=
ci_block_liberty_ff_irc_cluster_1250 := build/irc_tile_1250/abstract/irc_tile_ff.lib

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# ============================================================================
# Whole run
# ============================================================================
# Every step runs, even after a failure, so that one run reports all of
# them; independent steps run side by side. A step whose needed step failed
# fails in turn without running. Each step's output is kept in its log and
# printed when it ends.
CI_STEP_DIR := $(CI_DIR)/steps

# ci_step_rules: step
define ci_step_rules
$(CI_STEP_DIR)/$(1).verdict: $(addprefix $(CI_STEP_DIR)/,$(addsuffix .verdict,$(ci_needs_$(1))))
	@mkdir -p $(CI_STEP_DIR)
	@start=$$$$(date +%s); \
	if grep -qs FAIL $$(filter %.verdict,$$^) /dev/null; then \
	  echo "needs $(ci_needs_$(1)), which failed" > $(CI_STEP_DIR)/$(1).log; verdict=FAIL; \
	elif $$(MAKE) --no-print-directory ci-$(1) > $(CI_STEP_DIR)/$(1).log 2>&1; then verdict=PASS; \
	else verdict=FAIL; fi; \
	line=$$$$(printf 'ci: %-20s %-4s %6d s' $(1) $$$$verdict $$$$(( $$$$(date +%s) - start ))); \
	{ echo "ci: ==== $(1)"; cat $(CI_STEP_DIR)/$(1).log; echo "$$$$line"; } ; \
	echo "$$$$line" > $$@
endef

$(foreach step,$(CI_STEPS),$(eval $(call ci_step_rules,$(step))))

.PHONY: ci ci-steps
ci:
	@rm -rf $(CI_STEP_DIR)
	@mkdir -p $(CI_STEP_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-steps; \
	echo "ci: ==== summary"; \
	status=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_STEP_DIR)/$$step.verdict ]; then cat $(CI_STEP_DIR)/$$step.verdict; \
	  else printf 'ci: %-20s FAIL no verdict\n' $$step; status=1; fi; \
	done; \
	if cat $(CI_STEP_DIR)/*.verdict | grep -q FAIL; then status=1; fi; \
	echo "ci: wall time $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "ci: PASS"; else echo "ci: FAIL"; fi; \
	exit $$status

ci-steps: $(addprefix $(CI_STEP_DIR)/,$(addsuffix .verdict,$(CI_STEPS)))

# ============================================================================
# 1. Platform and synthesis
# ============================================================================
ci-synth:
	@$(MAKE) --no-print-directory platform
	@$(MAKE) --no-print-directory synth-irc_tile
	@$(MAKE) --no-print-directory synth-irc_cluster
	@$(MAKE) --no-print-directory eco-sources

# ============================================================================
# 2. Function: design, bench and mutants
# ============================================================================
# ci_verdict: log file. Exit 0 and a last verdict of PASS, OPEN or
# PARTIAL pass; a crash without a verdict fails.
ci_verdict = verdict=$$(grep '^SIGNOFF ' $(1) | tail -n 1); \
  echo "ci: $(1): $${verdict:-no verdict}"; \
  case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) true ;; *) false ;; esac

# ci_function_rules: level, output name
define ci_function_rules
.PHONY: ci-function-$(1)
ci-function-$(1):
	@mkdir -p $(CI_DIR)
	@echo "ci: function of $(1)"
	@$(CI_SIGNOFF) signoff/$(1).toml -j $(CI_STEP_THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/$(2) > $(CI_DIR)/$(2).log 2>&1; \
	status=$$$$?; \
	cat $(CI_DIR)/$(2).log; \
	{ $$(call ci_verdict,$(CI_DIR)/$(2).log); } && [ $$$$status -eq 0 ]
endef

$(eval $(call ci_function_rules,irc_tile,tile_function))
$(eval $(call ci_function_rules,irc_cluster,cluster_function))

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

$(foreach level,$(CI_LEVELS) $(CI_GRADE_LEVELS),$(eval $(call ci_gate_rules,$(level))))

# ============================================================================
# Slack, by the sign-off command's own check
# ============================================================================
define ci_slack_rules
.PHONY: ci-slack-$(1)
ci-slack-$(1):
	@mkdir -p $(CI_DIR)
	@echo "ci: slack of $(1)"
	@$(CI_SIGNOFF) signoff/$(1).toml -j $(CI_STEP_THREADS) --only slack \
	  --out $(CI_DIR)/$(1)_slack > $(CI_DIR)/$(1)_slack.log 2>&1; \
	status=$$$$?; \
	grep -E '^(PASS|FAIL|OPEN|N/A) |^ +fail |^SIGNOFF' $(CI_DIR)/$(1)_slack.log; \
	{ $$(call ci_verdict,$(CI_DIR)/$(1)_slack.log); } && [ $$$$status -eq 0 ]
endef

$(foreach level,$(CI_LEVELS) $(CI_GRADE_LEVELS),$(eval $(call ci_slack_rules,$(level))))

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
define ci_early_rules
.PHONY: ci-early-$(1)
ci-early-$(1):
	@mkdir -p $(CI_DIR)
	@echo "ci: early sign-off of $(1) on build/$(1)/3_place.def"
	@$(CI_SIGNOFF) signoff/$(1).toml -j $(CI_STEP_THREADS) --early build/$(1)/3_place.def \
	  --out $(CI_DIR)/$(1)_early > $(CI_DIR)/$(1)_early.log 2>&1; \
	status=$$$$?; \
	cat $(CI_DIR)/$(1)_early.log; \
	{ $$(call ci_verdict,$(CI_DIR)/$(1)_early.log); } && [ $$$$status -eq 0 ]
endef

$(foreach level,$(CI_LEVELS) $(CI_GRADE_LEVELS),$(eval $(call ci_early_rules,$(level))))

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

# ============================================================================
# 8. ECO of release 1.1 on the routed cluster
# ============================================================================
# The ECO runs on the cluster that the layout step routed, and is judged by
# the same gate, early run and equivalence check as the released levels.
CI_ECO_LEVEL := irc_cluster_eco1

.PHONY: ci-eco-function ci-eco-layout ci-eco-gate ci-eco-slack ci-eco-early ci-eco-equiv

ci-eco-function:
	@mkdir -p $(CI_DIR)
	@echo "ci: function of $(CI_ECO_LEVEL)"
	@$(CI_SIGNOFF) signoff/$(CI_ECO_LEVEL).toml -j $(CI_STEP_THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/eco_function > $(CI_DIR)/eco_function.log 2>&1; \
	status=$$?; \
	cat $(CI_DIR)/eco_function.log; \
	{ $(call ci_verdict,$(CI_DIR)/eco_function.log); } && [ $$status -eq 0 ]

ci-eco-layout:
	@echo "ci: $(CI_ECO_LEVEL) on build/irc_cluster/6_final.odb"
	@$(MAKE) --no-print-directory THREADS=$(CI_THREADS) eco-final
	@$(MAKE) --no-print-directory eco-frozen-check
	@cat build/$(CI_ECO_LEVEL)/patch.txt | sed -n '1,6p'
	@cat build/$(CI_ECO_LEVEL)/reports/eco_summary.txt | sed -n '1,4p'

ci-eco-gate:
	@mkdir -p $(CI_DIR)
	@echo "ci: gate of $(CI_ECO_LEVEL) on 6_final"
	@GATE_LEVEL=$(CI_ECO_LEVEL) GATE_DEF=build/$(CI_ECO_LEVEL)/6_final.def GATE_STAGE=6_final \
	GATE_SDC=constraints/$(CI_ECO_LEVEL)_func.sdc GATE_PENDING=$(CI_PENDING) PLATFORM_DIR=$(PLATFORM_DIR) \
	GATE_DRC_REPORTS="build/$(CI_ECO_LEVEL)/reports/eco_route_drc.rpt build/$(CI_ECO_LEVEL)/reports/6_final_drc.rpt" \
	GATE_LEFS="$(ci_block_lefs_irc_cluster)" GATE_LIBERTY_SS="$(ci_block_liberty_ss_irc_cluster)" \
	GATE_LIBERTY_FF="$(ci_block_liberty_ff_irc_cluster)" GATE_ASYNC_INPUTS="$(call ci_async_inputs,irc_cluster)" \
	$(OPENROAD_RUN) scripts/ci_gate.tcl > $(CI_DIR)/gate_$(CI_ECO_LEVEL).log 2>&1; \
	status=$$?; \
	sed -n '/^Layout gate/,$$p' $(CI_DIR)/gate_$(CI_ECO_LEVEL).log | grep -E '^(Layout gate|  [a-zA-Z_]+ +(pass|pending|FAIL) |CHECK |error:)'; \
	grep -q '^CHECK ci_gate_$(CI_ECO_LEVEL) PASS' $(CI_DIR)/gate_$(CI_ECO_LEVEL).log && [ $$status -eq 0 ]

ci-eco-slack:
	@mkdir -p $(CI_DIR)
	@echo "ci: slack of $(CI_ECO_LEVEL)"
	@$(CI_SIGNOFF) signoff/$(CI_ECO_LEVEL).toml -j $(CI_STEP_THREADS) --only slack \
	  --out $(CI_DIR)/eco_slack > $(CI_DIR)/eco_slack.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|OPEN|N/A) |^ +fail |^SIGNOFF' $(CI_DIR)/eco_slack.log; \
	{ $(call ci_verdict,$(CI_DIR)/eco_slack.log); } && [ $$status -eq 0 ]

ci-eco-early:
	@mkdir -p $(CI_DIR)
	@echo "ci: early sign-off of $(CI_ECO_LEVEL) on build/$(CI_ECO_LEVEL)/6_final.def"
	@$(CI_SIGNOFF) signoff/$(CI_ECO_LEVEL).toml -j $(CI_STEP_THREADS) --early build/$(CI_ECO_LEVEL)/6_final.def \
	  --out $(CI_DIR)/eco_early > $(CI_DIR)/eco_early.log 2>&1; \
	status=$$?; \
	cat $(CI_DIR)/eco_early.log; \
	{ $(call ci_verdict,$(CI_DIR)/eco_early.log); } && [ $$status -eq 0 ]

ci-eco-equiv:
	@$(MAKE) --no-print-directory equiv-$(CI_ECO_LEVEL)

# ============================================================================
# 9. Speed grade at 1.25 GHz
# ============================================================================
# The grade's levels build the released RTL and the ECO's patched cluster at
# 800 ps. Their function is that of the released levels and the ECO, which
# the function steps judge, so the grade is judged on its layouts: gate,
# slack, early run, equivalence and floorplan.
.PHONY: ci-grade-synth ci-grade-layout ci-grade-equiv ci-grade-floorplan

ci-grade-synth:
	@$(MAKE) --no-print-directory synth-irc_tile_1250
	@$(MAKE) --no-print-directory synth-irc_cluster_1250

ci-grade-layout:
	@echo "ci: irc_tile_1250 to $(CI_STAGE_irc_tile_1250), its abstract, irc_cluster_1250 to $(CI_STAGE_irc_cluster_1250)"
	@$(MAKE) --no-print-directory THREADS=$(CI_THREADS) irc_tile_1250-$(CI_STAGE_irc_tile_1250)
	@$(MAKE) --no-print-directory THREADS=$(CI_THREADS) irc_tile_1250-abstract
	@$(MAKE) --no-print-directory THREADS=$(CI_THREADS) irc_cluster_1250-$(CI_STAGE_irc_cluster_1250)

ci-grade-equiv:
	@status=0; \
	$(MAKE) --no-print-directory equiv-irc_tile_1250 || status=1; \
	$(MAKE) --no-print-directory equiv-irc_cluster_1250 || status=1; \
	exit $$status

ci-grade-floorplan:
	@mkdir -p $(CI_DIR)
	@status=0; \
	for level in $(CI_GRADE_LEVELS); do \
	  lefs=; [ $$level = irc_cluster_1250 ] && lefs=$(ci_block_lefs_irc_cluster_1250); \
	  CHECK_DEF=build/$$level/3_place.def PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEFS="$$lefs" \
	    $(OPENROAD_RUN) scripts/checks/floorplan_check.tcl > $(CI_DIR)/floorplan_$$level.log 2>&1 || status=1; \
	  sed -n '/^Floorplan check/,$$p' $(CI_DIR)/floorplan_$$level.log | grep -E '^(Floorplan|  [a-z_0-9A-Z]+ |CHECK |error:)'; \
	  grep -q '^CHECK floorplan_.* PASS' $(CI_DIR)/floorplan_$$level.log || status=1; \
	done; \
	exit $$status

# ============================================================================
# 10. Metal-only fix of the grade's cluster
# ============================================================================
# The fix runs on the base that the grade's layout step routed, and is
# judged as the ECO of release 1.1 is: the function of its patched RTL, its
# layout gate, slack, early run and equivalence. The directed saturation run
# of the patched RTL goes with the function step.
CI_ECO2_LEVEL := irc_cluster_1250_eco2

.PHONY: ci-eco2-function ci-eco2-layout ci-eco2-gate ci-eco2-slack ci-eco2-early ci-eco2-equiv

ci-eco2-function:
	@mkdir -p $(CI_DIR)
	@echo "ci: function of $(CI_ECO2_LEVEL)"
	@$(MAKE) --no-print-directory eco2-sources
	@$(CI_SIGNOFF) signoff/$(CI_ECO2_LEVEL).toml -j $(CI_STEP_THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/eco2_function > $(CI_DIR)/eco2_function.log 2>&1; \
	status=$$?; \
	cat $(CI_DIR)/eco2_function.log; \
	{ $(call ci_verdict,$(CI_DIR)/eco2_function.log); } && [ $$status -eq 0 ]
	@$(MAKE) --no-print-directory checks-saturation-rtl

ci-eco2-layout:
	@echo "ci: $(CI_ECO2_LEVEL) on build/irc_cluster_1250/6_final.odb"
	@$(MAKE) --no-print-directory synth-$(CI_ECO2_LEVEL)
	@$(MAKE) --no-print-directory THREADS=$(CI_THREADS) eco2-final
	@sed -n '1,3p;/^Nets wired again/p' build/$(CI_ECO2_LEVEL)/spare_map.txt
	@cat build/$(CI_ECO2_LEVEL)/logs/splice.log

ci-eco2-gate:
	@mkdir -p $(CI_DIR)
	@echo "ci: gate of $(CI_ECO2_LEVEL) on 6_final"
	@GATE_LEVEL=$(CI_ECO2_LEVEL) GATE_DEF=build/$(CI_ECO2_LEVEL)/6_final.def GATE_STAGE=6_final \
	GATE_SDC=constraints/irc_cluster_1250_func.sdc GATE_PENDING=$(CI_PENDING) PLATFORM_DIR=$(PLATFORM_DIR) \
	GATE_DRC_REPORTS="build/$(CI_ECO2_LEVEL)/reports/eco2_route_drc.rpt build/$(CI_ECO2_LEVEL)/reports/6_final_drc.rpt" \
	GATE_LEFS="$(ci_block_lefs_irc_cluster_1250)" GATE_LIBERTY_SS="$(ci_block_liberty_ss_irc_cluster_1250)" \
	GATE_LIBERTY_FF="$(ci_block_liberty_ff_irc_cluster_1250)" GATE_ASYNC_INPUTS="$(call ci_async_inputs,irc_cluster_1250)" \
	$(OPENROAD_RUN) scripts/ci_gate.tcl > $(CI_DIR)/gate_$(CI_ECO2_LEVEL).log 2>&1; \
	status=$$?; \
	sed -n '/^Layout gate/,$$p' $(CI_DIR)/gate_$(CI_ECO2_LEVEL).log | grep -E '^(Layout gate|  [a-zA-Z_]+ +(pass|pending|FAIL) |CHECK |error:)'; \
	grep -q '^CHECK ci_gate_$(CI_ECO2_LEVEL) PASS' $(CI_DIR)/gate_$(CI_ECO2_LEVEL).log && [ $$status -eq 0 ]

ci-eco2-slack:
	@mkdir -p $(CI_DIR)
	@echo "ci: slack of $(CI_ECO2_LEVEL)"
	@$(CI_SIGNOFF) signoff/$(CI_ECO2_LEVEL).toml -j $(CI_STEP_THREADS) --only slack \
	  --out $(CI_DIR)/eco2_slack > $(CI_DIR)/eco2_slack.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|OPEN|N/A) |^ +fail |^SIGNOFF' $(CI_DIR)/eco2_slack.log; \
	{ $(call ci_verdict,$(CI_DIR)/eco2_slack.log); } && [ $$status -eq 0 ]

ci-eco2-early:
	@mkdir -p $(CI_DIR)
	@echo "ci: early sign-off of $(CI_ECO2_LEVEL) on build/$(CI_ECO2_LEVEL)/6_final.def"
	@$(CI_SIGNOFF) signoff/$(CI_ECO2_LEVEL).toml -j $(CI_STEP_THREADS) --early build/$(CI_ECO2_LEVEL)/6_final.def \
	  --out $(CI_DIR)/eco2_early > $(CI_DIR)/eco2_early.log 2>&1; \
	status=$$?; \
	cat $(CI_DIR)/eco2_early.log; \
	{ $(call ci_verdict,$(CI_DIR)/eco2_early.log); } && [ $$status -eq 0 ]

ci-eco2-equiv:
	@$(MAKE) --no-print-directory equiv-$(CI_ECO2_LEVEL)
