# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad -no_init -exit -threads $(NUM_CORES)
STAGE = python3 flow/stage.py

# Bank partition
BANK = build/acl_bank
BANK_RTL = rtl/acl_pkg.sv $(sort $(wildcard rtl/acl_bank*.sv)) rtl/acl_clock_gate.sv \
           rtl/acl_secded_enc.sv rtl/acl_secded_dec.sv
BANK_SETTINGS = flow/common.tcl flow/acl_bank/settings.tcl $(BANK)/kit.tcl \
                constraints/acl_bank_func.sdc constraints/acl_bank_ports.sdc

.PHONY: bank-synth bank-floorplan bank-pdn bank-place bank-repair bank-cts bank-groute bank-check bank-abstract

bank-synth:
	$(STAGE) acl_bank synth --outputs $(BANK)/synth.v $(BANK)/kit.tcl \
	  --inputs $(BANK_RTL) flow/acl_bank/config.mk flow/synth.sh scripts/sram_liberty.py \
	  -- flow/synth.sh acl_bank

bank-floorplan: bank-synth
	LEVEL=acl_bank NUM_CORES=$(NUM_CORES) $(STAGE) acl_bank floorplan --upstream synth \
	  --inputs flow/acl_bank/floorplan.tcl flow/pins.tcl $(BANK_SETTINGS) $(BANK)/synth.v \
	  -- $(OPENROAD) flow/acl_bank/floorplan.tcl

bank-pdn: bank-floorplan
	LEVEL=acl_bank NUM_CORES=$(NUM_CORES) $(STAGE) acl_bank pdn --upstream floorplan \
	  --inputs flow/acl_bank/pdn.tcl $(BANK_SETTINGS) $(BANK)/floorplan.odb \
	  -- $(OPENROAD) flow/acl_bank/pdn.tcl

bank-place: bank-pdn
	LEVEL=acl_bank NUM_CORES=$(NUM_CORES) $(STAGE) acl_bank place --upstream pdn \
	  --inputs flow/place.tcl flow/scan.tcl $(BANK_SETTINGS) $(BANK)/pdn.odb \
	  -- $(OPENROAD) flow/place.tcl

bank-repair: bank-place
	LEVEL=acl_bank NUM_CORES=$(NUM_CORES) $(STAGE) acl_bank repair --upstream place \
	  --inputs flow/repair.tcl $(BANK_SETTINGS) $(BANK)/place.odb \
	  -- $(OPENROAD) flow/repair.tcl

bank-cts: bank-repair
	LEVEL=acl_bank NUM_CORES=$(NUM_CORES) $(STAGE) acl_bank cts --upstream repair \
	  --inputs flow/cts.tcl $(BANK_SETTINGS) $(BANK)/repair.odb \
	  -- $(OPENROAD) flow/cts.tcl

bank-groute: bank-cts
	LEVEL=acl_bank NUM_CORES=$(NUM_CORES) $(STAGE) acl_bank groute --upstream cts \
	  --inputs flow/groute.tcl $(BANK_SETTINGS) $(BANK)/cts.odb \
	  -- $(OPENROAD) flow/groute.tcl

bank-check: bank-repair
	LEVEL=acl_bank $(OPENROAD) scripts/check_floorplan.tcl

bank-abstract: bank-repair
	LEVEL=acl_bank VIEW_CORNER=slow $(STAGE) acl_bank abstract_slow --upstream repair \
	  --outputs $(BANK)/views/acl_bank_slow.lib $(BANK)/views/acl_bank.lef --env VIEW_CORNER \
	  --inputs flow/abstract.tcl $(BANK_SETTINGS) $(BANK)/repair.odb \
	  -- $(OPENROAD) flow/abstract.tcl
	LEVEL=acl_bank VIEW_CORNER=typical $(STAGE) acl_bank abstract_typical --upstream repair \
	  --outputs $(BANK)/views/acl_bank_typical.lib --env VIEW_CORNER \
	  --inputs flow/abstract.tcl $(BANK_SETTINGS) $(BANK)/repair.odb \
	  -- $(OPENROAD) flow/abstract.tcl
	LEVEL=acl_bank VIEW_CORNER=fast $(STAGE) acl_bank abstract_fast --upstream repair \
	  --outputs $(BANK)/views/acl_bank_fast.lib --env VIEW_CORNER \
	  --inputs flow/abstract.tcl $(BANK_SETTINGS) $(BANK)/repair.odb \
	  -- $(OPENROAD) flow/abstract.tcl

# Lookup engine top, on the bank partition's views
TOP = build/acl_engine
TOP_RTL = rtl/acl_pkg.sv $(filter-out rtl/acl_pkg.sv $(wildcard rtl/acl_bank*.sv),$(sort $(wildcard rtl/acl_*.sv)))
BANK_VIEWS = $(BANK)/views/acl_bank.lef $(BANK)/views/acl_bank_slow.lib $(BANK)/views/acl_bank_fast.lib
TOP_SETTINGS = flow/common.tcl flow/acl_engine/settings.tcl $(TOP)/kit.tcl $(BANK_VIEWS) \
               constraints/acl_engine_func.sdc constraints/acl_engine_crossings.sdc \
               constraints/acl_engine_ports.sdc

.PHONY: top-synth top-floorplan top-pdn top-place top-repair top-check

top-synth: bank-abstract
	$(STAGE) acl_engine synth --outputs $(TOP)/synth.v $(TOP)/kit.tcl \
	  --inputs $(TOP_RTL) $(BANK_VIEWS) flow/acl_engine/config.mk flow/synth.sh scripts/sram_liberty.py \
	  -- flow/synth.sh acl_engine

top-floorplan: top-synth
	LEVEL=acl_engine NUM_CORES=$(NUM_CORES) $(STAGE) acl_engine floorplan --upstream synth \
	  --inputs flow/acl_engine/floorplan.tcl flow/pins.tcl $(TOP_SETTINGS) $(TOP)/synth.v \
	  -- $(OPENROAD) flow/acl_engine/floorplan.tcl

top-pdn: top-floorplan
	LEVEL=acl_engine NUM_CORES=$(NUM_CORES) $(STAGE) acl_engine pdn --upstream floorplan \
	  --inputs flow/acl_engine/pdn.tcl $(TOP_SETTINGS) $(TOP)/floorplan.odb \
	  -- $(OPENROAD) flow/acl_engine/pdn.tcl

top-place: top-pdn
	LEVEL=acl_engine NUM_CORES=$(NUM_CORES) $(STAGE) acl_engine place --upstream pdn \
	  --inputs flow/place.tcl flow/scan.tcl $(TOP_SETTINGS) $(TOP)/pdn.odb \
	  -- $(OPENROAD) flow/place.tcl

top-repair: top-place
	LEVEL=acl_engine NUM_CORES=$(NUM_CORES) $(STAGE) acl_engine repair --upstream place \
	  --inputs flow/repair.tcl $(TOP_SETTINGS) $(TOP)/place.odb \
	  -- $(OPENROAD) flow/repair.tcl

top-check: top-repair
	LEVEL=acl_engine $(OPENROAD) scripts/check_floorplan.tcl
