# Power-virus activity, power and drop reports, run outside CI

POWER = build/power
POWER_MAPS = build/ir_maps
POWER_THREADS ?= 2
POWER_BANK ?= build/acl_bank
POWER_TOP ?= build/acl_engine
POWER_SIGNOFF ?= build/signoff
POWER_FLAT ?= build/checks_ir
POWER_BENCH = $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv) designs/acl_bank.json designs/acl_engine.json
POWER_SCRIPTS = scripts/virus_activity.py scripts/virus_window.sv scripts/virus_units.py

.PHONY: virus-activity virus-power virus-ir virus-bad

# Activity of the workload's SRAM window on each level's final netlist: the partition's in the RTL
# top, then the top's with its four partitions. Each takes 9 to 14 minutes on two threads, most of
# it in building the bench, so the top's waits for the partition's even under make -j.
virus-activity: $(POWER)/acl_bank/acl_bank.saif $(POWER)/acl_engine/acl_engine.saif

$(POWER)/acl_bank/acl_bank.saif: $(POWER_BANK)/final.v $(POWER_SCRIPTS) $(POWER_BENCH)
	python3 scripts/virus_activity.py --level acl_bank --bank-netlist $(POWER_BANK)/final.v \
	  --out $(POWER)/acl_bank --threads $(POWER_THREADS)

$(POWER)/acl_engine/acl_engine.saif: $(POWER_BANK)/final.v $(POWER_TOP)/final.v $(POWER_SCRIPTS) $(POWER_BENCH) \
                                     | $(POWER)/acl_bank/acl_bank.saif
	python3 scripts/virus_activity.py --level acl_engine --bank-netlist $(POWER_BANK)/final.v \
	  --top-netlist $(POWER_TOP)/final.v --out $(POWER)/acl_engine --threads $(POWER_THREADS)

# Power of each level and of the whole engine at the window, by unit
virus-power: virus-activity
	python3 scripts/virus_power.py --bank $(POWER_BANK) --top $(POWER_TOP) \
	  --bank-view $(POWER_BANK)/views/acl_bank_typical.lib --kit build/kit --activity $(POWER) \
	  --signoff $(POWER_SIGNOFF) --out $(POWER)/report --threads $(POWER_THREADS)

# Drop of each rail from sign-off's analyses of both levels and from flat-ir, with maps, the grid
# around each worst cell and the partition's pin band tracks. Run it after sign-off and flat-ir,
# whose results it reads.
POWER_DROPS = $(foreach rail,VDD VSS,$(POWER_SIGNOFF)/acl_bank/ir/$(rail).voltage.csv \
                $(POWER_SIGNOFF)/acl_engine/ir/$(rail).voltage.csv $(POWER_FLAT)/$(rail).voltage.csv)
virus-ir: virus-power $(POWER_DROPS)
	python3 scripts/virus_ir.py --signoff $(POWER_SIGNOFF) --flat $(POWER_FLAT) \
	  --power $(POWER)/report/virus_power.json --bank-db $(POWER_BANK)/final.odb --top-db $(POWER_TOP)/final.odb \
	  --out $(POWER_MAPS)

# Bad inputs: a bank SRAM idle in one cycle of the trace, and a partition activity cut short.
# Each report must fail on its own.
virus-bad: virus-activity
	@rm -rf $(POWER)/bad && mkdir -p $(POWER)/bad/acl_bank/cells $(POWER)/bad/activity/acl_bank $(POWER)/bad/activity/acl_engine
	cp $(POWER)/acl_bank/workload.log $(POWER)/acl_bank/trace.log $(POWER)/bad/acl_bank/
	cp $(POWER)/acl_bank/cells/cells.v $(POWER)/bad/acl_bank/cells/
	awk '/^ *\(INSTANCE u_bank0$$/ { inside = 1 } inside && !done && /^ *\(ce_in / { sub(/\(T1 [0-9]+\)/, "(T1 1000)"); done = 1 } \
	  { print }' $(POWER)/acl_bank/window_raw.saif > $(POWER)/bad/acl_bank/window_raw.saif
	@if python3 scripts/virus_activity.py --level acl_bank --bank-netlist $(POWER_BANK)/final.v \
	    --out $(POWER)/bad/acl_bank --reprocess > $(POWER)/bad/idle_sram.log 2>&1; then \
	  echo "virus-bad: FAIL, the activity passed with an idle SRAM"; exit 1; fi
	@grep -E "not enabled in every cycle" $(POWER)/bad/idle_sram.log
	cp $(POWER)/acl_bank/activity.json $(POWER)/bad/activity/acl_bank/
	cp $(POWER)/acl_engine/activity.json $(POWER)/acl_engine/acl_engine.saif $(POWER)/bad/activity/acl_engine/
	head -n 50000 $(POWER)/acl_bank/acl_bank.saif > $(POWER)/bad/activity/acl_bank/acl_bank.saif
	@if python3 scripts/virus_power.py --bank $(POWER_BANK) --top $(POWER_TOP) \
	    --bank-view $(POWER_BANK)/views/acl_bank_typical.lib --kit build/kit --activity $(POWER)/bad/activity \
	    --out $(POWER)/bad/report --threads $(POWER_THREADS) > $(POWER)/bad/cut_saif.log 2>&1; then \
	  echo "virus-bad: FAIL, the power report passed on a cut activity file"; exit 1; fi
	@grep -E "ends inside a group" $(POWER)/bad/cut_saif.log
	@echo "virus-bad: PASS, both reports failed on their bad inputs"
