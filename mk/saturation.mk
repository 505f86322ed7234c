# ============================================================================
# saturation.mk : directed CYCLES saturation run of the fix level
# ============================================================================

# ============================================================================
# Settings
# ============================================================================
SATURATION_DIR      ?= build/saturation
SATURATION_DESIGN    = designs/irc_cluster_1250_eco2.json
SATURATION_TOP       = irc_saturation_tb
SATURATION_BENCH     = tests/saturation/irc_saturation_tb.sv
SATURATION_REVISION ?= 3
SATURATION_MUTANTS  ?= tests/cases/saturation_mutants.txt
SATURATION_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SATURATION_THREADS  ?= 4

SATURATION_SYNTH_NETLIST ?= build/irc_cluster_1250_eco2/synth/irc_cluster.v
SATURATION_FINAL_NETLIST ?= build/irc_cluster_1250_eco2/6_final.v
SATURATION_TILE_NETLIST  ?= build/irc_tile_1250/6_final.v
SATURATION_MACRO_MODELS   = models/fakeram7_128x64.sv models/fakeram_256x128.sv

saturation_netlist_synth = $(SATURATION_SYNTH_NETLIST)
saturation_netlist_final = $(SATURATION_FINAL_NETLIST)

# The run uses the design's first clock, as the sign-off runs do
SATURATION_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(SATURATION_DESIGN))
SATURATION_CASES  = $(SATURATION_DIR)/cases_rev$(SATURATION_REVISION)
SATURATION_ARGS   = +test=saturation +period_ns=$(SATURATION_PERIOD) +cases=$(SATURATION_CASES)/

.PHONY: checks-saturation checks-saturation-rtl checks-saturation-synth checks-saturation-final \
  checks-saturation-mutants checks-saturation-coverage saturation-cases

# ============================================================================
# Case and file lists
# ============================================================================
# The patched model writes the case for the revision it is asked for, 3
# unless a run on an older netlist tests the preset alone.
saturation-cases: $(ECO2_SRC).done
	@mkdir -p $(SATURATION_CASES)
	@python3 $(ECO2_SRC)/model/gen_cases.py --revision $(SATURATION_REVISION) --cases $(SATURATION_CASES) saturation \
	  > $(SATURATION_DIR)/cases_rev$(SATURATION_REVISION).log 2>&1 \
	  || { cat $(SATURATION_DIR)/cases_rev$(SATURATION_REVISION).log; echo "CHECK saturation_cases FAIL no-case 0"; exit 1; }

saturation_bench_files = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print("\n".join(sys.argv[2:] + d["bench"]["files"] + ["$(SATURATION_BENCH)"]))' $(SATURATION_DESIGN)

# ============================================================================
# Verdict
# ============================================================================
# saturation_verdict: name, run folder. Needs the simulator's exit status in
# status. A run passes only with exit 0, no error and BENCH PASS as the
# bench's last verdict line; the second figure is the number of CYCLES reads
# after a preset. The simulator may print its own lines after the bench's.
saturation_last = grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1

define saturation_verdict
	errors=$$(sed -n 's/^saturation: \([0-9]*\) errors.*/\1/p' $(2)/sim.log); \
	reads=$$(grep -cE '^\[[0-9]+\] CYCLES [0-9a-f]+ (during|after),' $(2)/sim.log); \
	last=$$($(call saturation_last,$(2)/sim.log)); \
	grep -E '^\[[0-9]+\] (FAIL|CYCLES step|race accesses)' $(2)/sim.log | head -12; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ "$$errors" = 0 ]; then \
	  echo "CHECK saturation_$(1) PASS 0 $$reads"; \
	else \
	  echo "CHECK saturation_$(1) FAIL $${errors:-no-result} $$reads"; \
	  echo "  simulator exit $$status, log in $(2)/sim.log"; \
	  exit 1; \
	fi
endef

