# ============================================================================
# Makefile : FP32 reduction and conversion unit test
# ============================================================================
ROOT      ?= $(abspath ../../..)
RTL       ?= $(ROOT)/rtl
BUILD_DIR ?= $(ROOT)/build/dot32/unit
VERILATOR ?= verilator
VECTORS   ?= 3000000
SEED      ?= 1
DEFINES   ?=

SOURCES = $(RTL)/irc_pkg.sv \
          $(RTL)/irc_dot32_csa.sv \
          $(RTL)/irc_dot32.sv \
          $(RTL)/irc_f64_to_f32.sv \
          dot32_slice_model.sv \
          dot32_bench.sv

HARNESS = dot32_main.cpp dot32_reference.cpp

BINARY = $(BUILD_DIR)/Vdot32_bench

.PHONY: test build clean

test: $(BINARY)
	$(BINARY) +vectors=$(VECTORS) +seed=$(SEED)

build: $(BINARY)

$(BINARY): $(SOURCES) $(HARNESS) dot32_reference.h
	$(VERILATOR) --cc --exe --build -j 0 -Wall -Wno-UNUSEDPARAM \
	  --top-module dot32_bench --Mdir $(BUILD_DIR) \
	  -CFLAGS "-O2 -I$(CURDIR) $(DEFINES)" \
	  $(SOURCES) $(addprefix $(CURDIR)/,$(HARNESS))

clean:
	rm -rf $(BUILD_DIR)
