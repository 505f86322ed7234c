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
# Revision 2 (wrapping count) is proved on the ECO level's patched RTL, which
# irc_cluster_1250 shares. Revision 3 (count stops at all ones) is proved on
# the fix level's. Each revision runs in a folder of its own.
FORMAL_CYCLES_DIR     ?= $(BUILD)/formal_cycles
FORMAL_CYCLES_TIMEOUT ?= 150
FORMAL_CYCLES_RTL     := irc_pkg.sv irc_sync.sv irc_regs.sv irc_ring_node.sv
FORMAL_CYCLES_REVS    := 2 3

formal_cycles_src_2 = $(ECO_SRC)/rtl
formal_cycles_src_3 = $(ECO2_SRC)/rtl

# Proofs and cover runs must pass, fault runs must end with a counterexample.
# Every proof has a fault run on the same property, so a property lost from
# a task cannot pass unseen. A fault run names its task and the mutant of
# formal/mutate.py that it takes. accept_free drops the node's rule on CYCLES
# writes from the accept proof. The ack_clear runs restore the handshake
# before the reset fix, in which the ring reset cleared ack, and node_no_wait
# lets the node raise its first request after a reset without the wait.
FORMAL_CYCLES_PASS_2   := clear count hold wrap reset read once accept node id reach accept_reach node_reach
FORMAL_CYCLES_FAULTS_2 := carry20:cycles_carry20 saturate:cycles_saturate no_clear:cycles_no_clear \
                          no_reset:cycles_no_reset free_run:cycles_free_run read17:cycles_read17 \
                          node_write:cycles_node_write id_rev1:id_rev1 \
                          accept_ack_clear:handshake_ack_clear once_ack_clear:handshake_ack_clear \
                          node_no_wait:node_no_wait

FORMAL_CYCLES_PASS_3   := clear count full hold reset read once accept node id reach accept_reach node_reach
FORMAL_CYCLES_FAULTS_3 := wrapping:cycles_wrapping stop_fffe:cycles_stop_fffe clear_full:cycles_clear_full \
                          no_reset:cycles_no_reset free_run:cycles_free_run_full read17:cycles_read17 \
                          node_write:cycles_node_write id_rev2:id_rev2 \
                          accept_ack_clear:handshake_ack_clear once_ack_clear:handshake_ack_clear \
                          node_no_wait:node_no_wait

formal_cycles_fail = $(foreach fault,$(FORMAL_CYCLES_FAULTS_$(1)),$(firstword $(subst :, ,$(fault)))) accept_free

.PHONY: formal-cycles formal-cycles-setup

# The patched RTL is copied, so rtl/ and eco/ stay as released. The
# revision that the properties expect is written beside it.
formal-cycles-setup: eco-sources eco2-sources
	@rm -rf $(FORMAL_CYCLES_DIR)
	@set -e; $(foreach rev,$(FORMAL_CYCLES_REVS), \
	  dir=$(FORMAL_CYCLES_DIR)/rev$(rev); \
	  mkdir -p $$dir/rtl $$dir/mutants; \
	  cp $(addprefix $(formal_cycles_src_$(rev))/,$(FORMAL_CYCLES_RTL)) $$dir/rtl/; \
	  cp formal/cycles.sby formal/cycles_props.sv formal/cycles_node.sv $$dir/; \
	  printf '`define REVISION %s\n' $(rev) > $$dir/revision.svh; \
	  for fault in $(FORMAL_CYCLES_FAULTS_$(rev)); do \
	    python3 formal/mutate.py $${fault##*:} --rtl $(formal_cycles_src_$(rev)) \
	      --out $$dir/mutants/$${fault%%:*} > /dev/null; \
	  done;)

# A run without a DONE line, a timeout or an unknown verdict counts as wrong,
# as does a fault run that fails without a counterexample trace. The runs of
# one revision go one at a time, because a k-induction run takes two cores.
define formal_cycles_runs
( for task in $(FORMAL_CYCLES_PASS_$(1)) $(call formal_cycles_fail,$(1)); do \
  name=rev$(1)_$$task; log=$$name.log; \
  start=$$(date +%s%N); \
  ( cd rev$(1) && timeout $(FORMAL_CYCLES_TIMEOUT) $(SBY) -f cycles.sby $$task ) > $$log 2>&1; \
  time=$$(( ($$(date +%s%N) - start) / 100000000 )); \
  verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$log | tail -n 1); \
  case " $(FORMAL_CYCLES_PASS_$(1)) " in *" $$task "*) want=PASS ;; *) want=FAIL ;; esac; \
  detail=$$(sed -n 's/.*failed assertion [a-z_]*\.\([a-z_]*\) at .* step \([0-9]*\)$$/\1 at step \2/p' \
    $$log | head -n 1); \
  covers=$$(grep -c ' reached cover statement' $$log); \
  [ "$$covers" -eq 0 ] || detail="covers reached $$covers"; \
  grep -q 'successful proof by k-induction' $$log && detail="k-induction"; \
  grep -q 'abc pdr) returned PASS' $$log && detail="pdr"; \
  [ "$$verdict" != FAIL ] || case "$$detail" in *" at step "*) ;; *) verdict=FAIL-no-trace ;; esac; \
  if [ "$$verdict" = "$$want" ]; then result=ok; else result=WRONG; fi; \
  printf '%-22s %-7s expected %-4s %3d.%d s  %-5s %s\n' $$name "$${verdict:-NONE}" $$want \
    $$((time / 10)) $$((time % 10)) $$result "$$detail"; \
done > rev$(1)/summary.txt ) &
endef

formal_cycles_total = $(words $(foreach rev,$(FORMAL_CYCLES_REVS),$(FORMAL_CYCLES_PASS_$(rev)) $(call formal_cycles_fail,$(rev))))

