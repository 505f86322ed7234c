# ============================================================================
# reset_ports.mk : reset pin to gated port handshake delays
# ============================================================================

# Each routed cluster level at SS in func mode, with the level's own tile
# views and settings. RESET_PORTS_LEVEL picks one level.
RESET_PORTS_DIR   ?= build/reset_ports
RESET_PORTS_LEVEL ?= irc_cluster_eco1

reset_ports_tile_irc_cluster          := irc_tile
reset_ports_tile_irc_cluster_eco1     := irc_tile
reset_ports_tile_irc_cluster_1250     := irc_tile_1250
reset_ports_tile_irc_cluster_1250_eco2 := irc_tile_1250
reset_ports_setup_irc_cluster_1250      := flow/irc_cluster_1250/setup.tcl
reset_ports_setup_irc_cluster_1250_eco2 := flow/irc_cluster_1250/setup.tcl

.PHONY: reset-ports

reset-ports:
	@mkdir -p $(RESET_PORTS_DIR)/$(RESET_PORTS_LEVEL)
	@LEVEL=irc_cluster RESULT_DIR=$(RESET_PORTS_DIR)/$(RESET_PORTS_LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_DIR=$(BUILD)/$(RESET_PORTS_LEVEL)/synth \
	TILE_VIEW_DIR=$(BUILD)/$(reset_ports_tile_$(RESET_PORTS_LEVEL))/abstract THREADS=$(THREADS) \
	$(if $(reset_ports_setup_$(RESET_PORTS_LEVEL)),LEVEL_SETUP=$(reset_ports_setup_$(RESET_PORTS_LEVEL))) \
	RESET_PORTS_DB=$(BUILD)/$(RESET_PORTS_LEVEL)/6_final.odb RESET_PORTS_SPEF=$(BUILD)/$(RESET_PORTS_LEVEL)/6_final.spef \
	$(PNR_RUN) scripts/checks/reset_ports.tcl > $(RESET_PORTS_DIR)/$(RESET_PORTS_LEVEL).log 2>&1; \
	status=$$?; grep -E '^(RESET_PORT|CHECK)' $(RESET_PORTS_DIR)/$(RESET_PORTS_LEVEL).log; \
	grep -q '^CHECK reset_ports PASS' $(RESET_PORTS_DIR)/$(RESET_PORTS_LEVEL).log && [ $$status -eq 0 ]
