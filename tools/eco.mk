# ============================================================================
# eco.mk : gatesyn and eqcheck steps of the cluster's first ECO
# ============================================================================

ifndef ECO_TOOLS_MK_INCLUDED
ECO_TOOLS_MK_INCLUDED := 1

ECO_TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_TOOLS_DIR)/tools.mk
include $(ECO_TOOLS_DIR)/eq.mk

ECO_LEVEL ?= irc_cluster_eco1
ECO_TOP   ?= irc_cluster
ECO_DIR   ?= build/$(ECO_LEVEL)
ECO_SRC   ?= $(ECO_DIR)/src

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The released synthesis script runs unchanged inside the patched copy, which
# holds rtl/ as the script expects it, with links to the platform copy and the
# constraints. The result is the equivalence reference and the source of the
# patch cones.
ECO_SYNTH_DIR := $(ECO_DIR)/synth

$(ECO_SYNTH_DIR)/$(ECO_TOP).stamp: FORCE | $(ECO_SRC).done $(PLATFORM_STAMP)
	@mkdir -p $(ECO_SYNTH_DIR)
	@{ sha256sum tools/synth.tcl constraints/$(ECO_LEVEL)_func.sdc $(ECO_SRC)/rtl/*.sv; echo "$(SYNTH_EFFORT)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_DIR)/$(ECO_TOP).v: $(ECO_SYNTH_DIR)/$(ECO_TOP).stamp
	@echo "[$(ECO_LEVEL)] synthesis of the patched RTL"
	@mkdir -p $(ECO_SRC)/build
	@ln -sfn $(abspath $(dir $(PLATFORM_DIR))) $(ECO_SRC)/build/platform
	@ln -sfn $(abspath constraints) $(ECO_SRC)/constraints
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/$(ECO_TOP).json \
	  > $(ECO_SYNTH_DIR)/$(ECO_TOP).files
	cd $(ECO_SRC) && SYNTH_OUT_DIR=$(abspath $(ECO_SYNTH_DIR)) SYNTH_THREADS="$(SYNTH_THREADS)" \
	  SYNTH_EFFORT="$(SYNTH_EFFORT)" SYNTH_MACROS="$(call design_field,designs/$(ECO_TOP).json,macros)" \
	  SYNTH_RESETS="$(SYNTH_RESETS_$(ECO_TOP))" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(ECO_TOP))" \
	  SYNTH_SDC=constraints/$(ECO_LEVEL)_func.sdc \
	  $(SYNTH) --run-record $(abspath $(ECO_SYNTH_DIR))/run.json $(abspath tools/synth.tcl) $(ECO_TOP) \
	  $(abspath $(ECO_SYNTH_DIR))/$(ECO_TOP).files > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	scripts/check_no_256x64.sh $@
	@cat $(ECO_SYNTH_DIR)/cell_counts.txt

$(ECO_SYNTH_DIR)/$(ECO_TOP).sdc: constraints/$(ECO_LEVEL)_func.sdc
	@mkdir -p $(ECO_SYNTH_DIR)
	cp $< $@

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/$(ECO_TOP).v $(ECO_SYNTH_DIR)/$(ECO_TOP).sdc

# ============================================================================
# Equivalence of the ECO netlist
# ============================================================================
# The reference is the patched RTL as synthesis elaborates it, with the same
# options as the released levels' check (tools/eq.mk).
ECO_EQ_DIR := $(EQ_DIR)/$(ECO_LEVEL)

.PHONY: equiv-$(ECO_LEVEL)
equiv-$(ECO_LEVEL): $(PLATFORM_STAMP)
	@mkdir -p $(ECO_EQ_DIR); work=$$(readlink -f $(ECO_EQ_DIR)); \
	rm -rf $$work/in; mkdir -p $$work/in; \
	netlist=$(ECO_DIR)/6_final.v; \
	[ -f $$netlist ] || { echo "EQCHECK $(ECO_LEVEL) FAIL no-netlist"; exit 1; }; \
	echo "[$(ECO_LEVEL)] eqcheck of $$netlist"; \
	{ sha256sum tools/synth.tcl constraints/$(ECO_LEVEL)_func.sdc $(ECO_SRC)/rtl/*.sv; echo "$(SYNTH_EFFORT)"; } | sha256sum \
	  | cmp -s - $(ECO_SYNTH_DIR)/$(ECO_TOP).stamp \
	  || { echo "EQCHECK $(ECO_LEVEL) FAIL stale-netlist: the patched RTL changed since the ECO was made"; exit 1; }; \
	$(SYNTH) ref --top $(ECO_TOP) $(foreach lib,$(EQ_LIBERTY),--lib $(lib)) \
	  $(foreach macro,$(EQ_MACROS_$(ECO_TOP)),--lib $(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
	  $(foreach box,$(EQ_BOXES_$(ECO_TOP)),--blackbox $(box)) --remove-port scan_out \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v \
	  $(filter-out models/%,$(call design_field,designs/$(ECO_LEVEL).json,files)) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; echo "EQCHECK $(ECO_LEVEL) FAIL no-reference"; exit 1; }; \
	$(PYTHON) $(EQ_TOOLS_DIR)/eq_job.py --top $(ECO_TOP) --netlist $$netlist --netlist-copy $$work/in/net.v \
	  --reference in/ref.v --findings $$work/in/ref.findings --platform $(PLATFORM_DIR) \
	  $(foreach macro,$(EQ_MACROS_$(ECO_TOP)),--macro $(macro)) --remove-port scan_out \
	  $(foreach clock,$(EQ_CLOCKS_$(ECO_TOP)),--clock $(clock)) --constant scan_en \
	  $(foreach reset,$(SYNTH_RESETS_$(ECO_TOP)),--reset $(reset)) \
	  $(if $(wildcard $(ECO_SYNTH_DIR)/stages),--hints $(ECO_SYNTH_DIR)/stages) \
	  --budget $(EQ_BUDGET_$(ECO_TOP)) --threads $(EQ_THREADS) --job $$work/job.yaml \
	  || { echo "EQCHECK $(ECO_LEVEL) FAIL no-job"; exit 1; }; \
	start=$$(date +%s); \
	( cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1 ); \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E 'Verdict|VERIFIED|diagnosis' $$work/run.log | cut -c1-400 | tail -12; \
	if [ $$status -eq 0 ]; then \
	  echo "EQCHECK $(ECO_LEVEL) PASS exit=0 $${seconds} s"; \
	else \
	  echo "EQCHECK $(ECO_LEVEL) FAIL exit=$$status $${seconds} s, log in $$work/run.log"; \
	  exit 1; \
	fi

endif
