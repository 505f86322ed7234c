# ============================================================================
# handoff.mk : hand-off views, manifest and timing model check
# ============================================================================

ifndef HANDOFF_MK_INCLUDED
HANDOFF_MK_INCLUDED := 1

# ============================================================================
# Settings
# ============================================================================
BUILD             ?= build
HANDOFF_DIR       ?= build/handoff
HANDOFF_WORK      ?= build/handoff_work
HANDOFF_THREADS   ?= 4
HANDOFF_LEVELS    := irc_tile irc_cluster
HANDOFF_CORNERS   := ss tt ff
HANDOFF_MODES     := func shift

# ----------------------------------------------------------------------------
# Delivered levels
# ----------------------------------------------------------------------------
# Each delivered level names the build level that makes its views and the
# delivered level whose views it reads for its blocks. Release 1.1 delivers
# the cluster of the ECO beside the released tile. A level whose module has
# another name sets HANDOFF_MODULE_<level>, and HANDOFF_TARGET_<level> is
# the prefix of its build level's make targets where that differs from the
# build level's name. HANDOFF_SDC_<level> names the constraints where they
# are the build level's own. A speed grade is added by lines here, ahead of
# the rules that are made for each level, with its build targets in
# HANDOFF_LEVEL_TARGETS.
HANDOFF_SOURCE_irc_tile    ?= irc_tile
HANDOFF_SOURCE_irc_cluster ?= irc_cluster_eco1
HANDOFF_SDC_irc_cluster    ?= irc_cluster_eco1

# The shift constraints make these reset pin to port handshake pairs false
# paths. The views are written without exceptions, so they hold them as
# combinational arcs, which the view check leaves out.
HANDOFF_FALSE_ARCS_shift := rst_n:pnl_ready rst_n:res_valid ring_rst_n:ring_out_valid
HANDOFF_BLOCK_irc_cluster  ?= irc_tile
HANDOFF_TARGET_irc_cluster ?= eco

# Release 1.2 adds the 1.25 GHz grade of both levels beside release 1.1.
HANDOFF_LEVELS += irc_tile_1250 irc_cluster_1250
HANDOFF_SOURCE_irc_tile_1250    := irc_tile_1250
HANDOFF_MODULE_irc_tile_1250    := irc_tile
HANDOFF_MODULE_irc_cluster_1250 := irc_cluster
HANDOFF_BLOCK_irc_cluster_1250  := irc_tile_1250

# Release 1.3 delivers the grade's cluster from its metal-only fix, which
# keeps the base's ports, pins and outline.
HANDOFF_SOURCE_irc_cluster_1250 := irc_cluster_1250_eco2
HANDOFF_TARGET_irc_cluster_1250 := eco2

# Speed grade of each delivered level's views, for the manifest
HANDOFF_GRADE_irc_tile         := 1.15GHz
HANDOFF_GRADE_irc_cluster      := 1.15GHz
HANDOFF_GRADE_irc_tile_1250    := 1.25GHz
HANDOFF_GRADE_irc_cluster_1250 := 1.25GHz

handoff_source    = $(or $(HANDOFF_SOURCE_$(1)),$(1))
handoff_module    = $(or $(HANDOFF_MODULE_$(1)),$(1))
handoff_block     = $(HANDOFF_BLOCK_$(1))
handoff_target    = $(or $(HANDOFF_TARGET_$(1)),$(call handoff_source,$(1)))
handoff_sdc       = constraints/$(or $(HANDOFF_SDC_$(1)),$(1))_$(2).sdc
handoff_mode_name = $(if $(filter-out func,$(1)),_$(1))

# handoff_view: level, mode, corner
# A delivered timing view. The func view keeps the name that the level above
# was built with, and a view of another mode carries the mode in its name.
handoff_view = $(HANDOFF_DIR)/$(1)/$(1)$(call handoff_mode_name,$(2))_$(3).lib

# build_view: level, mode, corner
# The same view in the build level, named by the module
build_view = $(BUILD)/$(call handoff_source,$(1))/abstract/$(call handoff_module,$(1))$(call handoff_mode_name,$(2))_$(3).lib

# The block's LEF and func views come from its build level, which the
# hand-off copies unchanged. A session that times the level in a mode takes
# the block's delivered view of that mode in their place (handoff_block_views).
handoff_block_dir   = $(BUILD)/$(call handoff_source,$(or $(call handoff_block,$(1)),$(1)))/abstract
handoff_block_views = $(if $(call handoff_block,$(1)),$(call handoff_module,$(call handoff_block,$(1))) \
  $(call handoff_view,$(call handoff_block,$(1)),$(2),$(3)))

