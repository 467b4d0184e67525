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
