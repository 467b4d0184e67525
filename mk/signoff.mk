# Hand-off views and sign-off

HANDOFF = build/handoff

.PHONY: top-abstract handoff signoff

# Timing views of the top, one corner a session
top-abstract: top-final
	for corner in slow typical fast; do \
	  LEVEL=acl_engine VIEW_CORNER=$$corner VIEW_SOURCE=final \
	  $(STAGE) acl_engine abstract_$$corner --upstream final --env VIEW_CORNER VIEW_SOURCE \
	    --outputs $(TOP)/views/acl_engine_$$corner.lib $(TOP)/views/acl_engine.lef \
	    --inputs flow/abstract.tcl flow/derated_view.tcl $(TOP_SETTINGS) $(TOP)/final.odb \
	    -- $(OPENROAD) flow/abstract.tcl; \
	done

# What chip integration needs, for the top and for the partition as placed in it
handoff: top-gds top-abstract bank-abstract
	$(MAKE) --no-print-directory handoff-views

# Collect the views of both levels from their final databases. The kit has one set of extraction
# rules, so the SPEF of every corner is the final stage's extraction.
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_LEVELS = acl_engine acl_bank
HANDOFF_CORNERS = ss:slow tt:typical ff:fast
HANDOFF_MODES = func shift
HANDOFF_INPUTS = build/$(1)/final.odb build/$(1)/final.spef build/$(1)/kit.tcl $(wildcard constraints/$(1)_*.sdc)

.PHONY: handoff-views handoff-files handoff-pins
handoff-views: handoff-files \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(firstword $(subst :, ,$(corner))).lib)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))
	@echo "handoff: $$(find $(HANDOFF) -type f ! -path '*/logs/*' ! -name '*.nominal' | wc -l) files in $(HANDOFF)"

handoff-files:
	for level in $(HANDOFF_LEVELS); do \
	  folder=$(HANDOFF)/$$level; \
	  mkdir -p $$folder; \
	  echo "handoff: $$level layout, abstract, netlist and parasitics"; \
	  cp build/$$level/final.gds $$folder/$$level.gds; \
	  cp build/$$level/views/$$level.lef $$folder/$$level.lef; \
	  cp build/$$level/final.v $$folder/$$level.v; \
	  for corner in $(HANDOFF_CORNERS); do cp build/$$level/final.spef $$folder/$${level}_$${corner%:*}.spef; done; \
	done

# Timing view of a level at a corner, in a session of its own: level, short and full corner name
define handoff_view
$(HANDOFF)/$(1)/$(1)_$(2).lib: scripts/handoff_liberty.tcl flow/derated_view.tcl $(call HANDOFF_INPUTS,$(1))
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@echo "handoff: $(1) timing view at $(3)"
	@LEVEL=$(1) HANDOFF_CORNER=$(3) HANDOFF_VIEW=$$@ HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl > $(HANDOFF)/logs/$(1)_$(2).log 2>&1 || \
	  { tail -n 20 $(HANDOFF)/logs/$(1)_$(2).log; exit 1; }
	@grep "^handoff: " $(HANDOFF)/logs/$(1)_$(2).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_view,$(level),$(firstword $(subst :, ,$(corner))),$(lastword $(subst :, ,$(corner)))))))

# Constraints of a level in a mode as sign-off reads them, the clock arrival at its registers, and
# for the top's functional mode the budgets at its pins: level, mode
define handoff_constraints
$(HANDOFF)/$(1)/$(1)_$(2).sdc: scripts/handoff_constraints.tcl $(call HANDOFF_INPUTS,$(1))
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@echo "handoff: $(1) $(2) constraints"
	@LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_OUT=$$(@D) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_OPENROAD) scripts/handoff_constraints.tcl > $(HANDOFF)/logs/$(1)_$(2).log 2>&1 || \
	  { tail -n 20 $(HANDOFF)/logs/$(1)_$(2).log; exit 1; }
	@grep -E "^handoff: (wrote|early derate)|^(clk|hclk) " $(HANDOFF)/logs/$(1)_$(2).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# Refresh the integration notes' pin table from the top's hand-off LEF
handoff-pins:
	python3 scripts/handoff_pin_table.py $(HANDOFF)/acl_engine/acl_engine.lef doc/acl_engine_pins.inc

# Time the top's ports from its hand-off view with the integration constraints, and compare them
# port by port with the flat routed top at SS and FF. The flat figures are put on the same footing
# as the view's: no reconvergence credit, and budgets moved from the flat reference register to
# the mean insertion of the integration constraints, except on a path from port to port.
HANDOFF_CHECK = build/handoff_check
HANDOFF_STA = sta -no_init -no_splash -exit
HANDOFF_TOLERANCE = 10
HANDOFF_CHECK_CORNERS = slow:ss fast:ff