# Targets that build the views. Emptied on the command line, the hand-off
# takes the build as it stands.
HANDOFF_LEVEL_TARGETS ?= irc_tile-final irc_tile-abstract eco-final eco-abstract \
  irc_tile_1250-final irc_tile_1250-abstract eco2-final eco2-abstract

# Mismatch allowed between a timing view and its level, in ps. The ports are
# timed without driving cells from an ideal clock source, so every lookup
# falls on the zero-slew row and only the load axis of the output tables is
# interpolated. Around the 10 fF port load those tables bend by less than
# 3 ps from a straight line, and the values are rounded to 0.01 ps. The check
# prints the largest bend it met.
HANDOFF_TOLERANCE_PS := 5

# Ports whose case analysis the timing view releases (flow/common/abstract.tcl).
# The level is timed alike, and their func budgets are left out.
HANDOFF_FREE_PORTS := scan_en

# The fault run shifts one setup arc of the tile's SS view by twice the
# tolerance.
HANDOFF_FAULT_LEVEL    := irc_tile
HANDOFF_FAULT_CORNER   := ss
HANDOFF_FAULT_SHIFT_PS := 10

# handoff_env: level, corner
handoff_env = LEVEL=$(call handoff_module,$(1)) RESULT_DIR=$(HANDOFF_WORK)/$(1)_$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
  SYNTH_DIR=$(HANDOFF_WORK)/$(1)_$(2) TILE_VIEW_DIR=$(call handoff_block_dir,$(1)) \
  THREADS=$(HANDOFF_THREADS) VIEW_CORNER=$(2)

# ============================================================================
# Views
# ============================================================================
.PHONY: handoff handoff-check handoff-check-fault $(addprefix handoff-views-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-views-,$(HANDOFF_LEVELS))
	@python3 scripts/handoff/manifest.py --handoff $(HANDOFF_DIR) --build $(BUILD) \
	  --logs $(HANDOFF_WORK)/logs --levels $(HANDOFF_LEVELS) --modes $(HANDOFF_MODES) \
	  $(foreach level,$(HANDOFF_LEVELS),--source $(level):$(call handoff_source,$(level)):$(call handoff_target,$(level)) \
	    --module $(level):$(call handoff_module,$(level)) $(addprefix --block $(level):,$(call handoff_block,$(level))) \
	    --grade $(level):$(HANDOFF_GRADE_$(level)))
	@cut -f 1,3,5,7 $(HANDOFF_DIR)/MANIFEST.tsv | column -t

# handoff_views_rules: level
# Every view is copied afresh, because the build folder is rebuilt in place.
# The files take the delivered level's name. The SPEF sessions run one after
# the other, one corner each.
define handoff_views_rules
handoff-views-$(1): $(HANDOFF_LEVEL_TARGETS) views-$(1) | $(addprefix handoff-views-,$(call handoff_block,$(1)))
	@echo "[handoff] $(1) views"
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/logs
	@cp $$(BUILD)/$(call handoff_source,$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	@cp $$(BUILD)/$(call handoff_source,$(1))/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	@cp $$(BUILD)/$(call handoff_source,$(1))/abstract/$(call handoff_module,$(1)).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(call build_view,$(1),$(mode),$(corner)) $(call handoff_view,$(1),$(mode),$(corner)) &&)) true
	@for corner in $(HANDOFF_CORNERS); do \
	  start=$$$$(date +%s); \
	  log=$(HANDOFF_WORK)/logs/spef_$(1)_$$$$corner.log; \
	  $$(call handoff_env,$(1),$$$$corner) SPEF_DATABASE=$$(BUILD)/$(call handoff_source,$(1))/6_final.odb \
	  SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.spef \
	  $$(PNR_RUN) scripts/handoff/spef.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	  echo "[handoff] $(1) $$$$corner SPEF $$$$(( $$$$(date +%s) - start )) s"; \
	done
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_views_rules,$(level))))

