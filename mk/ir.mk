# Flat static IR drop of the top and its partitions, run outside CI

IR_OUT = build/checks_ir
IR_CORES ?= 4
IR_OPENROAD = openroad -no_init -exit -threads $(IR_CORES)
IR_BANK_DB ?= build/acl_bank/final.odb
IR_TOP_DB ?= build/acl_engine/final.odb

# Read the routed DEFs beside the databases, or with IR_WRITE_DEF=1 write them from the databases first
ifeq ($(IR_WRITE_DEF),1)
IR_BANK_DEF = $(IR_OUT)/acl_bank.def
IR_TOP_DEF = $(IR_OUT)/acl_engine.def
else
IR_BANK_DEF ?= $(IR_BANK_DB:.odb=.def)
IR_TOP_DEF ?= $(IR_TOP_DB:.odb=.def)
endif

# Bad inputs: the bumps over the two middle partitions left out, and the M6-to-M7 vias over u_bank1
IR_BAD_BUMPS = 320 0 860 200
IR_BAD_LANDING = u_bank1

IR_RUN = IR_TOP_DEF=$(IR_TOP_DEF) IR_BANK_DEF=$(IR_BANK_DEF) NUM_CORES=$(IR_CORES) $(IR_OPENROAD) scripts/flat_ir.tcl

.PHONY: flat-ir flat-ir-power flat-ir-bad

flat-ir: flat-ir-power
	@echo "flat-ir: $(IR_TOP_DEF) with four copies of $(IR_BANK_DEF)"
	$(IR_RUN) 2>&1 | tee $(IR_OUT)/flat_ir.log

# Instance power of each level at the typical corner
flat-ir-power:
	@mkdir -p $(IR_OUT)
	IR_POWER_LEVEL=acl_bank IR_DB=$(IR_BANK_DB) $(if $(filter 1,$(IR_WRITE_DEF)),IR_DEF_OUT=$(IR_BANK_DEF)) \
	  $(IR_OPENROAD) scripts/flat_ir.tcl > $(IR_OUT)/acl_bank.power.log 2>&1 || { tail -20 $(IR_OUT)/acl_bank.power.log; exit 1; }
	@grep "^flat_ir:" $(IR_OUT)/acl_bank.power.log
	IR_POWER_LEVEL=acl_engine IR_DB=$(IR_TOP_DB) $(if $(filter 1,$(IR_WRITE_DEF)),IR_DEF_OUT=$(IR_TOP_DEF)) \
	  $(IR_OPENROAD) scripts/flat_ir.tcl > $(IR_OUT)/acl_engine.power.log 2>&1 || { tail -20 $(IR_OUT)/acl_engine.power.log; exit 1; }
	@grep "^flat_ir:" $(IR_OUT)/acl_engine.power.log

# The check must fail on each bad input, each for its own reason
flat-ir-bad: flat-ir-power
	@mkdir -p $(IR_OUT)/bad_bumps $(IR_OUT)/bad_landing
	@echo "flat-ir-bad: bumps left out in ($(IR_BAD_BUMPS))"
	@if IR_OUT=$(IR_OUT)/bad_bumps IR_DROP_BUMPS="$(IR_BAD_BUMPS)" $(IR_RUN) > $(IR_OUT)/bad_bumps/flat_ir.log 2>&1; then \
	  echo "flat-ir-bad: FAIL, the check passed without those bumps"; exit 1; fi
	@grep -q "^FLAT IR FAIL" $(IR_OUT)/bad_bumps/flat_ir.log || { tail -20 $(IR_OUT)/bad_bumps/flat_ir.log; \
	  echo "flat-ir-bad: FAIL, the check stopped for another reason"; exit 1; }
	@grep -E "^(VDD|VSS) +worst|^FLAT IR" $(IR_OUT)/bad_bumps/flat_ir.log
	@echo "flat-ir-bad: M6-to-M7 vias removed over $(IR_BAD_LANDING)"
	@if IR_OUT=$(IR_OUT)/bad_landing IR_CUT_LANDING=$(IR_BAD_LANDING) $(IR_RUN) > $(IR_OUT)/bad_landing/flat_ir.log 2>&1; then \
	  echo "flat-ir-bad: FAIL, the check passed without those vias"; exit 1; fi
	@grep -E "^\[ERROR PSM|^FLAT IR FAIL" $(IR_OUT)/bad_landing/flat_ir.log || { tail -20 $(IR_OUT)/bad_landing/flat_ir.log; \
	  echo "flat-ir-bad: FAIL, the check stopped for another reason"; exit 1; }
	@echo "flat-ir-bad: PASS, the check failed on both bad inputs"