# The revisions run side by side. Every listed run must have a line and be
# right, so a loop that stops early fails the check.
formal-cycles: formal-cycles-setup
	@cd $(FORMAL_CYCLES_DIR) || exit 1; \
	$(foreach rev,$(FORMAL_CYCLES_REVS),$(call formal_cycles_runs,$(rev))) \
	wait; \
	cat $(foreach rev,$(FORMAL_CYCLES_REVS),rev$(rev)/summary.txt) > summary.txt; \
	cat summary.txt; \
	right=$$(grep -c ' ok ' summary.txt); total=$$(grep -c ' expected ' summary.txt); \
	if [ $$right -eq $(formal_cycles_total) ] && [ $$total -eq $(formal_cycles_total) ]; then \
	  check=PASS; status=0; else check=FAIL; status=1; fi; \
	echo "CHECK formal_cycles $$check $$right $(formal_cycles_total)" | tee -a summary.txt; \
	exit $$status

# ============================================================================
# Ring handshake at any clock ratio
# ============================================================================
# The node, the register file and both reset synchronizers run on two free
# clocks. formal/handshake_sync.sv replaces irc_sync and irc_reset_sync, so
# every first stage can settle one edge late. Only the counter differs
# between the revisions, so both are run for the same verdicts.
#
# Fault runs must end with a counterexample. ack_clear takes the handshake
# before the reset fix, and ack_unforced drops the acknowledge that the ring
# reset raises at once. node_no_wait is not run here because it passes. The
# node leaves its reset at least three ring_clk edges before it can raise a
# request, and by then the raised acknowledge has filled its synchronizer.
#
# Covers are counted from the engine's lines, because the summary lists
# five traces at most.
FORMAL_HANDSHAKE_DIR     ?= $(FORMAL_CYCLES_DIR)/handshake
FORMAL_HANDSHAKE_TIMEOUT ?= 600
FORMAL_HANDSHAKE_RTL     := irc_pkg.sv irc_ring_node.sv irc_regs.sv
FORMAL_HANDSHAKE_PASS    := prove reach
FORMAL_HANDSHAKE_FAULTS  := ack_clear:handshake_ack_clear ack_unforced:handshake_ack_unforced

formal_handshake_fail  = $(foreach fault,$(FORMAL_HANDSHAKE_FAULTS),$(firstword $(subst :, ,$(fault))))
formal_handshake_total = $(words $(foreach rev,$(FORMAL_CYCLES_REVS),$(FORMAL_HANDSHAKE_PASS) $(formal_handshake_fail)))

.PHONY: formal-handshake

formal-handshake: eco-sources eco2-sources
	@rm -rf $(FORMAL_HANDSHAKE_DIR)
	@set -e; $(foreach rev,$(FORMAL_CYCLES_REVS), \
	  dir=$(FORMAL_HANDSHAKE_DIR)/rev$(rev); \
	  mkdir -p $$dir/rtl; \
	  cp $(addprefix $(formal_cycles_src_$(rev))/,$(FORMAL_HANDSHAKE_RTL)) $$dir/rtl/; \
	  cp formal/handshake.sby formal/handshake_props.sv formal/handshake_sync.sv $$dir/; \
	  for fault in $(FORMAL_HANDSHAKE_FAULTS); do \
	    python3 formal/mutate.py $${fault##*:} --rtl $(formal_cycles_src_$(rev)) \
	      --out $$dir/mutants/$${fault%%:*} > /dev/null; \
	  done;)
	@cd $(FORMAL_HANDSHAKE_DIR) && for rev in $(FORMAL_CYCLES_REVS); do \
	  for task in $(FORMAL_HANDSHAKE_PASS) $(formal_handshake_fail); do \
	    name=rev$${rev}_$$task; log=$$name.log; \
	    start=$$(date +%s%N); \
	    ( cd rev$$rev && timeout $(FORMAL_HANDSHAKE_TIMEOUT) $(SBY) -f handshake.sby $$task ) > $$log 2>&1; \
	    time=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$log | tail -n 1); \
	    case " $(FORMAL_HANDSHAKE_PASS) " in *" $$task "*) want=PASS ;; *) want=FAIL ;; esac; \
	    detail=$$(sed -n 's/.*failed assertion [a-z_]*\.\([a-z_]*\) at .* step \([0-9]*\)$$/\1 at step \2/p' \
	      $$log | head -n 1); \
	    covers=$$(grep -c 'Reached cover statement in step' $$log); \
	    [ "$$covers" -eq 0 ] || detail="covers reached $$covers"; \
	    grep -q 'abc pdr) returned PASS' $$log && detail="pdr"; \
	    [ "$$verdict" != FAIL ] || case "$$detail" in *" at step "*) ;; *) verdict=FAIL-no-trace ;; esac; \
	    if [ "$$verdict" = "$$want" ]; then result=ok; else result=WRONG; fi; \
	    printf '%-22s %-7s expected %-4s %3d.%d s  %-5s %s\n' $$name "$${verdict:-NONE}" $$want \
	      $$((time / 10)) $$((time % 10)) $$result "$$detail"; \
	  done; \
	done > summary.txt; \
	cat summary.txt; \
	right=$$(grep -c ' ok ' summary.txt); total=$$(grep -c ' expected ' summary.txt); \
	if [ $$right -eq $(formal_handshake_total) ] && [ $$total -eq $(formal_handshake_total) ]; then \
	  check=PASS; status=0; else check=FAIL; status=1; fi; \
	echo "CHECK formal_handshake $$check $$right $(formal_handshake_total)" | tee -a summary.txt; \
	exit $$status

endif
