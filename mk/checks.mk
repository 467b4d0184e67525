# Scan shift and four-state reset simulations

CHECKS = build/checks_scan
CHECKS_OPENROAD = openroad -no_init -exit -threads 2

# Each level's final netlist. Give BANK_NETLIST=$(CHECKS)/acl_bank.repair.v and the like to check
# a netlist written from a repaired database instead.
BANK_NETLIST ?= build/acl_bank/final.v
TOP_NETLIST ?= build/acl_engine/final.v

.PHONY: scan-shift scan-shift-broken reset-x reset-x-injected

$(CHECKS)/%.repair.v: build/%/repair.odb scripts/scan/write_netlist.tcl
	@mkdir -p $(CHECKS)
	ODB=$< NETLIST=$@ $(CHECKS_OPENROAD) scripts/scan/write_netlist.tcl

# Shift through every chain of both levels, the top flat with its four partitions
scan-shift: $(BANK_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(CHECKS)
	@status=0; \
	python3 scripts/scan_shift.py --level acl_bank --netlist $(BANK_NETLIST) \
	  --out $(CHECKS)/scan_bank > $(CHECKS)/scan_bank.log 2>&1 & bank=$$!; \
	python3 scripts/scan_shift.py --level acl_engine --netlist $(TOP_NETLIST) --partition $(BANK_NETLIST) \
	  --out $(CHECKS)/scan_engine > $(CHECKS)/scan_engine.log 2>&1 & top=$$!; \
	wait $$bank || status=1; cat $(CHECKS)/scan_bank.log; \
	wait $$top || status=1; cat $(CHECKS)/scan_engine.log; \
	exit $$status

# Break one partition chain and one top chain. Each run must end in FAIL, so the target
# fails if either passes.
scan-shift-broken: $(BANK_NETLIST) $(TOP_NETLIST)
	! python3 scripts/scan_shift.py --level acl_bank --netlist $(BANK_NETLIST) \
	  --out $(CHECKS)/scan_bank_broken --break-chain 1
	! python3 scripts/scan_shift.py --level acl_engine --netlist $(TOP_NETLIST) --partition $(BANK_NETLIST) \
	  --out $(CHECKS)/scan_engine_broken --break-chain 17

# Reset the top, partitions included, and look for unknown control outputs
reset-x: $(BANK_NETLIST) $(TOP_NETLIST)
	python3 scripts/reset_x.py --netlist $(TOP_NETLIST) --partition $(BANK_NETLIST) --out $(CHECKS)/reset

# Leave the input of the cell that drives ahb_hresp undriven. The run must end in FAIL, so the
# target fails if it passes.
reset-x-injected: $(BANK_NETLIST) $(TOP_NETLIST)
	! python3 scripts/reset_x.py --netlist $(TOP_NETLIST) --partition $(BANK_NETLIST) \
	  --out $(CHECKS)/reset_injected --inject-x ahb_hresp
