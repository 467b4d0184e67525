# Murphi models of the update protocol

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)/../build/model)
THREADS ?= 4
LIMIT ?= 300
MODELS := update_messages update_pipeline

.PHONY: model mutants $(MODELS)

model: $(MODELS)

# Generate, compile and run one verifier, failing on any error or a time-out.
$(MODELS):
	@mkdir -p $(BUILD)
	@echo "model: $@ generating verifier"
	rumur --quiet --threads $(THREADS) --output $(BUILD)/$@.c $(HERE)/$@.m
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "model: $@ checking (limit $(LIMIT) s)"
	@start=$$(date +%s); \
	status=0; \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	echo "model: $@ finished in $$(( $$(date +%s) - start )) s"; \
	grep -E "states, .* rules fired" $(BUILD)/$@.log | tail -1 || true; \
	if [ $$status -eq 124 ]; then echo "model: $@ FAILED, time limit"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  grep -m1 -A1 "error trace" $(BUILD)/$@.log || true; \
	  echo "model: $@ FAILED, see $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "model: $@ passed"

mutants:
	BUILD=$(BUILD) THREADS=$(THREADS) $(HERE)/mutants.sh
