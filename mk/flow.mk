# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad -no_init -exit -threads $(NUM_CORES)
STAGE = python3 flow/stage.py

# One OpenROAD stage of a level: target prefix, level, stage, upstream stage, script, other
# scripts read, settings, and the upstream file
define openroad_stage
$(1)-$(3): $(1)-$(4)
	LEVEL=$(2) NUM_CORES=$$(NUM_CORES) $$(STAGE) $(2) $(3) --upstream $(4) \
	  --inputs $(5) $(6) $(7) build/$(2)/$(8) \
	  -- $$(OPENROAD) $(5)
endef

# ECO on the routed database (its script first, then the scripts it sources), the final database
# with its netlist, parasitics and constraints from the ECO or straight from the route, and the GDS
# with the blocks given merged in
define finish_stages
$(1)-eco: $(1)-droute
	LEVEL=$(2) NUM_CORES=$$(NUM_CORES) FLOW_HOME=$$(FLOW_HOME) $$(STAGE) $(2) eco --upstream droute \
	  --inputs $(6) flow/eco_spef.tcl flow/finish.tcl $(3) build/$(2)/droute.odb \
	  -- $$(OPENROAD) $(firstword $(6))

$(1)-final: $(1)-$(5)
	LEVEL=$(2) FINAL_SOURCE=$(5) FLOW_HOME=$$(FLOW_HOME) $$(STAGE) $(2) final --upstream $(5) --env FINAL_SOURCE \
	  --outputs $(addprefix build/$(2)/final.,odb def v spef sdc) \
	  --inputs flow/final.tcl flow/finish.tcl $(3) build/$(2)/$(5).odb \
	  -- $$(OPENROAD) flow/final.tcl

$(1)-gds: $(1)-final
	FLOW_HOME=$$(FLOW_HOME) $$(STAGE) $(2) gds --upstream final --outputs build/$(2)/final.gds \
	  --inputs flow/gds.sh build/$(2)/final.def build/$(2)/kit.tcl $(4) \
	  -- flow/gds.sh $(2) $(4)
endef

# Bank partition
BANK = build/acl_bank
BANK_RTL = rtl/acl_pkg.sv $(sort $(wildcard rtl/acl_bank*.sv)) rtl/acl_clock_gate.sv \
           rtl/acl_secded_enc.sv rtl/acl_secded_dec.sv
BANK_SETTINGS = flow/common.tcl flow/acl_bank/settings.tcl $(BANK)/kit.tcl \
                constraints/acl_bank_func.sdc constraints/acl_bank_ports.sdc

.PHONY: bank-synth bank-floorplan bank-pdn bank-place bank-repair bank-cts bank-groute bank-droute \
        bank-eco bank-final bank-gds bank-check bank-abstract

bank-synth:
	$(STAGE) acl_bank synth --outputs $(BANK)/synth.v $(BANK)/kit.tcl \
	  --inputs $(BANK_RTL) flow/acl_bank/config.mk flow/synth.sh scripts/sram_liberty.py \
	  -- flow/synth.sh acl_bank

$(eval $(call openroad_stage,bank,acl_bank,floorplan,synth,flow/acl_bank/floorplan.tcl,flow/pins.tcl,$(BANK_SETTINGS),synth.v))
$(eval $(call openroad_stage,bank,acl_bank,pdn,floorplan,flow/acl_bank/pdn.tcl,,$(BANK_SETTINGS),floorplan.odb))
$(eval $(call openroad_stage,bank,acl_bank,place,pdn,flow/place.tcl,flow/scan.tcl,$(BANK_SETTINGS),pdn.odb))
$(eval $(call openroad_stage,bank,acl_bank,repair,place,flow/repair.tcl,,$(BANK_SETTINGS),place.odb))
$(eval $(call openroad_stage,bank,acl_bank,cts,repair,flow/cts.tcl,flow/clock_balance.tcl,$(BANK_SETTINGS),repair.odb))
$(eval $(call openroad_stage,bank,acl_bank,groute,cts,flow/groute.tcl,,$(BANK_SETTINGS),cts.odb))
$(eval $(call openroad_stage,bank,acl_bank,droute,groute,flow/droute.tcl,flow/finish.tcl,$(BANK_SETTINGS),groute.odb))
$(eval $(call finish_stages,bank,acl_bank,$(BANK_SETTINGS),,eco,flow/eco.tcl))

