# ============================================================================
# formal.mk : mutant proofs and the CYCLES counter rule
# ============================================================================

ifndef FORMAL_MK_INCLUDED
FORMAL_MK_INCLUDED := 1

# ============================================================================
# Settings
# ============================================================================
FORMAL_DIR     ?= build/formal
FORMAL_TIMEOUT ?= 1300
SBY            ?= sby

FORMAL_MUTANTS := lzc_pair59 lzc_pair40 lzc_bit116 norm_done3 norm_bit26 \
                  head_last_tile last_beat_tile2

# Proofs must pass. Fault runs repeat a miter on a mutant that changes the
# outputs, and must end with a counterexample.
FORMAL_PROOFS  := fma_lzc:magnitude fma_lzc:pair59 fma_lzc:pair40 norm:done3
FORMAL_FAULTS  := fma_lzc:bit116 fma_lzc:magnitude_free fma_lzc:pair59_free norm:bit26

# The result queue miter (res_out.sby) did not decide within the time box
# and is not run here.

# ============================================================================
# Run
# ============================================================================
.PHONY: formal-mutants formal-setup

# Sources are copied at run time, so the mutated copies never enter rtl/.
formal-setup:
	rm -rf $(FORMAL_DIR)
	mkdir -p $(FORMAL_DIR)/mutants
	ln -s $(abspath rtl) $(FORMAL_DIR)/rtl
	cp formal/*.sby formal/*_miter.sv $(FORMAL_DIR)/
	for mutant in $(FORMAL_MUTANTS); do \
	  python3 formal/mutate.py $$mutant --out $(FORMAL_DIR)/mutants/$$mutant || exit 1; \
	done

# One run at a time: a k-induction run takes two cores.
formal-mutants: formal-setup
	@cd $(FORMAL_DIR) && status=0; \
	for run in $(FORMAL_PROOFS) $(FORMAL_FAULTS); do \
	  file=$${run%%:*}; task=$${run##*:}; \
	  timeout $(FORMAL_TIMEOUT) $(SBY) -f $$file.sby $$task > $${file}_$$task.log 2>&1; \
	  verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $${file}_$$task.log | tail -n 1); \
	  case " $(FORMAL_PROOFS) " in *" $$run "*) want=PASS ;; *) want=FAIL ;; esac; \
	  if [ "$$verdict" = "$$want" ]; then result=ok; else result=WRONG; status=1; fi; \
	  printf '%-22s %-8s expected %-5s %s\n' $$run "$${verdict:-NONE}" $$want $$result \
	    | tee -a summary.txt; \
	done; exit $$status

# ============================================================================
# CYCLES counter rule
# ============================================================================
FORMAL_CYCLES_DIR     ?= $(BUILD)/formal_cycles
FORMAL_CYCLES_TIMEOUT ?= 150
FORMAL_CYCLES_RTL     := irc_pkg.sv irc_sync.sv irc_regs.sv irc_ring_node.sv
FORMAL_CYCLES_MUTANTS := cycles_carry20 cycles_saturate cycles_no_clear cycles_no_reset cycles_free_run \
                         cycles_read17 cycles_node_write

# Proofs and cover runs must pass, fault runs must end with a counterexample.
# Every proof has a fault run on the same property, so a property lost from
# a task cannot pass unseen. accept_free drops the node's rule on CYCLES
# writes from the accept proof.
FORMAL_CYCLES_PASS := clear count hold wrap reset read accept node reach accept_reach node_reach
FORMAL_CYCLES_FAIL := carry20 saturate no_clear no_reset free_run read17 node_write accept_free

.PHONY: formal-cycles formal-cycles-setup

# The patched RTL of the ECO level is copied, so rtl/ and eco/ stay as released.
formal-cycles-setup: eco-sources
	@rm -rf $(FORMAL_CYCLES_DIR)
	@mkdir -p $(FORMAL_CYCLES_DIR)/rtl $(FORMAL_CYCLES_DIR)/mutants
	@cp $(addprefix $(ECO_SRC)/rtl/,$(FORMAL_CYCLES_RTL)) $(FORMAL_CYCLES_DIR)/rtl/
	@cp formal/cycles.sby formal/cycles_props.sv formal/cycles_node.sv $(FORMAL_CYCLES_DIR)/
	@for mutant in $(FORMAL_CYCLES_MUTANTS); do \
	  python3 formal/mutate.py $$mutant --rtl $(ECO_SRC)/rtl --out $(FORMAL_CYCLES_DIR)/mutants/$$mutant \
	    > /dev/null || exit 1; \
	done

# A run without a DONE line, a timeout or an unknown verdict counts as wrong,
# as does a fault run that fails without a counterexample trace.
formal-cycles: formal-cycles-setup
	@cd $(FORMAL_CYCLES_DIR) && status=0; right=0; total=0; \
	for task in $(FORMAL_CYCLES_PASS) $(FORMAL_CYCLES_FAIL); do \
	  start=$$(date +%s%N); \
	  timeout $(FORMAL_CYCLES_TIMEOUT) $(SBY) -f cycles.sby $$task > $$task.log 2>&1; \
	  time=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$task.log | tail -n 1); \
	  case " $(FORMAL_CYCLES_PASS) " in *" $$task "*) want=PASS ;; *) want=FAIL ;; esac; \
	  detail=$$(sed -n 's/.*failed assertion [a-z_]*\.\([a-z_]*\) at .* step \([0-9]*\)$$/\1 at step \2/p' \
	    $$task.log | head -n 1); \
	  covers=$$(grep -c 'reached cover statement' $$task.log); \
	  [ "$$covers" -eq 0 ] || detail="covers reached $$covers"; \
	  grep -q 'successful proof by k-induction' $$task.log && detail="k-induction"; \
	  grep -q 'abc pdr) returned PASS' $$task.log && detail="pdr"; \
	  total=$$((total + 1)); \
	  [ "$$verdict" != FAIL ] || case "$$detail" in *" at step "*) ;; *) verdict=FAIL-no-trace ;; esac; \
	  if [ "$$verdict" = "$$want" ]; then result=ok; right=$$((right + 1)); else result=WRONG; status=1; fi; \
	  printf '%-13s %-7s expected %-4s %3d.%d s  %-5s %s\n' $$task "$${verdict:-NONE}" $$want \
	    $$((time / 10)) $$((time % 10)) $$result "$$detail" | tee -a summary.txt; \
	done; \
	if [ $$status -eq 0 ]; then check=PASS; else check=FAIL; fi; \
	echo "CHECK formal_cycles $$check $$right $$total" | tee -a summary.txt; \
	exit $$status

endif
