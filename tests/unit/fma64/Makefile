# ============================================================================
# Makefile : FMA lane and adder unit test under Verilator
# ============================================================================
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/arith/fma64
VECTORS ?= 4000000
SEED    ?= 1
JOBS    ?= 8

RTL := $(ROOT)/rtl/irc_pkg.sv \
       $(ROOT)/rtl/irc_slice.sv \
       $(ROOT)/rtl/irc_fma64_lzc.sv \
       $(ROOT)/rtl/irc_fma64.sv \
       $(ROOT)/rtl/irc_fp64_add.sv

HARNESS := fma64_unit.sv fma64_test.cpp fp64_reference.cpp

# The reference must call the library fma and keep every operation unfused
CXXFLAGS := -O2 -std=c++17 -ffp-contract=off -frounding-math

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
                   --top-module fma64_unit -CFLAGS "$(CXXFLAGS)" \
                   -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

.PHONY: run fault clean

run: $(BUILD)/good/Vfma64_unit
	objdump -dr $(BUILD)/good/fp64_reference.o | grep -qE 'R_X86_64_PLT32\s+fma-|vfmadd' || { echo "reference does not call fma"; exit 1; }
	$(BUILD)/good/Vfma64_unit --vectors $(VECTORS) --seed $(SEED)

$(BUILD)/good/Vfma64_unit: $(RTL) $(HARNESS) fp64_reference.h
	mkdir -p $(BUILD)/good
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/good $(RTL) $(abspath $(HARNESS))

# Fault check: the round-up decision is inverted in a copy of the FMA, and
# the test must then fail
FAULT_RTL := $(filter-out $(ROOT)/rtl/irc_fma64.sv,$(RTL)) $(BUILD)/fault/irc_fma64.sv

$(BUILD)/fault/irc_fma64.sv: $(ROOT)/rtl/irc_fma64.sv
	mkdir -p $(dir $@)
	sed 's/assign round_up    = round_bit/assign round_up    = !round_bit/' $< > $@
	! cmp -s $< $@

$(BUILD)/fault/Vfma64_unit: $(FAULT_RTL) $(HARNESS) fp64_reference.h
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/fault $(FAULT_RTL) $(abspath $(HARNESS))

fault: $(BUILD)/fault/Vfma64_unit
	if $(BUILD)/fault/Vfma64_unit --vectors 100000 --seed $(SEED); then \
	  echo "inverted rounding was not detected"; exit 1; \
	else \
	  echo "inverted rounding detected"; \
	fi

clean:
	rm -rf $(BUILD)/good $(BUILD)/fault
