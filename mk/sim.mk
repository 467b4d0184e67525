# Testbench simulation

SIM_DIR := build/sim
SIM_BINARY := $(SIM_DIR)/obj/Vacl_engine_tb
SIM_RUNS := workload basic capacity update banks pending ecc ahb reset_core offer_held_reset \
	commit_rows_during_offer test_mode test_mode_one_edge_reset reset_ahb protocol hreset_data_phase \
	hreadyout_in_reset review

# cases of the review of the changed architecture, one run each
SIM_REVIEW_RUNS := offer_alternating_banks offer_single_bank_held_rows offer_bound_freed_rows \
	commit_release_fifth_write inject_during_action_wait action_write_during_fill bring_up row_buffer_stale_slot \
	fill_over_live_row \
	pointer_init_drain pending_tag_other_pair commit_reuse_at_done_e5 pointer_neighbour_half e5_slot_map \
	capacity_full
SIM_PERIOD_NS := 0.8888
SIM_JOBS ?= 4

# partition bench runs, named bank_TEST
BANK_SIM_BINARY := $(SIM_DIR)/bank/Vacl_bank_tb
BANK_SIM_RUNS := bank_offers bank_errors

# extra plusargs for every run, for example +verilator+rand+reset+2 +verilator+seed+7
SIM_PLUSARGS ?=

SIM_RTL := \
	rtl/acl_pkg.sv \
	rtl/acl_action_ram.sv \
	rtl/acl_ahb_slave.sv \
	rtl/acl_bank.sv \
	rtl/acl_bank_entry.sv \
	rtl/acl_bank_fill.sv \
	rtl/acl_bank_ram.sv \
	rtl/acl_bank_select.sv \
	rtl/acl_clock_gate.sv \
	rtl/acl_engine.sv \
	rtl/acl_event_counter.sv \
	rtl/acl_frontend.sv \
	rtl/acl_indirection.sv \
	rtl/acl_merge.sv \
	rtl/acl_pointer_ram.sv \
	rtl/acl_reset_sync.sv \
	rtl/acl_secded_dec.sv \
	rtl/acl_secded_enc.sv \
	rtl/acl_sync.sv \
	rtl/acl_update.sv \
	rtl/acl_update_core.sv \
	rtl/acl_update_handshake.sv \
	rtl/acl_update_inject.sv \
	rtl/acl_update_pair.sv \
	rtl/acl_update_register.sv

SIM_MODELS := \
	tb/models/fakeram7_2048x39.sv \
	tb/models/fakeram_256x128.sv \
	tb/models/fakeregfile_128x64.sv

SIM_BENCH := \
	model/acl_model.sv \
	tb/acl_tb_pkg.sv \
	tb/acl_engine_tb.sv

# Partition port watch, bound into acl_bank for the review runs. Only this build has it,
# because the sign-off bench must not reach inside the design.
SIM_WATCH := tb/acl_partition_watch.sv

# the clock gate's kit model, which holds the latch primitives it needs
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_FILES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_WATCH)

# partition RTL as designs/acl_bank.json lists it, and the partition bench
BANK_SIM_FILES := \
	rtl/acl_pkg.sv \
	rtl/acl_bank.sv \
	rtl/acl_bank_entry.sv \
	rtl/acl_bank_fill.sv \
	rtl/acl_bank_select.sv \
	rtl/acl_bank_ram.sv \
	rtl/acl_clock_gate.sv \
	tb/models/fakeram_256x128.sv \
	model/acl_model.sv \
	tb/acl_tb_pkg.sv \
	tb/acl_bank_tb.sv

SIM_VERILATOR := --binary --timing -j $(SIM_JOBS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-SIDEEFFECT
SIM_FLAGS := $(SIM_VERILATOR) --top-module acl_engine_tb
BANK_SIM_FLAGS := $(SIM_VERILATOR) --top-module acl_bank_tb

.PHONY: sim sim-review sim-build

# Run each test. A run passes when its last line, leaving out Verilator's closing report
# and FIGURE lines, is BENCH PASS and no line says BENCH FAIL or %Error.
sim: $(SIM_BINARY) $(BANK_SIM_BINARY)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(if $(RUN),$(RUN),$(SIM_RUNS) $(SIM_REVIEW_RUNS) $(BANK_SIM_RUNS)); do \
		log=$(SIM_DIR)/$$run.log; \
		run_start=$$(date +%s.%N); \
		case $$run in \
			bank_*) binary=$(BANK_SIM_BINARY); test=$${run#bank_};; \
			*) binary=$(SIM_BINARY); test=$$run;; \
		esac; \
		$$binary +test=$$test $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || true; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$run_start }"); \
		last=$$(grep -v '^- \|^FIGURE ' $$log | tail -n 1 || true); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
			printf "%-28s pass  %6.2f s\n" $$run $$seconds; \
		else \
			printf "%-28s FAIL  %6.2f s  (%s)\n" $$run $$seconds $$log; \
			{ grep -m 3 "BENCH FAIL\|%Error" $$log || true; } | sed 's/^/    /'; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	printf "total %.2f s, %d failed\n" $$(awk "BEGIN { print $$(date +%s.%N) - $$start }") $$failed; \
	test $$failed -eq 0

sim-review: $(SIM_BINARY)
	@$(MAKE) --no-print-directory sim RUN="$(SIM_REVIEW_RUNS)"

sim-build: $(SIM_BINARY) $(BANK_SIM_BINARY)

# Build once; fail when an RTL file is missing from the list above.
$(SIM_BINARY): $(SIM_FILES) mk/sim.mk
	@for file in rtl/*.sv; do \
		case " $(SIM_RTL) " in *" $$file "*) ;; *) echo "sim.mk: $$file is not in SIM_RTL"; exit 1;; esac; \
	done
	@mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) -Mdir $(SIM_DIR)/obj -o Vacl_engine_tb $(SIM_FILES) $(SIM_CELLS) > $(SIM_DIR)/build.log 2>&1 \
		|| { tail -40 $(SIM_DIR)/build.log; exit 1; }

$(BANK_SIM_BINARY): $(BANK_SIM_FILES) mk/sim.mk
	@mkdir -p $(SIM_DIR)
	verilator $(BANK_SIM_FLAGS) -Mdir $(SIM_DIR)/bank -o Vacl_bank_tb $(BANK_SIM_FILES) $(SIM_CELLS) > $(SIM_DIR)/bank_build.log 2>&1 \
		|| { tail -40 $(SIM_DIR)/bank_build.log; exit 1; }