# ============================================================================
# RTL and netlist runs
# ============================================================================
checks-saturation:
	@status=0; \
	for name in rtl synth final; do \
	  $(MAKE) --no-print-directory checks-saturation-$$name || status=1; \
	done; \
	exit $$status

checks-saturation-rtl: saturation-cases
	@mkdir -p $(SATURATION_DIR)/rtl
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(SATURATION_DESIGN) \
	  > $(SATURATION_DIR)/rtl/files.f
	@$(saturation_bench_files) >> $(SATURATION_DIR)/rtl/files.f
	@start=$$(date +%s); \
	$(call sim_rtl,$(SATURATION_DIR)/rtl/files.f,$(SATURATION_TOP),$(BENCH_CELLS),tests/saturation/rtl,$(SATURATION_ARGS),$(SATURATION_DIR)/rtl/sim.log); \
	status=$$?; echo "  rtl run $$(( $$(date +%s) - start )) s"; \
	$(call saturation_verdict,rtl,$(SATURATION_DIR)/rtl)

# A netlist runs with the tile's netlist and the macro models. The preset
# routines come from the counter flops that the netlist holds.
checks-saturation-synth checks-saturation-final: checks-saturation-%: saturation-cases
	@mkdir -p $(SATURATION_DIR)/$*
	@for file in $(SATURATION_TILE_NETLIST) $(saturation_netlist_$*); do \
	  test -f "$$file" || { echo "  no netlist $$file"; echo "CHECK saturation_$* FAIL no-netlist 0"; exit 1; }; \
	done
	@python3 tests/saturation/preset_gates.py --top irc_cluster --out $(SATURATION_DIR)/$* --cells $(SATURATION_CELL_DIR) \
	  $(SATURATION_TILE_NETLIST) $(saturation_netlist_$*) > $(SATURATION_DIR)/$*/preset.log 2>&1; \
	status=$$?; cat $(SATURATION_DIR)/$*/preset.log; \
	[ $$status -eq 0 ] || { echo "CHECK saturation_$* FAIL no-counter 0"; exit 1; }
	@$(saturation_bench_files) $(abspath $(SATURATION_TILE_NETLIST) $(saturation_netlist_$*)) $(SATURATION_MACRO_MODELS) \
	  > $(SATURATION_DIR)/$*/files.f
	@echo "  netlist $(saturation_netlist_$*), tile $(SATURATION_TILE_NETLIST)"
	@start=$$(date +%s); \
	$(call sim_gates,$(SATURATION_DIR)/$*/files.f,$(SATURATION_TOP),$(SATURATION_DIR)/$*/cells.v,$(SATURATION_DIR)/$*,$(SATURATION_ARGS),$(SATURATION_DIR)/$*/sim.log); \
	status=$$?; echo "  $* run $$(( $$(date +%s) - start )) s"; \
	$(call saturation_verdict,$*,$(SATURATION_DIR)/$*)

# ============================================================================
# Mutants
# ============================================================================
# Every mutant of the table is a copy of the patched RTL with one change in
# the CYCLES hold, and the directed RTL run must fail on each. The run
# without a mutant must pass first.
SATURATION_MUTANT_DIR = $(SATURATION_DIR)/mutants

