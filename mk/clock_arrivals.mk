# ============================================================================
# clock_arrivals.mk : clock arrivals at a cluster level's registers
# ============================================================================
# make clock-arrivals-LEVEL [ARRIVAL_SPEF=file] reports clk at the top's
# registers, tile pins, clock gates, delay buffers and port registers of the
# level's routed database at SS (scripts/clock/arrivals.tcl). Without a SPEF
# the placement estimate is used, as the flow's clock step reads it.
ARRIVAL_DIR ?= $(BUILD)/clock_arrivals

define clock_arrival_rules
.PHONY: clock-arrivals-$(1)
clock-arrivals-$(1): $$(PLATFORM_STAMP)
	@mkdir -p $(ARRIVAL_DIR)
	@LEVEL=irc_cluster RESULT_DIR=$$(BUILD)/$(2) PLATFORM_DIR=$$(PLATFORM_DIR) SYNTH_DIR=$$(BUILD)/$(1)/synth \
	TILE_VIEW_DIR=$$(BUILD)/$(3)/abstract THREADS=$$(THREADS) $(if $(4),LEVEL_SETUP=$(4)) \
	ARRIVAL_DATABASE=$$(or $$(ARRIVAL_DATABASE),$$(BUILD)/$(1)/6_final.odb) ARRIVAL_SPEF=$$(ARRIVAL_SPEF) \
	ARRIVAL_REPORT=$(ARRIVAL_DIR)/$(1).txt \
	$$(PNR_RUN) scripts/clock/arrivals.tcl > $(ARRIVAL_DIR)/$(1).log 2>&1 || { tail -20 $(ARRIVAL_DIR)/$(1).log; exit 1; }
	@grep '^ARRIVALS' $(ARRIVAL_DIR)/$(1).log
endef

$(eval $(call clock_arrival_rules,irc_cluster,irc_cluster,irc_tile,))
$(eval $(call clock_arrival_rules,irc_cluster_1250,irc_cluster_1250,irc_tile_1250,flow/irc_cluster_1250/setup.tcl))
$(eval $(call clock_arrival_rules,irc_cluster_1250_eco2,irc_cluster_1250,irc_tile_1250,flow/irc_cluster_1250/setup.tcl))