# ============================================================================
# Timing model check
# ============================================================================
# model_check: level, corner, mode, Liberty, name of the result
# The level is timed on the hand-off netlist and SPEF with the working
# constraints of the mode, read as the timing view reads it, and with its
# block's delivered views of that mode. The view is compared with that
# timing and its budget margins are judged. The func budgets leave out the
# free ports. Each level, mode and corner is timed in a folder of its own. A
# session that fails leaves FAIL lines, so that every check is reported.
define model_check
work=$(HANDOFF_WORK)/$(1)_$(3)_$(2); \
mkdir -p $(HANDOFF_WORK)/check $(HANDOFF_WORK)/logs $$work; \
cp $(call handoff_sdc,$(1),$(3)) $$work/$(call handoff_module,$(1)).sdc; \
record=$(HANDOFF_WORK)/check/$(5).timing.tsv; \
log=$(HANDOFF_WORK)/logs/timing_$(5).log; \
result=$(HANDOFF_WORK)/check/$(5).txt; \
start=$$(date +%s); \
rm -f $$record; \
if $(call handoff_env,$(1),$(2)) RESULT_DIR=$$work SYNTH_DIR=$$work HANDOFF_MODE=$(3) \
   HANDOFF_FREE_PORTS="$(HANDOFF_FREE_PORTS)" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
   HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef HANDOFF_TIMING=$$record \
   $(if $(call handoff_block,$(1)),VIEW_BLOCK_LIBERTY="$(call handoff_block_views,$(1),$(3),$(2))") \
   $(PNR_RUN) scripts/handoff/port_timing.tcl > $$log 2>&1; then \
  python3 scripts/handoff/model_check.py --level $(1) --module $(call handoff_module,$(1)) --corner $(2) \
    --mode $(3) --liberty $(4) --timing $$record --report $(HANDOFF_WORK)/check/$(5).tsv \
    --budget-report $(HANDOFF_WORK)/check/$(5).budget.tsv --tolerance $(HANDOFF_TOLERANCE_PS) \
    --free-ports $(if $(filter func,$(3)),$(HANDOFF_FREE_PORTS)) --false-arcs $(HANDOFF_FALSE_ARCS_$(3)) > $$result; \
else \
  { echo "MODEL $(1) $(3) $(2) cannot run: the timing session failed (log $$log)"; \
    echo "CHECK handoff_model_$(1)_$(3)_$(2) FAIL cannot-run $(HANDOFF_TOLERANCE_PS)"; \
    echo "BUDGET $(1) $(3) $(2) cannot run: the timing session failed (log $$log)"; \
    echo "CHECK handoff_budget_$(1)_$(3)_$(2) FAIL cannot-run 0"; } > $$result; \
fi; \
cat $$result; \
echo "[handoff] $(1) $(3) $(2) model check $$(( $$(date +%s) - start )) s"
endef

# check_rules: level, mode, corner, check before it
# Each mode's view is checked against the level's timing in that mode. The
# checks run one after the other, to stay within the thread budget.
define check_rules
.PHONY: handoff-check-$(1)-$(2)-$(3)
handoff-check-$(1)-$(2)-$(3): handoff | $(4)
	@$$(call model_check,$(1),$(3),$(2),$(call handoff_view,$(1),$(2),$(3)),$(1)_$(2)_$(3))
endef

HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach mode,$(HANDOFF_MODES),$(level)-$(mode)-$(corner))))

handoff_previous :=
$(foreach check,$(HANDOFF_CHECKS),\
  $(eval $(call check_rules,$(word 1,$(subst -, ,$(check))),$(word 2,$(subst -, ,$(check))),$(word 3,$(subst -, ,$(check))),$(handoff_previous)))\
  $(eval handoff_previous := handoff-check-$(check)))

# Every comparison and every budget check must pass.
handoff-check: $(addprefix handoff-check-,$(HANDOFF_CHECKS))
	@cat $(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_WORK)/check/$(subst -,_,$(check)).txt) \
	  | grep -E '^(MODEL|BUDGET|CHECK) ' > $(HANDOFF_WORK)/check/summary.txt
	@echo "[handoff] model check summary"
	@cat $(HANDOFF_WORK)/check/summary.txt
	@summary=$(HANDOFF_WORK)/check/summary.txt; \
	compared=$$(grep -c '^CHECK handoff_model_.* PASS ' $$summary); \
	judged=$$(grep -c '^CHECK handoff_budget_.* PASS ' $$summary); \
	failed=$$(grep -c '^CHECK .* FAIL ' $$summary); \
	echo "[handoff] comparisons passed $$compared of $(words $(HANDOFF_CHECKS)), budget checks passed $$judged of $(words $(HANDOFF_CHECKS)), $$failed FAIL"; \
	test $$compared -eq $(words $(HANDOFF_CHECKS)) -a $$judged -eq $(words $(HANDOFF_CHECKS)) -a $$failed -eq 0

