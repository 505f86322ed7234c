# ============================================================================
# pnr.mk : place-and-route command
# ============================================================================
ifndef PNR_MK_INCLUDED
PNR_MK_INCLUDED := 1

PNR         ?= laypnr
PNR_THREADS ?= 8
PNR_HOOKS   ?= tools/pnr_hooks.tcl
PNR_RUN      = PNR_HOOKS=$(abspath $(PNR_HOOKS)) $(PNR) -exit

endif
