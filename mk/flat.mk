# Flat timing and clock skew across the hierarchy

FLAT = build/checks_flat
FLAT_STA = sta -no_init -no_splash -exit
FLAT_THREADS ?= 2

# Netlists and parasitics: the levels' final views by default. Before those exist, "placed"
# takes netlists written from the partition's clock tree and the top's repaired placement
# without parasitics, and "estimated" adds the placement's parasitic estimates.
FLAT_SOURCE ?= final
FLAT_PLACED = $(FLAT)/placed
ifeq ($(FLAT_SOURCE),final)
FLAT_INPUTS = FLAT_TOP_NETLIST=build/acl_engine/final.v FLAT_BANK_NETLIST=build/acl_bank/final.v \
              FLAT_TOP_SPEF=build/acl_engine/final.spef FLAT_BANK_SPEF=build/acl_bank/final.spef
else ifeq ($(FLAT_SOURCE),placed)
FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_PLACED)/acl_engine.v FLAT_BANK_NETLIST=$(FLAT_PLACED)/acl_bank.v \
              FLAT_TOP_SPEF=none FLAT_BANK_SPEF=none
else ifeq ($(FLAT_SOURCE),estimated)
FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_PLACED)/acl_engine.v FLAT_BANK_NETLIST=$(FLAT_PLACED)/acl_bank.v \
              FLAT_TOP_SPEF=$(FLAT_PLACED)/acl_engine_estimated.spef FLAT_BANK_SPEF=$(FLAT_PLACED)/acl_bank_estimated.spef
else
$(error FLAT_SOURCE must be final, placed or estimated)
endif
FLAT_RUNS = $(FLAT)/$(FLAT_SOURCE)
FLAT_WRITTEN = $(FLAT_PLACED)/acl_engine_estimated.spef
FLAT_NEEDS = $(if $(filter final,$(FLAT_SOURCE)),,$(FLAT_WRITTEN))

.PHONY: flat-timing flat-skew flat-netlists flat-timing-bad flat-skew-bad

# Time both modes at both corners, one corner a session
flat-timing: $(FLAT_NEEDS)
	@mkdir -p $(FLAT_RUNS)
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  echo "flat-timing: $$mode $$corner from $(FLAT_SOURCE) netlists"; \
	  $(FLAT_INPUTS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_THREADS=$(FLAT_THREADS) \
	    FLAT_OUT=$(FLAT_RUNS)/timing.$$mode.$$corner \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_RUNS)/timing.$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E "^flat: |^(PASS|FAIL) " $(FLAT_RUNS)/timing.$$mode.$$corner.log | tail -n 4; \
	done; done; \
	grep -h -E "^(PASS|FAIL) " $(FLAT_RUNS)/timing.*.log; \
	exit $$status

# Measure the core clock's skew in the functional mode at both corners
flat-skew: $(FLAT_NEEDS)
	@mkdir -p $(FLAT_RUNS)
	@status=0; \
	for corner in slow fast; do \
	  echo "flat-skew: $$corner from $(FLAT_SOURCE) netlists"; \
	  $(FLAT_INPUTS) FLAT_MODE=func FLAT_CORNER=$$corner FLAT_THREADS=$(FLAT_THREADS) \
	    FLAT_OUT=$(FLAT_RUNS)/skew.$$corner \
	    $(FLAT_STA) scripts/flat_skew.tcl > $(FLAT_RUNS)/skew.$$corner.log 2>&1 || status=1; \
	  grep -E "^flat skew|^spread of group means" $(FLAT_RUNS)/skew.$$corner.log || true; \
	done; \
	grep -h -E "^(PASS|FAIL) " $(FLAT_RUNS)/skew.*.log; \
	exit $$status

# Write netlists and parasitic estimates from the partition's clock tree and the top's repaired
# placement, for use before the final views exist
flat-netlists: $(FLAT_WRITTEN)

