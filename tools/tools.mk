# ============================================================================
# tools.mk : tool names, platform copy and synthesis targets
# ============================================================================

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ============================================================================
# Tools
# ============================================================================

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQCHECK ?= eqcheck

-include $(TOOLS_DIR)/sim.mk
-include $(TOOLS_DIR)/pnr.mk

# ============================================================================
# Platform copy
# ============================================================================

# The top-level Makefile builds the copy and its stamp.
PLATFORM_DIR   ?= build/platform/asap7
PLATFORM_STAMP ?= build/platform/asap7.done

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_LEVELS  ?= irc_tile irc_cluster
SYNTH_THREADS ?= 8
SYNTH_EFFORT  ?= high
RTL_SOURCES   := $(wildcard rtl/*.sv)

# Per level: reset ports and hardened blocks kept as black boxes
SYNTH_RESETS_irc_tile        := rst_n
SYNTH_RESETS_irc_cluster     := rst_n ring_rst_n
SYNTH_BLACKBOXES_irc_tile    :=
SYNTH_BLACKBOXES_irc_cluster := irc_tile

design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

synth_inputs = tools/synth.tcl designs/$(1).json constraints/$(1)_func.sdc $(RTL_SOURCES)

# Synthesis reruns when the content of its inputs changes, never on dates
# alone: the stamp is rewritten only when the hash of the inputs differs.
define synth_level
build/$(1)/synth/$(1).stamp: FORCE | $$(PLATFORM_STAMP)
	@mkdir -p build/$(1)/synth
	@{ sha256sum $$(call synth_inputs,$(1)); echo "$$(SYNTH_EFFORT)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/synth/$(1).v: build/$(1)/synth/$(1).stamp
	mkdir -p build/$(1)/synth
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json > build/$(1)/synth/$(1).files
	SYNTH_THREADS="$$(SYNTH_THREADS)" SYNTH_EFFORT="$$(SYNTH_EFFORT)" \
	SYNTH_MACROS="$$(call design_field,designs/$(1).json,macros)" \
	SYNTH_RESETS="$$(SYNTH_RESETS_$(1))" \
	SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$(1))" \
	$$(SYNTH) --run-record build/$(1)/synth/run.json tools/synth.tcl $(1) build/$(1)/synth/$(1).files \
	  > build/$(1)/synth/synth.log 2>&1 || { tail -30 build/$(1)/synth/synth.log; exit 1; }
	scripts/check_no_256x64.sh $$@
	cat build/$(1)/synth/cell_counts.txt

build/$(1)/synth/$(1).sdc: constraints/$(1)_func.sdc
	mkdir -p build/$(1)/synth
	cp $$< $$@

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v build/$(1)/synth/$(1).sdc
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# ============================================================================
# Synthesis of the speed grade
# ============================================================================
# A grade level builds a released module under its own constraints. Its
# netlist keeps the module's name, in the level's own folder. The cluster of
# the grade takes the ECO's patched sources, so synthesis runs inside that
# copy, where rtl/ holds the patched files.
SYNTH_GRADE_LEVELS ?= irc_tile_1250 irc_cluster_1250 irc_cluster_1250_eco2

SYNTH_TOP_irc_tile_1250     := irc_tile
SYNTH_TOP_irc_cluster_1250  := irc_cluster
SYNTH_SRC_irc_tile_1250     := .
SYNTH_SRC_irc_cluster_1250  := build/irc_cluster_eco1/src
SYNTH_NEEDS_irc_tile_1250   :=
SYNTH_NEEDS_irc_cluster_1250 := build/irc_cluster_eco1/src.done

# The fix level synthesizes its own patched copy under the grade's
# constraints; the result is its equivalence reference.
SYNTH_TOP_irc_cluster_1250_eco2   := irc_cluster
SYNTH_SRC_irc_cluster_1250_eco2   := build/irc_cluster_1250_eco2/src
SYNTH_NEEDS_irc_cluster_1250_eco2 := build/irc_cluster_1250_eco2/src.done
SYNTH_SDC_LEVEL_irc_cluster_1250_eco2 := irc_cluster_1250

# Effort of each grade level
SYNTH_EFFORT_irc_tile_1250    ?= $(SYNTH_EFFORT)
SYNTH_EFFORT_irc_cluster_1250 ?= $(SYNTH_EFFORT)
SYNTH_EFFORT_irc_cluster_1250_eco2 ?= $(SYNTH_EFFORT)

# Constraints of a grade level, by default its own
synth_sdc = constraints/$(or $(SYNTH_SDC_LEVEL_$(1)),$(1))_func.sdc

grade_synth_inputs = tools/synth.tcl designs/$(SYNTH_TOP_$(1)).json $(call synth_sdc,$(1)) \
  $(wildcard $(SYNTH_SRC_$(1))/rtl/*.sv)

define synth_grade_level
build/$(1)/synth/$(SYNTH_TOP_$(1)).stamp: FORCE | $$(PLATFORM_STAMP) $(SYNTH_NEEDS_$(1))
	@mkdir -p build/$(1)/synth
	@{ sha256sum $$(call grade_synth_inputs,$(1)); echo "$$(SYNTH_EFFORT_$(1))"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/synth/$(SYNTH_TOP_$(1)).v: build/$(1)/synth/$(SYNTH_TOP_$(1)).stamp
	@echo "[$(1)] synthesis of $(SYNTH_TOP_$(1))"
	@mkdir -p build/$(1)/synth $(SYNTH_SRC_$(1))/build
	@if [ "$(SYNTH_SRC_$(1))" != . ]; then \
	  ln -sfn $$(abspath $$(dir $$(PLATFORM_DIR))) $(SYNTH_SRC_$(1))/build/platform; \
	  ln -sfn $$(abspath constraints) $(SYNTH_SRC_$(1))/constraints; \
	fi
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  designs/$(SYNTH_TOP_$(1)).json > build/$(1)/synth/$(SYNTH_TOP_$(1)).files
	cd $(SYNTH_SRC_$(1)) && SYNTH_OUT_DIR=$$(abspath build/$(1)/synth) SYNTH_SDC=$(call synth_sdc,$(1)) \
	  SYNTH_THREADS="$$(SYNTH_THREADS)" SYNTH_EFFORT="$$(SYNTH_EFFORT_$(1))" \
	  SYNTH_MACROS="$$(call design_field,designs/$(SYNTH_TOP_$(1)).json,macros)" \
	  SYNTH_RESETS="$$(SYNTH_RESETS_$(SYNTH_TOP_$(1)))" SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$(SYNTH_TOP_$(1)))" \
	  $$(SYNTH) --run-record $$(abspath build/$(1)/synth)/run.json $$(abspath tools/synth.tcl) $(SYNTH_TOP_$(1)) \
	  $$(abspath build/$(1)/synth)/$(SYNTH_TOP_$(1)).files > $$(abspath build/$(1)/synth)/synth.log 2>&1 \
	  || { tail -30 build/$(1)/synth/synth.log; exit 1; }
	scripts/check_no_256x64.sh $$@
	cat build/$(1)/synth/cell_counts.txt

build/$(1)/synth/$(SYNTH_TOP_$(1)).sdc: $(call synth_sdc,$(1))
	mkdir -p build/$(1)/synth
	cp $$< $$@

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(SYNTH_TOP_$(1)).v build/$(1)/synth/$(SYNTH_TOP_$(1)).sdc
endef

$(foreach level,$(SYNTH_GRADE_LEVELS),$(eval $(call synth_grade_level,$(level))))

.PHONY: synth
synth: $(addprefix synth-,$(SYNTH_LEVELS) $(SYNTH_GRADE_LEVELS))

FORCE:

endif
