# ============================================================================
# eq.mk : eqcheck of each level's last layout netlist
# ============================================================================

ifndef EQ_MK_INCLUDED
EQ_MK_INCLUDED := 1

EQ_TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(EQ_TOOLS_DIR)/tools.mk

EQ_LEVELS  ?= irc_tile irc_cluster
EQ_THREADS ?= 8
EQ_STAGES  := 6_final 5_route 4_cts 3_place
EQ_DIR     ?= build/eq
PYTHON     ?= python3

# ============================================================================
# Levels
# ============================================================================

EQ_MACROS_irc_tile     := fakeram7_128x64
EQ_MACROS_irc_cluster  := fakeram_256x128
EQ_BOXES_irc_tile      :=
EQ_BOXES_irc_cluster   := irc_tile
EQ_CLOCKS_irc_tile     := clk
EQ_CLOCKS_irc_cluster  := clk ring_clk
EQ_HINTS_irc_tile      ?= build/irc_tile/synth/stages
EQ_HINTS_irc_cluster   ?= build/irc_cluster/synth/stages
EQ_BUDGET_irc_tile     ?= 1200
EQ_BUDGET_irc_cluster  ?= 1200

# ============================================================================
# Check
# ============================================================================
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with every input one folder below.
#
# The netlist is EQ_NETLIST_<level> when given, else the level's 6_final.v,
# or else one written from the latest stage database with stitched chains.
# The scan outputs leave both sides, and the shift enable is held low.
#
# A layout whose synthesis is older than any of its RTL files fails at once,
# because the RTL changed after synthesis and no proof could hold.
define eq_level
.PHONY: equiv-$(1)
equiv-$(1): $$(PLATFORM_STAMP)
	@mkdir -p $(EQ_DIR); work=$$$$(readlink -f $(EQ_DIR))/$(1); \
	rm -rf $$$$work/in; mkdir -p $$$$work/in; \
	netlist="$$(EQ_NETLIST_$(1))"; \
	origin=""; \
	if [ -n "$$$$netlist" ]; then \
	  origin=$$$$netlist; \
	elif [ -f build/$(1)/6_final.v ]; then \
	  netlist=build/$(1)/6_final.v; \
	  origin=build/$(1)/synth/$(1).v; \
	else \
	  for stage in $(EQ_STAGES); do \
	    if [ -f build/$(1)/$$$$stage.odb ]; then \
	      EQ_STAGE_DB=build/$(1)/$$$$stage.odb EQ_STAGE_NETLIST=$$$$work/$$$$stage.v \
	        $$(PNR_RUN) $(EQ_TOOLS_DIR)/eq_netlist.tcl > $$$$work/netlist.log 2>&1 \
	        || { tail -20 $$$$work/netlist.log; echo "EQCHECK $(1) FAIL no-netlist"; exit 1; }; \
	      netlist=$$$$work/$$$$stage.v; \
	      origin=build/$(1)/synth/$(1).v; \
	      break; \
	    fi; \
	  done; \
	fi; \
	if [ -z "$$$$netlist" ]; then echo "EQCHECK $(1) FAIL no-netlist"; exit 1; fi; \
	echo "[$(1)] eqcheck of $$$$netlist"; \
	{ sha256sum $$(call synth_inputs,$(1)); echo "$$(SYNTH_EFFORT)"; } | sha256sum | cmp -s - build/$(1)/synth/$(1).stamp \
	  || { echo "EQCHECK $(1) FAIL stale-netlist: the synthesis inputs changed since $$$$origin was made"; exit 1; }; \
	$$(SYNTH) ref --top $(1) $$(foreach lib,$$(EQ_LIBERTY),--lib $$(lib)) \
	  $$(foreach macro,$$(EQ_MACROS_$(1)),--lib $$(PLATFORM_DIR)/lib/NLDM/$$(macro).lib) \
	  $$(foreach box,$$(EQ_BOXES_$(1)),--blackbox $$(box)) --remove-port scan_out \
	  --findings $$$$work/in/ref.findings -o $$$$work/in/ref.v \
	  $$(filter-out models/%,$$(call design_field,designs/$(1).json,files)) > $$$$work/ref.log 2>&1 \
	  || { tail -20 $$$$work/ref.log; echo "EQCHECK $(1) FAIL no-reference"; exit 1; }; \
	$$(PYTHON) $(EQ_TOOLS_DIR)/eq_job.py --top $(1) --netlist $$$$netlist --netlist-copy $$$$work/in/net.v \
	  --reference in/ref.v --findings $$$$work/in/ref.findings --platform $$(PLATFORM_DIR) \
	  $$(foreach macro,$$(EQ_MACROS_$(1)),--macro $$(macro)) --remove-port scan_out \
	  $$(foreach clock,$$(EQ_CLOCKS_$(1)),--clock $$(clock)) --constant scan_en \
	  $$(foreach reset,$$(SYNTH_RESETS_$(1)),--reset $$(reset)) \
	  $$(if $$(wildcard $$(EQ_HINTS_$(1))),--hints $$(EQ_HINTS_$(1))) \
	  --budget $$(EQ_BUDGET_$(1)) --threads $$(EQ_THREADS) --job $$$$work/job.yaml \
	  || { echo "EQCHECK $(1) FAIL no-job"; exit 1; }; \
	start=$$$$(date +%s); \
	( cd $$$$work && $$(EQCHECK) --config job.yaml > run.log 2>&1 ); \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	grep -E 'Verdict|VERIFIED|diagnosis' $$$$work/run.log | cut -c1-400 | tail -12; \
	if [ $$$$status -eq 0 ]; then \
	  echo "EQCHECK $(1) PASS exit=0 $$$${seconds} s"; \
	else \
	  echo "EQCHECK $(1) FAIL exit=$$$$status $$$${seconds} s, log in $$$$work/run.log"; \
	  exit 1; \
	fi
