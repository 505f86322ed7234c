# ============================================================================
# handoff.mk : hand-off views, manifest and timing model check
# ============================================================================

ifndef HANDOFF_MK_INCLUDED
HANDOFF_MK_INCLUDED := 1

# ============================================================================
# Settings
# ============================================================================
HANDOFF_DIR       ?= build/handoff
HANDOFF_WORK      ?= build/handoff_work
HANDOFF_THREADS   ?= 4
HANDOFF_LEVELS    := irc_tile irc_cluster
HANDOFF_CORNERS   := ss tt ff
HANDOFF_MODES     := func shift

# Targets that build the views. Emptied on the command line, the hand-off
# takes the build as it stands.
HANDOFF_LEVEL_TARGETS ?= $(foreach level,$(HANDOFF_LEVELS),$(level)-final $(level)-abstract)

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
# The cluster's sessions take the tile views of the hand-off, which are those
# the cluster was built with.
handoff_env = LEVEL=$(1) RESULT_DIR=$(HANDOFF_WORK)/$(1)_$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
  SYNTH_DIR=$(HANDOFF_WORK)/$(1)_$(2) TILE_VIEW_DIR=$(HANDOFF_DIR)/irc_tile \
  THREADS=$(HANDOFF_THREADS) VIEW_CORNER=$(2)

# ============================================================================
# Views
# ============================================================================
.PHONY: handoff handoff-check handoff-check-fault $(addprefix handoff-views-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-views-,$(HANDOFF_LEVELS))
	@python3 scripts/handoff/manifest.py --handoff $(HANDOFF_DIR) --build $(BUILD) \
	  --logs $(HANDOFF_WORK)/logs --levels $(HANDOFF_LEVELS) --block irc_cluster:irc_tile
	@cut -f 1,4,6 $(HANDOFF_DIR)/MANIFEST.tsv | column -t

# handoff_views_rules: level
# Every view is copied afresh, because the build folder is rebuilt in place.
# The SPEF sessions run one after the other, one corner each.
define handoff_views_rules
handoff-views-$(1): $(HANDOFF_LEVEL_TARGETS) | $(if $(filter irc_cluster,$(1)),handoff-views-irc_tile)
	@echo "[handoff] $(1) views"
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/logs
	@cp $$(BUILD)/$(1)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	@cp $$(BUILD)/$(1)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	@cp $$(BUILD)/$(1)/abstract/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $$(BUILD)/$(1)/abstract/$(1)_$$$$corner.lib $(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.lib || exit 1; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  cp constraints/$(1)_$$$$mode.sdc $(HANDOFF_DIR)/$(1)/$(1)_$$$$mode.sdc || exit 1; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  start=$$$$(date +%s); \
	  log=$(HANDOFF_WORK)/logs/spef_$(1)_$$$$corner.log; \
	  $$(call handoff_env,$(1),$$$$corner) SPEF_DATABASE=$$(BUILD)/$(1)/6_final.odb \
	  SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.spef \
	  $$(PNR_RUN) scripts/handoff/spef.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	  echo "[handoff] $(1) $$$$corner SPEF $$$$(( $$$$(date +%s) - start )) s"; \
	done
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_views_rules,$(level))))

# ============================================================================
# Timing model check
# ============================================================================
# model_check: level, corner, Liberty, name of the result
# The level is timed on the hand-off netlist and SPEF with the hand-off's
# func SDC, read as the timing view reads it. A session that fails leaves a
# FAIL line, so that every level and corner is reported.
define model_check
mkdir -p $(HANDOFF_WORK)/check $(HANDOFF_WORK)/$(1)_$(2); \
cp $(HANDOFF_DIR)/$(1)/$(1)_func.sdc $(HANDOFF_WORK)/$(1)_$(2)/$(1).sdc; \
record=$(HANDOFF_WORK)/check/$(1)_$(2).timing.tsv; \
log=$(HANDOFF_WORK)/logs/timing_$(1)_$(2).log; \
result=$(HANDOFF_WORK)/check/$(4).txt; \
start=$$(date +%s); \
rm -f $$record; \
if $(call handoff_env,$(1),$(2)) HANDOFF_FREE_PORTS="$(HANDOFF_FREE_PORTS)" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
   HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef HANDOFF_TIMING=$$record \
   $(PNR_RUN) scripts/handoff/port_timing.tcl > $$log 2>&1; then \
  python3 scripts/handoff/model_check.py --level $(1) --corner $(2) --liberty $(3) --timing $$record \
    --report $(HANDOFF_WORK)/check/$(4).tsv --tolerance $(HANDOFF_TOLERANCE_PS) \
    --free-ports $(HANDOFF_FREE_PORTS) > $$result; \