# ============================================================================
# Fault run
# ============================================================================
# A copy of one view with an arc shifted must fail the check on that arc.
HANDOFF_FAULT_LIBERTY := $(HANDOFF_WORK)/fault/$(HANDOFF_FAULT_LEVEL)_$(HANDOFF_FAULT_CORNER).lib

# A second copy must fail the budget check. The clock-to-output arcs of a
# tile scan output at SS, with 58 ps of func margin in release 1.0 and more
# since its driver was enlarged, are lengthened by 200 ps.
HANDOFF_LATE_PIN     := scan_out[2]
HANDOFF_LATE_PS      := 200
HANDOFF_LATE_LIBERTY := $(HANDOFF_WORK)/fault/$(HANDOFF_FAULT_LEVEL)_$(HANDOFF_FAULT_CORNER)_late.lib

# The cluster's func view, the only one delivered up to release 1.1, must
# fail the shift check. Its constraints hold test_mode low, so its reset arcs
# end at the synchronizers, where the shift mode's bypass reaches every
# register. Its rst_n arc at SS differs from the shift timing by about 620 ps.
HANDOFF_MODE_FAULT_LEVEL   := irc_cluster
HANDOFF_MODE_FAULT_MODE    := shift
HANDOFF_MODE_FAULT_CORNER  := ss
HANDOFF_MODE_FAULT_PIN     := rst_n
HANDOFF_MODE_FAULT_LIBERTY := $(call handoff_view,$(HANDOFF_MODE_FAULT_LEVEL),func,$(HANDOFF_MODE_FAULT_CORNER))

# A copy of the grade cluster's shift view at SS whose rst_n rise setup arc
# is lowered to the check value of the worst top register (245.77 ps in
# release 1.3) must fail on that arc. The arc's largest check value lies at
# a tile's rst_n pin, whose clock pin is reached about 175 ps before the top
# registers' and whose slack under the -ignore_clock_latency bound is
# therefore larger; a check that ranked the ends by slack alone passed this
# copy and failed the true view.
HANDOFF_BOUND_FAULT_LEVEL   := irc_cluster_1250
HANDOFF_BOUND_FAULT_MODE    := shift
HANDOFF_BOUND_FAULT_CORNER  := ss
HANDOFF_BOUND_FAULT_PIN     := rst_n
HANDOFF_BOUND_FAULT_SHIFT   := -17.36
HANDOFF_BOUND_FAULT_LIBERTY := $(HANDOFF_WORK)/fault/$(HANDOFF_BOUND_FAULT_LEVEL)_$(HANDOFF_BOUND_FAULT_MODE)_$(HANDOFF_BOUND_FAULT_CORNER)_bound.lib

