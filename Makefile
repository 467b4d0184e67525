# ACL lookup engine

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make ci          checks that CI runs (the README's test command)"
	@echo "make sim         every testbench run in Verilator"
	@echo "make model       Murphi models of the update protocol"
	@echo "make bank-place  partition through placement and repair"
	@echo "make signoff     every level from a clean checkout, then sign-off"
