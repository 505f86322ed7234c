# ============================================================================
# checks.mk : reset and scan shift simulations in Poppy
# ============================================================================
# Run from the project root, on its own (make -f tools/checks.mk TARGET) or
# included by the Makefile.

ifndef CHECKS_MK_INCLUDED
CHECKS_MK_INCLUDED := 1

CHECKS_ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/..
CHECKS_ROOT := $(abspath $(CHECKS_ROOT))

POPPY       ?= poppy
PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow
CHECKS_DIR  ?= $(CHECKS_ROOT)/build/checks
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# ============================================================================
# RTL file list
# ============================================================================
# The design file's list once it is filled in, else every file in rtl/ with
# the package first. A file of the same name in RESET_X_OVERRIDE replaces the
# RTL file, so a faulty copy can be run without touching rtl/.
RESET_X_OVERRIDE ?=

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
rtl_default  = $(CHECKS_ROOT)/rtl/irc_pkg.sv $(filter-out %/irc_pkg.sv,$(sort $(wildcard $(CHECKS_ROOT)/rtl/*.sv)))
rtl_listed   = $(addprefix $(CHECKS_ROOT)/,$(call design_files,$(CHECKS_ROOT)/designs/$(1).json))
rtl_files    = $(if $(strip $(call design_files,$(CHECKS_ROOT)/designs/$(1).json)),$(call rtl_listed,$(1)),$(rtl_default))
overridden   = $(foreach file,$(1),$(if $(and $(RESET_X_OVERRIDE),$(wildcard $(RESET_X_OVERRIDE)/$(notdir $(file)))),$(abspath $(RESET_X_OVERRIDE))/$(notdir $(file)),$(file)))

MACRO_MODELS := $(CHECKS_ROOT)/models/fakeram7_128x64.sv $(CHECKS_ROOT)/models/fakeram_256x128.sv
ICG_MODEL    := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ============================================================================
# Four-state reset simulation
# ============================================================================
# Each level runs in a folder of its own. The simulator exits non-zero on the
# bench's error and on a failed RTL assertion, and the result line must read
# PASS as well. A fourth argument names the bench's result line where another
# design of the same top reuses a bench.
RESET_X_SEED ?= 1

define reset_x_level
.PHONY: check-reset-x-$(1)
check-reset-x-$(1):
	@test -f $(ICG_MODEL) || { echo "CHECK reset_x_$(1) FAIL no-cell-model 0"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/reset/$(1)
	@printf '%s\n' $$(call overridden,$$(filter-out $(MACRO_MODELS),$$(call rtl_files,$(3)))) $(MACRO_MODELS) $(CHECKS_ROOT)/tests/reset/$(2).sv \
	  > $(CHECKS_DIR)/reset/$(1)/files.f
	@cd $(CHECKS_DIR)/reset/$(1) && \
	  $(POPPY) sim -f files.f -v $(ICG_MODEL) --top $(2) --seed $(RESET_X_SEED) > sim.log 2>&1; \
	  status=$$$$?; \
	  unknown=$$$$(sed -n 's/^reset_x_$(or $(4),$(1)): \([0-9]*\) unknown samples$$$$/\1/p' sim.log); \
	  errors=$$$$(grep -c '^ERROR' sim.log); \
	  grep '^ERROR' sim.log | sort | uniq -c | sort -rn | head -10; \
	  if [ -z "$$$$unknown" ]; then \
	    echo "CHECK reset_x_$(1) FAIL no-result 0"; \
	  elif [ $$$$status -eq 0 ] && [ $$$$unknown -eq 0 ] && [ $$$$errors -eq 0 ]; then \
	    echo "CHECK reset_x_$(1) PASS 0 0"; \
	  else \
	    echo "CHECK reset_x_$(1) FAIL $$$$((unknown + errors)) 0"; \
	    echo "  $$$$unknown unknown samples, $$$$errors simulator errors, exit $$$$status"; \
	  fi; \
	  [ -n "$$$$unknown" ] && [ $$$$status -eq 0 ] && [ $$$$unknown -eq 0 ] && [ $$$$errors -eq 0 ]
endef

$(eval $(call reset_x_level,tile,reset_x_tile_tb,irc_tile))
$(eval $(call reset_x_level,cluster,reset_x_tb,irc_cluster))

.PHONY: check-reset-x
check-reset-x: check-reset-x-tile check-reset-x-cluster

# ============================================================================
# Scan shift simulation
# ============================================================================
# SCAN_NETLIST holds the netlist files of one design with its chains
# stitched (the top and every hardened block below it), SCAN_TOP its top.
# Chains are traced in the netlist first, for their length and inversion.
SCAN_NETLIST ?=
SCAN_TOP     ?= irc_cluster
SCAN_NAME    ?= $(SCAN_TOP)
SCAN_WORK     = $(CHECKS_DIR)/scan/$(SCAN_NAME)

.PHONY: check-scan-shift
check-scan-shift:
	@test -n "$(SCAN_NETLIST)" || { echo "CHECK scan_shift_$(SCAN_NAME) FAIL no-netlist 0"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	@$(PYTHON) $(CHECKS_ROOT)/tests/scan/scan_chains.py --top $(SCAN_TOP) --out $(SCAN_WORK) \
	  --cells $(CELL_MODELS) $(abspath $(SCAN_NETLIST)) > $(SCAN_WORK)/chains.log 2>&1; \
	  status=$$?; tail -3 $(SCAN_WORK)/chains.log; \
	  if [ $$status -ne 0 ]; then echo "CHECK scan_shift_$(SCAN_NAME) FAIL untraceable 0"; exit 1; fi
	@cd $(SCAN_WORK) && \
	  chains=$$(sed -n 's/^chains=\([0-9]*\) .*/\1/p' chains.log); \
	  $(POPPY) sim -nospecify -v cells.v $(abspath $(SCAN_NETLIST)) scan_dut.sv \
	    $(CHECKS_ROOT)/tests/scan/scan_shift_tb.sv --top scan_shift_tb -G CHAINS=$$chains > sim.log 2>&1; \
	  status=$$?; \
	  grep -E '^(chain |scan_shift:|ERROR)' sim.log | head -12; \
	  errors=$$(sed -n 's/^scan_shift: .* \([0-9]*\) errors$$/\1/p' sim.log); \
	  if [ $$status -eq 0 ] && [ "$$errors" = 0 ]; then \
	    echo "CHECK scan_shift_$(SCAN_NAME) PASS 0 0"; \
	  else \
	    echo "CHECK scan_shift_$(SCAN_NAME) FAIL $${errors:-no-result} 0"; \
	    echo "  simulator exit $$status, log in $(SCAN_WORK)/sim.log"; \
	    exit 1; \
	  fi

endif