else \
  { echo "MODEL $(1) $(2) cannot run: the timing session failed, log in $$log"; \
    echo "CHECK handoff_model_$(1)_$(2) FAIL cannot-run $(HANDOFF_TOLERANCE_PS)"; } > $$result; \
fi; \
cat $$result; \
echo "[handoff] $(1) $(2) model check $$(( $$(date +%s) - start )) s"
endef

# check_rules: level, corner, check before it
# The checks run one after the other, to stay within the thread budget.
define check_rules
.PHONY: handoff-check-$(1)-$(2)
handoff-check-$(1)-$(2): handoff | $(3)
	@$$(call model_check,$(1),$(2),$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib,$(1)_$(2))
endef

HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)-$(corner)))

handoff_previous :=
$(foreach check,$(HANDOFF_CHECKS),\
  $(eval $(call check_rules,$(firstword $(subst -, ,$(check))),$(lastword $(subst -, ,$(check))),$(handoff_previous)))\
  $(eval handoff_previous := handoff-check-$(check)))

handoff-check: $(addprefix handoff-check-,$(HANDOFF_CHECKS))
	@cat $(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_WORK)/check/$(subst -,_,$(check)).txt) \
	  | grep -E '^(MODEL|CHECK) ' > $(HANDOFF_WORK)/check/summary.txt
	@echo "[handoff] model check summary"
	@cat $(HANDOFF_WORK)/check/summary.txt
	@test $$(grep -c '^CHECK handoff_model_.* PASS ' $(HANDOFF_WORK)/check/summary.txt) \
	  -eq $(words $(HANDOFF_CHECKS))

# ============================================================================
# Fault run
# ============================================================================
# A copy of one view with an arc shifted must fail the check on that arc.
HANDOFF_FAULT_LIBERTY := $(HANDOFF_WORK)/fault/$(HANDOFF_FAULT_LEVEL)_$(HANDOFF_FAULT_CORNER).lib

handoff-check-fault: handoff
	@mkdir -p $(HANDOFF_WORK)/fault
	@python3 scripts/handoff/fault_liberty.py \
	  $(HANDOFF_DIR)/$(HANDOFF_FAULT_LEVEL)/$(HANDOFF_FAULT_LEVEL)_$(HANDOFF_FAULT_CORNER).lib \
	  $(HANDOFF_FAULT_LIBERTY) --shift $(HANDOFF_FAULT_SHIFT_PS) | tee $(HANDOFF_WORK)/fault/fault.txt
	@$(call model_check,$(HANDOFF_FAULT_LEVEL),$(HANDOFF_FAULT_CORNER),$(HANDOFF_FAULT_LIBERTY),fault)
	@pin=$$(awk '/^FAULT / { print $$2 }' $(HANDOFF_WORK)/fault/fault.txt); \
	if grep -Eq '^CHECK handoff_model_.* FAIL [0-9.]+ ' $(HANDOFF_WORK)/check/fault.txt \
	   && grep -Fq " worst " $(HANDOFF_WORK)/check/fault.txt \
	   && grep -Fq "($$pin rise setup)" $(HANDOFF_WORK)/check/fault.txt; then \
	  echo "handoff-check-fault: the check fails on the shifted arc of $$pin, as it must"; \
	else \
	  echo "handoff-check-fault: the shifted arc of $$pin was not caught"; exit 1; \
	fi

endif