handoff-check-fault: handoff
	@mkdir -p $(HANDOFF_WORK)/fault
	@python3 scripts/handoff/fault_liberty.py \
	  $(HANDOFF_DIR)/$(HANDOFF_FAULT_LEVEL)/$(HANDOFF_FAULT_LEVEL)_$(HANDOFF_FAULT_CORNER).lib \
	  $(HANDOFF_FAULT_LIBERTY) --shift $(HANDOFF_FAULT_SHIFT_PS) | tee $(HANDOFF_WORK)/fault/fault.txt
	@$(call model_check,$(HANDOFF_FAULT_LEVEL),$(HANDOFF_FAULT_CORNER),func,$(HANDOFF_FAULT_LIBERTY),fault)
	@pin=$$(awk '/^FAULT / { print $$2 }' $(HANDOFF_WORK)/fault/fault.txt); \
	if grep -Eq '^CHECK handoff_model_.* FAIL [0-9.]+ ' $(HANDOFF_WORK)/check/fault.txt \
	   && grep -Fq " worst " $(HANDOFF_WORK)/check/fault.txt \
	   && grep -Fq "($$pin rise setup)" $(HANDOFF_WORK)/check/fault.txt; then \
	  echo "handoff-check-fault: the check fails on the shifted arc of $$pin, as it must"; \
	else \
	  echo "handoff-check-fault: the shifted arc of $$pin was not caught"; exit 1; \
	fi
	@python3 scripts/handoff/liberty.py \
	  $(HANDOFF_DIR)/$(HANDOFF_FAULT_LEVEL)/$(HANDOFF_FAULT_LEVEL)_$(HANDOFF_FAULT_CORNER).lib \
	  $(HANDOFF_LATE_LIBERTY) --pin '$(HANDOFF_LATE_PIN)' --by $(HANDOFF_LATE_PS)
	@$(call model_check,$(HANDOFF_FAULT_LEVEL),$(HANDOFF_FAULT_CORNER),func,$(HANDOFF_LATE_LIBERTY),late_fault)
	@result=$(HANDOFF_WORK)/check/late_fault.txt; \
	worst=$$(grep '^BUDGET ' $$result); \
	case "$$worst" in \
	  *" worst -"*"($(HANDOFF_LATE_PIN) "*" output_max "*) caught=1 ;; \
	  *) caught=0 ;; \
	esac; \
	if [ $$caught = 1 ] && grep -Eq '^CHECK handoff_budget_.* FAIL -[0-9.]+ 0$$' $$result; then \
	  echo "handoff-check-fault: the budget check fails on the lengthened output $(HANDOFF_LATE_PIN), as it must"; \
	else \
	  echo "handoff-check-fault: the lengthened output $(HANDOFF_LATE_PIN) was not caught by the budget check"; exit 1; \
	fi
	@$(call model_check,$(HANDOFF_MODE_FAULT_LEVEL),$(HANDOFF_MODE_FAULT_CORNER),$(HANDOFF_MODE_FAULT_MODE),$(HANDOFF_MODE_FAULT_LIBERTY),mode_fault)
	@result=$(HANDOFF_WORK)/check/mode_fault.txt; \
	name=handoff_model_$(HANDOFF_MODE_FAULT_LEVEL)_$(HANDOFF_MODE_FAULT_MODE)_$(HANDOFF_MODE_FAULT_CORNER); \
	if grep -Eq "^CHECK $$name FAIL [0-9.]+ " $$result \
	   && grep -Eq '^MODEL .* worst [0-9.]+ \($(HANDOFF_MODE_FAULT_PIN) (rise|fall) setup\)$$' $$result; then \
	  echo "handoff-check-fault: the $(HANDOFF_MODE_FAULT_MODE) check fails on $(HANDOFF_MODE_FAULT_PIN) with the func view, as it must"; \
	else \
	  echo "handoff-check-fault: the func view passed the $(HANDOFF_MODE_FAULT_MODE) check on $(HANDOFF_MODE_FAULT_PIN)"; exit 1; \
	fi
	@python3 scripts/handoff/fault_liberty.py \
	  $(call handoff_view,$(HANDOFF_BOUND_FAULT_LEVEL),$(HANDOFF_BOUND_FAULT_MODE),$(HANDOFF_BOUND_FAULT_CORNER)) \
	  $(HANDOFF_BOUND_FAULT_LIBERTY) --pin $(HANDOFF_BOUND_FAULT_PIN) --shift $(HANDOFF_BOUND_FAULT_SHIFT)
	@$(call model_check,$(HANDOFF_BOUND_FAULT_LEVEL),$(HANDOFF_BOUND_FAULT_CORNER),$(HANDOFF_BOUND_FAULT_MODE),$(HANDOFF_BOUND_FAULT_LIBERTY),bound_fault)
	@result=$(HANDOFF_WORK)/check/bound_fault.txt; \
	name=handoff_model_$(HANDOFF_BOUND_FAULT_LEVEL)_$(HANDOFF_BOUND_FAULT_MODE)_$(HANDOFF_BOUND_FAULT_CORNER); \
	if grep -Eq "^CHECK $$name FAIL [0-9.]+ " $$result \
	   && grep -Eq '^MODEL .* worst [0-9.]+ \($(HANDOFF_BOUND_FAULT_PIN) rise setup\)$$' $$result; then \
	  echo "handoff-check-fault: the check fails on the lowered $(HANDOFF_BOUND_FAULT_PIN) arc of the $(HANDOFF_BOUND_FAULT_MODE) view, as it must"; \
	else \
	  echo "handoff-check-fault: the lowered $(HANDOFF_BOUND_FAULT_PIN) arc of the $(HANDOFF_BOUND_FAULT_MODE) view was not caught"; exit 1; \
	fi

# ============================================================================
# Delivered constraints
# ============================================================================
# Every SDC of the hand-off stands alone. The reference pins that the working
# constraints take from the sign-off helper are resolved on the routed netlist
# and SPEF, in one session per level, mode and corner, and written as pins.
HANDOFF_SDC_WORK          := $(HANDOFF_WORK)/sdc
HANDOFF_SDC_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_STA               ?= sta
HANDOFF_OPENROAD          ?= openroad

# The reference pins are resolved in the sign-off command's own timer, with
# the LEF views that let its helper leave the macros out of the mean. A plain
# timer without them takes the macros in and picks a register up to 1.7 ps
# away at TT.

