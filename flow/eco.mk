# ============================================================================
# eco.mk : metal-only ECO on the routed tile and cluster
# ============================================================================
# Release 2.1 made its read-and-clear this way on release 2.0's layouts,
# and its own commit builds it. Since release 3.0 the read-and-clear is in
# the sources. The next change is given as a patch of rtl/, model/ and tb/
# against the current sources and is bound onto the current release's
# spares:
#
#   make eco ECO_PATCH=FILE
#
# It is not part of make signoff. The targets that write into runs/ and
# doc/images/ also take ECO_NAME=NAME, which names their files.
ECO_PATCH     ?=
ECO_NAME      ?=
ECO_REGISTERS ?= u_ring.*
ECO_REACH_UM  ?= 150
ECO_BUILD := $(BUILD_DIR)/eco
ECO_SRC   := $(ECO_BUILD)/src

# Files that the patch may touch, copied before it is applied
ECO_COPIED = $(RTL_IHP) $(sort $(wildcard rtl/sky130/*.sv)) model/snn_model_pkg.sv $(sort $(wildcard tb/*.sv))

# The current release's routed layouts, as make rebuilds them, and the ECO's
TILE_BASE_RESULTS    := $(PNR_BUILD)/snn_tile/results/ihp-sg13g2/snn_tile/base
CLUSTER_BASE_RESULTS := $(PNR_BUILD)/snn_cluster/results/ihp-sg13g2/snn_cluster/base
TILE_ECO_RESULTS     := $(PNR_BUILD)/snn_tile/results/ihp-sg13g2/snn_tile/eco
CLUSTER_ECO_RESULTS  := $(PNR_BUILD)/snn_cluster/results/ihp-sg13g2/snn_cluster/eco

.PHONY: eco-source eco-name eco-base eco-base-record eco-base-broken eco-plan-tile eco-plan-cluster eco-bind-tile eco-bind-cluster
.PHONY: eco-bind-broken tile-eco tile-eco-abstract cluster-eco eco

eco: tile-eco-abstract cluster-eco

# ============================================================================
# Patched copy of the sources
# ============================================================================
eco-source:
	@if [ -z "$(ECO_PATCH)" ] || [ ! -f "$(ECO_PATCH)" ]; then \
	  echo "eco-source: give the change as ECO_PATCH=FILE (a patch of rtl/, model/ and tb/)"; exit 1; fi
	@mkdir -p $(ECO_SRC)
	@$(STAGE) $(ECO_BUILD)/source.hash $(ECO_SRC)/rtl/snn_tile_access.sv $(ECO_PATCH) $(ECO_COPIED) -- \
	  sh -c 'rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb && \
	         tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC) && \
	         patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)'

# Records in runs/ and pictures take their names from the change
eco-name:
	@if ! [[ "$(ECO_NAME)" =~ ^[a-z][a-z0-9_]*$$ ]]; then \
	  echo "eco-name: give the change a name as ECO_NAME=NAME (lower case, digits, underscores)"; exit 1; fi

# ============================================================================
# Base: the rebuilt layouts against release 3.0's checksums
# ============================================================================
# A metal change drawn on another base would not fit the released masks,
# so any difference stops the ECO. The record is written once, at the
# release, from the release's own build.
ECO_BASE_RECORD = runs/release_3_1_base.sha256
ECO_BASE_BROKEN = $(ECO_BUILD)/base_broken
ECO_BASE_LEVELS = snn_tile=$(TILE_BASE_RESULTS) snn_cluster=$(CLUSTER_BASE_RESULTS)

eco-base: tile-final cluster-final
	@scripts/eco_base.sh $(ECO_BASE_RECORD) $(ECO_BASE_LEVELS)

eco-base-record: tile-final cluster-final
	@scripts/eco_base.sh --record $(ECO_BASE_RECORD) $(ECO_BASE_LEVELS)

# The rebuilt tile with one cell moved by a site must stop the ECO
eco-base-broken: tile-final
	@rm -rf $(ECO_BASE_BROKEN) && mkdir -p $(ECO_BASE_BROKEN)
	@awk '/^COMPONENTS/ { inside = 1 } \
	      inside && !moved && / \+ PLACED \( [0-9]+ [0-9]+ \)/ { \
	        match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	        sub(/\( [0-9]+ /, "( " (x + 480) " "); moved = 1 } { print }' \
	  $(TILE_BASE_RESULTS)/6_final.def > $(ECO_BASE_BROKEN)/6_final.def
	@ln -sf $(CURDIR)/$(TILE_BASE_RESULTS)/6_final.gds $(ECO_BASE_BROKEN)/6_final.gds
	@if cmp -s $(TILE_BASE_RESULTS)/6_final.def $(ECO_BASE_BROKEN)/6_final.def; then \
	  echo "eco-base-broken: the copy was not changed"; exit 1; fi
	@scripts/eco_base.sh $(ECO_BASE_RECORD) snn_tile=$(ECO_BASE_BROKEN) > $(ECO_BASE_BROKEN)/base.log 2>&1; \
	  status=$$?; cat $(ECO_BASE_BROKEN)/base.log; \
	  if [ $$status -ne 0 ] && grep -q "snn_tile DEF differs" $(ECO_BASE_BROKEN)/base.log; then \
	    echo "eco-base-broken: the comparison stopped on the moved cell, as it must"; \
	  else \
	    echo "eco-base-broken: the comparison should have stopped"; exit 1; \
	  fi

# ============================================================================
# Plans: the changed registers' cones, cut where the routed netlist has
# the same logic
# ============================================================================
ECO_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# $(call eco_plan,LEVEL,ROUTED RESULTS,NEW NETLIST,MACRO LEFS)
eco_plan = mkdir -p $(ECO_BUILD)/$(1) && \
  $(STAGE) $(ECO_BUILD)/$(1)/plan.hash $(ECO_BUILD)/$(1)/plan.tcl \
    scripts/eco_cones.py $(2)/6_final.v $(2)/6_final.def $(3) -- \
    python3 scripts/eco_cones.py --liberty $(ECO_STDCELL_LIB) --lef $(4) \
      --routed $(2)/6_final.v --def $(2)/6_final.def --new $(3) --top $(1) \
      --hold scan_en=0 test_mode=0 --prefix eco_ --registers '$(ECO_REGISTERS)' \
      --plan $(ECO_BUILD)/$(1)/plan.tcl --report $(ECO_BUILD)/$(1)/plan.rpt

eco-plan-tile: synth-tile-eco eco-base
	@$(call eco_plan,snn_tile,$(TILE_BASE_RESULTS),$(SYNTH_TILE_ECO_DIR)/netlist.v,$(SRAM_LEFS))
	@cat $(ECO_BUILD)/snn_tile/plan.rpt

eco-plan-cluster: synth-cluster-eco eco-base
	@$(call eco_plan,snn_cluster,$(CLUSTER_BASE_RESULTS),$(SYNTH_CLUSTER_ECO_DIR)/netlist.v,$(TILE_BASE_RESULTS)/snn_tile.lef)
	@cat $(ECO_BUILD)/snn_cluster/plan.rpt

# runs/NAME_plan.rst from both plans; ECO_PLAN_RUN names the build
ECO_PLAN_RUN ?= this build
.PHONY: eco-plan-report

eco-plan-report: eco-name eco-plan-tile eco-plan-cluster
	python3 scripts/eco_plan_report.py --out runs/$(ECO_NAME)_plan.rst --run "$(ECO_PLAN_RUN)" --name "$(ECO_NAME)" \
	  snn_tile:$(ECO_BUILD)/snn_tile/plan.rpt:$(TILE_BASE_RESULTS)/6_final.def \
	  snn_cluster:$(ECO_BUILD)/snn_cluster/plan.rpt:$(CLUSTER_BASE_RESULTS)/6_final.def

# ============================================================================
# Mapping onto the spare cells and binding
# ============================================================================
# Each cell of the mapping may be used as often as it has free spares
# within ECO_REACH_UM of the changed registers
ECO_MAP = python3 scripts/eco_map.py --liberty $(ECO_STDCELL_LIB) --mapper tools/map_cone.sh --reach $(ECO_REACH_UM)

# $(call eco_bind,LEVEL,ROUTED RESULTS,MACRO LEFS)
eco_bind = echo "$(ECO_MAP)" > $(ECO_BUILD)/$(1)/map.settings && \
  $(STAGE) $(ECO_BUILD)/$(1)/bind.hash $(ECO_BUILD)/$(1)/bind.tcl \
    $(ECO_BUILD)/$(1)/map.settings scripts/eco_map.py scripts/eco_cones.py tools/map_cone.sh \
    $(ECO_BUILD)/$(1)/plan.tcl $(2)/6_final.v $(2)/6_final.def -- \
    $(ECO_MAP) --lef $(3) --routed $(2)/6_final.v --def $(2)/6_final.def --top $(1) \
      --plan $(ECO_BUILD)/$(1)/plan.tcl --work $(ECO_BUILD)/$(1)/map \
      --bind $(ECO_BUILD)/$(1)/bind.tcl --report $(ECO_BUILD)/$(1)/binding.rst

eco-bind-tile: eco-plan-tile
	@$(call eco_bind,snn_tile,$(TILE_BASE_RESULTS),$(SRAM_LEFS))

eco-bind-cluster: eco-plan-cluster
	@$(call eco_bind,snn_cluster,$(CLUSTER_BASE_RESULTS),$(TILE_BASE_RESULTS)/snn_tile.lef)

# The binding reports of both levels into runs/
.PHONY: eco-binding-report

eco-binding-report: eco-name eco-bind-tile eco-bind-cluster
	cp $(ECO_BUILD)/snn_tile/binding.rst runs/$(ECO_NAME)_binding_tile.rst
	cp $(ECO_BUILD)/snn_cluster/binding.rst runs/$(ECO_NAME)_binding_cluster.rst

# The tile's binding with every inverter spare taken away must fail on
# the gates left unbound. The spares are found by master, so that the
# check follows the spare mix.
ECO_BIND_BROKEN = $(ECO_BUILD)/bind_broken

eco-bind-broken: eco-plan-tile
	@rm -rf $(ECO_BIND_BROKEN) && mkdir -p $(ECO_BIND_BROKEN)
	@awk '$$1 == "-" && $$2 ~ /^spare_/ && $$3 ~ /^sg13g2_inv_/ { print $$2 }' $(TILE_BASE_RESULTS)/6_final.def \
	  > $(ECO_BIND_BROKEN)/inverters.txt
	@test -s $(ECO_BIND_BROKEN)/inverters.txt || { echo "eco-bind-broken: the tile holds no inverter spare"; exit 1; }
	@$(ECO_MAP) --lef $(SRAM_LEFS) --routed $(TILE_BASE_RESULTS)/6_final.v --def $(TILE_BASE_RESULTS)/6_final.def \
	  --top snn_tile --plan $(ECO_BUILD)/snn_tile/plan.tcl --work $(ECO_BIND_BROKEN)/map \
	  --taken $$(cat $(ECO_BIND_BROKEN)/inverters.txt) \
	  --bind $(ECO_BIND_BROKEN)/bind.tcl --report $(ECO_BIND_BROKEN)/binding.rst > $(ECO_BIND_BROKEN)/bind.log 2>&1; \
	  status=$$?; cat $(ECO_BIND_BROKEN)/bind.log; \
	  if [ $$status -ne 0 ] && grep -q "^Unbound gates" $(ECO_BIND_BROKEN)/binding.rst && [ ! -f $(ECO_BIND_BROKEN)/bind.tcl ]; then \
	    echo "eco-bind-broken: the binding failed on the unbound gates, as it must"; \
	  else \
	    echo "eco-bind-broken: the binding should have failed"; exit 1; \
	  fi

# ============================================================================
# Metal-only stages
# ============================================================================
# $(call eco_layout,LEVEL,START RESULTS,ECO RESULTS,EXTRA VARIABLES): the
# start's routed database is copied into the ECO's own flow variant, the
# binding is wired in, and the flow's final report and GDS follow.
eco_layout = mkdir -p $(3) && \
  cp $(2)/6_final.odb $(3)/6_0_start.odb && cp $(2)/6_final.sdc $(3)/6_0_start.sdc && \
  cp $(2)/scan_chains.txt $(3)/scan_chains.txt && \
  $(call flow,$(1),FLOW_VARIANT=eco $(4) run RUN_SCRIPT=$(CURDIR)/flow/common/metal_eco.tcl \
    ECO_BIND=$(CURDIR)/$(ECO_BUILD)/$(1)/bind.tcl RUN_LOG_NAME_STEM=6_0_metal_eco) && \
  cp $(3)/6_1_fill.sdc $(3)/6_final.sdc && \
  $(call flow,$(1),FLOW_VARIANT=eco $(4) do-6_report) && \
  $(call flow,$(1),FLOW_VARIANT=eco $(4) do-gds)

tile-eco: eco-bind-tile
	@$(call config_sections,snn_tile)
	@$(STAGE) $(call stamps,snn_tile)/eco.hash $(TILE_ECO_RESULTS)/6_final.gds \
	  $(call stamps,snn_tile)/final.hash $(ECO_BUILD)/snn_tile/bind.tcl \
	  flow/common/metal_eco.tcl flow/common/post_final_report.tcl flow/common/report_timing.tcl -- \
	  sh -c '$(call eco_layout,snn_tile,$(TILE_BASE_RESULTS),$(TILE_ECO_RESULTS))'

# Views of the changed tile, one corner a session as for the base tile
tile-eco-abstract: tile-eco
	@$(STAGE) $(call stamps,snn_tile)/eco_abstract.hash $(TILE_ECO_RESULTS)/snn_tile_typ.lib \
	  $(call stamps,snn_tile)/eco.hash -- \
	  sh -c 'ln -sf 6_final.odb $(TILE_ECO_RESULTS)/6_9_abstract.odb && \
	         ln -sf 6_final.spef $(TILE_ECO_RESULTS)/6_9_abstract.spef && \
	         grep -v "^set_driving_cell" $(TILE_ECO_RESULTS)/6_final.sdc > $(TILE_ECO_RESULTS)/6_9_abstract.sdc && \
	         $(call flow,snn_tile,FLOW_VARIANT=eco do-generate_abstract ABSTRACT_SOURCE=6_9_abstract CORNERS=slow) && \
	         $(call flow,snn_tile,FLOW_VARIANT=eco do-generate_abstract ABSTRACT_SOURCE=6_9_abstract CORNERS=fast) && \
	         $(call flow,snn_tile,FLOW_VARIANT=eco do-generate_abstract ABSTRACT_SOURCE=6_9_abstract CORNERS=typ)'

# The changed tile's LEF abstract must equal the base tile's, since the
# cluster's routing rests on it
.PHONY: eco-lef

eco-lef: tile-eco-abstract
	@if cmp $(TILE_BASE_RESULTS)/snn_tile.lef $(TILE_ECO_RESULTS)/snn_tile.lef; then \
	  echo "eco-lef: the changed tile's LEF abstract equals the base tile's"; \
	else \
	  diff $(TILE_BASE_RESULTS)/snn_tile.lef $(TILE_ECO_RESULTS)/snn_tile.lef | head -n 20; \
	  echo "eco-lef: the changed tile's LEF abstract differs from the base tile's"; exit 1; \
	fi

TILE_ECO_VIEW_FILES = $(TILE_ECO_RESULTS)/snn_tile.lef $(TILE_ECO_RESULTS)/snn_tile_slow.lib \
                      $(TILE_ECO_RESULTS)/snn_tile_fast.lib $(TILE_ECO_RESULTS)/snn_tile_typ.lib \
                      $(TILE_ECO_RESULTS)/6_final.gds

# The cluster's ECO starts from the base top and takes the changed tile's
# views
cluster-eco: eco-bind-cluster tile-eco-abstract
	@$(call config_sections,snn_cluster)
	@$(STAGE) $(call stamps,snn_cluster)/eco.hash $(CLUSTER_ECO_RESULTS)/6_final.gds \
	  $(call stamps,snn_cluster)/final.hash $(ECO_BUILD)/snn_cluster/bind.tcl \
	  $(TILE_ECO_VIEW_FILES) flow/common/metal_eco.tcl flow/common/post_final_report.tcl \
	  flow/common/report_timing.tcl -- \
	  sh -c '$(call eco_layout,snn_cluster,$(CLUSTER_BASE_RESULTS),$(CLUSTER_ECO_RESULTS),TILE_VIEWS=$(CURDIR)/$(TILE_ECO_RESULTS))'

# ============================================================================
# The project's own checks on the changed design
# ============================================================================
# The layout checks of make signoff on the ECO's layouts, netlists and
# patched RTL, with the base layouts and netlists held as they are. The
# port cycles and workload seeds need the patched testbench's own design
# description, and the sign-off configurations of a change are written
# with the change.
ECO_MODE = LAYOUT_VARIANT=eco \
  SYNTH_TILE_DIR=$(SYNTH_TILE_ECO_DIR) SYNTH_CLUSTER_DIR=$(SYNTH_CLUSTER_ECO_DIR) \
  SYNTH_SKY130_DIR=$(SYNTH_SKY130_ECO_DIR) RESET_X_RTL=$(ECO_SRC)/rtl \
  SCAN_STAGE=6_final SCAN_BUILD=$(PNR_BUILD)/scan_eco FLAT_BUILD=$(PNR_BUILD)/flat_eco \
  HANDOFF_LAYOUTS="tile-eco-abstract cluster-eco" HANDOFF_DIR=$(BUILD_DIR)/handoff_eco

ECO_HELD = $(foreach target,synth-tile synth-cluster synth-sky130 tile-place cluster-place \
             tile-final tile-abstract cluster-final,-o $(target))

.PHONY: eco-checks eco-check-floorplan eco-handoff

eco-checks: eco
	$(MAKE) --no-print-directory $(ECO_HELD) $(ECO_MODE) scan-shift reset-x reset-x-netlist tile-clocks \
	  cluster-flat-timing cluster-flat-timing-rc cluster-clock-latency eco-check-floorplan
	$(MAKE) --no-print-directory eco-lef eco-check-spares

# The routed layouts, against the base floorplan and its starting
# utilization
eco-check-floorplan: eco
	@$(call check,snn_tile,$(TILE_ECO_RESULTS)/6_final.def,$(TILE_LEFS),CHECK_FLOORPLAN_DEF=$(TILE_BASE_RESULTS)/2_floorplan.def)
	@$(call check,snn_cluster,$(CLUSTER_ECO_RESULTS)/6_final.def,$(PLATFORM_LEFS) $(TILE_ECO_RESULTS)/snn_tile.lef,CHECK_TILE_DEF=$(TILE_ECO_RESULTS)/6_final.def)

# Views of the changed design, beside the base release's of make handoff
eco-handoff: eco synth-eco
	$(MAKE) --no-print-directory $(ECO_HELD) $(ECO_MODE) handoff-views

# Spares of the changed layouts: the bound ones on their planned nets,
# the rest free as in the base, all where the floorplan put them
.PHONY: eco-check-spares eco-check-spares-broken

eco_spares = $(call spare_check,$(1),$(2)/2_floorplan.odb,floorplan) && \
  $(call spare_check,$(1),$(3)/6_final.odb,eco,SPARE_BASELINE=$(SPARE_BUILD)/$(1)_floorplan.txt \
    SPARE_BOUND=$(ECO_BUILD)/$(1)/bind.tcl SPARE_REPORT=$(SPARE_BUILD)/$(1)_eco_groups.txt)

eco-check-spares: eco
	@echo "== snn_tile floorplan, then changed"; $(call eco_spares,snn_tile,$(TILE_BASE_RESULTS),$(TILE_ECO_RESULTS))
	@echo "== snn_cluster floorplan, then changed"; $(call eco_spares,snn_cluster,$(CLUSTER_BASE_RESULTS),$(CLUSTER_ECO_RESULTS))

# A bound input put back on its tie must fail the binding item
eco-check-spares-broken: tile-eco
	@$(call spare_check,snn_tile,$(TILE_BASE_RESULTS)/2_floorplan.odb,floorplan) > /dev/null
	@SPARE_BREAK=misbound SPARE_ODB=$(TILE_ECO_RESULTS)/6_final.odb SPARE_CONFIG=flow/snn_tile/config.mk \
	  SPARE_TABLE=$(SPARE_BUILD)/broken_misbound.txt SPARE_BASELINE=$(SPARE_BUILD)/snn_tile_floorplan.txt \
	  SPARE_BOUND=$(ECO_BUILD)/snn_tile/bind.tcl \
	  $(LAYOUT_EXE) -exit scripts/check_spares.tcl > $(SPARE_BUILD)/broken_misbound.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL spare_bindings " $(SPARE_BUILD)/broken_misbound.log; then \
	    echo "eco-check-spares-broken: misbound failed at spare_bindings, as it must"; \
	  else \
	    echo "eco-check-spares-broken: misbound should have failed at spare_bindings"; exit 1; \
	  fi

# ============================================================================
# Pictures
# ============================================================================
# Each level's routed layout with its bound spares marked in red
ECO_IMAGE = QT_QPA_PLATFORM=offscreen IMAGE_PIXELS=2400 openroad -exit -no_splash flow/common/save_eco_image.tcl

# $(call eco_image,LEVEL,LEFS,ECO RESULTS): doc/images/LEVEL_NAME.png, so
# that the pictures of earlier changes stay
eco_image = IMAGE_LEFS="$(2)" IMAGE_DEF=$(3)/6_final.def \
    IMAGE_NAMES="$$(sed -n 's/^ *\[list {\(spare_[^}]*\)}.*/\1/p' $(ECO_BUILD)/$(1)/bind.tcl)" \
    IMAGE_FILE=$(PNR_BUILD)/images/$(1)_eco.png IMAGE_MARKS=$(PNR_BUILD)/images/$(1)_eco.marks \
    $(ECO_IMAGE) > $(PNR_BUILD)/images/$(1)_eco.log 2>&1 && \
  scripts/eco_marks.py $(PNR_BUILD)/images/$(1)_eco.png $(PNR_BUILD)/images/$(1)_eco.marks \
    $(PNR_BUILD)/images/$(1)_eco_marked.png && \
  $(SHRINK) $(PNR_BUILD)/images/$(1)_eco_marked.png PNG8:doc/images/$(1)_$(ECO_NAME).png

.PHONY: eco-images

eco-images: eco-name eco
	@mkdir -p doc/images $(PNR_BUILD)/images
	@$(call eco_image,snn_tile,$(TILE_LEFS),$(TILE_ECO_RESULTS))
	@$(call eco_image,snn_cluster,$(PLATFORM_LEFS) $(TILE_ECO_RESULTS)/snn_tile.lef,$(CLUSTER_ECO_RESULTS))

# ============================================================================
# Bad input of the plan
# ============================================================================
# The plan from the routed tile to a copy of its own synthesized netlist
# with PT's write enable on its macro enable's net differs beyond register
# next states, and the plan must stop.
ECO_BROKEN_PLAN = $(ECO_BUILD)/broken_plan

.PHONY: eco-plan-broken

eco-plan-broken: synth-tile tile-final
	@mkdir -p $(ECO_BROKEN_PLAN)
	@awk '/u_pt.u_macro  \(/ { inside = 1 } inside && /\.A_WEN\(/ { sub(/\.A_WEN\([^)]*\)/, ".A_WEN(" men ")"); inside = 0 } \
	      { print }' men=$$(awk '/u_pt.u_macro  \(/ { inside = 1 } inside && /\.A_MEN\(/ { match($$0, /\.A_MEN\([^)]*\)/); print substr($$0, RSTART + 7, RLENGTH - 8); exit }' $(SYNTH_TILE_DIR)/netlist.v) \
	  $(SYNTH_TILE_DIR)/netlist.v > $(ECO_BROKEN_PLAN)/netlist.v
	@if cmp -s $(SYNTH_TILE_DIR)/netlist.v $(ECO_BROKEN_PLAN)/netlist.v; then echo "eco-plan-broken: the copy was not changed"; exit 1; fi
	@python3 scripts/eco_cones.py --liberty $(ECO_STDCELL_LIB) --lef $(SRAM_LEFS) \
	  --routed $(TILE_BASE_RESULTS)/6_final.v --def $(TILE_BASE_RESULTS)/6_final.def --new $(ECO_BROKEN_PLAN)/netlist.v \
	  --top snn_tile --hold scan_en=0 test_mode=0 --registers '$(ECO_REGISTERS)' \
	  --plan $(ECO_BROKEN_PLAN)/plan.tcl --report $(ECO_BROKEN_PLAN)/plan.rpt > $(ECO_BROKEN_PLAN)/plan.log 2>&1; \
	  status=$$?; grep "differs" $(ECO_BROKEN_PLAN)/plan.rpt; \
	  if [ $$status -ne 0 ] && grep -q "differs u_pt.u_macro/A_WEN" $(ECO_BROKEN_PLAN)/plan.rpt; then \
	    echo "eco-plan-broken: the plan stopped on the changed macro pin, as it must"; \
	  else \
	    echo "eco-plan-broken: the plan should have stopped"; exit 1; \
	  fi