$(FLAT_WRITTEN): build/acl_bank/cts.odb build/acl_engine/repair.odb
	@mkdir -p $(FLAT_PLACED)
	printf '%s\n' 'source build/$$::env(LEVEL)/kit.tcl' \
	  'foreach library $$::env(SLOW_LIB_FILES) { read_liberty $$library }' \
	  'read_db $$::env(ODB)' \
	  'write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $$::env(NETLIST)' \
	  'source $$::env(SET_RC_TCL)' \
	  'set_wire_rc -clock -layer M5' \
	  'estimate_parasitics -placement -spef_file $$::env(SPEF)' > $(FLAT_PLACED)/write.tcl
	LEVEL=acl_bank ODB=build/acl_bank/cts.odb NETLIST=$(FLAT_PLACED)/acl_bank.v \
	  SPEF=$(FLAT_PLACED)/acl_bank_estimated.spef \
	  openroad -no_init -exit -threads $(FLAT_THREADS) $(FLAT_PLACED)/write.tcl > $(FLAT_PLACED)/acl_bank.log 2>&1
	LEVEL=acl_engine ODB=build/acl_engine/repair.odb NETLIST=$(FLAT_PLACED)/acl_engine.v \
	  SPEF=$(FLAT_PLACED)/acl_engine_estimated.spef \
	  openroad -no_init -exit -threads $(FLAT_THREADS) $(FLAT_PLACED)/write.tcl > $(FLAT_PLACED)/acl_engine.log 2>&1
	@ls -l $(FLAT_PLACED)/acl_bank.v $(FLAT_PLACED)/acl_engine.v $(FLAT_PLACED)/*_estimated.spef

# Run a check on a bad input and pass only when it fails for the expected reason
define flat_expect_failure
	@echo "flat-bad: $(1)"
	@if $(2) > $(FLAT)/bad/$(1).log 2>&1; then \
	  echo "FAIL flat-bad $(1): the check passed"; exit 1; fi
	@grep -E "^FAIL " $(FLAT)/bad/$(1).log
	@if grep -q -E "$(3)" $(FLAT)/bad/$(1).log; then echo "PASS flat-bad $(1)"; \
	  else echo "FAIL flat-bad $(1): no failure matching '$(3)'"; exit 1; fi
endef

# Bad inputs of the timing check: a missing netlist, a port renamed so that the constraints
# miss it, and partition parasitics read under a wrong instance path
flat-timing-bad: $(FLAT_WRITTEN)
	@mkdir -p $(FLAT)/bad
	sed -E 's/\btest_mode\b([^(])/test_strap\1/g' $(FLAT_PLACED)/acl_engine.v > $(FLAT)/bad/acl_engine_renamed.v
	$(call flat_expect_failure,missing_netlist,\
	  FLAT_TOP_NETLIST=$(FLAT_PLACED)/acl_engine.v FLAT_BANK_NETLIST=$(FLAT)/bad/no_such_netlist.v \
	  FLAT_TOP_SPEF=none FLAT_BANK_SPEF=none FLAT_OUT=$(FLAT)/bad/missing_netlist \
	  $(FLAT_STA) scripts/flat_timing.tcl,missing input .*no_such_netlist)
	$(call flat_expect_failure,unmatched_port,\
	  FLAT_TOP_NETLIST=$(FLAT)/bad/acl_engine_renamed.v FLAT_BANK_NETLIST=$(FLAT_PLACED)/acl_bank.v \
	  FLAT_TOP_SPEF=none FLAT_BANK_SPEF=none FLAT_THREADS=$(FLAT_THREADS) FLAT_OUT=$(FLAT)/bad/unmatched_port \
	  $(FLAT_STA) scripts/flat_timing.tcl,read_sdc gave)
	$(call flat_expect_failure,wrong_spef_path,\
	  FLAT_TOP_NETLIST=$(FLAT_PLACED)/acl_engine.v FLAT_BANK_NETLIST=$(FLAT_PLACED)/acl_bank.v \
	  FLAT_TOP_SPEF=$(FLAT_PLACED)/acl_engine_estimated.spef FLAT_BANK_SPEF=$(FLAT_PLACED)/acl_bank_estimated.spef \
	  FLAT_SPEF_PATHS="u_bank0 u_bank1 u_bank2 u_bank9" FLAT_THREADS=$(FLAT_THREADS) FLAT_OUT=$(FLAT)/bad/wrong_spef_path \
	  $(FLAT_STA) scripts/flat_timing.tcl,read_spef u_bank9 gave)

# Bad input of the skew check: a partition netlist with one clock tree buffer removed. Until
# the top has its clock tree the written netlists miss 100 ps, so both runs take a looser limit
# at the fast corner, where the control run on the written netlists must pass.
FLAT_BAD_SKEW = FLAT_TOP_NETLIST=$(FLAT_PLACED)/acl_engine.v FLAT_TOP_SPEF=none FLAT_BANK_SPEF=none \
                FLAT_CORNER=fast FLAT_SKEW_LIMIT=$(FLAT_BAD_SKEW_LIMIT) FLAT_THREADS=$(FLAT_THREADS)
FLAT_BAD_SKEW_LIMIT ?= 400
flat-skew-bad: $(FLAT_WRITTEN)
	@mkdir -p $(FLAT)/bad
	sed -E '/ clkbuf_0_clk_regs \(/,/;/d' $(FLAT_PLACED)/acl_bank.v > $(FLAT)/bad/acl_bank_no_buffer.v
	@! cmp -s $(FLAT_PLACED)/acl_bank.v $(FLAT)/bad/acl_bank_no_buffer.v
	@echo "flat-bad: control run on the written netlists"
	$(FLAT_BAD_SKEW) FLAT_BANK_NETLIST=$(FLAT_PLACED)/acl_bank.v FLAT_OUT=$(FLAT)/bad/skew_control \
	  $(FLAT_STA) scripts/flat_skew.tcl > $(FLAT)/bad/skew_control.log 2>&1 || \
	  { grep -E "^FAIL " $(FLAT)/bad/skew_control.log; echo "FAIL flat-bad: the control run failed"; exit 1; }
	@grep -E "^flat skew|^spread of group means|^PASS " $(FLAT)/bad/skew_control.log
	$(call flat_expect_failure,removed_clock_buffer,\
	  $(FLAT_BAD_SKEW) FLAT_BANK_NETLIST=$(FLAT)/bad/acl_bank_no_buffer.v FLAT_OUT=$(FLAT)/bad/removed_clock_buffer \
	  $(FLAT_STA) scripts/flat_skew.tcl,clock pins take no clock)
	@grep -E "^flat skew|^spread of group means" $(FLAT)/bad/removed_clock_buffer.log