# Largest port slack difference allowed between the working and delivered
# SDC, in ps. For the working SDC the timer's helper picks its own register
# near the mean, not always the layout tool's, and the two differ by tenths
# of a ps.
HANDOFF_SDC_TOLERANCE_PS := 1

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-fault handoff-sdc-slacks handoff-sdc-fault-slacks

handoff: handoff-sdc

handoff-sdc: $(addprefix handoff-views-,$(HANDOFF_LEVELS))
	@mkdir -p $(HANDOFF_SDC_WORK) $(HANDOFF_WORK)/logs
	@$(foreach level,$(HANDOFF_LEVELS),for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  start=$$(date +%s); \
	  name=$(level)_$${mode}_$${corner}; \
	  log=$(HANDOFF_WORK)/logs/sdc_$$name.log; \
	  rm -f $(HANDOFF_DIR)/$(level)/$$name.sdc; \
	  $(call handoff_env,$(level),$${corner}) RESULT_DIR=$(HANDOFF_SDC_WORK)/$$name SYNTH_DIR=$(HANDOFF_SDC_WORK)/$$name \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(level)/$(level).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(level)/$(level)_$$corner.spef \
	  HANDOFF_SDC_SOURCE=constraints/$(or $(HANDOFF_SDC_$(level)),$(level))_$$mode.sdc HANDOFF_SDC_OUTPUT=$(HANDOFF_DIR)/$(level)/$$name.sdc \
	  HANDOFF_SDC_RECORD=$(HANDOFF_SDC_WORK)/$$name.reference.tsv PNR_HOOKS=$(abspath $(PNR_HOOKS)) \
	  $(HANDOFF_OPENROAD) -no_splash -exit scripts/handoff/delivered_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^REFERENCE ' $$log | cut -d ' ' -f 2-; \
	  echo "[handoff] $$name SDC $$(( $$(date +%s) - start )) s"; \
	done; done &&) true

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The port slacks of each level, mode and corner are timed twice, with the
# working SDC in the sign-off command's timer and with the delivered one in a
# plain timer, both read as written. The kit cells are read as
# flow/common/setup.tcl reads them, then the macro views and the block's
# delivered view of the mode.
handoff_macro_irc_tile    := fakeram7_128x64
handoff_macro_irc_cluster := fakeram_256x128

# handoff_sdc_liberty: level, mode, corner
handoff_sdc_liberty = $(PLATFORM_DIR)/lib/NLDM/$(handoff_macro_$(call handoff_module,$(1))).lib \
  $(if $(call handoff_block,$(1)),$(call handoff_view,$(call handoff_block,$(1)),$(2),$(3)))
handoff_sdc_lefs_common = $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef) \
  $(foreach tag,L R SL,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_*.lef))
handoff_sdc_lefs = $(handoff_sdc_lefs_common) $(PLATFORM_DIR)/lef/$(handoff_macro_$(call handoff_module,$(1))).lef \
  $(foreach block,$(call handoff_block,$(1)),$(HANDOFF_DIR)/$(block)/$(block).lef)

# port_slacks: level, mode, corner, SDC, slack list, timer, LEF files
# A session that fails leaves no list, and the comparison reports it.
define port_slacks
mkdir -p $(dir $(5)) $(HANDOFF_WORK)/logs; \
log=$(HANDOFF_WORK)/logs/slacks_$(notdir $(basename $(5))).log; \
start=$$(date +%s); \
rm -f $(5); \
if LEVEL=$(call handoff_module,$(1)) VIEW_CORNER=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
   HANDOFF_LIBERTY="$(call handoff_sdc_liberty,$(1),$(2),$(3))" \
   HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
   HANDOFF_SDC=$(4) HANDOFF_SLACKS=$(5) HANDOFF_LEFS="$(7)" \
   $(6) -no_splash -threads 1 -exit scripts/handoff/port_slacks.tcl > $$log 2>&1; then \
  echo "[handoff] $(notdir $(5)) $$(( $$(date +%s) - start )) s"; \
else \
  echo "[handoff] $(notdir $(5)) cannot run: the timing session failed (log $$log)"; \
fi
endef

# slack_rules: level, mode, corner
define slack_rules
$(HANDOFF_SDC_WORK)/slacks/$(1)_$(2)_$(3).working.tsv:
	@$$(call port_slacks,$(1),$(2),$(3),$(call handoff_sdc,$(1),$(2)),$$@,$(HANDOFF_OPENROAD),$(call handoff_sdc_lefs,$(1)))