# Supply grid of the top and its bump sources: straps and cuts of each rail, and every source on a
# strap of its net over that net's M8-M9 vias
PROBE_OUT = build/checks_probe
PROBE_DB ?= build/acl_engine/final.odb
PROBE_RUN = LEVEL=acl_engine PROBE_DB=$(PROBE_DB) PROBE_VIA_LAYER=M8 $(IR_OPENROAD) scripts/supply_probe.tcl

.PHONY: supply-probe supply-probe-bad grid-drop grid-drop-power grid-drop-bad

supply-probe: top-final
	PROBE_SOURCES=signoff/acl_engine.sources.toml $(PROBE_RUN)

# Bad inputs: one VSS source moved 1.5 um east off its strap, and every source back at its bump's row
supply-probe-bad: top-final
	@mkdir -p $(PROBE_OUT)
	awk '/^sources.VSS/ { match($$0, /\["M9", [0-9.]+/); x = substr($$0, RSTART + 7, RLENGTH - 7); \
	  $$0 = substr($$0, 1, RSTART + 6) sprintf("%.3f", x + 1.5) substr($$0, RSTART + RLENGTH) } { print }' \
	  signoff/acl_engine.sources.toml > $(PROBE_OUT)/off_strap.toml
	sed -E 's/([0-9])3\.500\]/\15.000]/g; s/([0-9])6\.500\]/\15.000]/g' signoff/acl_engine.sources.toml \
	  > $(PROBE_OUT)/bump_row.toml
	@for bad in off_strap bump_row; do \
	  echo "supply-probe-bad: $$bad"; \
	  if PROBE_SOURCES=$(PROBE_OUT)/$$bad.toml $(PROBE_RUN) > $(PROBE_OUT)/$$bad.log 2>&1; then \
	    echo "supply-probe-bad: FAIL, the probe passed $$bad"; exit 1; fi; \
	  grep -q "^SUPPLY PROBE FAIL" $(PROBE_OUT)/$$bad.log || { tail -20 $(PROBE_OUT)/$$bad.log; \
	    echo "supply-probe-bad: FAIL, the probe stopped for another reason on $$bad"; exit 1; }; \
	  grep -E "FAIL" $(PROBE_OUT)/$$bad.log | head -3; \
	done
	@echo "supply-probe-bad: PASS, the probe failed on both bad inputs"

# Drop of both rails on the final top, from the sign-off sources, with sign-off's instance power of
# the workload where a sign-off run has written it. Without it the top's vectorless cell power is
# scaled to the virus window's total (22.6 mW in the last virus run).
GRID_DROP_OUT = build/checks_grid_drop
GRID_DROP_DB ?= build/acl_engine/final.odb
GRID_CELL_MW ?= 22.6
GRID_DROP_RUN = LEVEL=acl_engine GRID_DB=$(GRID_DROP_DB) GRID_POWER=$(GRID_DROP_OUT)/acl_engine.power.tsv \
                GRID_CELL_MW=$(GRID_CELL_MW) NUM_CORES=$(IR_CORES) $(IR_OPENROAD) scripts/grid_drop.tcl

grid-drop: grid-drop-power
	GRID_SOURCES=signoff/acl_engine.sources.toml GRID_OUT=$(GRID_DROP_OUT) $(GRID_DROP_RUN)

# Timer power of the top's instances at the typical corner
grid-drop-power: top-final
	@mkdir -p $(GRID_DROP_OUT)
	GRID_STEP=power $(GRID_DROP_RUN)

# Bad input: a sources file without the VSS bumps must stop the analysis
grid-drop-bad: grid-drop-power
	@mkdir -p $(GRID_DROP_OUT)/bad
	grep -v "^sources.VSS" signoff/acl_engine.sources.toml > $(GRID_DROP_OUT)/bad/no_vss.toml
	@if GRID_SOURCES=$(GRID_DROP_OUT)/bad/no_vss.toml GRID_OUT=$(GRID_DROP_OUT)/bad $(GRID_DROP_RUN) \
	    > $(GRID_DROP_OUT)/bad/grid_drop.log 2>&1; then \
	  echo "grid-drop-bad: FAIL, the analysis ran without VSS sources"; exit 1; fi
	@grep -E "no sources.VSS" $(GRID_DROP_OUT)/bad/grid_drop.log
	@echo "grid-drop-bad: PASS, the analysis stopped without VSS sources"
