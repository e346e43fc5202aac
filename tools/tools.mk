# ============================================================================
# tools.mk : synthesis and equivalence targets
# ============================================================================

PDK_ROOT  ?= /opt/pdk
BUILD_DIR ?= build

SYNTH_TOOL  := gatesyn
EQUIV_TOOL  := eqcheck
LAYOUT_TOOL := laypnr

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_SHARED := rtl/snn_pkg.sv $(filter-out rtl/snn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_IHP    := $(RTL_SHARED) $(sort $(wildcard rtl/ihp/*.sv))
RTL_SKY130 := $(RTL_SHARED) $(sort $(wildcard rtl/sky130/*.sv))

SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call stamped,STAMP,INPUTS,COMMAND) runs COMMAND when the hash of the
# command, the tool versions and the content of INPUTS differs from STAMP.
# File dates are not trusted, because a fresh checkout gets the build cache back.
stamped = mkdir -p $(dir $(1)) && \
  hash=$$( { echo '$(3)'; $(SYNTH_TOOL) --version; $(EQUIV_TOOL) --version; cat $(2); } | sha256sum | cut -d' ' -f1 ) && \
  if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
    echo "$(1) is current"; \
  else \
    rm -f $(1) && $(3) && echo $$hash > $(1); \
  fi

# $(call logged,LOG,COMMAND) keeps the whole output and shows its end on failure
logged = { $(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }; }

.PHONY: synth synth-tile synth-cluster synth-sky130 equiv-tile equiv-placed

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT      := tools/synth.tcl
SYNTH_TILE_DIR    := $(BUILD_DIR)/synth/snn_tile
SYNTH_CLUSTER_DIR := $(BUILD_DIR)/synth/snn_cluster
SYNTH_SKY130_DIR  := $(BUILD_DIR)/synth/snn_cluster_sky130

SYNTH_TILE_COMMAND    := $(SYNTH_TOOL) $(SYNTH_SCRIPT) snn_tile ihp constraints/snn_tile.func.sdc $(SYNTH_TILE_DIR) $(RTL_IHP)
SYNTH_CLUSTER_COMMAND := $(SYNTH_TOOL) $(SYNTH_SCRIPT) snn_cluster ihp constraints/snn_cluster.func.sdc $(SYNTH_CLUSTER_DIR) $(RTL_IHP)
SYNTH_SKY130_COMMAND  := $(SYNTH_TOOL) $(SYNTH_SCRIPT) snn_cluster sky130 constraints/sky130/snn_cluster.sdc $(SYNTH_SKY130_DIR) $(RTL_SKY130)

synth: synth-tile synth-cluster synth-sky130
	@tools/synth_table.sh $(SYNTH_TILE_DIR) $(SYNTH_CLUSTER_DIR) $(SYNTH_SKY130_DIR)

synth-tile:
	@$(call stamped,$(SYNTH_TILE_DIR)/stamp,$(SYNTH_SCRIPT) constraints/snn_tile.func.sdc $(SIGNOFF_SDC_HELPER) $(RTL_IHP),$(call logged,$(SYNTH_TILE_DIR)/synth.log,$(SYNTH_TILE_COMMAND)))

synth-cluster:
	@$(call stamped,$(SYNTH_CLUSTER_DIR)/stamp,$(SYNTH_SCRIPT) constraints/snn_cluster.func.sdc $(SIGNOFF_SDC_HELPER) $(RTL_IHP),$(call logged,$(SYNTH_CLUSTER_DIR)/synth.log,$(SYNTH_CLUSTER_COMMAND)))

synth-sky130:
	@$(call stamped,$(SYNTH_SKY130_DIR)/stamp,$(SYNTH_SCRIPT) constraints/sky130/snn_cluster.sdc $(SIGNOFF_SDC_HELPER) $(RTL_SKY130),$(call logged,$(SYNTH_SKY130_DIR)/synth.log,$(SYNTH_SKY130_COMMAND)))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_SCRIPT     := tools/equiv.sh
EQUIV_TILE_DIR   := $(BUILD_DIR)/equiv/snn_tile
EQUIV_PLACED_DIR := $(BUILD_DIR)/equiv/snn_tile_placed

# The tile's layout after global placement, and the netlist written from it
PLACED_DEF     ?= $(BUILD_DIR)/pnr/snn_tile/results/ihp-sg13g2/snn_tile/base/3_place.def
PLACED_NETLIST := $(EQUIV_PLACED_DIR)/placed.v

EQUIV_TILE_COMMAND   := $(EQUIV_SCRIPT) snn_tile $(SYNTH_TILE_DIR)/netlist.v $(SYNTH_TILE_DIR)/stages $(EQUIV_TILE_DIR) $(RTL_IHP)
EQUIV_PLACED_COMMAND := $(EQUIV_SCRIPT) snn_tile $(PLACED_NETLIST) $(SYNTH_TILE_DIR)/stages $(EQUIV_PLACED_DIR) $(RTL_IHP)

equiv-tile: synth-tile
	@$(call stamped,$(EQUIV_TILE_DIR)/stamp,$(EQUIV_SCRIPT) tools/drop_ports.py $(SYNTH_TILE_DIR)/stamp $(SYNTH_TILE_DIR)/netlist.v $(RTL_IHP),$(call logged,$(EQUIV_TILE_DIR)/equiv.log,$(EQUIV_TILE_COMMAND)))
	@tail -n 1 $(EQUIV_TILE_DIR)/equiv.log

equiv-placed: synth-tile
	@test -f $(PLACED_DEF) || { echo "equiv-placed: $(PLACED_DEF) is missing"; exit 1; }
	@mkdir -p $(EQUIV_PLACED_DIR)
	@$(call logged,$(EQUIV_PLACED_DIR)/netlist.log,env PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) $(LAYOUT_TOOL) -exit tools/placed_netlist.tcl)
	@$(call stamped,$(EQUIV_PLACED_DIR)/stamp,$(EQUIV_SCRIPT) tools/drop_ports.py $(SYNTH_TILE_DIR)/stamp $(PLACED_NETLIST) $(RTL_IHP),$(call logged,$(EQUIV_PLACED_DIR)/equiv.log,$(EQUIV_PLACED_COMMAND)))
	@tail -n 1 $(EQUIV_PLACED_DIR)/equiv.log

# ----------------------------------------------------------------------------
# Netlists of an ECO's patched copy (eco.mk, with ECO_PATCH)
# ----------------------------------------------------------------------------
# The patched copy of the RTL, from eco.mk's eco-source
ECO_RTL_IHP    = $(addprefix $(ECO_SRC)/,$(RTL_IHP))
ECO_RTL_SKY130 = $(addprefix $(ECO_SRC)/,$(RTL_SKY130))

SYNTH_TILE_ECO_DIR    := $(BUILD_DIR)/synth/snn_tile_eco
SYNTH_CLUSTER_ECO_DIR := $(BUILD_DIR)/synth/snn_cluster_eco
SYNTH_SKY130_ECO_DIR  := $(BUILD_DIR)/synth/snn_cluster_sky130_eco

SYNTH_TILE_ECO_COMMAND    = $(SYNTH_TOOL) $(SYNTH_SCRIPT) snn_tile ihp constraints/snn_tile.func.sdc $(SYNTH_TILE_ECO_DIR) $(ECO_RTL_IHP)
SYNTH_CLUSTER_ECO_COMMAND = $(SYNTH_TOOL) $(SYNTH_SCRIPT) snn_cluster ihp constraints/snn_cluster.func.sdc $(SYNTH_CLUSTER_ECO_DIR) $(ECO_RTL_IHP)
SYNTH_SKY130_ECO_COMMAND  = $(SYNTH_TOOL) $(SYNTH_SCRIPT) snn_cluster sky130 constraints/sky130/snn_cluster.sdc $(SYNTH_SKY130_ECO_DIR) $(ECO_RTL_SKY130)

.PHONY: synth-eco synth-tile-eco synth-cluster-eco synth-sky130-eco

synth-eco: synth-tile-eco synth-cluster-eco synth-sky130-eco
	@tools/synth_table.sh $(SYNTH_TILE_ECO_DIR) $(SYNTH_CLUSTER_ECO_DIR) $(SYNTH_SKY130_ECO_DIR)

synth-tile-eco: eco-source
	@$(call stamped,$(SYNTH_TILE_ECO_DIR)/stamp,$(SYNTH_SCRIPT) constraints/snn_tile.func.sdc $(SIGNOFF_SDC_HELPER) $(ECO_RTL_IHP),$(call logged,$(SYNTH_TILE_ECO_DIR)/synth.log,$(SYNTH_TILE_ECO_COMMAND)))

synth-cluster-eco: eco-source
	@$(call stamped,$(SYNTH_CLUSTER_ECO_DIR)/stamp,$(SYNTH_SCRIPT) constraints/snn_cluster.func.sdc $(SIGNOFF_SDC_HELPER) $(ECO_RTL_IHP),$(call logged,$(SYNTH_CLUSTER_ECO_DIR)/synth.log,$(SYNTH_CLUSTER_ECO_COMMAND)))

synth-sky130-eco: eco-source
	@$(call stamped,$(SYNTH_SKY130_ECO_DIR)/stamp,$(SYNTH_SCRIPT) constraints/sky130/snn_cluster.sdc $(SIGNOFF_SDC_HELPER) $(ECO_RTL_SKY130),$(call logged,$(SYNTH_SKY130_ECO_DIR)/synth.log,$(SYNTH_SKY130_ECO_COMMAND)))