$(HANDOFF_SDC_WORK)/slacks/$(1)_$(2)_$(3).delivered.tsv:
	@$$(call port_slacks,$(1),$(2),$(3),$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc,$$@,$(HANDOFF_STA),)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call slack_rules,$(level),$(mode),$(corner))))))

HANDOFF_SDC_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),$(level)_$(mode)_$(corner))))
handoff_sdc_pairs := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),--pair "$(level) $(mode) $(corner)" \
  $(addprefix $(HANDOFF_SDC_WORK)/slacks/$(level)_$(mode)_$(corner),.working.tsv .delivered.tsv))))

handoff-sdc-slacks: $(foreach check,$(HANDOFF_SDC_CHECKS),\
  $(addprefix $(HANDOFF_SDC_WORK)/slacks/$(check),.working.tsv .delivered.tsv))

# The sessions are single-threaded, so as many run at once as the thread
# budget allows.
handoff-sdc-check: handoff-sdc
	@rm -rf $(HANDOFF_SDC_WORK)/slacks
	@$(MAKE) --no-print-directory -j$(HANDOFF_THREADS) handoff-sdc-slacks
	@result=$(HANDOFF_SDC_WORK)/check.txt; \
	python3 scripts/handoff/sdc_compare.py --tolerance $(HANDOFF_SDC_TOLERANCE_PS) $(handoff_sdc_pairs) > $$result; \
	status=$$?; \
	echo "[handoff] delivered SDC check"; \
	cat $$result; \
	exit $$status

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# A copy of one delivered SDC, with the clk reference pin moved to the
# register farthest from the mean arrival, must fail the comparison.
HANDOFF_SDC_FAULT_LEVEL  := irc_tile
HANDOFF_SDC_FAULT_MODE   := func
HANDOFF_SDC_FAULT_CORNER := ss
HANDOFF_SDC_FAULT_CLOCK  := clk
HANDOFF_SDC_FAULT        := $(HANDOFF_SDC_FAULT_LEVEL)_$(HANDOFF_SDC_FAULT_MODE)_$(HANDOFF_SDC_FAULT_CORNER)
HANDOFF_SDC_FAULT_DIR    := $(HANDOFF_SDC_WORK)/fault
HANDOFF_SDC_FAULT_SOURCE := constraints/$(HANDOFF_SDC_FAULT_LEVEL)_$(HANDOFF_SDC_FAULT_MODE).sdc
HANDOFF_SDC_FAULT_COPY   := $(HANDOFF_SDC_FAULT_DIR)/$(HANDOFF_SDC_FAULT).sdc

$(HANDOFF_SDC_FAULT_DIR)/$(HANDOFF_SDC_FAULT).working.tsv:
	@$(call port_slacks,$(HANDOFF_SDC_FAULT_LEVEL),$(HANDOFF_SDC_FAULT_MODE),$(HANDOFF_SDC_FAULT_CORNER),$(HANDOFF_SDC_FAULT_SOURCE),$@,$(HANDOFF_OPENROAD),$(call handoff_sdc_lefs,$(HANDOFF_SDC_FAULT_LEVEL)))

$(HANDOFF_SDC_FAULT_DIR)/$(HANDOFF_SDC_FAULT).fault.tsv:
	@$(call port_slacks,$(HANDOFF_SDC_FAULT_LEVEL),$(HANDOFF_SDC_FAULT_MODE),$(HANDOFF_SDC_FAULT_CORNER),$(HANDOFF_SDC_FAULT_COPY),$@,$(HANDOFF_STA),)

handoff-sdc-fault-slacks: $(addprefix $(HANDOFF_SDC_FAULT_DIR)/$(HANDOFF_SDC_FAULT),.working.tsv .fault.tsv)

