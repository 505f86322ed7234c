# ============================================================================
# formal.mk : equivalence proofs of the surviving mutants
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

endif
