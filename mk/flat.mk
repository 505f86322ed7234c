# ============================================================================
# flat.mk : flat timing of the cluster with its tiles
# ============================================================================

ifndef FLAT_MK_INCLUDED
FLAT_MK_INCLUDED := 1

# Any OpenROAD-compatible timer that takes a script after -exit. The layout
# tool is the default because it reads the four tile parasitics in seconds
# where openroad and sta take minutes.
FLAT_TIMER       ?= $(or $(PNR),openroad -no_splash)
FLAT_DIR         ?= build/flat
FLAT_MODES       ?= func shift
FLAT_CORNERS     ?= ss ff
FLAT_PLATFORM    ?= build/platform/asap7
FLAT_CLUSTER_NETLIST ?= build/irc_cluster/6_final.v
FLAT_CLUSTER_SPEF    ?= build/irc_cluster/6_final.spef
FLAT_TILE_NETLIST    ?= build/irc_tile/6_final.v
FLAT_TILE_SPEF       ?= build/irc_tile/6_final.spef
FLAT_CONSTRAINTS     ?= constraints
FLAT_LEVEL           ?= irc_cluster

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# ============================================================================
# Sessions
# ============================================================================
# One session a mode and corner: setup at ss, hold at ff. Each writes its
# report and log, and the FLAT lines go to the summary.
.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	@cat $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).summary) > $(FLAT_DIR)/summary.txt
	@grep '^FLAT' $(FLAT_DIR)/summary.txt
	@grep '^CHECK' $(FLAT_DIR)/summary.txt
	@test $$(grep -c '^CHECK flat_.* PASS ' $(FLAT_DIR)/summary.txt) -eq $(words $(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	@run=$*; \
	FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_PLATFORM=$(FLAT_PLATFORM) FLAT_REPORT_DIR=$(FLAT_DIR) \
	FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) FLAT_CLUSTER_SPEF=$(FLAT_CLUSTER_SPEF) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_CONSTRAINTS_DIR=$(FLAT_CONSTRAINTS) \
	FLAT_LEVEL=$(FLAT_LEVEL) \
	$(FLAT_TIMER) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -E '^(FLAT|CHECK)' $(FLAT_DIR)/$*.log > $(FLAT_DIR)/$*.summary; \
	if [ $$status -ne 0 ] || ! grep -q ' wns=' $(FLAT_DIR)/$*.summary || ! grep -q '^CHECK ' $(FLAT_DIR)/$*.summary; then \
	  echo "FLAT $${run%_*} $${run#*_} failed to run (exit $$status), log in $(FLAT_DIR)/$*.log"; \
	  echo "CHECK flat_$* FAIL cannot-run 0" | tee -a $(FLAT_DIR)/$*.summary; \
	  tail -5 $(FLAT_DIR)/$*.log; \
	  exit 1; \
	fi

endif