handoff-sdc-fault: handoff-sdc
	@rm -rf $(HANDOFF_SDC_FAULT_DIR)
	@mkdir -p $(HANDOFF_SDC_FAULT_DIR)
	@python3 scripts/handoff/fault_sdc.py \
	  $(HANDOFF_DIR)/$(HANDOFF_SDC_FAULT_LEVEL)/$(HANDOFF_SDC_FAULT).sdc \
	  $(HANDOFF_SDC_WORK)/$(HANDOFF_SDC_FAULT).reference.tsv \
	  $(HANDOFF_SDC_FAULT_COPY) --clock $(HANDOFF_SDC_FAULT_CLOCK) --tolerance $(HANDOFF_SDC_TOLERANCE_PS)
	@$(MAKE) --no-print-directory -j$(HANDOFF_THREADS) handoff-sdc-fault-slacks
	@result=$(HANDOFF_SDC_FAULT_DIR)/compare.txt; \
	python3 scripts/handoff/sdc_compare.py --name handoff_sdc_fault --tolerance $(HANDOFF_SDC_TOLERANCE_PS) \
	  --pair "$(HANDOFF_SDC_FAULT_LEVEL) $(HANDOFF_SDC_FAULT_MODE) $(HANDOFF_SDC_FAULT_CORNER)" \
	  $(addprefix $(HANDOFF_SDC_FAULT_DIR)/$(HANDOFF_SDC_FAULT),.working.tsv .fault.tsv) > $$result; \
	cat $$result; \
	if grep -Eq '^CHECK handoff_sdc_fault FAIL [0-9.]+ ' $$result \
	   && grep -Eq '^SDC .* over [1-9][0-9]* missing 0 FAIL$$' $$result; then \
	  echo "handoff-sdc-fault: the comparison fails on the moved $(HANDOFF_SDC_FAULT_CLOCK) reference pin, as it must"; \
	else \
	  echo "handoff-sdc-fault: the moved $(HANDOFF_SDC_FAULT_CLOCK) reference pin was not caught"; exit 1; \
	fi

handoff-check: handoff-sdc-check
handoff-check-fault: handoff-sdc-fault


# ============================================================================
# Trace of one port
# ============================================================================
# Every setup end of one input port, ranked by check value, timed both as the
# view is written (the build level's database and parasitics) and as the
# check times the level (the delivered netlist and SPEF), with the block's
# delivered view of the mode. It reads the hand-off as the last make handoff
# left it:
#   make handoff-trace TRACE=irc_cluster_1250:shift:ss:rst_n
TRACE_SPLIT  = $(subst :, ,$(TRACE))
TRACE_LEVEL  = $(word 1,$(TRACE_SPLIT))
TRACE_MODE   = $(word 2,$(TRACE_SPLIT))
TRACE_CORNER = $(word 3,$(TRACE_SPLIT))
TRACE_PORT   = $(word 4,$(TRACE_SPLIT))
TRACE_DIR    = $(HANDOFF_WORK)/trace/$(TRACE_LEVEL)_$(TRACE_MODE)_$(TRACE_CORNER)_$(TRACE_PORT)

.PHONY: handoff-trace
handoff-trace:
	@test -n "$(TRACE_PORT)" || { echo "handoff-trace: give TRACE=level:mode:corner:port"; exit 1; }
	@for side in view level; do \
	  work=$(TRACE_DIR)/$$side; rm -rf $$work; mkdir -p $$work; \
	  cp $(call handoff_sdc,$(TRACE_LEVEL),$(TRACE_MODE)) $$work/$(call handoff_module,$(TRACE_LEVEL)).sdc; \
	  $(call handoff_env,$(TRACE_LEVEL),$(TRACE_CORNER)) RESULT_DIR=$$work SYNTH_DIR=$$work TRACE_SIDE=$$side \
	  $(if $(level_setup_$(call handoff_source,$(TRACE_LEVEL))),LEVEL_SETUP=$(level_setup_$(call handoff_source,$(TRACE_LEVEL)))) \
	  TRACE_DATABASE=$(BUILD)/$(call handoff_source,$(TRACE_LEVEL))/6_final.odb \
	  TRACE_NETLIST=$(HANDOFF_DIR)/$(TRACE_LEVEL)/$(TRACE_LEVEL).v \
	  TRACE_SPEF=$$(if [ $$side = view ]; then echo $(BUILD)/$(call handoff_source,$(TRACE_LEVEL))/6_final.spef; \
	    else echo $(HANDOFF_DIR)/$(TRACE_LEVEL)/$(TRACE_LEVEL)_$(TRACE_CORNER).spef; fi) \
	  TRACE_FREE_PORTS="$(HANDOFF_FREE_PORTS)" TRACE_PORT=$(TRACE_PORT) TRACE_COUNT=1000000 \
	  TRACE_OUTPUT=$$work/ends.tsv \
	  $(if $(call handoff_block,$(TRACE_LEVEL)),VIEW_BLOCK_LIBERTY="$(call handoff_block_views,$(TRACE_LEVEL),$(TRACE_MODE),$(TRACE_CORNER))") \
	  $(PNR_RUN) scripts/handoff/trace_port.tcl > $$work/trace.log 2>&1 || { tail -20 $$work/trace.log; exit 1; }; \
	  grep '^TRACE ' $$work/trace.log; \
	  head -n 6 $$work/ends.tsv | column -t; \
	done

endif