bank-check: bank-repair
	LEVEL=acl_bank $(OPENROAD) scripts/check_floorplan.tcl

# Timing views, one corner a session, from the routed partition (or the placed one, for CI's early
# look at the top)
BANK_VIEW_SOURCE ?= final
bank-abstract: bank-$(if $(filter place,$(BANK_VIEW_SOURCE)),place,final)
	for corner in slow typical fast; do \
	  LEVEL=acl_bank VIEW_CORNER=$$corner VIEW_SOURCE=$(BANK_VIEW_SOURCE) \
	  $(STAGE) acl_bank abstract_$$corner --upstream $(BANK_VIEW_SOURCE) --env VIEW_CORNER VIEW_SOURCE \
	    --outputs $(BANK)/views/acl_bank_$$corner.lib $(BANK)/views/acl_bank.lef \
	    --inputs flow/abstract.tcl flow/derated_view.tcl $(BANK_SETTINGS) $(BANK)/$(BANK_VIEW_SOURCE).odb \
	    -- $(OPENROAD) flow/abstract.tcl; \
	done

# Lookup engine top, on the bank partition's views
TOP = build/acl_engine
TOP_RTL = rtl/acl_pkg.sv $(filter-out rtl/acl_pkg.sv $(wildcard rtl/acl_bank*.sv),$(sort $(wildcard rtl/acl_*.sv)))
BANK_VIEWS = $(BANK)/views/acl_bank.lef $(BANK)/views/acl_bank_slow.lib $(BANK)/views/acl_bank_fast.lib
TOP_SETTINGS = flow/common.tcl flow/acl_engine/settings.tcl $(TOP)/kit.tcl $(BANK_VIEWS) \
               constraints/acl_engine_func.sdc constraints/acl_engine_crossings.sdc \
               constraints/acl_engine_ports.sdc

.PHONY: top-synth top-floorplan top-pdn top-place top-repair top-cts top-groute top-droute top-eco top-final \
        top-gds top-check

top-synth: bank-abstract
	$(STAGE) acl_engine synth --outputs $(TOP)/synth.v $(TOP)/kit.tcl \
	  --inputs $(TOP_RTL) $(BANK_VIEWS) flow/acl_engine/config.mk flow/synth.sh scripts/sram_liberty.py \
	  -- flow/synth.sh acl_engine

$(eval $(call openroad_stage,top,acl_engine,floorplan,synth,flow/acl_engine/floorplan.tcl,flow/pins.tcl,$(TOP_SETTINGS),synth.v))
$(eval $(call openroad_stage,top,acl_engine,pdn,floorplan,flow/acl_engine/pdn.tcl,,$(TOP_SETTINGS),floorplan.odb))
$(eval $(call openroad_stage,top,acl_engine,place,pdn,flow/place.tcl,flow/scan.tcl flow/acl_engine/anchors.tcl,$(TOP_SETTINGS),pdn.odb))
$(eval $(call openroad_stage,top,acl_engine,repair,place,flow/repair.tcl,,$(TOP_SETTINGS),place.odb))
$(eval $(call openroad_stage,top,acl_engine,cts,repair,flow/acl_engine/cts.tcl,flow/clock_balance.tcl,$(TOP_SETTINGS),repair.odb))
$(eval $(call openroad_stage,top,acl_engine,groute,cts,flow/groute.tcl,,$(TOP_SETTINGS),cts.odb))
$(eval $(call openroad_stage,top,acl_engine,droute,groute,flow/droute.tcl,flow/finish.tcl,$(TOP_SETTINGS),groute.odb))
$(eval $(call finish_stages,top,acl_engine,$(TOP_SETTINGS),$(BANK)/final.gds,eco,flow/acl_engine/eco.tcl flow/acl_engine/eco_buffer.tcl flow/acl_engine/eco_route.tcl))
top-gds: bank-gds

top-check: top-repair
	LEVEL=acl_engine $(OPENROAD) scripts/check_floorplan.tcl