endef

# SS views in the order synthesis reads them
EQ_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))))

$(foreach level,$(EQ_LEVELS),$(eval $(call eq_level,$(level))))

# ============================================================================
# Grade levels
# ============================================================================
# A grade level proves its routed netlist of a released module against the
# RTL that its design file lists (for the grade's cluster, the ECO's patched
# copy beside the released files), with the hints of its own synthesis.
EQ_GRADE_LEVELS ?= irc_tile_1250 irc_cluster_1250 irc_cluster_1250_eco2

define eq_grade_level
.PHONY: equiv-$(1)
equiv-$(1): $$(PLATFORM_STAMP)
	@mkdir -p $(EQ_DIR); work=$$$$(readlink -f $(EQ_DIR))/$(1); \
	rm -rf $$$$work/in; mkdir -p $$$$work/in; \
	netlist=build/$(1)/6_final.v; \
	[ -f $$$$netlist ] || { echo "EQCHECK $(1) FAIL no-netlist"; exit 1; }; \
	echo "[$(1)] eqcheck of $$$$netlist"; \
	{ sha256sum $$(call grade_synth_inputs,$(1)); echo "$$(SYNTH_EFFORT_$(1))"; } | sha256sum \
	  | cmp -s - build/$(1)/synth/$(2).stamp \
	  || { echo "EQCHECK $(1) FAIL stale-netlist: the synthesis inputs changed since the layout was made"; exit 1; }; \
	$$(SYNTH) ref --top $(2) $$(foreach lib,$$(EQ_LIBERTY),--lib $$(lib)) \
	  $$(foreach macro,$$(EQ_MACROS_$(2)),--lib $$(PLATFORM_DIR)/lib/NLDM/$$(macro).lib) \
	  $$(foreach box,$$(EQ_BOXES_$(2)),--blackbox $$(box)) --remove-port scan_out \
	  --findings $$$$work/in/ref.findings -o $$$$work/in/ref.v \
	  $$(filter-out models/%,$$(call design_field,designs/$(1).json,files)) > $$$$work/ref.log 2>&1 \
	  || { tail -20 $$$$work/ref.log; echo "EQCHECK $(1) FAIL no-reference"; exit 1; }; \
	$$(PYTHON) $(EQ_TOOLS_DIR)/eq_job.py --top $(2) --netlist $$$$netlist --netlist-copy $$$$work/in/net.v \
	  --reference in/ref.v --findings $$$$work/in/ref.findings --platform $$(PLATFORM_DIR) \
	  $$(foreach macro,$$(EQ_MACROS_$(2)),--macro $$(macro)) --remove-port scan_out \
	  $$(foreach clock,$$(EQ_CLOCKS_$(2)),--clock $$(clock)) --constant scan_en \
	  $$(foreach reset,$$(SYNTH_RESETS_$(2)),--reset $$(reset)) \
	  $$(if $$(wildcard build/$(1)/synth/stages),--hints build/$(1)/synth/stages) \
	  --budget $$(EQ_BUDGET_$(2)) --threads $$(EQ_THREADS) --job $$$$work/job.yaml \
	  || { echo "EQCHECK $(1) FAIL no-job"; exit 1; }; \
	start=$$$$(date +%s); \
	( cd $$$$work && $$(EQCHECK) --config job.yaml > run.log 2>&1 ); \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	grep -E 'Verdict|VERIFIED|diagnosis' $$$$work/run.log | cut -c1-400 | tail -12; \
	if [ $$$$status -eq 0 ]; then \
	  echo "EQCHECK $(1) PASS exit=0 $$$${seconds} s"; \
	else \
	  echo "EQCHECK $(1) FAIL exit=$$$$status $$$${seconds} s, log in $$$$work/run.log"; \
	  exit 1; \
	fi
endef

$(foreach level,$(EQ_GRADE_LEVELS),$(eval $(call eq_grade_level,$(level),$(SYNTH_TOP_$(level)))))

.PHONY: equiv
equiv: $(addprefix equiv-,$(EQ_LEVELS) $(EQ_GRADE_LEVELS))

endif
