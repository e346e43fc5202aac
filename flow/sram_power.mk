# ============================================================================
# sram_power.mk : tile SRAM accesses and the power correction
# ============================================================================

SRAM_POWER_BUILD  ?= $(BUILD_DIR)/sram_power
SRAM_POWER_CONFIG ?= signoff/snn_tile.toml
SRAM_POWER_DESIGN ?= designs/snn_tile.json
SRAM_POWER_LOG     = $(SRAM_POWER_BUILD)/monitor.log
SRAM_POWER_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_POWER_CHECK   = scripts/sram_power.py --config $(SRAM_POWER_CONFIG) --design $(SRAM_POWER_DESIGN)

.PHONY: sram-power-count sram-power sram-power-update sram-power-broken

# ============================================================================
# Counts
# ============================================================================
# The workload on the RTL, as sign-off's activity run takes it, with the
# monitor counting tile 0's accesses in the configuration's power window.
# The design check writes the kit's SRAM models that the testbench takes.
sram-power-count:
	@mkdir -p $(SRAM_POWER_BUILD)
	@$(SIGNOFF) run $(SRAM_POWER_CONFIG) --only design --out $(SRAM_POWER_BUILD)/design > $(SRAM_POWER_BUILD)/design.log 2>&1 \
	  || { tail -n 20 $(SRAM_POWER_BUILD)/design.log; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"] + sys.argv[2:]))' \
	  $(SRAM_POWER_DESIGN) $(SRAM_POWER_BUILD)/design/design/models.sv tests/cases/sram_monitor.sv > $(SRAM_POWER_BUILD)/files.f
	@$(SRAM_POWER_CHECK) --plusargs > $(SRAM_POWER_BUILD)/plusargs.txt || { cat $(SRAM_POWER_BUILD)/plusargs.txt; exit 1; }
	@echo "sram-power: $$(cat $(SRAM_POWER_BUILD)/plusargs.txt)"
	@start=$$(date +%s); \
	  $(SRAM_MONITOR_SIMULATOR) -f $(SRAM_POWER_BUILD)/files.f $$(cat $(SRAM_POWER_BUILD)/plusargs.txt) > $(SRAM_POWER_LOG) 2>&1; \
	  status=$$?; \
	  echo "sram-power: workload run $$(( $$(date +%s) - start )) s, exit $$status, log in $(SRAM_POWER_LOG)"; \
	  grep -h "^BENCH\|^SRAM-COUNT" $(SRAM_POWER_LOG); \
	  if [ $$status -ne 0 ]; then tail -n 20 $(SRAM_POWER_LOG); exit 1; fi

# ============================================================================
# Correction
# ============================================================================
# macro_mw of the configuration is set only by sram-power-update
sram-power: sram-power-count
	@$(SRAM_POWER_CHECK) --liberty-dir $(SRAM_POWER_LIBERTY) $(SRAM_POWER_LOG)

sram-power-update: sram-power-count
	@$(SRAM_POWER_CHECK) --liberty-dir $(SRAM_POWER_LIBERTY) --update $(SRAM_POWER_LOG)

# ============================================================================
# Bad input
# ============================================================================
# The check must fail on a log that is missing, has no count line, an
# unreadable count, one clk edge too few, 500 more SYN reads or no
# BENCH PASS, and on a Liberty copy that lacks SYN's read group
SRAM_POWER_BROKEN = $(SRAM_POWER_BUILD)/broken
SRAM_POWER_BROKEN_CASES = missing no_line unreadable edges reads verdict liberty
SRAM_POWER_MACROS = 1P_512x64 2P_512x32 2P_256x32 1P_256x48

sram-power-broken: sram-power-count
	@rm -rf $(SRAM_POWER_BROKEN) && mkdir -p $(SRAM_POWER_BROKEN)/liberty
	@log=$(SRAM_POWER_LOG); broken=$(SRAM_POWER_BROKEN); \
	  edges=$$(sed -n 's/^SRAM-COUNT .* clk_edges=\([0-9]*\) .*/\1/p' $$log); \
	  reads=$$(sed -n 's/^SRAM-COUNT .* SYN\.A\.read=\([0-9]*\) .*/\1/p' $$log); \
	  [ -n "$$edges" ] && [ -n "$$reads" ] || { echo "sram-power-broken: no count line in $$log to spoil"; exit 1; }; \
	  grep -v "^SRAM-COUNT " $$log > $$broken/no_line.log; \
	  sed "/^SRAM-COUNT /s/ SYN\.A\.read=$$reads / SYN.A.read=$${reads}x /" $$log > $$broken/unreadable.log; \
	  sed "/^SRAM-COUNT /s/ clk_edges=$$edges / clk_edges=$$((edges - 1)) /" $$log > $$broken/edges.log; \
	  sed "/^SRAM-COUNT /s/ SYN\.A\.read=$$reads / SYN.A.read=$$((reads + 500)) /" $$log > $$broken/reads.log; \
	  grep -v "^BENCH PASS" $$log > $$broken/verdict.log; \
	  for case in no_line unreadable edges reads verdict; do \
	    cmp -s $$log $$broken/$$case.log && { echo "sram-power-broken: the $$case copy was not changed"; exit 1; }; \
	  done; \
	  for macro in $(SRAM_POWER_MACROS); do \
	    cp $(SRAM_POWER_LIBERTY)/RM_IHPSG13_$${macro}_c2_bm_bist_typ_1p20V_25C.lib $$broken/liberty/ || exit 1; \
	  done; \
	  python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	    text, removed = re.subn(r"internal_power\(\)\s*\{\s*when\s*:\s*\"A_MEN\s*&\s*!A_WEN\s*&\s*A_REN\"\s*;[^{}]*\{[^{}]*\}[^{}]*\{[^{}]*\}\s*\}", "", text); \
	    open(path, "w").write(text); sys.exit(removed != 1)' $$broken/liberty/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	    || { echo "sram-power-broken: the read group was not taken out of the Liberty copy"; exit 1; }
	@for case in $(SRAM_POWER_BROKEN_CASES); do \
	  log=$(SRAM_POWER_BROKEN)/$$case.log; liberty=$(SRAM_POWER_LIBERTY); \
	  if [ $$case = liberty ]; then log=$(SRAM_POWER_LOG); liberty=$(SRAM_POWER_BROKEN)/liberty; fi; \
	  $(SRAM_POWER_CHECK) --liberty-dir $$liberty $$log > $(SRAM_POWER_BROKEN)/$$case.out 2>&1; \
	  status=$$?; grep -m 1 "SRAM-POWER" $(SRAM_POWER_BROKEN)/$$case.out; \
	  if [ $$status -ne 0 ] && grep -q "^SRAM-POWER FAIL" $(SRAM_POWER_BROKEN)/$$case.out \
	     && ! grep -q "SRAM-POWER PASS" $(SRAM_POWER_BROKEN)/$$case.out; then \
	    echo "sram-power-broken: the $$case case failed the check, as it must"; \
	  else \
	    echo "sram-power-broken: the $$case case should have failed the check"; exit 1; \
	  fi; \
	done
