# ============================================================================
# sim.mk : testbench runs in the simulator
# ============================================================================

# ============================================================================
# Sources
# ============================================================================

BENCH_DESIGN ?= designs/irc_cluster.json
BENCH_DIR    ?= build/bench
BENCH_RUNS   ?= workload resid vecload special backpressure reset ring panel
BENCH_PERIOD ?= 0.8695
BENCH_SEED   ?= 1

# The clock gate wrapper instantiates a kit cell, taken from the kit's own
# cell models as a library so that none of it is a top.
BENCH_CELLS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_FILELIST := $(BENCH_DIR)/bench.f

$(BENCH_FILELIST): $(BENCH_DESIGN)
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $< > $@

# ============================================================================
# Four-state runs
# ============================================================================

.PHONY: bench bench-cases $(addprefix bench-,$(BENCH_RUNS))

bench-cases:
	python3 model/gen_cases.py

bench: $(addprefix bench-,$(BENCH_RUNS))

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_FILELIST)
	$(SIM) sim -f $(BENCH_FILELIST) -v $(BENCH_CELLS) --top irc_tb --seed $(BENCH_SEED) \
	  --cache $(BENCH_DIR)/cache +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	  status=$$?; tail -n 1 $(BENCH_DIR)/$*.log; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(BENCH_DIR)/$*.log)" = "BENCH PASS"

# ============================================================================
# Two-state runs, as the sign-off command builds them
# ============================================================================

.PHONY: bench-fast

bench-fast: $(BENCH_FILELIST)
	$(SIM) verilate --binary --timing -Wno-fatal --top-module irc_tb -Mdir $(BENCH_DIR)/verilated \
	  -o irc_tb -f $(BENCH_FILELIST) -v $(BENCH_CELLS)
	@status=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/verilated/irc_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.fast.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.fast.log | tail -n 1); echo "$$run: $$last"; \
	  test "$$last" = "BENCH PASS" || status=1; \
	done; exit $$status

# ============================================================================
# Tile testbench, four-state
# ============================================================================

TILE_BENCH_DESIGN ?= designs/irc_tile.json
TILE_BENCH_DIR    ?= build/tilebench
TILE_BENCH_RUNS   ?= panel resid mixed random rate

TILE_BENCH_FILELIST := $(TILE_BENCH_DIR)/tile_bench.f

$(TILE_BENCH_FILELIST): $(TILE_BENCH_DESIGN)
	mkdir -p $(TILE_BENCH_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + ["tb/irc_tile_tb.sv"]))' $< > $@

.PHONY: bench-tile bench-tile-cases $(addprefix bench-tile-,$(TILE_BENCH_RUNS))

bench-tile-cases:
	python3 model/gen_tile_cases.py

bench-tile: $(addprefix bench-tile-,$(TILE_BENCH_RUNS))

$(addprefix bench-tile-,$(TILE_BENCH_RUNS)): bench-tile-%: $(TILE_BENCH_FILELIST)
	$(SIM) sim -f $(TILE_BENCH_FILELIST) -v $(BENCH_CELLS) --top irc_tile_tb --seed $(BENCH_SEED) \
	  --cache $(TILE_BENCH_DIR)/cache +test=tile_$* +period_ns=$(BENCH_PERIOD) > $(TILE_BENCH_DIR)/$*.log 2>&1; \
	  status=$$?; tail -n 1 $(TILE_BENCH_DIR)/$*.log; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(TILE_BENCH_DIR)/$*.log)" = "BENCH PASS"

# ============================================================================
# Bench runs for other makefiles
# ============================================================================
# sim_rtl and sim_gates run one bench four-state from the project root. The
# arguments are the file list, the top, library files, include folders,
# plusargs and the log. A netlist runs without its cells' timing. Each keeps
# the simulator's exit status.
sim_rtl   = $(SIM) sim -f $(1) --top $(2) $(addprefix -v ,$(3)) $(addprefix -I ,$(4)) --seed $(BENCH_SEED) \
  $(5) > $(6) 2>&1
sim_gates = $(SIM) sim -nospecify -f $(1) --top $(2) $(addprefix -v ,$(3)) $(addprefix -I ,$(4)) \
  --seed $(BENCH_SEED) $(5) > $(6) 2>&1
