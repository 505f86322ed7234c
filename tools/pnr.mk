# ============================================================================
# pnr.mk : place-and-route command
# ============================================================================
ifndef PNR_MK_INCLUDED
PNR_MK_INCLUDED := 1

PNR         ?= laypnr
PNR_THREADS ?= 8
PNR_RUN      = $(PNR) -exit

endif
