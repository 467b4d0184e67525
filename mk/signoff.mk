# Hand-off views and sign-off

HANDOFF = build/handoff

.PHONY: top-abstract handoff signoff

# Timing views of the top, one corner a session
top-abstract: top-final
	for corner in slow typical fast; do \
	  LEVEL=acl_engine VIEW_CORNER=$$corner VIEW_SOURCE=final \
	  $(STAGE) acl_engine abstract_$$corner --upstream final --env VIEW_CORNER VIEW_SOURCE \
	    --outputs $(TOP)/views/acl_engine_$$corner.lib $(TOP)/views/acl_engine.lef \
	    --inputs flow/abstract.tcl $(TOP_SETTINGS) $(TOP)/final.odb \
	    -- $(OPENROAD) flow/abstract.tcl; \
	done

# Collect what chip integration needs: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC
handoff: top-gds top-abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP)/final.gds $(HANDOFF)/acl_engine.gds
	cp $(TOP)/views/acl_engine.lef $(TOP)/views/acl_engine_*.lib $(HANDOFF)/
	cp $(TOP)/final.v $(HANDOFF)/acl_engine.v
	cp $(TOP)/final.spef $(HANDOFF)/acl_engine.spef
	cp $(TOP)/final.sdc $(HANDOFF)/acl_engine.sdc
	mkdir -p $(HANDOFF)/acl_bank
	cp $(BANK)/final.v $(HANDOFF)/acl_bank/acl_bank.v
	cp $(BANK)/final.spef $(HANDOFF)/acl_bank/acl_bank.spef
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"

# Every level to GDS, the whole sign-off of each, and the project's own checks. Each item runs
# whatever the one before gave, and the target fails at the end if any item failed.
SIGNOFF_ITEMS = signoff-bank signoff-top check-bank-final check-top-final scan-shift reset-x \
                flat-timing flat-skew flat-ir
signoff: handoff
	@failed=""; \
	for item in $(SIGNOFF_ITEMS); do \
	  echo "signoff: $$item"; \
	  $(MAKE) --no-print-directory $$item || failed="$$failed $$item"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: every item passed"

.PHONY: sources signoff-bank signoff-top

# Supply sources of both levels from the top's grid: bumps at the top, M7 landings at the partition.
# The sign-off configurations include committed copies, which must equal what the grid gives.
sources: top-pdn
	LEVEL=acl_engine ODB=$(TOP)/pdn.odb $(STAGE) acl_engine sources --upstream pdn --env ODB \
	  --outputs $(TOP)/sources.toml $(BANK)/sources.toml \
	  --inputs scripts/bump_sources.tcl $(TOP_SETTINGS) $(TOP)/pdn.odb \
	  -- $(OPENROAD) scripts/bump_sources.tcl
	for level in acl_bank acl_engine; do \
	  diff -q build/$$level/sources.toml signoff/$$level.sources.toml || \
	    { echo "sources: signoff/$$level.sources.toml differs from the grid; copy build/$$level/sources.toml"; exit 1; }; \
	done

signoff-bank: sources
	signoff run signoff/acl_bank.toml -j 8

signoff-top: sources
	signoff run signoff/acl_engine.toml -j 8

# Floorplan, scan, Vt and layer targets on each routed database
.PHONY: check-bank-final check-top-final
check-bank-final: bank-final
	ODB=$(BANK)/final.odb LEVEL=acl_bank $(OPENROAD) scripts/check_floorplan.tcl

check-top-final: top-final
	ODB=$(TOP)/final.odb LEVEL=acl_engine $(OPENROAD) scripts/check_floorplan.tcl