.PHONY: handoff-check handoff-check-wrong-view
handoff-check: $(HANDOFF)/acl_engine/acl_engine_ss.lib $(HANDOFF)/acl_engine/acl_engine_ff.lib \
               $(HANDOFF)/acl_engine/acl_engine_func.sdc
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  name=$${corner%:*}; \
	  echo "handoff-check: flat port timing at $$name"; \
	  FLAT_CORNER=$$name FLAT_THREADS=$(HANDOFF_THREADS) FLAT_OUT=$(HANDOFF_CHECK)/flat_$$name \
	    HANDOFF_FLAT_FIGURES=$(HANDOFF_CHECK)/flat_$$name.txt \
	    $(HANDOFF_STA) scripts/handoff_flat_ports.tcl > $(HANDOFF_CHECK)/flat_$$name.log 2>&1 || status=1; \
	  grep -E "budgets count from|^(PASS|FAIL) " $(HANDOFF_CHECK)/flat_$$name.log; \
	  echo "handoff-check: view at $$name"; \
	  HANDOFF_CHECK_CORNER=$$name HANDOFF_CHECK_VIEW=$(HANDOFF)/acl_engine/acl_engine_$${corner#*:}.lib \
	    HANDOFF_CHECK_SDC=$(HANDOFF)/acl_engine/acl_engine_integration.sdc \
	    HANDOFF_CHECK_FLAT=$(HANDOFF_CHECK)/flat_$$name.txt HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)/view_$$name \
	    HANDOFF_CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
	    $(HANDOFF_STA) scripts/handoff_check.tcl > $(HANDOFF_CHECK)/view_$$name.log 2>&1 || status=1; \
	  sed -n '/^Port timing/,/^$$/p' $(HANDOFF_CHECK)/view_$$name.log; \
	  grep -E "^(PASS|FAIL) " $(HANDOFF_CHECK)/view_$$name.log; \
	done; \
	exit $$status

# Give the check the fast view as the slow one, after handoff-check has written the flat figures.
# It must fail on the port figures, so the target fails if the check passes or fails for another reason.
handoff-check-wrong-view:
	@echo "handoff-check: fast view given as the slow one"
	@if HANDOFF_CHECK_CORNER=slow HANDOFF_CHECK_VIEW=$(HANDOFF)/acl_engine/acl_engine_ff.lib \
	    HANDOFF_CHECK_SDC=$(HANDOFF)/acl_engine/acl_engine_integration.sdc \
	    HANDOFF_CHECK_FLAT=$(HANDOFF_CHECK)/flat_slow.txt HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)/wrong_view \
	    HANDOFF_CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
	    $(HANDOFF_STA) scripts/handoff_check.tcl > $(HANDOFF_CHECK)/wrong_view.log 2>&1; then \
	  echo "FAIL handoff-check-wrong-view: the check passed"; exit 1; fi
	@sed -n '/^Port timing/,/^$$/p' $(HANDOFF_CHECK)/wrong_view.log
	@grep -E "^FAIL " $(HANDOFF_CHECK)/wrong_view.log | cut -c1-200
	@if grep -q -E "^handoff-check: failure: .* differs by" $(HANDOFF_CHECK)/wrong_view.log; then \
	  echo "PASS handoff-check-wrong-view"; \
	else echo "FAIL handoff-check-wrong-view: no failure on the port figures"; exit 1; fi

# Every level to GDS, the whole sign-off of each, and the project's own checks. The partition's
# sign-off runs beside the top's build, on the committed supply sources that the sources target
# compares with the top's grid afterwards, and the project's checks run one after another beside
# the top's sign-off, each with its log in build/signoff-logs. Run 24 took about 8 hours on this
# machine with every item in a row. Each item runs whatever the one before gave, and the target
# fails at the end if any item failed.
SIGNOFF_LOGS = build/signoff-logs
SIGNOFF_CHECKS = check-bank-final check-top-final scan-shift reset-x flat-timing flat-skew flat-ir
SIGNOFF_BESIDE_JOBS = 4
signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*; failed=""; \
	$(MAKE) --no-print-directory bank-gds || failed=" bank-gds"; \
	echo "signoff: signoff-bank beside the top's build, log in $(SIGNOFF_LOGS)/signoff-bank.log"; \
	{ if signoff run signoff/acl_bank.toml -j $(SIGNOFF_BESIDE_JOBS) > $(SIGNOFF_LOGS)/signoff-bank.log 2>&1; \
	  then echo 0; else echo 1; fi > $(SIGNOFF_LOGS)/signoff-bank.status; } & bank=$$!; \
	$(MAKE) --no-print-directory handoff sources || failed="$$failed top-build"; \
	echo "signoff: the project's checks beside the top's sign-off, log in $(SIGNOFF_LOGS)/checks.log"; \
	for item in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$item"; \
	  $(MAKE) --no-print-directory $$item || echo "signoff: FAILED $$item"; \
	done > $(SIGNOFF_LOGS)/checks.log 2>&1 & checks=$$!; \
	echo "signoff: signoff-top"; \
	signoff run signoff/acl_engine.toml -j 8 || failed="$$failed signoff-top"; \
	wait $$checks || true; wait $$bank || true; \
	echo "signoff: signoff-bank, from $(SIGNOFF_LOGS)/signoff-bank.log"; cat $(SIGNOFF_LOGS)/signoff-bank.log; \
	[ "$$(cat $(SIGNOFF_LOGS)/signoff-bank.status 2>/dev/null)" = 0 ] || failed="$$failed signoff-bank"; \
	echo "signoff: the project's checks, from $(SIGNOFF_LOGS)/checks.log"; cat $(SIGNOFF_LOGS)/checks.log; \
	for item in $(SIGNOFF_CHECKS); do \
	  grep -q "^signoff: $$item$$" $(SIGNOFF_LOGS)/checks.log || failed="$$failed $$item(not run)"; \
	  if grep -q "^signoff: FAILED $$item$$" $(SIGNOFF_LOGS)/checks.log; then failed="$$failed $$item"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: every item passed"

.PHONY: sources signoff-bank signoff-top

# Supply sources of both levels from the top's final grid, whose bump straps the ECO stage lays:
# bumps at the top, M7 landings at the partition. The sign-off configurations include committed
# copies, which must equal what the grid gives.
sources: top-final
	LEVEL=acl_engine ODB=$(TOP)/final.odb $(STAGE) acl_engine sources --upstream final --env ODB \
	  --outputs $(TOP)/sources.toml $(BANK)/sources.toml \
	  --inputs scripts/bump_sources.tcl $(TOP_SETTINGS) $(TOP)/final.odb \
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