checks-saturation-mutants: saturation-cases
	@rm -rf $(SATURATION_MUTANT_DIR) && mkdir -p $(SATURATION_MUTANT_DIR)
	@python3 tests/saturation/mutate.py --design $(SATURATION_DESIGN) --bench $(SATURATION_BENCH) \
	  --table $(SATURATION_MUTANTS) --out $(SATURATION_MUTANT_DIR) > $(SATURATION_MUTANT_DIR)/names.txt \
	  || { echo "CHECK saturation_mutants FAIL no-mutants 0"; exit 1; }
	@$(call sim_rtl,$(SATURATION_MUTANT_DIR)/clean/files.f,$(SATURATION_TOP),$(BENCH_CELLS),tests/saturation/rtl,$(SATURATION_ARGS),$(SATURATION_MUTANT_DIR)/clean/sim.log); \
	status=$$?; \
	if [ $$status -ne 0 ] || [ "$$($(call saturation_last,$(SATURATION_MUTANT_DIR)/clean/sim.log))" != "BENCH PASS" ]; then \
	  echo "  the run without a mutant fails, log in $(SATURATION_MUTANT_DIR)/clean/sim.log"; \
	  echo "CHECK saturation_mutants FAIL clean-run 0"; exit 1; \
	fi
	@caught=0; total=0; \
	for name in $$(cat $(SATURATION_MUTANT_DIR)/names.txt); do \
	  total=$$((total + 1)); \
	  $(call sim_rtl,$(SATURATION_MUTANT_DIR)/$$name/files.f,$(SATURATION_TOP),$(BENCH_CELLS),tests/saturation/rtl,$(SATURATION_ARGS),$(SATURATION_MUTANT_DIR)/$$name/sim.log); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$($(call saturation_last,$(SATURATION_MUTANT_DIR)/$$name/sim.log))" != "BENCH PASS" ]; then \
	    caught=$$((caught + 1)); \
	    first=$$(grep -m 1 -E 'FAIL|[Ee]rror' $(SATURATION_MUTANT_DIR)/$$name/sim.log); \
	    printf '  %-20s caught  %s\n' $$name "$$first"; \
	  else \
	    printf '  %-20s SURVIVED\n' $$name; \
	  fi; \
	done; \
	if [ $$total -gt 0 ] && [ $$caught -eq $$total ]; then \
	  echo "CHECK saturation_mutants PASS $$caught $$total"; \
	else \
	  echo "CHECK saturation_mutants FAIL $$caught $$total"; exit 1; \
	fi

# ============================================================================
# Coverage
# ============================================================================
# The simulator's two-state build writes no coverage counts, so the directed
# RTL run is built for coverage by Verilator. Every point of the counter
# block in irc_regs must be reached.
SATURATION_COVER_DIR = $(SATURATION_DIR)/coverage

checks-saturation-coverage: saturation-cases
	@rm -rf $(SATURATION_COVER_DIR) && mkdir -p $(SATURATION_COVER_DIR)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(SATURATION_DESIGN) \
	  > $(SATURATION_COVER_DIR)/files.f
	@$(saturation_bench_files) >> $(SATURATION_COVER_DIR)/files.f
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --coverage-line --coverage-expr -j $(SATURATION_THREADS) \
	  --top-module $(SATURATION_TOP) -Itests/saturation/rtl -Mdir $(SATURATION_COVER_DIR)/obj -o saturation \
	  -f $(SATURATION_COVER_DIR)/files.f -v $(BENCH_CELLS) > $(SATURATION_COVER_DIR)/build.log 2>&1 \
	  || { tail -20 $(SATURATION_COVER_DIR)/build.log; echo "CHECK saturation_coverage FAIL no-build 0"; exit 1; }
	@$(SATURATION_COVER_DIR)/obj/saturation $(SATURATION_ARGS) \
	  +verilator+coverage+file+$(SATURATION_COVER_DIR)/coverage.dat > $(SATURATION_COVER_DIR)/sim.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || [ "$$($(call saturation_last,$(SATURATION_COVER_DIR)/sim.log))" != "BENCH PASS" ]; then \
	  echo "  the two-state run fails, log in $(SATURATION_COVER_DIR)/sim.log"; \
	  echo "CHECK saturation_coverage FAIL run 0"; exit 1; \
	fi
	@verilator_coverage --annotate $(SATURATION_COVER_DIR)/annotated --annotate-points --annotate-all \
	  $(SATURATION_COVER_DIR)/coverage.dat > $(SATURATION_COVER_DIR)/annotate.log 2>&1 \
	  || { cat $(SATURATION_COVER_DIR)/annotate.log; echo "CHECK saturation_coverage FAIL no-coverage 0"; exit 1; }
	@python3 tests/saturation/cover_regs.py $(SATURATION_COVER_DIR)/annotated/irc_regs.sv
