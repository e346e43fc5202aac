# ============================================================================
# Makefile : Silvereye-SNN build, checks and sign-off
# ============================================================================

SHELL := /bin/bash

include tools/tools.mk
include flow/pnr.mk
include flow/cluster.mk
include flow/scan.mk
