# ============================================================================
# pnr.mk : layout tool for the flow's make fragment
# ============================================================================

# laypnr takes OpenROAD's commands and the flow's scripts unchanged
LAYOUT_EXE ?= /usr/local/bin/laypnr
